Third whole sign-off run: SIGNOFF PASS
======================================

The third whole run read the same build as the second one, which ``make
signoff`` had made from a clean clone of 5c45656, with the clone brought to
c7d3dc7. Between the two commits no file that the sign-off command reads
changed except ``signoff/pending``, whose last row had gone stale, and
``runs/signoff.csv``, which the second run had recorded. The run was
``signoff run -j 8 signoff/tpp.toml --out build/signoff/third`` and took
44 minutes, 38 of them in DRC. Its check lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  crossings    9 of 9 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  placement    3 of 3 items passed, 156 s
    PASS  bench        20 of 20 items passed, 186 s
    PASS  parasitics   3 of 3 items passed, 188 s
    PASS  electrical   19 of 19 items passed, 190 s
    PASS  slack        42 of 42 items passed, 191 s
    PASS  corners      12 of 12 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  rtl          6 of 6 items passed, 298 s
    PASS  clocks       40 of 40 items passed, 320 s
    PASS  constrained  19 of 19 items passed, 320 s
    PASS  sdc          27 of 27 items passed, 321 s
    PASS  exceptions   3 of 3 items passed, 321 s
    PASS  routing      6 of 6 items passed, 344 s
    PASS  lvs          11 of 11 items passed, 489 s
    PASS  macros       11 of 11 items passed, 546 s
    PASS  power        8 of 8 items passed, 593 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  gatesim      24 of 24 items passed, 902 s
    PASS  mutants      2 of 2 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 2278 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tpp: 30 passed; not applicable: frozen, rebuilt, levels, 

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge: the
configuration freezes nothing, commits no view that must equal a rebuilt
one, has no hardened block and plants no project fault. The figures equal
those of the second run (``runs/second_pass.rst``) and of
``runs/signoff.csv``: setup +0.838 ns and hold +0.027 ns, 31,191 placed
cells, 73.4 mW, 17.68 cycles of latency and 3.0 cycles per event. The
project's own scripts passed on the same build with ``make checks``
(``runs/checks.rst``).
