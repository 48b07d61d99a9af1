// Trigger tower builder

module tpp #(
  parameter int EB_DEPTH = 80
) (
  input  logic        rx_clk0,
  input  logic        rst_rx0_n,
  input  logic [15:0] lane0_data,
  input  logic        lane0_comma,
  input  logic        rx_clk1,
  input  logic        rst_rx1_n,
  input  logic [15:0] lane1_data,
  input  logic        lane1_comma,
  input  logic        rx_clk2,
  input  logic        rst_rx2_n,
  input  logic [15:0] lane2_data,
  input  logic        lane2_comma,
  input  logic        rx_clk3,
  input  logic        rst_rx3_n,
  input  logic [15:0] lane3_data,
  input  logic        lane3_comma,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        bx_zero,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [14:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic [15:0] out0_data,
  output logic        out0_valid,
  output logic        out0_start,
  output logic [15:0] out1_data,
  output logic        out1_valid,
  output logic        out1_start,
  output logic [15:0] out2_data,
  output logic        out2_valid,
  output logic        out2_start,
  output logic [15:0] out3_data,
  output logic        out3_valid,
  output logic        out3_start,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int POINTER_BITS = (EB_DEPTH > 64) ? 7 : 6;
  localparam int ENTRIES = EB_DEPTH / 2;

  logic        core_rst_n;
  logic        host_core_ready;
  logic        lane_rst0_n;
  logic        lane_rst1_n;
  logic        lane_rst2_n;
  logic        lane_rst3_n;
  logic        reader_rst0_n;
  logic        reader_rst1_n;
  logic        reader_rst2_n;
  logic        reader_rst3_n;
  logic        write_valid0;
  logic [34:0] write_entry0;
  logic [POINTER_BITS-1:0] write_count0;
  logic [POINTER_BITS-1:0] read_gray0;
  logic [ENTRIES-1:0]      read_select0;
  logic [34:0] read_entry0;
  logic [31:0] frame_hi0;
  logic [31:0] frame_lo0;
  logic [11:0] arrival0;
  logic        write_valid1;
  logic [34:0] write_entry1;
  logic [POINTER_BITS-1:0] write_count1;
  logic [POINTER_BITS-1:0] read_gray1;
  logic [ENTRIES-1:0]      read_select1;
  logic [34:0] read_entry1;
  logic [31:0] frame_hi1;
  logic [31:0] frame_lo1;
  logic [11:0] arrival1;
  logic        write_valid2;
  logic [34:0] write_entry2;
  logic [POINTER_BITS-1:0] write_count2;
  logic [POINTER_BITS-1:0] read_gray2;
  logic [ENTRIES-1:0]      read_select2;
  logic [34:0] read_entry2;
  logic [31:0] frame_hi2;
  logic [31:0] frame_lo2;
  logic [11:0] arrival2;
  logic        write_valid3;
  logic [34:0] write_entry3;
  logic [POINTER_BITS-1:0] write_count3;
  logic [POINTER_BITS-1:0] read_gray3;
  logic [ENTRIES-1:0]      read_select3;
  logic [34:0] read_entry3;
  logic [31:0] frame_hi3;
  logic [31:0] frame_lo3;
  logic [11:0] arrival3;
  logic [3:0]  frame_flag;
  logic [3:0]  in_read;
  logic [3:0]  lane_up;
  logic [3:0]  in_hold;
  logic [3:0]  arrival_valid;
  logic [3:0]  parity_error;
  logic [3:0]  bxnum_error;
  logic [3:0]  align_error;
  logic [1:0]  slot_cycle;
  logic [11:0] bx_count;
  logic        bx_valid;
  logic        event_valid;
  logic [1:0]  event_phase;
  logic        resync;
  logic        running;
  logic        bxz_misplaced;
  logic        bxz_missing;
  logic        hold;
  logic [9:0]  fg_threshold;
  logic [2:0]  fg_code_limit;
  logic [11:0] tower_mask;
  logic [11:0] offset0;
  logic [11:0] offset1;
  logic [11:0] offset2;
  logic [11:0] offset3;
  logic        cfg_resync;
  logic [8:0]  raw0_ring0;
  logic [8:0]  raw0_ring1;
  logic [8:0]  raw0_ring2;
  logic [31:0] cal_data0;
  logic [8:0]  raw1_ring0;
  logic [8:0]  raw1_ring1;
  logic [8:0]  raw1_ring2;
  logic [31:0] cal_data1;
  logic [8:0]  raw2_ring0;
  logic [8:0]  raw2_ring1;
  logic [8:0]  raw2_ring2;
  logic [31:0] cal_data2;
  logic [8:0]  raw3_ring0;
  logic [8:0]  raw3_ring1;
  logic [8:0]  raw3_ring2;
  logic [31:0] cal_data3;
  logic [8:0]  raw4_ring0;
  logic [8:0]  raw4_ring1;
  logic [8:0]  raw4_ring2;
  logic [31:0] cal_data4;
  logic [8:0]  raw5_ring0;
  logic [8:0]  raw5_ring1;
  logic [8:0]  raw5_ring2;
  logic [31:0] cal_data5;
  logic [8:0]  raw6_ring0;
  logic [8:0]  raw6_ring1;
  logic [8:0]  raw6_ring2;
  logic [31:0] cal_data6;
  logic [8:0]  raw7_ring0;
  logic [8:0]  raw7_ring1;
  logic [8:0]  raw7_ring2;
  logic [31:0] cal_data7;
  logic [15:0] tower0;
  logic [15:0] tower1;
  logic [15:0] tower2;
  logic [15:0] tower3;
  logic [63:0] read_data;
  logic [3:0]  read_load;
  logic        read_valid;
  logic        read_first;
  logic        bridge_start;
  logic        bridge_write;
  logic [12:0] bridge_addr;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        reg_enable;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [7:0]  table_enable;
  logic        table_write;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;

  // Synchronize the resets
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );


  reset_sync u_rst_rx0 (
    .clk       (rx_clk0),
    .rst_in_n  (rst_rx0_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst0_n)
  );

  reset_sync u_rst_rx1 (
    .clk       (rx_clk1),
    .rst_in_n  (rst_rx1_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst1_n)
  );

  reset_sync u_rst_rx2 (
    .clk       (rx_clk2),
    .rst_in_n  (rst_rx2_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst2_n)
  );

  reset_sync u_rst_rx3 (
    .clk       (rx_clk3),
    .rst_in_n  (rst_rx3_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst3_n)
  );

  reset_sync u_rst_rdr0 (
    .clk       (clk_core),
    .rst_in_n  (rst_rx0_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (reader_rst0_n)
  );

  reset_sync u_rst_rdr1 (
    .clk       (clk_core),
    .rst_in_n  (rst_rx1_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (reader_rst1_n)
  );

  reset_sync u_rst_rdr2 (
    .clk       (clk_core),
    .rst_in_n  (rst_rx2_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (reader_rst2_n)
  );

  reset_sync u_rst_rdr3 (
    .clk       (clk_core),
    .rst_in_n  (rst_rx3_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (reader_rst3_n)
  );

  // Bring the core and reader resets to the logic that reads them
  // A synchronized reset falls at once, so logic reads it through two more stages, whose copy
  // falls on a clock edge like any other register.
  sync_cell u_sync_host_core (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (host_core_ready)
  );

  // Clear the lane readers from the copy of their resets
  // A reader is then cleared on a core edge, so that no core register sees the lane reset change
  // a reader's output between edges.
  sync_cell #(
    .WIDTH (4)
  ) u_sync_lane_up (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({reader_rst3_n, reader_rst2_n, reader_rst1_n, reader_rst0_n}),
    .q     (lane_up)
  );

  // Receive and buffer the lanes
  // The read side of each buffer is cleared by the core reset alone. It follows the write pointer
  // through a lane reset, while the reader is held clear.
  lane_rx u_rx0 (
    .clk        (rx_clk0),
    .rst_n      (lane_rst0_n),
    .scan_en    (scan_en),
    .lane_data  (lane0_data),
    .lane_comma (lane0_comma),
    .wr_valid   (write_valid0),
    .wr_entry   (write_entry0)
  );

  lane_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_buf0 (
    .wr_clk    (rx_clk0),
    .wr_rst_n  (lane_rst0_n),
    .scan_en   (scan_en),
    .wr_valid  (write_valid0),
    .wr_entry  (write_entry0),
    .rd_clk    (clk_core),
    .rd_rst_n  (core_rst_n),
    .rd_gray   (read_gray0),
    .rd_select (read_select0),
    .wr_count  (write_count0),
    .rd_entry  (read_entry0)
  );

  lane_reader #(
    .EB_DEPTH (EB_DEPTH)
  ) u_reader0 (
    .clk           (clk_core),
    .core_rst_n    (core_rst_n),
    .lane_up       (lane_up[0]),
    .scan_en       (scan_en),
    .wr_count      (write_count0),
    .rd_gray       (read_gray0),
    .rd_select     (read_select0),
    .rd_entry      (read_entry0),
    .slot_cycle    (slot_cycle),
    .bx_count      (bx_count),
    .bx_valid      (bx_valid),
    .resync        (resync),
    .offset        (offset0),
    .hold          (hold),
    .frame_hi      (frame_hi0),
    .frame_lo      (frame_lo0),
    .frame_flag    (frame_flag[0]),
    .in_read       (in_read[0]),
    .in_hold       (in_hold[0]),
    .arrival       (arrival0),
    .arrival_valid (arrival_valid[0]),
    .parity_error  (parity_error[0]),
    .bxnum_error   (bxnum_error[0]),
    .align_error   (align_error[0])
  );

  lane_rx u_rx1 (
    .clk        (rx_clk1),
    .rst_n      (lane_rst1_n),
    .scan_en    (scan_en),
    .lane_data  (lane1_data),
    .lane_comma (lane1_comma),
    .wr_valid   (write_valid1),
    .wr_entry   (write_entry1)
  );

  lane_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_buf1 (
    .wr_clk    (rx_clk1),
    .wr_rst_n  (lane_rst1_n),
    .scan_en   (scan_en),
    .wr_valid  (write_valid1),
    .wr_entry  (write_entry1),
    .rd_clk    (clk_core),
    .rd_rst_n  (core_rst_n),
    .rd_gray   (read_gray1),
    .rd_select (read_select1),
    .wr_count  (write_count1),
    .rd_entry  (read_entry1)
  );

  lane_reader #(
    .EB_DEPTH (EB_DEPTH)
  ) u_reader1 (
    .clk           (clk_core),
    .core_rst_n    (core_rst_n),
    .lane_up       (lane_up[1]),
    .scan_en       (scan_en),
    .wr_count      (write_count1),
    .rd_gray       (read_gray1),
    .rd_select     (read_select1),
    .rd_entry      (read_entry1),
    .slot_cycle    (slot_cycle),
    .bx_count      (bx_count),
    .bx_valid      (bx_valid),
    .resync        (resync),
    .offset        (offset1),
    .hold          (hold),
    .frame_hi      (frame_hi1),
    .frame_lo      (frame_lo1),
    .frame_flag    (frame_flag[1]),
    .in_read       (in_read[1]),
    .in_hold       (in_hold[1]),
    .arrival       (arrival1),
    .arrival_valid (arrival_valid[1]),
    .parity_error  (parity_error[1]),
    .bxnum_error   (bxnum_error[1]),
    .align_error   (align_error[1])
  );

  lane_rx u_rx2 (
    .clk        (rx_clk2),
    .rst_n      (lane_rst2_n),
    .scan_en    (scan_en),
    .lane_data  (lane2_data),
    .lane_comma (lane2_comma),
    .wr_valid   (write_valid2),
    .wr_entry   (write_entry2)
  );

  lane_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_buf2 (
    .wr_clk    (rx_clk2),
    .wr_rst_n  (lane_rst2_n),
    .scan_en   (scan_en),
    .wr_valid  (write_valid2),
    .wr_entry  (write_entry2),
    .rd_clk    (clk_core),
    .rd_rst_n  (core_rst_n),
    .rd_gray   (read_gray2),
    .rd_select (read_select2),
    .wr_count  (write_count2),
    .rd_entry  (read_entry2)
  );

  lane_reader #(
    .EB_DEPTH (EB_DEPTH)
  ) u_reader2 (
    .clk           (clk_core),
    .core_rst_n    (core_rst_n),
    .lane_up       (lane_up[2]),
    .scan_en       (scan_en),
    .wr_count      (write_count2),
    .rd_gray       (read_gray2),
    .rd_select     (read_select2),
    .rd_entry      (read_entry2),
    .slot_cycle    (slot_cycle),
    .bx_count      (bx_count),
    .bx_valid      (bx_valid),
    .resync        (resync),
    .offset        (offset2),
    .hold          (hold),
    .frame_hi      (frame_hi2),
    .frame_lo      (frame_lo2),
    .frame_flag    (frame_flag[2]),
    .in_read       (in_read[2]),
    .in_hold       (in_hold[2]),
    .arrival       (arrival2),
    .arrival_valid (arrival_valid[2]),
    .parity_error  (parity_error[2]),
    .bxnum_error   (bxnum_error[2]),
    .align_error   (align_error[2])
  );

  lane_rx u_rx3 (
    .clk        (rx_clk3),
    .rst_n      (lane_rst3_n),
    .scan_en    (scan_en),
    .lane_data  (lane3_data),
    .lane_comma (lane3_comma),
    .wr_valid   (write_valid3),
    .wr_entry   (write_entry3)
  );

  lane_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_buf3 (
    .wr_clk    (rx_clk3),
    .wr_rst_n  (lane_rst3_n),
    .scan_en   (scan_en),
    .wr_valid  (write_valid3),
    .wr_entry  (write_entry3),
    .rd_clk    (clk_core),
    .rd_rst_n  (core_rst_n),
    .rd_gray   (read_gray3),
    .rd_select (read_select3),
    .wr_count  (write_count3),
    .rd_entry  (read_entry3)
  );

  lane_reader #(
    .EB_DEPTH (EB_DEPTH)
  ) u_reader3 (
    .clk           (clk_core),
    .core_rst_n    (core_rst_n),
    .lane_up       (lane_up[3]),
    .scan_en       (scan_en),
    .wr_count      (write_count3),
    .rd_gray       (read_gray3),
    .rd_select     (read_select3),
    .rd_entry      (read_entry3),
    .slot_cycle    (slot_cycle),
    .bx_count      (bx_count),
    .bx_valid      (bx_valid),
    .resync        (resync),
    .offset        (offset3),
    .hold          (hold),
    .frame_hi      (frame_hi3),
    .frame_lo      (frame_lo3),
    .frame_flag    (frame_flag[3]),
    .in_read       (in_read[3]),
    .in_hold       (in_hold[3]),
    .arrival       (arrival3),
    .arrival_valid (arrival_valid[3]),
    .parity_error  (parity_error[3]),
    .bxnum_error   (bxnum_error[3]),
    .align_error   (align_error[3])
  );

  // Align the lanes to the BX count
  deskew u_deskew (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .bx_zero       (bx_zero),
    .cfg_resync    (cfg_resync),
    .offset0       (offset0[1:0]),
    .in_read       (in_read),
    .lane_up       (lane_up),
    .slot_cycle    (slot_cycle),
    .bx_count      (bx_count),
    .bx_valid      (bx_valid),
    .event_valid   (event_valid),
    .event_phase   (event_phase),
    .resync        (resync),
    .running       (running),
    .bxz_misplaced (bxz_misplaced),
    .bxz_missing   (bxz_missing)
  );

  // Split each frame into raw energies by table
  assign raw0_ring0 = frame_hi0[23:15];
  assign raw0_ring1 = {frame_hi0[5:0], frame_lo0[31:29]};
  assign raw0_ring2 = frame_lo0[19:11];
  assign raw1_ring0 = frame_hi0[14:6];
  assign raw1_ring1 = frame_lo0[28:20];
  assign raw1_ring2 = frame_lo0[10:2];
  assign raw2_ring0 = frame_hi1[23:15];
  assign raw2_ring1 = {frame_hi1[5:0], frame_lo1[31:29]};
  assign raw2_ring2 = frame_lo1[19:11];
  assign raw3_ring0 = frame_hi1[14:6];
  assign raw3_ring1 = frame_lo1[28:20];
  assign raw3_ring2 = frame_lo1[10:2];
  assign raw4_ring0 = frame_hi2[23:15];
  assign raw4_ring1 = {frame_hi2[5:0], frame_lo2[31:29]};
  assign raw4_ring2 = frame_lo2[19:11];
  assign raw5_ring0 = frame_hi2[14:6];
  assign raw5_ring1 = frame_lo2[28:20];
  assign raw5_ring2 = frame_lo2[10:2];
  assign raw6_ring0 = frame_hi3[23:15];
  assign raw6_ring1 = {frame_hi3[5:0], frame_lo3[31:29]};
  assign raw6_ring2 = frame_lo3[19:11];
  assign raw7_ring0 = frame_hi3[14:6];
  assign raw7_ring1 = frame_lo3[28:20];
  assign raw7_ring2 = frame_lo3[10:2];

  // Calibrate every lane half
  calib_lut u_cal0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .slot_cycle   (slot_cycle),
    .raw_ring0    (raw0_ring0),
    .raw_ring1    (raw0_ring1),
    .raw_ring2    (raw0_ring2),
    .hold         (hold),
    .table_enable (table_enable[0]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .data         (cal_data0)
  );

  calib_lut u_cal1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .slot_cycle   (slot_cycle),
    .raw_ring0    (raw1_ring0),
    .raw_ring1    (raw1_ring1),
    .raw_ring2    (raw1_ring2),
    .hold         (hold),
    .table_enable (table_enable[1]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .data         (cal_data1)
  );

  calib_lut u_cal2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .slot_cycle   (slot_cycle),
    .raw_ring0    (raw2_ring0),
    .raw_ring1    (raw2_ring1),
    .raw_ring2    (raw2_ring2),
    .hold         (hold),
    .table_enable (table_enable[2]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .data         (cal_data2)
  );

  calib_lut u_cal3 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .slot_cycle   (slot_cycle),
    .raw_ring0    (raw3_ring0),
    .raw_ring1    (raw3_ring1),
    .raw_ring2    (raw3_ring2),
    .hold         (hold),
    .table_enable (table_enable[3]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .data         (cal_data3)
  );

  calib_lut u_cal4 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .slot_cycle   (slot_cycle),
    .raw_ring0    (raw4_ring0),
    .raw_ring1    (raw4_ring1),
    .raw_ring2    (raw4_ring2),
    .hold         (hold),
    .table_enable (table_enable[4]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .data         (cal_data4)
  );

  calib_lut u_cal5 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .slot_cycle   (slot_cycle),
    .raw_ring0    (raw5_ring0),
    .raw_ring1    (raw5_ring1),
    .raw_ring2    (raw5_ring2),
    .hold         (hold),
    .table_enable (table_enable[5]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .data         (cal_data5)
  );

  calib_lut u_cal6 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .slot_cycle   (slot_cycle),
    .raw_ring0    (raw6_ring0),
    .raw_ring1    (raw6_ring1),
    .raw_ring2    (raw6_ring2),
    .hold         (hold),
    .table_enable (table_enable[6]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .data         (cal_data6)
  );

  calib_lut u_cal7 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .slot_cycle   (slot_cycle),
    .raw_ring0    (raw7_ring0),
    .raw_ring1    (raw7_ring1),
    .raw_ring2    (raw7_ring2),
    .hold         (hold),
    .table_enable (table_enable[7]),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .data         (cal_data7)
  );

  // Add the towers of each phi column
  tower_adder u_adder0 (
    .clk           (clk_core),
    .slot_cycle    (slot_cycle),
    .em_flag       (frame_flag[0]),
    .had_flag      (frame_flag[2]),
    .em_word       (cal_data0[29:0]),
    .had_word      (cal_data4[29:0]),
    .fg_threshold  (fg_threshold),
    .fg_code_limit (fg_code_limit),
    .ring_mask     ({tower_mask[8], tower_mask[4], tower_mask[0]}),
    .tower_word    (tower0)
  );

  tower_adder u_adder1 (
    .clk           (clk_core),
    .slot_cycle    (slot_cycle),
    .em_flag       (frame_flag[0]),
    .had_flag      (frame_flag[2]),
    .em_word       (cal_data1[29:0]),
    .had_word      (cal_data5[29:0]),
    .fg_threshold  (fg_threshold),
    .fg_code_limit (fg_code_limit),
    .ring_mask     ({tower_mask[9], tower_mask[5], tower_mask[1]}),
    .tower_word    (tower1)
  );

  tower_adder u_adder2 (
    .clk           (clk_core),
    .slot_cycle    (slot_cycle),
    .em_flag       (frame_flag[1]),
    .had_flag      (frame_flag[3]),
    .em_word       (cal_data2[29:0]),
    .had_word      (cal_data6[29:0]),
    .fg_threshold  (fg_threshold),
    .fg_code_limit (fg_code_limit),
    .ring_mask     ({tower_mask[10], tower_mask[6], tower_mask[2]}),
    .tower_word    (tower2)
  );

  tower_adder u_adder3 (
    .clk           (clk_core),
    .slot_cycle    (slot_cycle),
    .em_flag       (frame_flag[1]),
    .had_flag      (frame_flag[3]),
    .em_word       (cal_data3[29:0]),
    .had_word      (cal_data7[29:0]),
    .fg_threshold  (fg_threshold),
    .fg_code_limit (fg_code_limit),
    .ring_mask     ({tower_mask[11], tower_mask[7], tower_mask[3]}),
    .tower_word    (tower3)
  );

  // Transpose the events onto the streams
  transpose u_transpose (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .resync      (resync),
    .slot_cycle  (slot_cycle),
    .event_valid (event_valid),
    .event_phase (event_phase),
    .tower0      (tower0),
    .tower1      (tower1),
    .tower2      (tower2),
    .tower3      (tower3),
    .read_data   (read_data),
    .read_load   (read_load),
    .read_valid  (read_valid),
    .read_first  (read_first)
  );

  stream_out u_stream0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .resync     (resync),
    .load       (read_load[0]),
    .load_valid (read_valid),
    .load_first (read_first),
    .word       (read_data),
    .out_data   (out0_data),
    .out_valid  (out0_valid),
    .out_start  (out0_start)
  );

  stream_out u_stream1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .resync     (resync),
    .load       (read_load[1]),
    .load_valid (read_valid),
    .load_first (read_first),
    .word       (read_data),
    .out_data   (out1_data),
    .out_valid  (out1_valid),
    .out_start  (out1_start)
  );

  stream_out u_stream2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .resync     (resync),
    .load       (read_load[2]),
    .load_valid (read_valid),
    .load_first (read_first),
    .word       (read_data),
    .out_data   (out2_data),
    .out_valid  (out2_valid),
    .out_start  (out2_start)
  );

  stream_out u_stream3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .resync     (resync),
    .load       (read_load[3]),
    .load_valid (read_valid),
    .load_first (read_first),
    .word       (read_data),
    .out_data   (out3_data),
    .out_valid  (out3_valid),
    .out_start  (out3_start)
  );

  // Serve the host
  ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .bridge_start  (bridge_start),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_done   (bridge_done),
    .bridge_error  (bridge_error),
    .bridge_rdata  (bridge_rdata)
  );

  reg_bridge u_bridge (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .core_ready   (host_core_ready),
    .start        (bridge_start),
    .write        (bridge_write),
    .addr         (bridge_addr),
    .wdata        (ahb_hwdata),
    .done         (bridge_done),
    .error        (bridge_error),
    .rdata        (bridge_rdata),
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .reg_enable   (reg_enable),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .table_enable (table_enable),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_data   ({cal_data7, cal_data6, cal_data5, cal_data4, cal_data3, cal_data2, cal_data1, cal_data0})
  );

  tpp_regs u_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .reg_enable    (reg_enable),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .hold          (hold),
    .fg_threshold  (fg_threshold),
    .fg_code_limit (fg_code_limit),
    .tower_mask    (tower_mask),
    .offset0       (offset0),
    .offset1       (offset1),
    .offset2       (offset2),
    .offset3       (offset3),
    .cfg_resync    (cfg_resync),
    .bx_valid      (bx_valid),
    .running       (running),
    .bxz_misplaced (bxz_misplaced),
    .bxz_missing   (bxz_missing),
    .in_read       (in_read),
    .in_hold       (in_hold),
    .arrival0      (arrival0),
    .arrival1      (arrival1),
    .arrival2      (arrival2),
    .arrival3      (arrival3),
    .arrival_valid (arrival_valid),
    .parity_error  (parity_error),
    .bxnum_error   (bxnum_error),
    .align_error   (align_error)
  );

  // Leave the scan outputs to the scan insertion
  assign scan_out = 20'd0;

endmodule
