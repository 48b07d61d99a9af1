ECO 1 on the routed database of release 1.0
============================================

ECO 1 adds the 12-bit ``TOWER_MASK`` register to ``u_regs``, changes the ID
constant and the register read path, and in each tower adder adds the flops
``mask_select[0..2]`` (a copy of the ring decode), ``event_mask[1]``,
``event_mask[2]`` and ``tower_masked`` with an AND behind the tower register,
so that the tower words into the transpose SRAMs change. The first two runs
below had no ``mask_select``; the third added it.
The stage patches the routed 1.0 database with the logic of the resynthesized
netlist, moves no 1.0 cell, and writes the flow variant ``eco1``.

Estimate
--------

The estimate was written before the first layout run, from the patch plan of
``scripts/eco_cones.py`` (``build/eco1/plan/summary.txt``). Cells added and
removed come from the netlist comparison. Resized cells, antenna diodes and
hold buffers are guesses from the 1.0 timing ECO, and rerouted nets are the
nets whose pins the plan changes, with an allowance for repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Estimate
   * - cells added
     - 579 (24 flops, 543 gates, 12 tie cells)
     - 620
   * - cells removed
     - 509
     - 540
   * - cells resized
     - 0
     - 15
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 851 nets with changed pins
     - 910

Stage
-----

``make eco1-layout`` builds the variant from the resynthesized netlist and
the routed 1.0 database. The patch plan compares the 1.0 and the ECO netlist
endpoint by endpoint (register and macro inputs, output ports), with
registers, macros, ports and constants as anchors matched by name. An
endpoint whose cone differs in structure is judged by 1,024 random patterns
and then by decision diagrams. Its new cone is copied into the database,
reusing every routed net that is proved equal to a net of the new cone, and
the cells left without loads are swept. The layout script then places only
the new cells, routes the nets whose pins changed, repairs on the sign-off
basis until the margins hold, checks antennas, fills and writes
``6_1_fill.odb``. The flow's final report and stream-out follow.

The 24 new flops are scan flops, stitched each into the nearest link of the
``clk_core`` chains 12 to 18, and ``scan_chains.txt`` of the variant lists
them. The chain check (``tests/scan/trace_chains.py`` on the variant's
``6_final.v``) passed all 20 chains and all 7,907 scan flops. The flops of the
adders have no reset in the RTL and get a tie-high cell each on ``RESET_B``.
Each flop takes the clock leaf and reset net of the nearest sibling whose nets
have fewer than 8 loads. This paragraph and the plan below describe the
second run; in the third run the 36 new flops stand beside their siblings,
and the chain check passed all 20 chains and all 7,919 scan flops
(``runs/release_1_1.rst``).

Patch plan of the second run:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - new registers
     - 24
   * - changed endpoints (120 transpose ``A_DIN``, 12 ``ack_rdata``, ``ack_error``)
     - 133
   * - endpoints that differ in structure only, left as they are
     - 278
   * - gates copied, tie cells
     - 541, 12
   * - cells swept
     - 509
   * - register outputs given a buffer for the patch's loads
     - 20

What failed first
-----------------

A purely structural comparison flagged 2,323 endpoints, because synthesis of
the patched RTL restructured logic far from the change (a reset mux with its
inputs swapped, for example). Random patterns alone then missed the real
change of ``ack_rdata`` and ``ack_error``, since an address decode is hit too
rarely. Decision diagrams settled both, with a bound of 200,000 nodes.

The first complete database failed sign-off's ``equiv`` on 25
registers (``ack_rdata[0..11]``, ``ack_error``, ``tower_mask[*]``). The
router's repairs of 1.0 keep gate names but move inverters, so that two gates
(``_15109_`` on ``core_addr[10]``, for example) drive the complement of their
namesake in the synthesized netlist. The plan now checks each reused net by
simulating the routed netlist and proves a replacement where the name
misleads. ``equiv`` then passed.

The first layout also left 60 slew and 14 fanout violations, mostly on the
transpose ``A_DIN`` nets, whose large 1.0 repair buffers were swept with their
dead nets. Each repair round now starts with ``repair_design``. The first
repair round read hold at 0.016 ns after the route, so the rounds repeat until
both margins hold (two rounds sufficed).

The tower adders' worst path lost 0.53 ns at first, because the patch loaded
``ring_select[2]`` with a wire to the new mask logic. Register outputs whose
paths have under 2 ns of slack now drive the patch through a buffer beside
the register.

Results
-------

