Equivalence of release 1.2 with release 1.1
==========================================

Release 1.2 must keep the function of release 1.1 while it adds clock gates,
data gating of the elastic-buffer write bus and the transpose bank inputs, and
the repeated-read skip of the calibration tables. This run compares the RTL of
1.2 (``rtl_lp/`` over ``rtl/`` at 9f05b21) with the RTL of 1.1 (``rtl/`` with
``eco/eco1_rtl.patch`` applied) in the equivalence checker, with ``scan_en``
and ``test_mode`` held at 0. The checker takes the second design only as a
netlist, so both RTLs are mapped to generic gates without optimization first
(Yosys with its SystemVerilog front end). Undefined bits of 1.1 stay free,
and those of 1.2 are set to 0. The commands and settings are in ``tools/``.
The result lines of the checker are kept in ``tools/eqcheck/release_1_2.txt``.

Unit by unit
------------

The whole design gave no answer (see Whole design below), so every unit that
1.2 changes is compared with its 1.1 version at its own ports. The top level
``tpp.sv`` differs only by 22 added connections, ``scan_en`` to the 14 changed
units that take it and ``core_rst_n`` to the new reset port of each
``calib_lut``. That was
read in the diff and is not checked by the tool. Both SRAM types are replaced
in both designs by models of their function (``tools/eqcheck/``), written from
the behaviour of the kit's simulation model: a write stores the masked word, a
read loads the output register, and a disabled SRAM holds its output. The
models give the test port too, but not the test clock, which both designs tie
off.

You can rerun the comparison with ``make equivalence-lp-1-1`` after the lines
of ``tools/eq12.mk`` are included. Each unit is also a target of its own, for
example ``make equivalence-lp-1-1-calib_lut``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Time
     - Result
     - Registers (1.1, 1.2)
   * - ``lane_rx``
     - under 1 s
     - equivalent (exit 0)
     - 46, 47
   * - ``lane_buffer``
     - 230 s
     - no answer (exit 2)
     - 1201, 1205
   * - ``lane_reader``
     - 1 s
     - equivalent (exit 0) with both resets free, on the RTL of 158bb3a;
       different (exit 1) on that of 9f05b21, see Lane reset alone
     - 149, 152
   * - ``calib_lut``
     - 345 s
     - equivalent (exit 0), through the SRAM model
     - 16451, 16461
   * - ``transpose``
     - 2 s
     - equivalent (exit 0), through the SRAM model
     - 8343, 8343
   * - ``stream_out``
     - 2 s
     - equivalent (exit 0)
     - 86, 87
   * - ``reg_bridge``
     - under 1 s
     - equivalent (exit 0)
     - 139, 141
   * - ``tpp_regs``
     - 6 s
     - equivalent (exit 0)
     - 299, 318

The register counts of 1.2 include the latch of each clock gate. Every pass
was a proof of sequential equivalence from reset, with the registers free (not
paired one to one) and the proof's certificate accepted by the checker's own
replay.

What a pass rests on
--------------------

Each pass line names what the checker let off, and these are all of them:

.. list-table::
   :header-rows: 1

   * - Let off
     - Where
     - Why it holds, or what stands for it
   * - ``scan_en`` and ``test_mode`` held at 0
     - every unit (``test_mode`` is not an input of the units)
     - functional mode. Scan is covered by the scan shift simulation.
   * - Start from a reset held 4 clock ticks (no tick counted where a unit
       has two clocks), with the 1.1 design powered up in whatever state
       serves
     - every unit
     - Registers without a reset may start anywhere in both designs.
   * - Registers free, matched by name or behaviour
     - every unit
     - Needed because 1.2 has registers that 1.1 lacks.
   * - A clock gate read as the enable of its flip-flops
     - every unit with a gate
     - The kit cell latches its enable while the clock is low, which the
       gating checks of timing cover.
   * - A clock edge and the end of a clear taken as apart
     - every unit
     - Every gate of 1.2 is open while its reset is low. Without this
       setting the checker finds that a flop behind such a gate takes the
       edge at which its reset ends, in ``lane_reader`` (``frame_lo`` after
       the reset) and in ``tpp_regs`` (``fg_code_limit`` and the offsets),
       where 1.1 holds its reset value. In the chip each reset ends after
       the edge of its own synchronizer, and only the removal check of the
       timing keeps the gated clock edge ahead of it. ``lane_rx``,
       ``transpose``, ``stream_out`` and ``reg_bridge`` were also seen to
       pass without the setting.
   * - No check of glitches on clocks and resets
     - every unit
     - Left to the clock-domain crossing and timing checks.
   * - ``rst_n`` of ``lane_reader`` driven from ``core_rst_n``
     - ``lane_reader``
     - Not true in the chip. See Lane reset alone below.
   * - SRAM models in place of the kit cells
     - ``calib_lut``, ``transpose``
     - The models follow the kit's behavioural model. The SRAM's timing
       and any behaviour beyond that model are not compared.

The new registers
-----------------

