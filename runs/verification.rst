Verification of the RTL
=======================

The self-checking testbench ``tb/tpp_tb.sv`` drives the ports of ``tpp`` and
compares every stream word in every core cycle with the reference model
``model/tpp_model.sv``, which was written from the specification. It has
twelve runs, the most that the sign-off command accepts, which simulate for
23.0 s together in its Verilator build at c869067. All twelve end with
``BENCH PASS`` on the RTL of 4ae39a7. On the RTL frozen at 3448684,
``test=reset_lane`` failed in 7 of the 18 cases of its lane reset sweep (see
Misses below), which 4ae39a7 cured. The runs also pass in the four-state
simulator with the kit's SRAM models. The figures below are from the bench
at 2b3e891 on the RTL frozen at 3448684, except those of the sweep, which
are from the bench at c869067 and the RTL of 4ae39a7.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``test=workload``
     - 4,097 events over the full 16 BX deskew window, lane clocks at
       independent phases with wander, no word lost, repeated or wrong, one
       event every 3.0 core cycles, the same latency for every event
       (17.68 core cycles, limit 21)
   * - ``test=tables``
     - table load and read-back with the links held off, a different field
       per ring, every ERROR case, counters cleared by a write, back-to-back
       transfers
   * - ``test=errors``
     - parity and BX-number errors, frames cut after one, two and three
       words, a lost frame, underflow on every lane, a missing ``bx_zero``,
       with exact counters and flagged towers
   * - ``test=bx_zero``
     - a misplaced ``bx_zero``: outputs 0 from the second cycle, then
       realignment
   * - ``test=window``, ``test=overflow``
     - both ends of the deskew window, and an overflow on every lane
   * - ``test=streams``, ``test=wrap``
     - offsets 6 and 7 put the same event on the same stream; offsets 0 and
       3563 across the orbit wrap; a BX-zero frame before the first
       ``bx_zero`` is ignored
   * - ``test=reset_host``, ``test=reset_core``, ``test=reset_lane``,
       ``test=reset_all``
     - each reset alone at its minimum length in mid-traffic with an access
       in the first cycle after it, ``hresetn`` in each cycle of a bridge
       write, all resets together, random start states
   * - ``test=reset_lane``, lane reset sweep
     - after the four fixed lane resets, a 40 ns ``rst_rxN_n`` starting in
       each of the five lane cycles of a frame write and each of the four
       core cycles of its pair 1 pointer's crossing, on the earliest lane
       and then on the latest lane of the window, with a comma on the first
       lane edge after the reset and the BX-zero frame next. Each case checks
       the streams against the model, the reset lane's flagged towers
       exactly, its release on that frame, ``ARRIVAL`` and every error
       counter (``runs/lane_reset_sweep.rst``). The run takes 13.1 s of wall
       time under the sign-off bench

Coverage reaches 100% of the RTL's 591 lines and 251 branches. The mutant
check of the sign-off command caught 28 of 30 mutants over all modules and
18 of 20 in control logic on its default draw, and 90% and 90% in the first
whole sign-off run. While ``test=reset_lane`` failed, the sign-off command
ran neither check. On a copy of c869067 whose testbench left out the seven
wrong events, coverage was again 100% of 591 lines and 251 branches and the
mutants 28 of 30 and 18 of 20, with the same four survivors as the
testbench before the sweep. The whole sign-off run of the release gives
both figures on the fixed RTL (``runs/release.rst``). Draws 4 and 5 once missed the first bar on an older
bench, and the tests added after them (storage flags in both entry
alignments, counter high bits, offsets 0 and 3563, exact arrival counts)
catch those mutants now.

Misses
------

The lane reset sweep of ``test=reset_lane`` fails in every case whose reset
starts in slot cycle 0 of an event: 7 of 18 at seed 1 (lane 2 at positions
0, 4 and 7, lane 0 at positions 0, 3, 4 and 7). The reset clears the
reader's ``frame_lo`` while ring 2 of the event before is still addressed
from it, and that event goes out unflagged with one or two wrong ring 2
towers. The cases stay in the run. Commit 4ae39a7 clears that register
with the core reset alone, and all 18 cases pass since
(``runs/lane_reset_sweep.rst``).

Surviving mutants
-----------------

These mutants survive every run. Each is listed with the reason that no
short test reaches it. The design was not changed for any of them.

- The writer's full detection (``lane_buffer`` read count, read pointer
  synchronizer and full compare, and the reader's ``rd_gray``). The buffer
  fills only while ``CTRL.HOLD`` parks the readers, and every way out of the
  parked state resynchronizes and discards the contents, so a writer that
  never flags full changes no output in the bench's flows. This is a
  weakness of the bench: a writer that overwrote unread entries during a
  park would not be seen.
- A lost reset on flops that are clocked during every reset
  (``sync_cell`` second stage, ``reset_sync`` first stage, the lane
  receiver's input registers), whose reset value never shows.
- Counter bits out of reach in the run time, such as bit 14 of the
  misplaced ``bx_zero`` count and bit 10 of a BX-number count, and counter
  saturation at 0xFFFF.
- Changes of timing alone with no visible effect (the event phase loaded in
  another slot cycle, the link error captured every cycle) and single-entry
  clock-gate or enable changes where the entry is written again before it
  is read.

Not tested
----------

- A counter clear in the same cycle as an increment, and an arrival status
  recorded and read in the same cycle, since the pins cannot set that
  timing. The interface states the outcome of both.
- An overflow after release, which cannot happen at the fixed word rate.
- The ``shift`` mode in the RTL bench. The scan chains are simulated on the
  final netlist instead (``runs/checks.rst``).
- The host-reset guard of the bridge (seven ``hclk`` cycles after
  ``hresetn``) rests on a timing argument. The bench shows the outcome of a
  host reset in every cycle of a write, but not the mixed capture that the
  guard prevents.
