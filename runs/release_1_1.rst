Release 1.1 run
===============

The release build of 1.1 was made from a clean clone of 02b771f, with
``build/`` linked to an empty folder (``/var/cache/tpp-rel13``), by one
command::

    make release THREADS=8

``make release`` runs ``make signoff`` with three sign-off runs side by side,
five threads each: ``tpp`` and ``tpp_eco1`` against the committed record
rows, and ``tpp_eco1`` with ``--release``. Before them it builds the 1.0
database to GDS, patches it with ECO 1, fills both GDS, and checks that the
``frozen`` exceptions of ``signoff/tpp_eco1.toml`` list exactly the cells
that the ECO removes. After them it runs the project's own scripts on both
layouts with the parasitics that each sign-off run extracted, builds and
reads back the hand-off views from the ECO 1 database, and checks the
abstract for TopMetal2. The command took 7,847 s (130.8 minutes) and ended
with exit status 2, because the release bars failed on the two open items.

The base and ECO 1 ``6_final.def`` of this run are identical byte for byte to
those of the earlier release run of 76a4fb0 (below), so every layout figure
of that run stands.

.. list-table::
   :header-rows: 1

   * - Part
     - Command
     - Time
     - Result
   * - layout
     - ``make gds THREADS=8``
     - 136 s
     - passed
   * - ECO 1 layout
     - ``make eco1-frozen-check THREADS=8``
     - 248 s
     - passed; 361 removed cells listed, 0 moved
   * - fill
     - ``make -j 2 fill eco1-fill``
     - 476 s
     - passed
   * - sign-off ``tpp``
     - ``signoff run -j 5 signoff/tpp.toml --out build/signoff/tpp``
     - 5,521 s
     - ``SIGNOFF OPEN``, 30 passed, open: ``drc``
   * - sign-off ``tpp_eco1``
     - ``signoff run -j 5 signoff/tpp_eco1.toml --out build/signoff/tpp_eco1``
     - 6,415 s
     - ``SIGNOFF OPEN``, 30 passed, open: ``drc``, ``goals``
   * - release bars ``tpp_eco1``
     - ``signoff run -j 5 signoff/tpp_eco1.toml --release --out build/signoff/release``
     - 6,415 s
     - ``SIGNOFF FAIL``, 30 passed, failed: ``drc``, ``goals``
   * - own scripts, 1.0 layout
     - ``make -k checks THREADS=8``
     - 262 s
     - every line PASS
   * - own scripts, ECO 1 layout
     - ``make -k checks THREADS=8`` with the ECO's layout, parasitics,
       netlist, chains and filled GDS
     - 254 s
     - every line PASS
   * - hand-off
     - ``make handoff THREADS=8``
     - 52 s
     - every view written and read back
   * - abstract TopMetal2
     - ``make check-topmetal2-abstract``
     - 1 s
     - PASS
   * - figures
     - ``make handoff-figures``
     - 1 s
     - every figure read

Sign-off
--------

