# Functional mode constraints

# Clocks
create_clock -name clk_core -period 8.3167 [get_ports clk_core]
create_clock -name rx_clk0 -period 6.23753 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 6.23753 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 6.23753 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 6.23753 [get_ports rx_clk3]
create_clock -name hclk -period 20.0 [get_ports hclk]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.2495 [get_clocks clk_core]
set_clock_uncertainty -setup 0.18713 [get_clocks rx_clk*]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test controls off, since the functional mode has neither scan shift nor reset bypass
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Common parts
set lanes_at_pins 1
set constraints [file dirname [info script]]
# Look beside the committed file when this is the layout flow's copy of it.
if {![file exists [file join $constraints tpp_interfaces.sdc]] && [info exists ::env(SDC_FILE)]} {
  set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints tpp_interfaces.sdc]
source [file join $constraints tpp_crossings.sdc]

# Core and lane resets
# Bound each raw reset to the first stages of its synchronizers and drop the hold check.
# The resets are asynchronous to every clock, and the synchronizers give the release its timing.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx*_n}] -to [get_cells {u_rst_*.stage1* u_rst_*.stage2*}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx*_n}] -to [get_cells {u_rst_*.stage1* u_rst_*.stage2*}]
