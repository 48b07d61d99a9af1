// Synchronizer reset bench

`timescale 1ns / 1ps

module sync_cell_tb;

  localparam real PERIOD = 8.3167;
  localparam int WIDTH = 7;
  localparam int PRINT_LIMIT = 20;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [WIDTH-1:0] d = '0;
  logic [WIDTH-1:0] q;

  logic [WIDTH-1:0] sampled [$];
  int               edges_since_release = 0;
  int               checks = 0;
  int               failures = 0;

  sync_cell #(
    .WIDTH (WIDTH)
  ) dut (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Change the input in the middle of every cycle
  always @(negedge clk) begin
    d <= WIDTH'($urandom);
  end

  task automatic check(logic [WIDTH-1:0] expected, string when);
    checks++;
    if (q !== expected) begin
      failures++;
      if (failures <= PRINT_LIMIT) begin
        $error("%0.3f ns: q is %h %s, expected %h", $realtime, q, when, expected);
      end
    end
  endtask

  // Record the input that each edge after the release takes
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      edges_since_release++;
      sampled.push_back(d);
    end else begin
      edges_since_release = 0;
      sampled.delete();
    end
  end

  // Expect zero from the reset until the second edge after it ends
  always @(posedge clk) begin
    #0.05;
    if (rst_n !== 1'b1) begin
      check('0, "at an edge in reset");
    end else if (edges_since_release < 2) begin
      check('0, $sformatf("at edge %0d after the release", edges_since_release));
    end else begin
      check(sampled[sampled.size() - 2], "two edges after its input");
    end
  end

  always @(negedge rst_n) begin
    edges_since_release = 0;
    sampled.delete();
    #0.05;
    check('0, "just after the reset was asserted");
  end

  always @(posedge rst_n) begin
    #0.05;
    check('0, "just after the reset was released");
  end

  // Pulse the reset from a point of one cycle to a point of a later one
  // Both ends stay clear of the clock edges, so the expected values do not hang on a race.
  task automatic reset_pulse(real start_fraction, int edges, real end_fraction);
    @(posedge clk);
    #(start_fraction * PERIOD);
    rst_n = 1'b0;
    if (edges == 0) begin
      #((end_fraction - start_fraction) * PERIOD);
    end else begin
      repeat (edges) @(posedge clk);
      #(end_fraction * PERIOD);
    end
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  function automatic real fraction();
    return 0.1 + 0.8 * real'($urandom % 1000) / 1000.0;
  endfunction

  initial begin
    $display("sync_cell_tb: width %0d, clock %0.4f ns", WIDTH, PERIOD);
    repeat (3) @(posedge clk);
    #(PERIOD / 3.0);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);

    $display("sync_cell_tb: reset pulses shorter than a cycle, between two edges");
    for (int step = 1; step < 9; step++) begin
      reset_pulse(0.1 * step, 0, 0.9);
    end

    $display("sync_cell_tb: reset pulses over one to three edges");
    for (int edges = 1; edges <= 3; edges++) begin
      reset_pulse(0.4, edges, 0.3);
    end

    $display("sync_cell_tb: random pulses");
    for (int pulse = 0; pulse < 40; pulse++) begin
      int edges;
      real start_fraction;
      real end_fraction;
      edges = int'($urandom % 4);
      start_fraction = fraction();
      end_fraction = fraction();
      if (edges == 0 && end_fraction <= start_fraction + 0.02) begin
        end_fraction = start_fraction + 0.02;
      end
      reset_pulse(start_fraction, edges, end_fraction);
    end

    if (failures == 0 && checks > 0) begin
      $display("sync_cell_tb: %0d passed, 0 failed", checks);
      $display("PASS sync_cell_tb");
    end else begin
      $display("sync_cell_tb: %0d passed, %0d failed", checks - failures, failures);
      $display("FAIL sync_cell_tb");
    end
    $finish;
  end

endmodule
