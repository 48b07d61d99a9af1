# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set pitch 5.04
set placed {}

# List the bits of a port in index order
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {$bits eq {}} {
    utl::error FLW 920 "port $name is not in the design"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Place a list of pins along one edge from a start position
proc place_row {ports edge start step} {
  upvar placed placed die_width die_width die_height die_height
  set position $start
  foreach port $ports {
    switch -- $edge {
      west  { set layer Metal3; set location [list 0.0 $position] }
      east  { set layer Metal5; set location [list $die_width $position] }
      south { set layer Metal2; set location [list $position 0.0] }
      north { set layer Metal2; set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend placed $port
    set position [expr {$position + $step}]
  }
}

# Free stretches of an edge, outside the SRAMs that touch it
proc free_spans {block edge low high clearance} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set touches [expr {$edge eq "north" ? [$box yMax] >= [$core yMax] : [$box yMin] <= [$core yMin]}]
    if {$touches} {
      lappend blocked [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box xMax]) / $dbu + $clearance}]]
    }
  }
  set spans {}
  set start $low
  foreach interval [lsort -real -index 0 $blocked] {
    lassign $interval from to
    if {$from > $start} {
      lappend spans [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

# Lanes on the west edge, lane 0 southmost, each centred in its quarter of the core
# The lane clock sits in the middle of its data bits, where its tree starts.
foreach lane {0 1 2 3} {
  set data [port_bits $block lane${lane}_data]
  set ports [concat rst_rx${lane}_n [lrange $data 0 7] rx_clk$lane [lrange $data 8 15] lane${lane}_comma]
  set centre [expr {$core_y + ($lane + 0.5) * $core_height / 4.0}]
  place_row $ports west [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}] $pitch
}

# Streams on the east edge, stream 0 southmost, in front of the outer transpose bank
# Their pins are on Metal5, the layer on which their wires cross the bank.
set east_low $core_y
set east_high [expr {$core_y + $core_height}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] >= [$core xMax]} {
    set east_low [expr {double([$box yMin]) / $dbu}]
    set east_high [expr {double([$box yMax]) / $dbu}]
  }
}
foreach stream {0 1 2 3} {
  set ports [concat [port_bits $block out${stream}_data] out${stream}_valid out${stream}_start]
  set centre [expr {$east_low + ($stream + 0.5) * ($east_high - $east_low) / 4.0}]
  place_row $ports east [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}] $pitch
}

# Core clock, reset and BX-zero at the southwest corner, then the scan ports
set corner 30.0
set ports {clk_core rst_core_n bx_zero scan_en test_mode}
set ports [concat $ports [port_bits $block scan_in] [port_bits $block scan_out]]
set south_span [lindex [free_spans $block south $corner [expr {$die_width - $corner}] $::env(SRAM_SIDE_HALO)] 0]
set step [expr {min(2 * $pitch, ([lindex $south_span 1] - $corner) / [llength $ports])}]
place_row $ports south $corner $step

# Host pins spread over the free stretches of the north edge
set ports {hclk hresetn ahb_hsel}
foreach name {ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hmastlock ahb_hready
              ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata} {
  set ports [concat $ports [port_bits $block $name]]
}
set spans [free_spans $block north $corner [expr {$die_width - $corner}] $::env(SRAM_SIDE_HALO)]
set free 0.0
foreach span $spans {
  set free [expr {$free + [lindex $span 1] - [lindex $span 0]}]
}
set step [expr {$free / [llength $ports]}]
if {$step < 1.0} {
  utl::error FLW 921 [format "north edge has %.0f um free for %d host pins" $free [llength $ports]]
}
set along [expr {$step / 2.0}]
foreach port $ports {
  set local $along
  foreach span $spans {
    lassign $span from to
    if {$local < $to - $from} {
      break
    }
    set local [expr {$local - ($to - $from)}]
  }
  place_row [list $port] north [expr {$from + $local}] 0.0
  set along [expr {$along + $step}]
}

# Check that the script placed every port
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 923 "port [$bterm getName] has no place in the pin plan"
  }
}
puts "Pins: [llength $placed] placed by plan"
