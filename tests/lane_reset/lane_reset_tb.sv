// Lane reset bench

`timescale 1ns / 10fs

module lane_reset_tb;

  localparam int  EB_DEPTH = 80;
  localparam int  POINTER_BITS = (EB_DEPTH > 64) ? 7 : 6;
  localparam int  ENTRIES = EB_DEPTH / 2;
  localparam int  ORBIT = 3564;
  localparam real CORE_PERIOD = 8.3167;
  localparam real LANE_PERIOD = 6.23752;
  localparam real CORE_PHASE = 1.23456;
  localparam real LANE_PHASE = 2.71717;
  localparam real LANE_DRIVE = 1.0;
  localparam real FLAG_DELAY = 0.5;
  localparam real MINIMUM_LENGTH = 40.0;
  localparam real LONG_LENGTH = 1000.0;
  localparam real PIN_DELAY_LIMIT = 6.0;
  localparam int  RESET_EVENT = 3480;
  localparam int  OFFSET_MARGIN = 3;
  localparam int  EVENTS_AFTER_ALIGN = 12;
  localparam int  PLAIN_EVENTS = 200;
  localparam int  RANDOM_FALLS = 24;
  localparam int  PRINT_LIMIT = 60;

  // Adder settings and the hadronic word of the tied lanes
  localparam logic [9:0]  FG_THRESHOLD = 10'd400;
  localparam logic [2:0]  FG_CODE_LIMIT = 3'd2;
  localparam logic [29:0] HAD_WORD = {10'd0, 10'd150, 10'd37};

  // Distances of the fall from the edge that ends slot cycle 2, in ns
  localparam real EDGE_DISTANCES [10] = '{-2.0, -1.0, -0.4, -0.2, -0.1, 0.1, 0.2, 0.4, 1.0, 2.0};

  typedef enum int {
    REQUIRE_FREE,
    REQUIRE_GOOD,
    REQUIRE_FLAG
  } requirement_t;

  typedef enum int {
    INJECT_NONE,
    INJECT_PARITY,
    INJECT_NUMBER
  } inject_t;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx0_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic lane_reset_in;
  logic reader_reset_in = 1'b0;
  logic core_rst_n;
  logic lane_rst0_n;
  logic reader_rst0_n;
  logic lane_up;

  // Lane 0
  logic [15:0]             lane0_data = '0;
  logic                    lane0_comma = 1'b0;
  logic                    write_valid0;
  logic [34:0]             write_entry0;
  logic [POINTER_BITS-1:0] write_count0;
  logic [POINTER_BITS-1:0] read_gray0;
  logic [ENTRIES-1:0]      read_select0;
  logic [34:0]             read_entry0;
  logic [31:0]             frame_hi0;
  logic [31:0]             frame_lo0;
  logic                    frame_flag0;
  logic                    frame_flag0_late;
  logic                    in_read0;
  logic                    in_hold0;
  logic [11:0]             arrival0;
  logic                    arrival_valid0;
  logic                    parity_error0;
  logic                    bxnum_error0;
  logic                    align_error0;

  // What the deskew unit and the registers would give
  logic [1:0]  slot_cycle = 2'd0;
  logic [11:0] bx_count = '0;
  logic        bx_valid = 1'b0;
  logic        resync = 1'b0;
  logic [11:0] offset0 = 12'd4000;
  logic        hold = 1'b1;
  logic        deskew_on = 1'b0;
  longint      slot_serial = 0;

  // Table port
  logic [1:0]  table_enable = 2'b00;
  logic        table_write = 1'b0;
  logic [8:0]  table_addr = '0;
  logic [31:0] table_wdata = '0;

  // Calibration and towers
  logic [8:0]  raw0_ring0;
  logic [8:0]  raw0_ring1;
  logic [8:0]  raw0_ring2;
  logic [8:0]  raw1_ring0;
  logic [8:0]  raw1_ring1;
  logic [8:0]  raw1_ring2;
  logic [31:0] cal_data0;
  logic [31:0] cal_data1;
  logic [15:0] tower0;
  logic [15:0] tower1;

  // Results and bookkeeping
  int     failures = 0;
  int     case_failures = 0;
  int     cases_passed = 0;
  int     cases_failed = 0;
  string  case_name = "power-up";
  bit     monitor_on = 1'b0;
  bit     checking = 1'b0;
  realtime last_core_edge = 0.0;
  int     parity_count = 0;
  int     bxnum_count = 0;
  int     align_count = 0;
  int     words_good = 0;
  int     words_flagged = 0;

  // Frames as sent, by BX number
  logic [63:0] frame_store [ORBIT];
  inject_t     frame_inject [ORBIT];
  inject_t     inject_plan [ORBIT];
  longint      slot_bx [16] = '{default: 0};

  // The case under way
  bit     case_on = 1'b0;
  longint check_from = 0;
  longint flag_from = 0;
  longint flag_until = 0;
  longint event_flagged_first = 0;
  longint event_computed_last = 0;

  // Clocks at unrelated phases
  initial begin
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(LANE_PHASE);
    forever begin
      rx_clk0 = 1'b1;
      #(LANE_PERIOD / 2.0);
      rx_clk0 = 1'b0;
      #(LANE_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
  end

  // Synchronize the resets, as the top wires lane 0
  // The pin's path to the reader's synchronizer can be longer than the path to the lane's, up to
  // 6.0 ns. The bench delays it per case with a transport delay, so that no edge is swallowed.
  real reader_pin_delay = 0.0;

  assign lane_reset_in = rst_rx0_n & rst_core_n;

  always @(lane_reset_in) begin
    reader_reset_in <= #(reader_pin_delay) lane_reset_in;
  end

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_rx0 (
    .clk       (rx_clk0),
    .rst_in_n  (lane_reset_in),
    .test_mode (test_mode),
    .rst_out_n (lane_rst0_n)
  );

  reset_sync u_rst_rdr0 (
    .clk       (clk_core),
    .rst_in_n  (reader_reset_in),
    .test_mode (test_mode),
    .rst_out_n (reader_rst0_n)
  );

  sync_cell u_sync_lane_up (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (reader_rst0_n),
    .q     (lane_up)
  );

  // Receive, buffer and read lane 0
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
    .lane_up       (lane_up),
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
    .frame_flag    (frame_flag0),
    .in_read       (in_read0),
    .in_hold       (in_hold0),
    .arrival       (arrival0),
    .arrival_valid (arrival_valid0),
    .parity_error  (parity_error0),
    .bxnum_error   (bxnum_error0),
    .align_error   (align_error0)
  );

  // Split the frame into raw energies of tables 0 and 1
  assign raw0_ring0 = frame_hi0[23:15];
  assign raw0_ring1 = {frame_hi0[5:0], frame_lo0[31:29]};
  assign raw0_ring2 = frame_lo0[19:11];
  assign raw1_ring0 = frame_hi0[14:6];
  assign raw1_ring1 = frame_lo0[28:20];
  assign raw1_ring2 = frame_lo0[10:2];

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

  // Delay the link flag into the adders
  // The netlist's path from the reader's flag to the adders is 0.5 ns longer than its path to the
  // calibration address, so the adders see a change of the flag that much later. The delay is a
  // transport delay, so that no short pulse is swallowed.
  always @(frame_flag0) begin
    frame_flag0_late <= #(FLAG_DELAY) frame_flag0;
  end

  tower_adder u_adder0 (
    .clk           (clk_core),
    .slot_cycle    (slot_cycle),
    .em_flag       (frame_flag0_late),
    .had_flag      (1'b0),
    .em_word       (cal_data0[29:0]),
    .had_word      (HAD_WORD),
    .fg_threshold  (FG_THRESHOLD),
    .fg_code_limit (FG_CODE_LIMIT),
    .ring_mask     (3'b000),
    .tower_word    (tower0)
  );

  tower_adder u_adder1 (
    .clk           (clk_core),
    .slot_cycle    (slot_cycle),
    .em_flag       (frame_flag0_late),
    .had_flag      (1'b0),
    .em_word       (cal_data1[29:0]),
    .had_word      (HAD_WORD),
    .fg_threshold  (FG_THRESHOLD),
    .fg_code_limit (FG_CODE_LIMIT),
    .ring_mask     (3'b000),
    .tower_word    (tower1)
  );

  task automatic fail(string text);
    failures++;
    case_failures++;
    if (failures <= PRINT_LIMIT) begin
      $error("%0.3f ns, case %s: %s", $realtime, case_name, text);
    end
  endtask

  // Table contents
  // Every ring of every address has its own value, and no value saturates with the hadronic
  // word, so that a tower computed from a cleared or wrong address differs from the right one.
  function automatic logic [9:0] table_ring(int table_index, int address, int ring);
    int factor;
    int base;
    factor = 2 * (37 + 24 * ring + 50 * table_index) + 1;
    base = 101 + 311 * ring + 523 * table_index;
    return 10'((address * factor + base) % 512 + 300 + 60 * ring);
  endfunction

  function automatic logic [31:0] table_word(int table_index, int address);
    return {2'(address + table_index), table_ring(table_index, address, 2), table_ring(table_index, address, 1),
            table_ring(table_index, address, 0)};
  endfunction

  // Reference tower word of one column and ring
  function automatic logic [15:0] tower_model(logic [63:0] frame, int column, int ring);
    int raw;
    int em;
    int had;
    int sum;
    int code;
    bit fine_grain;
    raw = (frame >> (47 - 18 * ring - 9 * column)) & 'h1FF;
    em = table_ring(column, raw, ring);
    had = (HAD_WORD >> (10 * ring)) & 'h3FF;
    sum = em + had;
    code = 0;
    if (sum != 0) begin
      for (int k = 1; k < 8; k++) begin
        if ((8 - k) * had >= k * em) begin
          code++;
        end
      end
    end
    fine_grain = em >= FG_THRESHOLD && code <= FG_CODE_LIMIT;
    return {1'b0, sum >= 1023, fine_grain, 3'(code), sum >= 1023 ? 10'd1023 : 10'(sum)};
  endfunction

  // Frame of one BX
  // Every raw energy is 8 or more, so that no part of a cleared frame register addresses the
  // same word as the frame.
  function automatic logic [63:0] make_frame(int number, inject_t inject);
    logic [63:0] frame;
    frame = '0;
    frame[63] = number == 0;
    frame[62:56] = inject == INJECT_NUMBER ? 7'(number + 64) : 7'(number);
    for (int field = 0; field < 6; field++) begin
      frame[55 - 9 * field -: 9] = 9'($urandom_range(8, 511));
    end
    frame[1] = ^frame[63:32];
    frame[0] = ^frame[31:2];
    if (inject == INJECT_PARITY) begin
      frame[0] = ~frame[0];
    end
    return frame;
  endfunction

  // Send frames without a gap
  // The lane sends word 0 of the frame of BX number 3150 first, so that the first BX-zero frame
  // follows soon after the tables are loaded.
  int lane_number = 3150;
  int lane_word = 0;
  logic [63:0] lane_frame;

  always @(posedge rx_clk0) begin
    if (lane_word == 0) begin
      lane_frame = make_frame(lane_number, inject_plan[lane_number]);
      frame_store[lane_number] = lane_frame;
      frame_inject[lane_number] = inject_plan[lane_number];
    end
    lane0_data <= #(LANE_DRIVE) lane_frame[63 - 16 * lane_word -: 16];
    lane0_comma <= #(LANE_DRIVE) lane_word == 0;
    if (lane_word == 3) begin
      lane_word = 0;
      lane_number = (lane_number + 1) % ORBIT;
    end else begin
      lane_word++;
    end
  end

  // Count the slots and the BX
  always @(posedge clk_core) begin
    if (deskew_on) begin
      if (slot_cycle == 2'd2) begin
        slot_cycle <= 2'd0;
        bx_count <= bx_count == 12'(ORBIT - 1) ? 12'd0 : bx_count + 12'd1;
        slot_serial <= slot_serial + 1;
        slot_bx[(slot_serial + 1) % 16] = bx_count == 12'(ORBIT - 1) ? 0 : bx_count + 1;
      end else begin
        slot_cycle <= slot_cycle + 2'd1;
      end
    end
  end

  function automatic int event_number(longint serial);
    return (int'(slot_bx[serial % 16]) - int'(offset0) + ORBIT) % ORBIT;
  endfunction

  // Requirement on the towers of one slot
  function automatic requirement_t requirement(longint serial);
    if (!checking || serial < check_from) begin
      return REQUIRE_FREE;
    end
    if (case_on && serial >= flag_from && serial <= flag_until) begin
      return REQUIRE_FLAG;
    end
    if (frame_inject[event_number(serial)] != INJECT_NONE) begin
      return REQUIRE_FLAG;
    end
    return REQUIRE_GOOD;
  endfunction

  // Check the towers at the edge that ends their cycle
  // The ring-e word of the slot read in c0 is in the tower register in cycle c4 + e, so the
  // edge that ends slot cycle 1 closes ring 0 of the last slot, slot cycle 2 its ring 1 and slot
  // cycle 0 ring 2 of the slot before the last.
  always @(posedge clk_core) begin
    if (deskew_on && checking) begin
      int ring;
      longint serial;
      int number;
      logic [63:0] frame;
      logic [15:0] expected [2];
      logic [15:0] seen [2];
      requirement_t required;
      ring = slot_cycle == 2'd1 ? 0 : slot_cycle == 2'd2 ? 1 : 2;
      serial = slot_cycle == 2'd0 ? slot_serial - 2 : slot_serial - 1;
      number = event_number(serial);
      frame = frame_store[number];
      required = requirement(serial);
      seen[0] = tower0;
      seen[1] = tower1;
      for (int column = 0; column < 2; column++) begin
        expected[column] = tower_model(frame, column, ring);
        if (seen[column][15] === 1'b1) begin
          words_flagged++;
          if (required == REQUIRE_GOOD) begin
            fail($sformatf("event %0d (BX count %0d) ring %0d phi %0d is flagged (%h), expected %h from its frame",
                           number, slot_bx[serial % 16], ring, column, seen[column], expected[column]));
          end
        end else if (seen[column] !== expected[column]) begin
          fail($sformatf("event %0d (BX count %0d) ring %0d phi %0d is %h, neither flagged nor %h from its frame",
                         number, slot_bx[serial % 16], ring, column, seen[column], expected[column]));
        end else begin
          words_good++;
          if (required == REQUIRE_FLAG) begin
            fail($sformatf("event %0d (BX count %0d) ring %0d phi %0d is %h from its frame, expected flagged",
                           number, slot_bx[serial % 16], ring, column, seen[column]));
          end
        end
      end
    end
  end

  // Count the error pulses as the counters do, at a core edge
  always @(posedge clk_core) begin
    if (monitor_on) begin
      if (parity_error0 === 1'b1) begin
        parity_count++;
      end
      if (bxnum_error0 === 1'b1) begin
        bxnum_count++;
      end
      if (align_error0 === 1'b1) begin
        align_count++;
      end
      if ($isunknown({parity_error0, bxnum_error0, align_error0, in_read0, in_hold0, frame_flag0, lane_up})) begin
        fail("a reader output that core logic reads is unknown at a core edge");
      end
    end
  end

  // Reader outputs that core logic reads change only at a core edge
  task automatic edge_check(string name);
    if (monitor_on && $realtime != last_core_edge) begin
      fail($sformatf("%s changes %0.3f ns after the last clk_core edge", name, $realtime - last_core_edge));
    end
  endtask

  always @(frame_hi0) edge_check("frame_hi");
  always @(frame_lo0) edge_check("frame_lo");
  always @(frame_flag0) edge_check("frame_flag");
  always @(in_read0) edge_check("in_read");
  always @(in_hold0) edge_check("in_hold");
  always @(arrival0) edge_check("arrival");
  always @(arrival_valid0) edge_check("arrival_valid");
  always @(parity_error0) edge_check("parity_error");
  always @(bxnum_error0) edge_check("bxnum_error");
  always @(align_error0) edge_check("align_error");
  always @(read_gray0) edge_check("rd_gray");
  always @(lane_up) edge_check("lane_up");

  // Time of the lane_up fall and rise
  realtime lane_up_fall = 0.0;
  realtime lane_up_rise = 0.0;

  always @(negedge lane_up) lane_up_fall = $realtime;
  always @(posedge lane_up) lane_up_rise = $realtime;

  function automatic bit same_time(realtime first, realtime second);
    return first - second < 0.001 && second - first < 0.001;
  endfunction

  function automatic string distance_name(string anchor, real distance);
    return $sformatf("%s%s%0.1f", anchor, distance < 0.0 ? "-" : "+", distance < 0.0 ? -distance : distance);
  endfunction

  task automatic start_case(string name);
    case_name = name;
    case_failures = 0;
    $display("lane_reset_tb: case %s", name);
  endtask

  task automatic end_case();
    if (case_failures == 0) begin
      cases_passed++;
    end else begin
      cases_failed++;
      $display("lane_reset_tb: case %s failed with %0d errors", case_name, case_failures);
    end
  endtask

  // Wait for slot cycle 0 of a BX count, just after its edge
  task automatic wait_slot(int count, output realtime edge_time, output longint serial);
    do begin
      @(posedge clk_core);
      edge_time = $realtime;
      #0.01;
    end while (!(slot_cycle == 2'd0 && bx_count == 12'(count)));
    serial = slot_serial;
  endtask

  // Release the lane after a lane reset and wait for its alignment
  // The lane must hold its next BX-zero frame and be released at OFFSET0, reading frame 0 in
  // the slot of that count.
  task automatic wait_alignment(output longint serial);
    realtime edge_time;
    wait_slot(offset0, edge_time, serial);
    if (in_read0 !== 1'b1) begin
      fail($sformatf("lane 0 is not in read in the slot of BX count %0d after the reset", offset0));
    end
  endtask

  // One lane reset
  // anchor is the slot cycle whose ending edge the distance counts from, inject and inject_slot
  // put an error into the frame of slot R + inject_slot.
  task automatic reset_case(string name, int anchor, real distance, real length, real pin_delay,
                            inject_t inject, int inject_slot);
    realtime start_edge;
    realtime fall_time;
    realtime reader_fall;
    realtime clear_edge;
    realtime rise_time;
    longint  serial_r;
    longint  serial_align;
    longint  lost_limit;
    int      event_r;
    int      count_r;
    int      edge_index;
    int      parity_before;
    int      bxnum_before;
    int      align_before;
    int      parity_expected;
    int      bxnum_expected;
    bit      read_before;
    bit      pulses_lost;

    start_case(name);
    event_r = RESET_EVENT;
    count_r = (int'(offset0) + event_r) % ORBIT;
    if (inject != INJECT_NONE) begin
      inject_plan[event_r + inject_slot] = inject;
    end
    reader_pin_delay = pin_delay;

    // Fall at the distance from the edge that ends the anchor cycle of slot R
    wait_slot(count_r, start_edge, serial_r);
    parity_before = parity_count;
    bxnum_before = bxnum_count;
    align_before = align_count;
    fall_time = start_edge + (anchor + 1) * CORE_PERIOD + distance;
    #(fall_time - $realtime);
    read_before = in_read0 === 1'b1;
    rst_rx0_n = 1'b0;

    // Place the clear on the third core edge after the fall reaches the reader's synchronizer
    reader_fall = fall_time + pin_delay;
    edge_index = int'($floor((reader_fall - start_edge) / CORE_PERIOD)) + 1;
    clear_edge = start_edge + (edge_index + 2) * CORE_PERIOD;
    case_on = 1'b1;
    flag_from = serial_r + (edge_index + 2) / 3;
    if (inject == INJECT_NUMBER && serial_r + inject_slot + 1 < flag_from) begin
      flag_from = serial_r + inject_slot + 1;
    end
    flag_until = serial_r + ORBIT;
    lost_limit = serial_r + (edge_index + 1) / 3;

    // Expect the pulses of the slot with the error unless the clear is at or before its end
    pulses_lost = serial_r + inject_slot >= lost_limit;
    parity_expected = inject == INJECT_PARITY && !pulses_lost;
    bxnum_expected = inject == INJECT_NUMBER && !pulses_lost;
    $display("lane_reset_tb:   fall %0.3f ns from the end of slot cycle %0d of event %0d for %0.0f ns%s, clear at core edge %0d of its slot, events from %0d flagged%s",
             distance, anchor, event_r, length, pin_delay > 0.0 ? $sformatf(", %0.3f ns late at the reader", pin_delay) : "", edge_index + 2, event_r + flag_from - serial_r,
             inject == INJECT_NONE ? "" : $sformatf(", %s error in event %0d %s", inject == INJECT_PARITY ? "parity" : "BX-number",
                                                   event_r + inject_slot, pulses_lost ? "lost" : "counted"));

    // Check the clear edge and the copy of the reset
    #(clear_edge - 0.01 - $realtime);
    if (read_before && in_read0 !== 1'b1 && !(inject == INJECT_NUMBER && serial_r + inject_slot < flag_from)) begin
      fail("the reader left read before the third core edge after the fall");
    end
    if (lane_up !== 1'b0 || !same_time(lane_up_fall, clear_edge - CORE_PERIOD)) begin
      fail($sformatf("lane_up fell at %0.3f ns, expected at the edge before the clear, %0.3f ns", lane_up_fall,
                     clear_edge - CORE_PERIOD));
    end
    #0.02;
    if (in_read0 !== 1'b0 || in_hold0 !== 1'b0 || frame_flag0 !== 1'b1 || frame_hi0 !== '0 || arrival_valid0 !== 1'b0
        || arrival0 !== '0 || read_gray0 !== '0) begin
      fail($sformatf("the reader is not clear after the third core edge: in_read %b in_hold %b frame_flag %b frame_hi %h arrival %b %h rd_gray %h",
                     in_read0, in_hold0, frame_flag0, frame_hi0, arrival_valid0, arrival0, read_gray0));
    end

    // Release after the reset's length and check the copy's rise
    #(fall_time + length - $realtime);
    rst_rx0_n = 1'b1;
    rise_time = $realtime;
    edge_index = int'($floor((rise_time + pin_delay - start_edge) / CORE_PERIOD)) + 1;
    repeat (6) @(posedge clk_core);
    #0.01;
    if (lane_up !== 1'b1 || !same_time(lane_up_rise, start_edge + (edge_index + 3) * CORE_PERIOD)) begin
      fail($sformatf("lane_up rose at %0.3f ns, expected at the fourth core edge after the rise, %0.3f ns",
                     lane_up_rise, start_edge + (edge_index + 3) * CORE_PERIOD));
    end

    // Realign and read good frames again
    wait_alignment(serial_align);
    flag_until = serial_align - 1;
    repeat (3 * EVENTS_AFTER_ALIGN) @(posedge clk_core);
    if (arrival_valid0 !== 1'b1) begin
      fail("ARRIVAL0 is not valid after the realignment");
    end

    // Check the counts
    if (parity_count - parity_before != parity_expected) begin
      fail($sformatf("%0d parity pulses counted, expected %0d", parity_count - parity_before, parity_expected));
    end
    if (bxnum_count - bxnum_before != bxnum_expected) begin
      fail($sformatf("%0d BX-number pulses counted, expected %0d", bxnum_count - bxnum_before, bxnum_expected));
    end
    if (align_count - align_before != bxnum_expected) begin
      fail($sformatf("%0d alignment pulses counted, expected %0d", align_count - align_before, bxnum_expected));
    end
    $display("lane_reset_tb:   realigned at event 0 in the slot of BX count %0d, %0d parity, %0d BX-number, %0d alignment pulses",
             offset0, parity_count - parity_before, bxnum_count - bxnum_before, align_count - align_before);
    case_on = 1'b0;
    if (inject != INJECT_NONE) begin
      inject_plan[event_r + inject_slot] = INJECT_NONE;
    end
    reader_pin_delay = 0.0;
    end_case();
  endtask

  // Load table 0 and table 1 over the table port
  task automatic load_tables();
    for (int table_index = 0; table_index < 2; table_index++) begin
      for (int address = 0; address < 512; address++) begin
        @(posedge clk_core);
        table_enable <= 2'(1 << table_index);
        table_write <= 1'b1;
        table_addr <= 9'(address);
        table_wdata <= table_word(table_index, address);
      end
    end
    @(posedge clk_core);
    table_enable <= 2'b00;
    table_write <= 1'b0;
  endtask

  initial begin
    realtime edge_time;
    longint  serial;
    int      arrival_count;
    int      random_anchor;
    real     random_distance;
    real     random_length;
    real     random_delay;
    inject_t random_inject;

    foreach (inject_plan[index]) begin
      inject_plan[index] = INJECT_NONE;
      frame_inject[index] = INJECT_NONE;
      frame_store[index] = '0;
    end
    $display("lane_reset_tb: clk_core %0.4f ns, rx_clk0 %0.5f ns, link flag %0.1f ns behind the calibration address",
             CORE_PERIOD, LANE_PERIOD, FLAG_DELAY);

    // Power up with the links held and load the tables
    repeat (4) @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    rst_rx0_n = 1'b1;
    repeat (4) @(posedge clk_core);
    monitor_on = 1'b1;
    start_case("power-up");
    load_tables();
    $display("lane_reset_tb:   tables 0 and 1 loaded");

    // Start the BX count and release the links
    @(posedge clk_core);
    deskew_on <= 1'b1;
    bx_valid <= 1'b1;
    hold <= 1'b0;
    @(posedge clk_core);
    resync <= 1'b1;
    @(posedge clk_core);
    resync <= 1'b0;

    // Place OFFSET0 a few BX after the BX-zero frame is written
    wait (lane_number == 0);
    offset0 = 12'((int'(bx_count) + OFFSET_MARGIN + 2) % ORBIT);
    wait (arrival_valid0 === 1'b1);
    #0.01;
    arrival_count = arrival0;
    $display("lane_reset_tb:   arrival at BX count %0d, OFFSET0 %0d", arrival_count, offset0);
    if ((int'(offset0) - arrival_count + ORBIT) % ORBIT > OFFSET_MARGIN + 2 || offset0 == 12'(arrival_count)) begin
      fail($sformatf("arrival %0d does not lie just ahead of OFFSET0 %0d", arrival_count, offset0));
    end
    wait_slot(offset0, edge_time, serial);
    if (in_read0 !== 1'b1) begin
      fail("lane 0 is not released at OFFSET0");
    end
    check_from = serial;
    checking = 1'b1;
    end_case();

    // Good frames without a reset
    start_case("plain");
    repeat (3 * PLAIN_EVENTS) @(posedge clk_core);
    if (parity_count + bxnum_count + align_count != 0) begin
      fail($sformatf("error pulses without an error: parity %0d BX-number %0d alignment %0d", parity_count, bxnum_count,
                     align_count));
    end
    $display("lane_reset_tb:   %0d tower words from their frames", words_good);
    end_case();

    // Falls around the edge that ends slot cycle 2, at the minimum length and held longer
    foreach (EDGE_DISTANCES[index]) begin
      reset_case({distance_name("end2", EDGE_DISTANCES[index]), "-min"}, 2, EDGE_DISTANCES[index], MINIMUM_LENGTH, 0.0,
                 INJECT_NONE, 0);
    end
    foreach (EDGE_DISTANCES[index]) begin
      reset_case({distance_name("end2", EDGE_DISTANCES[index]), "-long"}, 2, EDGE_DISTANCES[index], LONG_LENGTH, 0.0,
                 INJECT_NONE, 0);
    end

    // Falls in slot cycles 0 and 1 and mid-cycle
    reset_case("end0-0.2", 0, -0.2, MINIMUM_LENGTH, 0.0, INJECT_NONE, 0);
    reset_case("end0+0.2", 0, 0.2, MINIMUM_LENGTH, 0.0, INJECT_NONE, 0);
    reset_case("end1-0.2", 1, -0.2, MINIMUM_LENGTH, 0.0, INJECT_NONE, 0);
    reset_case("end1+0.2", 1, 0.2, MINIMUM_LENGTH, 0.0, INJECT_NONE, 0);
    reset_case("mid0", 0, -4.1, MINIMUM_LENGTH, 0.0, INJECT_NONE, 0);
    reset_case("mid1", 1, -4.1, LONG_LENGTH, 0.0, INJECT_NONE, 0);
    reset_case("mid2", 2, -4.1, MINIMUM_LENGTH, 0.0, INJECT_NONE, 0);

    // Fall that reaches the reader's synchronizer late, so that the clear comes at the fourth edge
    reset_case("late-end2-0.2", 2, -0.2, MINIMUM_LENGTH, PIN_DELAY_LIMIT, INJECT_NONE, 0);
    reset_case("late-end2-2.0", 2, -2.0, MINIMUM_LENGTH, PIN_DELAY_LIMIT, INJECT_NONE, 0);
    reset_case("late-end1-0.2", 1, -0.2, MINIMUM_LENGTH, PIN_DELAY_LIMIT, INJECT_NONE, 0);
    reset_case("late-end0-0.2", 0, -0.2, MINIMUM_LENGTH, PIN_DELAY_LIMIT, INJECT_NONE, 0);

    // Parity and BX-number errors in the slot that the reset hits and in the next one
    reset_case("parity-end2-0.1", 2, -0.1, MINIMUM_LENGTH, 0.0, INJECT_PARITY, 0);
    reset_case("parity-end2+0.1", 2, 0.1, MINIMUM_LENGTH, 0.0, INJECT_PARITY, 0);
    reset_case("parity-end0-0.2", 0, -0.2, MINIMUM_LENGTH, 0.0, INJECT_PARITY, 0);
    reset_case("parity-end1-0.2", 1, -0.2, MINIMUM_LENGTH, 0.0, INJECT_PARITY, 0);
    reset_case("parity-next-end2-0.4", 2, -0.4, MINIMUM_LENGTH, 0.0, INJECT_PARITY, 1);
    reset_case("parity-next-end2+0.1", 2, 0.1, MINIMUM_LENGTH, 0.0, INJECT_PARITY, 1);
    reset_case("parity-next-end2+0.4", 2, 0.4, MINIMUM_LENGTH, 0.0, INJECT_PARITY, 1);
    reset_case("number-end2-0.2", 2, -0.2, MINIMUM_LENGTH, 0.0, INJECT_NUMBER, 0);
    reset_case("number-end2+0.2", 2, 0.2, MINIMUM_LENGTH, 0.0, INJECT_NUMBER, 0);
    reset_case("number-end0-0.2", 0, -0.2, MINIMUM_LENGTH, 0.0, INJECT_NUMBER, 0);
    reset_case("number-next-end2+0.1", 2, 0.1, MINIMUM_LENGTH, 0.0, INJECT_NUMBER, 1);

    // Falls at random places in the slot, of random length, some late at the reader
    // Keep a random fall off the grid of both clocks' edges, so that the two never meet in one
    // time step.
    for (int index = 0; index < RANDOM_FALLS; index++) begin
      random_anchor = $urandom_range(0, 2);
      random_distance = -real'($urandom_range(50, 8266)) / 1000.0 - 0.00037;
      random_length = MINIMUM_LENGTH + real'($urandom_range(0, 960));
      random_delay = index % 2 == 1 ? real'($urandom_range(0, 6000)) / 1000.0 : 0.0;
      random_inject = index % 3 == 0 ? INJECT_PARITY : index % 3 == 1 ? INJECT_NONE : INJECT_NUMBER;
      reset_case($sformatf("random-%0d", index), random_anchor, random_distance, random_length, random_delay,
                 random_inject, $urandom_range(0, 1));
    end

    $display("lane_reset_tb: %0d tower words from their frames, %0d flagged", words_good, words_flagged);
    $display("lane_reset_tb: %0d errors", failures);
    $display("lane_reset_tb: %0d passed, %0d failed", cases_passed, cases_failed);
    if (failures == 0 && cases_failed == 0 && cases_passed > 0) begin
      $display("PASS lane_reset_tb");
    end else begin
      $display("FAIL lane_reset_tb");
    end
    $finish;
  end

endmodule
