Power of release 1.2
====================

Release 1.2 is the function of release 1.1 at lower power, as the level
``tpp_lp``, in the outline and with the pins of release 1.0. Its power is
judged in the traffic window of the workload run, 95,000 to 190,000 ns. This
record gives the baseline, a new layout of the release 1.1 RTL with no power
measure, the plan that follows from it, and the measures of release 1.2
with their measured savings. The specification's Power section gives the
figures in full.

Level and RTL
-------------

The units that differ from 1.0 (``tower_adder``, ``tpp_regs`` and ``tpp``)
stand in ``rtl_lp/`` as whole files with ECO 1 folded in, and every other
unit comes from ``rtl/``. They equal the files that ``eco/eco1_rtl.patch``
gives byte for byte. The bench is that of ECO 1, from the patched copy. The
netlist of this RTL was proved equal to the patched RTL of release 1.1::

    make equivalence-lp-release THREADS=3
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0 ...

Synthesis reads the layout flow's copy of the cells (``SYNTH_CELLS=platform``),
which sign-off times with: 22,684 cells against 22,666 for the netlist of
ECO 1 on the kit's copy. The netlists of 1.0 and 1.1 were synthesized again
after that change and equal the earlier ones byte for byte.

Baseline layout
---------------

``make lp-fill THREADS=8`` ran the flow of release 1.0 unchanged on this
netlist, as the variant ``lp``, in 10.9 minutes, 8.4 of them in the metal
fill. The floorplan, pin and macro scripts give it the outline, pins, pin
order and SRAM places of 1.0, which sign-off's ``frozen`` check confirms
against the routed 1.0 DEF. Global routing ended with 44 tracks of overflow
on 42 edges, detailed routing with no violation and no antenna left. The
timing ECO of the flow read, on the sign-off basis:

.. code-block:: text

    ECO: before repair, worst setup slack 0.983 ns, worst hold slack -0.019 ns on the sign-off basis
    ECO: after repair, worst setup slack 0.983 ns, worst hold slack 0.054 ns on the sign-off basis

Sign-off
--------

The first whole run was made with the files of 4a3e338 on this layout::

    make signoff SIGNOFF_RUNS=tpp_lp LEVEL_THREADS=10 SIGNOFF_FLAGS=--record THREADS=4

