Lane readers cleared on a core edge
===================================

A lane reset cleared its reader in the core domain at the instant that
``rst_rxN_n`` fell, at any phase of ``clk_core``. The mend is in ``rtl_lp/``
at 733f0e2, and release 1.2 got one new synthesis and layout run with it.

Cause
-----

``reader_rstN_n``, the output of the reset synchronizer ``u_rst_rdrN``, falls
with the pin and was the asynchronous reset of the reader and of the read
side of its buffer. Core logic that the lane reset does not clear reads the
reader's outputs with no clock edge in between: ``frame_hi`` in the ring 0
and ring 1 calibration addresses, ``frame_good`` in the adders' link flag,
``in_read`` in the running flag and ``STATUS``, the three error pulses in the
16-bit counters of ``tpp_regs``, and the arrival registers in ``ARRIVALN``.
Which of them saw the cleared value at the next edge depended on its own path
from the reader. With the adders' flag capture 0.5 ns behind the memories'
address, a reset 0.1 to 0.4 ns before the edge that ends slot cycle 2 gave an
unflagged ring-1 word looked up at the cleared address.

Mend
----

Each reader now takes ``lane_up[N]``, the two-stage copy of the reader resets
that the deskew unit already read (``u_sync_lane_up``), as a synchronous
clear. ``core_rst_n`` is the reader's only asynchronous reset, and every
register that the lane reset cleared before is cleared at a ``clk_core`` edge
while ``lane_up[N]`` is low. The pair 0 and arrival clock gates open while
the clear is on. Pair 1 is still cleared by the core reset alone. The read
side of each buffer is cleared by the core reset alone and follows the write
pointer through a lane reset. The write pointer's jump to 0 reaches the
reader through the synchronizer and the decode register, so the reader could
act on it one edge after its own clear at the earliest.

A lane reset now clears its reader at the third core edge after the fall, or
the fourth where the fall reaches the synchronizer after the first edge. An
event is flagged when the clear is at or before the edge that ends its slot
cycle 1, and the counts of a slot are lost when it is at or before the edge
that ends its slot cycle 2 (specification, Resets).

Tests
-----

``make lane-reset-test`` (``tests/lane_reset/lane_reset_tb.sv``) holds lane
0's reset synchronizers, receiver, buffer, reader, the calibration lookups
``u_cal0`` and ``u_cal1`` with the kit's SRAM model, and the adders
``u_adder0`` and ``u_adder1``, as ``tpp.sv`` wires them, with the flag 0.5 ns
behind the memories' address. It runs 68 cases: falls 0.1 to 2.0 ns either
side of the edge that ends slot cycle 2 at 40 ns and 1000 ns, falls in slot
cycles 0 and 1, four with 6.0 ns on the pin's path, 11 with a parity or
BX-number error in the slot hit, and 24 random falls. Every tower word must
be flagged or equal to its frame's value, and every reader output that other
logic reads must change only on a ``clk_core`` edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend (b29fb21)
     - After the mend
   * - ``make lane-reset-test``
     - 2 passed, 66 failed
     - 68 passed
   * - ``test=reset_lane`` with the new model
     - 18 of 18 sweep cases failed
     - 18 of 18 passed
   * - ``make lane-reset-fault`` (``frame_good`` left out of the clear)
     - -
     - 17 passed, 51 failed, so the target passes

The bench's lines on the old RTL include::

    case end2-0.4-min: event 3480 (BX count 3554) ring 1 phi 0 is 279a, neither flagged nor 2732 from its frame
    case end2+0.1-min: in_read changes 0.100 ns after the last clk_core edge
    case parity-end2+0.1: 0 parity pulses counted, expected 1

The bench's model of ``tb/tpp_tb.sv`` follows the rule: the event in whose
slot the reset falls keeps its frame, the next one is flagged (either way for
a fall in slot cycle 2), and every later one is flagged. The old model
required the event of a fall in slot cycle 0 or 1 to be flagged, and failed
13 of 18 sweep cases on the mended RTL. The lane reader unit bench of the
survivor tests clears a reader that reads good frames and checks the edge of
the clear and pair 1.

Layout
------

The mended RTL synthesized to 23,359 cells (23,166 before), a starting
utilization of 53.60%, and its netlist is equivalent to ``rtl_lp``. Three
layout runs followed, each judged by sign-off's timing check alone.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO stage's hold after repair
     - Sign-off's hold at fast
     - Transpose ``A_DIN`` hold (floor 0.052 ns)
   * - ``lp-clear-1``, the flow of e6e3fa7
     - +0.066 ns
     - +0.0329 ns
     - 0.0329 ns at ``A_DIN[53]``, fails
   * - ``lp-clear-2``, cut resistances restored in the ECO stage
     - +0.066 ns
     - +0.0515 ns
     - 0.0515 ns at ``A_DIN[56]``, fails
   * - ``lp-clear``, ECO hold margin 0.08 ns
     - +0.081 ns
     - +0.0691 ns
     - 0.0691 ns at ``A_DIN[60]``

