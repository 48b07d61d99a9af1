# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]

# Trace a clock pin back through buffers and clock gates to its port
set ::clock_root_of [dict create]
proc clock_root {net} {
  set path {}
  while {1} {
    if {[dict exists $::clock_root_of $net]} {
      set root [dict get $::clock_root_of $net]
      break
    }
    lappend path $net
    set bterms [$net getBTerms]
    if {$bterms ne {}} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 950 "clock net [$net getName] has no driver"
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    set through [$driver getInst]
    set next NULL
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getName] eq "CLK" || [llength $inputs] == 1} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      utl::error FLW 951 "cannot trace the clock through [$through getName]"
    }
    set net $next
  }
  foreach passed $path {
    dict set ::clock_root_of $passed $root
  }
  return $root
}

# Sort the scan flops of each domain into their clock ports
set domains [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# Order each domain along a serpentine of horizontal strips and cut it into chains
# A strip is 30 um high, and the direction turns in every strip, so that neighbours in a chain
# are neighbours on the die.
set strip [expr {30 * $dbu}]
set chains {}
set chain_domain {}
dict for {root count} $::env(SCAN_CHAINS_PER_DOMAIN) {
  if {![dict exists $domains $root]} {
    utl::error FLW 952 "no scan flops are clocked from $root"
  }
  set keyed {}
  foreach flop [dict get $domains $root] {
    lassign $flop inst x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  if {$length > $::env(SCAN_CHAIN_LIMIT)} {
    utl::error FLW 953 "$root needs chains of $length flops, over the limit of $::env(SCAN_CHAIN_LIMIT)"
  }
  for {set part 0} {$part < $count} {incr part} {
    lappend chains [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    lappend chain_domain $root
  }
  dict unset domains $root
}
if {[dict size $domains] > 0} {
  utl::error FLW 954 "scan flops on clocks without chains: [dict keys $domains]"
}

# Keep a synchronizer's first stage off the end of a chain
# Its output may be metastable in capture, so it moves one place up the chain.
set stitched {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  set end $last
  while {$end > 0 && [string match $::env(SCAN_FIRST_STAGE) [[lindex $chain $end] getName]]} {
    incr end -1
  }
  if {$end != $last} {
    set keep [lindex $chain $end]
    set chain [lreplace $chain $end $end]
    lappend chain $keep
  }
  lappend stitched $chain
}

# Give a pin a net, making one if it has none
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Remove a cell that drives nothing, and the tie or buffer cells that only fed it
proc remove_dead {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
      remove_dead $driver
    }
  }
}

# Wire the chains from scan_in to scan_out
set buffer_master [$db findMaster sg13g2_buf_1]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $stitched root $chain_domain {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 955 "chain $index has no scan_in or scan_out port"
  }
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $port_net
  }

  # Buffer the input beside its pin, so that no port drives a flop directly
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer$index"]
  set net [odb::dbNet_create $block "scan_in_chain$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set pin [[lindex [$input getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED

  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [pin_net $block [$inst findITerm Q] "scan_chain${index}_[$inst getName]"]
    puts $order "$index [$inst getName]"
  }

  # Drive the port from the last flop through a buffer beside its pin
  set port_net [$output getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set pin [[lindex [$output getBPins] 0] getBBox]
  $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED

  puts $report [format "chain %2d  %-8s  %4d flops  first %s  last %s" $index $root [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
close $order
if {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  utl::error FLW 956 "scan_in has more bits than the $index chains"
}
puts "Scan: $index chains stitched, see scan_chains.rpt"

# Join the supply pins of the new buffers
global_connect