It took 91 minutes. Thirty checks passed and ``drc`` failed on TM2.c alone,
the density rule that holds the block to the chip's TopMetal2 minimum, as at
both earlier levels. The run wrote the rows of ``runs/signoff.csv``:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 314 s
    PASS  slack        42 of 42 items passed, 293 s
    PASS  power        8 of 8 items passed, 839 s
            note: activity is counted from 95000 to 190000 ns of the run's 195667
    FAIL  drc          3 of 4 items passed, 4924 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.52, 659.61) in tpp
    figures: ... power_mw=89.019 period_ns=8.3167 setup_slack_ns=0.98236 hold_slack_ns=0.052204 ...
    SIGNOFF FAIL tpp_lp (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, record

The rule was then listed in ``signoff/pending`` with its tool reason, and a
second whole run of the same layout checked the verdict and the recorded
figures (see Second run below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpp_lp`` baseline
     - ``tpp_eco1`` (release 1.1)
   * - setup, ``func``, slow
     - +0.982 ns (``u_cal5.data[29]`` from its SRAM)
     - +0.416 ns
   * - setup, ``shift``, slow
     - +1.867 ns
     - +0.795 ns
   * - hold, fast
     - +0.052 ns (``u_cal7`` ``A_DIN``)
     - +0.060 ns
   * - tower adder setup, slow (``make check-adder-slow``)
     - 1.3636 ns, floor 1.3424
     - 1.4469 ns
   * - transpose ``A_DIN`` hold, fast (``make check-adder-fast``)
     - 0.0555 ns, floor 0.052
     - 0.0678 ns
   * - core tree insertion and skew, slow
     - 1.512 ns and 0.112 ns
     - 1.573 ns and 0.159 ns
   * - lane trees, insertion at most, skew at most
     - 1.016 ns, 0.135 ns
     - 1.030 ns, 0.145 ns
   * - Gray bit to first synchronizer, slow; spread
     - 0.667 ns; 0.331 ns
     - 0.515 ns; 0.169 ns
   * - elastic-buffer read data, slow
     - 3.571 ns
     - 4.044 ns
   * - placed cells; standard-cell area
     - 31,363; 736,521 um2 (54.42% with SRAMs)
     - 31,933; 741,939 um2
   * - wire length
     - 2,389,989 um
     - 2,595,244 um
   * - static IR drop at 1.2 V
     - 0.70 mV (0.058%)
     - 0.61 mV (0.051%)
   * - bench, coverage, mutants
     - 20 of 20; 100% lines and branches; 28 of 30, 18 of 20
     - the same
   * - power in the traffic window
     - 89.019 mW
     - not measured
   * - power over the whole workload run
     - 73.248 mW
     - 73.537 mW

The project's own scripts ran on the layout in the same command (``make
checks`` with the layout's files, in ``build/checks/lp``) and passed: the Gray
and clock reports at both corners, the adder and transpose report, the
outline and layer targets, the cell count, the 20 scan chains traced and
shifted, the four-state run (10 of 10) and the TopMetal2 check of the
filled GDS.

Power in the window and over the whole run
------------------------------------------

The power check counts the activity from 95,000 to 190,000 ns, which the
locked limits set:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Traffic window
     - Whole run, ``tpp_lp``
     - Whole run, ``tpp_eco1``
   * - ``power_mw``
     - 89.019
     - 73.248
     - 73.537
   * - ``clock_power_mw``
     - 7.836
     - 7.759
     - 7.850
   * - ``sequential_power_mw``
     - 28.377
     - 27.369
     - 27.499
   * - ``combinational_power_mw``
     - 8.184
     - 6.629
     - 6.683
   * - ``macro_power_mw``
     - 44.622
     - 31.491
     - 31.504
   * - ``leakage_power_mw``
     - 0.011
     - 0.011
     - 0.011

The whole-run figure of ``tpp_lp`` comes from ``signoff/tpp_lp_whole_run.toml``,
which reads the same design, layout and modes with the limits of
``tpp_eco1``, which set no window::

    signoff run -j 3 signoff/tpp_lp_whole_run.toml --only power --out build/signoff/tpp_lp_whole_run

It took 6 minutes and gave ``SIGNOFF PARTIAL`` with ``power`` passed. The
``tpp_eco1`` column is release 1.1's release run (``runs/release_1_1.rst``).
The new layout draws 0.4% less over the whole run, with 8% less wire, so it
draws what 1.1 draws. In the window the SRAMs draw 13 mW more than in the
whole run's mean, since every calibration SRAM is read and both transpose
banks work in every cycle.

Where the power goes
--------------------

``make power-report`` (``scripts/power_report.py``) reads the sign-off run's
``power/instances.tsv``, its activity and the final netlist, and writes
``runs/power_tables.rst``. The groups that it traces from the netlist equal
sign-off's own to the microwatt. It read the Liberty files that sign-off's
power step read. The flops' clock-pin power is not in the power table, so
the script computes it again from the clock pin's tables at one clock slew,
fitted on the 578 flops whose other pins hardly toggle, within 0.8%. It
failed as it must on a copy of the run whose ``instances.tsv`` was cut
inside a row (``cannot parse row 'FILLER_30_2546 ...'``) and at a row boundary
(``instance _15131_ of the netlist is missing from instances.tsv``), in
``/var/cache/tpp-lp-scratch/bad``. Before it read sign-off's Liberty list it
had also failed on a ``power_mw`` raised by 0.5 mW and on a truncated
activity file, on the run of release 1.1; those two were not repeated.

The figures that decide the plan:

- The calibration and transpose SRAMs take 44.6 mW, and every access is one
  that the function needs: each calibration SRAM reads once a cycle, and the
  two banks write once and read once a cycle between them.
- The elastic buffers' storage takes 13.870 mW with its clocks gated. The
  power is at the flops' data inputs, which the write bus toggles in every
  lane cycle at all 40 entries.
- 1,169 flops are clocked in every cycle and load in 29% of cycles on
  average, with 5.230 mW in their clock pins; the 224 flops of the error
  counters take another 1.162 mW and count nothing in traffic.
- The clock trees take 7.420 mW, and their nets carry a third of the
  switching power. No data net takes more than 9.4 uW.

Plan and estimates
------------------

``make power-estimate`` (``scripts/power_estimate.tcl``) loads the sign-off
run's own power inputs in OpenSTA, checks that it gives sign-off's total
(89.019 mW) within 0.01 mW, then scales the toggle rate of the pins that each
row of ``runs/power_measures.txt`` names and reports the change, one row at a
time. It stopped as it must on a row whose pattern matches no pin. On the
baseline it gave, in 90 s:

.. code-block:: text

    power-estimate: base 89.019 mW, sign-off 89.019 mW
    ESTIMATE buffer_write_bus pins 5600 factor 0.200 saves 10.582 mW (89.019 to 78.438)
    ESTIMATE reader_frame_hi pins 128 factor 0.334 saves 0.338 mW (89.019 to 88.681)
    ESTIMATE reader_entry_start pins 4 factor 0.334 saves 0.014 mW (89.019 to 89.005)
    ESTIMATE reader_frame_lo pins 120 factor 0.334 saves 0.315 mW (89.019 to 88.705)
    ESTIMATE reader_tail_status pins 12 factor 0.334 saves 0.041 mW (89.019 to 88.978)
    ESTIMATE stream_holding pins 264 factor 0.250 saves 0.832 mW (89.019 to 88.187)
    ESTIMATE receiver_first_word pins 64 factor 0.500 saves 0.169 mW (89.019 to 88.850)
    ESTIMATE reader_arrival pins 52 factor 0.010 saves 0.266 mW (89.019 to 88.753)
    ESTIMATE host_offset pins 48 factor 0.010 saves 0.246 mW (89.019 to 88.773)
    ESTIMATE host_fine_grain pins 13 factor 0.010 saves 0.067 mW (89.019 to 88.952)
    ESTIMATE bridge_core_side pins 49 factor 0.050 saves 0.238 mW (89.019 to 88.782)
    ESTIMATE error_counters pins 224 factor 0.010 saves 1.147 mW (89.019 to 87.872)
    ESTIMATE transpose_write_data pins 128 factor 0.500 saves 0.475 mW (89.019 to 88.544)

The factors follow from the schedule. A group of 8 of the 40 entries sees
the write bus in a fifth of the lane cycles. The frame registers load in
one slot cycle of three, a stream's holding register in one cycle of four,
the first word in every other lane cycle, and the host registers and
arrival registers about never in traffic (0.01 is taken). A transpose bank
is written in runs of three cycles out of six, so its gated ``A_DIN``
changes within a run, once into it and once out of it: half the toggles of
a bus that changes in every cycle.

The plan table in the specification sums the rows to 17.0 mW, 72.0 mW
expected. The limits of ``tpp_lp`` set the goal at 78.0 mW at most, 12%
under the baseline: the rows with an activity model give 14.7 mW, and the
bound leaves 3.7 mW of them for the cells that the measures add and for
estimate error. Three rows have no activity model and are reasoned, and
count for nothing in the bound: the repeated calibration read (1.07 mW),
the clock trees (0.7 mW) and the downsizing (0.5 mW).

Metal fill on the baseline
--------------------------

``make fill-timing`` ran on the baseline with the other two levels, in
``/var/cache/tpp-lp-scratch/fill_timing``, with the same near-path method as
before (``runs/fill_timing.rst``). The own timing without fill matched
sign-off within 1 ps at every endpoint, and 301 of the 302 path nets rose in
capacitance, 7.330 to 9.069 pF in all.

.. code-block:: text

    fill-timing tpp_lp: setup: worst change -0.4558 ns, least slack with fill 0.9712 ns at u_cal5.data[29]$_DFF_P_/D (func)
    fill-timing tpp_lp: hold: worst change 0.0106 ns, least slack with fill 0.0661 ns at u_cal4.u_ram.u_sram/A_ADDR[8] (func)

The worst path (``func``, from the calibration SRAM) loses 0.011 ns. The
largest loss, 0.456 ns, is on the read-data bound into
``u_reader2.frame_good`` in ``shift``, which keeps 1.635 ns, and the next are
the read-data paths into the frame registers of lane 3 (0.31 to 0.34 ns). The
downsizing of the plan keeps these margins on each path.

Second run
----------

With the TM2.c row listed, a second whole run read the same layout into its
own folder, with the files of c029ee9::

    signoff run -j 8 signoff/tpp_lp.toml --out build/signoff/tpp_lp_b

.. code-block:: text

    OPEN  drc          3 of 4 items passed, 6595 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN tpp_lp (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels

Every figure equals the first run's, ``record`` passed against the rows that
the first run wrote, and the verdict is ``SIGNOFF OPEN`` on the listed tool
row alone.

Release 1.2 measures
--------------------

The measures stand in ``rtl_lp/`` as whole files, one unit a file:
``lane_buffer`` (write-bus gating, d936580), and ``lane_rx``,
``lane_reader``, ``stream_out``, ``transpose``, ``calib_lut``,
``reg_bridge``, ``tpp_regs`` and ``tpp`` (the rest, 9f05b21). ``rtl/`` and
``eco/eco1_rtl.patch`` are unchanged, and the 1.0 and 1.1 layouts rebuilt
from HEAD equal their release builds byte for byte
(``runs/release_layouts.sha256``).

- The write bus of each elastic buffer reaches the 40 entries as five
  copies, each ANDed with one bit of a registered one-hot group select. The
  select is loaded with the group of the next write when the write pointer
  steps, so no decode lies between it and the AND gates.
- 41 clock gates of the kit's cell, with ``scan_en`` as test enable: the
  readers' frame pairs and arrival registers (12), the streams' holding
  words (4), the receivers' first words (4), the 14 error counters, the four
  offsets and the fine-grain settings (5), and the bridge's access and
  result registers (2). ``TOWER_MASK``, the synchronizers and the Gray
  pointer registers stay on the free clock. Each gate whose registers have a
  reset is also open while that reset is low (review row P8).
- Each transpose bank's ``A_DIN`` is the write word ANDed with the bank's
  write strobe.
- Each calibration lookup skips its SRAM read when the address equals the
  last read's. The kit's SRAM keeps its output while disabled (review row
  P6), and the reference clears with ``CTRL.HOLD`` set or a table access.

The flow builds the trees of ``tpp_lp`` for power and recovers power on
its routed database (``flow/late.mk``, variant ``lp``): the tool's trees take
no 16x buffer, each lane root is an 8x buffer and each driver of eight entry
gates a 4x one, and the ECO downsizes where the setup slack stays above
1.4 ns on the sign-off basis. Each core clock gate is placed at the centre of
its flops and driven, eight to a driver, from a branch of the core H-tree
(``flow/cts.tcl``).

Steps
~~~~~

Each step was laid out to GDS by ``make lp-layout`` and measured by
``signoff run -j 4 signoff/tpp_lp.toml --only power`` into its own folder.
The slack figures come from ``--only parasitics,slack`` runs of the same
layouts. The cells, area and wire are the flow's, standard cells without
fill.

.. list-table::
   :header-rows: 1

   * - Step
     - Files
     - Power (mW)
     - Saving (mW)
     - Setup (ns)
     - Hold (ns)
     - Cells
     - Area (um2)
     - Wire (um)
   * - baseline, the 1.1 RTL
     - 4a3e338
     - 89.019
     -
     - 0.982
     - 0.052
     - 31,363
     - 736,521
     - 2,389,989
   * - 1: write-bus gating alone
     - d936580
     - 77.836
     - 11.183
     - 0.929
     - 0.048
     - 31,799
     - 743,120
     - 2,448,911
   * - 2: with the clock gates, ``A_DIN`` gating and the repeated-read skip
     - b8e4155
     - 73.011
     - 4.825
     - 0.968
     - 0.028
     - 30,971
     - 747,852
     - 2,522,049
   * - 3: with the trees for power and the recovery, first RTL
     - 749c65b
     - 71.498
     - 1.513
     - 0.959
     - 0.048
     - 31,517
     - 740,497
     - 2,538,703
   * - 3: the same with the readers' pair 1 corrected, final
     - 4571ca0
     - 72.244
     - 0.767
     - 0.944
     - 0.056
     - 30,362
     - 732,940
     - 2,460,592

Step 3 was laid out twice. Its first layout (b96d37f, 71.495 mW) failed the
transpose ``A_DIN`` hold floor (0.0470 against 0.0520 ns in ``make
check-adder-fast``) after an ECO hold margin of 0.05 ns, and the margin of
``tpp_lp`` was raised to 0.065 ns (749c65b). The power runs are in
``build/signoff/power_step1`` (of the worktree at d936580),
``build/signoff/power_step2`` and ``power_step3``.

The equivalence check against 1.1 then found that the readers' pair 1 gate
opened in a lane reset alone (``runs/equivalence_1_2.rst``). 158bb3a gave
the status bits a gate of their own, whose three flops became the core's
earliest sinks and took the core skew to 0.711 ns, over its limit of
0.6 ns, and 4571ca0 put them back on the free clock. The layout of 4571ca0
is the final one, and its figure is that of its whole sign-off. With the
same settings its trees came out 0.81 mW above those of 749c65b, and its
cells and wire below them, so step 3 saved 0.77 mW on the final RTL.

The write-bus gating cost 436 cells, mostly the 700 AND gates less part of
the write bus's buffer trees, and 2.5% more wire. The clock gates took out
the hold muxes of about 1,000 flops, so step 2 has 828 fewer
cells, but 73,000 um more wire for the 41 gated trees and the gates'
drivers. The recovery resized 897 cells, 710 of them down, and added 16
buffers on 749c65b (749, 538 down, and 10 on 4571ca0), and the hold repair
added 25 buffers there. Setup stayed between 0.93 and
0.97 ns in every step, on the calibration SRAMs' read data.

The saving of step 2 is split by unit with ``make power-report`` on the runs
of steps 1 and 2, since its measures were laid out together:

.. list-table::
   :header-rows: 1

   * - Unit
     - Step 1 (mW)
     - Step 2 (mW)
     - Change (mW)
   * - lane readers (frame pairs, arrival)
     - 4.186
     - 3.587
     - -0.599
   * - output streams (holding words)
     - 2.803
     - 2.030
     - -0.773
   * - lane receivers (first words)
     - 2.278
     - 2.478
     - +0.200
   * - host (counters, offsets, fine grain, bridge)
     - 2.224
     - 0.459
     - -1.765
   * - transpose (``A_DIN``)
     - 10.572
     - 10.065
     - -0.507
   * - calibration (repeated reads)
     - 38.004
     - 37.379
     - -0.625
   * - elastic buffers
     - 7.623
     - 7.235
     - -0.388
   * - clock trees
     - 7.327
     - 6.963
     - -0.364
   * - deskew, tower adders, reset synchronizer, ports
     - 2.820
     - 2.816
     - -0.004

The receivers' first-word gates cost more than they save: a gate and the
tree behind it clock in every lane cycle, while the 16 flops that they
relieve loaded in every other cycle. The buffers and trees gained from the
core tree's new structure and the lanes' smaller first-word trees.

By group, in the window (``make power-report`` on each run):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Baseline
     - Step 1
     - Step 2
     - Release 1.2
   * - clock buffers and inverters
     - 7.420
     - 7.327
     - 6.963
     - 6.256
   * - clock gates
     - 0.416
     - 0.417
     - 0.568
     - 0.564
   * - flops
     - 28.377
     - 18.241
     - 15.849
     - 15.882
   * - flops' clock pins, part of the row above
     - 10.746
     - 10.852
     - 7.402
     - 7.446
   * - combinational logic
     - 8.184
     - 7.221
     - 6.464
     - 6.381
   * - SRAMs
     - 44.622
     - 44.631
     - 43.168
     - 43.161
   * - total
     - 89.019
     - 77.836
     - 73.011
     - 72.244

The SRAM row of step 2 falls by 1.46 mW: 0.63 in the skipped calibration
reads (3.04% of the reads, against 1 in 32 planned) and the rest at the
transpose banks' ``A_DIN``. The recovery in step 3 saved little: it sized
187 cells up to meet its own 1.4 ns margin on 749c65b, and 211 of 749 on
4571ca0.
The trees account for the rest of the step: 1.52 mW on 749c65b and 0.71 mW
on 4571ca0, whose trees differ with the same settings.

Release 1.2 layout
~~~~~~~~~~~~~~~~~~

The project's scripts ran on the layout of 4571ca0 with the parasitics of
its sign-off (``build/signoff/timing_lp``, a run of the parasitics and
slack alone, which the whole run then repeated) and passed:

.. code-block:: text

    PASS: clk_core insertion 1.932 ns, limit 3.0 ns
    PASS: clk_core skew 0.421 ns, limit 0.6 ns
    PASS: rx_clk0 insertion 1.141 ns, limit 1.2 ns
    PASS: rx_clk0 skew 0.334 ns, limit 0.5 ns
    PASS: gating checks of the elastic-buffer entries: worst setup 1.835 ns, worst hold 1.091 ns
    PASS: gating checks of the receiver first words: worst setup 3.760 ns, worst hold 1.121 ns
    PASS: gating checks of the reader frame pairs: worst setup 2.840 ns, worst hold 1.151 ns
    PASS: gating checks of the reader arrivals: worst setup 2.600 ns, worst hold 1.475 ns
    PASS: gating checks of the stream holding words: worst setup 4.840 ns, worst hold 1.776 ns
    PASS: gating checks of the error counters: worst setup 2.276 ns, worst hold 1.021 ns
    PASS: gating checks of the offsets and fine grain: worst setup 2.385 ns, worst hold 1.897 ns
    PASS: gating checks of the bridge core registers: worst setup 3.811 ns, worst hold 1.215 ns
    PASS: tower adder setup slack 1.5253 ns (floor 1.3424)
    PASS: transpose A_DIN hold slack 0.0575 ns (floor 0.0520)
    scan: 20 passed, 0 failed
    xcheck: 10 passed, 0 failed
    RESULT: PASS, no TopMetal2 in 1 GDS

The gating checks above are at the slow corner; at the fast corner the
least hold is 0.384 ns (entry gates). The trees are slower and wider than
the baseline's (core 1.512 and 0.112 ns, lanes at most 1.016 and 0.135 ns):
the gated branches hang from the H-tree's branches and arrive within the
core's skew limit of 0.6 ns, and the lane roots and gate drivers are
smaller. The lane trees keep 59 ps under their insertion limit. The layout
of 749c65b read much the same (core 1.939 and 0.474 ns, least gating setup
1.486 ns, tower adder 1.5199 ns, ``A_DIN`` hold 0.0585 ns).

``runs/tpp_lp_gating.png`` shows the placement with the gates and the gated
flops by class, and ``runs/tpp_lp_layout.png`` the routed block, both from
the database of 4571ca0 (``make lp-pictures``). Every gate stands within
15 um of the centre of its flops on 749c65b, where this was measured.

Metal fill on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The fill timing bound ran on each layout of step 3 before its whole
sign-off, on the timing of ``build/signoff/timing_lp`` (the steps of ``make
fill-timing-lp``). On 4571ca0:

.. code-block:: text

    fill-timing tpp_lp: setup: worst change -0.4500 ns, least slack with fill 0.9428 ns at u_cal3.data[23]$_DFF_P_/D (func)
    fill-timing tpp_lp: hold: worst change 0.0216 ns, least slack with fill 0.0817 ns at u_cal7.u_ram.u_sram/A_DIN[15] (func)

On 749c65b the largest loss, 0.777 ns, was on the path into
``u_ahb.ahb_hrdata[7]`` in ``shift``, which kept 0.775 ns, and the worst
``func`` path lost 7 ps. Every slack stays positive with the fill on both.

Whole run
~~~~~~~~~

Over the whole workload run, ``signoff/tpp_lp_whole_run.toml`` (``--only
power``, into ``build/signoff/tpp_lp_whole_run``) gives 55.438 mW on the
layout of 4571ca0 against 73.537 mW for release 1.1 and 73.248 mW for the
baseline: clock 6.746, sequential 14.484, combinational 5.022, SRAMs 29.186
and leakage 0.011 mW (54.653 mW on 749c65b). The whole run falls further
than the window, by 25%, because the
calibration SRAMs skip nearly every read while no frame is read: their raw
energies then stay at the same addresses.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of the layout of 749c65b recorded its figures in
``runs/signoff.csv``::

    signoff run -j 10 signoff/tpp_lp.toml --record --out build/signoff/tpp_lp

It took 93 minutes. 29 checks passed, ``drc`` stayed open on the listed TM2.c
row alone, and ``faults`` failed:

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 1569 s
    PASS  mutants      2 of 2 items passed, 1733 s
    OPEN  drc          3 of 4 items passed, 5360 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.52, 659.61) in tpp [open: tool: ...]
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  faults       0 of 1 items passed, 259 s
            fail guard_one_cycle: no item of bench went from pass to fail
    figures: ... power_mw=71.498 period_ns=8.3167 setup_slack_ns=0.95939 hold_slack_ns=0.048243 ...
    SIGNOFF FAIL tpp_lp (not signed off): 29 passed; failed: faults; open: drc

The planted fault of the level patched ``rtl/reg_bridge.sv``, which
``tpp_lp`` no longer reads since its bridge stands in ``rtl_lp/``. The level
now plants the same fault in its own unit
(``tests/faults/guard_one_cycle_lp.patch``), and ``--only faults`` then
passed (``build/signoff/faults_lp``, 254 s). The figures do not depend on the
fault, so the recorded rows stand. The release run of
``runs/release_1_2.rst`` signs off the level whole against them.

The corrected RTL of 4571ca0 was laid out and signed off whole the same way
(``signoff run -j 12 signoff/tpp_lp.toml --record``, 101 minutes), and its
run wrote the rows of ``runs/signoff.csv`` in place of those above:

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 1298 s
    PASS  mutants      2 of 2 items passed, 1426 s
    OPEN  drc          3 of 4 items passed, 5642 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.52, 659.61) in tpp [open: tool: ...]
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 272 s
    figures: ... cell_area_um2=7.3294e+05 wire_length_um=2.4617e+06 power_mw=72.244 period_ns=8.3167 setup_slack_ns=0.94407 ...
    SIGNOFF OPEN tpp_lp (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

Every check passed but ``drc``, which is open on the listed TM2.c row alone.

The gate-level runs from random starts and from all ones passed (24 of 24)
with the clock gates open in reset (review row P8). Static IR drop is
0.90 mV (0.075%) at the 71.5 mW of the window on 749c65b, and 0.69 mV
(0.057%) at 72.2 mW on 4571ca0. The power tables of the traffic window,
from that whole sign-off of 4571ca0, are in ``runs/power_tables_1_2.rst``
(``make power-report``; the tables of 749c65b are in the history of that
file).

Not checked
-----------

- The estimates leave out the cells that each measure adds, the buffers
  and wire that it removes, and glitches, which the power check also leaves
  out. The transpose banks' power is counted about 0.45 mW each below their
  access counts, because the power tool takes their enable pins as
  independent.
- The repeated-read skip rests on the kit's SRAM model and datasheet
  (review row P6); no other view of the macro was read.
- The trees and the recovery were measured together in step 3, and the
  split between them is read from the groups, not measured apart.
- The receivers' first-word gates were kept although they cost 0.2 mW.
- The power of the typical corner only was measured, as sign-off measures
  it.
