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
   * - ``test=lane_held``, ``test=lane_dropped``, ``test=full_buffers``,
       on ``tpp_lp`` alone
     - a lane held in its own reset from power-up and across a table
       change, and full buffers at an ``OFFSET0`` write and at ``CTRL.HOLD``
       cleared shortly before the BX-zero frames. Each follows a short run
       in its simulation, after every reset (Tests of the lane reset and
       seek rules)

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

The survivors of the default draw on all three levels, the three power
mutants of the calibration skip (12, set aside, among them) and the
occupancy mutant of the draw at ``--seed 2`` now each have an own test
outside ``tb/``: unit benches of ``sync_cell``, ``lane_buffer``,
``lane_rx``, ``tpp_regs`` and ``lane_reader`` on the sources of each level,
and a monitor of the calibration memories beside the workload run of
``tpp_lp``. ``make survivor-tests`` passes 16 of 16 runs on the design, and
``make survivor-mutants`` kills 18 of 18 mutant runs, each mutant written as
a patch (``runs/survivors.rst``). The ``--seed 2`` draw on ``tpp_eco1``,
made again with signoff 1.6d, left survivors 1, 3, 27, 101 and 109, and each
of them has an own test too: unit benches of ``reset_sync`` and ``deskew``
and a new phase of the ``lane_buffer`` bench. With them ``make
survivor-tests`` passes 22 of 22 runs and ``make survivor-mutants`` kills 30
of 30. Sign-off's mutant check runs only the testbench of ``tpp``, so its
tables still count all of them as survivors.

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
1 in the occupancy of ``u_reader0``. The last one is not of a listed kind.
It raises the occupancy that the reader computes by one at even write
counts, and no run of the testbench shows the difference. Each of the five
now has an own unit test that kills it on a patched copy
(``runs/survivors.rst``).

The runs above were made before the RTL patch gave the mask logic its copy of
the ring decode (``mask_select``). The sign-off runs of the release 1.1 build
(``runs/release_1_1.rst``) read the patched bench on the final patch:
``tpp_eco1`` covered 608 of 608 lines and 259 of 259 branches, caught 28 of
30 mutants and 18 of 20 in control logic with the same four survivors, and
passed ``gatesim`` with all 12 runs, the mask tests among them, on the
synthesized and the final netlist from four start states (24 of 24 items).
``tpp`` gave the figures of the table above.

Release 1.2
-----------

Release 1.2 (level ``tpp_lp``) takes the units of ``rtl_lp/`` in place of
those of ``rtl/`` and adds the power measures: clock gates on the registers
with a load enable, the group select of the elastic buffers' write bus,
``A_DIN`` gating of the transpose banks and the skip of a repeated
calibration read. Its bench is the locked bench with the ECO 1 patch, as for
``tpp_eco1``. The function checks were run on the RTL of 9f05b21, with
``build/lp/design.json`` from ``make lp-source``, by signoff 1.6d
(Verilator 5.046)::

    signoff run -j 3 signoff/tpp_lp.toml --only lock,design,bench,coverage,mutants --out /var/cache/tpp-h-mut/cov_mut

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        20 of 20 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 330 s
    PASS  mutants      2 of 2 items passed, 887 s
    figures: bench_cycles_per_event=3 bench_latency_cycles=17.68
    SIGNOFF PARTIAL tpp_lp (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The column of release 1.1 is from the sign-off runs of its release build,
and its simulation time from ``build/signoff/h_bench_eco1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``tpp_eco1``)
     - 1.2 (``tpp_lp``)
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - cycles per event, latency
     - 3.0, 17.68 cycles
     - 3.0, 17.68 cycles
   * - simulation time of all runs
     - 32.4 s
     - 39.6 s
   * - lines
     - 608 of 608
     - 636 of 638 (99.7%)
   * - branches
     - 259 of 259
     - 272 of 274 (99.3%)
   * - mutants, all modules (bar 85%)
     - 28 of 30
     - 27 of 30
   * - mutants, control logic (bar 70%)
     - 18 of 20
     - 16 of 20

