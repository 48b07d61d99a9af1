// Lane reader overflow and lane clear bench

`timescale 1ns / 1ps

module lane_reader_tb;

  localparam int EB_DEPTH = 80;
  localparam int ENTRIES = EB_DEPTH / 2;
  localparam int POINTER_BITS = (EB_DEPTH > 64) ? 7 : 6;
  localparam int CODE_OFFSET = (1 << (POINTER_BITS - 1)) - ENTRIES;
  localparam real PERIOD = 8.3167;
  localparam int STEP_CYCLES = 4;
  localparam int PRINT_LIMIT = 20;
  localparam int ORBIT = 3564;
  localparam int READ_FRAMES = 8;

  logic                    clk = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    lane_up = 1'b0;
  logic                    scan_en = 1'b0;
  logic [POINTER_BITS-1:0] wr_count = '0;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [ENTRIES-1:0]      rd_select;
  logic [34:0]             rd_entry;
  logic [1:0]              slot_cycle = 2'd0;
  logic [11:0]             bx_count = '0;
  logic                    bx_valid = 1'b1;
  logic                    resync = 1'b0;
  logic [11:0]             offset = 12'd4000;
  logic                    hold = 1'b0;
  logic [31:0]             frame_hi;
  logic [31:0]             frame_lo;
  logic                    frame_flag;
  logic                    in_read;
  logic                    in_hold;
  logic [11:0]             arrival;
  logic                    arrival_valid;
  logic                    parity_error;
  logic                    bxnum_error;
  logic                    align_error;

  logic [34:0] entries [ENTRIES];
  int          cases = 0;
  int          overflows = 0;
  int          checks = 0;
  int          failures = 0;

  // The release 1.2 unit adds scan_en, which the bench holds at 0
  lane_reader #(
    .EB_DEPTH (EB_DEPTH)
  ) dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  // Run the BX timing, valid throughout
  always @(posedge clk) begin
    slot_cycle <= (slot_cycle == 2'd2) ? 2'd0 : slot_cycle + 2'd1;
    if (slot_cycle == 2'd2) begin
      bx_count <= (bx_count == 12'(ORBIT - 1)) ? 12'd0 : bx_count + 12'd1;
    end
  end

  // Read the entries through the one-hot select, as the buffer's mux does
  always_comb begin
    rd_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      rd_entry = rd_entry | (entries[entry] & {35{rd_select[entry]}});
    end
  end

  function automatic logic [POINTER_BITS-1:0] gray_code(int count);
    int biased;
    biased = count + CODE_OFFSET;
    return POINTER_BITS'((biased ^ (biased >> 1)) ^ (CODE_OFFSET ^ (CODE_OFFSET >> 1)));
  endfunction

  task automatic fail(string text);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $error("%0.3f ns: %s", $realtime, text);
    end
  endtask

  task automatic expect_state(bit holding, bit error, string when);
    checks++;
    if (in_hold !== holding || align_error !== error) begin
      fail($sformatf("%s: in_hold %b and align_error %b, expected %b and %b", when, in_hold, align_error,
                     holding, error));
    end
  endtask

  // Start a case from the core reset or from a lane clear
  // The core reset also holds lane_up low, as the copy of the lane resets is cleared with the core. A lane
  // clear leaves the core reset high, so only the edges while lane_up is low can clear the reader.
  task automatic restart(bit by_clear);
    @(negedge clk);
    if (!by_clear) begin
      core_rst_n = 1'b0;
    end
    lane_up = 1'b0;
    wr_count = '0;
    repeat (2) @(posedge clk);
    #(0.3 * PERIOD);
    core_rst_n = 1'b1;
    lane_up = 1'b1;
  endtask

  // Put an entry in the buffer, then show it with the write count
  task automatic write_entry(int count, logic [34:0] word, int cycles);
    entries[count % ENTRIES] = word;
    @(posedge clk);
    #0.5;
    wr_count = POINTER_BITS'((count + 1) % EB_DEPTH);
    repeat (cycles - 1) @(posedge clk);
  endtask

  function automatic logic [34:0] stale_entry(int count);
    return {count % 2 == 0, 2'b00, 1'b0, 31'($urandom)};
  endfunction

  // Hold at a BX-zero entry, then fill the buffer one entry at a time
  task automatic overflow_case(int park, bit held, bit by_clear);
    cases++;
    hold = held;
    restart(by_clear);

    // Let the reader discard the stale entries and find the BX-zero entry
    for (int count = 0; count < park; count++) begin
      write_entry(count, stale_entry(count), 2);
    end
    write_entry(park, {1'b1, 2'b00, 1'b1, 31'($urandom)}, 2);
    repeat (4) @(posedge clk);
    @(negedge clk);
    checks++;
    if (in_hold !== 1'b1 || rd_gray !== gray_code(park)) begin
      fail($sformatf("park at %0d after a %s: in_hold %b, read pointer code %h, expected 1 and %h", park,
                     by_clear ? "lane clear" : "core reset", in_hold, rd_gray, gray_code(park)));
      return;
    end

    // Fill to E - 2 entries, which must not be taken as an overflow
    for (int occupancy = 2; occupancy <= ENTRIES - 2; occupancy++) begin
      write_entry(park + occupancy - 1, stale_entry(park + occupancy - 1), 1);
      repeat (STEP_CYCLES) begin
        @(negedge clk);
        expect_state(1'b1, 1'b0, $sformatf("park at %0d, occupancy %0d", park, occupancy));
      end
    end

    // Reach E - 1 and expect the overflow two edges later
    write_entry(park + ENTRIES - 2, stale_entry(park + ENTRIES - 2), 1);
    @(negedge clk);
    expect_state(1'b1, 1'b0, $sformatf("park at %0d, occupancy %0d", park, ENTRIES - 1));
    @(negedge clk);
    expect_state(1'b1, 1'b0, $sformatf("park at %0d, one edge after occupancy %0d", park, ENTRIES - 1));
    @(negedge clk);
    if (held) begin
      expect_state(1'b1, 1'b0, $sformatf("park at %0d with HOLD, two edges after occupancy %0d", park, ENTRIES - 1));
      repeat (8) @(negedge clk);
      expect_state(1'b1, 1'b0, $sformatf("park at %0d with HOLD, ten edges after occupancy %0d", park, ENTRIES - 1));
    end else begin
      expect_state(1'b0, 1'b1, $sformatf("park at %0d, two edges after occupancy %0d", park, ENTRIES - 1));
      overflows += align_error;
      @(negedge clk);
      expect_state(1'b0, 1'b0, $sformatf("park at %0d, three edges after occupancy %0d", park, ENTRIES - 1));
    end
  endtask

  // Wait for the middle of a slot cycle of a BX count
  task automatic wait_slot(int bx, int phase);
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!(bx_count == 12'(bx % ORBIT) && slot_cycle == 2'(phase)) && cycles < 3 * ORBIT + 3);
    if (cycles >= 3 * ORBIT + 3) begin
      fail($sformatf("slot cycle %0d of BX count %0d never came", phase, bx % ORBIT));
    end
  endtask

  // Outputs of the reader that the core reads
  typedef struct packed {
    logic [31:0]             frame_hi;
    logic [31:0]             frame_lo;
    logic                    frame_flag;
    logic                    in_read;
    logic                    in_hold;
    logic [11:0]             arrival;
    logic                    arrival_valid;
    logic [POINTER_BITS-1:0] rd_gray;
    logic [ENTRIES-1:0]      rd_select;
    logic [2:0]              errors;
  } outputs_t;

  function automatic outputs_t sample_outputs();
    outputs_t sample;
    sample.frame_hi = frame_hi;
    sample.frame_lo = frame_lo;
    sample.frame_flag = frame_flag;
    sample.in_read = in_read;
    sample.in_hold = in_hold;
    sample.arrival = arrival;
    sample.arrival_valid = arrival_valid;
    sample.rd_gray = rd_gray;
    sample.rd_select = rd_select;
    sample.errors = {parity_error, bxnum_error, align_error};
    return sample;
  endfunction

  function automatic string show(outputs_t sample);
    return $sformatf("frame_hi %h frame_lo %h flag %b read %b hold %b arrival %b/%0d gray %h select %h errors %b",
                     sample.frame_hi, sample.frame_lo, sample.frame_flag, sample.in_read, sample.in_hold,
                     sample.arrival_valid, sample.arrival, sample.rd_gray, sample.rd_select, sample.errors);
  endfunction

  task automatic expect_outputs(outputs_t expected, string when);
    outputs_t seen;
    seen = sample_outputs();
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: %s, expected %s", when, show(seen), show(expected)));
    end
  endtask

  // Cleared outputs, with pair 1 kept
  function automatic outputs_t cleared(logic [31:0] kept_lo);
    outputs_t sample;
    sample.frame_hi = '0;
    sample.frame_lo = kept_lo;
    sample.frame_flag = 1'b1;
    sample.in_read = 1'b0;
    sample.in_hold = 1'b0;
    sample.arrival = '0;
    sample.arrival_valid = 1'b0;
    sample.rd_gray = gray_code(0);
    sample.rd_select = ENTRIES'(1);
    sample.errors = 3'b000;
    return sample;
  endfunction

  // Check both pairs of a frame in the frame register, with no flag
  task automatic expect_frame(int frame, string when);
    checks++;
    if (in_read !== 1'b1 || frame_flag !== 1'b0 || frame_hi !== entries[2 * frame][31:0]
        || frame_lo !== entries[2 * frame + 1][31:0]) begin
      fail($sformatf("%s: read %b flag %b frame_hi %h frame_lo %h, expected frame %0d (%h %h) read with no flag", when,
                     in_read, frame_flag, frame_hi, frame_lo, frame, entries[2 * frame][31:0],
                     entries[2 * frame + 1][31:0]));
    end
  endtask

  // Clear a reading reader with lane_up, then leave the clear and find the BX-zero entry again
  task automatic lane_clear_case();
    int release_bx;
    outputs_t snapshot;
    outputs_t leaving;

    // Read good frames from a release two BX ahead
    hold = 1'b0;
    offset = 12'd4000;
    restart(1'b0);
    for (int frame = 0; frame < READ_FRAMES; frame++) begin
      entries[2 * frame] = {1'b1, 2'b00, frame == 0, 7'(frame), 24'($urandom)};
      entries[2 * frame + 1] = {3'b000, 32'($urandom)};
    end
    @(negedge clk);
    wr_count = POINTER_BITS'(2 * READ_FRAMES);
    wait_slot(int'(bx_count) + 2, 0);
    checks++;
    if (in_hold !== 1'b1 || arrival_valid !== 1'b1) begin
      fail($sformatf("before the release: in_hold %b arrival_valid %b, expected 1 and 1", in_hold, arrival_valid));
    end
    release_bx = int'(bx_count) + 2;
    offset = 12'(release_bx % ORBIT);
    wait_slot(release_bx, 2);
    expect_frame(0, "slot cycle 2 of frame 0");
    $display("lane_reader_tb: released at BX count %0d, frame 0 checked", release_bx % ORBIT);

    // Drop lane_up between two edges, which must change nothing
    wait_slot(release_bx + 1, 1);
    snapshot = sample_outputs();
    lane_up = 1'b0;
    #(0.2 * PERIOD);
    expect_outputs(snapshot, "lane_up low between two edges");
    lane_up = 1'b1;
    wait_slot(release_bx + 1, 2);
    expect_frame(1, "slot cycle 2 of frame 1, after lane_up was low between two edges");
    $display("lane_reader_tb: lane_up low between two edges, frame 1 checked");

    // Drop lane_up in slot cycle 2 of frame 2 and expect the clear on the next edge alone
    wait_slot(release_bx + 2, 2);
    expect_frame(2, "slot cycle 2 of frame 2");
    snapshot = sample_outputs();
    lane_up = 1'b0;
    #(0.2 * PERIOD);
    expect_outputs(snapshot, "lane_up low, before the edge");
    @(negedge clk);
    expect_outputs(cleared(snapshot.frame_lo), "one edge after lane_up fell");

    // Hold the clear across a slot cycle 1, with entries in the buffer
    repeat (5) begin
      @(negedge clk);
      expect_outputs(cleared(snapshot.frame_lo), $sformatf("lane_up low in slot cycle %0d", slot_cycle));
    end
    $display("lane_reader_tb: lane_up low for six edges from slot cycle 2 of frame 2, pair 1 at %h checked", snapshot.frame_lo);

    // Leave the clear on the edge after lane_up rises and seek from entry 0
    offset = 12'd4000;
    lane_up = 1'b1;
    @(negedge clk);
    checks++;
    if (in_hold !== 1'b0 || frame_hi !== entries[0][31:0] || frame_lo !== snapshot.frame_lo) begin
      fail($sformatf("one edge after lane_up rose: in_hold %b frame_hi %h frame_lo %h, expected 0, %h and %h", in_hold,
                     frame_hi, frame_lo, entries[0][31:0], snapshot.frame_lo));
    end
    @(negedge clk);
    leaving = sample_outputs();
    checks++;
    if (leaving.in_hold !== 1'b1 || leaving.arrival_valid !== 1'b1 || leaving.rd_gray !== gray_code(0)) begin
      fail($sformatf("two edges after lane_up rose: %s, expected a hold at entry 0 with a valid arrival", show(leaving)));
    end
    $display("lane_reader_tb: lane_up high again, the seek from entry 0 checked");

    // Assert the core reset between two edges, which clears at once, pair 1 too
    #(0.2 * PERIOD);
    core_rst_n = 1'b0;
    #0.1;
    expect_outputs(cleared('0), "0.1 ns into the core reset");
    @(negedge clk);
    core_rst_n = 1'b1;
    $display("lane_reader_tb: core reset between two edges checked");
  endtask

  initial begin
    foreach (entries[entry]) begin
      entries[entry] = '0;
    end
    $display("lane_reader_tb: depth %0d, overflow at an occupancy of %0d", EB_DEPTH, ENTRIES - 1);

    $display("lane_reader_tb: a hold at each of the %0d read counts, filled to the overflow, after a core reset at even counts and a lane clear at odd ones",
             EB_DEPTH);
    for (int park = 0; park < EB_DEPTH; park++) begin
      overflow_case(park, 1'b0, park % 2 == 1);
    end

    $display("lane_reader_tb: holds with HOLD set, which must not overflow");
    for (int park = 0; park < 8; park++) begin
      overflow_case(int'($urandom % EB_DEPTH), 1'b1, park % 2 == 0);
    end

    $display("lane_reader_tb: %0d cases, %0d overflows seen", cases, overflows);
    if (overflows != EB_DEPTH) begin
      fail($sformatf("%0d overflows seen, expected %0d", overflows, EB_DEPTH));
    end

    $display("lane_reader_tb: lane clear of a reader in read");
    lane_clear_case();

    if (failures == 0 && checks > 0) begin
      $display("lane_reader_tb: %0d passed, 0 failed", checks);
      $display("PASS lane_reader_tb");
    end else begin
      $display("lane_reader_tb: %0d passed, %0d failed", checks - failures, failures);
      $display("FAIL lane_reader_tb");
    end
    $finish;
  end

endmodule
