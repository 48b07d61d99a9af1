Lane resets, the seek and the host copy of the core reset
=========================================================

Three faults were found in the RTL that every release carried, release 1.0
(``rtl/``), release 1.1 through its patch and release 1.2 (``rtl_lp/``). They
are mended in ``rtl_lp/`` at 089e9dc, and release 1.2 got one new synthesis
and layout run with them. Releases 1.0 and 1.1, and the release 1.2 build of
a39a4b1, keep the faults and are withdrawn.

A lane held in reset stopped every event
----------------------------------------

The deskew unit set the running flag only when all four readers were in the
read state. A reader held in its lane reset never is, so a lane whose
deserializer had not locked, held in reset from power-up or across any
resynchronization, kept the flag down and no event left the block. The
integration notes promise that the other lanes go on.

The flag is now set when every reader is in the read state or held in its
lane reset, and at least one is in the read state. Without the second term
the flag would rise at power-up, with every reader in reset. The deskew unit reads the reader resets
through a two-stage synchronizer (``u_sync_lane_up``), so the copy changes on
a ``clk_core`` edge like any register.

Tests: ``test=lane_held`` and ``test=lane_dropped`` of the testbench
(``runs/lane_rule_tests.rst``). Before the mend ``STATUS`` read 0x0B1 with
lane 2 held from power-up, and 0x071 after a table change with lane 3 held,
and every event was missing. The deskew unit bench of the survivor tests
has a phase with lanes held in reset, and fails on the old rule and on the
rule without the second term.

A full buffer drained too slowly after a resynchronization
-----------------------------------------------------------

While ``CTRL.HOLD`` is 1 a holding reader keeps its BX-zero entry and its
buffer fills. After a resynchronization the seek discarded one entry per core
cycle while the lane wrote two entries per BX, so a full buffer of 40 entries
took about 40 BX to drain. The arrival record and the release acted in the
cycle in which the seek reached the BX-zero entry, so with a write 9 to 28 BX
before the frames the arrivals came 4 to 7 BX late, the offset was set too
late (29.37 cycles of latency) or a reader missed its release slot and counted
an alignment error. An early lane inside the deskew window holds up to about
34 entries while it reads, so the same came from any resynchronization.

A reader that enters seek now drops every entry that the synchronized write
pointer shows: the read pointer moves to the write pointer in that cycle. The
pointer that crosses to the write side is a register of its own
(``free_count`` with ``rd_gray``), which follows the read pointer one step per
core cycle, so the Gray code keeps its one-bit steps and the write side sees
the dropped entries freed over the next cycles. The seek then looks at each
entry as it becomes readable, so the arrival and the release are those of an
empty buffer. A frame that was readable before the resynchronization is
dropped with the rest. The read select is one-hot, so the drop loads it from
a decode of the write pointer. With the free pointer and its comparator this
added 0.39 points of starting utilization (53.24% to 53.63%).

Test: ``test=full_buffers`` (``runs/lane_rule_tests.rst``). Before the mend
``ARRIVAL0`` read 30 where 24 or 25 was right, the latency was 29.37 cycles,
and after each ``CTRL.HOLD`` clear ``STATUS`` read 0x041 or 0x051 with the
events missing. After it the latency is 17.36 to 17.41 cycles.

The host side read an asynchronous copy of the core reset
---------------------------------------------------------

``host_core_ready`` was the output of the ``hclk`` reset synchronizer of the
core reset. It is released on an ``hclk`` edge but falls at the instant
``rst_core_n`` falls. ``reg_bridge`` read it as data: in the next state of
``host_state`` and ``request``, in the capture enable of the held access, and
through the combinational ``done`` and ``error`` in the response flops of the
AHB slave. With unequal paths, a core reset a few hundred picoseconds before
an ``hclk`` edge sent ``host_state`` to idle while ``ahb_hreadyout`` stayed
low, and only ``hresetn`` freed the bus.

The host side now reads a copy taken by two ``hclk`` stages
(``u_sync_host_core``, cleared by ``hresetn``) from the core domain's
synchronized reset, so every host register sees the core reset fall and rise
on the same edge. The request is lowered by the third ``hclk`` edge after the
fall, within the 100 ns minimum length of the core reset. The bridge's held
read data and error bit are no longer cleared by the core reset: the host side
can take them in the two edges before it sees the reset, and a cleared result
would then be answered OKAY with 0x00000000.

The other copies of a reset that reach logic were checked in the same way.
Every other one is the enable of a clock gate that the reset opens, and the
registers behind it are cleared by that reset (frame, arrival and first-word
registers, the registers of ``tpp_regs``) or loaded again before they are
read (the holding word of each stream). The reset crossing entry of
``signoff/tpp_lp.toml`` states that rule.

Test: ``make host-reset-test`` (``tests/host_reset/host_reset_tb.sv``), a unit
bench of the AHB slave, the bridge and the host copy as ``tpp.sv`` wires them,
with ``done`` and ``error`` 0.4 ns late at the slave. Before the mend it
passed 42 and failed 8 of 50 cases::

    ERROR: ...: 1863.760 ns, case request-0.1: ahb_hreadyout is still low after hclk edge 4 after the fall
    ERROR: ...: 2224.710 ns, case request-0.1: ahb_hreadyout held low for 24 hclk cycles, through the whole core reset
    ERROR: ...: 9823.610 ns, case ack-0.1: read of ID gets OKAY with 00000000, expected 54505002 or ERROR

The hang cases are falls 0.1 and 0.3 ns before the edge in ``HOST_REQUEST``
and ``HOST_WAIT``; falls 0.5 ns and more ahead passed. The new copy with the
old bridge still failed every case after the acknowledge (OKAY with
0x00000000), which is why the held result keeps its value. After the mend
all 50 cases pass at seeds 1 to 8, and the bench with the old wiring fails
the six hang cases.

