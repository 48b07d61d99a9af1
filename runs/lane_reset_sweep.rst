Lane reset sweep
================

The requirements ask for each reset to be tested in each cycle of a transfer
between clocks. Before this run the lane reset was tested only at four fixed
points of a frame. The ``test=reset_lane`` run now goes on, after those four
resets, with a sweep of a 40 ns ``rst_rxN_n`` over every lane cycle of one
frame write and every core cycle of its pair 1 pointer's crossing, first on
the earliest lane (lane 2) and then on the latest lane of the window (lane 0,
whose BX-zero frame becomes readable in the BX before the release). The
figures below are from the sign-off bench at c869067
(``signoff run --only lock,design,bench``), on the RTL frozen at 3448684.

Cycle list
----------

The lane receiver registers word ``k`` of a frame on the lane edge ``L + k +
1``, where ``L`` is the edge that launches word 0 at the pins. Pair 0 is
written on edge ``L + 3`` and pair 1, which steps the Gray write pointer, on
edge ``L + 5``. The pointer then passes the two synchronizer stages and the
decode register of ``wr_count`` on the next three core edges ``C1``, ``C2``
and ``C3``, and the reader sees pair 1 in the core cycle after ``C3``. This is
the 3 core cycles of the latency budget. The sweep takes one case in each of
these nine intervals:

.. list-table::
   :header-rows: 1

   * - Position
     - Reset starts between
     - What the reset meets
   * - 0
     - ``L`` and ``L + 1``
     - word 0 at the pins
   * - 1
     - ``L + 1`` and ``L + 2``
     - word 0 registered
   * - 2
     - ``L + 2`` and ``L + 3``
     - pair 0 write pending
   * - 3
     - ``L + 3`` and ``L + 4``
     - pair 0 written
   * - 4
     - ``L + 4`` and ``L + 5``
     - pair 1 write pending
   * - 5
     - ``L + 5`` and ``C1``
     - pair 1 written, pointer before the first stage
   * - 6
     - ``C1`` and ``C2``
     - pointer in the first synchronizer stage
   * - 7
     - ``C2`` and ``C3``
     - pointer in the second stage
   * - 8
     - ``C3`` and ``C4``
     - pointer in the decode register, seen by the reader

The reset starts 30% into its interval, or at another tenth of it where that
point lies within 0.15 ns of a clock edge or would end the reset within
0.5 ns of a lane edge, so that the simulator's order at an edge never decides
the case. Each case uses its own orbit, because the lane can only return on
a BX-zero frame.

Checks of each case
-------------------

The testbench sends a comma on the first lane edge after ``rst_rxN_n``
rises. The specification allows that frame to be lost. It then starts the
BX-zero frame at the next frame boundary, one to four lane cycles later, and
the lane must take that frame and be released on it in the same orbit. The
frame that the reset meets is chosen so that this holds. Each case checks:

- every stream word against the model, with the other three lanes clean;
- the reset lane's towers exactly: clean up to the event in whose slot the
  reset starts, flagged from that event (from the next one when the reset
  starts in slot cycle 2, where the lane has already read both pairs and
  either outcome is allowed) up to the BX-zero frame, and clean again from
  it;
- ``STATUS`` with all four lanes reading 30 BX after the release, the reset
  lane's ``ARRIVAL`` against its frame timing, and every error counter at 0.

Result
------

Eleven cases pass and seven fail. All seven start in slot cycle 0 of an
event, and all eleven others in slot cycle 1 or 2. Each failing case gives
one or two wrong ring 2 words (words 8 and 9) of the event before, which go
out unflagged::

    [380812 ns] reset_lane: lane 2, word 0 at the pins: frame 14254, reset 1.87 ns into a 6.24 ns window, in slot cycle 0 of event 14245, comma 1 lane cycles before BX-zero frame 14256
    ERROR 380891 ns cycle 45799: stream 0: event 14244 (BX 3552) word 8 is 0000, expected 1d2a (mask ffff)
    ERROR 380899 ns cycle 45800: stream 0: event 14244 (BX 3552) word 9 is 2157, expected 25a5 (mask ffff)
    [1900981 ns] reset_lane: 75172 events and 902046 words checked, 0 lost, 0 extra, 13 wrong
    BENCH FAIL reset_lane: 13 errors

.. list-table::
   :header-rows: 1

   * - Position
     - Lane 2, slot cycle
     - Lane 2
     - Lane 0, slot cycle
     - Lane 0
   * - 0
     - 0
     - fail
     - 0
     - fail
   * - 1
     - 1
     - pass
     - 1
     - pass
   * - 2
     - 2
     - pass
     - 2
     - pass
   * - 3
     - 2
     - pass
     - 0
     - fail
   * - 4
     - 0
     - fail
     - 0
     - fail
   * - 5
     - 1
     - pass
     - 1
     - pass
   * - 6
     - 2
     - pass
     - 2
     - pass
   * - 7
     - 0
     - fail
     - 0
     - fail
   * - 8
     - 1
     - pass
     - 1
     - pass

