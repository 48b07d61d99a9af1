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
