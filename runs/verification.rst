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
- The held access of the bridge while the core may capture it. The bench
  checks the length of the host-reset guard from the pins (see Host-reset
  guard below), but not the mixed capture that the guard prevents, which a
  zero-delay simulation cannot produce.

Host-reset guard
----------------

After ``hresetn`` rises the bridge raises no request for seven ``hclk``
cycles, so a request rises on edge 8 at the earliest, the response is at the
pins four edges later and the bench sees it on edge 13. The assertion
``host_guard`` in ``tb/tpp_tb.sv`` checks in every run that no access that
waits for the core ends with OKAY before that edge. The first access after
``hresetn`` in ``test=reset_host`` meets the bound exactly.

The held registers themselves cannot be watched from the bench. A checker in
its own file, bound to ``reg_bridge``, compared the access that the core
captures with the held access of its request and watched the held registers
while the core could capture them. Verilator built it and all twelve runs
passed, but the sign-off design check refused it (``bench/inside``, at
``bind reg_bridge``), so it is not part of the bench. With the guard cut to
one cycle that checker did not fire either: in the simulation the core takes
a request within three core cycles, long before even a one-cycle guard lets
the next request out.

The bench was seen to fail on a copy of the project with
``tests/faults/guard_one_cycle.patch``, which cuts the guard to one cycle.
``signoff run signoff/tpp.toml -j 4 --only design,bench`` passed the design
check and failed ``test=reset_host`` with 13 errors, one for the access
after the first ``hresetn`` and one for each of the 12 host resets of the
sweep, the first of them::

    ERROR 451 ns cycle 54: host guard: an access ended with OKAY 8 hclk edges after hresetn rose, before the 13 that the guard allows

The other eleven runs passed, because their first access after ``hresetn``
comes late enough to end after edge 13 with a one-cycle guard too.

ECO 1
-----

The bench and model changes of ECO 1 are in ``eco/eco1_bench.patch``, which
``make eco1-source`` applies with the RTL patch to the copy in
``build/eco1/src``. The model knows ``TOWER_MASK``, its reset value and its
twelve bits, the ID 0x54505002, and the masked word (bits 14:0 at 0, bit 15
as computed, every bit known even where the link error leaves the word
unspecified). The tests go into existing runs.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO 1 test
   * - ``test=tables``
     - reset value, read-back of random values with the reserved bits set,
       a write of all ones, ERROR for every size but a word
   * - ``test=window``
     - each of the twelve bits alone for about 38 events, then all twelve,
       then 0, with ``STATUS`` still running after the writes
   * - ``test=streams``
     - six writes, two on each of the ring 0, 1 and 2 adds of an event, with
       masks that change bits of every ring (FFF, 000, A5A, 5A5, FFF, 000)
   * - ``test=errors``
     - masks C63 and 39C over the runs of parity errors, dropouts and cut
       frames, 43,749 masked towers with a link error and 570 in saturation
   * - ``test=workload``
     - 18 random masks, one every 100 to 300 events, 945 masked towers in
       saturation, with the figures unchanged
   * - ``test=reset_core``
     - a mask in force before the core reset reads 0 after it, and the
       events after realignment are unmasked. Every read-back after a core
       reset, in the three reset runs that have one, includes ``TOWER_MASK``

The model takes the mask of each event from the cycle of its ring 0 add
(``c3``, three cycles after the event is read). The bench gives it the
cycle from which a write holds its value: the bridge raises its request on
the second ``hclk`` edge after the address phase, and the core writes on the
fourth core edge after the last core edge before the request (two
synchronizer stages, the idle step, the access). An event whose ring 0 add
falls in that cycle or later takes the new value, so the first event with
the new value starts 6, 7 or 8 core edges after the write's edge, as the
interface document states. The host-side two edges are not in the
specification and were taken from the bridge's handshake. The rule holds
only for a bridge that is idle with its acknowledge low, so every mask write
waits six idle ``hclk`` cycles and starts where its request is at least
0.2 ns from a core edge. Every word of every event is compared with the
model, so a rule one cycle off would fail the writes on a ring 0 or ring 2
add. Each mask write is also checked to complete at least three ``hclk``
cycles after its core edge.

On hand-made faults in the patched RTL the bench failed as follows.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that failed
   * - rings 1 and 2 masked with the register of their own cycle
     - ``window``, ``streams``, ``errors``, ``workload``
   * - bit 15 cleared with the rest
     - ``errors``
   * - the bits of rings 1 and 2 taken in ``c4``
     - ``window``, ``streams``, ``errors``, ``workload``
   * - ``TOWER_MASK`` not cleared by ``rst_core_n``
     - ``reset_core``

The mutant check of the sign-off command drew one mutant in the mask logic,
at ``--seed 2`` (``build/signoff/h_bench_eco1_seed2``): ``write_strobe``
stuck at 1 in the ``TOWER_MASK`` write, which ``test=window`` caught.

Results
-------

Both runs used ``signoff run ... -j 4 --only
lock,design,bench,coverage,mutants``, the released level on the RTL of 1.0
with the guard assertion, and ``tpp_eco1`` on the copy that
``make eco1-source`` made. Every check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpp`` (``build/signoff/h_bench_base``)
     - ``tpp_eco1`` (``build/signoff/h_bench_eco1``)
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - simulation time of all runs
     - 31.7 s
     - 32.4 s
   * - cycles per event, latency
     - 3.0, 17.68 cycles
     - 3.0, 17.68 cycles
   * - lines
     - 594 of 594
     - 604 of 604
   * - branches
     - 254 of 254
     - 259 of 259
   * - mutants, all modules
     - 28 of 30
     - 28 of 30
   * - mutants, control logic
     - 18 of 20
     - 18 of 20

In the four-state simulator (``make sim``), ``test=reset_host`` passed on
the RTL of 1.0, failed with the same ``host guard`` errors on the copy with
the fault, and ``test=streams`` passed on the ECO 1 copy. The other runs
were not repeated there.

The simulation time was 23.0 s at c869067 and was measured here on a shared
machine under load. ``test=reset_lane`` takes 17 to 18 s of it. The limit is
40 s.

Both levels leave the same four survivors on the default draw, all of the
kinds listed under Surviving mutants: a lost reset on
``u_buf1.u_write_sync.stage2`` and on ``u_rx3.data_comma``, bit 3 of
``u_buf3.read_count`` stuck at 1 in the writer's full detection, and bit 14
of the misplaced ``bx_zero`` count. No mutant of the default draw falls in
the mask logic. The draw at ``--seed 2`` on ``tpp_eco1`` caught 27 of 30 and
18 of 20, with five survivors outside the mask logic: a lost reset on
``u_rst_rdr1.stage1``, an inverted clock into one entry clock gate of
``u_buf0``, the write enable of one entry stuck at 1 in ``u_buf1``, the
event phase in another slot cycle, and bit 0 of ``u_buf0.wr_count`` stuck at
1 in the occupancy of ``u_reader0``. The last one is not of a listed kind
and has no test yet. It raises the occupancy that the reader computes by one
at even write counts, and no run shows the difference.

The runs above were made before the RTL patch gave the mask logic its copy of
the ring decode (``mask_select``). The sign-off runs of the release 1.1 build
(``runs/release_1_1.rst``) read the patched bench on the final patch:
``tpp_eco1`` covered 608 of 608 lines and 259 of 259 branches, caught 28 of
30 mutants and 18 of 20 in control logic with the same four survivors, and
passed ``gatesim`` with all 12 runs, the mask tests among them, on the
synthesized and the final netlist from four start states (24 of 24 items).
``tpp`` gave the figures of the table above.
