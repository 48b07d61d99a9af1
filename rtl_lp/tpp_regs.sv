// Control and status registers

module tpp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_enable,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        hold,
  output logic [9:0]  fg_threshold,
  output logic [2:0]  fg_code_limit,
  output logic [11:0] tower_mask,
  output logic [11:0] offset0,
  output logic [11:0] offset1,
  output logic [11:0] offset2,
  output logic [11:0] offset3,
  output logic        cfg_resync,
  input  logic        bx_valid,
  input  logic        running,
  input  logic        bxz_misplaced,
  input  logic        bxz_missing,
  input  logic [3:0]  in_read,
  input  logic [3:0]  in_hold,
  input  logic [11:0] arrival0,
  input  logic [11:0] arrival1,
  input  logic [11:0] arrival2,
  input  logic [11:0] arrival3,
  input  logic [3:0]  arrival_valid,
  input  logic [3:0]  parity_error,
  input  logic [3:0]  bxnum_error,
  input  logic [3:0]  align_error
);

  localparam logic [31:0] ID_VALUE = 32'h5450_5002;

  typedef enum logic [4:0] {
    SEL_NONE,
    SEL_ID,
    SEL_CTRL,
    SEL_FINE_GRAIN,
    SEL_STATUS,
    SEL_BXZ_ERRORS,
    SEL_OFFSET,
    SEL_ARRIVAL,
    SEL_PARITY_ERRORS,
    SEL_BXNUM_ERRORS,
    SEL_ALIGN_ERRORS,
    SEL_TOWER_MASK
  } select_t;

  select_t     select;
  logic [1:0]  lane;
  logic        read_only;
  logic        write_strobe;
  logic [15:0] misplaced_count;
  logic [15:0] missing_count;
  logic [15:0] parity_count [4];
  logic [15:0] bxnum_count [4];
  logic [15:0] align_count [4];
  logic [11:0] offset [4];
  logic [11:0] arrival [4];
  logic        fine_grain_write;
  logic        fine_grain_clock;
  logic        bxz_clear;
  logic        misplaced_clock;
  logic        missing_clock;

  // Decode the word address
  always_comb begin
    select = SEL_NONE;
    lane = reg_addr[1:0];
    if (reg_addr[11:6] == 6'd0) begin
      case (reg_addr[5:0])
        6'h00:   select = SEL_ID;
        6'h01:   select = SEL_CTRL;
        6'h02:   select = SEL_FINE_GRAIN;
        6'h03:   select = SEL_STATUS;
        6'h04:   select = SEL_BXZ_ERRORS;
        6'h05:   select = SEL_TOWER_MASK;
        6'h08, 6'h09, 6'h0A, 6'h0B: select = SEL_OFFSET;
        6'h0C, 6'h0D, 6'h0E, 6'h0F: select = SEL_ARRIVAL;
        default: begin
          if (reg_addr[5:4] == 2'd1) begin
            lane = reg_addr[3:2];
            case (reg_addr[1:0])
              2'd0:    select = SEL_PARITY_ERRORS;
              2'd1:    select = SEL_BXNUM_ERRORS;
              2'd2:    select = SEL_ALIGN_ERRORS;
              default: select = SEL_NONE;
            endcase
          end
        end
      endcase
    end
  end

  assign read_only = (select == SEL_ID) | (select == SEL_STATUS) | (select == SEL_ARRIVAL);
  assign reg_error = (select == SEL_NONE) | (reg_write & read_only);
  assign write_strobe = reg_enable & reg_write & ~reg_error;

  // Gather the lane status
  assign arrival[0] = arrival0;
  assign arrival[1] = arrival1;
  assign arrival[2] = arrival2;
  assign arrival[3] = arrival3;
  assign offset0 = offset[0];
  assign offset1 = offset[1];
  assign offset2 = offset[2];
  assign offset3 = offset[3];

  // Read the selected register
  always_comb begin
    case (select)
      SEL_ID:            reg_rdata = ID_VALUE;
      SEL_CTRL:          reg_rdata = {31'd0, hold};
      SEL_FINE_GRAIN:    reg_rdata = {13'd0, fg_code_limit, 6'd0, fg_threshold};
      SEL_STATUS:        reg_rdata = {20'd0, in_hold, in_read, 2'd0, running, bx_valid};
      SEL_BXZ_ERRORS:    reg_rdata = {missing_count, misplaced_count};
      SEL_OFFSET:        reg_rdata = {20'd0, offset[lane]};
      SEL_ARRIVAL:       reg_rdata = {arrival_valid[lane], 19'd0, arrival[lane]};
      SEL_PARITY_ERRORS: reg_rdata = {16'd0, parity_count[lane]};
      SEL_BXNUM_ERRORS:  reg_rdata = {16'd0, bxnum_count[lane]};
      SEL_ALIGN_ERRORS:  reg_rdata = {16'd0, align_count[lane]};
      SEL_TOWER_MASK:    reg_rdata = {20'd0, tower_mask};
      default:           reg_rdata = 32'd0;
    endcase
  end

  // Write the configuration
  // Any OFFSET write and any change of HOLD restart the block. The pulse is registered, so it
  // comes in the first cycle that shows the new value. TOWER_MASK is not clock-gated: its enable
  // path could not carry a clock gate's early clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
      tower_mask <= 12'd0;
      cfg_resync <= 1'b0;
    end else begin
      cfg_resync <= write_strobe & ((select == SEL_OFFSET) | ((select == SEL_CTRL) & (reg_wdata[0] != hold)));
      if (write_strobe) begin
        case (select)
          SEL_CTRL: begin
            hold <= reg_wdata[0];
          end
          SEL_TOWER_MASK: begin
            tower_mask <= reg_wdata[11:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The fine-grain settings and each offset are clocked only by their writes
  // Every clock gate here is also open during reset. A simulation that starts with the reset
  // already low runs an asynchronous reset only at a clock edge, and the registers behind a gate
  // must see one, as the free-running registers do.
  assign fine_grain_write = write_strobe & (select == SEL_FINE_GRAIN);

  clock_gate u_fine_grain_gate (
    .clk         (clk),
    .enable      (fine_grain_write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (fine_grain_clock)
  );

  always_ff @(posedge fine_grain_clock or negedge rst_n) begin
    if (!rst_n) begin
      fg_threshold <= 10'h3FF;
      fg_code_limit <= 3'd0;
    end else begin
      fg_threshold <= reg_wdata[9:0];
      fg_code_limit <= reg_wdata[18:16];
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_offset
    logic offset_write;
    logic offset_clock;

    assign offset_write = write_strobe & (select == SEL_OFFSET) & (lane == index);

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (offset_write | ~rst_n),
      .test_enable (scan_en),
      .gclk        (offset_clock)
    );

    always_ff @(posedge offset_clock or negedge rst_n) begin
      if (!rst_n) begin
        offset[index] <= 12'd0;
      end else begin
        offset[index] <= reg_wdata[11:0];
      end
    end
  end

  // Count errors up to 0xFFFF
  // A write that clears a counter wins over an increment in the same cycle. Each counter is
  // clocked only in the cycles of its error pulse or of a write to it, and during reset.
  function automatic logic [15:0] count_step(input logic [15:0] count, input logic event_pulse, input logic clear);
    if (clear) begin
      count_step = 16'd0;
    end else if (event_pulse && count != 16'hFFFF) begin
      count_step = count + 16'd1;
    end else begin
      count_step = count;
    end
  endfunction

  assign bxz_clear = write_strobe & (select == SEL_BXZ_ERRORS);

  clock_gate u_misplaced_gate (
    .clk         (clk),
    .enable      (bxz_misplaced | bxz_clear | ~rst_n),
    .test_enable (scan_en),
    .gclk        (misplaced_clock)
  );

  clock_gate u_missing_gate (
    .clk         (clk),
    .enable      (bxz_missing | bxz_clear | ~rst_n),
    .test_enable (scan_en),
    .gclk        (missing_clock)
  );

  always_ff @(posedge misplaced_clock or negedge rst_n) begin
    if (!rst_n) begin
      misplaced_count <= 16'd0;
    end else begin
      misplaced_count <= count_step(misplaced_count, bxz_misplaced, bxz_clear);
    end
  end

  always_ff @(posedge missing_clock or negedge rst_n) begin
    if (!rst_n) begin
      missing_count <= 16'd0;
    end else begin
      missing_count <= count_step(missing_count, bxz_missing, bxz_clear);
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_lane
    logic parity_clear;
    logic bxnum_clear;
    logic align_clear;
    logic parity_clock;
    logic bxnum_clock;
    logic align_clock;

    assign parity_clear = write_strobe & (select == SEL_PARITY_ERRORS) & (lane == index);
    assign bxnum_clear = write_strobe & (select == SEL_BXNUM_ERRORS) & (lane == index);
    assign align_clear = write_strobe & (select == SEL_ALIGN_ERRORS) & (lane == index);

    clock_gate u_parity_gate (
      .clk         (clk),
      .enable      (parity_error[index] | parity_clear | ~rst_n),
      .test_enable (scan_en),
      .gclk        (parity_clock)
    );

    clock_gate u_bxnum_gate (
      .clk         (clk),
      .enable      (bxnum_error[index] | bxnum_clear | ~rst_n),
      .test_enable (scan_en),
      .gclk        (bxnum_clock)
    );

    clock_gate u_align_gate (
      .clk         (clk),
      .enable      (align_error[index] | align_clear | ~rst_n),
      .test_enable (scan_en),
      .gclk        (align_clock)
    );

    always_ff @(posedge parity_clock or negedge rst_n) begin
      if (!rst_n) begin
        parity_count[index] <= 16'd0;
      end else begin
        parity_count[index] <= count_step(parity_count[index], parity_error[index], parity_clear);
      end
    end

    always_ff @(posedge bxnum_clock or negedge rst_n) begin
      if (!rst_n) begin
        bxnum_count[index] <= 16'd0;
      end else begin
        bxnum_count[index] <= count_step(bxnum_count[index], bxnum_error[index], bxnum_clear);
      end
    end

    always_ff @(posedge align_clock or negedge rst_n) begin
      if (!rst_n) begin
        align_count[index] <= 16'd0;
      end else begin
        align_count[index] <= count_step(align_count[index], align_error[index], align_clear);
      end
    end
  end

endmodule
