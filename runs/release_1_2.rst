Release 1.2 run
===============

The release build of 1.2 was made in a clean clone with ``build/`` linked to
an empty folder (``/var/cache/tpp-rel14``), by ``make release THREADS=8``.
The clone was made at dd183c2, whose committed ``runs/signoff.csv`` holds the
rows of the whole sign-off of the layout (``runs/power.rst``).

``make release`` lays out the three levels, checks the 1.0 and 1.1 layouts
against the SHA-256 of their release builds, fills the three GDS, runs the
fill timing bound of ``tpp_lp``, and then signs off ``tpp``, ``tpp_eco1``
and ``tpp_lp`` side by side against the committed record rows, with the
release bars of ``tpp_lp`` beside them, four threads each. After them it runs
the project's own scripts on the three layouts, builds and reads back the
hand-off views from the ``tpp_lp`` database and checks its abstract for
TopMetal2.

First two attempts
------------------

The first command, at dd183c2, built every layout and the fill in 995 s and
stopped at the fill timing, whose sign-off run wrote its log into a folder
that a clean build does not have yet. Its layouts stand:

.. code-block:: text

    signoff: layout passed in 207 s
    signoff: eco1-layout passed in 223 s
    signoff: lp-layout passed in 142 s
    build/pnr/results/ihp-sg13g2/tpp/base/6_final.def: OK
    build/pnr/results/ihp-sg13g2/tpp/base/6_final.v: OK
    build/pnr/results/ihp-sg13g2/tpp/eco1/6_final.def: OK
    build/pnr/results/ihp-sg13g2/tpp/eco1/6_final.v: OK
    signoff: fill passed in 420 s
    signoff: fill-timing-lp FAILED in 1 s

The 1.0 and 1.1 layouts equal their release builds byte for byte, and the
``tpp_lp`` DEF and netlist equal those of the recorded sign-off (SHA-256
``df485dca...`` and ``6a4fa101...``). 69c6777 creates the folder; the second
command, on the same clone pulled to it, then stopped because a clean build
has no design file of ``tpp_lp`` until ``make lp-source``, which e0fe728 adds
to the layout part of ``make signoff``. Both fixes touch only the Makefile,
so the clone was pulled to e0fe728 and ``make release THREADS=8`` run again
on its build. The layout and fill parts then found their stamps current and
took 1 to 5 s each, and everything after them ran in full.

Third attempt
-------------

