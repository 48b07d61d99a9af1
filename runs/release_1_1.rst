Release 1.1 run
===============

The release build of 1.1 was made from a clean clone of 76a4fb0, with
``build/`` linked to an empty folder (``/var/cache/tpp-rel12``), by one
command::

    make release THREADS=8 SIGNOFF_FLAGS=--record

``make release`` runs ``make signoff`` with three sign-off runs side by side,
five threads each: ``tpp`` and ``tpp_eco1`` with ``--record``, and
``tpp_eco1`` with ``--release``. Before them it builds the 1.0 database to
GDS, patches it with ECO 1, fills both GDS, and checks that the ``frozen``
exceptions of ``signoff/tpp_eco1.toml`` list exactly the cells that the ECO
removes. After them it runs the project's own scripts on both layouts with
the parasitics that each sign-off run extracted, and builds and reads back
the hand-off views from the ECO 1 database. The command took 8,012 s (133.5
minutes) and ended with exit status 2.

The base and ECO 1 ``6_final.def`` of this run are identical byte for byte to
those built in the development tree from the same commits.

.. list-table::
   :header-rows: 1

   * - Part
     - Command
     - Time
     - Result
   * - layout
     - ``make gds THREADS=8``
     - 157 s
     - passed
   * - ECO 1 layout
     - ``make eco1-frozen-check THREADS=8``
     - 252 s
     - passed; 361 removed cells listed, 0 moved
   * - fill
     - ``make -j 2 fill eco1-fill``
     - 437 s
     - passed
   * - sign-off ``tpp``
     - ``signoff run -j 5 signoff/tpp.toml --record --out build/signoff/tpp``
     - 6,390 s
     - ``SIGNOFF OPEN``, 29 passed, open: ``drc``
   * - sign-off ``tpp_eco1``
     - ``signoff run -j 5 signoff/tpp_eco1.toml --record --out build/signoff/tpp_eco1``
     - 6,574 s
     - ``SIGNOFF OPEN``, 29 passed, open: ``drc``, ``goals``
   * - release bars ``tpp_eco1``
     - ``signoff run -j 5 signoff/tpp_eco1.toml --release --out build/signoff/release``
     - 6,574 s
     - ``SIGNOFF FAIL``: ``drc``, ``goals``, ``record``
   * - own scripts, 1.0 layout
     - ``make -k checks THREADS=8``
     - 224 s
     - every line PASS
   * - own scripts, ECO 1 layout
     - ``make -k checks THREADS=8`` with the ECO's layout, parasitics,
       netlist and chains
     - 295 s
     - failed: ``check-cells`` (see below); every other line PASS
   * - hand-off
     - ``make handoff THREADS=8``
     - 70 s
     - every view written and read back
   * - figures
     - ``make handoff-figures``
     - 1 s
     - every figure read

Sign-off
--------

``tpp``, the 1.0 database rebuilt::

    OPEN  drc          3 of 4 items passed, 6279 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tpp (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, record

``tpp_eco1``, release 1.1::

    PASS  frozen       7 of 7 items passed, 960 s
            note: placement: frozen.except allows 361 changes
            note: clock_tree: frozen.except allows 36 changes
    OPEN  drc          3 of 4 items passed, 6430 s
            fail rule/TM2.c: ... [open: tool: ...]
    OPEN  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 1921 (at most 1820) [open: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tpp_eco1 (not signed off): 29 passed; open: drc, goals; not applicable: rebuilt, levels, record

The release bars of ``tpp_eco1``, run beside them::

    FAIL  drc          3 of 4 items passed, 2396 s
    FAIL  goals        8 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tpp_eco1: run once with --record, and commit it
    SIGNOFF FAIL tpp_eco1 (not signed off): 29 passed; failed: drc, goals, record; not applicable: rebuilt, levels

At ``--release`` an open item fails. ``record`` failed because the release
bars ran beside the first run with ``--record``, so that no committed row of
``tpp_eco1`` existed yet. The rows were committed as c9bc56d, and the
release bars were run again on the same build (see Release bars again).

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
levels from this run.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - 1.0 layout
     - ECO 1 layout
   * - Gray bits to their first synchronizer, slow / fast (limit 3.0 ns)
     - 0.520 / 0.204 ns
     - 0.520 / 0.204 ns
   * - spread of a Gray bus, slow / fast (limit 1.0 ns)
     - 0.181 / 0.065 ns
     - 0.181 / 0.065 ns
   * - elastic-buffer read data, slow (limit 6.0 ns)
     - 4.070 ns
     - 4.075 ns
   * - core tree insertion and skew, slow
     - 1.578 and 0.156 ns
     - 1.586 and 0.160 ns
   * - lane trees, insertion and skew, slow
     - 0.968 to 1.047 ns, 0.151 ns at most
     - 0.968 to 1.048 ns, 0.151 ns at most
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
     - PASS
     - failed in the run, PASS after c4a9333

On the ECO 1 layout the cell count read only the ECO's netlist, whose gate
names differ from those of 1.0, and found 746 cells of no known kind. Commit
c4a9333 gives it both netlists and counts the cells that ECO 1 names as a kind
of their own. The ECO's scripts were then run again on the same build
(``make -k checks THREADS=4`` with the same settings as in ``make signoff``,
419 s): every line passed, with 31,943 placed cells in 11 kinds, 618 of them
ECO 1 cells.

Release bars again
------------------

With the rows of c9bc56d pulled into the clone (commit c4a9333, whose other
change touches only the cell count), the release bars were run again alone on
the same build::

    signoff run -j 15 signoff/tpp_eco1.toml --release --out build/signoff/release2

It took 1,880 s::

    FAIL  drc          3 of 4 items passed
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 1921 (at most 1820) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL tpp_eco1 (not signed off): 30 passed; failed: drc, goals; not applicable: rebuilt, levels

Every release bar passes but the two items in ``signoff/pending``. ``make
release`` runs the bars beside the ``--record`` run, so a level's first
release run fails ``record`` until its rows are committed; that is left as it
is.

Hand-off
--------

The views come from the ECO 1 database: the filled GDS, the abstract with
obstructions on Metal1 to TopMetal1 over the whole die and TopMetal2 free,
five timing models, each written in a session with its corner alone, the
routed netlist of 31,943 cells, three SPEF, two SDC and the pin list. Each
was read back. ``make handoff-figures`` read every figure; the clock-tree
insertion of the models and the power are in ``doc/integration.rst``.

Open
----

- ``drc`` rule TM2.c at both levels, a fault of the sign-off command
  (``signoff/pending``): TopMetal2 belongs to the chip grid, so the block has
  0% there by design; every other density rule passes.
- ``goals`` ``nets_rerouted`` of ``tpp_eco1``: 1,921 against 1,820
  (``runs/eco1.rst``).
- Neither level is signed off, and the release bars fail on these items.
- The Gray-bus and clock reports time with the kit's cell library, revision
  0.1.4, while sign-off reads the platform's copy, revision 0.1.3. The adder
  report reads the platform's copy and matches sign-off's figures; the others
  were not compared with sign-off path by path.
- In ``shift`` the bound from ``rst_core_n`` to ``u_bridge.held_wdata[4]``
  lost 0.076 ns in ECO 1 (+0.871 to +0.795 ns); the cause was not traced.
