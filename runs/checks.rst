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

Cell library of the timing reports
----------------------------------

The Gray, clock and adder reports read the Liberty files that the sign-off
timing reads at the same corner. Sign-off names them in the timing script of
each mode and corner (``signoff/tpp/timing/func/slow_1p08V_125C/sta.tcl`` and
so on), and it reads the same files at both levels:

.. list-table:: Liberty of the sign-off timing and of the reports
   :header-rows: 1

   * - Corner
     - Standard cells, flow platform's copy
     - SRAMs, kit
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``
     - ``RM_IHPSG13_1P_*_slow_1p08V_125C.lib``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - ``RM_IHPSG13_1P_*_fast_1p32V_m55C.lib``
   * - typical, sign-off only
     - ``sg13g2_stdcell_typ_1p20V_25C.lib``
     - ``RM_IHPSG13_1P_*_typ_1p20V_25C.lib``

The platform's cell library is revision 0.1.3, and the kit's own copy in
``libs.ref/sg13g2_stdcell/lib`` is revision 0.1.4. For the 64 x 64 SRAM,
sign-off reads a copy of the platform's view with one ``max_capacitance``
corrected, and that copy equals the kit's view byte for byte.

Before this change the Gray and clock reports read the kit's revision 0.1.4,
and only the adder report read the platform's. The Makefile now gives one list
for each corner (``CHECK_LIBS_SLOW`` and ``CHECK_LIBS_FAST``), which every
``check-gray-*``, ``check-clocks-*`` and ``check-adder-*`` target passes, and
``ADDER_LIBS`` and ``FAST_LIBS`` are gone. The report scripts did not change.
The hand-off views already read the files of the table above.

Both layouts of the release build in ``/var/cache/tpp-rel12`` were timed again
with the sign-off parasitics of their level. The logs are in
``/var/cache/tpp-check-libs/checks`` (1.0) and ``/var/cache/tpp-check-libs/checks/eco1``
(ECO 1). The figures with the kit's library are those of the release build's
own logs in ``/var/cache/tpp-rel12/checks`` and ``checks/eco1``. The previous
Makefile, run again on the 1.0 layout into ``/var/cache/tpp-check-libs/kit``,
reproduced those logs to the last digit, so the differences come from the
library alone. It was not run again on the ECO 1 layout. Every report still
passes. Every delay, insertion and skew fell, by at most 0.047 ns (read data
of lane 2 at slow), so each margin grew.

.. list-table:: Gray pointer buses, worst bit / spread (ns), limits 3.0 / 1.0, the same on both layouts
   :header-rows: 1

   * - Bus
     - Slow, kit
     - Slow, sign-off
     - Fast, kit
     - Fast, sign-off
   * - write pointer 0
     - 0.437 / 0.096
     - 0.432 / 0.087
     - 0.178 / 0.038
     - 0.175 / 0.032
   * - read pointer 0
     - 0.520 / 0.181
     - 0.515 / 0.169
     - 0.204 / 0.065
     - 0.202 / 0.059
   * - write pointer 1
     - 0.431 / 0.106
     - 0.428 / 0.098
     - 0.176 / 0.041
     - 0.173 / 0.035
   * - read pointer 1
     - 0.413 / 0.086
     - 0.409 / 0.077
     - 0.169 / 0.034
     - 0.166 / 0.029
   * - write pointer 2
     - 0.404 / 0.081
     - 0.399 / 0.071
     - 0.167 / 0.032
     - 0.164 / 0.027
   * - read pointer 2
     - 0.409 / 0.091
     - 0.405 / 0.081
     - 0.168 / 0.036
     - 0.165 / 0.030
   * - write pointer 3
     - 0.429 / 0.085
     - 0.425 / 0.074
     - 0.175 / 0.033
     - 0.172 / 0.027
   * - read pointer 3
     - 0.457 / 0.132
     - 0.453 / 0.123
     - 0.185 / 0.050
     - 0.183 / 0.044

.. list-table:: Buffer read data, worst of each lane, kit / sign-off library (ns), limit 6.0
   :header-rows: 1

   * - Lane
     - 1.0, slow
     - ECO 1, slow
     - 1.0, fast
     - ECO 1, fast
   * - 0
     - 3.746 / 3.725
     - 3.723 / 3.701
     - 1.329 / 1.318
     - 1.321 / 1.310
   * - 1
     - 4.070 / 4.039
     - 4.075 / 4.044
     - 1.408 / 1.391
     - 1.410 / 1.393
   * - 2
     - 3.585 / 3.538
     - 3.641 / 3.595
     - 1.259 / 1.236
     - 1.276 / 1.253
   * - 3
     - 3.987 / 3.958
     - 3.987 / 3.958
     - 1.418 / 1.404
     - 1.418 / 1.404

