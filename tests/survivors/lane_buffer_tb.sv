// Elastic buffer fill bench

`timescale 1ns / 1ps

module lane_buffer_tb;

  localparam int EB_DEPTH = 80;
  localparam int ENTRIES = EB_DEPTH / 2;
  localparam int POINTER_BITS = (EB_DEPTH > 64) ? 7 : 6;
  localparam int CODE_OFFSET = (1 << (POINTER_BITS - 1)) - ENTRIES;
  localparam real LANE_PERIOD = 6.23753;
  localparam real CORE_PERIOD = 8.3167;

  logic                    wr_clk = 1'b0;
  logic                    wr_rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    wr_valid = 1'b0;
  logic [34:0]             wr_entry = '0;
  logic                    rd_clk = 1'b0;
  logic                    rd_rst_n = 1'b0;
  logic [POINTER_BITS-1:0] rd_gray = '0;
  logic [ENTRIES-1:0]      rd_select = '0;
  logic [POINTER_BITS-1:0] wr_count;
  logic [34:0]             rd_entry;

  int          write_count = 0;
  int          read_count = 0;
  logic [34:0] expected [ENTRIES];
  int          attempts = 0;
  int          accepted = 0;
  int          edge_writes = 0;
  int          checks = 0;
  int          failures = 0;

  lane_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) dut (
    .wr_clk    (wr_clk),
    .wr_rst_n  (wr_rst_n),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid),
    .wr_entry  (wr_entry),
    .rd_clk    (rd_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_gray   (rd_gray),
    .rd_select (rd_select),
    .wr_count  (wr_count),
    .rd_entry  (rd_entry)
  );

  always #(LANE_PERIOD / 2.0) wr_clk = ~wr_clk;
  always #(CORE_PERIOD / 2.0) rd_clk = ~rd_clk;

  // Code a count as the specification gives it
  function automatic logic [POINTER_BITS-1:0] gray_code(int count);
    int biased;
    biased = count + CODE_OFFSET;
    return POINTER_BITS'((biased ^ (biased >> 1)) ^ (CODE_OFFSET ^ (CODE_OFFSET >> 1)));
  endfunction

  function automatic int occupancy();
    return (write_count - read_count + EB_DEPTH) % EB_DEPTH;
  endfunction

  task automatic fail(string text);
    failures++;
    $error("%0.3f ns: %s", $realtime, text);
  endtask

  // Offer writes at the lane rate of one pair every two lane cycles
  task automatic offer_writes(int count);
    for (int index = 0; index < count; index++) begin
      logic [34:0] word;
      word = {3'($urandom), 32'($urandom)};
      @(posedge wr_clk);
      #0.3;
      wr_valid = 1'b1;
      wr_entry = word;
      attempts++;
      if (occupancy() < ENTRIES) begin
        expected[write_count % ENTRIES] = word;
        write_count = (write_count + 1) % EB_DEPTH;
        accepted++;
      end
      @(posedge wr_clk);
      #0.3;
      wr_valid = 1'b0;
      wr_entry = '0;
    end
    repeat (2) @(posedge wr_clk);
  endtask

  // Park the read pointer at a count and let the writer see it
  task automatic park(int count);
    @(posedge rd_clk);
    #0.3;
    rd_gray = gray_code(count);
    read_count = count;
    repeat (8) @(posedge wr_clk);
  endtask

  // Compare the write count and every unread entry
  task automatic check_buffer(string when);
    repeat (6) @(posedge rd_clk);
    #0.3;
    checks++;
    if (wr_count !== POINTER_BITS'(write_count)) begin
      fail($sformatf("%s: write count %0d, expected %0d with the read pointer at %0d", when, wr_count,
                     write_count, read_count));
      write_count = wr_count;
    end
    for (int offset = 0; offset < occupancy(); offset++) begin
      int entry;
      entry = (read_count + offset) % ENTRIES;
      rd_select = ENTRIES'(1) << entry;
      #0.1;
      checks++;
      if (rd_entry !== expected[entry]) begin
        fail($sformatf("%s: entry %0d holds %h, expected %h", when, entry, rd_entry, expected[entry]));
      end
    end
    rd_select = '0;
  endtask

  // Write each entry in turn with its word on the read mux
  // The entry must keep its old word until the rising lane edge of its write.
  task automatic write_edges(int count);
    for (int index = 0; index < count; index++) begin
      int entry;
      logic [34:0] old_word;
      logic [34:0] word;
      entry = write_count % ENTRIES;
      rd_select = ENTRIES'(1) << entry;
      @(posedge wr_clk);
      #0.3;
      old_word = rd_entry;
      word = {3'($urandom), 32'($urandom)};
      if (word == old_word) begin
        word = ~word;
      end
      wr_valid = 1'b1;
      wr_entry = word;
      attempts++;
      @(negedge wr_clk);
      #0.3;
      checks++;
      if (rd_entry !== old_word) begin
        fail($sformatf("entry %0d holds %h half a cycle before its write, expected %h", entry, rd_entry, old_word));
      end
      #(LANE_PERIOD / 2.0 - 0.6);
      checks++;
      if (rd_entry !== old_word) begin
        fail($sformatf("entry %0d holds %h just before its write, expected %h", entry, rd_entry, old_word));
      end
      @(posedge wr_clk);
      #0.3;
      checks++;
      if (rd_entry !== word) begin
        fail($sformatf("entry %0d holds %h after its write, expected %h", entry, rd_entry, word));
      end
      expected[entry] = word;
      write_count = (write_count + 1) % EB_DEPTH;
      accepted++;
      edge_writes++;
      wr_valid = 1'b0;
      wr_entry = '0;
    end
    rd_select = '0;
    repeat (2) @(posedge wr_clk);
  endtask

  initial begin
    $display("lane_buffer_tb: depth %0d, %0d entries", EB_DEPTH, ENTRIES);
    repeat (3) @(posedge rd_clk);
    #1.0;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    park(0);
    check_buffer("after reset");

    // Fill from empty
    offer_writes(ENTRIES + 4);
    check_buffer("filled from empty");
    $display("lane_buffer_tb: %0d of %0d writes taken from empty", accepted, attempts);

    // Park at every count, free one entry and offer three writes
    $display("lane_buffer_tb: parking the read pointer at each of the %0d counts", EB_DEPTH);
    for (int step = 1; step <= EB_DEPTH + 1; step++) begin
      park((read_count + 1) % EB_DEPTH);
      offer_writes(3);
      check_buffer($sformatf("parked at %0d", read_count));
    end

    // Drain and refill by random amounts
    $display("lane_buffer_tb: random drains and refills");
    for (int round = 0; round < 60; round++) begin
      int drain;
      drain = int'($urandom % (occupancy() + 1));
      park((read_count + drain) % EB_DEPTH);
      offer_writes(int'($urandom % (ENTRIES + 6)));
      check_buffer($sformatf("round %0d at %0d", round, read_count));
    end

    // Write every entry on both laps of the pointer and time each write
    $display("lane_buffer_tb: the edge of each entry's write");
    for (int lap = 0; lap < 2; lap++) begin
      park(write_count);
      write_edges(ENTRIES);
      check_buffer($sformatf("timed writes, lap %0d", lap));
    end

    park(write_count);
    check_buffer("emptied");

    $display("lane_buffer_tb: %0d writes offered, %0d taken, %0d of them timed at the read mux", attempts, accepted,
             edge_writes);
    if (failures == 0 && checks > 0) begin
      $display("lane_buffer_tb: %0d passed, 0 failed", checks);
      $display("PASS lane_buffer_tb");
    end else begin
      $display("lane_buffer_tb: %0d passed, %0d failed", checks - failures, failures);
      $display("FAIL lane_buffer_tb");
    end
    $finish;
  end

endmodule
