// Tower adder

module tower_adder (
  input  logic        clk,
  input  logic [1:0]  slot_cycle,
  input  logic        em_flag,
  input  logic        had_flag,
  input  logic [29:0] em_word,
  input  logic [29:0] had_word,
  input  logic [9:0]  fg_threshold,
  input  logic [2:0]  fg_code_limit,
  input  logic [2:0]  ring_mask,
  output logic [15:0] tower_word
);

  logic [2:0]  ring_select;
  logic        link_error;
  logic [9:0]  em;
  logic [9:0]  had;
  logic [9:0]  generate_tree;
  logic [9:0]  propagate_tree;
  logic [9:0]  sum;
  logic        saturated;
  logic [9:0]  energy;
  logic [13:0] em_wide;
  logic [13:0] had_wide;
  logic [27:0] rows3;
  logic [27:0] rows5;
  logic [7:1]  pass;
  logic        had_zero;
  logic [2:0]  code;
  logic [7:1]  over_limit;
  logic        fine_grain;
  logic [15:0] tower;
  logic [2:0]  mask_select;
  logic [2:1]  event_mask;
  logic        tower_masked;

  // Decode the ring of the next cycle, which is its slot cycle
  always_ff @(posedge clk) begin
    ring_select[0] <= (slot_cycle == 2'd2);
    ring_select[1] <= (slot_cycle == 2'd0);
    ring_select[2] <= (slot_cycle == 2'd1);
  end

  // Capture the link flags in slot cycle 2
  always_ff @(posedge clk) begin
    if (slot_cycle == 2'd2) begin
      link_error <= em_flag | had_flag;
    end
  end

  // Select the ring field
  always_comb begin
    em = ({10{ring_select[0]}} & em_word[9:0])
       | ({10{ring_select[1]}} & em_word[19:10])
       | ({10{ring_select[2]}} & em_word[29:20]);
    had = ({10{ring_select[0]}} & had_word[9:0])
        | ({10{ring_select[1]}} & had_word[19:10])
        | ({10{ring_select[2]}} & had_word[29:20]);
  end

  // Add and saturate
  // The carries come from a prefix tree, and the same tree with a carry in of one gives
  // E + H >= 1023 (Carry-lookahead adders, section "Generate and propagate").
  always_comb begin
    generate_tree = em & had;
    propagate_tree = em | had;
    for (int distance = 1; distance < 10; distance = distance * 2) begin
      for (int index = 9; index >= distance; index--) begin
        generate_tree[index] = generate_tree[index] | (propagate_tree[index] & generate_tree[index - distance]);
        propagate_tree[index] = propagate_tree[index] & propagate_tree[index - distance];
      end
    end
  end

  assign sum = (em ^ had) ^ {generate_tree[8:0], 1'b0};
  assign saturated = generate_tree[9] | propagate_tree[9];
  assign energy = sum | {10{saturated}};

  // Compress three rows into two
  // Bit 0 of the carry row is free, so it takes a constant one.
  function automatic logic [27:0] compress(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c,
                                           input logic one);
    logic [13:0] sum_row;
    logic [13:0] carry_row;
    sum_row = a ^ b ^ c;
    carry_row = {(a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]), one};
    return {carry_row, sum_row};
  endfunction

  // Give 1 when the 14-bit sum of two rows and a carry in is not negative
  // Only the carry into bit 13 is needed, so a tree of generate and propagate pairs replaces the
  // carry chain (Carry-lookahead adders, section "Generate and propagate").
  function automatic logic not_negative(input logic [27:0] rows, input logic carry_in);
    logic [13:0] a;
    logic [13:0] b;
    logic [15:0] generate_bit;
    logic [15:0] propagate_bit;
    a = rows[13:0];
    b = rows[27:14];
    generate_bit = {a[12:0] & b[12:0], carry_in, 2'b00};
    propagate_bit = {a[12:0] | b[12:0], 3'b000};
    for (int width = 1; width < 16; width = width * 2) begin
      for (int index = 0; index < 16; index = index + 2 * width) begin
        generate_bit[index + 2 * width - 1] = generate_bit[index + 2 * width - 1]
                                            | (propagate_bit[index + 2 * width - 1] & generate_bit[index + width - 1]);
        propagate_bit[index + 2 * width - 1] = propagate_bit[index + 2 * width - 1] & propagate_bit[index + width - 1];
      end
    end
    return ~(a[13] ^ b[13] ^ generate_bit[15]);
  endfunction

  // Test each threshold (8 - k) * H - k * E >= 0 as one signed sum
  // A negative term is its complement plus one, and the ones enter as carries.
  assign em_wide = {4'b0000, em};
  assign had_wide = {4'b0000, had};
  assign rows3 = compress(had_wide << 2, had_wide, ~(em_wide << 1), 1'b1);
  assign rows5 = compress(had_wide << 1, had_wide, ~(em_wide << 2), 1'b1);

  always_comb begin
    pass[1] = not_negative(compress(had_wide << 3, ~had_wide, ~em_wide, 1'b1), 1'b1);
    pass[2] = not_negative(compress(had_wide << 1, had_wide, ~em_wide, 1'b1), 1'b0);
    pass[3] = not_negative(compress(rows3[13:0], rows3[27:14], ~em_wide, 1'b1), 1'b0);
    pass[4] = not_negative({~em_wide, had_wide}, 1'b1);
    pass[5] = not_negative(compress(rows5[13:0], rows5[27:14], ~em_wide, 1'b1), 1'b0);
    pass[6] = not_negative(compress(had_wide, ~(em_wide << 1), ~em_wide, 1'b1), 1'b1);
    pass[7] = not_negative(compress(had_wide, ~(em_wide << 3), em_wide, 1'b1), 1'b0);
  end

  // Count the passed tests
  // The tests are monotonic in k, so the count is encoded from the highest test passed. With
  // H = 0 every test fails except when E = 0 too, and that empty tower must give code 0.
  assign had_zero = (had == 10'd0);
  assign code[2] = ~had_zero & pass[4];
  assign code[1] = ~had_zero & ((pass[2] & ~pass[4]) | pass[6]);
  assign code[0] = ~had_zero & ((pass[1] & ~pass[2]) | (pass[3] & ~pass[4]) | (pass[5] & ~pass[6]) | pass[7]);

  // Compare the code with its limit through the same tests
  always_comb begin
    for (int k = 1; k < 8; k++) begin
      over_limit[k] = pass[k] & (3'(k) > fg_code_limit);
    end
  end

  assign fine_grain = (em >= fg_threshold) & (had_zero | ~(|over_limit));

  // Register the tower word
  always_ff @(posedge clk) begin
    tower <= {link_error, saturated, fine_grain, code, energy};
  end

  // Decode the ring again for the mask
  // mask_select equals ring_select. It is a register of its own, so that the mask logic puts no
  // load on the ring selects of the add.
  always_ff @(posedge clk) begin
    mask_select[0] <= (slot_cycle == 2'd2);
    mask_select[1] <= (slot_cycle == 2'd0);
    mask_select[2] <= (slot_cycle == 2'd1);
  end

  // Take the event's mask bits with its ring 0 add
  // Rings 1 and 2 use the bits of that cycle, so that a mask write never splits an event.
  always_ff @(posedge clk) begin
    if (mask_select[0]) begin
      event_mask <= ring_mask[2:1];
    end
  end

  always_ff @(posedge clk) begin
    tower_masked <= (mask_select[0] & ring_mask[0]) | (mask_select[1] & event_mask[1]) | (mask_select[2] & event_mask[2]);
  end

  // Clear a masked tower after its register
  // The mask acts behind the tower register, so the add keeps its whole cycle. The link error
  // bit passes, so that a masked tower still reports its link.
  assign tower_word = {tower[15], tower[14:0] & {15{~tower_masked}}};

endmodule
