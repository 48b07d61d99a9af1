Gating test of release 1.2
==========================

Release 1.2 gates clocks and data that the locked testbench cannot see: a
gate whose enable is held at 1, with the register's own load condition
kept, changes power and nothing else. The gating test runs the testbench's
workload on the RTL of ``tpp_lp`` with a monitor as a second top
(``tests/gating/gating_monitor.sv``). The monitor reaches into ``tpp_tb.dut``
and counts over the power window of the ``tpp_lp`` limits (95,000 to
190,000 ns, 11,422 core cycles):

- the rising edges of each of the 41 gated clock nets of release 1.2 and of
  the clock at its gate, outside the gate's reset,
- the bit transitions at the storage D inputs of each elastic buffer
  (40 entries of 35 bits, entry ``e`` fed by the copy of group ``e/8``),
  against those of the write bus ``wr_entry`` at each of the 40 entries,
- the bit transitions at ``A_DIN`` of each transpose bank against the write
  word,
- the cycles in which each calibration SRAM is enabled, per core cycle.

Buses are sampled once a cycle, on the falling clock edge, so that no
zero-delay glitch is counted, as the power check counts none.
``tests/gating/gating_rates.py`` compares each ratio with the plan's rate,
taken from the plan's activity changes (``runs/power_measures.txt``) and,
for calibration, from the repeated-read row of the specification (Power
plan for release 1.2), which skips one read in 32. It fails on a ratio
outside its band or on a workload run that did not pass. It also fails, as
not measured, on a missing count, a count made twice, a line that it cannot
parse, zero cycles, unknown values in the window, a run that ended before
the window closed, or a plan row that is missing.

Running the test
----------------

``tools/gating.mk`` holds the targets. It is read by the Makefile, and
every target builds the level's source list (``make lp-source``) first.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make gating-test``
     - the workload run with the monitor on ``rtl_lp/``, then the comparison
       (about 8 s on 2 threads)
   * - ``make gating-fault``
     - the same on a copy patched with ``tests/faults/gating_enable_held.patch``,
       which must fail on the holding rate alone while the workload passes
   * - ``make gating-mutants``
     - each patch of ``tests/gating/mutants/`` and the fault, on its own
       copy, with a table of verdicts (about 2 minutes)

The run uses the plusargs that sign-off gives its power run
(``+test=workload +period_ns=8.3167``), seed 1, the kit's SRAM and cell
models, and writes its log, counts and table to ``build/gating/``
(``GATING_DIR``). ``GATING_THREADS`` caps the simulator's threads at 2.

Bands
-----

Each ratio must lie in a band around the plan's rate. A gate or data gate
that is held open gives a ratio of 1.0, which lies outside every band.

.. list-table::
   :header-rows: 1

   * - Class
     - Plan
     - Band
     - Reason
   * - reader pairs 0 and 1, stream holding, receiver first word
     - 0.334, 0.25, 0.5
     - plan +-0.01
     - The load falls on a fixed slot of the schedule, so over the window
       the rate is exact but for one load at each end (0.0001) and the
       plan's rounding of 1/3.
   * - reader arrival, offsets, fine grain, error counters, bridge
     - 0.01 (bridge 0.05)
     - 0 to plan
     - The plan takes these as ceilings of loads that traffic hardly has.
   * - buffer storage D inputs
     - 0.2
     - 0.19 to 0.25
     - A group change, once in 16 lane cycles, takes the old group's copy
       of the bus to zero and the new one's from zero, which costs the set
       bits of the bus twice at 8 entries. With the bus's 12.9 transitions
       a lane cycle, 17 set bits add 0.034 and 26 add 0.05.
   * - transpose ``A_DIN``
     - 0.5
     - 0.48 to 0.687
     - A bank writes in runs of 3 cycles in 6 and its ``A_DIN`` enters and
       leaves each run at zero. For bits set with probability ``p`` the
       ratio is ``1/3 + 1/(6(1-p))``: 1/2 for a sparse word and 2/3 at
       ``p`` = 1/2. The plan took the sparse case.
   * - calibration reads per cycle
     - 31/32 = 0.9688
     - plan +-0.01
     - The primitives are drawn from 32 loaded addresses, so a read repeats
       the last address with probability 1/32. Over the window the spread
       of one memory's skips is 0.0016, and the band is six times that.

The calibration band is the narrowest: reads in every cycle (1.0) lie
0.021 above it.

Results on the RTL
------------------

``make gating-test`` on the RTL of 9f05b21 (unchanged since), in
``/var/cache/tpp-h-gating/gating/rtl_lp``, with ``tools/gating.mk`` read
through ``MAKEFILES`` ahead of its include line in the Makefile. The
workload run passed, no gate saw its reset inside the window, and no value
was unknown.

.. code-block:: text

    GATING PASS: 227 of 227 ratios within their bands

.. list-table::
   :header-rows: 1

   * - Class (instances)
     - Gated
     - Ungated
     - Ratio
     - Plan
     - Instances
   * - reader pair 0 (4)
     - 15,232
     - 45,688
     - 0.3334
     - 0.334
     - 0.3334 each
   * - reader pair 1 (4)
     - 15,228
     - 45,688
     - 0.3333
     - 0.334
     - 0.3333 each
   * - reader arrival (4)
     - 0
     - 45,688
     - 0
     - 0.01
     - 0 each
   * - stream holding (4)
     - 11,422
     - 45,688
     - 0.2500
     - 0.25
     - 0.2500 each
   * - receiver first word (4, lane clocks)
     - 30,460
     - 60,921
     - 0.5000
     - 0.5
     - 0.5000 each
   * - fine grain (1), offsets (4), misplaced (1), missing (1), parity (4),
       BX number (4), alignment (4)
     - 0
     - 11,422 each
     - 0
     - 0.01
     - 0 each
   * - bridge capture (1)
     - 34
     - 11,422
     - 0.0030
     - 0.05
     -
   * - bridge result (1)
     - 34
     - 11,422
     - 0.0030
     - 0.05
     -
   * - buffer storage D (4 x 40 x 35)
     - 7,029,720
     - 31,377,240
     - 0.2240
     - 0.2
     - buffers 0.2219 to 0.2267, entries 0.2202 to 0.2282
   * - transpose ``A_DIN`` (2)
     - 301,324
     - 511,796
     - 0.5888
     - 0.5
     - 0.5911, 0.5865
   * - calibration reads (8)
     - 88,606
     - 91,384
     - 0.9696
     - 0.9688
     - 0.9684 to 0.9716

