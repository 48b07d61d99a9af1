# Synthesis of the tower builder

# Read the arguments
# Words of the form key=value set options; every other word is a source file.
array set option {out build/synth sdc constraints/tpp_func.sdc threads 4 effort medium derate 0.10}
set sources {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    set option($key) $value
  } else {
    lappend sources $word
  }
}
file mkdir $option(out)
set_thread_count $option(threads)

# Read the slow corner, macros last
# Releases 1.0 and 1.1 read the kit's copy of the cells. With cells=platform the cells come from
# the layout flow's copy, which sign-off times with.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib
set cell_views $kit/sg13g2_stdcell/lef
if {[info exists option(cells)] && $option(cells) eq "platform"} {
  set cells $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set cell_views $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
}
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $cell_views/sg13g2_tech.lef
read_lef $cell_views/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar the cells that the layout flow bars
# The scan clock gate stays usable, because the elastic buffer instantiates it.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1

# Read the design
if {[info exists option(depth)]} {
  read_rtl -top tpp -parameter EB_DEPTH=$option(depth) $sources
} else {
  read_rtl -top tpp $sources
}

# Keep every register under its own name and polarity
# Sign-off compares the netlist with the RTL register by register, and it cannot follow
# registers that are joined or dropped because they are constant or equal from reset on.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the constraints of the functional mode
read_sdc -read_dir /opt/signoff $option(sdc)

# Leave room for the layout
# Synthesis spends every spare picosecond on area, so paths between registers are lengthened
# in its estimate to keep a margin for the derates, wires and repair that it does not see.
set_layout_estimate -figures [list derate $option(derate)]

# Build the netlist, with its inner stages for the equivalence check
synthesize -effort $option(effort) -stages $option(out)/stages
write_netlist $option(out)/tpp.v

# Report
report_results > $option(out)/results.txt
report_cell_usage > $option(out)/cells.txt
report_estimate -path_count 10 > $option(out)/estimate.txt
set clocks {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}
foreach clock $clocks {
  report_checks -from [get_clocks $clock] -to [get_clocks $clock] -path_count 5 > $option(out)/paths_$clock.txt
}
report_checks -unconstrained -path_count 5 > $option(out)/unconstrained.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $option(out)/electrical.txt

# Report the worst path of every crossing
set crossings $option(out)/crossings.txt
file delete $crossings
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_count 1 -format end >> $crossings
    }
  }
}
