Clock trees and routing of the first placements
================================================

These runs built the clock trees with ``flow/cts.tcl`` and took the design
through repair, global and detailed routing, the ECO stage and stream-out with
``make -f tools/route.mk gds``. Latencies are the mean of early and late
arrival at each register or SRAM clock pin, with 5% derates, read by the
timer on the flow's parasitics. They exclude the setup uncertainty.

Tree as built
-------------

The ``clk_core`` trunk leaves the corner pin on a ``sg13g2_buf_16`` at the
pin, runs north along the west edge and east to the centre of the core
sinks, with two repeaters on the way, and feeds the hub of the H-tree. The
hub drives two branch buffers, and each branch drives two taps. The trunk
and H-tree nets have a rule of double width and spacing and are kept to
Metal5 and TopMetal1. The tool builds the tree under each tap. Each lane
root sits at its pin and drives five gate drivers of eight clock gates each
and, through two ``sg13g2_buf_2``, the driver of the ungated flops.

Tap balancing
-------------

On the placement of d80f33f the four taps came out of the tool 0.28 ns
apart, because each tap's tree is built on its own and their sink counts
and spans differ (427 to 503 sinks). The CTS log showed it per tap net::

    Clock net "clock_tap_southwest_clock"  Latency 519.1 - 696.8 ps
    Clock net "clock_tap_northwest_clock"  Latency 695.0 - 876.9 ps
    Clock net "clock_tap_southeast_clock"  Latency 385.6 - 585.2 ps
    Clock net "clock_tap_northeast_clock"  Latency 379.6 - 599.1 ps

The repair step now measures the mean latency of each tap's registers at the
slow corner and puts a ``sg13g2_buf_4`` ahead of every tap that is more than
0.06 ns early, until none is. Two rounds added five buffers::

    Clock taps: round 0, latest 1.680 ns, southwest 1.536, northwest 1.680, southeast 1.398, northeast 1.417, 3 delayed
    Clock taps: round 2, latest 1.679 ns, southwest 1.679, northwest 1.674, southeast 1.654, northeast 1.675, 0 delayed

The skew bound below the taps went from 0.25 to 0.15 ns in the same change.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Before (564e4d9)
     - After (5f770e3)
   * - ``clk_core`` insertion, latest register
     - 1.733 ns
     - 1.698 ns
   * - ``clk_core`` spread of all sinks
     - 0.495 ns
     - 0.123 ns
   * - SRAM clock pins, mean
     - 1.346 ns
     - 1.599 ns
   * - ``clk_core`` registers, mean
     - 1.526 ns
     - 1.672 ns

Routed result
-------------

The routed design of 5f770e3 on the d80f33f placement, timed on the flow's
own extraction, gave the figures below. ``hclk`` has no limit of its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow (ns)
     - Spread, slow (ns)
     - Insertion, fast (ns)
     - Spread, fast (ns)
     - Limit (ns)
   * - ``clk_core``
     - 1.678
     - 0.114
     - 0.724
     - 0.049
     - 3.0 and 0.6
   * - ``rx_clk0``
     - 1.000
     - 0.240
     - 0.433
     - 0.103
     - 1.2 and 0.5
   * - ``rx_clk1``
     - 0.964
     - 0.145
     - 0.422
     - 0.065
     - 1.2 and 0.5
   * - ``rx_clk2``
     - 0.972
     - 0.119
     - 0.421
     - 0.056
     - 1.2 and 0.5
   * - ``rx_clk3``
     - 0.985
     - 0.246
     - 0.426
     - 0.104
     - 1.2 and 0.5
   * - ``hclk``
     - 0.685
     - 0.006
     - 0.313
     - 0.005
     -

The SRAM clock pins arrive 0.06 ns ahead of the core registers at the slow
corner, inside the 0.3 ns that the plan allows. In the lane trees the
ungated flops still arrive 0.1 ns ahead of the gated storage in lanes 0
and 3, which two lag buffers do not fully cover. Both spreads stay within
half of their limits.