For data the columns give bit transitions at the gated input and at the
bus before the gate, and for calibration the enabled cycles and the core
cycles. The bridge's 34 edges come from the 17 ``TOWER_MASK`` writes that the
workload makes in traffic.

Two rates differ from the plan's factors. The buffer storage sees 0.224
of the baseline transitions, not 0.2, and the transpose banks 0.589, not
0.5, for the reasons given under Bands. Scaled by the change in
``1 - factor``, the write-bus saving falls from 10.58 to about 10.26 mW and
the ``A_DIN`` saving from 0.48 to about 0.39 mW. This is a scaling of the
plan's estimates, and ``make power-estimate`` was not run with the measured
factors.

Planted fault
-------------

``make gating-fault`` applied ``tests/faults/gating_enable_held.patch`` to a
copy of ``rtl_lp/`` (the streams' holding gate held at 1, the holding
registers loading on ``load`` as before the gate). The workload run passed
and the test failed on the holding rate alone:

.. code-block:: text

    stream_holding       u_stream0.holding_clock                 11422      11422  1.0000  0.2500  0.240-0.260   FAIL
    stream_holding       class                                   45688      45688  1.0000  0.2500  0.240-0.260   FAIL
    gating: the workload run passed (BENCH PASS, simulator status 0)
    GATING FAIL: 5 of 227 ratios outside their bands (stream_holding)
    gating-fault: the test failed as it must: GATING FAIL: 5 of 227 ratios outside their bands (stream_holding)

The gate's enable tied to 1 without the load condition is not a power-only
fault in this RTL, because the gated registers have no hold path. Run once
on a scratch patch, it gave 29,378 wrong words and ``BENCH FAIL workload``,
so the locked testbench sees that form.

Each way of not measuring was also seen to fail once, with ``GATING FAIL:
not measured`` and exit status 2: a copy of ``rtl_lp/`` in which the readers'
``pair0_clock`` was renamed (the monitor's reference does not resolve, the
run stops, and the comparer finds no counts), and copies of the good log
with one clock count set to zero, a line cut short, a calibration row
removed, a row given twice and the log cut at half the window, and a copy of
the plan's activity changes without ``stream_holding``. These inputs are in
``/var/cache/tpp-h-gating/bad``.

Mutants
-------

``make gating-mutants`` ran 18 patches, each on its own copy of
``rtl_lp/``. The gate mutants hold the enable at 1 and keep the function, by
a load condition in the register where the gate was its only hold. Every
mutant was killed, and each failed its own class alone.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Ratio
     - Workload run
     - Verdict
   * - ``gating_enable_held`` (stream holding, the fault)
     - 1.0 (band 0.24 to 0.26)
     - passed
     - killed
   * - ``reader_pair0_held``
     - 1.0 (0.324 to 0.344)
     - passed
     - killed
   * - ``reader_pair1_held``
     - 1.0 (0.324 to 0.344)
     - passed
     - killed
   * - ``reader_arrival_held``
     - 1.0 (0 to 0.01)
     - passed
     - killed
   * - ``receiver_first_word_held``
     - 1.0 (0.49 to 0.51)
     - passed
     - killed
   * - ``regs_fine_grain_held``, ``regs_offset_held``
     - 1.0 (0 to 0.01)
     - passed
     - killed
   * - ``regs_misplaced_held``, ``regs_missing_held``, ``regs_parity_held``,
       ``regs_bxnum_held``, ``regs_align_held``
     - 1.0 (0 to 0.01)
     - passed
     - killed
   * - ``bridge_capture_held``, ``bridge_result_held``
     - 1.0 (0 to 0.05)
     - passed
     - killed
   * - ``buffer_groups_open`` (each group's copy without its select)
     - 1.0 (0.19 to 0.25)
     - passed
     - killed
   * - ``buffer_select_all_ones`` (the registered select held at all ones)
     - 1.0 (0.19 to 0.25)
     - failed: the buffer's select assertion
     - killed
   * - ``transpose_din_open``
     - 1.0 (0.48 to 0.687)
     - passed
     - killed
   * - ``calibration_skip_off``
     - 1.0 (0.959 to 0.979)
     - passed
     - killed

The select held at all ones trips the buffer's own check that the select
equals the write pointer's group, so the testbench sees it too.
``buffer_groups_open`` is its power-only form.

Not checked
-----------

- The test counts on the RTL in zero delay, not on the netlist, so a gate
  that synthesis or the layout changed would not be seen. Cell and wire
  power are not computed, only activity.
- A storage entry's D input has no net of its own in the RTL. The monitor
  takes entry ``e`` from the group copy ``e/8``, as the RTL connects it, so
  an entry wired to the wrong group is left to the testbench, which sees
  its data.
- The lane entry clock gates of release 1.0, the clock-tree and downsizing
  rows of the plan, and the test enable (``scan_en``, held at 0 by the
  testbench) are not counted.
- One seed and the workload run alone were run, in the simulator that the
  tools README names; the test was not run in Verilator.
