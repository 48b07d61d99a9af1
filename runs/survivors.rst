Tests of the surviving mutants
==============================

The mutant check of sign-off left mutants that the testbench cannot catch
from the ports of ``tpp`` (Verification of the RTL, Surviving mutants and
Release 1.2). Each of them now has a test of its own in
``tests/survivors/``: seven unit benches and a monitor of the calibration
memories that runs beside the testbench. Every mutant is written as a patch
in ``tests/survivors/mutants/``, and its test was seen to fail on the
patched copy of each level that it applies to. The RTL was not changed.

The mutants come from the mutant tables (``mutants.csv``, default draw) of
the three level runs in the release build of f62c5d4
(``runs/release_1_2.rst``), and the occupancy mutant and the four of the
last section from the draw at ``--seed 2`` on ``tpp_eco1``.

Since 089e9dc and the withdrawal of releases 1.0 and 1.1, both targets run
on ``tpp_lp`` alone: 8 runs on the design and 13 mutants, the deskew mutant
patched into ``rtl_lp/deskew.sv``. The deskew unit bench follows the running
flag's new rule and has a phase with lanes held in reset. At 1050deb
``make survivor-tests`` passed 8 of 8 and ``make survivor-mutants`` killed 12
of 12 in CI, before the mutant of the full flag (below) made 13. The runs on ``tpp`` and ``tpp_eco1`` below are those of 07c2698.

Running the tests
-----------------

``tools/survivors.mk`` holds the runs, and the Makefile reads it. Both
targets make the ECO 1 copy first (``make eco1-source``), write their logs to
``build/survivors/`` (``SURVIVOR_DIR``) and give the simulator one thread
per run. ``SEED`` sets the seed of the unit benches.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Time
   * - ``make survivor-tests``
     - each unit bench on the units of ``tpp`` (``rtl/``), ``tpp_eco1`` (the
       ECO 1 copy) and ``tpp_lp`` (``rtl_lp/`` over ``rtl/``), and the
       calibration monitor on ``tpp_lp``, 22 runs that must pass
     - 15 s
   * - ``make survivor-mutants``
     - each patch on its own copy of its level's sources, 30 runs whose bench
       must fail
     - 21 s

Times are wall-clock with ``make -j2`` on the shared build machine, with a
load of about 4 to 6.
A unit bench reads the whole source list of its level with the bench as
its only top. Mutant runs drop the assertions, as the mutant check does,
so a kill comes from the bench's own checks and not from an RTL assertion.
A run passes on its closing line (``PASS NAME``, or ``BENCH PASS`` and
``PASS calib_monitor``) with simulator status 0. A mutant counts as killed
only when its bench prints ``FAIL``. A run with no closing line, a
time-out (``SURVIVOR_TIMEOUT``, 600 s) or a patch that does not apply
counts as not run, and fails either target.

Survivors and their tests
-------------------------

