// Transpose bank memory model

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic        enable;
  logic        write;
  logic        read;
  logic [5:0]  addr;
  logic [63:0] wdata;
  logic [63:0] mask;
  logic [63:0] word [64];
  logic [63:0] merged;

  // Select the test port while BIST is enabled
  // The test clock is left out, because both designs tie A_BIST_EN low.
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign wdata = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Merge the written bits under the mask
  assign merged = (word[addr] & ~mask) | (wdata & mask);

  // Write, read, or hold the output while disabled
  // A write with the read enable also set passes the merged word to the output.
  always_ff @(posedge A_CLK) begin
    if (enable && write) begin
      word[addr] <= merged;
      if (read) begin
        A_DOUT <= merged;
      end
    end else if (enable && read) begin
      A_DOUT <= word[addr];
    end
  end

endmodule