Global routing left 424 gcell edges above the adjusted capacity, all with
free tracks, and detailed routing ended with no violation. The ECO stage
found 0.029 ns of hold slack on the extracted wires, below its 0.03 ns
margin, and repaired it to 0.080 ns with setup unchanged at 0.963 ns.

Checks of the route stage
-------------------------

The check behind ``make -f tools/route.mk route`` was run on bad inputs
once each. A detailed route stopped after its first iteration
(``DETAILED_ROUTE_END_ITERATION=1``) left one violation, and the stage
failed with ``detail_route: 1 router violations``. An antenna report with
one violation in it and a missing antenna report each failed
``check_route``, which passes on the clean route. Antenna violations could
not be left in a real route for this, because the detailed router repairs
them itself even with the flow's own repair turned off.

Not checked here
----------------

These figures come from the flow's timer. The sign-off run of this layout
and its DRC and LVS are recorded in the run record of the first sign-off pass. The placement in
the working tree at the time carried uncommitted changes to the scan stitch
and placement check.

Entry clock gates of the lane trees
-----------------------------------

The lane trees had the least insertion margin of the design: ``rx_clk3``
reached 1.157 ns against 1.2 ns at ``u_buf3.g_entry[3].word[3]`` in the
last whole sign-off runs. The build of 42d6a83 (``make gds THREADS=4``) gave the
same figures, read by ``make check-clocks-slow`` and ``check-clocks-fast``
with the parasitics of ``signoff run signoff/tpp.toml --only clocks --out
build/signoff/clocks``. A timer session on those parasitics then followed the
latest path of every entry clock gate. In lane 3 it read (slow corner,
arrival at the output, delay of the stage, load)::

    clock_lane3_root      buf_16   (16,1147)   0.158  0.132  6 loads, 458 um, 106 fF
    clock_lane3_gates1    buf_8    (362,1060)  0.338  0.155  8 gates, 55 fF
    u_buf3.g_entry[3]     slgcp_1  (383,1057)  0.723  0.380  slew 0.337 ns, 234 um, 52 fF
    clkbuf_0__00520_      buf_16   (604,1045)  0.999  0.266  5 loads, 140 fF
    clkbuf_leaf_0__00520_ buf_16   (465,1038)  1.152  0.142  7 flops
    u_buf3.g_entry[3].word[3]/CLK                1.157

The gate itself was the slow stage. Global placement had left all 40 gates
of each lane in one clump beside the write logic that drives their enables,
while the storage flops of an entry lie up to 550 um away (means of 247 to
328 um a lane). The tree tool puts its first buffer at the centre of the
flops, so the gate, which the kit has in one strength only, drove that wire
itself. Below 117 of the 160 gates the tool also added a third level of
buffers to cover the distance. The gate drivers were already at the centre of their
gates, and the levels below the gates are the fewest that the fanout limit of
8 allows (one buffer and five leaf buffers for 35 flops).

The lane part of ``flow/cts.tcl`` now moves every entry clock gate to the
centre of its storage flops before the tree is built, and group the gates
into sets of eight by place, starting from the gate farthest from the pin,
instead of by height alone. Each driver still sits at the centre of its
eight gates. After legalization the gates lie within 20 um of that centre, and every
gate has two levels of buffers below it.
The same path in lane 3 now reads::

    clock_lane3_root      buf_16   (16,1147)   0.164  0.137  6 loads, 785 um, 158 fF
    clock_lane3_gates0    buf_8    (616,1053)  0.387  0.176  8 gates, 53 fF
    u_buf3.g_entry[3]     slgcp_1  (594,1045)  0.598  0.207  slew 0.108 ns, 37 um, 14 fF
    clkbuf_0__00520_      buf_8    (629,1053)  0.817  0.216  5 loads, 139 fF
    clkbuf_leaf_0__00520_ buf_16   (468,1034)  0.997  0.162  7 flops
    u_buf3.g_entry[3].word[0]/CLK                1.001

