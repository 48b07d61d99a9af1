// AHB-Lite slave

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [14:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [12:0] bridge_addr,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  logic accept;
  logic misaligned;
  logic waiting;

  // Take a transfer in every cycle that ends the previous one
  assign accept = ahb_hreadyout & ahb_hsel & ahb_hready & ahb_htrans[1];
  assign misaligned = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign waiting = ~ahb_hreadyout & ~ahb_hresp;

  // Hold the address phase for the bridge
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bridge_addr <= 13'd0;
      bridge_write <= 1'b0;
    end else if (accept) begin
      bridge_addr <= ahb_haddr[14:2];
      bridge_write <= ahb_hwrite;
    end
  end

  // Step the response
  // The two response flops hold the state. Ready with OKAY is idle, low with OKAY waits for the
  // bridge, and an ERROR response is low and then ready.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      bridge_start <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      bridge_start <= accept & ~misaligned;
      ahb_hrdata <= 32'd0;
      if (accept) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= misaligned;
      end else if (waiting) begin
        if (bridge_done) begin
          ahb_hreadyout <= ~bridge_error;
          ahb_hresp <= bridge_error;
          if (!bridge_error && !bridge_write) begin
            ahb_hrdata <= bridge_rdata;
          end
        end
      end else if (!ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
      end else begin
        ahb_hresp <= 1'b0;
      end
    end
  end

endmodule
