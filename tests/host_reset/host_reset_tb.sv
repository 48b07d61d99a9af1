// Host side core reset bench

`timescale 1ns / 10fs

module host_reset_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real CORE_PERIOD = 8.3167;
  localparam real HCLK_PHASE = 3.71;
  localparam real CORE_PHASE = 1.23456;
  localparam real PATH_SPREAD = 0.4;
  localparam real DRIVE_DELAY = 1.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int  READY_EDGE = 4;

  // Wait-state limits
  // A register access answered OKAY takes 6 wait states and a table read 7. The first cycle of
  // an ERROR adds one, whether the core or a core reset gives it.
  localparam int  REGISTER_WAIT_LIMIT = 7;
  localparam int  TABLE_WAIT_LIMIT = 8;
  localparam int  HANG_LIMIT = 24;
  localparam int  RANDOM_FALLS = 32;
  localparam int  PRINT_LIMIT = 60;

  // Leads of the fall ahead of an hclk edge, in ns
  localparam real REQUEST_LEADS [5] = '{0.1, 0.3, 0.5, 1.0, 5.0};
  localparam real WAIT_LEADS [3] = '{0.1, 0.3, 5.0};
  localparam real WRITE_LEADS [2] = '{0.3, 5.0};
  localparam real ACK_LEADS [4] = '{0.1, 0.3, 1.0, 5.0};

  localparam logic [31:0] ID_VALUE = 32'h5450_5002;
  localparam logic [31:0] FINE_GRAIN_RESET = 32'h0000_03FF;
  localparam logic [31:0] FINE_GRAIN_MASK = 32'h0007_03FF;
  localparam logic [14:0] ADDRESS_ID = 15'h0000;
  localparam logic [14:0] ADDRESS_FINE_GRAIN = 15'h0008;
  localparam logic [14:0] ADDRESS_UNMAPPED = 15'h00FC;
  localparam logic [14:0] ADDRESS_TABLE = 15'h4000;

  // Host states of reg_bridge, as it encodes them
  localparam logic [1:0] HOST_WAIT = 2'd1;
  localparam logic [1:0] HOST_REQUEST = 2'd2;

  typedef enum int {
    PHASE_WAIT,
    PHASE_REQUEST,
    PHASE_ACK,
    PHASE_RANDOM
  } phase_t;

  // Host side
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [14:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        bridge_start;
  logic        bridge_write;
  logic [12:0] bridge_addr;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        bridge_done_late;
  logic        bridge_error_late;
  logic        host_core_ready;

  // Core side
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         core_rst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         hold;
  logic         reg_enable;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic [7:0]   table_enable;
  logic         table_write;
  logic [8:0]   table_addr;
  logic [31:0]  table_wdata;
  logic [255:0] table_data;

  // Results and bookkeeping
  int     failures = 0;
  int     case_failures = 0;
  int     cases_passed = 0;
  int     cases_failed = 0;
  string  case_name = "power-up";
  bit     monitor_on = 1'b0;
  bit     host_watch = 1'b0;
  bit     core_watch = 1'b0;
  int     core_writes = 0;
  real    accept_time;
  real    fall_time;
  real    first_edge_after_fall;
  event   accepted;

  // Clocks at unrelated phases
  // The phases keep every clk_core edge off the steps on which hclk edges fall, so that no two
  // edges meet in one time step.
  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // Synchronize the core reset, as the top does
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sync_cell u_sync_host_core (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (host_core_ready)
  );

  // Delay done and error into the response flops
  // The netlist's paths from the core reset to the bridge's state flops and to the slave's
  // response flops differ in length, so the response flops see a change 0.4 ns later. The
  // delay is a transport delay, so that no short pulse is swallowed.
  always @(bridge_done) begin
    bridge_done_late <= #(PATH_SPREAD) bridge_done;
  end

  always @(bridge_error) begin
    bridge_error_late <= #(PATH_SPREAD) bridge_error;
  end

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
    .bridge_done   (bridge_done_late),
    .bridge_error  (bridge_error_late),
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
    .table_data   (table_data)
  );

  // Core registers: ID, CTRL and FINE_GRAIN
  logic [31:0] fine_grain;

  always_comb begin
    reg_rdata = 32'd0;
    reg_error = 1'b0;
    case (reg_addr)
      12'h000: begin
        reg_rdata = ID_VALUE;
        reg_error = reg_write;
      end
      12'h001: reg_rdata = {31'd0, hold};
      12'h002: reg_rdata = fine_grain;
      default: reg_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold <= 1'b1;
      fine_grain <= FINE_GRAIN_RESET;
    end else if (reg_enable && reg_write && !reg_error) begin
      if (reg_addr == 12'h001) begin
        hold <= reg_wdata[0];
      end
      if (reg_addr == 12'h002) begin
        fine_grain <= reg_wdata & FINE_GRAIN_MASK;
      end
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n === 1'b1 && reg_enable && reg_write && !reg_error) begin
      core_writes++;
    end
  end

  // Calibration tables: an SRAM cycle and the data register at its pins
  logic [31:0] table_memory [8][512];
  logic [31:0] table_sram [8];
  logic [31:0] table_register [8];

  always @(posedge clk_core) begin
    for (int index = 0; index < 8; index++) begin
      table_register[index] <= table_sram[index];
      if (table_enable[index]) begin
        if (table_write) begin
          table_memory[index][table_addr] <= table_wdata;
        end else begin
          table_sram[index] <= table_memory[index][table_addr];
        end
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_table
    assign table_data[32 * index +: 32] = table_register[index];
  end

  task automatic fail(string text);
    failures++;
    case_failures++;
    if (failures <= PRINT_LIMIT) begin
      $error("%0.3f ns, case %s: %s", $realtime, case_name, text);
    end
  endtask

  // Bus rules on every edge
  // The ERROR response takes two cycles, ahb_hresp is 1 only in them, and ahb_hrdata is 0 except
  // in the cycle that completes an OKAY read.
  bit data_phase = 1'b0;
  bit data_read = 1'b0;
  bit last_ready = 1'b1;
  bit last_response = 1'b0;

  always @(posedge hclk) begin
    if (monitor_on && hresetn === 1'b1) begin
      bit completing;
      completing = data_phase && ahb_hreadyout === 1'b1;
      if (ahb_hrdata !== 32'd0 && !(completing && data_read && ahb_hresp === 1'b0)) begin
        fail($sformatf("ahb_hrdata is %h outside the cycle that completes an OKAY read", ahb_hrdata));
      end
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(last_response && !last_ready)) begin
        fail("an ERROR response ends without its first cycle");
      end
      if (last_response && !last_ready && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
        fail("the first cycle of an ERROR response is not followed by its second");
      end
      if (ahb_hreadyout !== 1'b1 && !data_phase) begin
        fail("ahb_hreadyout is low with no transfer in its data phase");
      end
      if (completing) begin
        data_phase = 1'b0;
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hreadyout === 1'b1) begin
        data_phase = 1'b1;
        data_read = !ahb_hwrite;
      end
      last_ready = ahb_hreadyout;
      last_response = ahb_hresp;
    end else begin
      data_phase = 1'b0;
      last_ready = 1'b1;
      last_response = 1'b0;
    end
  end

  // Stale request watch
  // From the end of the transfer that a core reset met, the bridge's request must stay low, and
  // from the fall the core side must not see a request, until the next access is accepted.
  always @(posedge hclk) begin
    if (host_watch && u_bridge.request !== 1'b0) begin
      fail("reg_bridge raises its request again before the next access");
      host_watch = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (core_watch && u_bridge.request_seen !== 1'b0) begin
      fail("the core side sees a request from before its reset");
      core_watch = 1'b0;
    end
  end

  // One transfer
  // Drive the address phase after the next edge and wait for the data phase to end. A transfer
  // whose data phase outlasts HANG_LIMIT edges is left unfinished.
  task automatic transfer(input logic write, input logic [14:0] address, input logic [31:0] data,
                          output logic response, output logic [31:0] read_data, output int waits,
                          output bit finished, output real end_time);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do begin
      @(posedge hclk);
    end while (ahb_hreadyout !== 1'b1);
    accept_time = $realtime;
    host_watch = 1'b0;
    core_watch = 1'b0;
    ->accepted;
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    finished = 1'b0;
    while (waits < HANG_LIMIT) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        finished = 1'b1;
        break;
      end
      waits++;
    end
    response = ahb_hresp;
    read_data = ahb_hrdata;
    end_time = $realtime;
    #(DRIVE_DELAY);
    ahb_hwdata = '0;
  endtask

  function automatic string response_text(logic response, logic [31:0] read_data, logic write);
    if (response !== 1'b0) begin
      return "ERROR";
    end
    return write ? "OKAY" : $sformatf("OKAY %h", read_data);
  endfunction

  // Access without a core reset, with its expected outcome
  task automatic plain_access(logic write, logic [14:0] address, logic [31:0] data, logic expected_response,
                              logic [31:0] expected_data, int wait_limit);
    logic response;
    logic [31:0] read_data;
    int waits;
    bit finished;
    real end_time;
    transfer(write, address, data, response, read_data, waits, finished, end_time);
    if (!finished) begin
      fail($sformatf("%s of %h not finished after %0d wait states", write ? "write" : "read", address, waits));
      free_bus();
      return;
    end
    if (response !== expected_response || (!write && response === 1'b0 && read_data !== expected_data)) begin
      fail($sformatf("%s of %h gets %s, expected %s", write ? "write" : "read", address,
                     response_text(response, read_data, write), response_text(expected_response, expected_data, write)));
    end
    if (waits > wait_limit) begin
      fail($sformatf("%s of %h takes %0d wait states, more than %0d", write ? "write" : "read", address, waits,
                     wait_limit));
    end
    $display("host_reset_tb:   %s of %h: %s after %0d wait states", write ? "write" : "read", address,
             response_text(response, read_data, write), waits);
  endtask

  // Free a bus that the slave holds
  task automatic free_bus();
    $display("host_reset_tb:   hresetn frees the bus");
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    hresetn = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);
  endtask

  // Wait for the bridge's state and place the fall ahead of the next hclk edge
  task automatic place_fall(phase_t phase, real lead, real delay);
    real edge_time;
    int  edges;
    bit  found;
    if (phase == PHASE_RANDOM) begin
      @(accepted);
      #(delay);
      return;
    end
    found = 1'b0;
    for (edges = 0; edges < 20 && !found; edges++) begin
      @(posedge hclk);
      edge_time = $realtime;
      #0.05;
      case (phase)
        PHASE_WAIT:    found = u_bridge.host_state == HOST_WAIT;
        PHASE_REQUEST: found = u_bridge.host_state == HOST_REQUEST;
        default:       found = u_bridge.ack_seen === 1'b1;
      endcase
    end
    if (!found) begin
      fail($sformatf("the bridge never reaches the state of phase %s", phase.name()));
    end
    #(edge_time + HCLK_PERIOD - lead - $realtime);
  endtask

  // Core reset alone for RESET_LENGTH, with the ready bound
  // The host side takes the fall at the second hclk edge, the response flops take done at the
  // third and the second ERROR cycle, with ahb_hreadyout high, begins at the fourth.
  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    fall_time = $realtime;
    core_watch = 1'b1;
    @(posedge hclk);
    first_edge_after_fall = $realtime;
    repeat (READY_EDGE - 1) @(posedge hclk);
    #0.05;
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("ahb_hreadyout is still low after hclk edge %0d after the fall", READY_EDGE));
    end
    #(fall_time + RESET_LENGTH - $realtime);
    rst_core_n = 1'b1;
  endtask

  function automatic int edge_after_fall(real time_ns);
    return int'((time_ns - first_edge_after_fall) / HCLK_PERIOD) + 1;
  endfunction

  // An access that a core reset meets, and the next access after the reset
  // In phases WAIT and REQUEST the core cannot have acknowledged before the fall, so ERROR is
  // the only outcome. After the acknowledge, and at a random fall, the core's result is allowed.
  task automatic reset_case(string name, logic write, logic [14:0] address, logic [31:0] data, phase_t phase,
                            real lead);
    logic        response;
    logic [31:0] read_data;
    int          waits;
    int          writes_before;
    int          wait_limit;
    bit          finished;
    bit          result_allowed;
    real         end_time;
    real         delay;
    string       outcome;

    start_case(name);
    // Keep a random fall off the grid of both clocks' edges, so that the two never meet in one
    // time step.
    delay = real'($urandom_range(100, 150000)) / 1000.0 + 0.00037;
    writes_before = core_writes;
    result_allowed = phase == PHASE_ACK || phase == PHASE_RANDOM;
    wait_limit = address[14] ? TABLE_WAIT_LIMIT : REGISTER_WAIT_LIMIT;
    fork
      transfer(write, address, data, response, read_data, waits, finished, end_time);
      begin
        place_fall(phase, lead, delay);
        pulse_core_reset();
      end
    join

    if (!finished) begin
      fail($sformatf("ahb_hreadyout held low for %0d hclk cycles, through the whole core reset", waits));
      free_bus();
      outcome = "hang";
    end else begin
      host_watch = 1'b1;
      outcome = $sformatf("%s after %0d wait states, %s", response_text(response, read_data, write), waits,
                          end_time < fall_time ? "before the fall"
                                               : $sformatf("at hclk edge %0d after the fall", edge_after_fall(end_time)));
      if (end_time < fall_time || (result_allowed && response === 1'b0)) begin
        if (response !== 1'b0) begin
          fail($sformatf("%s ends with ERROR before the fall", write ? "write" : "read"));
        end else if (!write && read_data !== ID_VALUE) begin
          fail($sformatf("read of ID gets OKAY with %h, expected %h or ERROR", read_data, ID_VALUE));
        end else if (write && core_writes == writes_before) begin
          fail("write gets OKAY but the core did not write");
        end
      end else if (response !== 1'b1) begin
        fail($sformatf("%s gets %s after the fall, expected ERROR", write ? "write" : "read",
                       response_text(response, read_data, write)));
      end
      if (u_bridge.request !== 1'b0) begin
        fail("reg_bridge's request is still high when the transfer ends");
      end
      if (waits > wait_limit) begin
        fail($sformatf("ahb_hreadyout low for %0d cycles, more than %0d", waits, wait_limit));
      end
    end
    $display("host_reset_tb:   %s %s: %s", write ? "write" : "read", phase == PHASE_RANDOM
             ? $sformatf("with the fall %0.3f ns after the accept", delay) : $sformatf("of %h", address), outcome);

    // Let the host side see the end of the core reset, then access again
    @(posedge hclk);
    plain_access(1'b0, ADDRESS_ID, '0, 1'b0, ID_VALUE, REGISTER_WAIT_LIMIT);
    end_case();
  endtask

  // Accesses during a core reset and in the first hclk cycle after it
  task automatic first_cycle_case(string name, logic write, real lead);
    logic        response;
    logic [31:0] read_data;
    int          waits;
    int          writes_before;
    bit          finished;
    real         end_time;
    real         edge_time;

    start_case(name);
    @(posedge hclk);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    fall_time = $realtime;
    core_watch = 1'b1;
    repeat (3) @(posedge hclk);
    plain_access(1'b0, ADDRESS_ID, '0, 1'b1, '0, REGISTER_WAIT_LIMIT);
    core_watch = 1'b1;

    // Rise ahead of an edge and have the access accepted at the next one
    do begin
      @(posedge hclk);
    end while ($realtime < fall_time + RESET_LENGTH - HCLK_PERIOD);
    edge_time = $realtime;
    #(HCLK_PERIOD - lead - DRIVE_DELAY);
    core_watch = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = write ? ADDRESS_FINE_GRAIN : ADDRESS_ID;
    ahb_hwrite = write;
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    writes_before = core_writes;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) begin
      fail("the slave is not ready in the first hclk cycle after the core reset");
    end
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0003_0155;
    waits = 0;
    finished = 1'b0;
    while (waits < HANG_LIMIT) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        finished = 1'b1;
        break;
      end
      waits++;
    end
    response = ahb_hresp;
    read_data = ahb_hrdata;
    #(DRIVE_DELAY);
    ahb_hwdata = '0;
    if (!finished) begin
      fail($sformatf("the first access after the core reset is not finished after %0d wait states", waits));
      free_bus();
    end else begin
      if (response === 1'b0 && !write && read_data !== ID_VALUE) begin
        fail($sformatf("read of ID gets OKAY with %h, expected %h or ERROR", read_data, ID_VALUE));
      end
      if (response === 1'b0 && write && core_writes == writes_before) begin
        fail("write gets OKAY but the core did not write");
      end
      $display("host_reset_tb:   %s in the first cycle after the reset: %s after %0d wait states",
               write ? "write" : "read", response_text(response, read_data, write), waits);
    end

    // A write answered OKAY has taken effect
    if (write) begin
      plain_access(1'b0, ADDRESS_FINE_GRAIN, '0, 1'b0,
                   response === 1'b0 ? 32'h0003_0155 & FINE_GRAIN_MASK : FINE_GRAIN_RESET, REGISTER_WAIT_LIMIT);
    end else begin
      plain_access(1'b0, ADDRESS_ID, '0, 1'b0, ID_VALUE, REGISTER_WAIT_LIMIT);
    end
    end_case();
  endtask

  task automatic start_case(string name);
    case_name = name;
    case_failures = 0;
    $display("host_reset_tb: case %s", name);
  endtask

  task automatic end_case();
    if (case_failures == 0) begin
      cases_passed++;
    end else begin
      cases_failed++;
      $display("host_reset_tb: case %s failed with %0d errors", case_name, case_failures);
    end
    host_watch = 1'b0;
    core_watch = 1'b0;
    repeat (1 + $urandom_range(0, 4)) @(posedge hclk);
  endtask

  initial begin
    $display("host_reset_tb: hclk %0.1f ns, clk_core %0.4f ns, done and error %0.1f ns late at the slave",
             HCLK_PERIOD, CORE_PERIOD, PATH_SPREAD);
    repeat (3) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    repeat (2) @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    repeat (10) @(posedge hclk);
    monitor_on = 1'b1;

    // Accesses without a core reset
    start_case("plain");
    plain_access(1'b0, ADDRESS_ID, '0, 1'b0, ID_VALUE, REGISTER_WAIT_LIMIT - 1);
    plain_access(1'b1, ADDRESS_FINE_GRAIN, 32'hFFFF_0123, 1'b0, '0, REGISTER_WAIT_LIMIT - 1);
    plain_access(1'b0, ADDRESS_FINE_GRAIN, '0, 1'b0, 32'h0007_0123, REGISTER_WAIT_LIMIT - 1);
    plain_access(1'b1, ADDRESS_TABLE + 15'h1014, 32'hC0DE_1234, 1'b0, '0, TABLE_WAIT_LIMIT - 1);
    plain_access(1'b0, ADDRESS_TABLE + 15'h1014, '0, 1'b0, 32'hC0DE_1234, TABLE_WAIT_LIMIT - 1);
    plain_access(1'b0, ADDRESS_UNMAPPED, '0, 1'b1, '0, REGISTER_WAIT_LIMIT);
    plain_access(1'b1, ADDRESS_ID, 32'h1, 1'b1, '0, REGISTER_WAIT_LIMIT);
    plain_access(1'b0, ADDRESS_ID + 15'h2, '0, 1'b1, '0, 1);
    end_case();

    // Falls ahead of the first edge in HOST_REQUEST
    foreach (REQUEST_LEADS[index]) begin
      reset_case($sformatf("request-%0.1f", REQUEST_LEADS[index]), 1'b0, ADDRESS_ID, '0, PHASE_REQUEST,
                 REQUEST_LEADS[index]);
    end

    // Falls in the cycle in which the bridge raises its request
    foreach (WAIT_LEADS[index]) begin
      reset_case($sformatf("wait-%0.1f", WAIT_LEADS[index]), 1'b0, ADDRESS_ID, '0, PHASE_WAIT, WAIT_LEADS[index]);
    end

    // Writes
    foreach (WRITE_LEADS[index]) begin
      reset_case($sformatf("write-%0.1f", WRITE_LEADS[index]), 1'b1, ADDRESS_FINE_GRAIN, 32'h0002_0077,
                 PHASE_REQUEST, WRITE_LEADS[index]);
    end

    // Falls after the host side has seen the acknowledge
    foreach (ACK_LEADS[index]) begin
      reset_case($sformatf("ack-%0.1f", ACK_LEADS[index]), 1'b0, ADDRESS_ID, '0, PHASE_ACK, ACK_LEADS[index]);
    end

    // Access during the core reset and in the first cycle after it
    first_cycle_case("first-cycle-read-0.3", 1'b0, 0.3);
    first_cycle_case("first-cycle-read-10.0", 1'b0, 10.0);
    first_cycle_case("first-cycle-write-0.3", 1'b1, 0.3);

    // Falls at random times in reads and writes
    for (int index = 0; index < RANDOM_FALLS; index++) begin
      if (index % 4 == 3) begin
        reset_case($sformatf("random-%0d", index), 1'b1, ADDRESS_FINE_GRAIN, 32'h0001_0200 + index, PHASE_RANDOM, 0.0);
      end else begin
        reset_case($sformatf("random-%0d", index), 1'b0, ADDRESS_ID, '0, PHASE_RANDOM, 0.0);
      end
    end

    $display("host_reset_tb: %0d errors", failures);
    $display("host_reset_tb: %0d passed, %0d failed", cases_passed, cases_failed);
    if (failures == 0 && cases_failed == 0 && cases_passed > 0) begin
      $display("PASS host_reset_tb");
    end else begin
      $display("FAIL host_reset_tb");
    end
    $finish;
  end

endmodule
