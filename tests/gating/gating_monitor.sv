// Clock and data gating monitor

`timescale 1ns / 1ps

`define DUT tpp_tb.dut

// Rising edges of one gated clock net and of the clock at its gate
module gate_count #(
  parameter string CLASS = "",
  parameter string NET = ""
) (
  input logic window,
  input logic clock,
  input logic gated,
  input logic reset_n
);

  longint ungated_edges = 0;
  longint gated_edges = 0;
  longint reset_edges = 0;

  // Count outside reset only, since every gate is open during its reset
  always @(posedge clock) begin
    if (window) begin
      if (reset_n === 1'b1) begin
        ungated_edges++;
      end else begin
        reset_edges++;
      end
    end
  end

  always @(posedge gated) begin
    if (window && reset_n === 1'b1) begin
      gated_edges++;
    end
  end

  always @(negedge window) begin
    $display("GATING clock %s %s %0d %0d %0d", CLASS, NET, gated_edges, ungated_edges, reset_edges);
  end

endmodule

// Bit transitions of a gated bus against the bus before its gate
// Both are sampled once a cycle, on the falling clock edge, so that the
// zero-delay steps inside a time step are not counted, as the power
// check counts no glitch.
module bus_count #(
  parameter string KIND = "",
  parameter string NET = "",
  parameter int ENTRY = -1,
  parameter int WIDTH = 1
) (
  input logic             window,
  input logic             clock,
  input logic             reset_n,
  input logic [WIDTH-1:0] gated,
  input logic [WIDTH-1:0] source
);

  logic [WIDTH-1:0] gated_last;
  logic [WIDTH-1:0] source_last;
  longint           gated_transitions = 0;
  longint           source_transitions = 0;
  longint           cycles = 0;
  longint           unknown_cycles = 0;

  always @(negedge clock) begin
    if (window && reset_n === 1'b1) begin
      if ($isunknown({gated, source, gated_last, source_last})) begin
        unknown_cycles++;
      end else begin
        gated_transitions += $countones(gated ^ gated_last);
        source_transitions += $countones(source ^ source_last);
        cycles++;
      end
    end
    gated_last = gated;
    source_last = source;
  end

  always @(negedge window) begin
    string name;
    name = ENTRY < 0 ? NET : $sformatf("%s.g_entry[%0d].word", NET, ENTRY);
    $display("GATING %s %s %0d %0d %0d %0d", KIND, name, gated_transitions, source_transitions, cycles, unknown_cycles);
  end

endmodule

// SRAM enables per cycle
module enable_count #(
  parameter string NET = ""
) (
  input logic window,
  input logic clock,
  input logic reset_n,
  input logic enable,
  input logic write
);

  longint enabled_cycles = 0;
  longint write_cycles = 0;
  longint cycles = 0;
  longint unknown_cycles = 0;

  // Sample mid-cycle what the memory takes at the next rising edge
  always @(negedge clock) begin
    if (window && reset_n === 1'b1) begin
      if ($isunknown({enable, write})) begin
        unknown_cycles++;
      end else begin
        cycles++;
        enabled_cycles += enable;
        write_cycles += enable & write;
      end
    end
  end

  always @(negedge window) begin
    $display("GATING enable %s %0d %0d %0d %0d", NET, enabled_cycles, write_cycles, cycles, unknown_cycles);
  end

endmodule

module gating_monitor;

  localparam int BUS_ENTRIES = 40;
  localparam int GROUP_SIZE = 8;

  real  from_ns;
  real  to_ns;
  logic window = 1'b0;

  // Open and close the power window
  initial begin
    if (!$value$plusargs("gating_from_ns=%f", from_ns) || !$value$plusargs("gating_to_ns=%f", to_ns)) begin
      $fatal(1, "gating: no power window given (+gating_from_ns, +gating_to_ns)");
    end
    if (to_ns <= from_ns) begin
      $fatal(1, "gating: empty power window %0.1f to %0.1f ns", from_ns, to_ns);
    end
    $display("gating: counting from %0.1f to %0.1f ns", from_ns, to_ns);
    #(from_ns);
    window = 1'b1;
    $display("gating: window open at %0.1f ns", $realtime);
    for (int quarter = 1; quarter < 4; quarter++) begin
      #((to_ns - from_ns) / 4.0);
      $display("gating: window %0d%% done at %0.1f ns", 25 * quarter, $realtime);
    end
    #((to_ns - from_ns) / 4.0);
    window = 1'b0;
    $display("gating: window closed at %0.1f ns", $realtime);
    $display("GATING window %0.1f %0.1f", from_ns, to_ns);
  end

  // Say whether the bench ended before the window did
  final begin
    if (window || $realtime < to_ns) begin
      $display("gating: the run ended at %0.1f ns, inside or before the window", $realtime);
    end
  end

  // Lane readers: frame pairs and arrival
  // Pair 0 and arrival open while lane_up is low, in a lane reset and in the core reset. Pair 1 opens in
  // the core reset alone.
  gate_count #("reader_pair0", "u_reader0.pair0_clock") u_reader0_pair0 (window, `DUT.u_reader0.u_pair0_gate.clk, `DUT.u_reader0.pair0_clock, `DUT.u_reader0.lane_up);
  gate_count #("reader_pair0", "u_reader1.pair0_clock") u_reader1_pair0 (window, `DUT.u_reader1.u_pair0_gate.clk, `DUT.u_reader1.pair0_clock, `DUT.u_reader1.lane_up);
  gate_count #("reader_pair0", "u_reader2.pair0_clock") u_reader2_pair0 (window, `DUT.u_reader2.u_pair0_gate.clk, `DUT.u_reader2.pair0_clock, `DUT.u_reader2.lane_up);
  gate_count #("reader_pair0", "u_reader3.pair0_clock") u_reader3_pair0 (window, `DUT.u_reader3.u_pair0_gate.clk, `DUT.u_reader3.pair0_clock, `DUT.u_reader3.lane_up);

  gate_count #("reader_pair1", "u_reader0.pair1_clock") u_reader0_pair1 (window, `DUT.u_reader0.u_pair1_gate.clk, `DUT.u_reader0.pair1_clock, `DUT.u_reader0.core_rst_n);
  gate_count #("reader_pair1", "u_reader1.pair1_clock") u_reader1_pair1 (window, `DUT.u_reader1.u_pair1_gate.clk, `DUT.u_reader1.pair1_clock, `DUT.u_reader1.core_rst_n);
  gate_count #("reader_pair1", "u_reader2.pair1_clock") u_reader2_pair1 (window, `DUT.u_reader2.u_pair1_gate.clk, `DUT.u_reader2.pair1_clock, `DUT.u_reader2.core_rst_n);
  gate_count #("reader_pair1", "u_reader3.pair1_clock") u_reader3_pair1 (window, `DUT.u_reader3.u_pair1_gate.clk, `DUT.u_reader3.pair1_clock, `DUT.u_reader3.core_rst_n);

  gate_count #("reader_arrival", "u_reader0.arrival_clock") u_reader0_arrival (window, `DUT.u_reader0.u_arrival_gate.clk, `DUT.u_reader0.arrival_clock, `DUT.u_reader0.lane_up);
  gate_count #("reader_arrival", "u_reader1.arrival_clock") u_reader1_arrival (window, `DUT.u_reader1.u_arrival_gate.clk, `DUT.u_reader1.arrival_clock, `DUT.u_reader1.lane_up);
  gate_count #("reader_arrival", "u_reader2.arrival_clock") u_reader2_arrival (window, `DUT.u_reader2.u_arrival_gate.clk, `DUT.u_reader2.arrival_clock, `DUT.u_reader2.lane_up);
  gate_count #("reader_arrival", "u_reader3.arrival_clock") u_reader3_arrival (window, `DUT.u_reader3.u_arrival_gate.clk, `DUT.u_reader3.arrival_clock, `DUT.u_reader3.lane_up);

  // Output streams: holding words
  gate_count #("stream_holding", "u_stream0.holding_clock") u_stream0_holding (window, `DUT.u_stream0.u_holding_gate.clk, `DUT.u_stream0.holding_clock, `DUT.u_stream0.rst_n);
  gate_count #("stream_holding", "u_stream1.holding_clock") u_stream1_holding (window, `DUT.u_stream1.u_holding_gate.clk, `DUT.u_stream1.holding_clock, `DUT.u_stream1.rst_n);
  gate_count #("stream_holding", "u_stream2.holding_clock") u_stream2_holding (window, `DUT.u_stream2.u_holding_gate.clk, `DUT.u_stream2.holding_clock, `DUT.u_stream2.rst_n);
  gate_count #("stream_holding", "u_stream3.holding_clock") u_stream3_holding (window, `DUT.u_stream3.u_holding_gate.clk, `DUT.u_stream3.holding_clock, `DUT.u_stream3.rst_n);

  // Lane receivers: first words, on the lane clocks
  gate_count #("receiver_first_word", "u_rx0.first_clock") u_rx0_first (window, `DUT.u_rx0.u_first_gate.clk, `DUT.u_rx0.first_clock, `DUT.u_rx0.rst_n);
  gate_count #("receiver_first_word", "u_rx1.first_clock") u_rx1_first (window, `DUT.u_rx1.u_first_gate.clk, `DUT.u_rx1.first_clock, `DUT.u_rx1.rst_n);
  gate_count #("receiver_first_word", "u_rx2.first_clock") u_rx2_first (window, `DUT.u_rx2.u_first_gate.clk, `DUT.u_rx2.first_clock, `DUT.u_rx2.rst_n);
  gate_count #("receiver_first_word", "u_rx3.first_clock") u_rx3_first (window, `DUT.u_rx3.u_first_gate.clk, `DUT.u_rx3.first_clock, `DUT.u_rx3.rst_n);

  // Registers: settings and error counters
  gate_count #("regs_fine_grain", "u_regs.fine_grain_clock") u_regs_fine_grain (window, `DUT.u_regs.u_fine_grain_gate.clk, `DUT.u_regs.fine_grain_clock, `DUT.u_regs.rst_n);

  gate_count #("regs_offset", "u_regs.g_offset[0].offset_clock") u_regs_offset0 (window, `DUT.u_regs.g_offset[0].u_offset_gate.clk, `DUT.u_regs.g_offset[0].offset_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_offset", "u_regs.g_offset[1].offset_clock") u_regs_offset1 (window, `DUT.u_regs.g_offset[1].u_offset_gate.clk, `DUT.u_regs.g_offset[1].offset_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_offset", "u_regs.g_offset[2].offset_clock") u_regs_offset2 (window, `DUT.u_regs.g_offset[2].u_offset_gate.clk, `DUT.u_regs.g_offset[2].offset_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_offset", "u_regs.g_offset[3].offset_clock") u_regs_offset3 (window, `DUT.u_regs.g_offset[3].u_offset_gate.clk, `DUT.u_regs.g_offset[3].offset_clock, `DUT.u_regs.rst_n);

  gate_count #("regs_misplaced", "u_regs.misplaced_clock") u_regs_misplaced (window, `DUT.u_regs.u_misplaced_gate.clk, `DUT.u_regs.misplaced_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_missing", "u_regs.missing_clock") u_regs_missing (window, `DUT.u_regs.u_missing_gate.clk, `DUT.u_regs.missing_clock, `DUT.u_regs.rst_n);

  gate_count #("regs_parity", "u_regs.g_lane[0].parity_clock") u_regs_parity0 (window, `DUT.u_regs.g_lane[0].u_parity_gate.clk, `DUT.u_regs.g_lane[0].parity_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_parity", "u_regs.g_lane[1].parity_clock") u_regs_parity1 (window, `DUT.u_regs.g_lane[1].u_parity_gate.clk, `DUT.u_regs.g_lane[1].parity_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_parity", "u_regs.g_lane[2].parity_clock") u_regs_parity2 (window, `DUT.u_regs.g_lane[2].u_parity_gate.clk, `DUT.u_regs.g_lane[2].parity_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_parity", "u_regs.g_lane[3].parity_clock") u_regs_parity3 (window, `DUT.u_regs.g_lane[3].u_parity_gate.clk, `DUT.u_regs.g_lane[3].parity_clock, `DUT.u_regs.rst_n);

  gate_count #("regs_bxnum", "u_regs.g_lane[0].bxnum_clock") u_regs_bxnum0 (window, `DUT.u_regs.g_lane[0].u_bxnum_gate.clk, `DUT.u_regs.g_lane[0].bxnum_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_bxnum", "u_regs.g_lane[1].bxnum_clock") u_regs_bxnum1 (window, `DUT.u_regs.g_lane[1].u_bxnum_gate.clk, `DUT.u_regs.g_lane[1].bxnum_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_bxnum", "u_regs.g_lane[2].bxnum_clock") u_regs_bxnum2 (window, `DUT.u_regs.g_lane[2].u_bxnum_gate.clk, `DUT.u_regs.g_lane[2].bxnum_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_bxnum", "u_regs.g_lane[3].bxnum_clock") u_regs_bxnum3 (window, `DUT.u_regs.g_lane[3].u_bxnum_gate.clk, `DUT.u_regs.g_lane[3].bxnum_clock, `DUT.u_regs.rst_n);

  gate_count #("regs_align", "u_regs.g_lane[0].align_clock") u_regs_align0 (window, `DUT.u_regs.g_lane[0].u_align_gate.clk, `DUT.u_regs.g_lane[0].align_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_align", "u_regs.g_lane[1].align_clock") u_regs_align1 (window, `DUT.u_regs.g_lane[1].u_align_gate.clk, `DUT.u_regs.g_lane[1].align_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_align", "u_regs.g_lane[2].align_clock") u_regs_align2 (window, `DUT.u_regs.g_lane[2].u_align_gate.clk, `DUT.u_regs.g_lane[2].align_clock, `DUT.u_regs.rst_n);
  gate_count #("regs_align", "u_regs.g_lane[3].align_clock") u_regs_align3 (window, `DUT.u_regs.g_lane[3].u_align_gate.clk, `DUT.u_regs.g_lane[3].align_clock, `DUT.u_regs.rst_n);

  // Register bridge: core side
  gate_count #("bridge_capture", "u_bridge.capture_clock") u_bridge_capture (window, `DUT.u_bridge.u_capture_gate.clk, `DUT.u_bridge.capture_clock, `DUT.u_bridge.rst_core_n);
  gate_count #("bridge_result", "u_bridge.result_clock") u_bridge_result (window, `DUT.u_bridge.u_result_gate.clk, `DUT.u_bridge.result_clock, `DUT.u_bridge.rst_core_n);

  // Elastic buffers: storage D inputs of all entries against the write bus at each entry
  // Entry e takes its D inputs from the bus copy of group e / 8.
  for (genvar entry = 0; entry < BUS_ENTRIES; entry++) begin : g_entry
    bus_count #("storage", "u_buf0", entry, 35) u_buf0_entry (window, `DUT.u_buf0.wr_clk, `DUT.u_buf0.wr_rst_n, `DUT.u_buf0.group_entry[entry / GROUP_SIZE], `DUT.u_buf0.wr_entry);
    bus_count #("storage", "u_buf1", entry, 35) u_buf1_entry (window, `DUT.u_buf1.wr_clk, `DUT.u_buf1.wr_rst_n, `DUT.u_buf1.group_entry[entry / GROUP_SIZE], `DUT.u_buf1.wr_entry);
    bus_count #("storage", "u_buf2", entry, 35) u_buf2_entry (window, `DUT.u_buf2.wr_clk, `DUT.u_buf2.wr_rst_n, `DUT.u_buf2.group_entry[entry / GROUP_SIZE], `DUT.u_buf2.wr_entry);
    bus_count #("storage", "u_buf3", entry, 35) u_buf3_entry (window, `DUT.u_buf3.wr_clk, `DUT.u_buf3.wr_rst_n, `DUT.u_buf3.group_entry[entry / GROUP_SIZE], `DUT.u_buf3.wr_entry);
  end

  // Transpose banks: A_DIN against the write word
  bus_count #("din", "u_transpose.u_bank0.A_DIN", -1, 64) u_bank0_din (window, `DUT.u_transpose.clk, `DUT.u_transpose.rst_n, `DUT.u_transpose.u_bank0.u_sram.A_DIN, `DUT.u_transpose.write_word);
  bus_count #("din", "u_transpose.u_bank1.A_DIN", -1, 64) u_bank1_din (window, `DUT.u_transpose.clk, `DUT.u_transpose.rst_n, `DUT.u_transpose.u_bank1.u_sram.A_DIN, `DUT.u_transpose.write_word);

  // Calibration memories: enables per core cycle
  enable_count #("u_cal0.u_ram.A_MEN") u_cal0_enable (window, `DUT.u_cal0.clk, `DUT.u_cal0.rst_n, `DUT.u_cal0.u_ram.u_sram.A_MEN, `DUT.u_cal0.u_ram.u_sram.A_WEN);
  enable_count #("u_cal1.u_ram.A_MEN") u_cal1_enable (window, `DUT.u_cal1.clk, `DUT.u_cal1.rst_n, `DUT.u_cal1.u_ram.u_sram.A_MEN, `DUT.u_cal1.u_ram.u_sram.A_WEN);
  enable_count #("u_cal2.u_ram.A_MEN") u_cal2_enable (window, `DUT.u_cal2.clk, `DUT.u_cal2.rst_n, `DUT.u_cal2.u_ram.u_sram.A_MEN, `DUT.u_cal2.u_ram.u_sram.A_WEN);
  enable_count #("u_cal3.u_ram.A_MEN") u_cal3_enable (window, `DUT.u_cal3.clk, `DUT.u_cal3.rst_n, `DUT.u_cal3.u_ram.u_sram.A_MEN, `DUT.u_cal3.u_ram.u_sram.A_WEN);
  enable_count #("u_cal4.u_ram.A_MEN") u_cal4_enable (window, `DUT.u_cal4.clk, `DUT.u_cal4.rst_n, `DUT.u_cal4.u_ram.u_sram.A_MEN, `DUT.u_cal4.u_ram.u_sram.A_WEN);
  enable_count #("u_cal5.u_ram.A_MEN") u_cal5_enable (window, `DUT.u_cal5.clk, `DUT.u_cal5.rst_n, `DUT.u_cal5.u_ram.u_sram.A_MEN, `DUT.u_cal5.u_ram.u_sram.A_WEN);
  enable_count #("u_cal6.u_ram.A_MEN") u_cal6_enable (window, `DUT.u_cal6.clk, `DUT.u_cal6.rst_n, `DUT.u_cal6.u_ram.u_sram.A_MEN, `DUT.u_cal6.u_ram.u_sram.A_WEN);
  enable_count #("u_cal7.u_ram.A_MEN") u_cal7_enable (window, `DUT.u_cal7.clk, `DUT.u_cal7.rst_n, `DUT.u_cal7.u_ram.u_sram.A_MEN, `DUT.u_cal7.u_ram.u_sram.A_WEN);

endmodule