.. list-table:: Clock insertion / skew at the slow corner (ns)
   :header-rows: 1

   * - Clock
     - Limits
     - 1.0, kit
     - 1.0, sign-off
     - ECO 1, kit
     - ECO 1, sign-off
   * - ``clk_core``
     - 3.0 / 0.6
     - 1.578 / 0.156
     - 1.564 / 0.154
     - 1.586 / 0.160
     - 1.573 / 0.159
   * - ``rx_clk0``
     - 1.2 / 0.5
     - 0.968 / 0.140
     - 0.951 / 0.135
     - 0.968 / 0.140
     - 0.951 / 0.135
   * - ``rx_clk1``
     - 1.2 / 0.5
     - 0.976 / 0.151
     - 0.959 / 0.145
     - 0.976 / 0.151
     - 0.959 / 0.145
   * - ``rx_clk2``
     - 1.2 / 0.5
     - 1.047 / 0.139
     - 1.029 / 0.134
     - 1.048 / 0.140
     - 1.030 / 0.135
   * - ``rx_clk3``
     - 1.2 / 0.5
     - 1.033 / 0.145
     - 1.014 / 0.142
     - 1.033 / 0.145
     - 1.014 / 0.142
   * - ``hclk``
     - none
     - 0.868 / 0.009
     - 0.858 / 0.008
     - 0.869 / 0.008
     - 0.858 / 0.008

.. list-table:: Clock insertion / skew at the fast corner, where no limit binds (ns)
   :header-rows: 1

   * - Clock
     - 1.0, kit
     - 1.0, sign-off
     - ECO 1, kit
     - ECO 1, sign-off
   * - ``clk_core``
     - 0.696 / 0.066
     - 0.687 / 0.065
     - 0.701 / 0.070
     - 0.692 / 0.069
   * - ``rx_clk0``
     - 0.421 / 0.063
     - 0.410 / 0.058
     - 0.421 / 0.063
     - 0.410 / 0.058
   * - ``rx_clk1``
     - 0.426 / 0.067
     - 0.415 / 0.063
     - 0.426 / 0.067
     - 0.415 / 0.063
   * - ``rx_clk2``
     - 0.462 / 0.060
     - 0.450 / 0.057
     - 0.462 / 0.061
     - 0.450 / 0.058
   * - ``rx_clk3``
     - 0.461 / 0.074
     - 0.448 / 0.071
     - 0.461 / 0.074
     - 0.448 / 0.071
   * - ``hclk``
     - 0.390 / 0.007
     - 0.383 / 0.006
     - 0.390 / 0.007
     - 0.383 / 0.006

The clock report prints no slew. The Gray report prints the clock slew at each
pointer source flop, at most 0.083 ns with the kit's library and 0.081 ns with
the sign-off one at the slow corner (0.036 and 0.035 ns at fast), on both
layouts. Sign-off holds the slew at every clock pin at the typical corner,
with the platform's library: 66.3 ps at 1.0 and 68.1 ps at ECO 1, in
``/var/cache/tpp-rel12/signoff/tpp`` and ``signoff/tpp_eco1``.

The adder report already read the platform's library, so its figures did not
move:

.. list-table:: Tower adder and transpose inputs (ns), before and after on each layout
   :header-rows: 1

   * - Figure
     - Floor
     - 1.0
     - ECO 1
   * - worst setup slack into the tower registers, slow
     - 1.3424
     - 1.3424
     - 1.4469
   * - ring select to tower setup slack, slow
     - none
     - 1.3424
     - 1.4469
   * - worst hold slack at the transpose ``A_DIN`` pins, fast
     - 0.0520
     - 0.0523
     - 0.0678

The bad-input cases of the section below ran with the new lists on the 1.0
layout of the release build (``/var/cache/tpp-check-libs/cases_run/cases``), and
all ten failed as they must. The timing cases printed::

    FAIL: write pointer 0 bit 3 delay 4.162 ns, limit 3.0 ns
    FAIL: clk_core insertion 22.531 ns, limit 3.0 ns
    FAIL: the report cannot run: loaded drivers without parasitics in .../missing_net.spef: 1, first u_buf0.write_gray\[0\]$_DFFE_PP0P_/Q

With ``CHECK_CELL_LIB`` pointed at a folder without the library, the Gray
report stopped with ``FAIL: the report cannot run:
.../sg13g2_stdcell_slow_1p08V_125C.lib is missing``.

Synthesis still maps with the kit's revision 0.1.4, and the ECO 1 cone script
reads pin directions and functions from it. Neither result is timed in this
record. The tables in the sections above, from the 43dae44 layout, were not
run again, and the library that they were made with is not recorded.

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
   * - fill timing with an empty tile list in its second extraction
     - fill timing
     - the fill does not raise the path nets' capacitance

The last row is not a case of ``run_cases.sh``. ``make fill-timing-fault``
plants ``tests/faults/fill_timing_no_tiles.patch`` in a copy of the fill
timing script, and the copy was run on tpp of the release build in
``/var/cache/tpp-rel13`` (see Timing with metal fill, Method).

