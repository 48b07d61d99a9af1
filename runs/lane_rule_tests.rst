Tests of the lane reset and seek rules
======================================

Release 1.2 mends two faults of the deskew in ``rtl_lp/``. A lane held in its
own reset (``rst_rxN_n`` low) kept the running flag down, so no event left
the block. A reader that entered seek with a full buffer discarded one entry
a core cycle while its lane wrote two a BX, so it reached the next BX-zero
frame several BX after that frame became readable, and ARRIVAL and the
release came late. The testbench has three tests of the mended rules. Each was
run on the RTL of release 1.2 before the mend (``rtl_lp/`` of 07c2698) and
after it (``rtl_lp/`` of 089e9dc), with ``make bench-lp`` (sign-off's
``lock``, ``design`` and ``bench``) and the bench of 674e143.

The tests
---------

.. list-table::
   :header-rows: 1

   * - Test
     - Run in ``make bench-lp``
     - What it checks
   * - ``test=lane_held``
     - ``+test=reset_host +then=lane_held``
     - Lane 2's clock stopped and ``rst_rx2_n`` low throughout. The
       programming sequence of the integration notes on the other three
       lanes: tables, ``bx_zero``, ``OFFSET0`` once the BX timing is valid,
       ``ARRIVAL0``, 1 and 3 valid and exact and ``ARRIVAL2`` invalid,
       every ``OFFSET`` at the largest arrival plus 1, ``CTRL.HOLD``
       cleared, counters cleared. Then 400 events on all four streams,
       lane 2's six towers with bit 15, the other six against the model,
       ``STATUS`` 0x0B3, no error counted, latency within 21 core cycles.
   * - ``test=lane_dropped``
     - ``+test=streams +then=lane_dropped``
     - All four lanes run, then lane 3's clock stops and ``rst_rx3_n`` falls
       with it. Events go on with lane 3 flagged (``STATUS`` 0x073).
       ``CTRL.HOLD`` set, eight table words of the computed towers
       rewritten, ``CTRL.HOLD`` cleared. The block runs again at the same
       offset with lane 3 flagged, the other towers match the new tables,
       and every rewritten word was looked up at least once.
   * - ``test=full_buffers``
     - ``+test=window +then=full_buffers``
     - ``CTRL.HOLD`` 1 from reset and ``bx_zero`` during the table load, so
       every reader holds with a full buffer. ``OFFSET0`` is written so that
       it completes 10 to 19 BX before the next BX-zero frames. Then two
       rounds of ``CTRL.HOLD`` set, table words rewritten, full buffers and
       ``CTRL.HOLD`` cleared, 10 to 19 BX and 18 to 27 BX before the frames.
       After each write: ``ARRIVAL`` against the BX in which each lane's
       frame became readable, the release at the offset, ``STATUS``
       running, latency within 21 core cycles and no error counted.

Sign-off takes twelve runs at most and the bench already has twelve, so each
test follows a short run in the same simulation (``+then=``), after every
reset is asserted and the bench is cleared. ``make lp-source`` adds the
``+then=`` arguments to the runs of ``build/lp/design.json``
(``LP_FOLLOW`` in the Makefile). Releases 1.0 and 1.1 keep both faults, so
their runs are not changed. ``make sim-lp TEST=lane_held`` runs one test
alone, from power-up.

The distances are measured from the completion of the write on the bus to
the core cycle in which pair 1 of each lane's BX-zero frame becomes
readable. The resynchronization itself takes effect at least three ``hclk``
cycles (2.4 BX) before the completion (interface document, Where requests
meet). In the second round of ``test=full_buffers`` every
``OFFSET`` is written again under ``CTRL.HOLD`` from the ``ARRIVAL`` values
of the running block. Those came from buffers that were not full, so the
release of each round does not rest on an ``ARRIVAL`` that the test is
checking.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After the mend
   * - ``reset_host`` then ``lane_held``
     - FAIL, 5,985 errors: ``STATUS`` 0x0B1 (not running), every word of
       every event missing
     - PASS, 490 events, latency 16.97 to 17.04 core cycles
   * - ``streams`` then ``lane_dropped``
     - FAIL, 4,787 errors: events go on while lane 3 is held, but after
       the table change ``STATUS`` reads 0x071 and every word is missing
     - PASS, 900 events, rewritten words looked up 70 to 80 times each
   * - ``window`` then ``full_buffers``
     - FAIL, 7,680 errors: ``ARRIVAL`` 4 to 7 BX late after the
       ``OFFSET0`` write, latency 29.37 core cycles, and after each
       ``CTRL.HOLD`` clear ``STATUS`` 0x041 or 0x051 with the events missing
     - PASS, 938 events, latency 17.36 to 17.41 core cycles
   * - the other nine runs
     - PASS
     - PASS

Lines from the logs before the mend::

    [150011 ns] lane_held: running with lane 2 held: STATUS 0b1, expected 0b3 in bits ff3
    ERROR 148928 ns cycle 17907: stream 0: word 0 of event 3564 missing (valid 0)
    [242013 ns] lane_dropped: running again with lane 3 held: STATUS 071, expected 073 in bits ff3
    ERROR 136792 ns cycle 16448: after OFFSET0 was written with full buffers: ARRIVAL0 is 30 with valid 1, expected 24 or 25
    ERROR 230041 ns cycle 27661: after the OFFSET0 write with full buffers: latency 29.37 core cycles, over 21
    [403972 ns] full_buffers: after the release that followed the HOLD clear: STATUS 041, expected 0f3 in bits ff3

Distances after the mend, in BX from the completed write to each lane's
frame (lanes 0 to 3)::

    OFFSET0 write          14.6 18.9  9.9 16.6
    HOLD clear, round 1    14.9 19.2 10.2 16.9
    HOLD clear, round 2    23.1 27.4 18.4 25.1

The three tests also pass alone on the mended RTL in the four-state
simulator at their own seed and at seeds 2 to 5, and fail at each of those
seeds before the mend.

Run time
--------

The twelve runs took 56 s together under sign-off's simulator after the
mend, against 42 s at 07c2698, on a machine that other jobs were loading.
``window`` then ``full_buffers`` simulates 588 us (8.0 s), ``streams`` then
``lane_dropped`` 251 us (3.1 s) and ``reset_host`` then ``lane_held``
161 us (2.0 s). The bench's build takes about 6 s more (65 s against 59 s
in a build of its own). Sign-off's simulator copies a task into every place
that calls it, so the new tests make their register accesses through one
process to keep that small.

Not checked
-----------

- Coverage, mutants and the netlist runs of sign-off were not run with the
  new runs. They repeat the bench, which now takes 56 s instead of 42 s.
- In ``make bench-lp`` the held lane of ``test=lane_held`` follows
  ``reset_host`` after every reset, not power-up. It was run from power-up
  with ``make sim-lp`` only.
- No test puts a lane reset in the few core cycles around a release, where
  the deskew's two-stage copy of the lane resets decides the running flag.
- A lane whose clock stops some time before its reset falls is not tested.
  Its reader underflows and counts an alignment error, which the
  specification allows.