Stage figures are from ``build/pnr/logs/ihp-sg13g2/tpp/eco1/6_eco1.log``,
sign-off figures from ``build/signoff/eco1_h_frozen`` and
``build/signoff/eco1_h_slack``, all on the same layout.

.. list-table:: Worst slack of the stage, ns
   :header-rows: 1

   * - Scene
     - Setup before
     - Hold before
     - Setup patched
     - Hold patched
     - Setup after
     - Hold after
   * - slow
     - 0.880
     - 0.220
     - -0.739
     - 0.220
     - 0.007
     - 0.247
   * - slow_shift
     - 0.942
     - 0.220
     - 0.805
     - 0.220
     - 0.802
     - 0.248
   * - fast
     - 2.654
     - 0.052
     - 2.654
     - 0.027
     - 2.654
     - 0.056
   * - fast_shift
     - 2.654
     - 0.052
     - 2.654
     - 0.027
     - 2.654
     - 0.056

.. list-table:: Paths named by the change, ns
   :header-rows: 1

   * - Path
     - Before
     - After
   * - transpose ``A_DIN`` hold, fast
     - +0.052
     - +0.056
   * - tower adder setup (``ring_select`` to ``tower[*]``), slow
     - +1.221
     - +1.131

.. list-table:: Change counts
   :header-rows: 1

   * - Figure
     - Estimate
     - Stage
     - Sign-off
   * - cells added
     - 620
     - 794
     - 794
   * - cells removed
     - 540
     - 509
     - 509
   * - cells resized
     - 15
     - 3
     - 3
   * - cells moved
     - 0
     - 1
     - 1
   * - nets rerouted
     - 910
     - 1,615
     - 2,157

Sign-off's ``slack`` passed with +0.269 ns setup and +0.0565 ns hold, and
``equiv`` passed. ``frozen`` fails only on what the ECO must change: 509
removed cells and one moved cell under ``placement``, and the 24 new flops
under ``clock_tree``. Those need ``except`` entries in the sign-off
configuration. The moved cell is ``_15169_``, an inverter that
``repair_design`` sized from ``inv_1`` to ``inv_2`` for the fanout of 15 that
the patch gave its output, and shifted by one site.

Second run
----------

The second run changes the layout script in three ways. During each repair
round every cell of 1.0 is ``dont_touch``, so that repair sizes or buffers
only the ECO's own cells, and the footprint restriction is gone. The
changed endpoints keep the repair and hold buffers of 1.0 in front of them.
Where the net of an endpoint is driven by a buffer of 1.0 and all its loads
are changed endpoints with the same new driver, the patch drives the input
of that buffer chain instead, so the chain keeps its cells, nets and wires.
This holds for 92 of the 133 endpoints. The script also sources the timing
modes from ``flow/route_modes.tcl`` again, which the move of the script had
broken, and reports the tower adder's worst path before the patch and after
repair.

The layout is ``build/pnr/results/ihp-sg13g2/tpp/eco1`` (log
``build/pnr/logs/ihp-sg13g2/tpp/eco1/6_eco1.log``), and sign-off's figures are
from ``build/signoff/h5_check`` (``frozen``, ``equiv``, ``slack``). The layout
was built again with only the added reports, and its ``6_final.def`` was
identical byte for byte.

.. list-table:: Change counts, sign-off
   :header-rows: 1

   * - Figure
     - Goal
     - First run
     - Second run
   * - cells added
     - 1,240
     - 794
     - 660
   * - cells removed
     - 1,080
     - 509
     - 354
   * - cells resized
     - 30
     - 3
     - 0
   * - cells moved
     - 0
     - 1
     - 0
   * - nets rerouted
     - 1,820
     - 2,157
     - 1,899

The rerouted nets were sorted by comparing each net of the 1.0
``6_final.def`` with the variant's, by name, pins and wiring. The comparison
gave 2,158 for the first run (one more than sign-off) and 1,899 for the
second, the same as sign-off.

.. list-table:: Rerouted nets by cause
   :header-rows: 1

   * - Cause
     - First run
     - Second run
   * - nets deleted with swept cells
     - 509
     - 354
   * - new nets of the patch (24 flops, 541 gates, 12 tie cells)
     - 577
     - 577
   * - new nets of the 20 isolation buffers
     - 20
     - 20
   * - new nets of repair buffers (hold, slew, fanout)
     - 197
     - 63
   * - nets whose pins changed
     - 626
     - 649
   * - nets with the same pins that the router rewired
     - 229
     - 236

