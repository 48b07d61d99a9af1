# Clock domain crossings of both modes

# The six clocks are asynchronous, and no clock group removes a path between them.
# Every crossing below gets a delay bound that ignores clock latency, and its hold check is
# dropped because the capturing flop samples it at no fixed phase.

# Elastic-buffer write pointers into the core
# Bound each Gray bit to its first synchronizer stage, so that the bits keep their one-bit steps.
set write_gray [get_cells u_buf*.write_gray*]
set write_sync [get_cells u_buf*.u_write_sync.stage1*]
set_max_delay 3.0 -ignore_clock_latency -from $write_gray -to $write_sync
set_false_path -hold -from $write_gray -to $write_sync

# Read pointers back into the lanes
# Bound each Gray bit to its first synchronizer stage, as for the write pointers.
set read_gray [get_cells u_reader*.rd_gray*]
set read_sync [get_cells u_buf*.u_read_sync.stage1*]
set_max_delay 3.0 -ignore_clock_latency -from $read_gray -to $read_sync
set_false_path -hold -from $read_gray -to $read_sync

# Elastic-buffer storage through the read mux
# Bound the storage flops of the lane domain to the reader's frame register in the core. The
# write pointer reaches the reader at least two core cycles after the entry is written, so
# data within 6.0 ns is settled before it is read.
set buffer_storage [get_cells u_buf*.g_entry*.word*]
set frame_register [get_cells {u_reader*.frame_hi* u_reader*.frame_lo* u_reader*.entry_start* u_reader*.tail_status* u_reader*.frame_good*}]
set_max_delay 6.0 -ignore_clock_latency -from $buffer_storage -to $frame_register
set_false_path -hold -from $buffer_storage -to $frame_register

# Bridge request into the core
# Bound the request to its first synchronizer stage.
set bridge_request [get_cells {u_bridge.request$*}]
set request_sync [get_cells u_bridge.u_sync_request.stage1*]
set_max_delay 6.0 -ignore_clock_latency -from $bridge_request -to $request_sync
set_false_path -hold -from $bridge_request -to $request_sync

# Core reset into the host
# Bound the core's synchronized reset to the first stage of the host side's copy.
set core_reset [get_cells u_rst_core.stage2*]
set host_reset_sync [get_cells u_sync_host_core.stage1*]
set_max_delay 6.0 -ignore_clock_latency -from $core_reset -to $host_reset_sync
set_false_path -hold -from $core_reset -to $host_reset_sync

# Bridge acknowledge into the host
# Bound the acknowledge to its first synchronizer stage.
set bridge_ack [get_cells {u_bridge.ack$*}]
set ack_sync [get_cells u_bridge.u_sync_ack.stage1*]
set_max_delay 6.0 -ignore_clock_latency -from $bridge_ack -to $ack_sync
set_false_path -hold -from $bridge_ack -to $ack_sync

# Held host access into the core
# Bound the held address, write data and direction to the core's copy. They stand still from
# before the request rises until the acknowledge has returned.
set host_held [get_cells {u_bridge.held_write* u_bridge.held_addr* u_bridge.held_wdata*}]
set core_copy [get_cells {u_bridge.core_write* u_bridge.core_addr* u_bridge.core_wdata*}]
set_max_delay 6.0 -ignore_clock_latency -from $host_held -to $core_copy
set_false_path -hold -from $host_held -to $core_copy

# Read data and error back into the host
# Bound the core's held result to the AHB response registers. It stands still from before the
# acknowledge rises until the request falls.
set core_result [get_cells {u_bridge.ack_rdata* u_bridge.ack_error*}]
set host_response [get_cells {u_ahb.ahb_hrdata* u_ahb.ahb_hreadyout* u_ahb.ahb_hresp*}]
set_max_delay 6.0 -ignore_clock_latency -from $core_result -to $host_response
set_false_path -hold -from $core_result -to $host_response