The ECO stage on the routed database extracted with the cut resistances that
the platform's ``set_layer_rc`` leaves in the database, a tenth of the
technology LEF's (Via1 to Via4 at 2 ohm instead of 20). Sign-off extracts with
the LEF's values. With the weak vias the clock trunk came out 0.05 to 0.08 ns
fast, more on the southeast tap that clocks the transpose SRAMs than on the
northeast tap that clocks the adders, so the stage saw 0.034 ns of hold that
sign-off did not. The stage now restores the LEF's values before it
extracts. A gap of 0.014 ns stayed: sign-off builds its database from the
DEF, and extracts the trunk's wide wires with more resistance and less
capacitance (``clock_east_clock`` 1337 ohm and 0.224 pF, against 1006 ohm and
0.314 pF on the routed database). The margin of release 1.2's ECO rose from
0.065 to 0.08 ns for it, which added 38 hold buffers.

Sign-off
--------

The whole sign-off run (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at
5c8a0cd, folder ``/var/cache/tpp-b28/signoff/tpp_lp``) took 4,594 s for the
sign-off command, of which the DRC took 4,195 s::

    PASS  bench        20 of 20 items passed, 366 s
    PASS  coverage     3 of 3 items passed, 673 s
    PASS  power        8 of 8 items passed, 1037 s
    PASS  gatesim      24 of 24 items passed, 3053 s
    PASS  mutants      2 of 2 items passed, 3332 s
    OPEN  drc          3 of 4 items passed, 4195 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1055.52, 659.61) in tpp [open: tool: ...]
    PASS  faults       1 of 1 items passed, 390 s
    SIGNOFF OPEN tpp_lp (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

The fill, the fill timing bound, the own scripts on the layout, the hand-off
views with their TopMetal2 check and figures passed in the same run
(``signoff: every part passed``), and ``frozen`` passed against
``signoff/tpp_frame.def``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, e6e3fa7
     - After, 5c8a0cd
   * - setup at slow, ``func``; ``shift``
     - +0.667 ns; +0.840 ns
     - +1.009 ns; +1.465 ns
   * - hold at fast
     - +0.041 ns
     - +0.069 ns
   * - power in the traffic window (goal 78.0 mW)
     - 72.430 mW
     - 71.767 mW
   * - power over the whole workload run (``signoff/tpp_lp_whole_run.toml``, ``--only power``)
     - 55.593 mW
     - 54.883 mW
   * - least setup with the metal fill; its largest cost
     - +0.242 ns; 0.425 ns
     - +0.889 ns; 0.325 ns
   * - core tree insertion and skew, slow; lane trees at most
     - 1.905 and 0.482 ns; 1.162 and 0.321 ns
     - 1.898 and 0.525 ns; 1.125 and 0.274 ns
   * - tower adder setup; transpose ``A_DIN`` hold
     - 1.4513 ns; 0.0612 ns
     - 1.5526 ns; 0.0691 ns
   * - placed cells; standard-cell area; wire
     - 31,380; 743,661 um2; 2,499,938 um
     - 31,427; 743,429 um2; 2,483,114 um
   * - coverage, lines and branches; mutants
     - 642 of 644, 278 of 280; 28 of 30, 16 of 20
     - 667 of 669, 287 of 289; 28 of 30, 16 of 20
   * - static IR drop
     - 0.058% (0.70 mV)
     - 0.057% (0.68 mV)
   * - latency; cycles per event
     - 17.68; 3
     - 17.68; 3

The least setup is now a calibration data register of ``u_cal2``, where it
was the bridge's result register at e6e3fa7. Sign-off's mutant check left survivors 22, 33, 90,
103, 104 and 107. Survivor 33, the buffer's full flag ignored, is new; the
elastic-buffer unit bench kills it, and its patch joined the survivor mutants
(``runs/survivors.rst``). The others are killed there already.

Release build
-------------

``make release THREADS=7`` ran on a clean clone of 9b29083, with ``build/``
linked to an empty folder (``/var/cache/tpp-rel32``), in about 5,740 s. It
rebuilt the layout in 138 s: ``6_final.def`` (``6bbb4b0f...``), ``6_final.v``
(``6d388f76...``) and the filled GDS (``26de7054...``) are byte for byte those
of 5c8a0cd, and ``6_final.gds`` differs only in the time stamps of its
library and structure records. The sign-off run of ``tpp_lp`` gave
``SIGNOFF OPEN`` with 31 passed, ``record`` 17 of 17 against the committed
``runs/signoff.csv``, and TM2.c as the only open item. The release bars,
which take no pending row, failed on TM2.c alone (``SIGNOFF FAIL``, 31
passed), so the command exits with status 2. The own scripts, the hand-off
views and their figures passed in the same run.

Not checked
-----------

- The bench is zero-delay RTL. It brings the clear to the fourth edge only
  through a delay of up to 6.0 ns on the pin's path. A first stage that
  resolves late is not modelled, and netlist runs always clear at the third
  edge, so the model's allowance for the event after a fall in slot cycle 2
  is never taken.
- The lane reset bench resets near one event at the end of the orbit with
  little in the buffer. A fall in seek or hold, a second reset before the
  lane is aligned, a reset while ``CTRL.HOLD`` is 1 and a lane reset with a
  core reset are not in it. It holds neither the deskew unit nor ``tpp_regs``,
  whose inputs it checks at the reader's pins, and the hadronic lanes are
  tied.
- A reader whose reset is taken one edge after the write pointer's jump, and
  whose copy's first stage then resolves late, could act for one cycle on the
  jumped pointer before its clear. It would need a frame that was due but
  missing in that cycle to give a wrong word. This is reasoned, not tested.
- An event whose reader is cleared at the edge that ends its slot cycle 2 is
  judged on its frame, but its parity, BX-number and alignment pulses are
  lost, so a flagged event can come with no count.