In every case, failing ones included, the BX-zero frame sent one to four lane
cycles after the comma was taken, the lane was released on it, ``ARRIVAL``
was exact and no error was counted. The four-state simulator
(``make sim TEST=reset_lane``) fails the same seven cases.

Cause
-----

The lane reset reaches the reader through ``u_rst_rdrN`` in ``rtl/tpp.sv``,
which asserts at once. In ``rtl/lane_reader.sv`` (line 174) that reset clears
``frame_lo``. Ring 2 of an event is addressed from ``frame_lo`` in the slot
cycle 0 that follows the event's own slot (``raw*_ring2`` in ``rtl/tpp.sv``
and ``ring_select[2]`` in ``rtl/calib_lut.sv``), and the SRAM samples the
address at the end of that cycle. The event's link flag was captured by
``link_error`` in ``rtl/tower_adder.sv`` at the end of its slot cycle 2. A
reset that starts in slot cycle 0 of event ``n`` therefore addresses ring 2
of event ``n - 1`` at 0 while the event stays unflagged. The existing four
lane resets accepted either flag state for the events next to the reset, so
they could not see this.

Fix
---

Commit 4ae39a7 clears ``frame_lo`` with the core reset alone (a second reset
input of the reader, tied to the synchronized core reset), and keeps
``tail_status``, the flag and the reader's state in the lane reset, which
still clears them at once. Removing the reset altogether would also have
cured the case, but would have left the register unknown from power-up
until the first frame. With the change, the sign-off bench (``signoff run
-j 6 signoff/tpp.toml --only lock,design,bench --out build/signoff/fix``)
passed all 20 items, the reset_lane run with 0 wrong of 902,046 words in
13.7 s. The layout rebuilt from it passed equivalence, ``rtl``,
``crossings``, ``structure``, the timing checks and ``gatesim``
(``--only ... --out build/signoff/rtlfix``, 24 of 24 gate-level items, 17
minutes, where the sweep makes the reset_lane netlist runs the longest).

.. list-table::
   :header-rows: 1

   * - RTL
     - Sweep cases passed
     - ``test=reset_lane``
   * - 3448684, as frozen
     - 11 of 18 (seed 1)
     - BENCH FAIL, 13 errors
   * - 4ae39a7
     - 18 of 18 (seed 1)
     - BENCH PASS

Checking the check
------------------

The flag expectation was made wrong on purpose in a copy of the testbench,
once flagging one event too many (up to the BX-zero frame included) and once
one too few (the first event left clean). Both versions failed all 18 cases,
with 121 errors each, for example::

    ERROR 381124 ns cycle 45827: stream 0: event 14256 (BX 0) word 0 is 3bb4, expected bbb4 (mask 8000)
    ERROR 380849 ns cycle 45794: stream 1: event 14245 (BX 3553) word 0 is a22e, expected 224d (mask ffff)

Time
----

Under the sign-off bench, ``test=reset_lane`` takes 13.1 s of wall time
(1.3 s before) and simulates 1.90 ms, so its watchdog is 3 ms. The twelve
runs together simulate for 23.0 s (10.7 s before), and the bench check takes
50 s with its build (34 s before).

Coverage and mutants
--------------------

The sign-off command runs neither coverage nor mutants while a run fails::

    ERROR coverage     1 of 2 items passed, 117 s
            error run: run test=reset_lane of tpp_tb does not pass: BENCH FAIL reset_lane: 13 errors, ...
    ERROR mutants      0 of 1 items passed, 126 s

Both were therefore measured on a copy of c869067 whose testbench skips the
word check of the seven events with the wrong ring 2, and on the testbench
before the sweep (main at 4f5a9e4, with the same RTL and testbench as
42d6a83):

.. list-table::
   :header-rows: 1

   * - Testbench
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - before the sweep
     - 591 of 591
     - 251 of 251
     - 28 of 30
     - 18 of 20
   * - with the sweep, seven events skipped (copy)
     - 591 of 591
     - 251 of 251
     - 28 of 30
     - 18 of 20

The survivors are the same four in both (``sync_cell`` stage 2 without
reset, ``read_count[3]`` of lane 3's buffer stuck at 1, bit 14 of the
misplaced ``bx_zero`` count, ``data_comma`` of lane 3 without reset), so the
sweep neither adds to nor takes from the score.

Not checked
-----------

- A reset edge within 0.15 ns of a clock edge, where a synchronizer could go
  metastable and release one cycle later. The testbench keeps clear of such
  points.
- The specification says that a frame starting in the first lane cycle
  after ``rst_rxN_n`` rises can be lost. The bench reads this as the frame
  whose word 0 is launched on the first lane edge after the rise. A word
  already at the pins when the reset rises, sampled on that first edge, is
  lost too, and the specification does not say so.
