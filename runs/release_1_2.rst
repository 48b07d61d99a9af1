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
window (``runs/power.rst``, Sign-off of release 1.2). Its own scripts, fill
timing and hand-off views, run on that layout outside ``make release``, all
passed. The release run of the corrected RTL, ``make release THREADS=8`` on a
clean clone, takes about 2.5 hours and has not been made. Release 1.2 is
therefore not released.
