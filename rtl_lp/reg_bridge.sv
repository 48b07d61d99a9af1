// Register bridge between the host and the core

module reg_bridge (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         core_ready,
  input  logic         start,
  input  logic         write,
  input  logic [12:0]  addr,
  input  logic [31:0]  wdata,
  output logic         done,
  output logic         error,
  output logic [31:0]  rdata,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         hold,
  output logic         reg_enable,
  output logic         reg_write,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_error,
  output logic [7:0]   table_enable,
  output logic         table_write,
  output logic [8:0]   table_addr,
  output logic [31:0]  table_wdata,
  input  logic [255:0] table_data
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_REQUEST
  } host_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_TABLE_READ,
    CORE_TABLE_DATA,
    CORE_ACK
  } core_state_t;

  host_state_t host_state;
  logic [2:0]  settle;
  logic        request;
  logic        ack_seen;
  logic        held_write;
  logic [12:0] held_addr;
  logic [31:0] held_wdata;

  core_state_t core_state;
  logic        request_seen;
  logic        core_write;
  logic [12:0] core_addr;
  logic [31:0] core_wdata;
  logic        table_access;
  logic [2:0]  table_index;
  logic [31:0] table_word;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        capture;
  logic        capture_clock;
  logic        result;
  logic        result_clock;

  // Host side

  // Hold new requests for a while after a host reset
  // A request that the core saw just before the reset raises its acknowledge within about
  // 100 ns, and the host side must see that acknowledge before it trusts a low one.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 3'd0;
    end else if (settle != 3'd7) begin
      settle <= settle + 3'd1;
    end
  end

  sync_cell u_sync_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_seen)
  );

  // Raise the request once the last acknowledge has gone
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_state <= HOST_IDLE;
      request <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (start) begin
            host_state <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          if (!core_ready) begin
            host_state <= HOST_IDLE;
          end else if (settle == 3'd7 && !ack_seen) begin
            host_state <= HOST_REQUEST;
            request <= 1'b1;
          end
        end
        default: begin
          if (!core_ready || ack_seen) begin
            host_state <= HOST_IDLE;
            request <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the access for the core
  // No reset clears these, so that a request that the core has seen finishes with its own values.
  always_ff @(posedge hclk) begin
    if (host_state == HOST_WAIT && core_ready && settle == 3'd7 && !ack_seen) begin
      held_write <= write;
      held_addr <= addr;
      held_wdata <= wdata;
    end
  end

  // Finish the transfer
  assign done = ((host_state == HOST_WAIT) && !core_ready)
              | ((host_state == HOST_REQUEST) && (!core_ready || ack_seen));
  assign error = !core_ready | ack_error;
  assign rdata = ack_rdata;

  // Core side

  sync_cell u_sync_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  // Capture the held access
  // The access registers are clocked only in the cycle that captures them.
  assign capture = (core_state == CORE_IDLE) & request_seen;

  clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    core_write <= held_write;
    core_addr <= held_addr;
    core_wdata <= held_wdata;
  end

  assign table_access = core_addr[12];
  assign table_index = core_addr[11:9];

  // Do the access
  assign reg_enable = (core_state == CORE_ACCESS) & ~table_access;
  assign reg_write = core_write;
  assign reg_addr = core_addr[11:0];
  assign reg_wdata = core_wdata;

  always_comb begin
    table_enable = 8'd0;
    if (core_state == CORE_ACCESS && table_access && hold) begin
      table_enable[table_index] = 1'b1;
    end
  end

  assign table_write = core_write;
  assign table_addr = core_addr[8:0];
  assign table_wdata = core_wdata;
  assign table_word = table_data[32 * table_index +: 32];

  // Step the core side and hold the result until the request falls
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (!table_access) begin
            core_state <= CORE_ACK;
            ack <= 1'b1;
          end else if (!hold || core_write) begin
            core_state <= CORE_ACK;
            ack <= 1'b1;
          end else begin
            core_state <= CORE_TABLE_READ;
          end
        end
        CORE_TABLE_READ: begin
          core_state <= CORE_TABLE_DATA;
        end
        CORE_TABLE_DATA: begin
          core_state <= CORE_ACK;
          ack <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Register the result of the access
  // The result register is clocked only in the two states that can load it. No reset clears it,
  // because the host side may take it in the hclk cycles before it sees a core reset.
  assign result = (core_state == CORE_ACCESS) | (core_state == CORE_TABLE_DATA);

  clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (result),
    .test_enable (scan_en),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (core_state == CORE_ACCESS) begin
      if (!table_access) begin
        ack_rdata <= core_write ? 32'd0 : reg_rdata;
        ack_error <= reg_error;
      end else if (!hold || core_write) begin
        ack_rdata <= 32'd0;
        ack_error <= ~hold;
      end
    end else if (core_state == CORE_TABLE_DATA) begin
      ack_rdata <= table_word;
      ack_error <= 1'b0;
    end
  end

endmodule
