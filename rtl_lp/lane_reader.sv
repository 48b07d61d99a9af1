// Lane reader

module lane_reader #(
  parameter int EB_DEPTH = 64,
  // Size the pointers for the legal depths of 48 to 80 words
  localparam int POINTER_BITS = (EB_DEPTH > 64) ? 7 : 6,
  localparam int INDEX_BITS = POINTER_BITS - 1,
  localparam int ENTRIES = EB_DEPTH / 2
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    lane_up,
  input  logic                    scan_en,
  input  logic [POINTER_BITS-1:0] wr_count,
  output logic [POINTER_BITS-1:0] rd_gray,
  output logic [ENTRIES-1:0]      rd_select,
  input  logic [34:0]             rd_entry,
  input  logic [1:0]              slot_cycle,
  input  logic [11:0]             bx_count,
  input  logic                    bx_valid,
  input  logic                    resync,
  input  logic [11:0]             offset,
  input  logic                    hold,
  output logic [31:0]             frame_hi,
  output logic [31:0]             frame_lo,
  output logic                    frame_flag,
  output logic                    in_read,
  output logic                    in_hold,
  output logic [11:0]             arrival,
  output logic                    arrival_valid,
  output logic                    parity_error,
  output logic                    bxnum_error,
  output logic                    align_error
);

  localparam logic [POINTER_BITS-1:0] LAST_COUNT = POINTER_BITS'(EB_DEPTH - 1);
  localparam logic [POINTER_BITS-1:0] CODE_OFFSET = POINTER_BITS'((1 << (POINTER_BITS - 1)) - ENTRIES);
  localparam logic [POINTER_BITS-1:0] CODE_MASK = CODE_OFFSET ^ (CODE_OFFSET >> 1);
  localparam logic [11:0] ORBIT = 12'd3564;
  localparam logic [6:0] NUMBER_WRAP = 7'(ORBIT);
  localparam logic [ENTRIES-1:0] FIRST_ENTRY = ENTRIES'(1);

  // Code a count as the buffer does
  function automatic logic [POINTER_BITS-1:0] pointer_code(input logic [POINTER_BITS-1:0] count);
    logic [POINTER_BITS-1:0] biased;
    biased = count + CODE_OFFSET;
    return biased ^ (biased >> 1) ^ CODE_MASK;
  endfunction

  function automatic logic [POINTER_BITS-1:0] count_step(input logic [POINTER_BITS-1:0] count);
    return (count == LAST_COUNT) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [POINTER_BITS-1:0] count_distance(input logic [POINTER_BITS-1:0] later,
                                                            input logic [POINTER_BITS-1:0] earlier);
    return (later >= earlier) ? later - earlier : later - earlier + POINTER_BITS'(EB_DEPTH);
  endfunction

  function automatic logic [ENTRIES-1:0] select_step(input logic [ENTRIES-1:0] select);
    return {select[ENTRIES-2:0], select[ENTRIES-1]};
  endfunction

  function automatic logic [INDEX_BITS-1:0] count_index(input logic [POINTER_BITS-1:0] count);
    return (count >= POINTER_BITS'(ENTRIES)) ? INDEX_BITS'(count - POINTER_BITS'(ENTRIES)) : INDEX_BITS'(count);
  endfunction

  logic                    clear;
  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] free_count;
  logic                    free_step;
  logic [POINTER_BITS-1:0] occupancy;
  logic                    present_one;
  logic                    present_two;
  logic                    nearly_full;
  logic                    in_seek;
  logic                    peek_valid;
  logic                    entry_start;
  logic                    seek_found;
  logic                    seek_discard;
  logic                    seek_fetch;
  logic                    read_head;
  logic                    read_tail;
  logic                    read_take;
  logic                    advance;
  logic [ENTRIES-1:0]      read_flip;
  logic [ENTRIES-1:0]      read_select;
  logic [ENTRIES-1:0]      select_next;
  logic [12:0]             difference;
  logic                    event_zero;
  logic [6:0]              event_number;
  logic                    event_last;
  logic                    release_due;
  logic                    head_present;
  logic                    head_good;
  logic                    head_good_held;
  logic                    tail_good;
  logic                    tail_present;
  logic [2:0]              tail_status;
  logic                    frame_good;
  logic                    slot_fail;
  logic                    leave_hold;
  logic                    leave_read;
  logic                    enter_seek;
  logic                    pair0_load;
  logic                    pair0_clock;
  logic                    pair1_load;
  logic                    pair1_clock;
  logic                    arrival_clear;
  logic                    arrival_load;
  logic                    arrival_clock;

  // Clear the reader in its lane reset
  // The lane reset reaches the reader through the two core stages of lane_up, so the reader
  // clears on a core edge like any register that core logic reads. The core reset alone is
  // asynchronous here.
  assign clear = ~lane_up;

  // Measure the occupancy
  assign occupancy = count_distance(wr_count, read_count);
  assign present_one = wr_count != read_count;
  assign present_two = present_one & (wr_count != count_step(read_count));

  // Flag a hold that has filled the buffer
  // The flag is registered to keep the subtraction off the pointer and select
  // paths, so a full hold is acted on one cycle after it is seen.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      nearly_full <= 1'b0;
    end else if (clear) begin
      nearly_full <= 1'b0;
    end else begin
      nearly_full <= occupancy >= POINTER_BITS'(ENTRIES - 1);
    end
  end

  // Seek one entry a cycle
  // The entry at the read pointer is looked at one cycle after it is
  // fetched, so a discard fetches the next entry at once to keep the rate.
  assign in_seek = ~in_hold & ~in_read;
  assign seek_found = peek_valid & entry_start & frame_hi[31] & bx_valid;
  assign seek_discard = in_seek & peek_valid & ~seek_found;
  assign seek_fetch = in_seek & (peek_valid ? ~seek_found & present_two : present_one);

  // Read pair 0 in slot cycle 0 and pair 1 in slot cycle 1
  assign read_head = in_read & (slot_cycle == 2'd0);
  assign read_tail = in_read & (slot_cycle == 2'd1);
  assign read_take = (read_head | read_tail) & present_one;

  // Advance the read pointer
  // A reader that enters seek drops every entry that the buffer holds, so that the seek looks at
  // each entry as it becomes readable, however full the buffer was.
  assign advance = seek_discard | read_take;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_count <= '0;
    end else if (clear) begin
      read_count <= '0;
    end else if (enter_seek) begin
      read_count <= wr_count;
    end else if (advance) begin
      read_count <= count_step(read_count);
    end
  end

  // Free the read entries to the write side
  // The pointer that crosses to the lane follows the read pointer one step a cycle, so that its
  // code changes one bit at a time after a drop as well.
  assign free_step = advance | (free_count != read_count);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_count <= '0;
      rd_gray <= '0;
    end else if (clear) begin
      free_count <= '0;
      rd_gray <= '0;
    end else if (free_step) begin
      free_count <= count_step(free_count);
      rd_gray <= pointer_code(count_step(free_count));
    end
  end

  // Select the entry to fetch
  // The select is one-hot, steps by rotation and comes from registers, so no
  // decode of the read pointer lies on the read mux path. A seek that holds
  // an entry fetches the one after it, used only if the held one is
  // discarded. Bit 0 is held inverted, so that the select resets to entry 0
  // without a set flop.
  assign read_select = read_flip ^ FIRST_ENTRY;
  assign select_next = enter_seek ? FIRST_ENTRY << count_index(wr_count)
                     : advance ? select_step(read_select)
                     : read_select;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_flip <= '0;
    end else if (clear) begin
      read_flip <= '0;
    end else begin
      read_flip <= select_next ^ FIRST_ENTRY;
    end
  end

  assign rd_select = (in_seek & peek_valid) ? select_step(read_select) : read_select;

  // Load the frame register
  // Each pair of the frame register is clocked only in the cycles that load it, and during
  // reset.
  assign pair0_load = seek_fetch | (read_head & present_one) | clear;
  assign pair1_load = read_tail & present_one;

  clock_gate u_pair0_gate (
    .clk         (clk),
    .enable      (pair0_load),
    .test_enable (scan_en),
    .gclk        (pair0_clock)
  );

  // Pair 1 opens in the core reset alone, since a lane reset must leave it as it is. Its three
  // status bits clear with the lane reset and stay on the free clock.
  clock_gate u_pair1_gate (
    .clk         (clk),
    .enable      (pair1_load | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (pair1_clock)
  );

  always_ff @(posedge pair0_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_hi <= '0;
      entry_start <= 1'b0;
    end else if (clear) begin
      frame_hi <= '0;
      entry_start <= 1'b0;
    end else begin
      frame_hi <= rd_entry[31:0];
      entry_start <= rd_entry[34];
    end
  end

  // Clear pair 1 with the core alone
  // Ring 2 is still addressed from it in slot cycle 0 of the next event, after
  // the slot's flag has gone down the pipeline, so a lane reset must not change it.
  always_ff @(posedge pair1_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_lo <= '0;
    end else begin
      frame_lo <= rd_entry[31:0];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tail_status <= '0;
    end else if (clear) begin
      tail_status <= '0;
    end else if (pair1_load) begin
      tail_status <= rd_entry[34:32];
    end
  end

  // Number the events since the release
  // Only the difference of count and offset is registered. The event number
  // is that difference modulo 3564, and the checks below take what they need
  // of it without a second adder.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      difference <= '0;
    end else if (clear) begin
      difference <= '0;
    end else begin
      difference <= {1'b0, bx_count} - {1'b0, offset};
    end
  end

  assign event_zero = difference == 13'd0;
  assign event_number = difference[12] ? difference[6:0] + NUMBER_WRAP : difference[6:0];
  assign event_last = (difference == 13'(ORBIT - 12'd1)) | (difference == '1);

  // Release in the slot cycle 0 whose event number is 0
  // The cycle in which the seek finds the entry counts as holding here too.
  // An offset past the orbit never releases.
  assign release_due = bx_valid & ~hold & (slot_cycle == 2'd2) & event_last & (offset < ORBIT);

  // Check pair 0 against the event number
  assign head_good = head_present
                   & entry_start
                   & (frame_hi[31] == event_zero)
                   & (frame_hi[30:24] == event_number);

  // Check pair 1 as it is read
  assign tail_good = present_one & (rd_entry[34:32] == 3'b000);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_present <= 1'b0;
      head_good_held <= 1'b0;
      tail_present <= 1'b0;
      frame_good <= 1'b0;
    end else if (clear) begin
      head_present <= 1'b0;
      head_good_held <= 1'b0;
      tail_present <= 1'b0;
      frame_good <= 1'b0;
    end else begin
      if (read_head) begin
        head_present <= present_one;
      end
      if (slot_cycle == 2'd1) begin
        head_good_held <= head_good;
        tail_present <= read_tail & present_one;
        frame_good <= in_read & head_good & tail_good;
      end
    end
  end

  // Flag the towers unless the slot read a good frame
  // The register holds the good sense, so that it clears to flagged while the
  // lane is in reset without a set flop.
  assign frame_flag = ~frame_good;

  // Judge the slot after pair 1
  assign slot_fail = ~(head_good_held & tail_present & ~tail_status[2]);

  // Step the reader state
  // A full hold is not an error while the links are held off, nor in the
  // cycle in which the release of HOLD resynchronizes every reader.
  assign leave_hold = in_hold & nearly_full & ~hold & ~resync;
  assign leave_read = in_read & (slot_cycle == 2'd2) & slot_fail;
  assign enter_seek = resync | leave_hold | leave_read;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_hold <= 1'b0;
      in_read <= 1'b0;
      peek_valid <= 1'b0;
    end else if (clear | enter_seek) begin
      in_hold <= 1'b0;
      in_read <= 1'b0;
      peek_valid <= 1'b0;
    end else if (in_seek) begin
      in_hold <= seek_found & ~release_due;
      in_read <= seek_found & release_due;
      peek_valid <= seek_fetch;
    end else if (in_hold && release_due) begin
      in_hold <= 1'b0;
      in_read <= 1'b1;
    end
  end

  // Record the arrival of pair 1 at the BX-zero entry
  // The cycle in which the seek finds the entry counts as holding, so that
  // the arrival does not depend on the phase of the seek. The register is
  // clocked only in the cycles that clear or load it, and during reset.
  assign arrival_clear = enter_seek | (in_seek & ~seek_found);
  assign arrival_load = arrival_clear | ((seek_found | in_hold) & present_two & ~arrival_valid) | clear;

  clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (arrival_load),
    .test_enable (scan_en),
    .gclk        (arrival_clock)
  );

  always_ff @(posedge arrival_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arrival <= '0;
      arrival_valid <= 1'b0;
    end else if (clear | arrival_clear) begin
      arrival <= '0;
      arrival_valid <= 1'b0;
    end else begin
      arrival <= bx_count;
      arrival_valid <= 1'b1;
    end
  end

  // Pulse the error counters
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      align_error <= 1'b0;
      parity_error <= 1'b0;
      bxnum_error <= 1'b0;
    end else if (clear) begin
      align_error <= 1'b0;
      parity_error <= 1'b0;
      bxnum_error <= 1'b0;
    end else begin
      align_error <= leave_hold | leave_read;
      parity_error <= in_read & (slot_cycle == 2'd2) & tail_present & ~tail_status[2] & tail_status[1];
      bxnum_error <= in_read & (slot_cycle == 2'd2) & tail_present & ~tail_status[2] & tail_status[0];
    end
  end

  // Check the pointer and the occupancy
  assert property (@(posedge clk) disable iff (!core_rst_n || !lane_up) $onehot0(rd_gray ^ $past(rd_gray)));
  assert property (@(posedge clk) disable iff (!core_rst_n || !lane_up) count_distance(read_count, free_count) <= count_distance(wr_count, free_count));
  assert property (@(posedge clk) disable iff (!core_rst_n || !lane_up) occupancy <= POINTER_BITS'(ENTRIES));
  assert property (@(posedge clk) disable iff (!core_rst_n || !lane_up) !(in_hold && in_read));
  assert property (@(posedge clk) disable iff (!core_rst_n || !lane_up) read_select == FIRST_ENTRY << count_index(read_count));
  assert property (@(posedge clk) disable iff (!core_rst_n || !lane_up) rd_select == (in_seek && peek_valid ? select_step(read_select) : read_select));

endmodule
