// BX timing and deskew

module deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bx_zero,
  input  logic        cfg_resync,
  input  logic [1:0]  offset0,
  input  logic [3:0]  in_read,
  input  logic [3:0]  lane_up,
  output logic [1:0]  slot_cycle,
  output logic [11:0] bx_count,
  output logic        bx_valid,
  output logic        event_valid,
  output logic [1:0]  event_phase,
  output logic        resync,
  output logic        running,
  output logic        bxz_misplaced,
  output logic        bxz_missing
);

  localparam logic [11:0] LAST_BX = 12'd3563;

  logic wrap;
  logic misplaced;
  logic missing;
  logic in_step;

  // Count slot cycles and BX
  // The bx_zero pin loads the count directly, so that the cycle in which it
  // is sampled is already slot cycle 0 of BX 0.
  assign wrap = (slot_cycle == 2'd2) & (bx_count == LAST_BX);
  assign misplaced = bx_zero & bx_valid & ~wrap;
  assign missing = ~bx_zero & bx_valid & wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 2'd0;
      bx_count <= '0;
    end else if (bx_zero || wrap) begin
      slot_cycle <= 2'd0;
      bx_count <= '0;
    end else if (slot_cycle == 2'd2) begin
      slot_cycle <= 2'd0;
      bx_count <= bx_count + 12'd1;
    end else begin
      slot_cycle <= slot_cycle + 2'd1;
    end
  end

  // Validate the timing at the first bx_zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_valid <= 1'b0;
    end else if (bx_zero) begin
      bx_valid <= 1'b1;
    end
  end

  // Pulse the errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bxz_misplaced <= 1'b0;
      bxz_missing <= 1'b0;
    end else begin
      bxz_misplaced <= misplaced;
      bxz_missing <= missing;
    end
  end

  // Resynchronize in the cycle after either cause is registered
  // The register pulse arrives already registered, so it passes straight on.
  assign resync = bxz_misplaced | cfg_resync;

  // Run once every reader is in step
  // A reader held in its lane reset is left out, but one reader at least must be in read. lane_up
  // is the copy of the lane resets that also clears the readers, one edge after it falls.
  assign in_step = &(in_read | ~lane_up) & |in_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (resync) begin
      running <= 1'b0;
    end else if (in_step) begin
      running <= 1'b1;
    end
  end

  // Tag the event read in this slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_phase <= 2'd0;
    end else if (slot_cycle == 2'd1) begin
      event_valid <= running & ~resync;
      event_phase <= bx_count[1:0] - offset0;
    end else if (resync) begin
      event_valid <= 1'b0;
    end
  end

  // Check the slot count
  assert property (@(posedge clk) disable iff (!rst_n) slot_cycle != 2'd3);

endmodule