.. list-table::
   :header-rows: 1

   * - Survivor (sign-off's number on ``tpp`` and ``tpp_eco1``, then on
       ``tpp_lp``)
     - Patch
     - Test
   * - ``sync_cell.sv:15``, ``u_buf1.u_write_sync.stage2`` never reset (7,
       8)
     - ``sync_stage2_no_reset``, every instance
     - ``sync_cell_tb`` pulses the reset between two edges, across one to
       three edges and at random, with the input changing each cycle. The
       output must be 0 from the reset until the second edge after it, and
       then follow the input two edges late.
   * - ``lane_buffer.sv``, ``u_buf3.read_count[3]`` stuck at 1 (25, 22)
     - ``buffer_read_count_bit3`` and ``_lp``, every instance
     - ``lane_buffer_tb`` fills the buffer from empty at the lane rate, then
       parks the read pointer at each of the 80 counts in turn and at 60
       random ones. After each park the write count must show exactly the
       writes that fit in 40 entries, and every unread entry must hold its
       word.
   * - ``tpp_regs.sv``, bit 14 of the misplaced count plus 1 stuck at 0
       (93, 90)
     - ``regs_misplaced_bit14``, ``_eco1`` and ``_lp``, the misplaced
       counter alone
     - ``tpp_regs_tb`` pulses all 14 error counters in every cycle past
       65,535, reads every counter in every cycle against a count that stops
       at 0xFFFF, clears each one with its pulse high, then pulses and clears
       at random for 4,000 cycles.
   * - ``lane_rx.sv``, ``u_rx3.data_comma`` never reset (105, 102)
     - ``rx_comma_no_reset`` and ``_lp``, every instance
     - ``lane_rx_tb`` resets the receiver so that its last edge in reset
       takes a comma (24 times) or word 1, 2 or 3 (24 times), and compares
       every write with the frames taken after the release, parity and
       BX-number errors included.
   * - ``rtl_lp/calib_lut.sv:56``, the address compare of ``u_cal4``'s skip
       stuck at 0 (103)
     - ``calib_repeat_match_off``, ``u_cal4`` alone
     - ``calib_monitor`` beside the workload run of the testbench
   * - ``rtl_lp/calib_lut.sv:52``, ``hold`` stuck at 1 in ``u_cal0``'s
       ``last_valid`` (107)
     - ``calib_last_valid_hold``, ``u_cal0`` alone
     - ``calib_monitor``
   * - ``rtl_lp/calib_lut.sv:59``, ``table_enable[4]`` stuck at 1 in the HOLD
       arm of ``u_cal4``'s memory enable (12, set aside)
     - ``calib_hold_enable``, ``u_cal4`` alone
     - ``calib_monitor``
   * - ``lane_reader.sv:102``, bit 0 of ``u_buf0.wr_count`` stuck at 1 in
       ``u_reader0``'s occupancy (``tpp_eco1``, seed 2)
     - ``reader_occupancy_bit0`` and ``_lp``, every instance
     - ``lane_reader_tb`` holds the reader at a BX-zero entry at each of the
       80 read counts and fills the buffer one entry every four cycles. The
       reader must hold and count nothing up to an occupancy of 38, and
       count one alignment error two edges after the occupancy reaches 39.
       Eight more holds with ``HOLD`` set must never count.

The other four survivors of the ``--seed 2`` draw are listed under
Survivors of the draw at seed 2.

The expected behaviour is that of the specification (Lane receiver,
Elastic buffer, BX timing, Lane reader and deskew, Event numbering and the
running flag, Resets, Power measures of release 1.2) and of the interface
(Register map, where counters saturate at 0xFFFF).

A patch on a unit that ``tpp`` instantiates several times changes every
instance, and the unit bench has one. The three calibration patches add a
parameter to ``calib_lut`` that only the named instance sets in
``rtl_lp/tpp.sv``, so they change that memory alone, as sign-off did. The
counter patch gives the misplaced counter its own copy of the step function
and sticks bit 14 of its increment, so the other 13 counters keep theirs.

The calibration monitor checks every memory in every core cycle at its
pins. With ``CTRL.HOLD`` set, a memory must be enabled exactly in the cycles
of an access to its own table. With ``HOLD`` clear, it must be read in
every cycle except one whose address equals that of the cycle before, when
that cycle was a read with ``HOLD`` clear and no table access. It fails a
memory that saw no table access or no due skip, as not measured. The
workload run loads 32 words into each of the eight tables while ``HOLD`` is
set, then runs 4,000 events.

Survivors of the draw at seed 2
-------------------------------

The draw at ``--seed 2`` on ``tpp_eco1`` was made again with signoff 1.6d
in the release build of a39a4b1, in 876 s::

    signoff run -j 4 signoff/tpp_eco1.toml --only lock,design,bench,coverage,mutants --seed 2 --out ...

