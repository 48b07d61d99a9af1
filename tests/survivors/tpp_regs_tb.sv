// Error counter bench

`timescale 1ns / 1ps

module tpp_regs_tb;

  localparam real PERIOD = 8.3167;
  localparam int COUNTERS = 14;
  localparam int PRINT_LIMIT = 20;
  localparam logic [11:0] ADDRESS_BXZ_ERRORS = 12'h004;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        reg_enable = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        hold;
  logic [9:0]  fg_threshold;
  logic [2:0]  fg_code_limit;
  logic [11:0] tower_mask;
  logic [11:0] offset0;
  logic [11:0] offset1;
  logic [11:0] offset2;
  logic [11:0] offset3;
  logic        cfg_resync;
  logic        bx_valid = 1'b1;
  logic        running = 1'b1;
  logic        bxz_misplaced;
  logic        bxz_missing;
  logic [3:0]  in_read = '0;
  logic [3:0]  in_hold = '0;
  logic [11:0] arrival0 = '0;
  logic [11:0] arrival1 = '0;
  logic [11:0] arrival2 = '0;
  logic [11:0] arrival3 = '0;
  logic [3:0]  arrival_valid = '0;
  logic [3:0]  parity_error;
  logic [3:0]  bxnum_error;
  logic [3:0]  align_error;

  // Counter k: 0 misplaced, 1 missing, then parity, BX number and alignment of each lane
  logic [COUNTERS-1:0] pulses = '0;
  logic [COUNTERS-1:0] clears = '0;
  int                  expected [COUNTERS];
  string               names [COUNTERS];
  longint              cycles = 0;
  int                  checks = 0;
  int                  failures = 0;

  // The ECO and release 1.2 units add tower_mask, and release 1.2 scan_en
  tpp_regs dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  assign bxz_misplaced = pulses[0];
  assign bxz_missing = pulses[1];
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign parity_error[lane] = pulses[2 + 3 * lane];
    assign bxnum_error[lane] = pulses[3 + 3 * lane];
    assign align_error[lane] = pulses[4 + 3 * lane];
  end

  task automatic fail(string text);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $error("%0.3f ns, cycle %0d: %s", $realtime, cycles, text);
    end
  endtask

  function automatic logic [11:0] counter_address(int counter);
    if (counter < 2) begin
      return ADDRESS_BXZ_ERRORS;
    end
    return 12'h010 + 12'(4 * ((counter - 2) / 3) + (counter - 2) % 3);
  endfunction

  // Count as the interface specifies: a clear wins, and the count stops at 0xFFFF
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (clears[counter]) begin
          expected[counter] = 0;
        end else if (pulses[counter] && expected[counter] != 16'hFFFF) begin
          expected[counter]++;
        end
      end
    end
  end

  // Read every counter in the middle of each cycle
  task automatic read_counters();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      logic [15:0] value;
      reg_addr = counter_address(counter);
      #0.01;
      value = counter == 1 ? reg_rdata[31:16] : reg_rdata[15:0];
      checks++;
      if (value !== 16'(expected[counter])) begin
        fail($sformatf("%s reads %h, expected %h", names[counter], value, 16'(expected[counter])));
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n === 1'b1 && !reg_enable) begin
      read_counters();
    end
  end

  // Clear one counter register with a write, pulses going on
  task automatic clear_register(int counter);
    @(posedge clk);
    #0.5;
    reg_addr = counter_address(counter);
    reg_enable = 1'b1;
    reg_write = 1'b1;
    reg_wdata = $urandom;
    if (counter < 2) begin
      clears[1:0] = 2'b11;
    end else begin
      clears[counter] = 1'b1;
    end
    @(posedge clk);
    #0.5;
    reg_enable = 1'b0;
    reg_write = 1'b0;
    clears = '0;
  endtask

  initial begin
    names[0] = "BXZ_ERRORS misplaced";
    names[1] = "BXZ_ERRORS missing";
    for (int lane = 0; lane < 4; lane++) begin
      names[2 + 3 * lane] = $sformatf("PARITY_ERRORS%0d", lane);
      names[3 + 3 * lane] = $sformatf("BXNUM_ERRORS%0d", lane);
      names[4 + 3 * lane] = $sformatf("ALIGN_ERRORS%0d", lane);
    end
    foreach (expected[counter]) begin
      expected[counter] = 0;
    end
    $display("tpp_regs_tb: %0d counters, core clock %0.4f ns", COUNTERS, PERIOD);
    repeat (3) @(posedge clk);
    #(0.3 * PERIOD);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Pulse every counter in every cycle up to and past saturation
    $display("tpp_regs_tb: every counter pulsed in every cycle to 0xFFFF");
    #0.5;
    pulses = '1;
    for (int step = 0; step < 65536 + 16; step++) begin
      @(posedge clk);
      if (step % 16384 == 16383) begin
        $display("tpp_regs_tb: %0d pulses, misplaced count %h", step + 1, 16'(expected[0]));
      end
    end

    // Clear each register with its pulse still high
    $display("tpp_regs_tb: clears during pulses");
    clear_register(0);
    for (int counter = 2; counter < COUNTERS; counter++) begin
      clear_register(counter);
    end

    // Pulse and clear at random
    $display("tpp_regs_tb: random pulses and clears");
    for (int step = 0; step < 4000; step++) begin
      @(posedge clk);
      #0.5;
      pulses = COUNTERS'({$urandom, $urandom});
      if ($urandom % 200 == 0) begin
        clear_register(int'($urandom % COUNTERS));
      end
    end
    @(posedge clk);
    #0.5;
    pulses = '0;
    repeat (4) @(posedge clk);

    if (failures == 0 && checks > 0) begin
      $display("tpp_regs_tb: %0d passed, 0 failed", checks);
      $display("PASS tpp_regs_tb");
    end else begin
      $display("tpp_regs_tb: %0d passed, %0d failed", checks - failures, failures);
      $display("FAIL tpp_regs_tb");
    end
    $finish;
  end

endmodule
