# Scan shift mode constraints

# Clocks, all at 25 MHz from the tester
foreach clock {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
  create_clock -name $clock -period 40.0 [get_ports $clock]
}

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift through every chain with the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Common parts
set lanes_at_pins 0
set constraints [file dirname [info script]]
# Look beside the committed file when this is the layout flow's copy of it.
if {![file exists [file join $constraints tpp_interfaces.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints tpp_interfaces.sdc]
source [file join $constraints tpp_crossings.sdc]

# Core and lane resets
# Bound each raw reset to every flop that it reaches and drop the hold check. With the
# synchronizers bypassed the pins clear the flops directly, and the tester holds them still
# while it shifts.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx*_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx*_n}]
