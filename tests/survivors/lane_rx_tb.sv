// Lane receiver reset bench

`timescale 1ns / 1ps

module lane_rx_tb;

  localparam real PERIOD = 6.23753;
  localparam int ORBIT = 3564;
  localparam int PRINT_LIMIT = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] lane_data = '0;
  logic        lane_comma = 1'b0;
  logic        wr_valid;
  logic [34:0] wr_entry;

  // Stream state
  int          bx = 0;
  int          word_position = 3;
  logic [15:0] frame_words [4];

  // Model state
  logic [34:0] expected [$];
  logic [15:0] taken [4];
  bit          framing = 0;
  int          position = 0;
  bit          last_complete = 0;
  logic [6:0]  reference = '0;
  logic        taken_number_error = 1'b0;

  logic        pending_valid;
  logic [34:0] pending_entry;
  int          writes = 0;
  int          parity_writes = 0;
  int          number_writes = 0;
  int          checks = 0;
  int          failures = 0;

  // The release 1.2 unit adds scan_en, which the bench holds at 0
  lane_rx dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  task automatic fail(string text);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $error("%0.3f ns: %s", $realtime, text);
    end
  endtask

  // Make the next frame with good parity, and now and then a fault
  task automatic make_frame();
    logic [15:0] word3;
    bx = (bx + 1) % ORBIT;
    if ($urandom % 16 == 0) begin
      bx = (bx + 1) % ORBIT;
    end
    frame_words[0] = {bx == 0, 7'(bx), 8'($urandom)};
    frame_words[1] = 16'($urandom);
    frame_words[2] = 16'($urandom);
    word3 = 16'($urandom);
    word3[1] = ^{frame_words[0], frame_words[1]};
    word3[0] = (^frame_words[2]) ^ (^word3[15:2]);
    frame_words[3] = word3;
    if ($urandom % 16 == 0) begin
      frame_words[2][$urandom % 16] ^= 1'b1;
    end
  endtask

  // Drive one word a lane cycle, with the comma on word 0
  always @(posedge clk) begin
    #1.0;
    word_position = (word_position + 1) % 4;
    if (word_position == 0) begin
      make_frame();
    end
    lane_data <= frame_words[word_position];
    lane_comma <= (word_position == 0);
  end

  // Frame the words that the receiver takes outside reset
  task automatic take_word(logic [15:0] word, logic comma);
    bit follows;
    follows = last_complete;
    last_complete = 0;
    if (comma) begin
      framing = 1;
      position = 0;
    end else if (framing) begin
      position++;
    end
    if (!framing) begin
      return;
    end
    taken[position] = word;
    if (position == 0) begin
      logic number_error;
      if (!follows) begin
        number_error = 1'b0;
      end else if (word[15]) begin
        number_error = word[14:8] != 7'd0;
      end else begin
        number_error = word[14:8] != reference + 7'd1;
      end
      reference = word[14:8];
      taken_number_error = number_error;
    end
    if (position == 1) begin
      expected.push_back({1'b1, 2'b00, taken[0], taken[1]});
    end
    if (position == 3) begin
      logic parity_error;
      parity_error = (^{taken[0], taken[1]} != taken[3][1]) | ((^taken[2]) != (^{taken[3][15:2], taken[3][0]}));
      expected.push_back({1'b0, parity_error, taken_number_error, taken[2], taken[3]});
      framing = 0;
      last_complete = 1;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      take_word(lane_data, lane_comma);
    end
  end

  always @(negedge rst_n) begin
    framing = 0;
    last_complete = 0;
    reference = '0;
  end

  // Compare every write that the buffer would take
  always @(negedge clk) begin
    pending_valid = wr_valid;
    pending_entry = wr_entry;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      checks++;
      if ($isunknown(pending_valid)) begin
        fail("wr_valid is unknown");
      end else if (pending_valid) begin
        writes++;
        parity_writes += pending_entry[33];
        number_writes += pending_entry[32];
        if (expected.size() == 0) begin
          fail($sformatf("write of %h where none was expected", pending_entry));
        end else begin
          logic [34:0] want;
          want = expected.pop_front();
          if (pending_entry !== want) begin
            fail($sformatf("write of %h, expected %h", pending_entry, want));
          end
        end
      end
    end
  end

  // Reset the receiver so that its last edge in reset takes the word at a given position
  task automatic reset_at(int last_position, int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges - 1) @(posedge clk);
    while (((word_position + 1) % 4) != last_position) begin
      @(posedge clk);
    end
    @(posedge clk);
    #(0.4 * PERIOD);
    if (expected.size() > 1) begin
      fail($sformatf("%0d writes were expected but not made before the reset", expected.size()));
    end
    expected.delete();
    rst_n = 1'b1;
  endtask

  initial begin
    $display("lane_rx_tb: lane clock %0.5f ns", PERIOD);
    repeat (4) @(posedge clk);
    #(0.4 * PERIOD);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);

    $display("lane_rx_tb: resets whose last edge takes a comma");
    for (int round = 0; round < 24; round++) begin
      reset_at(0, 1 + round % 3);
      repeat (8 + $urandom % 40) @(posedge clk);
    end

    $display("lane_rx_tb: resets whose last edge takes word 1, 2 or 3");
    for (int round = 0; round < 24; round++) begin
      reset_at(1 + round % 3, 1 + round / 3 % 3);
      repeat (8 + $urandom % 40) @(posedge clk);
    end

    repeat (400) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    if (expected.size() > 1) begin
      fail($sformatf("%0d writes were expected but not made", expected.size()));
    end

    $display("lane_rx_tb: %0d writes compared, %0d with a parity error, %0d with a BX-number error", writes,
             parity_writes, number_writes);
    if (writes < 400) begin
      fail($sformatf("only %0d writes were seen", writes));
    end
    if (failures == 0 && checks > 0) begin
      $display("lane_rx_tb: %0d passed, 0 failed", checks);
      $display("PASS lane_rx_tb");
    end else begin
      $display("lane_rx_tb: %0d passed, %0d failed", checks - failures, failures);
      $display("FAIL lane_rx_tb");
    end
    $finish;
  end

endmodule
