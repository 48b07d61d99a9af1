// Calibration memory enable monitor

`timescale 1ns / 1ps

`define DUT tpp_tb.dut

// Enables of one calibration memory against the rule of the specification
// With CTRL.HOLD set the memory is enabled exactly in the cycles of an access
// to its own table. With HOLD clear it is read in every cycle but one whose
// address equals that of the cycle before, when that cycle was a read with
// HOLD clear and no table access. The pins are sampled on the falling clock
// edge, as the memory takes them at the next rising edge.
module calib_enable_check #(
  parameter string NAME = ""
) (
  input logic       clock,
  input logic       reset_n,
  input logic       hold,
  input logic       table_enable,
  input logic       enable,
  input logic [8:0] address
);

  localparam int PRINT_LIMIT = 5;

  bit         last_read = 0;
  logic [8:0] last_address = '0;
  longint     hold_cycles = 0;
  longint     table_accesses = 0;
  longint     hold_enables = 0;
  longint     read_cycles = 0;
  longint     skips_due = 0;
  longint     reads = 0;
  longint     extra_enables = 0;
  longint     missing_enables = 0;
  longint     unknown_cycles = 0;

  task automatic mismatch(string text);
    if (extra_enables + missing_enables <= PRINT_LIMIT) begin
      $display("calib_monitor: %0.3f ns: %s %s", $realtime, NAME, text);
    end
  endtask

  // The table address is unknown until the first access, so the address counts only where it is used
  always @(negedge clock) begin
    if (reset_n !== 1'b1) begin
      last_read = 0;
    end else if ($isunknown({hold, table_enable, enable}) || ((enable || !hold) && $isunknown(address))) begin
      unknown_cycles++;
      last_read = 0;
    end else begin
      if (hold) begin
        hold_cycles++;
        table_accesses += table_enable;
        hold_enables += enable;
        if (enable && !table_enable) begin
          extra_enables++;
          mismatch("enabled with HOLD set and no access to its table");
        end else if (!enable && table_enable) begin
          missing_enables++;
          mismatch("disabled during an access to its table");
        end
      end else begin
        bit skip;
        skip = last_read && address == last_address;
        read_cycles++;
        skips_due += skip;
        reads += enable;
        if (enable && skip) begin
          extra_enables++;
          mismatch($sformatf("read address %0d again, as in the cycle before", address));
        end else if (!enable && !skip) begin
          missing_enables++;
          mismatch($sformatf("skipped address %0d, which the cycle before did not read", address));
        end
      end
      last_read = !hold && !table_enable;
      last_address = address;
    end
  end

  // Pass only on a memory that saw table accesses and due skips, with no mismatch and nothing unknown
  function automatic int report();
    $display("CALIB %s hold %0d table %0d enabled %0d read %0d due %0d reads %0d extra %0d missing %0d unknown %0d",
             NAME, hold_cycles, table_accesses, hold_enables, read_cycles, skips_due, reads, extra_enables,
             missing_enables, unknown_cycles);
    if (table_accesses == 0) begin
      $display("calib_monitor: %s not measured, no access to its table with HOLD set", NAME);
    end
    if (skips_due == 0) begin
      $display("calib_monitor: %s not measured, no repeated address with HOLD clear", NAME);
    end
    return int'(extra_enables == 0 && missing_enables == 0 && unknown_cycles == 0 && table_accesses > 0
                && skips_due > 0);
  endfunction

endmodule

module calib_monitor;

  calib_enable_check #("u_cal0") u_cal0_check (`DUT.clk_core, `DUT.core_rst_n, `DUT.hold, `DUT.table_enable[0], `DUT.u_cal0.u_ram.u_sram.A_MEN, `DUT.u_cal0.u_ram.u_sram.A_ADDR);
  calib_enable_check #("u_cal1") u_cal1_check (`DUT.clk_core, `DUT.core_rst_n, `DUT.hold, `DUT.table_enable[1], `DUT.u_cal1.u_ram.u_sram.A_MEN, `DUT.u_cal1.u_ram.u_sram.A_ADDR);
  calib_enable_check #("u_cal2") u_cal2_check (`DUT.clk_core, `DUT.core_rst_n, `DUT.hold, `DUT.table_enable[2], `DUT.u_cal2.u_ram.u_sram.A_MEN, `DUT.u_cal2.u_ram.u_sram.A_ADDR);
  calib_enable_check #("u_cal3") u_cal3_check (`DUT.clk_core, `DUT.core_rst_n, `DUT.hold, `DUT.table_enable[3], `DUT.u_cal3.u_ram.u_sram.A_MEN, `DUT.u_cal3.u_ram.u_sram.A_ADDR);
  calib_enable_check #("u_cal4") u_cal4_check (`DUT.clk_core, `DUT.core_rst_n, `DUT.hold, `DUT.table_enable[4], `DUT.u_cal4.u_ram.u_sram.A_MEN, `DUT.u_cal4.u_ram.u_sram.A_ADDR);
  calib_enable_check #("u_cal5") u_cal5_check (`DUT.clk_core, `DUT.core_rst_n, `DUT.hold, `DUT.table_enable[5], `DUT.u_cal5.u_ram.u_sram.A_MEN, `DUT.u_cal5.u_ram.u_sram.A_ADDR);
  calib_enable_check #("u_cal6") u_cal6_check (`DUT.clk_core, `DUT.core_rst_n, `DUT.hold, `DUT.table_enable[6], `DUT.u_cal6.u_ram.u_sram.A_MEN, `DUT.u_cal6.u_ram.u_sram.A_ADDR);
  calib_enable_check #("u_cal7") u_cal7_check (`DUT.clk_core, `DUT.core_rst_n, `DUT.hold, `DUT.table_enable[7], `DUT.u_cal7.u_ram.u_sram.A_MEN, `DUT.u_cal7.u_ram.u_sram.A_ADDR);

  // Judge every memory once the bench has ended
  final begin
    int passed;
    int failed;
    passed = u_cal0_check.report();
    passed += u_cal1_check.report();
    passed += u_cal2_check.report();
    passed += u_cal3_check.report();
    passed += u_cal4_check.report();
    passed += u_cal5_check.report();
    passed += u_cal6_check.report();
    passed += u_cal7_check.report();
    failed = 8 - passed;
    $display("calib_monitor: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS calib_monitor");
    end else begin
      $display("FAIL calib_monitor");
    end
  end

endmodule