The 236 nets with unchanged pins are neighbours that the detailed router
moved while it cleared the violations of the patch route (470 in its first
iteration). They are not caused by the global route. Accepting its overflow
(``-allow_congestion -congestion_iterations 0``) left 237 of them, so that
change was taken back. The goal of 1,820 is still missed by 79 nets.

.. list-table:: Worst slack, ns
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - stage setup, slow
     - 0.007
     - 0.034
   * - stage hold, fast (transpose ``A_DIN``)
     - 0.056
     - 0.060
   * - sign-off setup
     - 0.269
     - 0.342
   * - sign-off hold
     - 0.0565
     - 0.0582
   * - stage tower adder setup, slow (1.0: 1.221)
     - 1.131
     - 1.093
   * - sign-off tower adder setup, slow (1.0: 1.342)
     - 1.250
     - 1.209

The sign-off figure of 1.0 for the tower adder is from ``build/signoff/rtlfix``.
``equiv`` passed. ``frozen`` fails only on its ``except`` list, which still
names the 509 removed cells of the first run, so that 155 of its names
(``hold18470`` and others) now match no change. Placement and clock tree
otherwise show only the 354 removed cells and the 24 added flops.

The tower adder's worst path (``u_adder3.ring_select[2]`` to
``u_adder3.tower[13]``) lost 0.128 ns at the stage. The stage's reports of
the same path before and after give the cause:

.. list-table:: Tower adder path, stage, slow
   :header-rows: 1

   * - Item
     - 1.0
     - ECO
   * - ``ring_select[2]`` net load, fF
     - 12.1
     - 19.1
   * - ``ring_select[2]/Q`` delay, ns
     - 0.370
     - 0.406
   * - ``_26285_`` delay (input slew 0.089 to 0.124 ns), ns
     - 0.431
     - 0.458
   * - ``_22202_`` net load, fF
     - 97.5
     - 101.2
   * - ``_22202_`` delay, ns
     - 1.098
     - 1.135
   * - launch clock latency, ns
     - 1.447
     - 1.454

About 64 ps come from the ``ring_select[2]`` net and the gate after it. The
net carries the input of the isolation buffer, and its wire was rerouted when
the buffer's pin was added. About 46 ps come from ``_22202_`` and the gate
after it. Its own wire is unchanged, but patch wires now run beside it. The
rest comes from the clocks and small load changes along the path. A clone of
``ring_select`` beside the mask logic would remove the first part. It was
not tried, because the clone would need its own scan link and a ``frozen``
exception.

Sign-off's worst setup path runs from ``u_bridge.core_addr[7]`` to
``u_regs.tower_mask[4]``. In the first layout of this run it had +0.037 ns
at the stage (whose worst, into ``tower_mask[9]``, had +0.031 ns) and
+0.291 ns at sign-off (``build/signoff/h5_check_run1``). Clocks, uncertainty,
pessimism removal and setup time agree within 0.013 ns. The data path is
0.264 ns slower at the stage, spread over all 21 stages, and each net's load
is 0 to 13 % higher there (134.2 fF against 125.5 fF on ``core_addr[7]``).
Both scale capacitance by 1.12 at slow and use the same extraction rules and
cut resistances, so the difference lies in the extraction itself. The stage
extracts with the layout tool's own extractor, and sign-off with OpenRCX
(543,978 pieces of metal at the stage, 208,489 RC segments at sign-off). The
stage is the pessimistic side.

Third run
---------

The third run gives the adders their slack of 1.0 back and is the layout of
release 1.1. Its tries, in order, each from a clean ECO stage on the same 1.0
database:

1. The RTL patch gives the mask logic its own copy of the ring decode,
   ``mask_select``, so that no patch wire loads ``ring_select``. That makes
   36 new registers. The plan first stopped with "no sibling with room on its
   clock and reset nets" for ``u_regs.tower_mask[6]``: the twelve added flops
   had taken the clock leaves with room. Flops with a reset, which need room
   on two nets, now choose first.
