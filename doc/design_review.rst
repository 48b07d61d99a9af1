Wairoa-TPP design review
========================

Before any design work the plan was given, with the requirements alone, to
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show with a failing case, and the plan
was then fixed. Rows R1 to R7 are their findings. Rows C1 to C5 are further
failing cases that the specification fixes in the same way.

The last column names the bench run (``+test=NAME``) or the flow step that
covers the case. Every run named here passes in the bench check of the
sign-off command, and the figures are in the README's table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - With the transpose banks laid along the south and north edges of the
       east part, they overlap calibration column 2. The column stack then
       needs 1174 + 2c um of about 1260 um, which leaves about 43 um for an
       adder channel that needs about 57 um.
     - The banks stand on end in the east band with their pin edges facing
       a shared channel, and the write bus and output wires cross them on
       Metal5. The column-stack equation is part of the floorplan
       derivation, and the floorplan script stops when the core is lower
       than the column.
     - Placement on the designed floorplan and the floorplan check in CI
       (orientation, keep-outs, legality, ``runs/floorplan.rst``); the
       routed layout picture ``runs/layout.png``.
   * - R2
     - medium
     - With ``hresetn`` taken through a two-stage synchronizer, an access in
       the first or second ``hclk`` cycle after the reset ends is accepted,
       because HREADYOUT is high in reset, and then lost. With a core reset
       alone, a write to a core register is accepted and then dropped or
       left waiting.
     - ``hresetn`` is used directly, since the fabric releases it
       synchronously, with recovery and removal timed. A synchronized copy
       of the core reset gives ERROR to every access that needs the core
       and ends a bridge request in flight with ERROR.
     - ``test=reset_host`` and ``test=reset_all``: an access in the first
       cycle after ``hresetn``, and a core reset during host traffic with
       the ERROR responses checked.
   * - R3
     - medium
     - After a core reset, a ``bx_zero`` that comes while the reset
       synchronizer still holds is missed. The counter then runs a whole
       orbit (10,692 cycles) out of phase and the readers are released on
       it. At the next ``bx_zero`` slot cycle 2 is cut short, ring 2 of one
       event is lost and later events change latency. An early ``bx_zero``
       jumps the stream rotation.
     - The BX timing is invalid after a core reset until the first
       ``bx_zero``, and no reader is released before it. A ``bx_zero`` off
       the wrap counts an error, sets the counter and sends every reader
       back to seek. The orbit is fixed at 3564 BX.
     - ``test=reset_core`` (core reset in mid-traffic, then realignment),
       ``test=bx_zero`` (misplaced ``bx_zero``), ``test=wrap`` (a BX-zero
       frame before the first ``bx_zero`` is ignored) and ``test=errors``
       (missing ``bx_zero``), with the model checking
       that no event is lost or repeated and that the latency is unchanged
       once realigned.
   * - R4
     - medium
     - The bridge request and acknowledge cross between ``hclk`` and
       ``clk_core`` with neither an exception nor a clock group, so they are
       timed as synchronous paths. The closest edges of the 20 ns and
       8.3167 ns clocks are 13 ps apart, and those paths fail setup by about
       their own delay.
     - Every path into the first stage of a synchronizer has a maximum
       delay with its hold check removed, 3.0 ns for a Gray bit and 6.0 ns
       otherwise. The held bridge data is bounded in both directions.
     - ``signoff run --early`` in CI (constrained, exceptions) and slack in
       every mode at the first whole sign-off run (``runs/first_pass.rst``),
       where every crossing has its bound and setup and hold are met.
   * - R5
     - low
     - With the natural slot order, in which stream ``s`` reads in the
       cycles congruent to ``s + 2`` modulo 4, the ring-0 word of an odd BX
       waits 4 cycles instead of 2. The latency then alternates between
       events, and 32 bank clashes occur over 32 events.
     - Stream ``b mod 4`` reads in the cycles congruent to ``D + 3b``
       modulo 4. The bank pattern and this slot rule are enumerated together
       over their full period, and an assertion checks them in every
       simulation.
     - The enumeration in the specification (Transpose buffer); the bank
       assertions of the transpose unit in every bench run; the same
       latency for every event in ``test=workload`` and ``test=streams``.
   * - R6
     - low
     - The rule that the calibration and the adders both handle ring ``e``
       in slot cycle ``e`` cannot hold for both, because the SRAM data comes
       two cycles after its address. Read literally, the adder applies the
       ring-2 field to the energy of ring 0.
     - Each stage handles ring (slot cycle minus stage depth) mod 3, or
       carries a ring tag. The pipeline table of the specification gives
       the cycle of every step.
     - ``test=workload`` and ``test=tables``: random calibrated energies in
       each ring field of every table word, checked against the model.
   * - R7
     - low
     - The outline estimate counts the area of scan flops, but the die was
       sized before scan insertion. That gives a core of 2016 by 1260 um
       instead of about 2090 by 1306 um and tightens R1.
     - The starting utilization is defined on the netlist entering
       placement with its scan flops, plus the SRAMs, and later growth is
       carried on top. The floorplan script counts every flop at the area of
       its scan twin.
     - The floorplan check in CI reports the starting utilization (53.0%,
       ``runs/floorplan.rst``), and the outline targets script reports it on
       the routed layout (``runs/checks.rst``).
   * - C1
     - high
     - Without a mark on the first pair of a frame, a frame cut short by an
       early comma, or one pair lost to a full buffer, moves that lane by
       half a frame. From then on pair 1 is read as pair 0, and a seek that
       steps two entries at a time never finds the BX-zero frame again.
     - Every entry carries a start-of-frame flag. Seek steps one entry at a
       time, and a flag out of place while reading counts an alignment
       error, flags the towers and sends the reader back to seek.
     - ``test=errors``: truncated frames and a lost frame.
   * - C2
     - high
     - When one frame is lost on a lane that arrives early, that lane runs
       one BX ahead of the others from then on. Nothing detects it, and its
       energies are added into the wrong events.
     - In every slot the reader checks the BX-zero marker and the BX number
       of pair 0 against the expected event number. A mismatch counts an
       alignment error, flags the towers and sends the reader to seek.
     - ``test=errors``: a lost frame, and ``test=window``: the latest lane
       at the edge of the deskew window.
   * - C3
     - medium
     - A ``bx_zero`` off the counter's wrap moves the slot phase and the
       stream rotation while events are in the pipeline and the transpose
       buffer. Words written under the old phase are then read under the
       new one, or into the wrong stream.
     - A misplaced ``bx_zero`` resynchronizes the block at the ports. Every
       reader returns to seek, every valid bit in the pipeline, the
       transpose buffer and the streams is dropped, and the block restarts
       empty. The bank proof in the specification states this case.
     - ``test=bx_zero``: a misplaced ``bx_zero`` in mid-traffic, with the
       outputs dropped, the block restarting empty and the bank assertions
       active.
   * - C4
     - medium
     - A host reset during a bridge write clears the host side while the
       core may still be using the held address and data. If those
       registers are cleared or reloaded, the core writes the wrong register
       or table word.
     - The held address, write data and direction are outside ``hresetn``.
       A request that the core has seen finishes with the held values, and
       a new access waits until the acknowledge is low again.
     - ``test=reset_host``: ``hresetn`` in each cycle of a bridge write,
       with the target read back.
   * - C5
     - medium
     - The BX number that selects the output stream had two meanings, the
       core BX count and the event's own crossing, which differ by
       ``OFFSET0``. Chips with different fiber delays would then send the
       same crossing on different streams.
     - ``b`` is the event's own BX number, the BX count minus ``OFFSET0``,
       modulo 3564. The stream is ``b mod 4``, and the transpose schedule
       counts from ``b``.
     - ``test=streams``: offsets of 6 and 7, which must put the same event
       BX number on the same stream.