It passed ``mutants`` with five survivors, 1, 3, 27, 101 and 109, and set
aside 13 and 91 by its rule. 27 is the occupancy mutant above. The draw
left four more survivors outside the mask logic. The units are shared, so
each patch is run on all three levels. The release 1.2 buffer has the same
enable line in ``rtl_lp/lane_buffer.sv``, so its two patches have an
``_lp`` copy.

.. list-table::
   :header-rows: 1

   * - Survivor (sign-off's number)
     - Patch
     - Test
   * - ``reset_sync.sv:14``, ``u_rst_rdr1.stage1`` never reset (1)
     - ``reset_stage1_no_reset``, every instance
     - ``reset_sync_tb`` pulses the reset across one to four edges, between
       two edges, again one edge after a release and at random, and twice
       in test mode. The output must fall with the pin, stay low until the
       second edge after the release and be high from then on. In test mode
       it must follow the pin.
   * - ``clock_gate.sv:10``, the clock inverted at pin ``CLK`` of
       ``u_buf0.g_entry[32].u_gate.u_cell`` (3)
     - ``entry_clock_inverted`` and ``_lp``, entry 32 of every buffer
     - ``lane_buffer_tb``, new phase: every entry is written on both laps of
       the pointer with its word on the read multiplexer. The entry must
       hold its old word half a cycle after the write is offered and just
       before the next rising lane edge, and the new word after it.
   * - ``lane_buffer.sv:113``, ``write`` stuck at 1 in the enable of
       ``u_buf1.g_entry[35].u_gate`` (101)
     - ``entry_write_stuck`` and ``_lp``, entry 35 of every buffer
     - ``lane_buffer_tb`` as it was. When the buffer is full with the read
       pointer at entry 35, the idle write bus is written into the oldest
       unread word, and the park check reads it.
   * - ``deskew.sv:89``, the compare ``slot_cycle == 2'd1`` inverted in the
       logic of ``u_deskew.event_phase`` (109)
     - ``deskew_phase_slot_inverted``, the one instance
     - ``deskew_tb`` compares every output of the deskew after every edge
       with a model of BX timing: invalid timing, a first ``bx_zero``, 40
       cycles at each ``OFFSET0``, two orbits in step with ``OFFSET0``
       rewritten at random, a misplaced ``bx_zero`` in each slot cycle, a
       missing one, 3,000 cycles of random inputs and a core reset. ``event_phase`` must load ``(n - OFFSET0) mod 4`` at the edge
       that ends slot cycle 1 of BX count ``n``, with ``event_valid``, and
       hold otherwise.

Two of the four change nothing but timing at the unit's own ports. The
lost reset on ``stage1`` releases the reset one edge early, because the
flop takes 1 at every edge in reset. At ``tpp`` this would move the
release of a reader's reset by one core cycle (reasoned, not run). The inverted clock writes entry 32 at the falling
lane edge inside the cycle of its write, with the same word, half a cycle
before the rising edge at which the specification writes a pair (Elastic
buffer). The reader reads an entry only after the synchronized write count
shows it, so at ``tpp`` the change cannot be seen. The phase mutant loads
``event_phase`` in slot cycles 0 and 2. With ``OFFSET0`` unchanged the
value of slot cycle 2 equals that of slot cycle 1, so the phase is one
cycle early at the deskew's ports, which the testbench of ``tpp`` did not
see.

The clock gate patch adds a parameter ``INVERT_CLOCK`` to ``clock_gate``
that only entry 32 of ``lane_buffer`` sets, so the other clock gates of the
design keep their clock. The entry patches use the generate index.
Neither can confine the change to one buffer instance, since the unit bench
instantiates the buffer itself. The phase patch moves ``event_phase`` into
its own process with the inverted compare and leaves ``event_valid``
unchanged.

The write-enable mutant is killed by the checks that ``lane_buffer_tb``
already had. The bench of ffac768, run by hand on the patched copy of
``tpp``, failed with the same first finding (``5310 passed, 4 failed``).
Its row was added so that ``make survivor-mutants`` keeps it.

The full flag of release 1.2
----------------------------

Sign-off's mutant check on the layout of commit 5c8a0cd of release 1.2 left
survivor 33, ``rtl_lp/lane_buffer.sv:105``, where ``u_buf1.full`` is stuck at
0 in ``~full`` of ``u_buf1.write``. The writer then takes every pair that it
is offered. A pair offered to a full buffer is written over the oldest
unread entry and the write pointer passes the read pointer, where the
specification drops the pair (Elastic buffer). The patch
``buffer_write_full_ignored_lp`` makes that change in every instance.

``lane_buffer_tb`` kills it with the checks that it already had, so the
bench was not changed. Its first phase parks the read pointer at 0 and
offers 44 pairs to the empty buffer at the lane rate. The write count must
stop at 40, and entries 0 to 3 must keep the first four words. On the
mutant the count reaches 44 and entries 0 to 3 hold the last four pairs.
The parks at each of the 80 counts and the random refills fail in the same
way:

.. code-block:: text

    buffer_write_full_ignored_lp   tpp_lp    killed         0.2  FAIL lane_buffer_tb
    719.634 ns: filled from empty: write count 44, expected 40 with the read pointer at 0
    lane_buffer_tb: 1811 writes offered, 1106 taken, 80 of them timed at the read mux
    lane_buffer_tb: 3055 passed, 2870 failed

Of the 2,870 failed checks, 76 are write counts and 2,794 are unread
entries. The timed writes of the last phase never fill the buffer and pass.
With the row added, ``make -j2 survivor-mutants`` killed 13 of 13 in 10 s
(13.0 s of simulation), and ``make -j2 survivor-tests`` passed 8 of 8 in 7 s
(5.8 s of simulation), ``lane_buffer_tb`` with ``5636 passed, 0 failed``.
With ``SEED=2`` and ``SEED=3`` the bench passed on the design and killed the
mutant with the same first finding. Sign-off's mutant check runs the
testbench of ``tpp``, which never fills a buffer while its reader is parked,
so it still counts survivor 33.

Runs on the design
------------------

``make -j2 survivor-tests`` on ffac768 with the files of this record added,
in ``build/survivors``:

.. code-block:: text

    bench        level     verdict    seconds  closing line
    sync_cell    tpp       passed         0.0  PASS sync_cell_tb
    sync_cell    tpp_eco1  passed         0.0  PASS sync_cell_tb
    sync_cell    tpp_lp    passed         0.0  PASS sync_cell_tb
    lane_buffer  tpp       passed         0.2  PASS lane_buffer_tb
    lane_buffer  tpp_eco1  passed         0.2  PASS lane_buffer_tb
    lane_buffer  tpp_lp    passed         0.2  PASS lane_buffer_tb
    lane_rx      tpp       passed         0.1  PASS lane_rx_tb
    lane_rx      tpp_eco1  passed         0.1  PASS lane_rx_tb
    lane_rx      tpp_lp    passed         0.1  PASS lane_rx_tb
    tpp_regs     tpp       passed         0.2  PASS tpp_regs_tb
    tpp_regs     tpp_eco1  passed         0.2  PASS tpp_regs_tb
    tpp_regs     tpp_lp    passed         3.6  PASS tpp_regs_tb
    lane_reader  tpp       passed         0.2  PASS lane_reader_tb
    lane_reader  tpp_eco1  passed         0.1  PASS lane_reader_tb
    lane_reader  tpp_lp    passed         0.2  PASS lane_reader_tb
    reset_sync   tpp       passed         0.0  PASS reset_sync_tb
    reset_sync   tpp_eco1  passed         0.0  PASS reset_sync_tb
    reset_sync   tpp_lp    passed         0.0  PASS reset_sync_tb
    deskew       tpp       passed         0.1  PASS deskew_tb
    deskew       tpp_eco1  passed         0.1  PASS deskew_tb
    deskew       tpp_lp    passed         0.1  PASS deskew_tb
    calib        tpp_lp    passed         6.8  BENCH PASS; PASS calib_monitor
    survivor-tests: 22 runs in 12.5 s of simulation, table in build/survivors/tests/summary.txt
    survivor-tests: 22 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks on each level
     - What the run covered
   * - ``sync_cell_tb``
     - 435
     - 51 reset pulses
   * - ``lane_buffer_tb``
     - 5,636
     - 1,811 writes offered, 1,287 taken, 80 of them timed at the read
       multiplexer
   * - ``lane_rx_tb``
     - 1,866
     - 48 resets, 846 writes compared, 32 with a parity error and 24 with a
       BX-number error
   * - ``tpp_regs_tb``
     - 974,330
     - 69,595 cycles, every counter read in each
   * - ``lane_reader_tb``
     - 13,464
     - 88 holds, 80 overflows
   * - ``reset_sync_tb``
     - 856
     - 59 resets, two of them in test mode
   * - ``deskew_tb``
     - 418,068
     - 46,448 cycles, 45,747 with an event tagged, 15,483 phase loads, 65
       misplaced and one missing ``bx_zero``
   * - ``calib_monitor``
     - 8 memories
     - per memory 5,823 cycles with ``HOLD`` set, 32 table accesses, 17,683
       read cycles and 434 to 2,252 due skips

Runs on the mutants
-------------------

``make -j2 survivor-mutants`` in the same folder:

.. code-block:: text

    mutant                      level     verdict    seconds  closing line
    sync_stage2_no_reset        tpp       killed         0.1  FAIL sync_cell_tb
    sync_stage2_no_reset        tpp_eco1  killed         0.0  FAIL sync_cell_tb
    sync_stage2_no_reset        tpp_lp    killed         0.0  FAIL sync_cell_tb
    buffer_read_count_bit3      tpp       killed         0.3  FAIL lane_buffer_tb
    buffer_read_count_bit3      tpp_eco1  killed         0.2  FAIL lane_buffer_tb
    buffer_read_count_bit3_lp   tpp_lp    killed         0.3  FAIL lane_buffer_tb
    regs_misplaced_bit14        tpp       killed         0.7  FAIL tpp_regs_tb
    regs_misplaced_bit14_eco1   tpp_eco1  killed         0.5  FAIL tpp_regs_tb
    regs_misplaced_bit14_lp     tpp_lp    killed         5.1  FAIL tpp_regs_tb
    rx_comma_no_reset           tpp       killed         0.1  FAIL lane_rx_tb
    rx_comma_no_reset           tpp_eco1  killed         0.1  FAIL lane_rx_tb
    rx_comma_no_reset_lp        tpp_lp    killed         0.1  FAIL lane_rx_tb
    calib_repeat_match_off      tpp_lp    killed         5.9  BENCH PASS; FAIL calib_monitor
    calib_last_valid_hold       tpp_lp    killed         6.3  BENCH PASS; FAIL calib_monitor
    calib_hold_enable           tpp_lp    killed         5.0  BENCH PASS; FAIL calib_monitor
    reader_occupancy_bit0       tpp       killed         0.2  FAIL lane_reader_tb
    reader_occupancy_bit0       tpp_eco1  killed         0.2  FAIL lane_reader_tb
    reader_occupancy_bit0_lp    tpp_lp    killed         0.4  FAIL lane_reader_tb
    reset_stage1_no_reset       tpp       killed         0.0  FAIL reset_sync_tb
    reset_stage1_no_reset       tpp_eco1  killed         0.1  FAIL reset_sync_tb
    reset_stage1_no_reset       tpp_lp    killed         0.0  FAIL reset_sync_tb
    entry_clock_inverted        tpp       killed         0.2  FAIL lane_buffer_tb
    entry_clock_inverted        tpp_eco1  killed         0.2  FAIL lane_buffer_tb
    entry_clock_inverted_lp     tpp_lp    killed         0.2  FAIL lane_buffer_tb
    entry_write_stuck           tpp       killed         0.2  FAIL lane_buffer_tb
    entry_write_stuck           tpp_eco1  killed         0.2  FAIL lane_buffer_tb
    entry_write_stuck_lp        tpp_lp    killed         0.2  FAIL lane_buffer_tb
    deskew_phase_slot_inverted  tpp       killed         0.2  FAIL deskew_tb
    deskew_phase_slot_inverted  tpp_eco1  killed         0.2  FAIL deskew_tb
    deskew_phase_slot_inverted  tpp_lp    killed         0.2  FAIL deskew_tb
    survivor-mutants: 30 runs in 27.4 s of simulation, table in build/survivors/mutants/summary.txt
    survivor-mutants: 30 killed, 0 survived, 0 not run
    survivor-mutants: 30 passed, 0 failed

The first finding of each kind, as the logs give it (the same on every
level):

.. code-block:: text

    sync_stage2_no_reset    79.884 ns: q is 69 just after the reset was asserted, expected 00
    buffer_read_count_bit3  719.634 ns: filled from empty: write count 44, expected 40 with the read pointer at 0
    regs_misplaced_bit14    136299.250 ns, cycle 16387: BXZ_ERRORS misplaced reads 0000, expected 4000
    rx_comma_no_reset       820.297 ns: write of 400009e2a where none was expected
    calib_repeat_match_off  51099.146 ns: u_cal4 read address 0 again, as in the cycle before
    calib_last_valid_hold   48828.687 ns: u_cal0 read address 0 again, as in the cycle before
    calib_hold_enable       350.642 ns: u_cal4 enabled with HOLD set and no access to its table
    reader_occupancy_bit0   1297.296 ns: park at 0, occupancy 38: in_hold 0 and align_error 1, expected 1 and 0
    reset_stage1_no_reset   37.472 ns: rst_out_n is 1 at edge 1 after the release, expected 0
    entry_clock_inverted    38020.910 ns: entry 32 holds 42150eced half a cycle before its write, expected 3a6337b42
    entry_write_stuck       5958.814 ns: parked at 35: entry 35 holds 000000000, expected 7eac039d1
    deskew_phase_slot_inverted  54.554 ns, slot 1 of BX 1: event_phase is 1, expected 0

The three calibration mutants left the testbench passing, so they change
power alone. On its memory the monitor counted:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Memory
     - Enabled with ``HOLD`` set
     - Reads with ``HOLD`` clear
     - Extra enables
   * - design
     - ``u_cal4``
     - 32 of 5,823 cycles
     - 17,249 of 17,683
     - 0
   * - ``calib_repeat_match_off``
     - ``u_cal4``
     - 32
     - 17,683
     - 434
   * - ``calib_last_valid_hold``
     - ``u_cal0``
     - 32
     - 17,683 (design 17,196)
     - 487
   * - ``calib_hold_enable``
     - ``u_cal4``
     - every judged cycle (5,801)
     - 17,249
     - 5,769

The other seven memories passed in every mutant run. In the run of
``calib_hold_enable`` the monitor also counted 22 cycles in which ``u_cal4``
was enabled at an unknown table address, before the first table access.

The unit benches and the mutant runs were repeated with ``SEED=2`` and
``SEED=3`` (``SURVIVOR_DIR=build/survivors_seed2`` and ``_seed3``): 22 passed
and 30 killed each time. ``sync_cell_tb`` and
``sync_stage2_no_reset`` were also run with seeds 4 and 5, with the same
verdicts. The calibration run does not depend on ``SEED``, since the
testbench draws its own seed from the test name.

The gating test on the power mutants
------------------------------------

For comparison, ``make gating-patched GATING_THREADS=1`` ran the gating test
on a copy of ``rtl_lp/`` with each calibration patch (about 5 s each):

.. code-block:: text

    calib_repeat_match_off: gating: FAIL calibration_reads u_cal4.u_ram.A_MEN: ratio 1.0000 outside 0.959 to 0.979
                            GATING FAIL: 1 of 227 ratios outside their bands (calibration_reads)
    calib_last_valid_hold:  gating: FAIL calibration_reads u_cal0.u_ram.A_MEN: ratio 1.0000 outside 0.959 to 0.979
                            GATING FAIL: 1 of 227 ratios outside their bands (calibration_reads)
    calib_hold_enable:      GATING PASS: 227 of 227 ratios within their bands

The gating test catches the two mutants of the skip on its band. It passes
the third, because its power window holds no table access, which is why the
monitor counts every cycle from the reset on.

The runner seen to fail
-----------------------

Each way of not passing was seen once, in ``build/survivors_bad/``:

- a patch that adds a comment only: ``survived``, and ``survivor-mutants``
  ended with ``1 passed, 2 failed`` and exit status 2,
- a patch whose context is not in the file: ``not run``, with the patch log
  named,
- ``SURVIVOR_TIMEOUT=1``: the two runs that took longer than a second were
  ``not run`` on time-out, and ``survivor-tests`` ended with ``14 passed, 2
  failed``,
- ``tests/survivors/verdict.py judge`` on an empty log and on a log without
  ``BENCH PASS``: ``not run``, no closing line, and as a design run on a
  mutant's log: ``failed``,
- the monitor beside ``test=reset_host``, which loads no table and reads
  none: ``FAIL calib_monitor`` with ``0 passed, 8 failed`` and each memory
  named as not measured.

Not done
--------

- Sign-off still counts these mutants as survivors. Its mutant check runs
  the testbench and the extra benches of the top ``tpp``, and these benches
  have other tops or run as a second top, so they are outside it. The only
  sign-off run made for this record is the ``--seed 2`` draw above.
- The benches ran only in the simulator that the tools README names, in
  four states, and not in Verilator.
- The patches reproduce sign-off's change from its description in
  ``mutants.csv``, not from its netlist. For the counter, the stuck bit is
  put on the increment alone. If sign-off's multiplexer output also carried
  the hold arm, the count would still fall from 0x3FFF to 0 on the next
  pulse, which the bench reads in that cycle (reasoned, not run).
- The five mutants of the ``--seed 2`` draw come from its ``mutants.csv``
  of signoff 1.6d. The occupancy patch confines nothing to ``u_reader0``, the reset patch
  changes all ten reset synchronizers, and the two entry patches change
  their entry in every buffer, not in ``u_buf0`` or ``u_buf1`` alone.
- ``reset_stage1_no_reset`` models the lost reset as a flop without a reset
  pin that keeps clocking during reset. If sign-off's mutant instead holds
  ``stage1`` during reset, every release after the first is still one edge
  early, and the bench releases the reset 58 more times (reasoned, not
  run).
- ``entry_clock_inverted`` is seen only through the zero-delay model of the
  clock gate cell and only between the falling and the rising lane edge.
  Its effect on the hold and setup timing of entry 32 at ``tpp`` was not
  analysed, and no gate-level run was made.
- ``deskew_tb`` models the deskew at its ports. ``OFFSET0`` reaches it as
  two bits, so the model checks the phase modulo 4 alone.
- ``lane_buffer_tb`` and ``lane_reader_tb`` run at the depth of this design
  (``EB_DEPTH`` = 80, 40 entries) alone.
- ``lane_rx_tb`` releases the receiver's reset in mid-cycle itself, not
  through the lane's reset synchronizer, and sends no truncated frame.
- The lost reset of ``stage2`` shows only in reset or for a pulse shorter
  than a cycle, which the reset synchronizers of ``tpp`` never give outside
  ``test_mode``, so no test of the whole block was tried for it.
