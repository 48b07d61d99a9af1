Release 1.0 run
===============

The release build was made from a clean clone of 115b9fc, with ``build/``
linked to an empty folder, by one command::

    make release THREADS=8 SIGNOFF_FLAGS=--record

``make release`` runs ``make signoff`` and then the release bars on the
build that it left. ``make signoff`` built the design to GDS, ran the
sign-off command (with ``--record``, which wrote ``runs/signoff.csv``), ran
the project's own scripts on the same layout and its extracted parasitics,
built the hand-off views from the same database and read them back, and
printed the figures of the views. The whole command took 3,753 s and ended
with exit status 0.

.. list-table::
   :header-rows: 1

   * - Part
     - Command
     - Time
     - Result
   * - layout
     - ``make gds THREADS=8``
     - 76 s
     - passed
   * - sign-off
     - ``signoff run -j 8 signoff/tpp.toml --record --out build/signoff/tpp``
     - 2,273 s
     - ``SIGNOFF PASS``, 29 checks, ``record`` written
   * - own scripts
     - ``make -k checks THREADS=8``
     - 83 s
     - every line PASS
   * - hand-off
     - ``make handoff THREADS=8``
     - 35 s
     - every view written and read back
   * - figures
     - ``make handoff-figures``
     - 1 s
     - every figure read
   * - release bars
     - ``signoff run -j 8 signoff/tpp.toml --release --out build/signoff/release``
     - about 1,300 s (gatesim ended at 1,282 s)
     - ``SIGNOFF PASS``, 30 checks

Sign-off
--------

The first run's verdict, with the record written::

    PASS  drc          3 of 3 items passed, 2269 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run on the same build, with nothing in ``signoff/pending``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  crossings    9 of 9 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  antenna      1 of 1 items passed, 116 s
    PASS  bench        20 of 20 items passed, 156 s
    PASS  placement    3 of 3 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 201 s
    PASS  electrical   19 of 19 items passed, 203 s
    PASS  slack        42 of 42 items passed, 206 s
    PASS  corners      12 of 12 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 219 s
    PASS  routing      6 of 6 items passed, 239 s
    PASS  constrained  19 of 19 items passed, 333 s
    PASS  clocks       40 of 40 items passed, 333 s
    PASS  exceptions   3 of 3 items passed, 333 s
    PASS  sdc          27 of 27 items passed, 333 s
    PASS  power        8 of 8 items passed, 358 s
    PASS  rtl          6 of 6 items passed, 437 s
    PASS  macros       11 of 11 items passed, 485 s
    PASS  ir           2 of 2 items passed, 531 s
    PASS  drc          3 of 3 items passed, 546 s
    PASS  lvs          11 of 11 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 853 s
    PASS  gatesim      24 of 24 items passed, 1282 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpp: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release of over 10,000 cells the sign-off command leaves out the
kit's extra DRC rules, so the release run's DRC took 546 s. The first run
included them and passed with no marker. The four goals include the die
area (2,784,926 um2, within 2,757,000 to 2,785,000).

Own scripts and read-back
-------------------------

Selected lines of the project's scripts on the release build::

    PASS: read pointer 0 bit 5 delay 0.520 ns, limit 3.0 ns
    PASS: read pointer 0 spread 0.181 ns, limit 1.0 ns
    PASS: lane 1 read data delay 4.070 ns, limit 6.0 ns
    PASS: clk_core insertion 1.578 ns, limit 3.0 ns
    PASS: rx_clk2 insertion 1.047 ns, limit 1.2 ns
    PASS: starting utilization 52.98% over 30625 cells and SRAMs, target 53% +- 1.0 point
    PASS: all 7883 scan flops are on the 20 chains
    PASS: out0_valid known in all 781 cycles after reset
    pass: 31626 placed cells sorted into 10 kinds

The Gray-bus report gives the worst bit at 0.520 ns (slow) and 0.204 ns
(fast), and the worst spread at 0.181 ns and 0.065 ns. The deskew
simulation is the testbench's ``test=window`` and ``test=reset_lane`` runs,
which passed in both sign-off runs. Selected read-back lines of the
hand-off::

    PASS: abstract is 2111.04 by 1319.22 um, the routed die
    PASS: func times as with the committed constraints, whose worst slacks are 0.873 and 0.224 ns
    PASS: tpp_slow puts no setup, hold, recovery or removal check on rst_core_n, rst_rx0_n, rst_rx1_n, rst_rx2_n, rst_rx3_n (found: 0 )
    PASS: tpp_shift_slow times all 40 scan ports against the clocks of their chains (untimed: 0 )
    PASS: tpp_fast clock-to-output is below tpp_typ on all 126 arcs (not below: 0 )

Cells by kind
-------------

``make check-cells`` on the release build. The sign-off command counts
31,616 placed cells, the same cells without the ten SRAMs.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - synthesized logic
     - 12,892
     - 124,564
   * - flops (scan)
     - 7,883
     - 500,675
   * - clock gates
     - 160
     - 4,935
   * - SRAMs
     - 10
     - 738,737
   * - tie cells
     - 2,226
     - 16,155
   * - clock-tree cells
     - 1,523
     - 36,658
   * - port and scan buffers
     - 273
     - 2,050
   * - repair buffers
     - 6,307
     - 47,973
   * - hold cells
     - 343
     - 4,335
   * - antenna diodes
     - 9
     - 49
   * - placed cells
     - 31,626
     - 1,476,131

Synthesis gave 22,479 cell instances (the sign-off command's
``synth_cells`` reads 22,469), of which 1,534
were removed or replaced by repair in layout. 7,638 tie cells entered
placement, one for each tied reset pin, and repair shared them down to
2,226. The planned size of about 31,000 placed cells was an estimate; the
netlist at ``EB_DEPTH`` 80, the largest legal depth, gives the count above,
in which about a third of the cells come from layout (tie cells, the clock
trees, repair and hold cells).

Not run
-------

- Density rules of the kit's deck, which the sign-off command does not run.
- Per-clock setup slacks of the lanes and ``hclk`` were not separated in
  this run's reports; every clock passed, the worst setup being
  ``clk_core`` at +0.880 ns (``func``, slow).
