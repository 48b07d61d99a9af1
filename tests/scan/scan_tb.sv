// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 20;
  localparam real PERIOD = 40.0;

  logic        clock = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  int length [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int first_one [CHAINS];

  // Run every clock of the block from one 25 MHz source
  always #(PERIOD / 2) clock = ~clock;

  tpp dut (
    .rx_clk0       (clock),
    .rst_rx0_n     (1'b1),
    .lane0_data    (16'h0000),
    .lane0_comma   (1'b0),
    .rx_clk1       (clock),
    .rst_rx1_n     (1'b1),
    .lane1_data    (16'h0000),
    .lane1_comma   (1'b0),
    .rx_clk2       (clock),
    .rst_rx2_n     (1'b1),
    .lane2_data    (16'h0000),
    .lane2_comma   (1'b0),
    .rx_clk3       (clock),
    .rst_rx3_n     (1'b1),
    .lane3_data    (16'h0000),
    .lane3_comma   (1'b0),
    .clk_core      (clock),
    .rst_core_n    (1'b1),
    .bx_zero       (1'b0),
    .hclk          (clock),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (15'h0000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'h0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'h00000000),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .out0_data     (),
    .out0_valid    (),
    .out0_start    (),
    .out1_data     (),
    .out1_valid    (),
    .out1_start    (),
    .out2_data     (),
    .out2_valid    (),
    .out2_start    (),
    .out3_data     (),
    .out3_valid    (),
    .out3_start    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Give the bit shifted in at step t
  // A walking one in zeros shows the exact length, a walking zero in ones follows it, and a
  // 0110 pattern longer than the chain moves both transitions through every link.
  function automatic logic pattern(int chain, int step);
    int size;
    size = length[chain];
    if (step < size + 4) begin
      return step == 0;
    end
    step -= size + 4;
    if (step < size + 4) begin
      return step != 0;
    end
    step -= size + 4;
    if (step < size + 8) begin
      return step % 4 == 1 || step % 4 == 2;
    end
    return 1'b0;
  endfunction

  // Read the chain lengths from the stitch report
  task automatic read_chains(string path);
    int file;
    int chain;
    string line;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open the chain report %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line == "\n" || line == "") begin
        continue;
      end
      if ($sscanf(line, "%d %s", chain, name) != 2 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan: chain report line not understood: %s", line);
      end
      length[chain]++;
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int steps;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    foreach (length[chain]) begin
      length[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      first_one[chain] = -1;
    end
    read_chains(path);
    steps = 0;
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        $fatal(1, "scan: the chain report lists no flop for chain %0d", chain);
      end
      steps = (4 * length[chain] + 16 > steps) ? 4 * length[chain] + 16 : steps;
      $display("scan: chain %0d has %0d flops in the report", chain, length[chain]);
    end
    $display("scan: shifting %0d steps with test_mode and scan_en at 1", steps);

    // Shift and compare
    // After n rising edges the last flop of a chain of length L holds the bit of step n - L.
    foreach (length[chain]) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int edge_count = 1; edge_count <= steps; edge_count++) begin
      @(negedge clock);
      foreach (length[chain]) begin
        if (scan_out[chain] === 1'b1 && first_one[chain] < 0) begin
          first_one[chain] = edge_count;
        end
        if (edge_count >= length[chain] && scan_out[chain] !== pattern(chain, edge_count - length[chain])) begin
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = edge_count;
          end
          mismatches[chain]++;
        end
        scan_in[chain] = pattern(chain, edge_count);
      end
      if (edge_count % 500 == 0) begin
        $display("scan: %0d of %0d steps", edge_count, steps);
      end
    end

    // Report each chain
    failed = 0;
    foreach (length[chain]) begin
      if (mismatches[chain] == 0 && first_one[chain] == length[chain]) begin
        $display("PASS: chain %0d, the walking one reached scan_out[%0d] after %0d shifts, length %0d, %0d bits compared",
                 chain, chain, first_one[chain], length[chain], steps - length[chain] + 1);
      end else begin
        $display("FAIL: chain %0d, length %0d in the report, walking one after %0d shifts, %0d mismatches from shift %0d",
                 chain, length[chain], first_one[chain], mismatches[chain], first_mismatch[chain]);
        failed++;
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) begin
      $fatal(1, "scan: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
