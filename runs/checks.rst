Project sign-off scripts on the first routed layouts
====================================================

These are the checks that the sign-off command does not make: the Gray
pointer buses and the buffer read data, clock insertion and skew, the scan
chains, the reset of the control outputs, and the outline targets. Each was
run on the routed layout of the 7bea136 placement with the flow at 1adf86c
(DEF, SPEF and netlist of the final stage), and the timing reports also on the
placed layout of the 04:28 build with placement estimates. Each script was
also run on a bad input and failed, as listed at the end.

The flow extracts one set of parasitics. The fast corner reads the same SPEF
with the fast Liberty, so its wire delays are those of the slow extraction.
Arrivals carry the 5% derates of the constraints.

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

.. list-table:: Routed layout, worst bit and spread (ns), limits 3.0 and 1.0
   :header-rows: 1

   * - Bus
     - Slow, worst
     - Slow, spread
     - Fast, worst
     - Fast, spread
   * - write pointer 0
     - 0.401
     - 0.083
     - 0.171
     - 0.037
   * - read pointer 0
     - 0.413
     - 0.078
     - 0.173
     - 0.034
   * - write pointer 1
     - 0.420
     - 0.092
     - 0.179
     - 0.040
   * - read pointer 1
     - 0.542
     - 0.204
     - 0.225
     - 0.085
   * - write pointer 2
     - 0.380
     - 0.062
     - 0.161
     - 0.027
   * - read pointer 2
     - 0.412
     - 0.079
     - 0.173
     - 0.035
   * - write pointer 3
     - 0.432
     - 0.112
     - 0.183
     - 0.048
   * - read pointer 3
     - 0.509
     - 0.170
     - 0.213
     - 0.072

The read data of lanes 0 to 3 takes 3.115, 3.345, 3.139 and 3.065 ns at the
slow corner and at most 1.334 ns at the fast one, against 6.0 ns. With the
clock arrivals included the widest bus spread is 0.373 ns (read pointer 1,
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

.. list-table:: Routed layout (ns)
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow insertion / skew
     - Limits
     - Fast insertion / skew
   * - ``clk_core``
     - 1,852
     - 1.638 / 0.191
     - 3.0 / 0.6
     - 0.712 / 0.085
   * - ``rx_clk0``
     - 1,484
     - 1.085 / 0.248
     - 1.2 / 0.5
     - 0.470 / 0.105
   * - ``rx_clk1``
     - 1,484
     - 1.036 / 0.164
     - 1.2 / 0.5
     - 0.455 / 0.070
   * - ``rx_clk2``
     - 1,484
     - 1.087 / 0.294
     - 1.2 / 0.5
     - 0.476 / 0.131
   * - ``rx_clk3``
     - 1,484
     - 1.103 / 0.262
     - 1.2 / 0.5
     - 0.479 / 0.112
   * - ``hclk``
     - 105
     - 0.809 / 0.006
     - none
     - 0.368 / 0.004

The lane trees pass with about 0.1 ns of insertion to spare. The first
version of the report also counted the clock pins of the 40 entry clock gates
of each lane as sinks. They arrive at 0.32 to 0.34 ns, one gate and one
buffer ahead of their flops as the lane trees are planned, and gave lane
skews of 0.706 to 0.780 ns against 0.5. A gate's clock pin is a node inside
the tree and is timed by the gating checks, so it is now printed beside the
sinks with the spread it would give, and kept out of the limit.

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

.. list-table:: Routed layout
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
     - 54.53% (31,282 cells and SRAMs, fill left out)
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
``make_bad_inputs.py`` and expects a FAIL line and a non-zero exit. All nine
failed as they must:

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
     - chain 7: broken link after ``u_buf2.g_entry[28].word[22]``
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
     - bit 3 delay 3.999 ns, limit 3.0 ns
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
