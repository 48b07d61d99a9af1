// Lane elastic buffer

module lane_buffer #(
  parameter int EB_DEPTH = 64,
  // Size the pointers for the legal depths of 48 to 80 words
  localparam int POINTER_BITS = (EB_DEPTH > 64) ? 7 : 6,
  localparam int INDEX_BITS = POINTER_BITS - 1,
  localparam int ENTRIES = EB_DEPTH / 2,
  // Gate the write bus in groups of eight entries
  localparam int GROUP_SIZE = 8,
  localparam int GROUPS = (ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE
) (
  input  logic                    wr_clk,
  input  logic                    wr_rst_n,
  input  logic                    scan_en,
  input  logic                    wr_valid,
  input  logic [34:0]             wr_entry,
  input  logic                    rd_clk,
  input  logic                    rd_rst_n,
  input  logic [POINTER_BITS-1:0] rd_gray,
  input  logic [ENTRIES-1:0]      rd_select,
  output logic [POINTER_BITS-1:0] wr_count,
  output logic [34:0]             rd_entry
);

  localparam logic [POINTER_BITS-1:0] LAST_COUNT = POINTER_BITS'(EB_DEPTH - 1);
  localparam logic [POINTER_BITS-1:0] CODE_OFFSET = POINTER_BITS'((1 << (POINTER_BITS - 1)) - ENTRIES);
  localparam logic [POINTER_BITS-1:0] CODE_MASK = CODE_OFFSET ^ (CODE_OFFSET >> 1);

  // Code a count as the cyclic Gray code of the specification. The code is
  // XORed with the code of count 0, so that every pointer register and every
  // synchronizer resets to zero. The mask is zero at a depth of 64.
  function automatic logic [POINTER_BITS-1:0] pointer_code(input logic [POINTER_BITS-1:0] count);
    logic [POINTER_BITS-1:0] biased;
    biased = count + CODE_OFFSET;
    return biased ^ (biased >> 1) ^ CODE_MASK;
  endfunction

  function automatic logic [POINTER_BITS-1:0] pointer_count(input logic [POINTER_BITS-1:0] code);
    logic [POINTER_BITS-1:0] plain;
    logic [POINTER_BITS-1:0] biased;
    plain = code ^ CODE_MASK;
    biased[POINTER_BITS-1] = plain[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      biased[bit_index] = biased[bit_index + 1] ^ plain[bit_index];
    end
    return biased - CODE_OFFSET;
  endfunction

  function automatic logic [POINTER_BITS-1:0] count_step(input logic [POINTER_BITS-1:0] count);
    return (count == LAST_COUNT) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [POINTER_BITS-1:0] count_distance(input logic [POINTER_BITS-1:0] later,
                                                            input logic [POINTER_BITS-1:0] earlier);
    return (later >= earlier) ? later - earlier : later - earlier + POINTER_BITS'(EB_DEPTH);
  endfunction

  function automatic logic [INDEX_BITS-1:0] count_index(input logic [POINTER_BITS-1:0] count);
    return (count >= POINTER_BITS'(ENTRIES)) ? INDEX_BITS'(count - POINTER_BITS'(ENTRIES)) : INDEX_BITS'(count);
  endfunction

  function automatic logic [GROUPS-1:0] group_of(input logic [POINTER_BITS-1:0] count);
    return GROUPS'(1) << (count_index(count) / INDEX_BITS'(GROUP_SIZE));
  endfunction

  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_count;
  logic                    full;
  logic                    write;
  logic [INDEX_BITS-1:0]   write_index;
  logic [ENTRIES-1:0]      entry_clock;
  logic [34:0]             storage [ENTRIES];
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [GROUPS-1:0]       group_flip;
  logic [GROUPS-1:0]       group_select;
  logic [34:0]             group_entry [GROUPS];

  // Bring the read pointer into the lane domain
  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (read_gray_sync)
  );

  // Decode it and mark the buffer full
  // Writes come at least two lane cycles apart, so a full flag one cycle old
  // already counts the previous write.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      read_count <= '0;
      full <= 1'b0;
    end else begin
      read_count <= pointer_count(read_gray_sync);
      full <= count_distance(write_count, read_count) == POINTER_BITS'(ENTRIES);
    end
  end

  // Advance the write pointer
  assign write = wr_valid & ~full;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= count_step(write_count);
      write_gray <= pointer_code(count_step(write_count));
    end
  end

  // Select the group of the entry that the next write fills
  // The select is loaded with the write pointer, so it is a register with no
  // decode behind it, and no glitch of the pointer decode reaches the gated
  // write bus. It is one-hot, and bit 0 is held inverted, so that the select
  // resets to the group of entry 0 without a set flop.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      group_flip <= '0;
    end else if (write) begin
      group_flip <= group_of(count_step(write_count)) ^ GROUPS'(1);
    end
  end

  assign group_select = group_flip ^ GROUPS'(1);

  // Gate the write bus for each group
  // Only the group that holds the next write sees the bus change, so the
  // storage inputs of the other groups stay at zero.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_entry[group] = wr_entry & {35{group_select[group]}};
  end

  // Write each entry through its own clock gate
  assign write_index = count_index(write_count);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write && write_index == INDEX_BITS'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clock[entry])
    );

    logic [34:0] word;

    always_ff @(posedge entry_clock[entry]) begin
      word <= group_entry[entry / GROUP_SIZE];
    end

    assign storage[entry] = word;
  end

  // Bring the write pointer into the core domain and decode it
  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_count <= '0;
    end else begin
      wr_count <= pointer_count(write_gray_sync);
    end
  end

  // Select the entry for the reader
  // The storage is in the lane domain and the one-hot select in the core
  // domain. Every path through this mux is bounded at 6.0 ns to the reader.
  always_comb begin
    rd_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      rd_entry = rd_entry | (storage[entry] & {35{rd_select[entry]}});
    end
  end

  // Check the pointers
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) $onehot0(write_gray ^ $past(write_gray)));
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) wr_valid |=> !wr_valid);
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) count_distance(write_count, read_count) <= POINTER_BITS'(ENTRIES));
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) group_select == group_of(write_count));

endmodule