A missing input file or variable also stops every script with a FAIL line.

TopMetal2 left to the chip
--------------------------

TopMetal2 belongs to the chip grid (Specification, Power grid), so the block
draws none and the kit's TM2.c rule, a global TopMetal2 density of 25% at
least, fails at both levels. ``scripts/topmetal2_check.py`` stands in for that
rule on the block's side. It takes the GDS layer numbers of TopMetal2 from the
kit's layer map and fails on any shape, of any datatype of that layer, in the
top cell or any cell below it, the SRAMs included. On the abstract it fails on
any PORT or OBS shape on TopMetal2 in the block's MACRO, and it prints the
outline, which is the area that the chip's TopMetal2 grid and fill must
cover. A missing file, a layer name that is not in the kit's layer map, a
missing top cell, MACRO or SIZE, a LEF line that it cannot parse, a VIA in a
port or obstruction, and a cell that the GDS names without drawing stop it
with a FAIL line.

``make checks`` runs ``check-topmetal2`` on the filled GDS of the level
(``CHECK_GDS``, which ``ECO1_CHECKS`` points at the ECO's), and ``make
signoff`` runs ``check-topmetal2-abstract`` on ``build/handoff/tpp.lef``
after the hand-off views are built. Both were run on the release build of
the current design in ``/var/cache/tpp-rel12``, with the logs in
``/var/cache/tpp-topmetal2``. Each took less than 5 s.

.. list-table:: TopMetal2 on the release build
   :header-rows: 1

   * - Input
     - What was read
     - Shapes on TopMetal2
   * - 1.0 filled GDS (``tpp/base/6_filled.gds``)
     - ``tpp`` and the 279 cells below it, 44 layers, 8 and 2 SRAM instances
     - none, layer 134 is not in the file
   * - ECO 1 filled GDS (``tpp/eco1/6_filled.gds``)
     - the same
     - none, layer 134 is not in the file
   * - abstract (``handoff/tpp.lef``)
     - MACRO ``tpp``, 2111.04 x 1319.22 um (2.7849 mm2) at origin 0 0, ports
       on Metal2, Metal3, Metal5 and TopMetal1, obstructions on Metal1 to
       TopMetal1
     - none in a port or obstruction

The abstract's run ended with::

    PASS: MACRO tpp has no OBS and no PIN PORT shape on TopMetal2, so TopMetal2 is free over its 2111.04 x 1319.22 um
    RESULT: PASS, no TopMetal2 in 1 LEF

Each check was seen to fail on a copy of its input with one TopMetal2 shape
added. A KLayout script of a few lines, kept outside the project, added a
10 x 10 um rectangle on 134/0 to the top cell of a copy of the 1.0 filled GDS,
and ``sed`` added a TopMetal2 obstruction to a copy of the abstract::

    $PYTHON_EXE add_tm2.py .../tpp/base/6_filled.gds bad_top.gds tpp 134/0 1000 600 1010 610
    make BUILD=/var/cache/tpp-rel12 check-topmetal2 CHECK_DIR=bad CHECK_GDS=bad_top.gds

    sed '/^  OBS$/a\    LAYER TopMetal2 ;\n     RECT  500 400 510 410 ;' tpp.lef > bad_obs.lef
    make BUILD=/var/cache/tpp-rel12 check-topmetal2-abstract CHECK_DIR=bad CHECK_LEF=bad_obs.lef

Both exited non-zero and printed::

    TopMetal2 is GDS layer 134, in this file on: 134/0
      134/0 in cell tpp: (1000,600;1010,610)
    FAIL: /var/cache/tpp-topmetal2/bad_top.gds: 1 shape on TopMetal2 in tpp and below
    RESULT: FAIL, TopMetal2 in 1 of 1 files

    OBS shapes on: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
      TopMetal2 in OBS, line 4959: RECT 500 400 510 410
    FAIL: /var/cache/tpp-topmetal2/bad_obs.lef: MACRO tpp has 1 shape on TopMetal2
    RESULT: FAIL, TopMetal2 in 1 of 1 files

The script also failed, as it must, on a 134/22 rectangle in the cell of the
64 x 64 SRAM (two shapes, one in each instance), a TopMetal2 polygon in the
port of ``VDD``, a misspelt ``RECT``, a layer ``TopMetal3``, a MACRO and a top
cell that are not there, and a missing file.

The check does not measure density, and it does not show that the chip meets
TM2.c or TM2.d, the maximum of 70%. It leaves out TopVia2 (layer 133), which
neither filled GDS holds. It reads no technology LEF, so it refuses a VIA in
the abstract rather than resolving its layers. The hand-off GDS is a copy of
the ECO's filled GDS, which the hand-off compares byte for byte, and was not
read again. TM2.c stays open at both levels in the pending list.
