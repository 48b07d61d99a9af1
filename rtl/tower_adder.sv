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
  output logic [15:0] tower
);

  logic [2:0]  ring_select;
  logic        link_error;
  logic [9:0]  em;
  logic [9:0]  had;
  logic [10:0] sum;
  logic        saturated;
  logic [9:0]  energy;
  logic [12:0] em3;
  logic [12:0] em5;
  logic [12:0] em7;
  logic [12:0] had3;
  logic [12:0] had5;
  logic [12:0] had7;
  logic [7:1]  pass;
  logic [2:0]  code;
  logic [8:1]  above;
  logic        fine_grain;

  // Select the ring of the next cycle, slot cycle mod 3
  always_ff @(posedge clk) begin
    ring_select[0] <= (slot_cycle == 2'd2);
    ring_select[1] <= (slot_cycle == 2'd0);
    ring_select[2] <= (slot_cycle == 2'd1);
  end

  // Capture the link flags of the event in slot cycle 2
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
  assign sum = {1'b0, em} + {1'b0, had};
  assign saturated = (sum >= 11'd1023);
  assign energy = saturated ? 10'd1023 : sum[9:0];

  // Test each threshold (8 - k) * H >= k * E
  assign em3 = {3'b0, em} + {2'b0, em, 1'b0};
  assign em5 = {3'b0, em} + {1'b0, em, 2'b0};
  assign em7 = {em, 3'b0} - {3'b0, em};
  assign had3 = {3'b0, had} + {2'b0, had, 1'b0};
  assign had5 = {3'b0, had} + {1'b0, had, 2'b0};
  assign had7 = {had, 3'b0} - {3'b0, had};

  // Gate every test with H > 0, which also gives code 0 for an empty tower
  always_comb begin
    pass[1] = (had != 10'd0) & (had7 >= {3'b0, em});
    pass[2] = (had != 10'd0) & (had3 >= {3'b0, em});
    pass[3] = (had != 10'd0) & (had5 >= em3);
    pass[4] = (had != 10'd0) & (had >= em);
    pass[5] = (had != 10'd0) & (had3 >= em5);
    pass[6] = (had != 10'd0) & ({3'b0, had} >= em3);
    pass[7] = (had != 10'd0) & ({3'b0, had} >= em7);
  end

  // Count the passed tests
  // The tests are monotonic in k, so the count is encoded from the highest test passed.
  assign code[2] = pass[4];
  assign code[1] = (pass[2] & ~pass[4]) | pass[6];
  assign code[0] = (pass[1] & ~pass[2]) | (pass[3] & ~pass[4]) | (pass[5] & ~pass[6]) | pass[7];

  // Compare the code with its limit through the same tests
  assign above = {1'b0, pass};
  assign fine_grain = (em >= fg_threshold) & ~above[fg_code_limit + 4'd1];

  // Register the tower word
  always_ff @(posedge clk) begin
    tower <= {link_error, saturated, fine_grain, code, energy};
  end

endmodule