The review also left three lower points to the specification, which settles
each of them. An empty tower gets code 0. An overflow of the earliest lane at
the edge of the window stays an alignment error that is counted. The orbit
stays a multiple of 4 BX, so that the stream rotation and the bank period
survive the wrap.

Rows F1 to F5 are the findings of the review of release 1.0, made before
ECO 1. The runs named in them are in ``runs/release_1_1.rst`` unless the row
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - F1
     - high
     - The block holds fill cells alone, and its abstract obstructs every
       layer to the chip, so no chip fill can reach inside it. The kit's
       density rules were never run. On the release GDS every metal and
       Activ is under its global minimum (Metal2 14.4%, Metal5 9.8%, Activ
       28.3%, against 35%).
     - Metal and Activ fill in tiles is added to each level's GDS as shapes
       in the top cell (``flow/metal_fill.py``), and both sign-off
       configurations run the density rules. Only TM2.c stays: TopMetal2
       belongs to the chip grid, so the block has none. It stands open in
       ``signoff/pending`` as a fault of the sign-off command, with the
       figure 0% against 25%.
     - ``drc`` with ``[decks] density = true`` on both levels;
       ``runs/density.rst``.
   * - F2
     - medium
     - The bridge's seven-cycle guard after a host reset is argued, not
       tested. A guard cut short lets the core capture an access whose
       held registers are still changing.
     - The bench assertion ``host_guard`` fails when an access that waits
       for the core ends with OKAY before ``hclk`` edge 13 after ``hresetn``
       rises, in every run. The planted fault
       ``tests/faults/guard_one_cycle.patch`` cuts the guard to one cycle,
       and ``test=reset_host`` then fails with 13 errors. The equality of
       the captured and the held access is not observed, because the bench
       may not reach inside the design, and a checker bound to the bridge is
       refused by the design check. In zero-delay simulation the core takes
       a request within three cycles, so a mixed capture cannot show.
     - ``test=reset_host`` (the host reset sweep) and the ``faults`` check of
       both levels; ``runs/verification.rst``.
   * - F3
     - low
     - The README gave the lane clocks and ``hclk`` only as passed.
     - The worst setup and hold of each clock in ``func`` and ``shift``, at
       slow and fast, are tabled per level from the sign-off reports
       (``scripts/clock_slacks.py``). The lane clocks' own worst setup is
       the clock-gating check at the entry gates, not the Gray bits, which
       are crossings.
     - ``runs/per_clock.rst``, README.
   * - F4
     - medium
     - The ECO stage's repair rests on the flow's timing, which was never
       compared with sign-off's on an ECO build.
     - The ECO stage's worst setup and hold are compared with sign-off's on
       the ECO build, and the difference is traced. On the layout of 1.1 the
       stage reads setup 0.102 ns worse and hold 2.7 ps better. Timed by one
       timer on the same DEF with either extraction, the worst setup path
       gives the stage's and sign-off's figures, so the setup difference
       lies in the extraction (up to 9% more capacitance at the stage), on
       the pessimistic side.
     - ``runs/eco1.rst`` (Stage against sign-off), ``runs/release_1_1.rst``.
   * - F5
     - medium
     - The masking logic may lie on the path from the adders to the
       transpose SRAMs, whose hold is +0.052 ns at fast, the thinnest of the
       block.
     - The mask acts behind the tower register, so its AND gate adds delay
       on that path. The ECO stage repairs hold with a margin of 0.055 ns.
       The project's adder report holds the worst hold at the transpose
       ``A_DIN`` pins at fast to the 0.052 ns of 1.0, and the worst setup
       into the tower registers at slow to the 1.3424 ns of 1.0, on both
       layouts.
     - ``slack`` of ``tpp_eco1``; ``make check-adder-slow check-adder-fast``
       in ``make signoff`` on both layouts; ``runs/eco1.rst``.