The group select ``u_bufN.group_flip`` (4 bits a buffer), and
``u_calN.last_addr`` (9 bits) and ``u_calN.last_valid`` of each calibration
lookup, have no partner in 1.1. The checker lists them as registers without
partner and proves the outputs with them left unmatched. For ``calib_lut``
it found the relation that makes the skip safe (a repeated address with no
table access between shows the word that the SRAM already holds) and proved
the data output equal. For ``lane_buffer`` it found none, see below.

Lane reset alone
----------------

With the lane reset free, the 1.2 ``lane_reader`` differs from 1.1 (exit 1).
The gate of pair 1 is enabled by ``~rst_n | ~core_rst_n``, so a lane reset
alone clocks ``frame_lo``, which loads the read mux's word. In 1.1 that
register keeps its value through a lane reset, and the specification (Resets)
asks for exactly that, because ring 2 of the event before is still looked up
from it in slot cycle 0 of the next event. The unit job showed it at
``frame_lo[12]`` in frame 10, where the lane reset ended one cycle after the
core reset. The whole-design job with lane resets free showed the effect at
the calibration address ``u_cal4.u_ram.u_sram.A_ADDR[2]`` in frame 680, after
a reset of lane 2 alone.

A lane reset that starts in slot cycle 2 therefore changes the ring 2 address
of an event whose rings 0 and 1 are already read. Whether a stream word then
changes depends on that event's flag. That was reasoned and not simulated.
The locked bench passes on 1.2, and its lane reset sweep did not show it. The
RTL was changed in 158bb3a: pair 1's gate now opens in the core reset alone,
and the status bits, which clear with the lane reset, have a gate of their
own (``u_status_gate``). The unit job with both resets free then passed, and
the same job run on the RTL of 9f05b21 again found the difference at
``frame_lo[12]`` and ended as not equivalent (exit 1). Both result lines are
kept in ``tools/eqcheck/release_1_2.txt``.

The whole-design job was not run again on the changed RTL.

Undecided
---------

``lane_buffer`` ended without an answer (exit 2), also with the registers
without reset chosen after the reset. The storage entries of 1.2 are written
through the gated bus, and their equality with 1.1 needs the invariant that
the group select is the group of the write count. The checker found no such
relation, so the gated write bus of the elastic buffers is not proved here.
The locked bench stands for it, together with the RTL assertion of that
invariant, which simulation checks at every write clock edge.

Whole design
------------

The whole-design jobs were run first. None passed, and they are recorded
here because they decided the unit-by-unit plan.

.. list-table::
   :header-rows: 1

   * - Job
     - Time
     - Result
   * - SRAMs as kit cells compared at their pins, resets applied at the
       start and free after it
     - 5 s
     - not equivalent (exit 1) at the transpose SRAM pin ``A_DIN[63]``. The
       gated A_DIN and the calibration enable differ at the pins by design.
   * - Every SRAM modelled, no reset named
     - 1,297 s, 10.1 GB
     - no answer (exit 2). The checker asked for the reset.
   * - Calibration SRAMs as cells with ``A_MEN`` tied high in both designs,
       transpose SRAMs modelled, resets free after the start
     - 1,215 s
     - not equivalent (exit 1) at ``ahb_hrdata[0]`` in frame 38, with a
       clock edge at the end of a clear
   * - The same, with edge and clear apart
     - 1,575 s
     - not equivalent (exit 1) at ``u_cal4.u_ram.u_sram.A_ADDR[2]`` in frame
       680, after a lane reset alone
   * - The same, with the lane resets held high (``make
       equivalence-lp-1-1-top``)
     - 1,110 s
     - no answer (exit 2), the search for a relation out of time
   * - The same, with the registers without reset chosen after the reset and
       a search of 2,400 s
     - 2,398 s
     - no answer (exit 2)

The first two lines ran on an earlier form of the same inputs, before the
commands moved into ``tools/``. The witness of frame 38 was not decoded to its
cause. It disappeared when edge and clear were taken as apart, so it is
counted with the reset-edge effect above.

The check was seen to fail once on a bad input. ``make
equivalence-lp-1-1-fault`` plants a fault in a copy of ``rtl_lp/transpose.sv``
(bank 0 sees the ring word in bank 1's write cycles), and the ``transpose``
job reported a difference at ``read_data[12]`` (exit 1).

Netlist
-------

The 1.2 netlist was not compared with 1.1 directly, because the RTL
comparison did not pass as a whole. ``make equivalence-lp`` proved the 1.2
netlist equal to its own RTL, with the SRAMs compared at their pins and
``scan_en`` held at 0 (a netlist identical byte for byte to that of
``build/lp/synth``, synthesized again in a build folder of its own). Together
with the unit jobs this covers the netlist against 1.1 in every unit but
``lane_buffer``, and under the let-offs above. The netlist of 158bb3a was
not compared with its RTL by ``make equivalence-lp``; sign-off's ``equiv``
compares it in the whole sign-off of that level (``runs/power.rst``).
