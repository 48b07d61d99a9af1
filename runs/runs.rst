Runs
====

Every run below used the slow corner for setup and the fast corner for hold,
with 5% derates and the specification's uncertainty. Placement runs time ideal
clocks on estimated wires. Overflow is the global router's count of missing
tracks after its extra iterations, with the flow's layer adjustments unless
the row says otherwise. Routed runs are timed by the sign-off command on
extracted wires, with propagated clocks, and their DRC column gives the
router's own count. Utilization is standard cells and SRAMs over the core, at
the start of placement and after detailed placement or routing where it was
read, so it gives the area. At depth 80 the core is 2090.88 x 1296.54 um
(2,710,909 um2), so 53.0% is 1,436,956 um2 of cells and SRAMs, of which the
ten SRAMs take 738,737 um2. The area column gives the standard cells alone,
without fill. Where the sign-off command or ``make check-cells`` read it, it
is their figure; for the older rows it follows from the placed utilization,
rounded to 1,000 um2, since the area itself was not read.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS ``clk_core`` / worst lane (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks)
     - DRC
     - Utilization, start / placed
     - Standard-cell area, placed (um2)
     - Commit
   * - ``place-64-free``, depth 64
     - detailed placement
     - +0.82 / +0.95
     - 0
     - not read
     - not run
     - n/a
     - 53.0% / not read
     - not read
     - before 6f63820
   * - ``place-80-band500``, lanes fenced to the end
     - detailed placement
     - +0.83 / +0.62
     - 0
     - not read
     - 129,871
     - n/a
     - 53.0% / 53.1%
     - about 701,000, from the utilization
     - 6f63820
   * - ``place-80-band683``, lanes fenced to the end
     - detailed placement
     - −2.45 / −1.11
     - −58.9
     - not read
     - 241,328
     - n/a
     - 53.0% / not read
     - not read
     - between 6f63820 and d80f33f
   * - ``place-80-free``, no fences
     - detailed placement
     - +0.88 / +1.14
     - 0
     - not read
     - 62
     - n/a
     - 53.0% / not read
     - not read
     - between 6f63820 and d80f33f
   * - ``place-80-release``, fenced for the first placement only
     - detailed placement
     - +0.86 / +2.18
     - 0
     - −0.41 (into ``u_transpose.u_bank0`` ``A_DIN[31]``)
     - 658
     - n/a
     - 53.0% / 52.8%
     - about 693,000, from the utilization
     - d80f33f
   * - ``place-80-labels``, lane and core labels grown together, RTL of 3448684
     - detailed placement
     - +0.85 / +2.50
     - 0
     - −0.43 (into ``u_transpose.u_bank0`` ``A_DIN[31]``)
     - 25
     - n/a
     - 53.0% / 52.8%
     - about 693,000, from the utilization
     - 7bea136
   * - ``place-80-pins``, lane clock pins inside their groups, stream pins on Metal5
     - detailed placement
     - +0.72 / +2.57
     - 0
     - −0.31 (into ``u_transpose.u_bank0`` ``A_DIN[28]``)
     - 20
     - n/a
     - 53.0% / 52.8%
     - about 693,000, from the utilization
     - e443b26
   * - ``route-80-release-taps``, sign-off timing on extracted wires
     - routed, GDS
     - +0.94 / +2.10
     - 0
     - +0.048 (``clk_core``, func fast)
     - 542 (424 gcell edges, each with free tracks)
     - 0 router violations, KLayout not run
     - 53.0% / 54.5%
     - about 739,000, from the utilization
     - 5f770e3 on the d80f33f placement
   * - ``route-80-release-ports``, sign-off timing on extracted wires
     - routed, GDS
     - +0.94 / +2.10
     - 0
     - +0.025 (``clk_core``, func fast)
     - 542 (424 gcell edges, each with free tracks)
     - 0 router violations, KLayout not run
     - 53.0% / 54.5%
     - about 739,000, from the utilization
     - e293eb7 on the d80f33f placement
   * - ``signoff-full-1``, the first whole sign-off run
     - routed, GDS, every check
     - +0.84 / +2.49
     - 0
     - +0.027 (``clk_core``, func fast)
     - 20 (19 gcell edges, each with free tracks)
     - 0 router violations, 0 KLayout markers
     - 53.0% / 54.5%
     - about 739,000, from the utilization
     - 43dae44
   * - ``signoff-clean-2``, whole sign-off run on a clean clone
     - routed, GDS, every check
     - +0.84 / +2.49
     - 0
     - +0.027 (``clk_core``, func fast)
     - 20 (19 gcell edges, each with free tracks)
     - 0 router violations, 0 KLayout markers
     - 53.0% / 54.5%
     - about 739,000, from the utilization
     - 5c45656
   * - ``signoff-clean-3``, the same build, SIGNOFF PASS
     - routed, GDS, every check
     - +0.84 / +2.49
     - 0
     - +0.027 (``clk_core``, func fast)
     - 20 (19 gcell edges, each with free tracks)
     - 0 router violations, 0 KLayout markers
     - 53.0% / 54.5%
     - about 739,000, from the utilization
     - build of 5c45656, read at c7d3dc7
   * - ``route-80-gates-placed``, entry clock gates at their storage, sign-off timing only
     - routed, GDS
     - +0.94 / +1.84
     - 0
     - +0.029 (``clk_core``, func fast)
     - 43 (37 gcell edges, each with free tracks)
     - 0 router violations, KLayout not run
     - 53.0% / 54.3%
     - about 733,000, from the utilization
     - 6c56417
   * - ``route-80-eco``, ECO on the sign-off basis, sign-off timing only
     - routed, GDS
     - +0.84 / not separated
     - 0
     - +0.050 (``clk_core``, func fast)
     - not read
     - 0 router violations, KLayout not run
     - 53.0% / 54.5%
     - 738,172 (``make check-cells``)
     - 01e85a1
   * - ``route-80-rtlfix``, reader pair 1 on the core reset, sign-off subset with gatesim
     - routed, GDS
     - +0.87 / not separated
     - 0
     - +0.052 (``clk_core``, func fast)
     - not read
     - 0 router violations, KLayout not run
     - 53.0% / 54.5%
     - not read
     - 4ae39a7
   * - ``release-1.0``, clean clone, ``make release``, SIGNOFF PASS and release bars
     - routed, GDS, every check, hand-off
     - +0.88 / not separated
     - 0
     - +0.052 (``clk_core``, func fast)
     - not read
     - 0 router violations, 0 KLayout markers (main and extra rules)
     - 53.0% / 54.5%
     - 737,394 (sign-off and ``make check-cells``)
     - 115b9fc
   * - ``eco1-run1``, ECO 1 on the 1.0 database, sign-off subset
     - ECO stage, routed
     - +0.27 / not separated
     - 0
     - +0.057 (``clk_core``, func fast)
     - not read
     - 0 router violations, KLayout not run
     - not read
     - not read
     - 16b48a2
   * - ``eco1-run2``, 1.0 cells held, 1.0 buffer chains kept, sign-off subset
     - ECO stage, routed
     - +0.34 / not separated
     - 0
     - +0.058 (``clk_core``, func fast)
     - not read
     - 0 router violations, KLayout not run
     - not read
     - not read
     - 8b0832f
   * - ``eco1-run3-dev3``, ring decode copied, one gate upsized, sign-off subset, ``clocks`` failed
     - ECO stage, routed
     - +0.46 / not separated
     - 0
     - +0.054 (``clk_core``, func fast)
     - not read
     - 0 router violations, KLayout not run
     - not read
     - not read
     - work tree of bb1b3b9 and 53eea45, flops at their logic
   * - ``eco1-run3-dev4``, new flops beside their clock siblings, sign-off subset
     - ECO stage, routed
     - +0.10 / not separated
     - 0
     - +0.060 (``clk_core``, func fast)
     - not read
     - 0 router violations, KLayout not run
     - not read
     - not read
     - work tree of 53eea45, repair margin 0
   * - ``eco1-run3-dev5``, ECO repair aims at 0.3 ns of setup, sign-off subset
     - ECO stage, routed
     - +0.42 / not separated
     - 0
     - +0.060 (``clk_core``, func fast)
     - not read
     - 0 router violations, KLayout not run
     - not read
     - not read
     - 5fe96ab
   * - ``release-1.1``, clean clone, ``make release``, both levels SIGNOFF OPEN, release bars fail on the open items
     - routed, GDS, filled, every check, hand-off
     - +0.42 / not separated
     - 0
     - +0.060 (``clk_core``, func fast)
     - not read
     - 0 router violations; KLayout: TM2.c only (main, extra and density rules)
     - 53.0% / 54.6%
     - 741,939 (sign-off)
     - 76a4fb0
   * - ``eco1-run4-a7``, held routes, gates off 1.0's Metal2 wires, flops beside siblings, sign-off subset, 1,718 nets rerouted, not taken
     - ECO stage, routed
     - +0.35 / not separated
     - 0
     - +0.054 (``clk_core``, func fast)
     - not read
     - 0 router violations, KLayout not run
     - not read
     - not read
     - f6fa62b, trunks held, repair margin 0.3
   * - ``eco1-run4-a8``, as a7 with a repair setup margin of 0.45 ns and the clock trunks free, sign-off subset, 1,719 nets rerouted, three slew limits over, not taken
     - ECO stage, routed
     - +0.41 / not separated
     - 0
     - +0.054 (``clk_core``, func fast)
     - not read
     - 0 router violations, KLayout not run
     - not read
     - not read
     - f6fa62b, 6d2540c
   * - ``release-1.1-b``, clean clone, ``make release`` in one command, both levels SIGNOFF OPEN, release bars fail on the two open items only
     - routed, GDS, filled, every check, hand-off
     - +0.42 / not separated
     - 0
     - +0.060 (``clk_core``, func fast)
     - not read
     - 0 router violations; KLayout: TM2.c only (main and density rules, extra rules in the level runs)
     - 53.0% / 54.6%
     - 741,939 (sign-off)
     - 02b771f
   * - ``lp-base``, release 1.2 baseline: the 1.1 RTL on a new layout with no power measure, whole sign-off, drc fails on TM2.c alone; 89.019 mW in the traffic window
     - routed, GDS, filled, every check
     - +0.98 / +1.75
     - 0
     - +0.052 (``clk_core``, func fast)
     - 44 (global route, 42 edges)
     - 0 router violations; KLayout: TM2.c only
     - 53.1% / 54.4%
     - 736,521 (sign-off)
     - 4a3e338
   * - ``lp-step1``, release 1.2 with the write-bus gating alone, ``--only power`` 77.836 mW
     - routed, GDS
     - +0.93 / not separated (sign-off basis)
     - 0
     - +0.048 (sign-off basis)
     - 3 (global route)
     - 0 router violations, KLayout not run
     - not read / 54.7%
     - 743,120 (flow)
     - d936580
   * - ``lp-step2``, with the 41 clock gates, ``A_DIN`` gating and the repeated-read skip, 73.011 mW
     - routed, GDS
     - +0.97 / not separated (sign-off basis)
     - 0
     - +0.028 (sign-off basis)
     - 8 (global route)
     - 0 router violations, KLayout not run
     - not read / 54.8%
     - 747,852 (flow)
     - b8e4155
   * - ``lp-step3a``, with the trees for power and the recovery, 71.495 mW; transpose ``A_DIN`` hold 0.0470 ns under its floor, not taken
     - routed, GDS, filled, sign-off subset
     - +0.96 / not separated
     - 0
     - +0.045 (``u_cal7`` ``A_DIN``, func fast)
     - 9 (global route)
     - 0 router violations, KLayout not run
     - not read / 54.6%
     - 740,388 (flow)
     - b96d37f
   * - ``lp-step3b``, as step 3a with an ECO hold margin of 0.065 ns, 71.498 mW, whole sign-off with ``--record``, release bars fail on TM2.c alone; withdrawn for the readers' pair 1 under a lane reset
     - routed, GDS, filled, every check
     - +0.96 / not separated
     - 0
     - +0.048 (``u_cal3`` ``A_DIN``, func fast)
     - 9 (global route)
     - 0 router violations; KLayout: see ``power.rst``
     - 53.25% / 54.57%
     - 740,497 (flow)
     - 749c65b
   * - ``lp-fix1``, the readers' pair 1 corrected with a status gate of its own; core skew 0.711 ns over its limit, not taken
     - routed, GDS, filled, sign-off subset
     - +0.97 / not separated
     - 0
     - +0.056 (func fast)
     - not read
     - 0 router violations, KLayout not run
     - not read
     - not read
     - 158bb3a
   * - ``lp-final``, the status bits on the free clock, 72.244 mW, whole sign-off with ``--record``
     - routed, GDS, filled, every check
     - +0.94 / not separated
     - 0
     - +0.056 (func fast)
     - 6 (global route)
     - 0 router violations; KLayout: see ``power.rst``
     - 53.24% / 54.29%
     - 732,940 (flow)
     - 4571ca0
   * - ``release-1.2``, clean clone, ``make release``: the layouts of 1.0 and 1.1 equal their release builds and that of ``tpp_lp`` equals ``lp-final``; ``tpp`` and ``tpp_lp`` SIGNOFF OPEN on TM2.c, release bars of ``tpp_lp`` fail on TM2.c alone with ``record`` passed; the ``tpp_eco1`` run ended by the out-of-memory killer and made again alone on the same build, SIGNOFF OPEN with 30 passed, open on TM2.c and nets_rerouted as in 1.1
     - routed, GDS, filled, every check, hand-off
     - +0.94 / not separated
     - 0
     - +0.056 (func fast)
     - not read
     - 0 router violations; KLayout: TM2.c only (main and density rules, extra rules in the level runs)
     - 53.24% / 54.29% (the layout of ``lp-final``)
     - 732,940 (sign-off)
     - f62c5d4
   * - ``release-1.2-b``, clean clone, ``make release`` in one command, three sign-offs at a time: the layouts of 1.0 and 1.1 equal their release builds and that of ``tpp_lp`` equals ``lp-final``; all three levels SIGNOFF OPEN on their listed rows with ``record`` passed, release bars of ``tpp_lp`` fail on TM2.c alone
     - routed, GDS, filled, every check, hand-off
     - +0.94 / not separated
     - 0
     - +0.056 (func fast)
     - not read
     - 0 router violations; KLayout: TM2.c only (main and density rules, extra rules in the level runs)
     - 53.24% / 54.29% (the layout of ``lp-final``)
     - 732,940 (sign-off)
     - a39a4b1
   * - ``lp-mend-1``, the mended RTL of 089e9dc with the floorplan guard at 52.5% to 53.5%
     - floorplan, stopped
     - -
     - -
     - -
     - -
     - -
     - 53.62% / -
     - -
     - 089e9dc
   * - ``lp-mend-2``, the reset copies sampling the raw reset pins
     - global placement, stopped on five unconstrained endpoints
     - -
     - -
     - -
     - -
     - -
     - 53.63% / -
     - -
     - 089e9dc (before its final form)
   * - ``lp-mend``, ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF OPEN on TM2.c alone, 30 passed, own scripts, hand-off (``resets_and_seek.rst``)
     - routed, GDS, filled, every check, hand-off
     - +0.667 / +1.549
     - 0
     - +0.041 (func fast)
     - not read
     - 0 router violations; KLayout: TM2.c only
     - 53.63% / 54.68%
     - 743,661 (sign-off)
     - e6e3fa7
   * - ``release-1.2-c``, clean clone, ``make release``: the layout equals ``lp-mend``; ``tpp_lp`` SIGNOFF OPEN on TM2.c with ``record`` passed, release bars fail on TM2.c alone
     - routed, GDS, filled, every check, hand-off
     - +0.667 / +1.549
     - 0
     - +0.041 (func fast)
     - not read
     - 0 router violations; KLayout: TM2.c only
     - 53.63% / 54.68% (the layout of ``lp-mend``)
     - 743,661 (sign-off)
     - fc1045c
   * - ``lp-clear-1``, the reader's clear on a core edge, ECO stage of e6e3fa7; sign-off's timing check alone: transpose ``A_DIN`` hold 0.0329 ns, under its floor (``lane_reader_clear.rst``)
     - routed, GDS
     - +1.009 / not read
     - 0
     - +0.033 (func fast)
     - not read
     - not read
     - 53.60% / not read
     - not read
     - 733f0e2
   * - ``lp-clear-2``, the ECO stage extracts with the LEF's cut resistances, hold margin 0.065 ns; timing check alone: ``A_DIN`` hold 0.0515 ns
     - routed, GDS
     - +1.009 / not read
     - 0
     - +0.051 (func fast)
     - not read
     - not read
     - 53.60% / not read
     - not read
     - 5c8a0cd with a margin of 0.065 ns
   * - ``lp-clear``, ECO hold margin 0.08 ns, ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF OPEN on TM2.c alone, 30 passed, own scripts, hand-off (``lane_reader_clear.rst``)
     - routed, GDS, filled, every check, hand-off
     - +1.009 / +1.776
     - 0
     - +0.069 (func fast)
     - not read
     - 0 router violations; KLayout: TM2.c only
     - 53.60% / 54.67%
     - 743,429 (sign-off)
     - 5c8a0cd
   * - ``release-1.2-d``, clean clone, ``make release``: the layout equals ``lp-clear``; ``tpp_lp`` SIGNOFF OPEN on TM2.c with ``record`` passed, release bars fail on TM2.c alone
     - routed, GDS, filled, every check, hand-off
     - +1.009 / +1.776
     - 0
     - +0.069 (func fast)
     - not read
     - 0 router violations; KLayout: TM2.c only
     - 53.60% / 54.67% (the layout of ``lp-clear``)
     - 743,429 (sign-off)
     - 9b29083

The records ``floorplan.rst`` and ``lane_band.rst`` give the causes and the
fixes behind the placement rows, ``clock_tree.rst`` those behind the routed
rows, and ``first_pass.rst``, ``second_pass.rst`` and ``signoff_pass.rst``
the whole sign-off runs, ``eco.rst`` the ECO stage, ``release.rst`` the
release build of 1.0, ``eco1.rst`` the runs of ECO 1, ``release_1_1.rst``
the release build of 1.1, ``power.rst`` the baseline, the power plan and the
measured steps of release 1.2, ``release_1_2.rst`` its release build, and
``resets_and_seek.rst`` the mended RTL of release 1.2 and its layout, and
``lane_reader_clear.rst`` the readers' clear on a core edge and its layout. The picture ``tpp_place.png`` shows ``place-80-pins`` and is
made by ``make -f tools/pnr.mk layout_picture``.
