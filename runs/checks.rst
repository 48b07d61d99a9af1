Project sign-off scripts on the routed layouts
==============================================

These are the checks that the sign-off command does not make: the Gray
pointer buses and the buffer read data, clock insertion and skew, the scan
chains, the reset of the control outputs, and the outline targets. The
figures below are from the routed layout that ``make gds`` built at 43dae44
(placement of e443b26), read with the parasitics that the sign-off run
``build/signoff/full`` extracted for each corner (capacitance 1.12 times
nominal at slow, 0.88 at fast), and from its final netlist. Arrivals carry the
5% derates of the constraints. Each script was also run on a bad input and
failed, as listed at the end.

.. list-table:: Runs of the timing reports, slow corner (ns)
   :header-rows: 1

   * - Layout and parasitics
     - Worst Gray bit
     - Widest Gray spread
     - Worst read data
     - Worst lane insertion / skew
   * - placed (04:28 build), no clock trees, placement estimates
     - 6.093 (FAIL)
     - 1.460 (FAIL)
     - 4.300
     - 6.328 / 4.999 (FAIL)
   * - routed, placement of 7bea136, flow's nominal extraction
     - 0.542
     - 0.204
     - 3.345
     - 1.103 / 0.294
   * - routed at 43dae44, sign-off extraction at each corner
     - 0.561
     - 0.238
     - 3.693
     - 1.157 / 0.332

Gray pointers and read data
---------------------------

A bit's delay runs from the clock pin of its source flop to the D pin of its
first synchronizer stage, which is the data delay that the constraints bound
with ``set_max_delay -ignore_clock_latency``. The spread of a bus is its
latest late arrival less its earliest early arrival, each counted from its own
source clock pin. The launch and capture clock arrivals are printed beside it,
and a second spread that includes them is given without a limit, because the
clock tree report holds their skew. The read data is every path from a
storage flop to any register of its lane's reader, 67 endpoints a lane, and
every one of them is bounded by a maximum delay.

.. list-table:: Routed layout at 43dae44, worst bit and spread (ns), limits 3.0 and 1.0
   :header-rows: 1

   * - Bus
     - Slow, worst
     - Slow, spread
     - Fast, worst
     - Fast, spread
   * - write pointer 0
     - 0.403
     - 0.077
     - 0.166
     - 0.031
   * - read pointer 0
     - 0.561
     - 0.237
     - 0.221
     - 0.087
   * - write pointer 1
     - 0.433
     - 0.089
     - 0.177
     - 0.035
   * - read pointer 1
     - 0.408
     - 0.071
     - 0.167
     - 0.029
   * - write pointer 2
     - 0.423
     - 0.109
     - 0.173
     - 0.041
   * - read pointer 2
     - 0.396
     - 0.071
     - 0.164
     - 0.029
   * - write pointer 3
     - 0.458
     - 0.142
     - 0.185
     - 0.052
   * - read pointer 3
     - 0.556
     - 0.238
     - 0.215
     - 0.082

The read data of lanes 0 to 3 takes 3.693, 3.464, 3.468 and 3.485 ns at the
slow corner and at most 1.309 ns at the fast one, against 6.0 ns. With the
clock arrivals included the widest bus spread is 0.437 ns (read pointer 3,
slow).

On the placed layout without clock trees the same report failed 31 items at
the slow corner. A clock net then drives up to 1,852 pins directly, with a
slew of 6 to 30 ns at the flops, so the clock-to-output delay of the read
pointer flops alone reached 5.7 ns::

    read pointer 0      7     6.093     1.460
    RESULT: FAIL, 31 items missed at the slow corner

That database also placed the lane 0 write pointer at x = 1482 um, far east
of the lane band, which the later placements moved back.

Clock trees
-----------

Insertion is the latest arrival of the rising edge at a register or SRAM
clock pin, from the clock port. Skew is the latest less the earliest such
arrival. The limits bind at the slow corner.

.. list-table:: Routed layout at 43dae44 (ns)
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow insertion / skew
     - Limits
     - Fast insertion / skew
   * - ``clk_core``
     - 1,852
     - 1.701 / 0.207
     - 3.0 / 0.6
     - 0.762 / 0.099
   * - ``rx_clk0``
     - 1,484
     - 1.095 / 0.242
     - 1.2 / 0.5
     - 0.478 / 0.106
   * - ``rx_clk1``
     - 1,484
     - 1.102 / 0.183
     - 1.2 / 0.5
     - 0.485 / 0.084
   * - ``rx_clk2``
     - 1,484
     - 1.133 / 0.332
     - 1.2 / 0.5
     - 0.488 / 0.139
   * - ``rx_clk3``
     - 1,484
     - 1.157 / 0.303
     - 1.2 / 0.5
     - 0.486 / 0.116
   * - ``hclk``
     - 105
     - 0.811 / 0.014
     - none
     - 0.374 / 0.010