The simulation time leaves 0.4 s to the 40 s that the sign-off command asks
for. ``test=reset_lane`` takes 21.0 s of it. It was measured with three runs
at a time on a machine with a load of about four, and no run was repeated
alone.

The two branches that no run reaches are hold arms that the new clock gates
leave without a clock edge:

- ``rtl_lp/tpp_regs.sv:210``, the last arm of ``count_step`` (lines 212 and
  213). Each error counter is now clocked only by its error pulse, its clear
  and its reset, so the arm that keeps the count runs only when a pulse meets
  a count of 0xFFFF. No run saturates a counter. In 1.1 the arm ran in every
  cycle without a pulse.
- ``rtl_lp/reg_bridge.sv:246``, the implied last arm of ``ack_rdata``. Its
  gate opens only in ``CORE_ACCESS``, ``CORE_TABLE_DATA`` and reset, so with
  ``scan_en`` at 0 the register never keeps its value on an edge. Only the
  ``shift`` mode reaches the arm, and the RTL bench does not run it.

Of the 30 mutants over all modules, 25 failed a run and 2 hung it (1 and 13,
in ``test=reset_host``), and of the 20 in control logic 16 failed a run.
Three more were replaced by the next draw: 15 (``A_REN`` of ``u_cal5`` held
high during writes) was set aside by the rule for RAM pins, and 23 (a bit
of the full compare of ``u_buf1``) and 98 (``u_stream3.holding_first``
never reset) were proved equivalent. These seven survived, on the default
draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Why it survives
   * - 8 (all)
     - ``rtl/sync_cell.sv:15``, ``u_buf1.u_write_sync.stage2`` never reset
     - The reader's reset synchronizer holds ``rd_rst_n`` low for at least
       two core edges after any reset pulse, and ``stage1`` is held at 0
       meanwhile, so ``stage2`` is 0 at every release. It differs only while
       the reader is in reset, or in ``test_mode`` with a reset pulse shorter
       than one core cycle, which the bench never applies.
   * - 22 (all)
     - ``rtl_lp/lane_buffer.sv:94``, ``u_buf3.read_count[3]`` stuck at 1
     - At read counts with bit 3 low the writer stops 40 entries ahead of the
       reader instead of 32. The buffer fills only while ``CTRL.HOLD`` keeps a
       reader in its hold, and the write that clears ``HOLD`` resynchronizes
       the readers, which discard the contents in seek, so the overwritten
       entries are never read. The reader's assertion that its occupancy is
       at most 32 would fire, but the mutant runs read the RTL without
       assertions.
   * - 90 (control)
     - ``rtl_lp/tpp_regs.sv:211``, bit 14 of the ``misplaced_count``
       increment stuck at 0
     - It shows only after 16,384 misplaced ``bx_zero`` pulses. The runs
       make a few.
   * - 102 (control)
     - ``rtl_lp/lane_rx.sv:30``, ``u_rx3.data_comma`` never reset
     - The flop samples the pin during reset as well. It differs only when a
       comma is at the pin on the release edge. The mutant then frames that
       frame with word 0 at zero, because ``data_word`` is still reset, so
       the frame has no BX-zero marker, and the reader, which the same reset
       sends to seek, discards it. Errors are counted only while reading, so
       the BX-number check of the next frame against 0 is discarded too.
   * - 12 (all)
     - ``rtl_lp/calib_lut.sv:59``, ``table_enable[4]`` stuck at 1 in the hold
       arm of ``u_cal4.ram_enable``
     - ``u_cal4`` reads its memory at the bridge's table address in every
       cycle while ``HOLD`` is set. Writes keep their own enable. A change of
       ``HOLD`` resynchronizes the readers and none is released while it is
       set, so no compared event uses these reads, and the first cycle after
       ``HOLD`` reads again because ``last_valid`` is 0. Power only.
   * - 103 (control)
     - ``rtl_lp/calib_lut.sv:56``, ``ring_addr == last_addr`` stuck at 0 in
       ``u_cal4.repeat_read``
     - The skip is off, and the memory is read in every cycle outside
       ``HOLD`` as in 1.1. A repeated address reads the same word, since
       tables are written only while ``HOLD`` is set, which clears
       ``last_valid``. The proof cuts the memory out, so it cannot show
       this. Power only.
   * - 107 (control)
     - ``rtl_lp/calib_lut.sv:52``, ``hold`` stuck at 1 in ``~hold`` of
       ``u_cal0.last_valid``
     - ``last_valid`` never sets, so ``u_cal0`` never skips. This is 103 on
       another memory. Power only.

