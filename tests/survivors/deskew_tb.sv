// BX timing and deskew bench

`timescale 1ns / 1ps

module deskew_tb;

  localparam real PERIOD = 8.3167;
  localparam int LAST_BX = 3563;
  localparam int PRINT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bx_zero = 1'b0;
  logic        cfg_resync = 1'b0;
  logic [1:0]  offset0 = '0;
  logic [3:0]  in_read = '0;
  logic [3:0]  lane_up = '1;
  logic [1:0]  slot_cycle;
  logic [11:0] bx_count;
  logic        bx_valid;
  logic        event_valid;
  logic [1:0]  event_phase;
  logic        resync;
  logic        running;
  logic        bxz_misplaced;
  logic        bxz_missing;

  // Expected state
  int   model_slot = 0;
  int   model_bx = 0;
  logic model_valid = 1'b0;
  logic model_misplaced = 1'b0;
  logic model_missing = 1'b0;
  logic model_running = 1'b0;
  logic model_event_valid = 1'b0;
  logic [1:0] model_phase = '0;

  int cycles = 0;
  int phase_loads = 0;
  int phase_changes = 0;
  int event_cycles = 0;
  int misplaced_count = 0;
  int missing_count = 0;
  int down_runs = 0;
  int checks = 0;
  int failures = 0;

  deskew dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bx_zero       (bx_zero),
    .cfg_resync    (cfg_resync),
    .offset0       (offset0),
    .in_read       (in_read),
    .lane_up       (lane_up),
    .slot_cycle    (slot_cycle),
    .bx_count      (bx_count),
    .bx_valid      (bx_valid),
    .event_valid   (event_valid),
    .event_phase   (event_phase),
    .resync        (resync),
    .running       (running),
    .bxz_misplaced (bxz_misplaced),
    .bxz_missing   (bxz_missing)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  task automatic compare(string name, logic [11:0] actual, logic [11:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      if (failures <= PRINT_LIMIT) begin
        $error("%0.3f ns, slot %0d of BX %0d: %s is %0d, expected %0d", $realtime, model_slot, model_bx, name,
               actual, expected);
      end
    end
  endtask

  // Step the expected state at every edge
  // The inputs change 0.3 ns after an edge, so the values read here are those sampled by the edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_slot = 0;
      model_bx = 0;
      model_valid = 1'b0;
      model_misplaced = 1'b0;
      model_missing = 1'b0;
      model_running = 1'b0;
      model_event_valid = 1'b0;
      model_phase = '0;
    end else begin
      logic wrap;
      logic resync_now;
      logic [1:0] old_phase;
      cycles++;
      wrap = (model_slot == 2) && (model_bx == LAST_BX);
      resync_now = model_misplaced | cfg_resync;

      // Tag the event at the end of slot cycle 1
      old_phase = model_phase;
      if (model_slot == 1) begin
        model_event_valid = model_running & ~resync_now;
        model_phase = 2'(model_bx) - offset0;
        phase_loads++;
        if (model_phase != old_phase) begin
          phase_changes++;
        end
      end else if (resync_now) begin
        model_event_valid = 1'b0;
      end
      event_cycles += int'(model_event_valid);

      // Run once every reader is in step, leaving out the lanes held in reset
      if (resync_now) begin
        model_running = 1'b0;
      end else if (&(in_read | ~lane_up) && |in_read) begin
        down_runs += int'(!model_running && !(&lane_up));
        model_running = 1'b1;
      end

      // Pulse the errors
      model_misplaced = bx_zero & model_valid & ~wrap;
      model_missing = ~bx_zero & model_valid & wrap;
      misplaced_count += int'(model_misplaced);
      missing_count += int'(model_missing);

      // Count slots and BX
      if (bx_zero) begin
        model_valid = 1'b1;
      end
      if (bx_zero || wrap) begin
        model_slot = 0;
        model_bx = 0;
      end else if (model_slot == 2) begin
        model_slot = 0;
        model_bx++;
      end else begin
        model_slot++;
      end
    end
  end

  // Compare every output after each edge and after each input change
  always @(posedge clk) begin
    #0.5;
    compare("slot_cycle", 12'(slot_cycle), 12'(model_slot));
    compare("bx_count", bx_count, 12'(model_bx));
    compare("bx_valid", 12'(bx_valid), 12'(model_valid));
    compare("bxz_misplaced", 12'(bxz_misplaced), 12'(model_misplaced));
    compare("bxz_missing", 12'(bxz_missing), 12'(model_missing));
    compare("resync", 12'(resync), 12'(model_misplaced | cfg_resync));
    compare("running", 12'(running), 12'(model_running));
    compare("event_valid", 12'(event_valid), 12'(model_event_valid));
    compare("event_phase", 12'(event_phase), 12'(model_phase));
  end

  // Drive the inputs just after an edge
  task automatic drive(logic zero, logic resync_pulse, logic [3:0] read, logic [1:0] offset);
    @(posedge clk);
    #0.3;
    bx_zero = zero;
    cfg_resync = resync_pulse;
    in_read = read;
    offset0 = offset;
  endtask

  // Run for a number of cycles, with a bx_zero at every wrap and the readers in step
  task automatic run(int count, bit zero_at_wrap, int offset_changes);
    for (int index = 0; index < count; index++) begin
      logic zero;
      logic resync_pulse;
      logic [1:0] offset;
      offset = offset0;
      resync_pulse = 1'b0;

      // Write a new offset now and then, which resynchronizes
      if (offset_changes > 0 && $urandom % 400 == 0) begin
        offset = 2'($urandom);
        resync_pulse = $urandom % 2;
      end
      @(negedge clk);
      zero = zero_at_wrap && (model_slot == 1) && (model_bx == LAST_BX);
      drive(zero, resync_pulse, resync_pulse ? 4'h0 : 4'hF, offset);
    end
    drive(1'b0, 1'b0, in_read, offset0);
  endtask

  // Send one bx_zero in the next cycle
  task automatic pulse_bx_zero();
    drive(1'b1, 1'b0, in_read, offset0);
    drive(1'b0, 1'b0, in_read, offset0);
  endtask

  initial begin
    $display("deskew_tb: reset and invalid timing");
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    run(50, 1'b0, 0);

    // Validate the timing at a first bx_zero and run with the readers in step
    $display("deskew_tb: first bx_zero and two orbits in step");
    pulse_bx_zero();
    for (int offset = 0; offset < 4; offset++) begin
      drive(1'b0, 1'b1, 4'h0, 2'(offset));
      run(40, 1'b1, 0);
    end
    run(2 * 3 * (LAST_BX + 1), 1'b1, 1);

    // Misplaced bx_zero in each slot cycle
    $display("deskew_tb: misplaced bx_zero in each slot cycle");
    for (int slot = 0; slot < 3; slot++) begin
      while (model_slot != slot) begin
        drive(1'b0, 1'b0, 4'hF, offset0);
      end
      drive(1'b1, 1'b0, 4'hF, offset0);
      run(30, 1'b1, 0);
    end

    // Missing bx_zero at a wrap, then the timing kept
    $display("deskew_tb: a missing bx_zero");
    run(3 * (LAST_BX + 1) + 20, 1'b0, 1);
    run(3 * (LAST_BX + 1), 1'b1, 1);

    // Random bx_zero, resync and readers
    $display("deskew_tb: random inputs");
    for (int index = 0; index < 3000; index++) begin
      drive($urandom % 50 == 0, $urandom % 40 == 0, ($urandom % 4 == 0) ? 4'($urandom) : 4'hF,
            ($urandom % 30 == 0) ? 2'($urandom) : offset0);
    end

    // Random lanes held in reset, with resyncs, readers and bx_zero as above
    $display("deskew_tb: lanes held in reset");
    for (int index = 0; index < 3000; index++) begin
      logic [3:0] up;
      up = ($urandom % 3 == 0) ? 4'($urandom) : lane_up;
      lane_up = up;
      drive($urandom % 50 == 0, $urandom % 40 == 0, ($urandom % 4 == 0) ? 4'($urandom) : 4'hF & up,
            ($urandom % 30 == 0) ? 2'($urandom) : offset0);
    end
    lane_up = '1;

    // Reset in the middle of a BX
    $display("deskew_tb: core reset while running");
    @(negedge clk);
    rst_n = 1'b0;
    #(PERIOD * 2.3);
    rst_n = 1'b1;
    run(30, 1'b0, 0);
    pulse_bx_zero();
    run(300, 1'b1, 1);

    $display("deskew_tb: %0d cycles, %0d with an event tagged, %0d phase loads (%0d changes), %0d misplaced and %0d missing",
             cycles, event_cycles, phase_loads, phase_changes, misplaced_count, missing_count);
    $display("deskew_tb: the running flag rose %0d times with a lane held in reset", down_runs);
    if (failures == 0 && checks > 0 && event_cycles > 0 && phase_changes > 0 && misplaced_count > 0 &&
        missing_count > 0 && down_runs > 0) begin
      $display("deskew_tb: %0d passed, 0 failed", checks);
      $display("PASS deskew_tb");
    end else begin
      $display("deskew_tb: %0d passed, %0d failed", checks - failures, failures);
      $display("FAIL deskew_tb");
    end
    $finish;
  end

endmodule