The lane trees pass with little insertion to spare: ``rx_clk3`` arrives
at 1.157 ns against 1.2 ns, at ``u_buf3.g_entry[3].word[3]``. The core tree
holds its SRAM clock pins 0.09 ns ahead of its latest flop.

The first version of the report also counted the clock pins of the 40 entry
clock gates of each lane as sinks. They arrive at 0.32 to 0.34 ns, one gate
and one buffer ahead of their flops as the lane trees are planned, and gave
lane skews of 0.706 to 0.780 ns against 0.5 on the 7bea136 layout (0.754 to
0.823 ns on this one). A gate's clock pin is a node inside the tree and is
timed by the gating checks, so the skew is held over register and SRAM clock
pins alone. The report says so at its start and prints the gate pins beside
the sinks, with the spread that they would give and no limit.

Scan chains
-----------

The chain trace walked all 20 chains of the final netlist from ``scan_in`` to
``scan_out`` through the port buffers and found each chain's flops in the
order of the stitch report: 495 or 494 flops in each lane chain, 264 or 258
in the core chains and 105 in the host chain, 7,883 scan flops in all, none
left off a chain and no chain ending on a first synchronizer stage. Every flop
of a chain is clocked from the chain's own clock port (chains 0 to 11 from
``rx_clk0`` to ``rx_clk3``, three each, 12 to 18 from ``clk_core`` and 19 from
``hclk``), traced back through the clock buffers and gates. The shift
simulation ran all six clocks at 40 ns with ``test_mode`` and ``scan_en`` at
1 for 1,996 shifts. In every chain the walking one reached ``scan_out`` after
exactly the reported length, and the walking zero and the 0110 pattern that
followed came out unchanged. The simulation uses the kit's cell models with
zero delay. It checks the shift path only. Capture and the timing of the
shift are left to the sign-off timing of the ``shift`` mode.

Control outputs after reset
---------------------------

The four-state simulation starts the final netlist from unknown state with
every clock at its own period and phase, holds each reset for its minimum
length (100 ns core, 40 ns lane, one ``hclk`` cycle for the host) and then
runs 781 core and 325 host cycles with idle inputs. ``out0_valid`` to
``out3_valid``, ``out0_start`` to ``out3_start``, ``ahb_hreadyout`` and
``ahb_hresp`` were known in every cycle after the resets. The data outputs
may be unknown while they are not valid and are only counted. They were
known in every cycle of this run. ``scan_out`` in the ``shift`` mode is not
checked here, since the shift simulation compares it bit by bit.

Outline targets
---------------

.. list-table:: Routed layout at 43dae44
   :header-rows: 1

   * - Target
     - Measured
     - Limit
   * - aspect ratio of the die
     - 2111.04 x 1319.22 um, 1.600:1
     - 1.6:1 within 1%
   * - starting utilization
     - 53.01% (30,748 cells and SRAMs)
     - 53% within one point
   * - final utilization
     - 54.48% (31,201 cells and SRAMs, fill left out)
     - none
   * - top signal layer
     - TopMetal1
     - below TopMetal2
   * - flow scripts that name TopMetal2 in a command
     - none of 11
     - none

Bad inputs
----------

``tests/cases/run_cases.sh`` makes each bad input from the final layout with
``make_bad_inputs.py`` and expects a FAIL line and a non-zero exit. On the
43dae44 layout all nine failed as they must:

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - What it reported
   * - chain report one flop short
     - chain trace
     - chain 3: 495 flops in the netlist against 494 in the report
   * - scan input of one flop tied to 0
     - chain trace
     - chain 7: broken link after ``u_buf2.g_entry[38].word[16]``
   * - chain report one flop short
     - shift simulation
     - chain 3, walking one after 495 shifts, 256 mismatches
   * - scan input of one flop tied to 0
     - shift simulation
     - chain 7, walking one never seen, 751 mismatches
   * - ``out0_valid`` driven by an unreset storage flop
     - four-state simulation
     - ``out0_valid`` unknown in 781 of 781 cycles
   * - bit 3 of write pointer 0 moved to the far corner
     - Gray report, placement estimates
     - bit 3 delay 4.019 ns, limit 3.0 ns
   * - placed layout without clock trees
     - clock report
     - ``clk_core`` insertion 25.550 ns, limit 3.0 ns
   * - TopMetal2 as the top routing layer
     - target check
     - signal routing ends at TopMetal2
   * - SPEF without the net of one Gray bit
     - Gray report
     - loaded drivers without parasitics: 1

A missing input file or variable also stops every script with a FAIL line.
