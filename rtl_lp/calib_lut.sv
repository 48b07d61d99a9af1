// Calibration lookup

module calib_lut (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot_cycle,
  input  logic [8:0]  raw_ring0,
  input  logic [8:0]  raw_ring1,
  input  logic [8:0]  raw_ring2,
  input  logic        hold,
  input  logic        table_enable,
  input  logic        table_write,
  input  logic [8:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic [31:0] data
);

  logic [2:0]  ring_select;
  logic [8:0]  ring_addr;
  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_addr;
  logic [31:0] ram_rdata;
  logic [8:0]  last_addr;
  logic        last_valid;
  logic        repeat_read;

  // Decode the ring of the next cycle, one behind its slot cycle
  always_ff @(posedge clk) begin
    ring_select[0] <= (slot_cycle == 2'd0);
    ring_select[1] <= (slot_cycle == 2'd1);
    ring_select[2] <= (slot_cycle == 2'd2);
  end

  // Address the table by raw energy
  always_comb begin
    ring_addr = ({9{ring_select[0]}} & raw_ring0)
              | ({9{ring_select[1]}} & raw_ring1)
              | ({9{ring_select[2]}} & raw_ring2);
  end

  // Skip a read of the address that the last read had
  // The word at an address holds all three rings, and the memory keeps its
  // output while it is disabled, so the output already holds the word. Any
  // table access and any cycle with the links held clear the reference.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_addr <= '0;
      last_valid <= 1'b0;
    end else begin
      last_addr <= ring_addr;
      last_valid <= ~hold & ~table_enable;
    end
  end

  assign repeat_read = last_valid & (ring_addr == last_addr);

  // Hand the memory to the bridge while the links are held
  assign ram_enable = hold ? table_enable : ~repeat_read;
  assign ram_write = hold & table_enable & table_write;
  assign ram_addr = hold ? table_addr : ring_addr;

  cal_ram u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (table_wdata),
    .rdata  (ram_rdata)
  );

  // Register the read data at the memory pins
  always_ff @(posedge clk) begin
    data <= ram_rdata;
  end

endmodule
