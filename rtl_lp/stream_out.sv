// Output stream

module stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        resync,
  input  logic        load,
  input  logic        load_valid,
  input  logic        load_first,
  input  logic [63:0] word,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_start
);

  logic        holding_clock;
  logic [63:0] holding;
  logic        holding_valid;
  logic        holding_first;
  logic [1:0]  tower_index;
  logic [15:0] tower;

  // Hold the ring word for four cycles
  // The word and its first flag are clocked only in the cycles that load them, and during reset.
  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding <= word;
  end

  always_ff @(posedge holding_clock or negedge rst_n) begin
    if (!rst_n) begin
      holding_first <= 1'b0;
    end else begin
      holding_first <= load_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_valid <= 1'b0;
      tower_index <= 2'd0;
    end else begin
      if (resync) begin
        holding_valid <= 1'b0;
      end else if (load) begin
        holding_valid <= load_valid;
      end
      if (load) begin
        tower_index <= 2'd0;
      end else begin
        tower_index <= tower_index + 2'd1;
      end
    end
  end

  // Send one tower a cycle, phi 0 first
  always_comb begin
    case (tower_index)
      2'd0:    tower = holding[15:0];
      2'd1:    tower = holding[31:16];
      2'd2:    tower = holding[47:32];
      default: tower = holding[63:48];
    endcase
  end

  // Register the outputs, zero between events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 16'd0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else if (resync || !holding_valid) begin
      out_data <= 16'd0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_data <= tower;
      out_valid <= 1'b1;
      out_start <= holding_first & (tower_index == 2'd0);
    end
  end

endmodule