Rows G1 to G4 are the findings of the review of release 1.1. The runs named
in them are in ``runs/release_1_1.rst`` unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - medium
     - The Gray-bus and clock reports timed with the kit's cell library
       (revision 0.1.4), while sign-off times with the flow platform's copy
       (revision 0.1.3). The Gray report is an exit criterion and the clock
       report holds the insertion and skew limits, so both could pass or
       fail on figures that sign-off does not see.
     - Every own timing report takes one list of Liberty files a corner,
       ``CHECK_LIBS_SLOW`` and ``CHECK_LIBS_FAST`` in the Makefile, which
       are the files of sign-off's timing scripts. On the release build of
       76a4fb0 every delay, insertion and skew fell by at most 0.047 ns,
       and every report still passes. The hand-off views already read these
       files.
     - ``make checks`` on both layouts; old and new figures side by side in
       ``runs/checks.rst`` (Cell library of the timing reports).
   * - G2
     - low
     - In ``shift``, the bound from ``rst_core_n`` to
       ``u_bridge.held_wdata[4]`` lost 0.076 ns in ECO 1 (+0.871 to +0.795
       ns), and the cause was not known.
     - Traced: every net of the path kept its pins and, but for one jog,
       its wiring. Three long patch wires run on the Metal4 tracks beside
       the test-mode reset mux output ``_01504_`` (``a22oi_1``, 358 um),
       adding 6.2 fF of coupling and 67 ps there. Two are read-path wires
       to ``ack_rdata[1]`` and ``ack_rdata[3]`` that the ECO needs, the
       third is the data wire of a mask flop that stands beside its clock
       sibling. The choice of reset net for the new flops cost nothing.
       The bound is a 6.0 ns maximum delay with ``-ignore_clock_latency``
       and keeps about 0.8 ns, so the layout was left as it is.
     - ``runs/eco1.rst`` (Shift-mode reset bound), by timing the path on
       sign-off's parasitics of both levels with each coupling removed in
       turn.
   * - G3
     - medium
     - Sign-off extracts the database without the metal fill, which lies
       0.5 um from the wires on Metal1 to Metal5. Its effect on the worst
       paths was not bounded.
     - ``make fill-timing`` repeats sign-off's extraction and timing with
       OpenROAD, once as it is and once with the fill tiles of the filled
       GDS added as grounded metal, the pessimistic case. It fails when the
       own timing does not match sign-off within 1 ps, when no tile is
       near the paths, when the capacitance does not rise or when a slack
       goes negative. With every tile grounded, no path goes negative.
       The least setup margin left is 0.100 ns at ``tpp_eco1`` (func) and
       0.632 ns at ``tpp``. Grounded fill raises every hold slack that was
       timed.
     - ``runs/fill_timing.rst``.
   * - G4
     - low
     - ``make release`` ran the release bars beside the first ``--record``
       run, so ``record`` failed until the rows were committed, and a
       verdict needed two runs.
     - ``make release`` no longer records: it refuses ``--record`` and
       checks against the committed ``runs/signoff.csv``. After a change
       that moves the figures, ``make signoff SIGNOFF_FLAGS=--record``
       comes first and its rows are committed, as the README says.
     - The release run of ``runs/release_1_1.rst``, one command on a clean
       clone.

