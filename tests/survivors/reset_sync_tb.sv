// Reset synchronizer bench

`timescale 1ns / 1ps

module reset_sync_tb;

  localparam real PERIOD = 8.3167;
  localparam int PRINT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_in_n = 1'b1;
  logic test_mode = 1'b0;
  logic rst_out_n;

  int edges_since_release = 0;
  int resets = 0;
  int releases = 0;
  int checks = 0;
  int failures = 0;

  reset_sync dut (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  task automatic check(logic expected, string when);
    checks++;
    if (rst_out_n !== expected) begin
      failures++;
      if (failures <= PRINT_LIMIT) begin
        $error("%0.3f ns: rst_out_n is %b %s, expected %b", $realtime, rst_out_n, when, expected);
      end
    end
  endtask

  // Count the edges since the release
  always @(posedge clk) begin
    if (rst_in_n === 1'b1) begin
      edges_since_release++;
    end else begin
      edges_since_release = 0;
    end
  end

  // Expect the reset from the pin until the second edge after the release
  always @(posedge clk) begin
    #0.05;
    if (test_mode) begin
      check(rst_in_n, "in test mode");
    end else if (rst_in_n !== 1'b1) begin
      check(1'b0, "at an edge in reset");
    end else if (edges_since_release < 2) begin
      check(1'b0, $sformatf("at edge %0d after the release", edges_since_release));
    end else begin
      check(1'b1, $sformatf("at edge %0d after the release", edges_since_release));
    end
  end

  always @(negedge clk) begin
    #0.05;
    if (test_mode) begin
      check(rst_in_n, "between edges in test mode");
    end else if (rst_in_n !== 1'b1 || edges_since_release < 2) begin
      check(1'b0, $sformatf("between edges %0d and %0d after the release", edges_since_release,
                            edges_since_release + 1));
    end else begin
      check(1'b1, "between edges after the release");
    end
  end

  always @(negedge rst_in_n) begin
    resets++;
    edges_since_release = 0;
    #0.05;
    check(1'b0, "just after the reset was asserted");
  end

  always @(posedge rst_in_n) begin
    releases++;
    #0.05;
    check(test_mode ? 1'b1 : 1'b0, "just after the reset was released");
  end

  // Assert the reset at an offset into the cycle and hold it for a time
  task automatic pulse(real offset, real width, int gap_edges);
    @(posedge clk);
    #(offset);
    rst_in_n = 1'b0;
    #(width);
    rst_in_n = 1'b1;
    repeat (gap_edges) @(posedge clk);
  endtask

  initial begin
    $display("reset_sync_tb: power-up reset with the clock running");
    #1.0;
    rst_in_n = 1'b0;
    repeat (4) @(posedge clk);
    #(PERIOD / 3.0);
    rst_in_n = 1'b1;
    repeat (6) @(posedge clk);

    // Pulses across one to four edges, released early and late in the cycle
    $display("reset_sync_tb: reset pulses across one to four edges");
    for (int edges = 1; edges <= 4; edges++) begin
      pulse(0.2 * PERIOD, edges * PERIOD + 0.1 * PERIOD, 5);
      pulse(0.7 * PERIOD, edges * PERIOD + 0.25 * PERIOD, 5);
      pulse(0.4 * PERIOD, edges * PERIOD - 0.1 * PERIOD, 5);
    end

    // Pulses between two edges
    $display("reset_sync_tb: reset pulses between two edges");
    pulse(0.1 * PERIOD, 0.3 * PERIOD, 4);
    pulse(0.55 * PERIOD, 0.35 * PERIOD, 4);

    // A new reset before the release has finished
    $display("reset_sync_tb: reset asserted again one edge after a release");
    pulse(0.3 * PERIOD, 2.0 * PERIOD, 0);
    pulse(0.5 * PERIOD, 1.5 * PERIOD, 5);

    // Random pulses and gaps
    $display("reset_sync_tb: random pulses");
    for (int index = 0; index < 40; index++) begin
      pulse(PERIOD * real'($urandom % 100) / 100.0, PERIOD * real'(1 + $urandom % 500) / 100.0,
            int'($urandom % 5));
    end
    repeat (4) @(posedge clk);

    // Test mode passes the pin straight on
    $display("reset_sync_tb: test mode");
    @(negedge clk);
    test_mode = 1'b1;
    pulse(0.3 * PERIOD, 1.6 * PERIOD, 3);
    pulse(0.6 * PERIOD, 0.2 * PERIOD, 3);
    @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);

    $display("reset_sync_tb: %0d resets, %0d releases", resets, releases);
    if (failures == 0 && checks > 0) begin
      $display("reset_sync_tb: %0d passed, 0 failed", checks);
      $display("PASS reset_sync_tb");
    end else begin
      $display("reset_sync_tb: %0d passed, %0d failed", checks - failures, failures);
      $display("FAIL reset_sync_tb");
    end
    $finish;
  end

endmodule