Three survivors are power-only mutants, each a calibration memory's enable
held at 1 where the design leaves it low: 103 and 107 outside ``HOLD``, 12
while it is set. No clock-gate mutant survived. A gated register of 1.2
loads on its gate enable alone, so an enable held at 1 reloads it in every
cycle and changes its function. The bench caught every mutant drawn in a
gate enable: 11 and 31 inverted, 96 and 106 stuck at 0, and 94, the holding
gate of ``u_stream0`` held open. No mutant was drawn in the buffers' group
select or in the ``A_DIN`` gating.

The four survivors of 1.1 survive again as the same mutants (8, 22, 90 and
102), whose lines did not change. Their reasons are those under Surviving
mutants above, with one correction: the lost reset of ``data_comma`` does
show, for one lane cycle after the release, and no output is changed only
because the seeking reader discards that frame. The three new survivors are
all in the skip and the memory enable of ``calib_lut``. Compared with 1.1,
one more mutant survives over all modules and two more in control logic,
and both figures stay above their bars of 26 and 14.

None of these survivors can be caught by the locked bench. The own tests
below, outside ``tb/``, were written afterwards and kill each of them on a
patched copy (``make survivor-mutants``, ``runs/survivors.rst``); the
descriptions are those made before the tests.

- Mutant 90 and the uncovered arm of ``count_step``: a bench of ``tpp`` as
  ``[[extra_bench]]``, with the links idle, that holds ``bx_zero`` high so
  that every cycle counts a misplaced ``bx_zero``, stops after 16,384 and
  reads 0x4000 from ``BXZ_ERRORS``, then goes on past 65,535 and reads
  0xFFFF, and clears it with a write. It needs about 0.55 ms of simulated
  time.
- Mutant 22: a unit bench of ``lane_buffer`` that parks the read pointer at
  each of the 64 counts in turn, writes until the writer stops, and checks
  that exactly 32 entries were taken and that the unread entries kept their
  words. From the ports of ``tpp`` only the RTL assertion sees the overfill.
- Mutant 102: a unit bench of ``lane_rx`` that releases the reset with a
  comma at the pin on the release edge and expects no write for that frame
  and a normal frame at the next comma.
- Mutant 8: a unit bench of ``sync_cell`` with both stages at 1 and a reset
  pulse between two edges, which expects ``q`` at 0 at once. In the
  functional mode the mutant changes nothing.
- Mutants 12, 103 and 107: the gating test (``tests/gating``) counts the
  enabled cycles of each calibration memory in the power window of
  ``test=workload`` and expects 31 in 32 within 0.01, so 103 and 107, at 1.0
  on ``u_cal4`` and ``u_cal0``, are expected to fail it. Its window holds no
  table access, so it cannot see 12. That needs a count of each memory's
  enabled cycles while ``HOLD`` is set, equal to the accesses to its own
  table, during a load that also writes the other seven tables. Both were
  run later on patches of the three mutants: the gating test fails 103 and
  107 on the band of ``calibration_reads`` and passes 12, and the
  calibration monitor of ``tests/survivors`` fails all three
  (``runs/survivors.rst``).

Not run for this record: ``gatesim``, ``equiv``, the planted fault and every
layout check of the level, the gating test, the four-state simulator and
any mutant draw other than the default seed. The reasons given above for
each survivor come from reading the RTL and the mutant check's notes, and
none was confirmed by a simulation of its own.
