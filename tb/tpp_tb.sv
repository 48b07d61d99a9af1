// Tower builder testbench

`timescale 1ns / 1ps

module tpp_tb;

  import tpp_model::*;

  // Run selection
  string test_name;
  string run_label;
  int code_limit;
  real core_period;
  real lane_period;
  real host_period;
  int seed;
  int failures = 0;
  int printed_failures = 0;

  // Clocks and resets
  logic clk_core;
  logic hclk;
  logic [3:0] rx_clk;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;
  logic [3:0] rst_rx_n = 4'b1111;

  // Lane and timing inputs
  logic [15:0] lane_data[4];
  logic [3:0] lane_comma;
  logic bx_zero;

  // Host bus
  logic ahb_hsel;
  logic [14:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  bit hready_low = 0;

  // Inputs change a little after the clock edge, as from a driving register, and never at the edge itself
  localparam real HOST_DRIVE = 2.0;
  localparam real CORE_DRIVE = 1.0;
  localparam real LANE_DRIVE = 0.5;

  // Streams and test ports
  logic [15:0] out_data[4];
  logic [3:0] out_valid;
  logic [3:0] out_start;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  assign ahb_hready = ahb_hreadyout & ~hready_low;

  // Sample the slave's outputs in the middle of each hclk cycle, so that no read races the edge
  logic host_ready = 1'b1;
  logic host_bus_ready = 1'b1;
  logic host_response = 1'b0;
  logic [31:0] host_read_data = '0;
  int host_resets = 0;

  always @(negedge hresetn)
    host_resets++;

  always @(negedge hclk) begin
    host_ready = ahb_hreadyout;
    host_bus_ready = ahb_hready;
    host_response = ahb_hresp;
    host_read_data = ahb_hrdata;
  end

  // Check the host-reset guard of the bridge
  // After hresetn rises the bridge raises no request for 7 hclk cycles, so a request rises on edge 8 at the
  // earliest. The acknowledge's round trip and the response register add four edges, and the bench samples
  // the response one edge later, so no access that waits for the core can be seen to end with OKAY before
  // edge 13. The held access cannot be seen from the pins, so this bound is what the bench checks of the guard.
  localparam int GUARD_EDGES = 13;
  int host_edges = 0;
  bit host_waiting = 0;

  always @(posedge hclk) begin
    host_edges = hresetn ? host_edges + 1 : 0;
    if (hresetn && host_waiting && host_ready && !host_response)
      host_guard: assert (host_edges >= GUARD_EDGES)
        else fail($sformatf("host guard: an access ended with OKAY %0d hclk edges after hresetn rose, before the %0d that the guard allows",
                            host_edges, GUARD_EDGES));
    host_waiting = !host_ready && !host_response;
  end

  tpp dut (
    .rx_clk0(rx_clk[0]),
    .rst_rx0_n(rst_rx_n[0]),
    .lane0_data(lane_data[0]),
    .lane0_comma(lane_comma[0]),
    .rx_clk1(rx_clk[1]),
    .rst_rx1_n(rst_rx_n[1]),
    .lane1_data(lane_data[1]),
    .lane1_comma(lane_comma[1]),
    .rx_clk2(rx_clk[2]),
    .rst_rx2_n(rst_rx_n[2]),
    .lane2_data(lane_data[2]),
    .lane2_comma(lane_comma[2]),
    .rx_clk3(rx_clk[3]),
    .rst_rx3_n(rst_rx_n[3]),
    .lane3_data(lane_data[3]),
    .lane3_comma(lane_comma[3]),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .bx_zero(bx_zero),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .out0_data(out_data[0]),
    .out0_valid(out_valid[0]),
    .out0_start(out_start[0]),
    .out1_data(out_data[1]),
    .out1_valid(out_valid[1]),
    .out1_start(out_start[1]),
    .out2_data(out_data[2]),
    .out2_valid(out_valid[2]),
    .out2_start(out_start[2]),
    .out3_data(out_data[3]),
    .out3_valid(out_valid[3]),
    .out3_start(out_start[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tpp_reference model;
  longint core_cycle = 0;

  // Report a miss
  function automatic void fail(string text);
    failures++;
    if (printed_failures < 40) begin
      printed_failures++;
      $display("ERROR %t cycle %0d: %s", $realtime, core_cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%t] %s: %s", $realtime, test_name, text);
  endfunction

  // Clock generation

  real core_phase;
  real host_phase;
  real lane_phase[4];
  real wander_amplitude[4];
  int wander_edges[4];
  bit clocks_configured = 0;

  // Lanes whose clock is stopped, and lanes that stay in their own reset when the others are released
  bit [3:0] lane_clock_stopped = '0;
  logic [3:0] lanes_held = '0;

  // Give each lane clock its triangular phase wander
  function automatic real wander(int lane, longint edge_number);
    longint period;
    longint position;
    real fraction;
    period = longint'(wander_edges[lane]);
    position = edge_number % period;
    fraction = real'(position) / real'(period);
    if (fraction < 0.5)
      return wander_amplitude[lane] * (4.0 * fraction - 1.0);
    return wander_amplitude[lane] * (3.0 - 4.0 * fraction);
  endfunction

  initial begin : core_clock
    real edge_time;
    clk_core = 0;
    wait (clocks_configured);
    edge_time = core_phase;
    forever begin
      #(edge_time - $realtime);
      clk_core = 1;
      #(edge_time + core_period / 2.0 - $realtime);
      clk_core = 0;
      edge_time += core_period;
    end
  end

  initial begin : host_clock
    real edge_time;
    hclk = 0;
    wait (clocks_configured);
    edge_time = host_phase;
    forever begin
      #(edge_time - $realtime);
      hclk = 1;
      #(edge_time + host_period / 2.0 - $realtime);
      hclk = 0;
      edge_time += host_period;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      real edge_time;
      longint edge_number;
      rx_clk[lane] = 0;
      wait (clocks_configured);
      edge_number = 0;
      forever begin
        edge_time = lane_phase[lane] + real'(edge_number) * lane_period + wander(lane, edge_number);
        #(edge_time - $realtime);
        rx_clk[lane] = !lane_clock_stopped[lane];

        // Count an edge that a stopped clock leaves out, so that the lane's edge count follows the time
        if (lane_clock_stopped[lane])
          lane_edges[lane]++;
        #(edge_time + lane_period / 2.0 - $realtime);
        rx_clk[lane] = 0;
        edge_number++;
      end
    end
  end

  // Core cycle count, bx_zero and stream monitor

  real core_edge_time = 0.0;
  real previous_core_edge_time = 0.0;
  longint bx_zero_cycles[$];
  longint skipped_bx_zero[$];
  longint bx_origin = 0;

  // Plan bx_zero once an orbit from the first one
  function automatic void plan_bx_zero(longint first_cycle, int orbits);
    bx_zero_cycles.delete();
    for (int orbit = 0; orbit < orbits; orbit++)
      bx_zero_cycles.push_back(first_cycle + longint'(orbit) * ORBIT * SLOT);
  endfunction

  function automatic bit bx_zero_planned(longint cycle);
    foreach (bx_zero_cycles[index])
      if (bx_zero_cycles[index] == cycle) begin
        foreach (skipped_bx_zero[skip])
          if (skipped_bx_zero[skip] == cycle)
            return 0;
        return 1;
      end
    return 0;
  endfunction

  // Sample the streams in the middle of each core cycle and check them at the next edge
  logic [3:0] stream_valid = '0;
  logic [3:0] stream_start = '0;
  logic [15:0] stream_data[4] = '{16'h0, 16'h0, 16'h0, 16'h0};

  always @(negedge clk_core) begin
    stream_valid = out_valid;
    stream_start = out_start;
    stream_data = out_data;
  end

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (rst_core_n && core_cycle > 40 && $isunknown({stream_valid, stream_start}))
      fail($sformatf("stream control outputs unknown: valid %b start %b", stream_valid, stream_start));
    previous_core_edge_time = core_edge_time;
    core_edge_time = $realtime;
    check_streams(core_cycle - 1, previous_core_edge_time);
    bx_zero <= #(CORE_DRIVE) bx_zero_planned(core_cycle);
    if (bx_zero_planned(core_cycle))
      bx_origin = core_cycle + 1;
  end

  always @(posedge hclk)
    if (hresetn && core_cycle > 40 && $isunknown({host_ready, host_response}))
      fail($sformatf("host control outputs unknown: ready %b response %b", host_ready, host_response));

  // Lane transmitters

  typedef enum int {
    FAULT_NONE,
    FAULT_PARITY,
    FAULT_BX_NUMBER,
    FAULT_LOST,
    FAULT_SKIP,
    FAULT_PAUSE,
    FAULT_TRUNCATED,
    FAULT_DROPOUT
  } fault_t;

  localparam int HISTORY = 8192;

  int lane_delay_words[4] = '{0, 0, 0, 0};
  longint lane_frame[4] = '{0, 0, 0, 0};
  int lane_word[4] = '{0, 0, 0, 0};
  int lane_filler[4] = '{0, 0, 0, 0};
  int lane_dropout[4] = '{0, 0, 0, 0};
  fault_t lane_faults[4][longint];
  int lane_fault_length[4][longint];
  logic [63:0] sent_frame[4][HISTORY];
  longint sent_index[4][HISTORY];
  real sent_time[4][HISTORY];
  longint sent_edge[4][HISTORY];
  longint lane_edges[4] = '{-1, -1, -1, -1};
  logic [63:0] current_frame[4];
  bit lanes_configured = 0;

  // Raw energies that the loaded tables hold
  int loaded_addresses[TABLES][$];

  function automatic int orbit_number(longint frame);
    longint value;
    value = frame % ORBIT;
    if (value < 0)
      value += ORBIT;
    return int'(value);
  endfunction

  function automatic int history_slot(longint frame);
    return int'(frame & (HISTORY - 1));
  endfunction

  // Content of a lane frame, drawn from the loaded table addresses
  function automatic logic [63:0] lane_frame_content(int lane, longint frame);
    logic [5:0][8:0] primitives;
    int number;
    number = orbit_number(frame);
    for (int index = 0; index < 6; index++) begin
      int table_index;
      int choice;
      table_index = 2 * lane + index % 2;
      if (loaded_addresses[table_index].size() == 0)
        primitives[index] = 9'($urandom);
      else begin
        choice = int'($urandom % loaded_addresses[table_index].size());
        primitives[index] = 9'(loaded_addresses[table_index][choice]);
      end
    end
    return frame_build(number == 0, number, primitives);
  endfunction

  // Next word of a lane, with its faults
  task automatic next_lane_word(int lane, output logic [15:0] data, output logic comma);
    fault_t fault;
    data = 16'($urandom);
    comma = 0;
    if (lane_filler[lane] > 0) begin
      lane_filler[lane]--;
      return;
    end
    if (lane_word[lane] == 0) begin
      fault = lane_faults[lane].exists(lane_frame[lane]) ? lane_faults[lane][lane_frame[lane]] : FAULT_NONE;
      if (fault == FAULT_DROPOUT) begin
        lane_filler[lane] = 4 * lane_fault_length[lane][lane_frame[lane]] - 1;
        lane_frame[lane] += lane_fault_length[lane][lane_frame[lane]];
        return;
      end
      if (fault == FAULT_PAUSE) begin
        lane_filler[lane] = 4 * lane_fault_length[lane][lane_frame[lane]] - 1;
        lane_faults[lane].delete(lane_frame[lane]);
        return;
      end
      if (fault == FAULT_SKIP)
        lane_frame[lane] += lane_fault_length[lane][lane_frame[lane]];
      if (fault == FAULT_LOST) begin
        lane_frame[lane]++;
        lane_dropout[lane] = 4;
      end
      current_frame[lane] = lane_frame_content(lane, lane_frame[lane]);
      fault = lane_faults[lane].exists(lane_frame[lane]) ? lane_faults[lane][lane_frame[lane]] : FAULT_NONE;
      if (fault == FAULT_PARITY && lane_frame[lane] % 2 == 0)
        current_frame[lane][17] = ~current_frame[lane][17];
      if (fault == FAULT_PARITY && lane_frame[lane] % 2 != 0)
        current_frame[lane][40] = ~current_frame[lane][40];
      if (fault == FAULT_BX_NUMBER) begin
        current_frame[lane][62:56] = current_frame[lane][62:56] + 7'd5;
        current_frame[lane][1] = ^current_frame[lane][63:32];
      end
      sent_frame[lane][history_slot(lane_frame[lane])] = current_frame[lane];
      sent_index[lane][history_slot(lane_frame[lane])] = lane_frame[lane];
      sent_time[lane][history_slot(lane_frame[lane])] = $realtime + LANE_DRIVE;
      sent_edge[lane][history_slot(lane_frame[lane])] = lane_edges[lane];
      comma = 1;
    end
    data = current_frame[lane][63 - 16 * lane_word[lane] -: 16];
    if (lane_faults[lane].exists(lane_frame[lane]) && lane_faults[lane][lane_frame[lane]] == FAULT_TRUNCATED
        && lane_word[lane] == lane_fault_length[lane][lane_frame[lane]] - 1) begin
      lane_dropout[lane] = 4 - lane_fault_length[lane][lane_frame[lane]];
      lane_word[lane] = 0;
      lane_frame[lane]++;
      return;
    end
    lane_word[lane]++;
    if (lane_word[lane] == 4) begin
      lane_word[lane] = 0;
      lane_frame[lane]++;
      lane_filler[lane] = lane_dropout[lane];
      lane_dropout[lane] = 0;
    end
  endtask

  // Edge on which a lane sends an extra comma, which starts a short frame without the BX-zero marker
  longint spare_comma_edge[4] = '{-1, -1, -1, -1};

  for (genvar lane = 0; lane < 4; lane++) begin : lane_drivers
    always @(posedge rx_clk[lane]) begin
      logic [15:0] data;
      logic comma;
      lane_edges[lane]++;
      if (lanes_configured) begin
        next_lane_word(lane, data, comma);
        if (lane_edges[lane] == spare_comma_edge[lane]) begin
          data[15] = 1'b0;
          comma = 1;
        end
        lane_data[lane] <= #(LANE_DRIVE) data;
        lane_comma[lane] <= #(LANE_DRIVE) comma;
      end
    end
  end

  // Place every lane so that frame g leaves at the reference time plus (4 g + delay) lane words
  // Filler words run from the lane's next edge up to the first frame, so that a test can also place the lanes
  // while they run.
  function automatic void place_lanes(longint reference_cycle);
    real reference_time;
    reference_time = core_phase + real'(reference_cycle - 1) * core_period;
    for (int lane = 0; lane < 4; lane++) begin
      longint start_edge;
      longint next_edge;
      longint first_edge;
      start_edge = longint'($rtoi((reference_time - lane_phase[lane]) / lane_period + 0.5)) + lane_delay_words[lane];
      next_edge = lane_edges[lane] + 1;
      first_edge = next_edge + ((start_edge - next_edge) % 4 + 4) % 4;
      lane_filler[lane] = int'(first_edge - next_edge);
      lane_frame[lane] = (first_edge - start_edge) / 4;
      lane_word[lane] = 0;
      lane_dropout[lane] = 0;
    end
  endfunction

  // Expected events and the stream scoreboard

  typedef struct {
    longint release_cycle;
    longint base_frame;
    longint cut_from;
    longint cut_to;
    int offset;
    int shift[4];
    int first;
  } epoch_t;

  typedef struct {
    longint from_frame;
    longint to_frame;
    bit certain;
  } flag_span_t;

  epoch_t epochs[$];
  flag_span_t flag_spans[4][$];
  event_t stream_event[4];
  event_t stream_flagged_event[4];
  longint stream_event_number[4];
  bit stream_either[4];
  bit cancelled = 0;
  longint events_checked = 0;
  longint words_checked = 0;
  longint words_lost = 0;
  longint words_extra = 0;
  longint words_wrong = 0;
  longint first_start_cycle = -1;
  longint last_start_cycle = 0;
  longint starts_seen = 0;
  real worst_latency = 0.0;
  real best_latency = 1.0e9;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int PRESET_WORDS = 12;
  localparam longint PRESET_BX_ZERO = 3000;
  longint stream_starts[4] = '{0, 0, 0, 0};

  // Open an epoch: lanes released in slot cycle 0 of cycle release_cycle on their frame base_frame
  function automatic void open_epoch(longint release_cycle, longint base_frame, int offset);
    epoch_t epoch;
    epoch.release_cycle = release_cycle;
    epoch.base_frame = base_frame;
    epoch.cut_from = NEVER;
    epoch.cut_to = NEVER;
    epoch.offset = offset;
    epoch.shift = '{0, 0, 0, 0};
    epoch.first = 0;
    epochs.push_back(epoch);
    cancelled = 0;
  endfunction

  // End the current epoch: outputs may stop from cut_from, and are 0 from cut_to
  function automatic void cut_epoch(longint cut_from, longint cut_to);
    if (epochs.size() == 0)
      return;
    if (epochs[$].cut_from == NEVER) begin
      epochs[$].cut_from = cut_from;
      epochs[$].cut_to = cut_to;
    end
  endfunction

  function automatic void flag_lane(int lane, longint from_frame, longint to_frame, bit certain);
    flag_span_t span;
    span.from_frame = from_frame;
    span.to_frame = to_frame;
    span.certain = certain;
    flag_spans[lane].push_back(span);
  endfunction

  // Flag state of a lane for a frame: 0 clean, 1 flagged, 2 either
  function automatic int lane_flag_state(int lane, longint frame);
    int state;
    state = 0;
    for (int index = 0; index < flag_spans[lane].size(); index++)
      if (frame >= flag_spans[lane][index].from_frame && frame < flag_spans[lane][index].to_frame) begin
        if (flag_spans[lane][index].certain)
          return 1;
        state = 2;
      end
    return state;
  endfunction

  function automatic longint next_marker(longint frame);
    longint orbit;
    orbit = frame / ORBIT;
    if (frame < 0 && frame % ORBIT != 0)
      orbit--;
    return (orbit + 1) * ORBIT;
  endfunction

  // Predict an event from the frames that were sent
  task automatic predict_event(longint frame, int shift[4], output event_t clean, output event_t flagged,
                               output bit either);
    logic [63:0] frames[4];
    bit flags[4];
    bit all_flags[4];
    either = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int state;
      longint lane_frame_number;
      lane_frame_number = frame - shift[lane];
      if (sent_index[lane][history_slot(lane_frame_number)] != lane_frame_number) begin
        frames[lane] = '0;
        state = 1;
      end else begin
        frames[lane] = sent_frame[lane][history_slot(lane_frame_number)];
        state = lane_flag_state(lane, lane_frame_number);
      end
      flags[lane] = state == 1;
      all_flags[lane] = state != 0;
      if (state == 2)
        either = 1;
    end
    clean = model.predict(orbit_number(frame), frames, flags);
    flagged = model.predict(orbit_number(frame), frames, all_flags);
  endtask

  // Latency from the latest lane's word 0 to the first output word
  function automatic void record_latency(longint frame, int shift[4], real output_time);
    real latest;
    real latency;
    latest = 0.0;
    for (int lane = 0; lane < 4; lane++)
      if (sent_index[lane][history_slot(frame - shift[lane])] == frame - shift[lane]
          && sent_time[lane][history_slot(frame - shift[lane])] > latest)
        latest = sent_time[lane][history_slot(frame - shift[lane])];
    latency = (output_time - latest) / core_period;
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency < best_latency)
      best_latency = latency;
  endfunction

  // Compare the four streams in one core cycle against the model
  task automatic check_streams(longint cycle, real launch_time);
    int active;
    longint release_cycle;
    longint base_frame;
    longint cut_from;
    longint cut_to;
    active = -1;
    for (int index = epochs.size() - 1; index >= 0; index--)
      if (cycle >= epochs[index].release_cycle + READ_TO_OUTPUT) begin
        active = index;
        break;
      end
    for (int stream = 0; stream < 4; stream++) begin
      bit expect_valid;
      bit tolerant;
      int position;
      longint number;
      logic [15:0] word;
      logic [15:0] mask;
      logic [15:0] flagged_word;
      logic [15:0] flagged_mask;
      expect_valid = 0;
      tolerant = 0;
      position = 0;
      word = '0;
      mask = 16'hFFFF;
      flagged_word = '0;
      flagged_mask = 16'hFFFF;
      if (active >= 0) begin
        longint since;
        release_cycle = epochs[active].release_cycle;
        base_frame = epochs[active].base_frame;
        cut_from = epochs[active].cut_from;
        cut_to = epochs[active].cut_to;
        since = cycle - release_cycle - READ_TO_OUTPUT;
        number = since / SLOT - ((since / SLOT) % 4 + 4 - stream) % 4;
        if (number >= epochs[active].first && number * SLOT + TOWERS > since && cycle < cut_to) begin
          position = int'(since - number * SLOT);
          expect_valid = 1;
          tolerant = cycle >= cut_from;
          if (position == 0 || stream_event_number[stream] != number + base_frame) begin
            event_t clean;
            event_t flagged;
            bit either;
            predict_event(number + base_frame, epochs[active].shift, clean, flagged, either);
            stream_event[stream] = clean;
            stream_flagged_event[stream] = flagged;
            stream_either[stream] = either;
            stream_event_number[stream] = number + base_frame;
            if (clean.stream != stream)
              fail($sformatf("model puts event %0d on stream %0d, bench on %0d", number + base_frame,
                             clean.stream, stream));
          end
          word = stream_event[stream].words[position];
          mask = stream_event[stream].masks[position];
          flagged_word = stream_flagged_event[stream].words[position];
          flagged_mask = stream_flagged_event[stream].masks[position];
        end
      end
      if (tolerant && cancelled)
        expect_valid = 0;
      if (tolerant && expect_valid && !stream_valid[stream] && !stream_start[stream] && stream_data[stream] == 0) begin
        cancelled = 1;
        expect_valid = 0;
      end
      if (!expect_valid) begin
        if (stream_valid[stream] || stream_start[stream] || stream_data[stream] != 0) begin
          words_extra++;
          fail($sformatf("stream %0d: unexpected output valid=%0b start=%0b data=%04h", stream,
                         stream_valid[stream], stream_start[stream], stream_data[stream]));
        end
        continue;
      end
      words_checked++;
      if (!stream_valid[stream]) begin
        words_lost++;
        fail($sformatf("stream %0d: word %0d of event %0d missing (valid 0)", stream, position,
                       stream_event_number[stream]));
        continue;
      end
      if (stream_start[stream] != (position == 0)) begin
        words_wrong++;
        fail($sformatf("stream %0d: start=%0b on word %0d of event %0d", stream, stream_start[stream], position,
                       stream_event_number[stream]));
      end
      if (((stream_data[stream] ^ word) & mask) != 0
          && !(stream_either[stream] && ((stream_data[stream] ^ flagged_word) & flagged_mask) == 0)) begin
        words_wrong++;
        fail($sformatf("stream %0d: event %0d (BX %0d) word %0d is %04h, expected %04h (mask %04h)", stream,
                       stream_event_number[stream], orbit_number(stream_event_number[stream]), position,
                       stream_data[stream], word, mask));
      end
      if (position == 0 && cycle >= bx_origin) begin
        longint since_origin;
        since_origin = cycle - bx_origin;
        if (since_origin % SLOT != 0
            || (since_origin / SLOT) % ORBIT != output_count(orbit_number(stream_event_number[stream]), epochs[active].offset))
          fail($sformatf("event %0d starts in slot cycle %0d of BX count %0d, not slot cycle 0 of BX count %0d",
                         orbit_number(stream_event_number[stream]), since_origin % SLOT, (since_origin / SLOT) % ORBIT,
                         output_count(orbit_number(stream_event_number[stream]), epochs[active].offset)));
      end
      if (position == 0) begin
        events_checked++;
        starts_seen++;
        stream_starts[stream]++;
        if (first_start_cycle < 0)
          first_start_cycle = cycle;
        last_start_cycle = cycle;
        if (!tolerant)
          record_latency(stream_event_number[stream], epochs[active].shift, launch_time);
      end
    end
  endtask

  // Host bus master


  function automatic bit core_reset_seen();
    return !rst_core_n;
  endfunction

  // One single transfer: address phase, then the data phase until the slave is ready
  // Start after an edge unless the caller has just passed one, so that the address phase is set up before the next
  task automatic ahb_transfer(input bit write, input logic [14:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output bit aborted, input bit at_edge = 0);
    bit previous_ready;
    bit previous_response;
    int waits;
    int resets;
    aborted = 0;
    read_data = '0;
    error = 0;
    if (!at_edge)
      @(posedge hclk);
    resets = host_resets;
    ahb_hsel <= #(HOST_DRIVE) 1;
    ahb_htrans <= #(HOST_DRIVE) 2'b10;
    ahb_haddr <= #(HOST_DRIVE) address;
    ahb_hwrite <= #(HOST_DRIVE) write;
    ahb_hsize <= #(HOST_DRIVE) size;
    ahb_hburst <= #(HOST_DRIVE) 3'($urandom);
    ahb_hprot <= #(HOST_DRIVE) 4'($urandom);
    ahb_hmastlock <= #(HOST_DRIVE) 1'($urandom);
    do
      @(posedge hclk);
    while (!host_bus_ready);
    ahb_hsel <= #(HOST_DRIVE) 0;
    ahb_htrans <= #(HOST_DRIVE) 2'b00;
    ahb_hwdata <= #(HOST_DRIVE) write_data;
    previous_ready = 1;
    previous_response = 0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (host_resets != resets) begin
        aborted = 1;
        return;
      end
      if (host_ready)
        break;
      previous_ready = host_ready;
      previous_response = host_response;
      waits++;
      if (waits > 400) begin
        fail($sformatf("host access to %04h never completes", address));
        aborted = 1;
        return;
      end
    end
    error = host_response;
    read_data = host_read_data;
    if (error && !(previous_response && !previous_ready))
      fail($sformatf("ERROR response to %04h without its first cycle", address));
  endtask

  // Access checked against the model
  task automatic host_access(input bit write, input logic [14:0] address, inout logic [31:0] data,
                             input logic [2:0] size = 3'd2, input bit quiet = 0);
    logic [31:0] read_data;
    logic [31:0] expected;
    logic [31:0] known;
    bit error;
    bit aborted;
    bit expect_error;
    bit in_reset;
    in_reset = core_reset_seen();
    expect_error = model.access_error(address, write, size, in_reset);
    ahb_transfer(write, address, data, size, read_data, error, aborted);
    if (aborted)
      return;
    if (error != expect_error)
      fail($sformatf("%s %04h: response %s, expected %s", write ? "write" : "read", address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (error)
      return;
    if (write) begin
      model.write(address, data);
      return;
    end
    if (model.read_value(address, expected, known) && ((read_data ^ expected) & known) != 0 && !quiet)
      fail($sformatf("read %04h gives %08h, expected %08h", address, read_data, expected));
    data = read_data;
  endtask

  task automatic host_write(logic [14:0] address, logic [31:0] value);
    logic [31:0] data;
    data = value;
    host_access(1, address, data);
  endtask

  task automatic host_read(input logic [14:0] address, output logic [31:0] value);
    logic [31:0] data;
    data = '0;
    host_access(0, address, data);
    value = data;
  endtask

  task automatic host_idle(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Back-to-back transfers as an undefined-length burst: each address phase, SEQ after the first, overlaps the
  // data phase before it
  task automatic host_pipeline(bit write[$], logic [14:0] address[$], logic [31:0] data[$]);
    logic [31:0] expected;
    logic [31:0] known;
    @(posedge hclk);
    ahb_hsel <= #(HOST_DRIVE) 1;
    ahb_htrans <= #(HOST_DRIVE) 2'b10;
    ahb_haddr <= #(HOST_DRIVE) address[0];
    ahb_hwrite <= #(HOST_DRIVE) write[0];
    ahb_hsize <= #(HOST_DRIVE) 3'd2;
    do
      @(posedge hclk);
    while (!host_bus_ready);
    foreach (address[index]) begin
      ahb_hwdata <= #(HOST_DRIVE) data[index];
      if (index + 1 < address.size()) begin
        ahb_htrans <= #(HOST_DRIVE) 2'b11;
        ahb_hburst <= #(HOST_DRIVE) 3'b001;
        ahb_haddr <= #(HOST_DRIVE) address[index + 1];
        ahb_hwrite <= #(HOST_DRIVE) write[index + 1];
      end else begin
        ahb_hsel <= #(HOST_DRIVE) 0;
        ahb_htrans <= #(HOST_DRIVE) 2'b00;
      end
      do
        @(posedge hclk);
      while (!host_bus_ready);
      if (host_response)
        fail($sformatf("pipelined %s of %04h got ERROR", write[index] ? "write" : "read", address[index]));
      else if (write[index])
        model.write(address[index], data[index]);
      else if (model.read_value(address[index], expected, known) && ((host_read_data ^ expected) & known) != 0)
        fail($sformatf("pipelined read %04h gives %08h, expected %08h", address[index], host_read_data, expected));
    end
  endtask

  function automatic logic [14:0] table_address(int table_index, int word);
    return ADDRESS_TABLE + 15'(table_index * 'h800 + word * 4);
  endfunction

  // Software steps

  // Draw a calibrated energy with enough zeros, small values and large values
  // Multiples of small numbers make the ratios of E and H fall exactly on the code thresholds
  function automatic logic [9:0] draw_energy();
    int kind;
    kind = int'($urandom % 12);
    if (kind == 0)
      return 10'd0;
    if (kind >= 10)
      return 10'((1 + $urandom % 8) * (1 + $urandom % 24));
    if (kind < 4)
      return 10'($urandom % 64);
    if (kind < 8)
      return 10'($urandom % 512);
    return 10'(512 + $urandom % 512);
  endfunction

  // Load part of every table with its own contents for each eta ring
  task automatic load_tables(int words_per_table);
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      loaded_addresses[table_index].delete();
      loaded_addresses[table_index].push_back(0);
      loaded_addresses[table_index].push_back(511);
      while (loaded_addresses[table_index].size() < words_per_table) begin
        int address;
        bit seen;
        address = int'($urandom % 512);
        seen = 0;
        for (int index = 0; index < loaded_addresses[table_index].size(); index++)
          if (loaded_addresses[table_index][index] == address)
            seen = 1;
        if (!seen)
          loaded_addresses[table_index].push_back(address);
      end
    end
    for (int table_index = 0; table_index < TABLES; table_index++)
      for (int index = 0; index < loaded_addresses[table_index].size(); index++) begin
        logic [31:0] word;
        word = {2'($urandom), draw_energy(), draw_energy(), draw_energy()};
        if (loaded_addresses[table_index][index] == 0)
          word[29:0] = '0;
        host_write(table_address(table_index, loaded_addresses[table_index][index]), word);
      end
    note($sformatf("loaded %0d words into each of the eight tables", words_per_table));
  endtask

  // Read back every loaded table word
  task automatic read_back_tables();
    logic [31:0] value;
    for (int table_index = 0; table_index < TABLES; table_index++)
      for (int index = 0; index < loaded_addresses[table_index].size(); index++)
        host_read(table_address(table_index, loaded_addresses[table_index][index]), value);
  endtask

  task automatic set_offsets(int offset);
    for (int lane = 0; lane < 4; lane++)
      host_write(ADDRESS_OFFSET + 15'(4 * lane), 32'(offset));
  endtask

  // Poll ARRIVAL0..3 until every lane has a valid arrival
  task automatic collect_arrivals(output int arrival[4], input int limit_cycles);
    bit seen[4];
    int remaining;
    longint start;
    logic [31:0] value;
    start = core_cycle;
    remaining = 4;
    foreach (seen[lane])
      seen[lane] = 0;
    while (remaining > 0) begin
      for (int lane = 0; lane < 4; lane++)
        if (!seen[lane]) begin
          host_read(ADDRESS_ARRIVAL + 15'(4 * lane), value);
          if (value[31]) begin
            seen[lane] = 1;
            arrival[lane] = int'(value[11:0]);
            remaining--;
          end
        end
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("ARRIVAL not valid for %0d lanes after %0d core cycles", remaining, limit_cycles));
        for (int lane = 0; lane < 4; lane++)
          if (!seen[lane])
            arrival[lane] = 0;
        return;
      end
    end
  endtask

  // Expected BX count at which a lane's BX-zero frame of an orbit becomes readable
  function automatic real expected_arrival(int lane);
    real pair_time;
    pair_time = real'(lane_delay_words[lane] + 5) * lane_period + 3.0 * core_period;
    return pair_time / (SLOT * core_period);
  endfunction

  // BX count at which a lane's BX-zero frame becomes readable: pair 1 is written on the fifth lane edge after
  // word 0 leaves, and the core sees it two core edges later. The later count allows one more register.
  function automatic void arrival_counts(int lane, longint marker, output int earliest, output int latest);
    longint edge_number;
    real write_time;
    longint first_edge;
    edge_number = sent_edge[lane][history_slot(marker)] + 5;
    write_time = lane_phase[lane] + real'(edge_number) * lane_period + wander(lane, edge_number);
    first_edge = longint'($floor((write_time - core_phase) / core_period)) + 2;
    earliest = int'(((first_edge + 1 - bx_origin_of(marker)) / SLOT) % ORBIT);
    latest = int'(((first_edge + 2 - bx_origin_of(marker)) / SLOT) % ORBIT);
  endfunction

  // Cycle of slot cycle 0 of BX count 0 in the orbit of a lane frame, before any misplaced bx_zero
  function automatic longint bx_origin_of(longint marker);
    return bx_zero_cycles[0] + 1 + (marker / ORBIT) * ORBIT * SLOT;
  endfunction

  task automatic wait_cycle(longint cycle);
    while (core_cycle < cycle)
      @(posedge clk_core);
  endtask

  task automatic check_counters(int parity[4], int bx_number[4], int alignment[4], string when);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      host_read(ADDRESS_PARITY_ERRORS + 15'(16 * lane), value);
      if (parity[lane] >= 0 && value != 32'(parity[lane]))
        fail($sformatf("%s: PARITY_ERRORS%0d is %0d, expected %0d", when, lane, value, parity[lane]));
      host_read(ADDRESS_BXNUM_ERRORS + 15'(16 * lane), value);
      if (bx_number[lane] >= 0 && value != 32'(bx_number[lane]))
        fail($sformatf("%s: BXNUM_ERRORS%0d is %0d, expected %0d", when, lane, value, bx_number[lane]));
      host_read(ADDRESS_ALIGN_ERRORS + 15'(16 * lane), value);
      if (alignment[lane] >= 0 && value != 32'(alignment[lane]))
        fail($sformatf("%s: ALIGN_ERRORS%0d is %0d, expected %0d", when, lane, value, alignment[lane]));
    end
  endtask

  task automatic check_no_errors(string when);
    int zeros[4];
    logic [31:0] value;
    foreach (zeros[lane])
      zeros[lane] = 0;
    check_counters(zeros, zeros, zeros, when);
    host_read(ADDRESS_BXZ_ERRORS, value);
    if (value != 0)
      fail($sformatf("%s: BXZ_ERRORS is %08h, expected 0", when, value));
  endtask

  task automatic check_status(logic [31:0] expected, logic [31:0] known, string when);
    logic [31:0] value;
    host_read(ADDRESS_STATUS, value);
    if (((value ^ expected) & known) != 0)
      fail($sformatf("%s: STATUS is %08h, expected %08h in bits %08h", when, value, expected, known));
  endtask

  // Scenario set-up

  // Slot cycle in which a lane's first BX-zero frame becomes readable, for a delay in words
  function automatic int arrival_slot(int lane, int delay, longint origin);
    real reference_time;
    longint edge_number;
    real write_time;
    longint first_edge;
    reference_time = core_phase + real'(origin - 1) * core_period;
    edge_number = longint'($rtoi((reference_time - lane_phase[lane]) / lane_period + 0.5)) + delay + 5;
    write_time = lane_phase[lane] + real'(edge_number) * lane_period + wander(lane, edge_number);
    first_edge = longint'($floor((write_time - core_phase) / core_period)) + 2;
    return int'((first_edge + 1 - origin) % SLOT);
  endfunction

  // Start clocks, release every reset, and place the lanes for the first bx_zero
  task automatic bring_up(longint first_bx_zero, int orbits);
    #(0.1);
    rst_core_n = 0;
    hresetn = 0;
    rst_rx_n = 4'b0000;
    bx_zero = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 0;
    ahb_hwdata = '0;
    foreach (lane_data[lane])
      lane_data[lane] = '0;
    lane_comma = '0;
    plan_bx_zero(first_bx_zero, orbits);
    clocks_configured = 1;
    place_lanes(first_bx_zero + 1);
    lanes_configured = 1;
    #(150.0);
    rst_rx_n = ~lanes_held;
    rst_core_n = 1;
    @(posedge hclk);
    hresetn <= #(HOST_DRIVE) 1;
    note("resets released");
    repeat (4) @(posedge hclk);
  endtask

  // Release cycle of an orbit: slot cycle 0 of BX count offset, counted from the cycle after bx_zero at the pin
  function automatic longint release_cycle(int orbit, int offset);
    return bx_zero_cycles[0] + 1 + longint'(orbit) * ORBIT * SLOT + longint'(offset) * SLOT;
  endfunction

  function automatic int latest_arrival();
    real latest;
    latest = 0.0;
    for (int lane = 0; lane < 4; lane++)
      if (expected_arrival(lane) > latest)
        latest = expected_arrival(lane);
    return $rtoi(latest);
  endfunction

  // Preset flow: tables, thresholds and offsets before the first bx_zero, then release in orbit 0
  task automatic preset_start(int words_per_table, int offset, longint first_bx_zero, int orbits);
    bring_up(first_bx_zero, orbits);
    load_tables(words_per_table);
    host_write(ADDRESS_FINE_GRAIN, {13'b0, 3'(code_limit), 6'b0, 10'($urandom % 64)});
    set_offsets(offset);
    host_write(ADDRESS_CTRL, 32'h0);
    if (core_cycle > first_bx_zero - 50)
      fail($sformatf("set-up took until cycle %0d, past the first bx_zero at %0d", core_cycle, first_bx_zero));
    open_epoch(release_cycle(0, offset), 0, offset);
    note($sformatf("offsets %0d, first bx_zero in cycle %0d, release in cycle %0d", offset, first_bx_zero,
                   release_cycle(0, offset)));
  endtask

  task automatic report_figures(bit workload);
    real cycles_per_event;
    if (starts_seen > 1)
      cycles_per_event = real'(last_start_cycle - first_start_cycle) / real'(starts_seen - 1);
    else
      cycles_per_event = 0.0;
    note($sformatf("%0d events and %0d words checked, %0d lost, %0d extra, %0d wrong", events_checked,
                   words_checked, words_lost, words_extra, words_wrong));
    if (events_checked > 0) begin
      note($sformatf("events per stream %0d %0d %0d %0d", stream_starts[0], stream_starts[1], stream_starts[2],
                     stream_starts[3]));
      foreach (stream_starts[stream])
        if (stream_starts[stream] == 0)
          fail($sformatf("stream %0d was never used", stream));
    end
    if (workload) begin
      $display("FIGURE cycles_per_event %0.3f", cycles_per_event);
      $display("FIGURE latency_cycles %0.2f", worst_latency);
      note($sformatf("latency %0.2f to %0.2f core cycles", best_latency, worst_latency));
    end
  endtask

  // Runs

  // Software flow of the workload: arrivals read back, offsets at the latest plus one
  task automatic run_workload();
    int arrival[4];
    int latest;
    int offset;
    int order[4];
    longint first_bx_zero;
    longint release_at;
    int events;
    first_bx_zero = 400;
    events = 4000;
    order = '{0, 1, 2, 3};
    order.shuffle();
    lane_delay_words[order[0]] = 20 + int'($urandom % 4);
    lane_delay_words[order[3]] = lane_delay_words[order[0]] + 4 * WINDOW;
    lane_delay_words[order[1]] = lane_delay_words[order[0]] + 1 + int'($urandom % (4 * WINDOW - 1));
    lane_delay_words[order[2]] = lane_delay_words[order[0]] + 1 + int'($urandom % (4 * WINDOW - 1));

    // Shift every lane until the latest one becomes readable in slot cycle 0, which waits longest for release
    for (int shift = 0; shift < 4 && arrival_slot(order[3], lane_delay_words[order[3]], first_bx_zero + 1) != 0; shift++)
      foreach (lane_delay_words[lane])
        lane_delay_words[lane]++;
    note($sformatf("lane delays %0d %0d %0d %0d words, earliest lane %0d, latest lane %0d", lane_delay_words[0],
                   lane_delay_words[1], lane_delay_words[2], lane_delay_words[3], order[0], order[3]));
    bring_up(first_bx_zero, 6);
    check_status(32'h0, 32'h3, "before bx_zero");
    load_tables(32);
    host_write(ADDRESS_FINE_GRAIN, {13'b0, 3'd0, 6'b0, 10'd12});
    check_status(32'h1, 32'h3, "after the first bx_zero");
    collect_arrivals(arrival, 3000);
    check_status(32'hF01, 32'hFF3, "while every lane holds with HOLD set");
    latest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int earliest;
      int last;
      arrival_counts(lane, 0, earliest, last);
      note($sformatf("ARRIVAL%0d = %0d (expected %0d or %0d)", lane, arrival[lane], earliest, last));
      if (arrival[lane] > latest)
        latest = arrival[lane];
      if (arrival[lane] != earliest && arrival[lane] != last)
        fail($sformatf("ARRIVAL%0d is %0d, expected %0d or %0d", lane, arrival[lane], earliest, last));
    end
    offset = latest + 1;
    if (latest == 0) begin
      offset = $rtoi(expected_arrival(order[3]) + 1.0);
      note($sformatf("no arrivals read, offsets set to %0d from the lane delays to check the traffic", offset));
    end
    set_offsets(offset);
    host_write(ADDRESS_CTRL, 32'h0);
    if (core_cycle > bx_zero_cycles[1] - 10)
      fail("software set-up did not finish within the first orbit");
    release_at = release_cycle(1, offset);
    open_epoch(release_at, ORBIT, offset);
    note($sformatf("offsets %0d, release expected in cycle %0d", offset, release_at));
    wait_cycle(release_at + 40);
    check_status(32'hF3, 32'hFF3, "after release");
    check_arrivals(1, ORBIT, "after release");
    wait_cycle(release_at + SLOT * events);
    note("traffic done, reading the error counters");
    check_no_errors("after the workload");
    wait_cycle(core_cycle + 50);
    if (model.unknown_towers != 0)
      fail($sformatf("%0d towers used table words that were not loaded", model.unknown_towers));
    if (events_checked < events - 10)
      fail($sformatf("only %0d events were checked", events_checked));
    note("every event started in slot cycle 0 of BX count b + OFFSET0 + 3, so its latency to the BX counter is fixed");
    report_figures(1);
  endtask

  // Table load, read-back, register rules and ERROR responses
  task automatic run_tables();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] previous_value;
    logic [14:0] invalid[$];
    int spread[4];
    spread = '{0, 6, 10, 16};
    place_delays(12, spread);
    bring_up(4300, 3);
    note("reset values");
    host_read(ADDRESS_ID, value);
    host_read(ADDRESS_CTRL, value);
    host_read(ADDRESS_FINE_GRAIN, value);
    check_status(32'h0, 32'hFFF, "after reset");
    host_read(ADDRESS_BXZ_ERRORS, value);
    if (value != 0)
      fail("BXZ_ERRORS not 0 after reset");
    for (int lane = 0; lane < 4; lane++) begin
      host_read(ADDRESS_OFFSET + 15'(4 * lane), value);
      host_read(ADDRESS_ARRIVAL + 15'(4 * lane), value);
      if (value != 0)
        fail($sformatf("ARRIVAL%0d not 0 after reset", lane));
    end
    check_no_errors("after reset");

    note("idle and busy transfers");
    for (int kind = 0; kind < 2; kind++) begin
      @(posedge hclk);
      ahb_hsel <= #(HOST_DRIVE) 1;
      ahb_htrans <= #(HOST_DRIVE) kind == 0 ? 2'b00 : 2'b01;
      ahb_haddr <= #(HOST_DRIVE) ADDRESS_CTRL;
      ahb_hwrite <= #(HOST_DRIVE) 1;
      @(posedge hclk);
      ahb_hsel <= #(HOST_DRIVE) 0;
      ahb_htrans <= #(HOST_DRIVE) 2'b00;
      ahb_hwdata <= #(HOST_DRIVE) 32'h0;
      @(posedge hclk);
      if (!host_ready || host_response)
        fail($sformatf("%s transfer not answered with a zero-wait OKAY", kind == 0 ? "IDLE" : "BUSY"));
    end
    host_read(ADDRESS_CTRL, value);

    note("transfer not selected or with HREADY low is not taken");
    host_read(ADDRESS_FINE_GRAIN, previous_value);
    @(posedge hclk);
    ahb_hsel <= #(HOST_DRIVE) 0;
    ahb_htrans <= #(HOST_DRIVE) 2'b10;
    ahb_haddr <= #(HOST_DRIVE) ADDRESS_FINE_GRAIN;
    ahb_hwrite <= #(HOST_DRIVE) 1;
    @(posedge hclk);
    ahb_htrans <= #(HOST_DRIVE) 2'b00;
    ahb_hwdata <= #(HOST_DRIVE) 32'h0000_0011;
    hready_low <= #(HOST_DRIVE) 1;
    @(posedge hclk);
    ahb_hsel <= #(HOST_DRIVE) 1;
    ahb_htrans <= #(HOST_DRIVE) 2'b10;
    ahb_haddr <= #(HOST_DRIVE) ADDRESS_FINE_GRAIN;
    ahb_hwrite <= #(HOST_DRIVE) 1;
    @(posedge hclk);
    @(posedge hclk);
    ahb_hsel <= #(HOST_DRIVE) 0;
    ahb_htrans <= #(HOST_DRIVE) 2'b00;
    @(posedge hclk);
    hready_low <= #(HOST_DRIVE) 0;
    host_idle(20);
    host_read(ADDRESS_FINE_GRAIN, value);

    note("table load and read-back with HOLD set");
    load_tables(40);
    read_back_tables();
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      host_write(table_address(table_index, 0), {8'(table_index), 24'h00A5A5});
      host_write(table_address(table_index, 511), {8'(table_index), 24'h5A5A00} ^ 32'hFFFF_FFFF);
    end
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      host_read(table_address(table_index, 0), value);
      host_read(table_address(table_index, 511), value);
    end

    note("back-to-back transfers");
    begin
      bit write[$];
      logic [14:0] address[$];
      logic [31:0] data[$];
      for (int index = 0; index < 4; index++) begin
        write.push_back(1);
        address.push_back(index == 0 ? ADDRESS_FINE_GRAIN : table_address(index, 200 + index));
        data.push_back(32'(32'h0005_0040 + 32'h1111 * index));
        write.push_back(0);
        address.push_back(index == 0 ? ADDRESS_FINE_GRAIN : table_address(index, 200 + index));
        data.push_back(32'h0);
      end
      write.push_back(1);
      address.push_back(table_address(5, 300));
      data.push_back(32'hC0FF_EE00);
      write.push_back(0);
      address.push_back(table_address(5, 300));
      data.push_back(32'h0);
      write.push_back(0);
      address.push_back(ADDRESS_ID);
      data.push_back(32'h0);
      host_pipeline(write, address, data);
    end

    check_arrivals(1, 0, "with the readers parked");
    wait_cycle(bx_zero_cycles[1] + SLOT * (latest_arrival() + 4));
    note("HOLD cleared a few BX after the lanes' second BX-zero frames, which the full buffers had to drop");
    host_write(ADDRESS_CTRL, 32'h0);
    check_status(32'h001, 32'hFF3, "with HOLD cleared and every lane seeking");

    note("register fields and reserved bits");
    repeat (4) begin
      host_write(ADDRESS_FINE_GRAIN, $urandom);
      host_read(ADDRESS_FINE_GRAIN, value);
      for (int lane = 0; lane < 4; lane++) begin
        host_write(ADDRESS_OFFSET + 15'(4 * lane), $urandom);
        host_read(ADDRESS_OFFSET + 15'(4 * lane), value);
      end
    end
    host_write(ADDRESS_CTRL, 32'hFFFF_FFFE | 32'h1);
    host_read(ADDRESS_CTRL, value);
    for (int lane = 0; lane < 4; lane++)
      host_write(ADDRESS_OFFSET + 15'(4 * lane), 32'(12'h5A5 ^ (12'h111 << lane)));
    host_write(ADDRESS_FINE_GRAIN, 32'hFFFF_FFFF);
    host_write(ADDRESS_BXZ_ERRORS, 32'hFFFF_FFFF);
    host_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    host_write(ADDRESS_FINE_GRAIN, 32'h0);
    host_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    host_write(table_address(6, 7), 32'hFFFF_FFFF);
    for (int lane = 0; lane < 4; lane++)
      host_read(ADDRESS_OFFSET + 15'(4 * lane), value);
    host_read(ADDRESS_FINE_GRAIN, value);
    host_read(ADDRESS_CTRL, value);

    note("ERROR responses");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        data = 32'h0;
        host_access(0, ADDRESS_ID, data, 3'(size));
        data = 32'h0;
        host_access(1, ADDRESS_FINE_GRAIN, data, 3'(size));
      end
    invalid = '{15'h001, 15'h002, 15'h007, 15'h014, 15'h018, 15'h01C, 15'h04C, 15'h05C, 15'h06C, 15'h07C, 15'h080,
                15'h0FC, 15'h100, 15'h200, 15'h3FFC, 15'h4001, 15'h4802};
    foreach (invalid[index]) begin
      data = 32'h0;
      host_access(0, invalid[index], data);
      data = 32'h1234_5678;
      host_access(1, invalid[index], data);
    end
    host_write(ADDRESS_ID, 32'h0);
    host_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    for (int lane = 0; lane < 4; lane++)
      host_write(ADDRESS_ARRIVAL + 15'(4 * lane), 32'hFFFF_FFFF);
    host_read(ADDRESS_ID, value);
    check_status(32'h001, 32'hFF3, "after writes to read-only registers");
    host_read(ADDRESS_FINE_GRAIN, value);
    for (int lane = 0; lane < 4; lane++) begin
      host_read(ADDRESS_OFFSET + 15'(4 * lane), value);
      host_write(ADDRESS_PARITY_ERRORS + 15'(16 * lane), 32'hFFFF_FFFF);
      host_write(ADDRESS_BXNUM_ERRORS + 15'(16 * lane), 32'hFFFF_FFFF);
      host_write(ADDRESS_ALIGN_ERRORS + 15'(16 * lane), 32'hFFFF_FFFF);
    end
    host_write(ADDRESS_BXZ_ERRORS, 32'hFFFF_FFFF);
    check_no_errors("after clearing writes");

    note("table access with HOLD clear");
    host_write(ADDRESS_CTRL, 32'h0);
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      data = 32'h0;
      host_access(0, table_address(table_index, 0), data);
      data = 32'hDEAD_BEEF;
      host_access(1, table_address(table_index, 511), data);
      data = 32'hDEAD_BEEF;
      host_access(1, table_address(table_index, loaded_addresses[table_index][2]), data);
    end
    host_read(ADDRESS_CTRL, value);
    host_write(ADDRESS_CTRL, 32'h1);
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      host_read(table_address(table_index, 511), value);
      host_read(table_address(table_index, loaded_addresses[table_index][2]), value);
    end
    report_figures(0);
  endtask

  // Choose lane delays around a release offset: the latest lane arrives in the BX before it
  function automatic void place_delays(int offset, int spread_words[4]);
    int latest;
    latest = 4 * offset - 11;
    for (int lane = 0; lane < 4; lane++)
      lane_delay_words[lane] = latest - spread_words[lane];
    note($sformatf("lane delays %0d %0d %0d %0d words for offset %0d", lane_delay_words[0], lane_delay_words[1],
                   lane_delay_words[2], lane_delay_words[3], offset));
  endfunction

  // Parity, BX-number, truncation, lost frame, underflow and a missing bx_zero
  // Long runs of parity errors bring every parity counter to 2047, with all eleven low bits set, and frames cut
  // after two or three words move each lane's pair-1 entries to the other half of the buffer for the second
  // orbit, whose runs of 20 to 23 errors give each counter its own value.
  task automatic run_errors();
    int offset;
    int spread[4];
    int parity[4];
    int bx_number[4];
    int alignment[4];
    int isolated[4];
    int block[4];
    logic [31:0] value;
    offset = 20;
    spread = '{0, 3, 20, 28};
    isolated = '{1, 2, 4, 7};
    block = '{2046, 2045, 2043, 2040};
    place_delays(offset, spread);
    for (int lane = 0; lane < 4; lane++) begin
      for (int frame = 0; frame < isolated[lane]; frame++) begin
        lane_faults[lane][60 + 25 * lane + 2 * frame] = FAULT_PARITY;
        flag_lane(lane, 60 + 25 * lane + 2 * frame, 61 + 25 * lane + 2 * frame, 1);
      end
      for (int frame = 300; frame < 300 + block[lane]; frame++)
        lane_faults[lane][frame] = FAULT_PARITY;
      flag_lane(lane, 300, 300 + block[lane], 1);
      for (int frame = ORBIT + 30 + 30 * lane; frame < ORBIT + 50 + 31 * lane; frame++)
        lane_faults[lane][frame] = FAULT_PARITY;
      flag_lane(lane, ORBIT + 30 + 30 * lane, ORBIT + 50 + 31 * lane, 1);
      lane_faults[lane][2 * ORBIT + 100 + 20 * lane] = FAULT_DROPOUT;
      lane_fault_length[lane][2 * ORBIT + 100 + 20 * lane] = 10;
      flag_lane(lane, 2 * ORBIT + 100 + 20 * lane, 3 * ORBIT, 1);
    end
    lane_faults[0][3100] = FAULT_TRUNCATED;
    lane_fault_length[0][3100] = 3;
    lane_faults[1][3150] = FAULT_BX_NUMBER;
    lane_faults[2][3200] = FAULT_TRUNCATED;
    lane_fault_length[2][3200] = 2;
    lane_faults[3][3250] = FAULT_LOST;
    lane_faults[1][3300] = FAULT_TRUNCATED;
    lane_fault_length[1][3300] = 2;
    lane_faults[3][3350] = FAULT_TRUNCATED;
    lane_fault_length[3][3350] = 3;
    for (int lane = 0; lane < 4; lane++)
      flag_lane(lane, 3100 + 50 * lane, ORBIT, 1);
    lane_faults[0][ORBIT + 200] = FAULT_BX_NUMBER;
    lane_faults[2][ORBIT + 220] = FAULT_BX_NUMBER;
    lane_faults[1][ORBIT + 240] = FAULT_TRUNCATED;
    lane_fault_length[1][ORBIT + 240] = 3;
    lane_faults[3][ORBIT + 260] = FAULT_TRUNCATED;
    lane_fault_length[3][ORBIT + 260] = 1;
    flag_lane(0, ORBIT + 200, 2 * ORBIT, 1);
    flag_lane(2, ORBIT + 220, 2 * ORBIT, 1);
    flag_lane(1, ORBIT + 240, 2 * ORBIT, 1);
    flag_lane(3, ORBIT + 260, 2 * ORBIT, 1);
    lane_faults[0][2 * ORBIT + 50] = FAULT_PARITY;
    flag_lane(0, 2 * ORBIT + 50, 2 * ORBIT + 51, 1);
    preset_start(PRESET_WORDS, offset, PRESET_BX_ZERO, 4);
    skipped_bx_zero.push_back(bx_zero_cycles[1]);
    wait_cycle(release_cycle(0, offset) + SLOT * 40);
    check_status(32'hF3, 32'hFF3, "before the faults");
    check_arrivals(1, 0, "while every lane reads");
    wait_cycle(release_cycle(0, offset) + SLOT * 3400);
    note("first orbit: parity errors on every lane, then a cut frame on lanes 0 and 2, a BX-number error on lane 1 and a lost frame on lane 3");
    check_status(32'h03, 32'h0F3, "with every lane out of step");
    check_arrivals(0, 0, "with every lane in seek");
    for (int lane = 0; lane < 4; lane++)
      parity[lane] = isolated[lane] + block[lane];
    bx_number = '{0, 1, 0, 1};
    alignment = '{1, 1, 1, 1};
    check_counters(parity, bx_number, alignment, "after the first orbit");
    wait_cycle(release_cycle(1, offset) + SLOT * 40);
    check_status(32'hF3, 32'hFF3, "after release in the next orbit");
    check_arrivals(1, ORBIT, "after release in the next orbit");
    host_read(ADDRESS_BXZ_ERRORS, value);
    if (value != 32'h0001_0000)
      fail($sformatf("BXZ_ERRORS is %08h, expected one missing bx_zero", value));
    wait_cycle(release_cycle(1, offset) + SLOT * 300);
    note("second orbit: parity errors on every lane, BX-number errors on lanes 0 and 2, frames cut after three words on lane 1 and one word on lane 3");
    for (int lane = 0; lane < 4; lane++)
      parity[lane] += 20 + lane;
    bx_number = '{1, 1, 1, 1};
    alignment = '{2, 2, 2, 2};
    check_counters(parity, bx_number, alignment, "after the second orbit");
    wait_cycle(release_cycle(2, offset) + SLOT * 300);
    note("third orbit: parity on lane 0, underflow by a 10-frame dropout on every lane");
    parity[0] += 1;
    alignment = '{3, 3, 3, 3};
    check_counters(parity, bx_number, alignment, "after the third orbit");
    note("clearing the counters one by one");
    for (int kind = 0; kind < 3; kind++)
      for (int lane = 0; lane < 4; lane++) begin
        host_write(ADDRESS_PARITY_ERRORS + 15'(16 * lane + 4 * kind), 32'h1);
        if (kind == 0)
          parity[lane] = 0;
        else if (kind == 1)
          bx_number[lane] = 0;
        else
          alignment[lane] = 0;
        check_counters(parity, bx_number, alignment, $sformatf("after clearing counter %0d of lane %0d", kind, lane));
      end
    host_write(ADDRESS_BXZ_ERRORS, 32'h1);
    host_read(ADDRESS_BXZ_ERRORS, value);
    if (value != 0)
      fail($sformatf("BXZ_ERRORS is %08h after clearing", value));
    report_figures(0);
  endtask

  // Arrival valid bits, and the counts of valid ones against the lane delays
  task automatic check_arrivals(bit valid, longint marker, string when);
    logic [31:0] value;
    int earliest;
    int latest;
    for (int lane = 0; lane < 4; lane++) begin
      host_read(ADDRESS_ARRIVAL + 15'(4 * lane), value);
      arrival_counts(lane, marker, earliest, latest);
      if (value[31] != valid)
        fail($sformatf("%s: ARRIVAL%0d is %08h, valid expected %0b", when, lane, value, valid));
      else if (valid && int'(value[11:0]) != earliest && int'(value[11:0]) != latest)
        fail($sformatf("%s: ARRIVAL%0d is %0d, expected %0d or %0d", when, lane, value[11:0], earliest, latest));
    end
  endtask

  // Misplaced bx_zero: outputs drop, the block restarts empty, events after realignment are correct
  task automatic run_bx_zero();
    int offset;
    int spread[4];
    longint misplaced;
    logic [31:0] value;
    offset = 12;
    spread = '{4, 0, 2, 8};
    place_delays(offset, spread);
    for (int lane = 0; lane < 4; lane++)
      lane_delay_words[lane] -= 8;
    preset_start(PRESET_WORDS, offset, PRESET_BX_ZERO, 1);
    wait_cycle(release_cycle(0, offset) + SLOT * 200);
    check_status(32'hF3, 32'hFF3, "running");
    misplaced = bx_zero_cycles[0] + SLOT * (ORBIT - 2) + 2;
    wait_cycle(misplaced - 20);
    note($sformatf("misplaced bx_zero in cycle %0d, slot cycle 1 of BX count %0d", misplaced, ORBIT - 2));
    bx_zero_cycles.push_back(misplaced);
    bx_zero_cycles.push_back(misplaced + ORBIT * SLOT);
    cut_epoch(misplaced + 1, misplaced + 2);
    open_epoch(misplaced + 1 + SLOT * offset, ORBIT, offset);
    wait_cycle(misplaced + 3);
    check_status(32'h01, 32'h0F3, "after the misplaced bx_zero");
    host_read(ADDRESS_BXZ_ERRORS, value);
    if (value != 32'h0000_0001)
      fail($sformatf("BXZ_ERRORS is %08h, expected one misplaced bx_zero", value));
    wait_cycle(misplaced + SLOT * (offset + 40));
    check_status(32'hF3, 32'hFF3, "after realignment");
    wait_cycle(misplaced + SLOT * (offset + 300));
    check_no_errors_but_bx_zero(32'h0000_0001);
    report_figures(0);
  endtask

  task automatic check_no_errors_but_bx_zero(logic [31:0] expected);
    int zeros[4];
    logic [31:0] value;
    foreach (zeros[lane])
      zeros[lane] = 0;
    check_counters(zeros, zeros, zeros, "at the end");
    host_read(ADDRESS_BXZ_ERRORS, value);
    if (value != expected)
      fail($sformatf("BXZ_ERRORS is %08h, expected %08h", value, expected));
  endtask

  // Edge of the deskew window: latest lane WINDOW BX after the earliest
  task automatic run_window();
    int offset;
    int spread[4];
    offset = 22;
    spread = '{4 * WINDOW, 17, 30, 0};
    place_delays(offset, spread);
    preset_start(PRESET_WORDS, offset, PRESET_BX_ZERO, 1);
    wait_cycle(release_cycle(0, offset) + SLOT * 40);
    check_status(32'hF3, 32'hFF3, "running at the window's edge");
    check_arrivals(1, 0, "running at the window's edge");
    wait_cycle(release_cycle(0, offset) + SLOT * 600);
    check_no_errors("at the window's edge");
    report_figures(0);
  endtask

  // Lanes beyond the window overflow while they hold, and the block never runs
task automatic run_overflow();
    int offset;
    int spread[4];
    int zeros[4];
    int alignment[4];
    int bx_number[4];
    logic [31:0] value;
    offset = 40;
    spread = '{24, 4 * WINDOW + 48, 28, 4 * WINDOW + 52};
    zeros = '{0, 0, 0, 0};
    place_delays(offset, spread);
    lane_faults[0][3000] = FAULT_SKIP;
    lane_fault_length[0][3000] = 30;
    lane_faults[2][3000] = FAULT_SKIP;
    lane_fault_length[2][3000] = 30;
    lane_faults[1][3000] = FAULT_PAUSE;
    lane_fault_length[1][3000] = 22;
    lane_faults[3][3000] = FAULT_PAUSE;
    lane_fault_length[3][3000] = 22;
    preset_start(PRESET_WORDS, offset, PRESET_BX_ZERO, 2);
    epochs.delete();

    // Check before the release slot, when the lanes that overflowed seek and the others still hold
    wait_cycle(release_cycle(0, offset) - SLOT * 6);
    check_status(32'h501, 32'hFF3, "before release, with lanes 1 and 3 overflowed");
    wait_cycle(release_cycle(0, offset) + SLOT * 100);
    check_status(32'h51, 32'hFF3, "after release, with lanes 1 and 3 overflowed");
    alignment = '{0, 1, 0, 1};
    check_counters(zeros, zeros, alignment, "after lanes 1 and 3 overflowed");
    for (int lane = 0; lane < 4; lane++) begin
      host_read(ADDRESS_ARRIVAL + 15'(4 * lane), value);
      if (value[31] != (lane % 2 == 0))
        fail($sformatf("ARRIVAL%0d is %08h with lane %0d %s", lane, value, lane, lane % 2 == 0 ? "reading" : "in seek"));
    end
    note("lanes 0 and 2 jump 30 BX ahead and lanes 1 and 3 fall back 22 BX");
    wait_cycle(release_cycle(1, offset) - SLOT * 6);
    check_status(32'hA01, 32'hFF3, "before release, with lanes 0 and 2 overflowed");
    alignment = '{2, 1, 2, 1};
    bx_number = '{1, 0, 1, 0};
    check_counters(zeros, bx_number, alignment, "before release, after lanes 0 and 2 overflowed");
    wait_cycle(release_cycle(1, offset) + SLOT * 100);
    check_status(32'hA1, 32'hFF3, "after release, with lanes 0 and 2 overflowed");
    report_figures(0);
  endtask

  // Offsets 6 and 7 put the same event BX number on the same stream
  task automatic run_streams();
    int spread[4];
    longint resync;
    spread = '{0, 0, 0, 0};
    place_delays(6, spread);
    preset_start(PRESET_WORDS, 6, PRESET_BX_ZERO, 2);
    wait_cycle(release_cycle(0, 6) + SLOT * 200);
    note("CTRL written with HOLD still 0, which changes nothing");
    host_write(ADDRESS_CTRL, 32'h0);
    wait_cycle(release_cycle(0, 6) + SLOT * 400);
    check_arrivals(1, 0, "at offset 6");
    note("offset 6 checked, HOLD set while running, every offset changed to 7, HOLD cleared");
    resync = core_cycle;
    cut_epoch(resync, NEVER);
    host_write(ADDRESS_CTRL, 32'h1);
    epochs[$].cut_to = core_cycle + 3;
    wait_cycle(core_cycle + 30);
    check_status(32'h0001, 32'h0FF3, "with HOLD set after running");
    set_offsets(7);
    host_write(ADDRESS_CTRL, 32'h0);
    wait_cycle(core_cycle + 30);
    open_epoch(release_cycle(1, 7), ORBIT, 7);
    wait_cycle(release_cycle(1, 7) + SLOT * 100);
    check_arrivals(1, ORBIT, "at offset 7");
    wait_cycle(release_cycle(1, 7) + SLOT * 400);
    check_no_errors("after both offsets");
    report_figures(0);
  endtask

  // Offsets at both ends of the orbit: 0 with every lane a few BX ahead of bx_zero, then 3563
  task automatic run_wrap();
    int spread[4];
    spread = '{0, 9, 3, 14};
    place_delays(ORBIT, spread);
    for (int lane = 0; lane < 4; lane++)
      lane_delay_words[lane] -= 8;
    preset_start(PRESET_WORDS, 0, PRESET_BX_ZERO, 3);
    epochs.delete();
    open_epoch(release_cycle(1, 0), 0, 0);
    note($sformatf("offset 0: BX-zero frames arrive before the orbit ends, release in cycle %0d", release_cycle(1, 0)));
    wait_cycle(release_cycle(1, 0) + SLOT * 40);
    check_status(32'hF3, 32'hFF3, "running at offset 0");
    check_arrivals(1, 0, "running at offset 0");
    wait_cycle(release_cycle(1, 0) + SLOT * 300);
    note("every offset changed to 3563");
    cut_epoch(core_cycle, NEVER);
    set_offsets(ORBIT - 1);
    epochs[$].cut_to = core_cycle + 3;
    wait_cycle(core_cycle + 30);
    open_epoch(release_cycle(1, ORBIT - 1), ORBIT, ORBIT - 1);
    wait_cycle(release_cycle(1, ORBIT - 1) + SLOT * 40);
    check_status(32'hF3, 32'hFF3, "running at offset 3563");
    check_arrivals(1, ORBIT, "running at offset 3563");
    wait_cycle(release_cycle(1, ORBIT - 1) + SLOT * 300);
    check_no_errors("after both ends of the orbit");
    report_figures(0);
  endtask

  // Host reset in each cycle of a bridge write, core reset during host traffic
  task automatic run_reset_host();
    logic [31:0] value;
    logic [31:0] data;
    bring_up_split();
    note("host reset in each cycle of a bridge write");
    for (int delay = 0; delay < 12; delay++)
      host_reset_during_write(delay, delay % 3 == 2);
    note("core reset in each cycle of a bridge access");
    for (int delay = 0; delay < 10; delay++)
      core_reset_during_access(delay);
    note("core reset alone during host traffic");
    core_reset_with_traffic();
    note("core reset with test_mode set, which bypasses the reset synchronizers");
    test_mode = 1;
    host_write(ADDRESS_OFFSET + 15'd8, 32'h0000_0123);
    rst_core_n = 0;
    #(100.0);
    rst_core_n = 1;
    model.reset_core();
    test_mode = 0;
    wait_core_ready();
    check_registers_reset("after a core reset in test mode");
    report_figures(0);
  endtask

  // Release the core first, then the host with an access in its first cycle
  task automatic bring_up_split();
    logic [31:0] value;
    bit error;
    bit aborted;
    #(0.1);
    rst_core_n = 0;
    hresetn = 0;
    rst_rx_n = 4'b0000;
    bx_zero = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 0;
    ahb_hwdata = '0;
    lane_comma = '0;
    foreach (lane_data[lane])
      lane_data[lane] = '0;
    plan_bx_zero(64'h7FFF_FFFF, 0);
    clocks_configured = 1;
    place_lanes(2000);
    lanes_configured = 1;
    #(40.0);
    rst_rx_n = 4'b1111;
    #(60.0);
    rst_core_n = 1;
    repeat (10) @(posedge hclk);
    hresetn <= #(HOST_DRIVE) 1;
    ahb_transfer(0, ADDRESS_ID, 32'h0, 3'd2, value, error, aborted, 1);
    if (error || value != ID_VALUE)
      fail($sformatf("access in the first cycle after hresetn: %s %08h", error ? "ERROR" : "OKAY", value));
    else
      note("access in the first hclk cycle after hresetn rose completed");
  endtask

  // Assert hresetn for one cycle, delay cycles into the data phase of a write
  task automatic host_reset_during_write(int delay, bit table_write);
    logic [14:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] known;
    logic [31:0] check;
    logic [14:0] neighbours[2];
    bit error;
    bit aborted;
    if (table_write) begin
      address = table_address(delay % 8, 100 + delay);
      neighbours = '{table_address(delay % 8, 99 + delay), table_address(delay % 8, 101 + delay)};
      host_write(neighbours[0], $urandom);
      host_write(neighbours[1], $urandom);
      host_write(address, $urandom);
    end else begin
      address = ADDRESS_OFFSET + 15'(4 * (delay % 4));
      neighbours = '{ADDRESS_FINE_GRAIN, ADDRESS_OFFSET + 15'(4 * ((delay + 1) % 4))};
    end
    void'(model.read_value(address, old_value, known));
    new_value = table_write ? $urandom : 32'(100 + delay);
    fork
      ahb_transfer(1, address, new_value, 3'd2, value, error, aborted);
      begin
        @(posedge hclk);
        repeat (delay) @(posedge hclk);
        hresetn <= #(HOST_DRIVE) 0;
        @(posedge hclk);
        hresetn <= #(HOST_DRIVE) 1;
      end
    join
    if (!aborted) begin
      if (error)
        fail($sformatf("write to %04h ended with ERROR before the host reset", address));
      model.write(address, new_value);
    end else begin
      ahb_transfer(0, neighbours[1], 32'h0, 3'd2, value, error, aborted, 1);
      if (error || (model.read_value(neighbours[1], check, known) && ((value ^ check) & known) != 0))
        fail($sformatf("read of %04h in the first cycle after hresetn: %s %08h", neighbours[1],
                       error ? "ERROR" : "OKAY", value));
      data_after_reset(address, old_value, new_value);
    end
    foreach (neighbours[index])
      host_read(neighbours[index], value);
  endtask

  // Read a target back: the interrupted write is done with its held value or not at all
  task automatic data_after_reset(logic [14:0] address, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] value;
    logic [31:0] mask;
    bit error;
    bit aborted;
    void'(writable_mask(decode(address).kind, mask));
    ahb_transfer(0, address, 32'h0, 3'd2, value, error, aborted);
    if (error)
      fail($sformatf("read of %04h after a host reset gives ERROR", address));
    else if (value == (new_value & mask))
      model.write(address, new_value);
    else if (value != (old_value & mask))
      fail($sformatf("%04h after an interrupted write is %08h, neither old %08h nor new %08h", address, value,
                     old_value & mask, new_value & mask));
  endtask

  // Core reset at its minimum length, delay host cycles into a write
  task automatic core_reset_during_access(int delay);
    logic [31:0] value;
    bit error;
    bit aborted;
    real asserted_time;
    real completed_time;
    asserted_time = 0.0;
    fork
      begin
        ahb_transfer(1, ADDRESS_OFFSET + 15'd4, 32'(200 + delay), 3'd2, value, error, aborted);
        completed_time = $realtime;
      end
      begin
        @(posedge hclk);
        repeat (delay) @(posedge hclk);
        #(3.0);
        asserted_time = $realtime;
        rst_core_n = 0;
        #(100.0);
        rst_core_n = 1;
      end
    join
    if (completed_time > asserted_time + 4 * host_period && !error)
      fail($sformatf("access that ended %0.1f ns into a core reset got OKAY", completed_time - asserted_time));
    model.reset_core();
    wait_core_ready();
    check_registers_reset("after a core reset during an access");
  endtask

  // Retry until the host sees the core out of reset
  task automatic wait_core_ready();
    logic [31:0] value;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      ahb_transfer(0, ADDRESS_ID, 32'h0, 3'd2, value, error, aborted);
      tries++;
    end while (error && tries < 20);
    if (error)
      fail("the host still gets ERROR long after the core reset ended");
    else if (value != ID_VALUE)
      fail($sformatf("ID reads %08h after a core reset", value));
  endtask

  task automatic check_registers_reset(string when);
    logic [31:0] value;
    note($sformatf("registers read back %s", when));
    host_read(ADDRESS_CTRL, value);
    host_read(ADDRESS_FINE_GRAIN, value);
    for (int lane = 0; lane < 4; lane++)
      host_read(ADDRESS_OFFSET + 15'(4 * lane), value);
  endtask

  // Every access during a long core reset gets ERROR, and the first one after it ends is served or refused whole
  task automatic core_reset_with_traffic();
    logic [31:0] value;
    bit error;
    bit aborted;
    host_write(ADDRESS_FINE_GRAIN, 32'h0003_0123);
    rst_core_n = 0;
    repeat (4) @(posedge hclk);
    repeat (6) begin
      ahb_transfer(0, ADDRESS_ID, 32'h0, 3'd2, value, error, aborted);
      if (!error)
        fail("read during a core reset got OKAY");
      ahb_transfer(1, ADDRESS_FINE_GRAIN, 32'h0001_0077, 3'd2, value, error, aborted);
      if (!error)
        fail("write during a core reset got OKAY");
    end
    model.reset_core();
    @(posedge hclk);
    rst_core_n = 1;
    ahb_transfer(1, ADDRESS_FINE_GRAIN, 32'h0002_0055, 3'd2, value, error, aborted, 1);
    note($sformatf("write in the first host cycle after the core reset: %s", error ? "ERROR" : "OKAY"));
    if (!error)
      model.write(ADDRESS_FINE_GRAIN, 32'h0002_0055);
    wait_core_ready();
    host_read(ADDRESS_FINE_GRAIN, value);
    if (error && value != 32'h0000_03FF && value != 32'h0002_0055)
      fail($sformatf("FINE_GRAIN is %08h after a refused write", value));
  endtask

  // Core reset in mid-traffic, then realignment on the same offsets
  task automatic run_reset_core();
    int offset;
    int spread[4];
    longint asserted;
    logic [31:0] value;
    bit error;
    bit aborted;
    offset = 16;
    spread = '{8, 0, 12, 24};
    place_delays(offset, spread);
    preset_start(PRESET_WORDS, offset, PRESET_BX_ZERO, 2);
    wait_cycle(release_cycle(0, offset) + SLOT * 1000);
    check_status(32'hF3, 32'hFF3, "before the core reset");
    @(posedge clk_core);
    #(2.0);
    asserted = core_cycle;
    cut_epoch(asserted, asserted + 2);
    rst_core_n = 0;
    note("core reset for 100 ns in mid-traffic");
    model.reset_core();
    #(100.0);
    rst_core_n = 1;
    ahb_transfer(1, ADDRESS_FINE_GRAIN, 32'h0003_0100, 3'd2, value, error, aborted);
    note($sformatf("write in the first host cycle after the core reset: %s", error ? "ERROR" : "OKAY"));
    if (!error)
      model.write(ADDRESS_FINE_GRAIN, 32'h0003_0100);
    wait_core_ready();
    check_status(32'h0, 32'hFF3, "after the core reset");
    read_back_tables();
    host_write(ADDRESS_FINE_GRAIN, {13'b0, 3'(code_limit), 16'h0100});
    set_offsets(offset);
    host_write(ADDRESS_CTRL, 32'h0);
    open_epoch(release_cycle(1, offset), ORBIT, offset);
    wait_cycle(release_cycle(1, offset) + SLOT * 40);
    check_status(32'hF3, 32'hFF3, "after realignment");
    check_arrivals(1, ORBIT, "after realignment");
    wait_cycle(release_cycle(1, offset) + SLOT * 300);
    check_no_errors("after realignment");
    report_figures(0);
  endtask

  // Event of the current epoch whose slot holds a core cycle, and the slot cycle
  function automatic longint slot_event(longint cycle, output int phase);
    longint since;
    since = cycle - epochs[$].release_cycle;
    phase = int'(since % SLOT);
    return since / SLOT + epochs[$].base_frame;
  endfunction

  // Flag the events that a lane reset takes from a lane, up to the frame on which the lane reads again
  // The reader is cleared on the third core edge after the reset falls, or on the fourth where the fall reaches
  // the reader's reset synchronizer after the first edge or the first stage of its copy takes it late. An event
  // is flagged when that edge comes at or before the end of its slot cycle 1. So the event in whose slot the
  // reset falls keeps its frame, and the next is flagged unless the reset falls in slot cycle 2, where a clear
  // on the fourth edge leaves it its frame.
  function automatic void flag_lane_reset(int lane, longint event_number, int phase, longint until_frame);
    flag_lane(lane, event_number + 1, event_number + 2, phase != 2);
    flag_lane(lane, event_number + 2, until_frame, 1);
  endfunction

  // Each lane reset alone in mid-traffic, at its minimum length
  task automatic run_reset_lane();
    int offset;
    int spread[4];
    longint frames[4];
    offset = 16;
    spread = '{0, 12, 24, 6};
    place_delays(offset, spread);
    frames = '{300, 700, 1100, ORBIT - 1};
    preset_start(PRESET_WORDS, offset, PRESET_BX_ZERO, 3);
    for (int lane = 0; lane < 4; lane++)
      lane_reset(lane, frames[lane]);
    wait_cycle(release_cycle(1, offset) + SLOT * 40);
    check_status(32'hF3, 32'hFF3, "after every lane was released again");
    check_arrivals(1, ORBIT, "after every lane was released again");
    wait_cycle(release_cycle(1, offset) + SLOT * 200);
    fork
      lane_reset_across_marker(0, 2 * ORBIT);
      lane_reset_across_marker(1, 2 * ORBIT);
      lane_reset_across_marker(2, 2 * ORBIT);
      lane_reset_across_marker(3, 2 * ORBIT);
    join
    wait_cycle(release_cycle(2, offset) + SLOT * 40);
    check_status(32'h03, 32'hFF3, "after every lane missed its BX-zero frame");
    wait_cycle(release_cycle(2, offset) + SLOT * 200);
    check_no_errors("after the lane resets");
    report_figures(0);
  endtask

  // Reset a lane for 40 ns, ending just after it launches word 0 of a frame
  task automatic lane_reset(int lane, longint frame);
    real launch;
    longint event_number;
    int phase;
    while (sent_index[lane][history_slot(frame - 2)] != frame - 2)
      @(posedge rx_clk[lane]);
    launch = sent_time[lane][history_slot(frame - 2)] + 8.0 * lane_period;
    #(launch + 1.0 - 40.0 - $realtime);
    rst_rx_n[lane] = 0;
    event_number = slot_event(core_cycle, phase);
    flag_lane_reset(lane, event_number, phase, next_marker(event_number));
    #(40.0);
    rst_rx_n[lane] = 1;
    note($sformatf("lane %0d reset for 40 ns while event %0d was read, frame %0d follows", lane, event_number, frame));
  endtask

  // Hold a lane in reset while its BX-zero frame arrives, so that the frame is lost and the lane waits one more orbit
  task automatic lane_reset_across_marker(int lane, longint marker);
    real launch;
    longint event_number;
    int phase;
    while (sent_index[lane][history_slot(marker - 2)] != marker - 2)
      @(posedge rx_clk[lane]);
    launch = sent_time[lane][history_slot(marker - 2)] + 8.0 * lane_period;
    #(launch - 2.0 * lane_period - $realtime);
    rst_rx_n[lane] = 0;
    event_number = slot_event(core_cycle, phase);
    flag_lane_reset(lane, event_number, phase, marker + ORBIT);
    #(10.0 * lane_period);
    rst_rx_n[lane] = 1;
    note($sformatf("lane %0d held in reset while its frame %0d arrived", lane, marker));
  endtask

  // Lane reset sweep

  typedef struct {
    longint frame;
    longint launch_edge;
    real window_start;
    real window_end;
    real assert_time;
    longint first_edge;
    int gap;
    longint taken;
    bit clear;
  } sweep_plan_t;

  function automatic real lane_edge_time(int lane, longint edge_number);
    return lane_phase[lane] + real'(edge_number) * lane_period + wander(lane, edge_number);
  endfunction

  function automatic real core_edge_at(longint cycle);
    return core_phase + real'(cycle - 1) * core_period;
  endfunction

  // Core cycle in progress at a time, which is the number of core edges up to it
  function automatic longint core_cycle_at(real time_ns);
    return longint'($floor((time_ns - core_phase) / core_period)) + 1;
  endfunction

  function automatic longint lane_edge_after(int lane, real time_ns);
    longint edge_number;
    edge_number = longint'($floor((time_ns - lane_phase[lane]) / lane_period)) - 2;
    while (lane_edge_time(lane, edge_number) <= time_ns)
      edge_number++;
    return edge_number;
  endfunction

  function automatic real core_edge_distance(real time_ns);
    real earlier;
    real later;
    earlier = time_ns - core_edge_at(core_cycle_at(time_ns));
    later = core_edge_at(core_cycle_at(time_ns) + 1) - time_ns;
    return earlier < later ? earlier : later;
  endfunction

  function automatic real lane_edge_distance(int lane, real time_ns);
    real earlier;
    real later;
    later = lane_edge_time(lane, lane_edge_after(lane, time_ns)) - time_ns;
    earlier = time_ns - lane_edge_time(lane, lane_edge_after(lane, time_ns) - 1);
    return earlier < later ? earlier : later;
  endfunction

  // Place a 40 ns reset in one cycle of the write of frame marker - back
  // Positions 0 to 4 are the lane cycles from word 0 at the pins to the pair 1 write, and 5 to 8 the core cycles
  // of the pair 1 pointer's crossing: before the first synchronizer stage, in each stage and in the decode
  // register. The reset starts at least 0.15 ns from every clock edge and ends at least 0.5 ns from a lane edge,
  // so that the cycle that it hits does not depend on the simulator's ordering at an edge.
  function automatic sweep_plan_t plan_sweep(int lane, int position, longint marker, int back, longint known_frame);
    sweep_plan_t plan;
    real fractions[9] = '{0.3, 0.5, 0.7, 0.2, 0.4, 0.6, 0.8, 0.1, 0.9};
    longint cycle;
    longint next_frame;
    plan.frame = marker - back;
    plan.launch_edge = sent_edge[lane][history_slot(known_frame)] + 4 * (plan.frame - known_frame);
    if (position < 5) begin
      plan.window_start = lane_edge_time(lane, plan.launch_edge + position);
      plan.window_end = lane_edge_time(lane, plan.launch_edge + position + 1);
    end else begin
      cycle = core_cycle_at(lane_edge_time(lane, plan.launch_edge + 5)) + position - 5;
      plan.window_start = position == 5 ? lane_edge_time(lane, plan.launch_edge + 5) : core_edge_at(cycle);
      plan.window_end = core_edge_at(cycle + 1);
    end
    plan.assert_time = plan.window_start + 0.5 * (plan.window_end - plan.window_start);
    plan.clear = 0;
    foreach (fractions[index]) begin
      real candidate;
      candidate = plan.window_start + fractions[index] * (plan.window_end - plan.window_start);
      if (core_edge_distance(candidate) >= 0.15 && lane_edge_distance(lane, candidate) >= 0.15
          && lane_edge_distance(lane, candidate + 40.0) >= 0.5) begin
        plan.assert_time = candidate;
        plan.clear = 1;
        break;
      end
    end

    // Find the first frame that the lane must take: the word sent on the first lane edge after the reset may be
    // lost, so the frame after it counts
    plan.first_edge = lane_edge_after(lane, plan.assert_time + 40.0);
    next_frame = plan.frame + (plan.first_edge - plan.launch_edge + 3) / 4;
    plan.gap = int'(plan.launch_edge + 4 * (next_frame - plan.frame) - plan.first_edge);
    plan.taken = plan.gap == 0 ? next_frame + 1 : next_frame;
    return plan;
  endfunction

  function automatic string sweep_position(int position);
    case (position)
      0: return "word 0 at the pins";
      1: return "word 0 registered";
      2: return "pair 0 write pending";
      3: return "pair 0 written";
      4: return "pair 1 write pending";
      5: return "pair 1 written, before the first synchronizer stage";
      6: return "pair 1 pointer in the first synchronizer stage";
      7: return "pair 1 pointer in the second synchronizer stage";
      default: return "pair 1 pointer in the decode register";
    endcase
  endfunction

  // Reset a reading lane for 40 ns in one sweep position, with a comma on the first lane edge after the reset and
  // the BX-zero frame next, and expect the lane back in read on that frame with no error
  task automatic lane_reset_sweep_case(int lane, int position, longint marker);
    sweep_plan_t plan;
    longint known_frame;
    longint reset_event;
    int slot_phase;
    int failures_before;
    int earliest;
    int latest;
    logic [31:0] value;
    string name;
    name = $sformatf("lane %0d, %s", lane, sweep_position(position));
    failures_before = failures;
    known_frame = marker - 8;
    while (sent_index[lane][history_slot(known_frame)] != known_frame)
      @(posedge rx_clk[lane]);

    // Choose the frame that leaves the BX-zero frame as the first one after the lost word
    plan.taken = -1;
    for (int back = 2; back <= 6 && plan.taken != marker; back++)
      plan = plan_sweep(lane, position, marker, back, known_frame);
    if (plan.taken != marker) begin
      fail($sformatf("%s: no frame places the reset before BX-zero frame %0d", name, marker));
      return;
    end

    // Send a comma on the first lane edge after the reset, unless a frame starts there
    if (plan.gap != 0)
      spare_comma_edge[lane] = plan.first_edge;

    // Flag the lane from the event after the one in whose slot the reset starts, until the BX-zero frame
    reset_event = slot_event(core_cycle_at(plan.assert_time), slot_phase);
    flag_lane_reset(lane, reset_event, slot_phase, marker);
    if (!plan.clear)
      note($sformatf("%s: the window leaves no start clear of the clock edges, so the reset starts in its middle", name));

    #(plan.assert_time - $realtime);
    rst_rx_n[lane] = 0;
    #(40.0);
    rst_rx_n[lane] = 1;
    note($sformatf("%s: frame %0d, reset %0.2f ns into a %0.2f ns window, in slot cycle %0d of event %0d, comma %0d lane cycles before BX-zero frame %0d",
                   name, plan.frame, plan.assert_time - plan.window_start, plan.window_end - plan.window_start,
                   slot_phase, reset_event, plan.gap == 0 ? 4 : plan.gap, marker));

    // Check the lane back in read on the BX-zero frame, with no error counted
    wait_cycle(release_cycle(int'(marker / ORBIT), epochs[0].offset) + SLOT * 30);
    check_status(32'hF3, 32'hFF3, $sformatf("%s, after the release", name));
    host_read(ADDRESS_ARRIVAL + 15'(4 * lane), value);
    arrival_counts(lane, marker, earliest, latest);
    if (!value[31] || (int'(value[11:0]) != earliest && int'(value[11:0]) != latest))
      fail($sformatf("%s: ARRIVAL%0d is %08h, expected %0d or %0d", name, lane, value, earliest, latest));
    check_no_errors(name);
    note($sformatf("%s: %s", name, failures == failures_before ? "passed" : "FAILED"));
  endtask

  localparam int SWEEP_POSITIONS = 9;

  // Sweep a lane reset over one frame write and its pointer crossing, first on the earliest lane, then on the latest
  task automatic run_reset_lane_sweep();
    int lanes[2];
    longint marker;
    lanes = '{0, 0};
    for (int lane = 0; lane < 4; lane++) begin
      if (expected_arrival(lane) < expected_arrival(lanes[0]))
        lanes[0] = lane;
      if (expected_arrival(lane) > expected_arrival(lanes[1]))
        lanes[1] = lane;
    end
    // Plan bx_zero up to one orbit past the last case, whose BX-zero frame is in orbit 4 + 2 * SWEEP_POSITIONS - 1
    for (int orbit = bx_zero_cycles.size(); orbit <= 4 + 2 * SWEEP_POSITIONS; orbit++)
      bx_zero_cycles.push_back(bx_zero_cycles[0] + longint'(orbit) * ORBIT * SLOT);
    note($sformatf("lane reset sweep on lane %0d, then on lane %0d, the latest of the window", lanes[0], lanes[1]));
    marker = 4 * ORBIT;
    foreach (lanes[index])
      for (int position = 0; position < SWEEP_POSITIONS; position++) begin
        lane_reset_sweep_case(lanes[index], position, marker);
        marker += ORBIT;
      end
    wait_cycle(core_cycle + SLOT * 100);
    check_no_errors("after the lane reset sweep");
    report_figures(0);
  endtask

  // All resets together at their minimum lengths, from a random start state
  task automatic run_reset_all();
    int offset;
    int spread[4];
    int shift[4];
    longint asserted;
    logic [31:0] value;
    bit error;
    bit aborted;
    offset = 16;
    spread = '{5, 0, 12, 20};
    shift = '{0, 2, 1, 3};
    place_delays(offset, spread);
    preset_start(PRESET_WORDS, offset, PRESET_BX_ZERO, 2);
    wait_cycle(release_cycle(0, offset) + SLOT * 900);
    @(posedge hclk);
    #(1.0);
    asserted = core_cycle;
    cut_epoch(asserted, asserted + 2);
    note("every reset asserted together at its minimum length");
    model.reset_core();
    fork
      begin
        rst_core_n = 0;
        #(100.0);
        rst_core_n = 1;
      end
      begin
        rst_rx_n = 4'b0000;
        #(40.0);
        rst_rx_n = 4'b1111;
      end
      begin
        hresetn = 0;
        @(posedge hclk);
        hresetn <= #(HOST_DRIVE) 1;
        ahb_transfer(0, ADDRESS_ID, 32'h0, 3'd2, value, error, aborted, 1);
        if (!error)
          fail("access in the first host cycle after hresetn got OKAY while the core was still in reset");
      end
    join
    wait_core_ready();
    check_registers_reset("after every reset");
    read_back_tables();
    host_write(ADDRESS_FINE_GRAIN, 32'h0002_0150);
    for (int lane = 0; lane < 4; lane++)
      host_write(ADDRESS_OFFSET + 15'(4 * lane), 32'(offset + shift[lane]));
    host_write(ADDRESS_CTRL, 32'h0);
    note($sformatf("lanes released again at their own offsets %0d %0d %0d %0d", offset, offset + shift[1],
                   offset + shift[2], offset + shift[3]));
    open_epoch(release_cycle(1, offset), ORBIT, offset);
    epochs[$].shift = shift;
    epochs[$].first = 3;
    wait_cycle(release_cycle(1, offset) + SLOT * 40);
    check_status(32'hF3, 32'hFF3, "after realignment");
    wait_cycle(release_cycle(1, offset) + SLOT * 200);
    check_no_errors("after every reset");
    report_figures(0);
  endtask

  // Tests of the lane reset and seek rules of release 1.2
  // Each counts its cycles from its own start, so that it can also follow another test in one run after every
  // reset. Sign-off takes twelve runs at most, and the bench already has twelve.

  localparam int LATENCY_LIMIT = 21;
  localparam int BUFFER_ENTRIES = EB_DEPTH / 2;
  // Lane words between the earliest and the latest lane of the full buffer test, 9 BX
  localparam int SPREAD_WORDS = 36;

  int rewritten_words[$];

  // Host accesses of these tests, all made by one process
  // Sign-off's simulator copies a task into every place that calls it, so these tests queue their accesses for
  // one caller of host_access, which keeps the bench's build time.
  typedef struct {
    bit write;
    logic [14:0] address;
    logic [31:0] data;
  } access_t;

  access_t access_request;
  int accesses_asked = 0;
  int accesses_done = 0;

  initial begin : access_process
    logic [31:0] data;
    forever begin
      wait (accesses_asked != accesses_done);
      data = access_request.data;
      host_access(access_request.write, access_request.address, data);
      access_request.data = data;
      accesses_done++;
    end
  end

  task automatic register_access(bit write, logic [14:0] address, inout logic [31:0] data);
    access_request.write = write;
    access_request.address = address;
    access_request.data = data;
    accesses_asked++;
    wait (accesses_done == accesses_asked);
    data = access_request.data;
  endtask

  task automatic register_write(logic [14:0] address, logic [31:0] value);
    logic [31:0] data;
    data = value;
    register_access(1, address, data);
  endtask

  task automatic register_read(input logic [14:0] address, output logic [31:0] value);
    logic [31:0] data;
    data = '0;
    register_access(0, address, data);
    value = data;
  endtask

  task automatic write_offsets(int offset);
    for (int lane = 0; lane < 4; lane++)
      register_write(ADDRESS_OFFSET + 15'(4 * lane), 32'(offset));
  endtask

  // Check that every error counter and BXZ_ERRORS read 0
  task automatic check_counters_zero(string when);
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++)
      for (int kind = 0; kind < 3; kind++) begin
        register_read(ADDRESS_PARITY_ERRORS + 15'(16 * lane + 4 * kind), value);
        if (value != 0)
          fail($sformatf("%s: %s_ERRORS%0d is %0d, expected 0", when, kind == 0 ? "PARITY" : kind == 1 ? "BXNUM" : "ALIGN",
                         lane, value));
      end
    register_read(ADDRESS_BXZ_ERRORS, value);
    if (value != 0)
      fail($sformatf("%s: BXZ_ERRORS is %08h, expected 0", when, value));
  endtask

  function automatic void clear_latency();
    worst_latency = 0.0;
    best_latency = 1.0e9;
  endfunction

  // Return the block and the bench to their state at power-up
  task automatic restart_bench();
    @(posedge clk_core);
    #(2.0);
    cut_epoch(core_cycle, core_cycle + 2);
    rst_core_n = 0;
    hresetn = 0;
    rst_rx_n = 4'b0000;
    model.reset_core();
    note("every reset asserted for the next test, and the bench cleared");
    #(150.0);
    epochs.delete();
    bx_zero_cycles.delete();
    skipped_bx_zero.delete();
    for (int lane = 0; lane < 4; lane++) begin
      flag_spans[lane].delete();
      lane_faults[lane].delete();
      lane_fault_length[lane].delete();
      spare_comma_edge[lane] = -1;
      for (int slot = 0; slot < HISTORY; slot++)
        sent_index[lane][slot] = -1;
    end
    for (int stream = 0; stream < 4; stream++) begin
      stream_event_number[stream] = -1;
      stream_starts[stream] = 0;
    end
    cancelled = 0;
    events_checked = 0;
    words_checked = 0;
    words_lost = 0;
    words_extra = 0;
    words_wrong = 0;
    first_start_cycle = -1;
    last_start_cycle = 0;
    starts_seen = 0;
    lane_clock_stopped = '0;
    lanes_held = '0;
    clear_latency();
  endtask

  // Core cycle in which pair 1 of a lane's frame becomes readable, the one whose BX count ARRIVAL takes first
  // The frame may still be due, since a lane without faults sends one frame every four edges.
  function automatic longint readable_cycle(int lane, longint frame);
    longint known;
    longint edge_number;
    known = lane_frame[lane];
    for (int step = 0; step < 4 && sent_index[lane][history_slot(known)] != known; step++)
      known--;
    if (sent_index[lane][history_slot(known)] != known) begin
      fail($sformatf("lane %0d has sent no frame near %0d", lane, lane_frame[lane]));
      return 0;
    end
    edge_number = sent_edge[lane][history_slot(known)] + 4 * (frame - known) + 5;
    return core_cycle_at(lane_edge_time(lane, edge_number)) + 2;
  endfunction

  // BX from a time to the start of the cycle in which a lane's frame becomes readable
  function automatic real readable_distance(int lane, longint frame, real from_time);
    return (core_edge_at(readable_cycle(lane, frame)) - from_time) / (SLOT * core_period);
  endfunction

  // Write a register so that the access completes on the bus near a target time
  // The latency comes from a write of FINE_GRAIN with its own value just before, started after an hclk edge as
  // the timed write is. That write does not resynchronize.
  task automatic write_completing_near(logic [14:0] address, logic [31:0] value, real target, output real completed);
    real started;
    real latency;
    @(posedge hclk);
    started = $realtime;
    register_write(ADDRESS_FINE_GRAIN, model.fine_grain);
    latency = $realtime - started;
    if ($realtime + host_period + latency > target)
      fail($sformatf("write to %04h cannot complete by %0.1f ns", address, target));
    do
      @(posedge hclk);
    while ($realtime + latency < target - host_period / 2.0);
    register_write(address, value);
    completed = $realtime;
  endtask

  // Give each lane's distance from a completed write to its next BX-zero frame, within a range
  task automatic check_distances(bit [3:0] lanes, longint marker, real completed, real least, real most, string what);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        real distance;
        distance = readable_distance(lane, marker, completed);
        text = {text, $sformatf(" %0.1f", distance)};
        if (distance < least || distance > most)
          fail($sformatf("%s completed %0.1f BX before frame %0d of lane %0d, outside %0.0f to %0.0f BX", what,
                         distance, marker, lane, least, most));
      end
    note($sformatf("%s completed, BX-zero frame %0d readable%s BX later on lanes %b", what, marker, text, lanes));
  endtask

  // Check that every lane has held a BX-zero frame long enough to fill its buffer
  task automatic check_buffers_full(longint marker, string when);
    for (int lane = 0; lane < 4; lane++)
      if (core_cycle < readable_cycle(lane, marker) + SLOT * (BUFFER_ENTRIES / 2 + 2))
        fail($sformatf("%s: lane %0d's buffer cannot be full yet", when, lane));
    report_status(32'hF01, 32'hFF3, when);
  endtask

  // Read STATUS, report it and check it
  task automatic report_status(logic [31:0] expected, logic [31:0] known, string when);
    logic [31:0] value;
    register_read(ADDRESS_STATUS, value);
    note($sformatf("%s: STATUS %03h, expected %03h in bits %03h", when, value, expected, known));
    if (((value ^ expected) & known) != 0)
      fail($sformatf("%s: STATUS is %08h, expected %08h in bits %08h", when, value, expected, known));
  endtask

  // Poll ARRIVAL of some lanes until each is valid, as software does
  task automatic poll_arrivals(bit [3:0] lanes, output int arrival[4], input longint limit_cycles);
    bit [3:0] seen;
    longint start;
    logic [31:0] value;
    seen = ~lanes;
    start = core_cycle;
    foreach (arrival[lane])
      arrival[lane] = -1;
    while (seen != 4'hF && core_cycle - start < limit_cycles)
      for (int lane = 0; lane < 4; lane++)
        if (!seen[lane]) begin
          register_read(ADDRESS_ARRIVAL + 15'(4 * lane), value);
          if (value[31]) begin
            seen[lane] = 1;
            arrival[lane] = int'(value[11:0]);
          end
        end
    if (seen != 4'hF)
      fail($sformatf("ARRIVAL not valid on lanes %b after %0d core cycles", ~seen, limit_cycles));
    note($sformatf("ARRIVAL %0d %0d %0d %0d, -1 where not read", arrival[0], arrival[1], arrival[2], arrival[3]));
  endtask

  // ARRIVAL exact on the lanes that read, and invalid on the lanes held in reset
  task automatic check_lane_arrivals(bit [3:0] lanes, longint marker, string when);
    logic [31:0] value;
    int earliest;
    int latest;
    for (int lane = 0; lane < 4; lane++) begin
      register_read(ADDRESS_ARRIVAL + 15'(4 * lane), value);
      if (!lanes[lane]) begin
        if (value[31])
          fail($sformatf("%s: ARRIVAL%0d is %08h with lane %0d in reset", when, lane, value, lane));
        continue;
      end
      arrival_counts(lane, marker, earliest, latest);
      if (!value[31] || (int'(value[11:0]) != earliest && int'(value[11:0]) != latest))
        fail($sformatf("%s: ARRIVAL%0d is %0d with valid %0b, expected %0d or %0d", when, lane, value[11:0], value[31],
                       earliest, latest));
    end
  endtask

  function automatic int largest_arrival(int arrival[4]);
    int largest;
    largest = 0;
    foreach (arrival[lane])
      if (arrival[lane] > largest)
        largest = arrival[lane];
    return largest;
  endfunction

  // Clear every error counter by writing it
  task automatic clear_counters();
    for (int lane = 0; lane < 4; lane++) begin
      register_write(ADDRESS_PARITY_ERRORS + 15'(16 * lane), 32'hFFFF_FFFF);
      register_write(ADDRESS_BXNUM_ERRORS + 15'(16 * lane), 32'hFFFF_FFFF);
      register_write(ADDRESS_ALIGN_ERRORS + 15'(16 * lane), 32'hFFFF_FFFF);
    end
    register_write(ADDRESS_BXZ_ERRORS, 32'hFFFF_FFFF);
  endtask

  task automatic check_latency(string when);
    if (worst_latency == 0.0) begin
      fail($sformatf("%s: no event latency measured", when));
      return;
    end
    note($sformatf("%s: latency %0.2f to %0.2f core cycles, limit %0d", when, best_latency, worst_latency,
                   LATENCY_LIMIT));
    if (worst_latency > real'(LATENCY_LIMIT))
      fail($sformatf("%s: latency %0.2f core cycles, over %0d", when, worst_latency, LATENCY_LIMIT));
  endtask

  // Rewrite a few loaded words of some tables with new contents
  task automatic rewrite_tables(bit [7:0] tables, int words);
    rewritten_words.delete();
    for (int table_index = 0; table_index < TABLES; table_index++)
      if (tables[table_index])
        for (int index = 2; index < 2 + words; index++) begin
          int address;
          logic [31:0] word;
          address = loaded_addresses[table_index][index];
          do
            word = {2'($urandom), draw_energy(), draw_energy(), draw_energy()};
          while (word[29:0] == model.tables[table_index][address][29:0]);
          register_write(table_address(table_index, address), word);
          rewritten_words.push_back(table_index * TABLE_WORDS + address);
        end
    note($sformatf("%0d table words rewritten", rewritten_words.size()));
  endtask

  // Count the lookups of each rewritten word by the frames of an event range
  task automatic check_rewritten_used(longint from_frame, longint to_frame, string when);
    string text;
    text = "";
    foreach (rewritten_words[index]) begin
      int table_index;
      int address;
      int uses;
      table_index = rewritten_words[index] / TABLE_WORDS;
      address = rewritten_words[index] % TABLE_WORDS;
      uses = 0;
      for (longint frame = from_frame; frame < to_frame; frame++)
        if (sent_index[table_index / 2][history_slot(frame)] == frame)
          for (int ring = 0; ring < RINGS; ring++)
            if (frame_primitive(sent_frame[table_index / 2][history_slot(frame)], 2 * ring + table_index % 2)
                == 9'(address))
              uses++;
      text = {text, $sformatf(" %0d", uses)};
      if (uses == 0)
        fail($sformatf("%s: word %0d of table %0d was not looked up", when, address, table_index));
    end
    note($sformatf("%s: lookups of the rewritten words%s", when, text));
  endtask

  // Lane 2 held in its own reset with its clock stopped from power-up, and the block brought up on the other
  // three by the programming sequence of the integration notes
  task automatic run_lane_held();
    int spread[4];
    int arrival[4];
    int offset;
    int events;
    longint first_bx_zero;
    longint release_at;
    logic [31:0] value;
    real completed;
    events = 400;
    lane_clock_stopped[2] = 1;
    lanes_held = 4'b0100;
    spread = '{8, 20, 0, 0};
    place_delays(60, spread);
    first_bx_zero = core_cycle + PRESET_BX_ZERO;

    // Shift the lanes until the latest one becomes readable in slot cycle 0, which waits longest for release
    for (int shift = 0; shift < 4 && arrival_slot(3, lane_delay_words[3], first_bx_zero + 1) != 0; shift++)
      foreach (lane_delay_words[lane])
        lane_delay_words[lane]++;
    bring_up(first_bx_zero, 3);
    note("lane 2 in reset with its clock stopped since power-up; step 1, the tables");
    load_tables(PRESET_WORDS);
    register_write(ADDRESS_FINE_GRAIN, {13'b0, 3'(code_limit), 6'b0, 10'($urandom % 64)});
    if (core_cycle > first_bx_zero - 50)
      fail($sformatf("the tables took until cycle %0d, past bx_zero in cycle %0d", core_cycle, first_bx_zero));

    note("step 2, bx_zero, then OFFSET0 once STATUS shows valid BX timing");
    do
      register_read(ADDRESS_STATUS, value);
    while (!value[0] && core_cycle < first_bx_zero + 200);
    if (!value[0])
      fail("STATUS shows no valid BX timing after bx_zero");
    register_write(ADDRESS_OFFSET, 32'h0);
    completed = $realtime;
    check_distances(4'b1011, 0, completed, 3.0, real'(ORBIT), "OFFSET0 write");

    note("step 3, ARRIVAL valid on lanes 0, 1 and 3, and not on lane 2");
    poll_arrivals(4'b1011, arrival, SLOT * 200);
    check_lane_arrivals(4'b1011, 0, "with lane 2 held");
    report_status(32'hB01, 32'hFF3, "with lanes 0, 1 and 3 holding and HOLD set");

    note("step 4, every OFFSET at the largest arrival plus 1");
    offset = (largest_arrival(arrival) + 1) % ORBIT;
    write_offsets(offset);

    note("step 5, HOLD cleared");
    register_write(ADDRESS_CTRL, 32'h0);
    release_at = release_cycle(1, offset);
    open_epoch(release_at, ORBIT, offset);
    note($sformatf("offsets %0d, release expected in cycle %0d", offset, release_at));

    note("step 6, error counters cleared");
    clear_counters();
    wait_cycle(release_at + SLOT * 40);
    report_status(32'h0B3, 32'hFF3, "running with lane 2 held");
    check_lane_arrivals(4'b1011, ORBIT, "running with lane 2 held");
    wait_cycle(release_at + SLOT * events);
    check_counters_zero("with lane 2 held");
    check_latency("with lane 2 held");
    if (events_checked < events - 10)
      fail($sformatf("only %0d events were checked", events_checked));
    note("lane 2's six towers checked for the link error and the other six against the model");
    report_figures(0);
  endtask

  // All four lanes run, then lane 3 loses its clock and stays in reset across a table change under HOLD
  task automatic run_lane_dropped();
    int spread[4];
    int offset;
    int phase;
    longint event_number;
    longint release_at;
    offset = 18;
    spread = '{12, 0, 20, 6};
    place_delays(offset, spread);
    preset_start(PRESET_WORDS, offset, core_cycle + PRESET_BX_ZERO, 3);
    wait_cycle(release_cycle(0, offset) + SLOT * 200);
    report_status(32'hF3, 32'hFF3, "with every lane running");

    // Stop the clock just after an edge and assert the reset with it, so that no frame goes missing first
    @(posedge rx_clk[3]);
    #(lane_period / 4.0);
    lane_clock_stopped[3] = 1;
    rst_rx_n[3] = 0;
    event_number = slot_event(core_cycle, phase);
    flag_lane_reset(3, event_number, phase, NEVER);
    note($sformatf("lane 3's clock stopped and rst_rx3_n held low while event %0d was read", event_number));
    wait_cycle(core_cycle + SLOT * 200);
    report_status(32'h073, 32'hFF3, "with lane 3 held");
    check_counters_zero("with lane 3 held");

    note("HOLD set, table words rewritten, HOLD cleared");
    cut_epoch(core_cycle, NEVER);
    register_write(ADDRESS_CTRL, 32'h1);
    epochs[$].cut_to = core_cycle + 3;
    wait_cycle(core_cycle + 30);
    report_status(32'h001, 32'h0F3, "with HOLD set and lane 3 held");
    rewrite_tables(8'b0011_0011, 2);
    register_write(ADDRESS_CTRL, 32'h0);
    if (core_cycle > bx_zero_cycles[1] - 300)
      fail("HOLD cleared too close to the next BX-zero frames");
    release_at = release_cycle(1, offset);
    open_epoch(release_at, ORBIT, offset);
    note($sformatf("release expected in cycle %0d", release_at));
    wait_cycle(release_at + SLOT * 40);
    report_status(32'h073, 32'hFF3, "running again with lane 3 held");
    check_lane_arrivals(4'b0111, ORBIT, "running again with lane 3 held");
    wait_cycle(release_at + SLOT * 300);
    check_counters_zero("after the table change with lane 3 held");
    check_rewritten_used(ORBIT, ORBIT + 290, "after the table change");
    note("lane 3's six towers checked for the link error and the other six against the new tables");
    report_figures(0);
  endtask

  // Full buffers at a resynchronization: the OFFSET0 write of the programming sequence with every lane holding
  // under HOLD, then two rounds of HOLD set, a table change and HOLD cleared, each write shortly before the next
  // BX-zero frames
  task automatic run_full_buffers();
    int spread[4];
    int arrival[4];
    int offset;
    int earliest_lane;
    int latest_lane;
    longint first_bx_zero;
    longint release_at;
    real completed;
    real target;
    logic [31:0] value;
    earliest_lane = 2;
    latest_lane = 1;
    spread = '{18, 0, SPREAD_WORDS, 9};
    place_delays(30, spread);
    first_bx_zero = core_cycle + 400;
    for (int shift = 0; shift < 4 && arrival_slot(latest_lane, lane_delay_words[latest_lane], first_bx_zero + 1) != 0;
         shift++)
      foreach (lane_delay_words[lane])
        lane_delay_words[lane]++;
    bring_up(first_bx_zero, 8);

    note("step 1, the tables, with HOLD set from reset and bx_zero during the load");
    load_tables(PRESET_WORDS);
    register_write(ADDRESS_FINE_GRAIN, {13'b0, 3'(code_limit), 6'b0, 10'($urandom % 64)});
    if (core_cycle < first_bx_zero)
      fail($sformatf("the tables were loaded by cycle %0d, before bx_zero in cycle %0d", core_cycle, first_bx_zero));
    register_read(ADDRESS_STATUS, value);
    if (!value[0])
      fail("STATUS shows no valid BX timing after bx_zero");
    check_buffers_full(0, "every lane holding its first BX-zero frame");
    check_lane_arrivals(4'hF, 0, "every lane holding its first BX-zero frame");

    note("step 2, OFFSET0 written 10 to 19 BX before the next BX-zero frames");
    target = core_edge_at(readable_cycle(earliest_lane, ORBIT)) - 10.0 * SLOT * core_period;
    write_completing_near(ADDRESS_OFFSET, 32'h0, target, completed);
    check_distances(4'hF, ORBIT, completed, 9.0, 20.0, "OFFSET0 write");

    note("step 3, ARRIVAL of the frames that followed the write");
    poll_arrivals(4'hF, arrival, SLOT * 200);
    check_lane_arrivals(4'hF, ORBIT, "after OFFSET0 was written with full buffers");

    note("steps 4 and 5, every OFFSET at the largest arrival plus 1, HOLD cleared");
    offset = (largest_arrival(arrival) + 1) % ORBIT;
    write_offsets(offset);
    register_write(ADDRESS_CTRL, 32'h0);
    release_at = release_cycle(2, offset);
    open_epoch(release_at, 2 * ORBIT, offset);
    clear_latency();
    note($sformatf("offsets %0d, release expected in cycle %0d", offset, release_at));
    wait_cycle(release_at + SLOT * 40);
    report_status(32'hF3, 32'hFF3, "after the release that followed the OFFSET0 write");
    check_lane_arrivals(4'hF, 2 * ORBIT, "after the release that followed the OFFSET0 write");
    wait_cycle(release_at + SLOT * 200);
    check_latency("after the OFFSET0 write with full buffers");
    check_counters_zero("after the OFFSET0 write with full buffers");

    // Clear HOLD first with the earliest lane's frame 10 BX away, then with the latest lane's 27 BX away
    // Every OFFSET is written again under HOLD from the ARRIVAL values of the running block, which came from
    // buffers that were not full, so that the release of each round rests on no ARRIVAL before it.
    for (int round = 0; round < 2; round++) begin
      int orbit;
      orbit = 2 + 2 * round;
      note($sformatf("round %0d: ARRIVAL read while running, then HOLD set", round + 1));
      poll_arrivals(4'hF, arrival, SLOT * 50);
      offset = (largest_arrival(arrival) + 1) % ORBIT;
      cut_epoch(core_cycle, NEVER);
      register_write(ADDRESS_CTRL, 32'h1);
      epochs[$].cut_to = core_cycle + 3;
      rewrite_tables(8'hFF, 1);
      write_offsets(offset);
      note($sformatf("offsets %0d written with HOLD set", offset));
      for (int lane = 0; lane < 4; lane++)
        wait_cycle(readable_cycle(lane, longint'(orbit + 1) * ORBIT) + SLOT * (BUFFER_ENTRIES / 2 + 4));
      check_buffers_full(longint'(orbit + 1) * ORBIT, "every lane holding with HOLD set");
      check_lane_arrivals(4'hF, longint'(orbit + 1) * ORBIT, "every lane holding with HOLD set");
      if (round == 0)
        target = core_edge_at(readable_cycle(earliest_lane, longint'(orbit + 2) * ORBIT)) - 10.0 * SLOT * core_period;
      else
        target = core_edge_at(readable_cycle(latest_lane, longint'(orbit + 2) * ORBIT)) - 27.0 * SLOT * core_period;
      write_completing_near(ADDRESS_CTRL, 32'h0, target, completed);
      check_distances(4'hF, longint'(orbit + 2) * ORBIT, completed, 9.0, 28.0, "HOLD clear");
      release_at = release_cycle(orbit + 2, offset);
      open_epoch(release_at, longint'(orbit + 2) * ORBIT, offset);
      clear_latency();
      wait_cycle(release_at + SLOT * 40);
      report_status(32'hF3, 32'hFF3, "after the release that followed the HOLD clear");
      check_lane_arrivals(4'hF, longint'(orbit + 2) * ORBIT, "after the release that followed the HOLD clear");
      wait_cycle(release_at + SLOT * 200);
      check_latency($sformatf("after HOLD cleared with full buffers, round %0d", round + 1));
      check_counters_zero($sformatf("after HOLD cleared with full buffers, round %0d", round + 1));
    end
    report_figures(0);
  endtask

  // Give each run with traffic its own fine-grain code limit, so that every limit is met
  task automatic run_test();
    string rule_tests[$];
    string following;
    case (test_name)
      "errors": code_limit = 1;
      "bx_zero": code_limit = 2;
      "window": code_limit = 3;
      "wrap": code_limit = 0;
      "streams": code_limit = 4;
      "reset_core": code_limit = 5;
      "reset_lane": code_limit = 6;
      default: code_limit = 7;
    endcase
    case (test_name)
      "workload": run_workload();
      "tables": run_tables();
      "errors": run_errors();
      "bx_zero": run_bx_zero();
      "window": run_window();
      "overflow": run_overflow();
      "streams": run_streams();
      "wrap": run_wrap();
      "reset_host": run_reset_host();
      "reset_core": run_reset_core();
      "reset_lane": begin
        run_reset_lane();
        run_reset_lane_sweep();
      end
      "reset_all": run_reset_all();
      "lane_held", "lane_dropped", "full_buffers": rule_tests.push_back(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Take a test of release 1.2's rules to follow, which starts from every reset
    if ($value$plusargs("then=%s", following)) begin
      if (following inside {"lane_held", "lane_dropped", "full_buffers"})
        rule_tests.push_back(following);
      else
        fail($sformatf("test %s cannot follow another", following));
    end
    foreach (rule_tests[index]) begin
      if (index > 0 || rule_tests[0] != test_name) begin
        note($sformatf("%s follows, after %0d errors in the run", rule_tests[index], failures));
        run_label = {run_label, " then ", rule_tests[index]};
        restart_bench();
        test_name = rule_tests[index];
      end
      run_rule_test(rule_tests[index]);
    end
  endtask

  // Run a test of release 1.2's rules, from this one place, so that the simulator builds it once
  task automatic run_rule_test(string name);
    int errors_before;
    errors_before = failures;
    case (name)
      "lane_held": run_lane_held();
      "lane_dropped": run_lane_dropped();
      "full_buffers": run_full_buffers();
      default: ;
    endcase
    note($sformatf("done with %0d errors", failures - errors_before));
  endtask

  // Watchdog
  // The lane reset run waits one orbit for each case of its sweep, so it gets longer.
  initial begin
    real limit;
    #(1.0);
    limit = test_name == "reset_lane" ? 3_000_000.0 : 2_000_000.0;
    #(limit - 1.0);
    fail($sformatf("watchdog: the run did not end in %0.0f ms of simulated time", limit / 1.0e6));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  initial begin
    $timeformat(-9, 0, " ns", 0);
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    foreach (stream_event_number[stream])
      stream_event_number[stream] = -1;
    foreach (sent_index[lane, slot])
      sent_index[lane][slot] = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    run_label = test_name;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.3167;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[index])
        seed = seed * 31 + int'(test_name[index]);
    end
    void'($urandom(seed));
    lane_period = core_period * 3.0 / 4.0;
    host_period = 20.0;
    core_phase = 1.0 + real'($urandom % 1000) / 1000.0 * core_period;
    host_phase = 1.0 + real'($urandom % 1000) / 1000.0 * host_period;
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase[lane] = 1.0 + real'($urandom % 1000) / 1000.0 * lane_period;
      wander_amplitude[lane] = 0.2 + real'($urandom % 600) / 1000.0;
      wander_edges[lane] = 2000 + int'($urandom % 3000);
    end
    model = new();
    note($sformatf("core %0.4f ns, lanes %0.5f ns, host %0.1f ns", core_period, lane_period, host_period));
    run_test();
    repeat (30) @(posedge clk_core);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", run_label, failures);
    end
    $finish;
  end

endmodule