The third command ran from 18:59, built nothing new, passed the fill timing
bound (least setup with fill 0.7745 ns, as in ``runs/power.rst``), and
started the four sign-off runs at four threads each. The release bars of
``tpp_lp`` finished first, in 78 minutes:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 346 s
    PASS  slack        42 of 42 items passed, 984 s
    PASS  power        8 of 8 items passed, 2267 s
    FAIL  drc          3 of 4 items passed, 2926 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.52, 659.61) in tpp [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 3704 s
    PASS  mutants      2 of 2 items passed, 4228 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 343 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL tpp_lp (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels

At ``--release`` the open TM2.c row fails, and it is the only failure: every
goal passed, ``power_mw`` among them at 71.498 mW against 78.0 mW, and
``record`` passed against the committed rows.

While the other three runs were in their DRC, the equivalence check against
1.1 (``runs/equivalence_1_2.rst``) found that a lane reset alone changed the
readers' pair 1 register in this RTL, which the specification forbids. The
release of this RTL was withdrawn: the runs of ``tpp`` and ``tpp_lp`` were
ended (``tpp`` had passed 25 checks, its DRC not finished), and the command
with them, so its own scripts and hand-off views did not run. The run of
``tpp_eco1`` went on alone, to its end.

Release of the corrected RTL
----------------------------

The RTL was corrected in 158bb3a and, after its layout read a core skew of
0.711 ns over the limit, in 4571ca0 (``runs/power.rst``). The layout of
4571ca0 was signed off whole with ``--record``: ``SIGNOFF OPEN`` with 30
checks passed and ``drc`` open on the listed TM2.c row alone, 72.244 mW in the
window (``runs/power.rst``, Sign-off of release 1.2), and its rows are those
of ``runs/signoff.csv``.

The release build is that of f62c5d4, whose RTL, constraints and flow equal
those of 4571ca0 (only records changed between them). ``make release
THREADS=8`` ran in a clean clone with ``build/`` linked to an empty folder
(``/var/cache/tpp-rel15``), and ran for 10,944 s. Its layout and fill
parts:

.. code-block:: text

    signoff: layout passed in 193 s
    signoff: eco1-layout passed in 286 s
    signoff: lp-layout passed in 228 s
    build/pnr/results/ihp-sg13g2/tpp/base/6_final.def: OK
    build/pnr/results/ihp-sg13g2/tpp/base/6_final.v: OK
    build/pnr/results/ihp-sg13g2/tpp/eco1/6_final.def: OK
    build/pnr/results/ihp-sg13g2/tpp/eco1/6_final.v: OK
    signoff: fill passed in 535 s
    fill-timing tpp_lp: setup: worst change -0.4500 ns, least slack with fill 0.9428 ns at u_cal3.data[23]$_DFF_P_/D (func)
    signoff: fill-timing-lp passed in 335 s

The 1.0 and 1.1 layouts equal their release builds byte for byte. The
``tpp_lp`` DEF and netlist equal those of the recorded whole sign-off of
4571ca0 (SHA-256 ``b209ce6d...`` and ``6ee8a43d...``), and the fill timing
bound gives the same least setup with fill, 0.9428 ns.

The four sign-off runs then went side by side at four threads each. The
release bars of ``tpp_lp`` took 75 minutes:

.. code-block:: text

    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        8 of 8 items passed, 2871 s
    FAIL  drc          3 of 4 items passed, 2783 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.52, 659.61) in tpp [open: tool: ...]
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 3125 s
    PASS  gatesim      24 of 24 items passed, 3717 s
    PASS  mutants      2 of 2 items passed, 4204 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 311 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=72.244 period_ns=8.3167 setup_slack_ns=0.94407 hold_slack_ns=0.055753 ...
    SIGNOFF FAIL tpp_lp (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels

At ``--release`` the open TM2.c row fails, and it is the only failure:
every goal passed, ``power_mw`` at 72.244 mW against 78.0 mW, and
``record`` passed against the committed rows, which therefore stand. The
level runs of ``tpp`` and ``tpp_lp``, with the kit's extra rules:

.. code-block:: text

    tpp: OPEN  drc          3 of 4 items passed, 7496 s
    tpp:         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
    tpp: SIGNOFF OPEN tpp (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, levels
    tpp_lp: OPEN  drc          3 of 4 items passed, 7846 s
    tpp_lp:         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
    tpp_lp: SIGNOFF OPEN tpp_lp (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels

The whole run of ``tpp_lp`` passed ``record`` (17 of 17) as well, with the
same figures: 72.244 mW, setup +0.944 ns, hold +0.056 ns, 732,940 um2 of
cells and 2.4617e6 um of wire.

The run of ``tpp_eco1`` did not end. 31 minutes after the four runs started,
with all four in their DRC and LVS, the machine's 47 GB were used up: the four
sign-off processes held about 6.5 GB each, and eleven KLayout processes
15 GB together. The kernel's out-of-memory killer ended the ``tpp_eco1`` sign-off
process, after it had passed 19 checks (through ``routing``), and the
command went on without it:

.. code-block:: text

    signoff: sign-off run tpp_eco1 FAILED in 7728 s
    signoff: scripts passed in 326 s
    signoff: scripts-eco1 passed in 390 s
    signoff: scripts-lp passed in 365 s
    signoff: hand-off passed in 88 s
    signoff: abstract-topmetal2 passed in 1 s
    signoff: figures passed in 2 s
    signoff: failed: sign-off-tpp_eco1 sign-off-release

The project's own scripts passed on all three layouts; those of ``tpp_eco1``
read the parasitics that its run had extracted before it was ended. The
hand-off views of ``tpp_lp`` were built and read back, one corner a session
(the fast model's ``clk_core`` insertion 0.621 and 0.773 ns, the slow one's
1.465 and 1.867 ns), and its abstract has no TopMetal2.

The sign-off of ``tpp_eco1`` was then made alone in the same clone and
build, by the same Makefile (``make signoff SIGNOFF_RUNS=tpp_eco1
LEVEL_THREADS=10 THREADS=8``), which found its layout and fill current and
ran the sign-off and the level's own scripts again:

.. code-block:: text

    PASS  record       17 of 17 items passed, 0 s
    OPEN  drc          3 of 4 items passed, 5627 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
    OPEN  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 1921 (at most 1820) [open: ...]
    figures: ... power_mw=73.537 setup_slack_ns=0.41561 hold_slack_ns=0.059718 ...
    SIGNOFF OPEN tpp_eco1 (not signed off): 30 passed; open: drc, goals; not applicable: rebuilt, levels

The second command took 6,267 s; its own scripts of ``tpp_eco1`` passed
again (322 s) on the parasitics of this run, and its last line was
``signoff: every part passed``. ``tpp_eco1`` reads as in the release build
of 1.1: ``SIGNOFF OPEN`` with 30 checks passed, open on the listed TM2.c
and ``nets_rerouted`` rows, 73.537 mW, and ``record`` passed.

So every level was signed off and the release bars were run on one build of
f62c5d4, but in two commands, not in the one that the release asks for.
3667100 then limits the sign-off runs to three side by side
(``SIGNOFF_AT_ONCE``, five threads each in ``make release``); that schedule
was exercised only with a stand-in command outside the repository, and no
release build had run it yet. The section below gives the release in one
command that followed.

Release in one command
----------------------

The release build was made again, in one command, at a39a4b1, whose RTL,
constraints and flow are those of f62c5d4 and of 4571ca0 and whose Makefile
runs at most three sign-offs side by side. ``make release THREADS=8`` ran in
a clean clone with ``build/`` linked to an empty folder
(``/var/cache/tpp-rel16``) and ended after 13,043 s (3 h 37 min). Its
layout and fill parts:

.. code-block:: text

    signoff: layout passed in 186 s
    signoff: eco1-layout passed in 356 s
    signoff: lp-layout passed in 173 s
    build/pnr/results/ihp-sg13g2/tpp/base/6_final.def: OK
    build/pnr/results/ihp-sg13g2/tpp/base/6_final.v: OK
    build/pnr/results/ihp-sg13g2/tpp/eco1/6_final.def: OK
    build/pnr/results/ihp-sg13g2/tpp/eco1/6_final.v: OK
    signoff: fill passed in 576 s
    fill-timing tpp_lp: func/slow_1p08V_125C: design's worst max slack 0.9441 ns (setup u_cal3.data[20]$_DFF_P_/D), with fill 0.9428 ns (setup u_cal3.data[23]$_DFF_P_/D)
    signoff: fill-timing-lp passed in 405 s

The 1.0 and 1.1 layouts equal their release builds byte for byte, and the
``tpp_lp`` DEF and netlist equal those of the recorded whole sign-off of
4571ca0 (SHA-256 ``b209ce6d...`` and ``6ee8a43d...``).

The three level runs started together at five threads each, and the release
bars of ``tpp_lp`` started when the first of them, ``tpp_eco1``, ended
(6,830 s). The least available memory, sampled every 30 s, was 4.8 GB of
47 GB, 35 minutes into the three runs, while their DRC ran. No run was
ended. The verdicts:

.. list-table::
   :header-rows: 1

   * - Run
     - Time (s)
     - Verdict
     - Open or failed
     - ``power_mw``, setup, hold
   * - ``tpp``
     - 7,573
     - ``SIGNOFF OPEN``, 30 passed, ``record`` 17 of 17
     - ``drc`` TM2.c (listed, tool)
     - 73.217 mW, +0.871 ns, +0.052 ns
   * - ``tpp_eco1``
     - 6,828
     - ``SIGNOFF OPEN``, 30 passed, ``record`` 17 of 17
     - ``drc`` TM2.c (listed, tool), ``goals`` ``nets_rerouted`` 1,921
       (listed)
     - 73.537 mW, +0.416 ns, +0.060 ns
   * - ``tpp_lp``
     - 7,159
     - ``SIGNOFF OPEN``, 31 passed, ``record`` 17 of 17
     - ``drc`` TM2.c (listed, tool)
     - 72.244 mW, +0.944 ns, +0.056 ns
   * - release bars of ``tpp_lp``
     - 3,528
     - ``SIGNOFF FAIL``, 31 passed, ``record`` 17 of 17
     - ``drc`` TM2.c
     - 72.244 mW, +0.944 ns, +0.056 ns

.. code-block:: text

    release: FAIL  drc          3 of 4 items passed, 2119 s
    release:         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.52, 659.61) in tpp [open: tool: ...]
    release:         note: the kit's extra rules were not run: this is a release of over 10,000 cells
    release: PASS  gatesim      24 of 24 items passed, 2923 s
    release: PASS  mutants      2 of 2 items passed, 3210 s
    release: PASS  goals        5 of 5 items passed, 0 s
    release: PASS  record       17 of 17 items passed, 0 s
    release: SIGNOFF FAIL tpp_lp (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels
    signoff: scripts passed in 315 s
    signoff: scripts-eco1 passed in 271 s
    signoff: scripts-lp passed in 321 s
    signoff: hand-off passed in 76 s
    signoff: abstract-topmetal2 passed in 2 s
    signoff: figures passed in 1 s
    signoff: failed: sign-off-runs

Every level gives the verdict and figures of its recorded rows, so the rows
of ``runs/signoff.csv`` stand unchanged. The release bars fail on the TM2.c
row alone, which is listed in ``signoff/pending`` as a fault of the sign-off
command, and the command's exit status is therefore 2. TM2.c was tried again in each of the four runs with signoff 1.6d and
gave the same single marker at (1055.52, 659.61). The hand-off views were
built and read back, one corner a session: ``clk_core`` insertion 0.621 and
0.773 ns in the fast model and 1.465 and 1.867 ns in the slow one, as in the
build of f62c5d4, 292 signal pins and no TopMetal2 in the abstract.

The mutant check of the release bars left the six survivors of the whole
run (8, 22, 90, 102, 103 and 107), each of which now has an own test that
kills it on a patched copy (``runs/survivors.rst``). Sign-off's check does
not run those tests.

Release 1.2 is thus released in one command, with ``drc`` TM2.c open at all
three levels and ``nets_rerouted`` open at ``tpp_eco1``, both listed, and no
level signed off. Not part of this run: the gating test and the survivor
tests, which ``make ci`` runs, and the equivalence checks against 1.1, which
have targets of their own (``runs/gating.rst``, ``runs/survivors.rst``,
``runs/equivalence_1_2.rst``).