Rows P1 to P4 are the findings of the review of the power plan of release
1.2, made on the plan, the specification and the records of 1.1. The runs
named in them are in ``runs/power.rst`` unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - high
     - Power taken over the whole workload run weighs about a quarter of
       table load with ``CTRL.HOLD`` set and a fifth before the release.
       The calibration SRAMs are read whenever HOLD is 0, so gating their
       reads to running slots would save about 7.8 mW of a 73.5 mW
       whole-run figure, enough for a 10% goal, and nothing in service,
       where every BX carries an event.
     - Power is judged in the traffic alone: the locked window of 95,000 to
       190,000 ns of the workload run. The goal is set from a baseline
       layout of the 1.1 RTL measured in that window, and the plan counts
       only savings seen there. In the window every SRAM access is one that
       the function needs.
     - Baseline sign-off of ``tpp_lp``: 89.019 mW in the window, against
       73.248 mW over the whole run (73.537 mW for 1.1); the SRAM access
       table of the specification's Power section.
   * - P2
     - high
     - A clock gate near the root drives a long wire: the lane 3 entry gate
       away from its flops took ``rx_clk3`` to 1.157 ns of its 1.2 ns limit
       (``runs/clock_tree.rst``). A gate clocked about 1.2 ns ahead of its
       flops on a host-written register such as ``TOWER_MASK`` (+0.416 ns
       in 1.1) fails its gating check by about 0.6 ns.
     - The plan's bounds: each gate at the centre of its flops with its
       driver carrying the wire, the trees held to the 150 ps clock-pin
       slew and fanout 8 besides insertion and skew, each gating check
       timed with the gate's early clock, a register whose enable path
       cannot carry it left ungated (``TOWER_MASK`` is not counted), no
       gate on a synchronizer or Gray pointer, and the test enable on
       ``scan_en``.
     - Layout of 749c65b: every gate within 15 um of the centre of its
       flops (``scripts/gating_picture.py``). Final layout of 4571ca0: the
       clock report's gating checks by class all pass, the least setup
       1.835 ns at the entry gates (slow), the least hold 0.384 ns (fast);
       core tree 1.932 ns and 0.421 ns, lane trees at most 1.141 ns and
       0.334 ns (slow); sign-off's ``clocks`` and ``electrical`` pass
       (``runs/power.rst``, Release 1.2 layout). A gate of three status
       flops on the layout of 158bb3a took the core skew to 0.711 ns and
       was taken out.
   * - P3
     - medium
     - Downsizing after routing on the router's timing, with no margin,
       takes paths below what the metal fill costs (0.31 ns in 1.1, 0.23 ns
       in 1.0, ``runs/fill_timing.rst``), so sign-off passes while the fill
       bound fails at the end of the release.
     - Recovery keeps the setup that the fill costs on each path (up to
       0.46 ns on the baseline's read-data bounds, 0.011 ns on its worst
       path) and the tower adder and transpose ``A_DIN`` floors, and
       ``make fill-timing`` runs on each recovered layout before its whole
       sign-off.
     - ``make fill-timing`` on the baseline: least setup with fill
       0.971 ns. The first recovered layout met setup but read the
       transpose ``A_DIN`` hold at 0.0470 ns, under its floor, and its hold
       margin was raised (749c65b). On the final layout of 4571ca0, before
       its whole sign-off: least setup with fill 0.943 ns, tower adder
       1.5253 ns, ``A_DIN`` hold 0.0575 ns (``runs/power.rst``, Metal fill on
       release 1.2).
   * - P4
     - low
     - The fill timing script's "capacitance does not rise" failure was
       never seen: tiles moved to an unused layer stop the script earlier,
       at "no fill on layer" or "no tile within 3 um".
     - A fault planted after the tiles are chosen gives the second
       extraction an empty tile list (``tests/faults/fill_timing_no_tiles.patch``,
       ``make fill-timing-fault``).
     - Seen on tpp of the release build: ``FAIL: fill-timing tpp: the fill
       does not raise the path nets' capacitance``, exit 1
       (``runs/fill_timing.rst``, ``runs/checks.rst``).
   * - P5
     - medium
     - A group select decoded from the write pointer glitches at each
       pointer step, and each glitch toggles up to 35 data inputs in each
       of five groups. Sign-off's power counts no glitch, so the saving
       would be overstated on silicon.
     - The select is a register of its own (``group_flip``, bit 0 held
       inverted), loaded with the group of the next write when the pointer
       steps, and ANDed straight into each group's copy of the bus. No
       logic lies between the register and the AND gates.
     - The RTL assertion ``group_select == group_of(write_count)`` in every
       lane cycle (locked bench, 20 of 20). The gating test samples the
       storage inputs once a cycle and reads 0.224 of the ungated
       transitions against the plan's 0.2 (``runs/gating.rst``).
   * - P6
     - medium
     - The repeated-read skip returns the last word only if the SRAM's
       output holds while the macro is disabled. A macro that precharged or
       cleared its output would feed wrong energies to the adders.
     - The kit's behavioural model of the single-port SRAM changes its
       output register only on an enabled read or write-through, the
       datasheet of ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (Operation Tables,
       Timing Diagrams) gives ``A_MEN`` low as no operation with ``A_DOUT``
       unchanged and no high-impedance state, and its Liberty times
       ``A_DOUT`` from ``A_CLK`` alone. The reference clears in every cycle
       with ``CTRL.HOLD`` set or a table access.
     - Locked bench on the RTL (20 of 20) and sign-off's gate-level runs on
       the synthesized and final netlists with the kit's model; the gating
       test reads 0.9696 reads a cycle against 31 in 32. Not checked: the
       macro's behaviour beyond its datasheet and model.
   * - P7
     - medium
     - A measure whose enable is held at 1 changes power alone, so neither
       the locked bench nor sign-off's mutants can kill it: three of
       sign-off's survivors (12, 103, 107) are of this kind, all in the
       calibration skip.
     - An own gating test beside the locked bench counts gated clock
       edges, storage and ``A_DIN`` transitions and SRAM enables over the
       power window and holds each ratio to the plan's rate.
     - ``make gating-test`` passes (227 ratios), ``make gating-fault``
       fails on the held streams' gate, and ``make gating-mutants`` kills
       18 of 18 power mutants (``runs/gating.rst``). Sign-off's mutant 12,
       a read enabled while ``CTRL.HOLD`` is set, passes the gating test,
       since its window holds no table access. The calibration monitor of
       ``make survivor-mutants`` checks each memory's enable in every cycle
       from reset and kills 12, 103 and 107 on patched copies
       (``runs/survivors.rst``). Sign-off's own tables still list them.
   * - P8
     - high
     - A register whose clock is gated off during reset never runs its
       asynchronous reset in a simulator that starts with the reset already
       low, so it starts from zero in the bench and from a random value in
       sign-off's gate-level runs. The locked bench's ``tables`` run read
       ``FINE_GRAIN`` as 0 after reset instead of 0x3FF.
     - Every clock gate whose registers have a reset is also enabled while
       that reset is low, as the free-running registers are. It costs
       nothing in traffic.
     - Locked bench 20 of 20 after the change; gate-level runs 24 of 24 in
       the whole sign-off of release 1.2 (``runs/power.rst``). Opening a
       gate in a reset that its registers do not have is wrong: pair 1 of
       the readers, cleared by the core reset alone, loaded in a lane reset,
       which the equivalence check against 1.1 found; its gate now opens in
       the core reset alone (``runs/equivalence_1_2.rst``).