Layout and sign-off
-------------------

The mended RTL synthesized to 23,156 cells (22,558 before). Three layout
runs with the flow of release 1.2 and its fixed outline, pins and SRAM places
led to the layout that was signed off.

- The first stopped in the floorplan: the netlist counted 53.62% of the
  fixed core, against the guard of 52.5% to 53.5%. The targets give the
  starting utilization 53% within one point, so the guard and the floorplan
  check now take 52% to 54%.
- The second stopped after global placement on five unconstrained endpoints,
  the first stages of the two new reset copies, which then sampled the raw
  reset pins. A pin with no input delay starts no timed path, so the bound
  on it constrained nothing. The copies now sample the synchronized resets
  (the core reset synchronizer for the host side, the reader reset
  synchronizers for the deskew unit), which are registers of a clock, and
  the host copy is bounded like the other crossings.
- The third reached GDS in about five minutes at 12 threads: starting
  utilization 53.63% (53.50% in ``make check-targets``, which counts the tie
  cells once), and the flow's own estimate after repair of +0.770 ns setup
  and +0.066 ns hold.

The whole sign-off run (``make signoff SIGNOFF_FLAGS=--record`` at e6e3fa7,
eight threads, folder ``/var/cache/tpp-b28/signoff/tpp_lp``) took 95 minutes,
of which the DRC took 88::

    PASS  bench        20 of 20 items passed, 833 s
    PASS  coverage     3 of 3 items passed, 1200 s
    PASS  power        8 of 8 items passed, 1710 s
    PASS  mutants      2 of 2 items passed, 3130 s
    PASS  gatesim      24 of 24 items passed, 3550 s
    OPEN  drc          3 of 4 items passed, 5270 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.52, 659.61) in tpp [open: tool: ...]
    PASS  faults       1 of 1 items passed, 389 s
    SIGNOFF OPEN tpp_lp (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

The own scripts on the layout, the hand-off views and their TopMetal2 check
and figures passed after it (``signoff: every part passed``). The frozen
check reads ``signoff/tpp_frame.def``, the die, rows, SRAM places and pins
of the routed 1.0 layout, since the release build no longer builds 1.0; it
passed, and failed on a copy with one pin moved by 4.78 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, a39a4b1
     - After, e6e3fa7
   * - setup at slow, ``func``; ``shift``
     - +0.944 ns; +1.380 ns
     - +0.667 ns; +0.840 ns
   * - hold at fast
     - +0.056 ns
     - +0.041 ns
   * - power in the traffic window (goal 78.0 mW)
     - 72.244 mW
     - 72.430 mW
   * - power over the whole workload run (``signoff/tpp_lp_whole_run.toml``, ``--only power``)
     - 55.438 mW
     - 55.593 mW
   * - least setup with the metal fill
     - +0.943 ns
     - +0.242 ns
   * - core tree insertion and skew, slow
     - 1.932 and 0.421 ns
     - 1.905 and 0.482 ns
   * - tower adder setup; transpose ``A_DIN`` hold
     - 1.5253 ns; 0.0575 ns
     - 1.4513 ns; 0.0612 ns
   * - placed cells; standard-cell area
     - 30,362; 732,940 um2
     - 31,380; 743,661 um2
   * - coverage, lines and branches; mutants
     - 636 of 638, 272 of 274; 27 of 30, 16 of 20
     - 642 of 644, 278 of 280; 28 of 30, 16 of 20
   * - latency
     - 17.68 cycles
     - 17.68 cycles

The least setup moved to the bridge's result register (``ack_rdata``), whose
data comes from the register read mux of ``tpp_regs``. With every fill tile
taken as grounded metal that path keeps +0.242 ns; it is the path that the
fill costs most, 0.425 ns. The least
hold is the table write data into ``u_cal3`` at the fast corner. Sign-off's
mutant check left survivors 8, 22, 90, 103, 104 and 108, each of a kind that
the survivor tests kill on patched copies (``runs/survivors.rst``).

Release build
-------------

``make release THREADS=7`` ran on a clean clone of fc1045c, with ``build/``
linked to an empty folder (``/var/cache/tpp-rel28``), in about 6,150 s. It
rebuilt the layout in 178 s, byte for byte that of e6e3fa7 (``6_final.def``
``df2b216b...``, ``6_final.v`` ``31a50aa8...``, and the same filled GDS), kept
+0.2417 ns of setup with the fill, and ran the sign-off of ``tpp_lp`` and its
release bars side by side, seven threads each::

    signoff: sign-off run tpp_lp passed in 4954 s
    signoff: sign-off run release FAILED in 4954 s
    signoff: scripts-lp passed in 252 s
    signoff: hand-off passed in 68 s

The level run gave ``SIGNOFF OPEN`` with 31 checks passed, ``record`` among
them (17 of 17 figures within 2% of the committed rows), and TM2.c open. The
release bars failed on TM2.c alone, with 31 passed and ``record`` passed, as
they must on a listed row; the bars skip the kit's extra rules for a design
of over 10,000 cells. The command exits with status 2 for that reason. The
own scripts, the hand-off views and their checks passed again.

Not checked
-----------

- The netlist paths of the host side are modelled only for ``done`` and
  ``error``; the two stages are ideal, with no metastability.
- No test puts a lane reset in the few core cycles around a release.
- A reader cleared by its lane reset is still read by core registers that the
  lane reset does not clear, such as the tower adders and the running flag's
  set term. Its asynchronous clear can meet a core edge; the event of that
  slot is flagged, as the specification says, and no other bound is given.
- A full buffer frees its first entry to the write side only about one BX
  after a resynchronization, so a frame that becomes readable in that BX can
  be lost; the tests keep 9 BX or more.