2. The adder path still read 1.115 ns at the stage (1.0: 1.221). The net
   ``u_adder3.ring_select[2]`` had grown from 40 to 74.5 um of wire: the plan
   had stitched ``tower_mask[9]`` into the scan chain behind that flop. New
   flops no longer join a chain behind a ring select or a calibration data
   register (``ECO1_CHAIN_AVOID`` in the layout's make include).
3. The path then read 1.181 ns. The nets on it now had their 1.0 pins and
   wires, and the remaining 40 ps came from the launch clock (12.5 ps later)
   and from the neighbours of the long select net ``_11879_`` (421 um, 79.6
   to 82.0 fF), whose coupling to patch wires rises. A new step upsizes, in
   place, the 1.0 gate with the largest delay on the adders' worst path
   where the larger cell fits in the free sites beside it, until the path
   has its 1.0 slack. One inverter, ``_22203_`` (``inv_1`` to ``inv_2``, 0.62
   ns on 29 fF), took the stage figure to 1.423 ns. ``_22202_``, the slowest
   gate, has no room to grow without a move.
4. Holding every unchanged net ``dont_touch`` during each detailed route was
   tried against the rewired neighbours. It changed nothing (242 nets with
   unchanged pins rewired, against 236 in the second run) and was taken out.
5. Sign-off of that layout (``build/signoff/dev3``: ``frozen``, ``equiv``,
   ``slack``, ``clocks``, ``electrical``, ``goals``) failed ``clocks``: the
   clock slew at the typical corner reached 164.25 ps against 150 at
   ``u_adder2.mask_select[2]``, 11 pins over. Each flop had stood at the
   centre of its logic, with a clock wire of up to 580 um to the leaf of its
   sibling. Each new flop now stands beside its sibling, and its data wires
   are the long ones.
6. ``clocks`` then passed (``build/signoff/dev4``), but setup fell to +0.099
   ns, from ``u_bridge.core_addr[3]`` to ``u_regs.tower_mask[9]``, whose last
   gate, an ``inv_1``, drove 92 fF of wire to the flop beside its sibling.
   The stage had stopped repair at its setup margin of 0. ECO 1's repair now
   aims at 0.3 ns of setup.

The last try (``build/signoff/dev5``) passed ``frozen``, ``equiv``,
``slack``, ``clocks``, ``electrical`` and ``parasitics``, and ``goals`` failed
only on ``nets_rerouted``. The release run rebuilt the same layout
(``runs/release_1_1.rst``).

.. list-table:: Third run, ns
   :header-rows: 1

   * - Figure
     - 1.0, stage
     - 1.0, sign-off
     - ECO 1, stage
     - ECO 1, sign-off
   * - worst setup, slow
     - +0.880
     - +0.880
     - +0.313
     - +0.416
   * - worst hold, fast
     - +0.052
     - +0.052
     - +0.057
     - +0.0597
   * - tower adder setup (worst path into ``tower[*]``), slow
     - +1.221
     - +1.3424
     - +1.423
     - +1.4469
   * - transpose ``A_DIN`` hold, fast
     - +0.052
     - +0.0523
     - +0.057
     - +0.0678

The stage's figures of 1.0 are its reading of the database before the patch.

The sign-off basis of the last two rows is ``make check-adder-slow
check-adder-fast`` (``scripts/adder_report.tcl``) on the sign-off
parasitics of each level, timed with the cell library that sign-off reads.
On release 1.0 it gives 1.3424 and 0.0523 ns, the figures of sign-off's own
reports. The report holds both to the 1.0 figures, and with a floor of 2.0
ns it fails as it should. The tower adders' worst path now runs from
``u_adder1.ring_select[2]`` and has 0.105 ns more slack than in 1.0.

.. list-table:: Change counts, third run
   :header-rows: 1

   * - Figure
     - Goal
     - Sign-off
   * - cells added
     - 1,240
     - 678
   * - cells removed
     - 1,080
     - 361
   * - cells resized
     - 30
     - 1
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,820
     - 1,921

Of the 1,921 rerouted nets, 361 were deleted with the swept cells, 678 are
new, 662 have changed pins and 220 kept their pins and were rewired by the
detailed router (comparison of the two ``6_final.def`` by name, pins and
wiring, which gives sign-off's count exactly).

Stage against sign-off
~~~~~~~~~~~~~~~~~~~~~~

On this layout the stage reads setup 0.102 ns worse than sign-off and hold
2.7 ps better (0.057 against 0.0597 ns). The worst setup path is the same in
both, ``u_bridge.core_addr[3]`` to ``u_regs.tower_mask[7]``. Timed by one
timer (OpenSTA) on the same DEF, once with the stage's scaled extraction and
once with sign-off's, it gives 0.3134 and 0.4156 ns: the whole difference
lies in the extraction. The stage's capacitances on the path are 0 to 9%
higher (82.5 against 77.5 fF on the net of ``eco1_524``). The stage's own
figure, 0.313 ns, equals the first. As in the second run, the stage is the
pessimistic side, and its hold, which the repair aims at, reads within 3 ps.

Fourth run: held routes
-----------------------

The fourth run tried a third way against the rerouted nets, after the reuse
of 1.0's buffer chains (second run) and ``dont_touch`` on unchanged nets
(third run). Each detailed route of the stage made every net that kept its
routed pins a special net, with its shapes copied into special wires and
its own wire detached, and gave each net its wire back unchanged after the
route. The router then cannot move those nets. Where violations remained,
the held nets that the report named or touched were freed and the route was
run again. The script of try ``a8`` below is commit f6fa62b with the settings
of 6d2540c, the other tries differ from it as the tables say, and 02b771f
took it back. Each try ran the whole stage on the same
1.0 database (about 5 minutes), and the nets were counted by ``make
eco1-net-changes`` (``scripts/net_changes.py``), which compares the two
``6_final.def`` by name, pins and wiring and gives sign-off's count: 1,921
on the release layout (361 deleted, 678 new, 662 with changed pins, 220
rewired with the same pins). It stops on a DEF whose NETS section is cut
short.

.. list-table:: Tries with held routes, stage
   :header-rows: 1

   * - Try
     - Rerouted nets (same pins, rewired)
     - Setup, slow
     - Hold, fast
     - Adder setup
   * - third run, release 1.1
     - 1,921 (220)
     - 0.313
     - 0.057
     - 1.423
   * - every routed net held
     - router stopped: 238 pins with no access point
     -
     -
     -
   * - nets with Metal1 or Metal2 wire within 1 um of a pin to reach left free
     - 1,916 (219)
     - 0.330
     - 0.058
     - 1.362
   * - only nets over such a pin left free
     - 1,885 (190)
     - 0.350
     - 0.062
     - 1.382
   * - new cells placed off the Metal2 wires of held 1.0 nets
     - 1,701 (8)
     - 0.297
     - 0.059
     - 1.388
   * - new flops placed as before, then the gates off those wires
     - 1,718 (24)
     - 0.350
     - 0.062
     - 1.404
   * - the same with a repair setup margin of 0.45 ns, the clock trunks
       (with a non-default rule) left free
     - 1,719 (24)
     - 0.449
     - 0.058
     - 1.396
   * - the same with every clock net left free
     - 1,941 (249)
     - 0.465
     - 0.055
     - 1.437

The router rewires a neighbour mainly to reach a pin of a new cell that the
placer had put under a Metal2 wire of 1.0. Holding such a wire shuts the pin
in, so the cells had to keep off those wires. Placed that way, the new flops
were pushed up to 196 um from their clock siblings (21 cells over 12 rows),
so the flops keep the place beside their sibling and only the gates move off
the wires.

Sign-off (``frozen``, ``equiv``, ``slack``, ``clocks``, ``electrical``,
``parasitics``, ``goals``) was run on the last three tries that met the goal:

.. list-table:: Held routes, sign-off against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Gates and flops off the wires (``a5``)
     - Flops beside siblings (``a7``)
     - Setup margin 0.45 ns (``a8``)
   * - nets rerouted (goal 1,820)
     - 1,921
     - 1,701
     - 1,718
     - 1,719
   * - setup, slow
     - +0.4156
     - +0.2659
     - +0.3527
     - +0.4140
   * - hold, fast
     - +0.0597
     - +0.0548
     - +0.0539
     - +0.0538
   * - tower adder setup, project report
     - 1.4469
     - not run
     - 1.4281
     - not run
   * - transpose ``A_DIN`` hold, project report
     - 0.0678
     - not run
     - 0.0632
     - not run
   * - ``electrical``
     - pass
     - 3 slew limits over
     - pass
     - 3 slew limits over
   * - ``frozen``, ``clocks``
     - pass
     - pass
     - pass
     - pass

The folders are ``build/signoff/a5``, ``a7`` and ``a8`` of the working
build. The slew faults are at ``hold18961/A`` and ``hold18659/A``, two hold
buffers of 1.0 that the patch gate ``eco1_398`` (``nor2b_1``) drives, with
2.53 to 2.58 ns against 2.507 ns. The hold loss is on a path of 1.0 cells,
``u_reader1.frame_hi[23]`` to ``u_cal2`` ``A_ADDR[8]``, which the stage's
repair may not touch. Its capture clock arrives about 7 ps later, because
the tap net ``clock_tap_northwest_clock`` rose from 149.6 to 162.1 fF at fast:
with the clock nets held, the long patch wires took the free tracks beside
the tap wire, and it has 14.4 fF of coupling to ``eco1_isolation17_net`` and
9.0 fF to ``u_cal6.data[6]``. Freeing the clock nets let the router move
249 of them (last row of the stage table). Keeping new wires 0.5 um from
the held clock wires on Metal4 and Metal5 failed both ways it was tried. As
obstructions, 38,339 violations were left. As wider copies of the clock
shapes, the route's iterations reached 0, but its final check reported
11,602 violations, presumably where the wider copies meet other held wires
(not traced), and the next try freed 26,000 nets. Both tries were stopped.

The held routes met the goal, but no try kept setup, hold and the adder
report at release 1.1's figures, and two broke slew limits. By the rule set
for this attempt the layout of release 1.1 stays, and ``nets_rerouted``
stays open in ``signoff/pending`` as a goal missed by three different
attempts. Its best figure is 1,718 (held routes, not taken), and the
released layout has 1,921. What limits it is the pin access of new cells
under 1.0's Metal2 wires, which costs about 200 neighbours, and, once those
wires are held, the coupling of the long patch wires to the held clock taps.

Shift-mode reset bound
----------------------

In ``shift`` the bound from ``rst_core_n`` to ``u_bridge.held_wdata[4]``
(``set_max_delay 6.0 -ignore_clock_latency`` in ``constraints/tpp_shift.sdc``,
timed at slow) fell from +0.871 ns in 1.0 to +0.795 ns in the ECO layout of
the release run of 76a4fb0. The path was timed again with OpenROAD on
sign-off's layout and slow parasitics of each level, which gave 0.870629 and
0.795465 ns, sign-off's figures to 1 fs. All 33 nets of the path keep their
pins at both levels, 32 keep their wiring and one has a jog worth 0.6 ps. No
cell of the path changed, and the required time is the same.

.. list-table:: Where the 75 ps went, slow
   :header-rows: 1

   * - Stage
     - Load change (fF)
     - Delay change (ps)
     - Cause
   * - ``_15910_`` (``a22oi_1``), net ``_01504_``, 358 um
     - +6.19
     - +58.4
     - coupling to ``eco1_net258`` (2.72 fF), ``eco1_net212`` (2.19 fF)
       and ``eco1_net482`` (1.95 fF) on the Metal4 tracks beside it
   * - the four gates after it
     - 0
     - +8.9
     - the slower input slew from ``_01504_``
   * - ``net14586``, ``net13466`` and others
     - +3.7, +2.8
     - +6.6
     - coupling to the rerouted ``u_bridge.core_wdata[10]`` and ``[11]``
   * - rest
     - small
     - +1.3
     - neighbours rerouted after swept cells

Timing the ECO layout with the coupling of ``_01504_`` to the three nets
removed gives 0.8701 ns, 74.6 of the 75.2 ps. ``eco1_net258`` and
``eco1_net212`` carry the new read mux to ``ack_rdata[3]`` and
``ack_rdata[1]`` about 300 um down from the calibration data selects, which
the ECO needs. ``eco1_net482`` is the 392 um data wire of
``u_adder2.event_mask[1]``, which stands beside its clock sibling
``u_bridge.core_addr[10]``. The new flops' reset nets are not on the path,
and the net that the 12 ``tower_mask`` flops joined changed by 0.07 fF. The
ECO needed two of the three wires, and the bound keeps about 0.8 ns of its
6.0 ns, so the loss was recorded and not repaired.

Open items
----------

- Rerouted nets (1,921) exceed the goal of 1,820, twice the estimate of
  910. The estimate counted the nets whose pins change and left out the
  nets that the swept cells delete and the nets of the new cells, which
  sign-off counts too. 220 neighbours with unchanged pins are rewired by the
  detailed router. Three attempts were made: reuse of 1.0's buffer chains,
  ``dont_touch`` on unchanged nets, and held routes (fourth run), which
  reached 1,718 but lost hold and slew at sign-off and were not taken. The
  item stands in ``signoff/pending``.
- The 278 endpoints left as they are rest on random patterns and on
  sign-off's equivalence check, which passed. The plan proves none of them.
- The stage reads setup about 0.1 ns worse than sign-off on the new paths,
  because its extraction gives up to 9% more capacitance. Its repair is
  therefore pessimistic there.
- The new flops stand beside clock siblings up to 580 um from their logic,
  where the clock leaves near the adders had no room. Their data paths have
  most of a cycle to spare, and the worst of them is the 0.416 ns path above.
