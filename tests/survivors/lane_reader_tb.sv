// Lane reader overflow bench

`timescale 1ns / 1ps

module lane_reader_tb;

  localparam int EB_DEPTH = 80;
  localparam int ENTRIES = EB_DEPTH / 2;
  localparam int POINTER_BITS = (EB_DEPTH > 64) ? 7 : 6;
  localparam int CODE_OFFSET = (1 << (POINTER_BITS - 1)) - ENTRIES;
  localparam real PERIOD = 8.3167;
  localparam int STEP_CYCLES = 4;
  localparam int PRINT_LIMIT = 20;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    core_rst_n = 1'b0;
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
      bx_count <= (bx_count == 12'd3563) ? 12'd0 : bx_count + 12'd1;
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
  task automatic overflow_case(int park, bit held);
    cases++;
    @(negedge clk);
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    wr_count = '0;
    hold = held;
    repeat (2) @(posedge clk);
    #(0.3 * PERIOD);
    rst_n = 1'b1;
    core_rst_n = 1'b1;

    // Let the reader discard the stale entries and find the BX-zero entry
    for (int count = 0; count < park; count++) begin
      write_entry(count, stale_entry(count), 2);
    end
    write_entry(park, {1'b1, 2'b00, 1'b1, 31'($urandom)}, 2);
    repeat (4) @(posedge clk);
    @(negedge clk);
    checks++;
    if (in_hold !== 1'b1 || rd_gray !== gray_code(park)) begin
      fail($sformatf("park at %0d: in_hold %b, read pointer code %h, expected 1 and %h", park, in_hold, rd_gray,
                     gray_code(park)));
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

  initial begin
    foreach (entries[entry]) begin
      entries[entry] = '0;
    end
    $display("lane_reader_tb: depth %0d, overflow at an occupancy of %0d", EB_DEPTH, ENTRIES - 1);

    $display("lane_reader_tb: a hold at each of the %0d read counts, filled to the overflow", EB_DEPTH);
    for (int park = 0; park < EB_DEPTH; park++) begin
      overflow_case(park, 1'b0);
    end

    $display("lane_reader_tb: holds with HOLD set, which must not overflow");
    for (int park = 0; park < 8; park++) begin
      overflow_case(int'($urandom % EB_DEPTH), 1'b1);
    end

    $display("lane_reader_tb: %0d cases, %0d overflows seen", cases, overflows);
    if (overflows != EB_DEPTH) begin
      fail($sformatf("%0d overflows seen, expected %0d", overflows, EB_DEPTH));
    end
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