The root and the drivers now carry the wire out to the storage, which costs
0.05 ns up to the gate, and the gate and the stage below it gain 0.23 ns. A
stronger cell was tried in the same session by ``replace_cell`` on the routed
parasitics. As gate driver, ``sg13g2_buf_16`` made every lane 0.005 to
0.010 ns later, and as first buffer below the gates 0.002 to 0.015 ns later,
because its larger input load slows the stage ahead. Neither was taken.

The figures below are from the builds of 42d6a83 and 6c56417, made and read
in the same way. Insertion and skew come from the clock report. The sign-off
figures come from ``signoff run signoff/tpp.toml --only
slack,corners,electrical`` with its own ``--out``, which passed on both. The
lane slacks are the worst path of each clock's path group in the ``func``
mode, read with ``report_checks -path_group`` on that run's parasitics and
Liberty. That session gives the sign-off run's own ``clk_core`` figures.

.. list-table:: Before (42d6a83) / after (6c56417), ns
   :header-rows: 1

   * - Clock
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
     - Setup slack, slow
     - Hold slack, fast
   * - ``rx_clk0``
     - 1.095 / 1.009
     - 0.242 / 0.128
     - 0.478 / 0.444
     - 0.106 / 0.063
     - 2.547 / 2.023
     - 0.091 / 0.110
   * - ``rx_clk1``
     - 1.102 / 1.055
     - 0.183 / 0.174
     - 0.485 / 0.456
     - 0.084 / 0.072
     - 2.927 / 2.408
     - 0.097 / 0.116
   * - ``rx_clk2``
     - 1.133 / 1.001
     - 0.332 / 0.173
     - 0.488 / 0.438
     - 0.139 / 0.079
     - 2.868 / 2.400
     - 0.106 / 0.114
   * - ``rx_clk3``
     - 1.157 / 1.001
     - 0.303 / 0.125
     - 0.486 / 0.448
     - 0.116 / 0.075
     - 2.485 / 1.840
     - 0.091 / 0.116
   * - ``clk_core``
     - 1.701 / 1.691
     - 0.207 / 0.203
     - 0.762 / 0.756
     - 0.099 / 0.097
     - 0.838 / 0.938
     - 0.027 / 0.029

The lane trees now have 0.145 ns of insertion margin at the least
(``rx_clk1``), against 0.043 ns before. Sign-off's ``clocks`` check passed
on both builds.

Setup in the lane domains lost 0.47 to 0.65 ns, and stays above 1.8 ns. In
lanes 0, 1 and 3 the worst path now ends at a gate's enable, which must reach
the storage from the write logic. In lane 3 its last cell, an
``sg13g2_nor4_1``, drives 54 fF with a slew of 1.44 ns, below the Liberty
limit of 2.51 ns. In lane 2 it ends at a storage flop, whose clock arrives
earlier than before, on a write data path that the repair buffered
differently. The ``clk_core`` figures moved by the repair's changes around
the new cells, and the global router ended with 43 tracks of overflow on 37
gcell edges instead of 27 on 25, none of them short of tracks. Detailed
routing left no violation, and the utilization after routing went from
54.48% to 54.33%.

Some storage flops of lanes 0 and 2 are placed east of the lane band (up to
x = 808 um in lane 0), which lengthens the nets below their gates. That
belongs to the floorplan and was left. The whole sign-off run, DRC, LVS and
the project's other checks were not run on this build, and the README and
``runs/signoff.csv`` still give the figures of the last whole run.

On the release build of 115b9fc, with the RTL change of 4ae39a7, the
project's clock report read the lane insertions at the slow corner as 0.968,
0.976, 1.047 and 1.033 ns (``rx_clk0`` to ``rx_clk3``), with skew at most
0.151 ns, and ``clk_core`` at 1.578 ns with 0.156 ns of skew
(``runs/release.rst``). The thinnest lane margin is 0.153 ns, on ``rx_clk2``.
