// Lane receiver

module lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] lane_data,
  input  logic        lane_comma,
  output logic        wr_valid,
  output logic [34:0] wr_entry
);

  logic [15:0] data_word;
  logic        data_comma;
  logic        last_in_frame;
  logic [1:0]  last_position;
  logic        in_frame;
  logic [1:0]  position;
  logic        follows_frame;
  logic        first_load;
  logic        first_clock;
  logic [15:0] first_word;
  logic [6:0]  reference;
  logic        number_error;
  logic        parity_high;
  logic        parity_low;
  logic        parity_error;

  // Register the lane pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_word <= '0;
      data_comma <= 1'b0;
    end else begin
      data_word <= lane_data;
      data_comma <= lane_comma;
    end
  end

  // Place the registered word in its frame
  assign in_frame = data_comma | (last_in_frame & (last_position != 2'd3));
  assign position = data_comma ? 2'd0 : last_position + 2'd1;
  assign follows_frame = last_in_frame & (last_position == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_in_frame <= 1'b0;
      last_position <= 2'd0;
    end else begin
      last_in_frame <= in_frame;
      last_position <= position;
    end
  end

  // Hold words 0 and 2 for their pairs
  // The register is clocked only in the cycles that load it, and during reset.
  assign first_load = (in_frame & ~position[0]) | ~rst_n;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gclk        (first_clock)
  );

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
    end else begin
      first_word <= data_word;
    end
  end

  // Check the BX number of word 0
  // Only a frame that directly follows a complete frame is checked. A reset,
  // discarded words or a truncated frame leave no reference, so the next
  // frame only sets it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
      number_error <= 1'b0;
    end else if (in_frame && position == 2'd0) begin
      reference <= data_word[14:8];
      if (!follows_frame) begin
        number_error <= 1'b0;
      end else if (data_word[15]) begin
        number_error <= data_word[14:8] != 7'd0;
      end else begin
        number_error <= data_word[14:8] != reference + 7'd1;
      end
    end
  end

  // Fold words 0 to 2 into their parity groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_high <= 1'b0;
      parity_low <= 1'b0;
    end else begin
      if (in_frame && position == 2'd1) begin
        parity_high <= ^{first_word, data_word};
      end
      if (in_frame && position == 2'd2) begin
        parity_low <= ^data_word;
      end
    end
  end

  // Check both parity groups with word 3
  assign parity_error = (parity_high ^ data_word[1])
                      | (parity_low ^ (^{data_word[15:2], data_word[0]}));

  // Write pair 0 after word 1 and pair 1 after word 3
  // In a write cycle the word before was word 0 or word 2, so the pair
  // follows from the last position alone and the comma stays off the
  // status bits, which load every entry.
  assign wr_valid = in_frame & position[0];
  assign wr_entry[34] = ~last_position[1];
  assign wr_entry[33] = last_position[1] & parity_error;
  assign wr_entry[32] = last_position[1] & number_error;
  assign wr_entry[31:16] = first_word;
  assign wr_entry[15:0] = data_word;

endmodule