``tpp``, the 1.0 database rebuilt::

    OPEN  drc          3 of 4 items passed, 5407 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.52, 659.61) in tpp [open: tool: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN tpp (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, levels

``tpp_eco1``, release 1.1::

    PASS  frozen       7 of 7 items passed, 319 s
            note: placement: frozen.except allows 361 changes
            note: clock_tree: frozen.except allows 36 changes
    OPEN  drc          3 of 4 items passed, 6288 s
            fail rule/TM2.c: ... [open: tool: ...]
    OPEN  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 1921 (at most 1820) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN tpp_eco1 (not signed off): 30 passed; open: drc, goals; not applicable: rebuilt, levels

The release bars of ``tpp_eco1``, run beside them::

    FAIL  drc          3 of 4 items passed, 1873 s
            fail rule/TM2.c: ... [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 1921 (at most 1820) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL tpp_eco1 (not signed off): 30 passed; failed: drc, goals; not applicable: rebuilt, levels

At ``--release`` an open item fails, and the bars fail on exactly the two
items of ``signoff/pending``: TM2.c, a fault of the sign-off command that
the project's TopMetal2 check stands in for, and ``nets_rerouted``, a goal
that three attempts missed (``runs/eco1.rst``). Release 1.1 is released
with both listed. TM2.c was tried again with signoff 1.6d in this run, with
the same result. ``record`` passed against the committed rows of c9bc56d,
so the verdict came from one command.

Figures of the two levels
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpp``
     - ``tpp_eco1``
   * - worst setup, all modes and corners
     - +0.8706 ns (``shift``, slow)
     - +0.4156 ns (``func``, slow)
   * - worst setup, ``func`` slow
     - +0.8803 ns
     - +0.4156 ns
   * - worst hold, fast
     - +0.0523 ns
     - +0.0597 ns
   * - coverage, lines and branches
     - 594 of 594, 254 of 254
     - 608 of 608, 259 of 259
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - equivalence, registers
     - 7,883 of 7,883
     - 7,919 of 7,919
   * - planted fault ``guard_one_cycle``
     - caught by ``test=reset_host``
     - caught by ``test=reset_host``
   * - DRC (main, extra and density rules) and LVS
     - TM2.c only; LVS 11 of 11
     - TM2.c only; LVS 11 of 11
   * - static drop, power
     - 0.051%, 73.2 mW
     - 0.051%, 73.5 mW
   * - cell area
     - 737,394 um2
     - 741,939 um2
   * - cells added, removed, resized, moved
     - -
     - 678, 361, 1, 0
   * - nets rerouted
     - -
     - 1,921 (goal 1,820)
   * - throughput, latency (bench)
     - 3 cycles, 17.68 cycles
     - 3 cycles, 17.68 cycles

``runs/per_clock.rst`` gives the worst setup and hold of each clock of both
levels; this run gave the same figures as the run of 76a4fb0 that it lists.

Own scripts
-----------

The timing reports read the Liberty files of sign-off at each corner
(``runs/checks.rst``, Cell library of the timing reports).

.. list-table::
   :header-rows: 1

   * - Script
     - 1.0 layout
     - ECO 1 layout
   * - Gray bits to their first synchronizer, slow / fast (limit 3.0 ns)
     - 0.515 / 0.202 ns
     - 0.515 / 0.202 ns
   * - spread of a Gray bus, slow / fast (limit 1.0 ns)
     - 0.169 / 0.059 ns
     - 0.169 / 0.059 ns
   * - elastic-buffer read data, slow (limit 6.0 ns)
     - 4.039 ns
     - 4.044 ns
   * - core tree insertion and skew, slow
     - 1.564 and 0.154 ns
     - 1.573 and 0.159 ns
   * - lane trees, insertion and skew, slow
     - 0.951 to 1.029 ns, 0.145 ns at most
     - 0.951 to 1.030 ns, 0.145 ns at most
   * - tower adder setup at slow (floor 1.3424 ns)
     - 1.3424 ns
     - 1.4469 ns
   * - transpose ``A_DIN`` hold at fast (floor 0.052 ns)
     - 0.0523 ns
     - 0.0678 ns
   * - targets (outline, utilization, layers)
     - PASS
     - PASS
   * - scan chains traced, scan shift
     - 20 chains, 7,883 flops; 20 of 20 shifted
     - 20 chains, 7,919 flops; 20 of 20 shifted
   * - four-state simulation
     - 10 of 10
     - 10 of 10
   * - cell count by kind
     - 31,626 cells in 10 kinds
     - 31,943 cells in 11 kinds
   * - TopMetal2 in the filled GDS
     - none
     - none

Hand-off
--------

The views come from the ECO 1 database: the filled GDS, the abstract with
obstructions on Metal1 to TopMetal1 over the whole die and TopMetal2 free,
five timing models, each written in a session with its corner alone, the
routed netlist of 31,943 cells, three SPEF, two SDC and the pin list. Each
was read back. ``make handoff-figures`` read every figure; the clock-tree
insertion of the models and the power are in ``doc/integration.rst``.

Earlier run of 76a4fb0
----------------------

The first release run of 1.1 was made from a clean clone of 76a4fb0 with
``make release THREADS=8 SIGNOFF_FLAGS=--record`` (8,012 s, folder
``/var/cache/tpp-rel12``). Both levels gave ``SIGNOFF OPEN`` with 29 checks
passed and ``record`` not compared, since that run wrote the rows. The
release bars ran beside it and failed ``drc``, ``goals`` and ``record``,
because no committed row of ``tpp_eco1`` existed yet. Once the rows were
committed (c9bc56d), the release bars were run again alone on that build and
failed on ``drc`` and ``goals`` only. ``make release`` now refuses
``--record``, and rows are recorded by ``make signoff
SIGNOFF_FLAGS=--record`` before a release. In that run the ECO layout's
cell count failed, because it read only the ECO's netlist, and passed after
c4a9333 on the same build. The Gray and clock reports then read the kit's
cell library: 0.520 ns for the worst Gray bit and 1.578 / 1.586 ns of core
insertion, against 0.515 and 1.564 / 1.573 ns now.

Open
----

- ``drc`` rule TM2.c at both levels, a fault of the sign-off command
  (``signoff/pending``): TopMetal2 belongs to the chip grid, so the block has
  0% there by design; every other density rule passes. ``make
  check-topmetal2`` and ``make check-topmetal2-abstract`` stand in, and
  passed in this run on both filled GDS and on the abstract.
- ``goals`` ``nets_rerouted`` of ``tpp_eco1``: 1,921 against 1,820. The held
  routes of the fourth ECO run reached 1,718 but lost hold, setup and adder
  slack, and were not taken (``runs/eco1.rst``).
- Neither level is signed off, and the release bars fail on these items.
- The fill was bounded on the layout of 76a4fb0, which this run rebuilt byte
  for byte: with every tile grounded, ``tpp_eco1`` keeps 0.100 ns of setup
  (``runs/fill_timing.rst``).
- The shift-mode bound from ``rst_core_n`` to ``u_bridge.held_wdata[4]``
  lost 0.076 ns in ECO 1 to the coupling of three patch wires, two of which
  the ECO needs (``runs/eco1.rst``, Shift-mode reset bound). It keeps
  +0.795 ns and was left as it is.
