// Four-state reset testbench

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.3167;
  localparam real LANE_PERIOD = 6.23753;
  localparam real HOST_PERIOD = 20.0;
  localparam real RUN_TIME = 6500.0;

  logic       clk_core = 1'b0;
  logic [3:0] rx_clk = '0;
  logic       hclk = 1'b0;
  logic       rst_core_n = 1'b0;
  logic [3:0] rst_rx_n = '0;
  logic       hresetn = 1'b0;
  logic       checking = 1'b0;

  wire [15:0] out_data [4];
  wire [3:0]  out_valid;
  wire [3:0]  out_start;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [19:0] scan_out;

  // Run each clock at its own period and phase
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(HOST_PERIOD / 2) hclk = ~hclk;
  initial begin
    #0.7 forever #(LANE_PERIOD / 2) rx_clk[0] = ~rx_clk[0];
  end
  initial begin
    #1.9 forever #(LANE_PERIOD / 2) rx_clk[1] = ~rx_clk[1];
  end
  initial begin
    #3.1 forever #(LANE_PERIOD / 2) rx_clk[2] = ~rx_clk[2];
  end
  initial begin
    #4.3 forever #(LANE_PERIOD / 2) rx_clk[3] = ~rx_clk[3];
  end

  tpp dut (
    .rx_clk0       (rx_clk[0]),
    .rst_rx0_n     (rst_rx_n[0]),
    .lane0_data    (16'h0000),
    .lane0_comma   (1'b0),
    .rx_clk1       (rx_clk[1]),
    .rst_rx1_n     (rst_rx_n[1]),
    .lane1_data    (16'h0000),
    .lane1_comma   (1'b0),
    .rx_clk2       (rx_clk[2]),
    .rst_rx2_n     (rst_rx_n[2]),
    .lane2_data    (16'h0000),
    .lane2_comma   (1'b0),
    .rx_clk3       (rx_clk[3]),
    .rst_rx3_n     (rst_rx_n[3]),
    .lane3_data    (16'h0000),
    .lane3_comma   (1'b0),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .bx_zero       (1'b0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (15'h0000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'h0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'h00000000),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .out0_data     (out_data[0]),
    .out0_valid    (out_valid[0]),
    .out0_start    (out_start[0]),
    .out1_data     (out_data[1]),
    .out1_valid    (out_valid[1]),
    .out1_start    (out_start[1]),
    .out2_data     (out_data[2]),
    .out2_valid    (out_valid[2]),
    .out2_start    (out_start[2]),
    .out3_data     (out_data[3]),
    .out3_valid    (out_valid[3]),
    .out3_start    (out_start[3]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'h00000),
    .scan_out      (scan_out)
  );

  // Count unknown values in every cycle of the output's clock
  int core_cycles = 0;
  int host_cycles = 0;
  int valid_unknown [4] = '{0, 0, 0, 0};
  int start_unknown [4] = '{0, 0, 0, 0};
  int data_unknown [4] = '{0, 0, 0, 0};
  int hreadyout_unknown = 0;
  int hresp_unknown = 0;
  int hrdata_unknown = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      for (int stream = 0; stream < 4; stream++) begin
        if ($isunknown(out_valid[stream])) valid_unknown[stream]++;
        if ($isunknown(out_start[stream])) start_unknown[stream]++;
        if ($isunknown(out_data[stream])) data_unknown[stream]++;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      host_cycles++;
      if ($isunknown(ahb_hreadyout)) hreadyout_unknown++;
      if ($isunknown(ahb_hresp)) hresp_unknown++;
      if ($isunknown(ahb_hrdata)) hrdata_unknown++;
    end
  end

  function automatic int verdict(string name, int unknown, int cycles);
    if (unknown == 0) begin
      $display("PASS: %s known in all %0d cycles after reset", name, cycles);
      return 0;
    end
    $display("FAIL: %s unknown in %0d of %0d cycles after reset", name, unknown, cycles);
    return 1;
  endfunction

  initial begin
    int failed;

    // Hold every reset for its minimum length, then release it
    // The host reset is released synchronously, 2 ns after an hclk edge, as the fabric does.
    $display("xcheck: resets asserted, clocks running from unknown state");
    fork
      begin
        #40 rst_rx_n = '1;
        $display("xcheck: lane resets released at %0.1f ns", $realtime);
      end
      begin
        #100 rst_core_n = 1'b1;
        $display("xcheck: core reset released at %0.1f ns", $realtime);
      end
      begin
        @(posedge hclk);
        #2 hresetn = 1'b1;
        $display("xcheck: host reset released at %0.1f ns", $realtime);
      end
    join
    checking = 1'b1;

    #(RUN_TIME);
    checking = 1'b0;
    $display("xcheck: %0d core and %0d host cycles checked with idle inputs", core_cycles, host_cycles);
    if (core_cycles < 200 || host_cycles < 200) begin
      $fatal(1, "xcheck: too few cycles were checked");
    end

    failed = 0;
    for (int stream = 0; stream < 4; stream++) begin
      failed += verdict($sformatf("out%0d_valid", stream), valid_unknown[stream], core_cycles);
      failed += verdict($sformatf("out%0d_start", stream), start_unknown[stream], core_cycles);
    end
    failed += verdict("ahb_hreadyout", hreadyout_unknown, host_cycles);
    failed += verdict("ahb_hresp", hresp_unknown, host_cycles);

    // Data outputs carry no meaning while not valid, so their unknown cycles are only counted
    for (int stream = 0; stream < 4; stream++) begin
      $display("INFO: out%0d_data unknown in %0d of %0d cycles", stream, data_unknown[stream], core_cycles);
    end
    $display("INFO: ahb_hrdata unknown in %0d of %0d cycles", hrdata_unknown, host_cycles);

    $display("xcheck: %0d passed, %0d failed", 10 - failed, failed);
    if (failed > 0) begin
      $fatal(1, "xcheck: %0d control outputs were unknown after reset", failed);
    end
    $finish;
  end

endmodule
