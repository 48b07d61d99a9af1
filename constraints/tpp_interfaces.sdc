# Port constraints of both modes

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
foreach clock {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk} {
  set arrival($clock) [at_mean_arrival $clock]
}

# Lanes against their own clock
# The functional mode times them at the pins, as the deserializer sends them. Shift counts
# them from the mean arrival, as every other port.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_data* lane${lane}_comma]]
  if {$lanes_at_pins} {
    set lane_clock [list -clock rx_clk$lane]
  } else {
    set lane_clock $arrival(rx_clk$lane)
  }
  set_input_delay {*}$lane_clock -min 0.3 $lane_inputs
  set_input_delay {*}$lane_clock -max 2.8 $lane_inputs
}

# BX-zero strobe from the timing decoder
set_input_delay {*}$arrival(clk_core) -min 0.0 [get_ports bx_zero]
set_input_delay {*}$arrival(clk_core) -max 3.3 [get_ports bx_zero]

# Output streams
set stream_outputs [get_ports {out*_data* out*_valid out*_start}]
set_output_delay {*}$arrival(clk_core) -min 0.0 $stream_outputs
set_output_delay {*}$arrival(clk_core) -max 4.2 $stream_outputs

# AHB-Lite, with the host reset released synchronously by the fabric
set host_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_input_delay {*}$arrival(hclk) -min 0.0 $host_inputs
set_input_delay {*}$arrival(hclk) -max 8.0 $host_inputs
set host_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$arrival(hclk) -min 0.0 $host_outputs
set_output_delay {*}$arrival(hclk) -max 8.0 $host_outputs

# Scan chains, each on the clock of its domain
# Chains 0 to 11 belong to the lanes, three each, 12 to 18 to the core and 19 to the host.
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain < 12} {
    set chain_clock rx_clk[expr {$chain / 3}]
  } elseif {$chain < 19} {
    set chain_clock clk_core
  } else {
    set chain_clock hclk
  }
  set chain_budget [expr {0.2 * [get_property [get_clocks $chain_clock] period]}]
  set_input_delay {*}$arrival($chain_clock) -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival($chain_clock) -max $chain_budget [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival($chain_clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival($chain_clock) -max $chain_budget [get_ports "scan_out\[$chain\]"]
}
