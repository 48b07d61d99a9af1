Synthesis size and elastic-buffer depth
=======================================

The first full synthesis of ``tpp`` was counted at every legal elastic-buffer
depth, to choose the ``EB_DEPTH`` whose netlist comes nearest the planned
31,000 placed cells. The RTL was that of commit 3aded28, synthesized at the
slow corner with the flow of commit 8f749fb (``make synth EB_DEPTH=N``, so
registers are kept by name and paths get the 10% margin of the estimate).

Counts
------

The scan swap replaces each flop by its scan twin one for one, so the netlist
that enters placement has the same number of cells as the synthesized one.
Buffers that repair and the clock tree add after that point, and tap cells,
are counted apart and are not in this table. The SRAMs are not counted as
cells. The area is that of the standard cells alone, without the ten SRAMs
(738,737 um2).

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - Cells
     - Flops
     - Buffers
     - Inverters
     - Clock gates
     - Cell area (um2)
     - Worst path by the estimate
   * - 48
     - 17,265
     - 5,435
     - 868
     - 1,327
     - 96
     - 378,560
     - ``u_bridge.core_addr`` to ``u_regs.fg_code_limit``, 0.008 ns
   * - 56
     - 18,518
     - 5,995
     - 882
     - 1,584
     - 112
     - 413,050
     - ``u_regs.hold`` to ``u_reader2.frame_good``, 0.033 ns
   * - 64
     - 20,136
     - 6,555
     - 1,136
     - 1,878
     - 128
     - 449,142
     - ``u_adder2.ring_select`` to ``u_adder2.tower[13]``, 0.050 ns
   * - 72
     - 21,416
     - 7,155
     - 686
     - 2,053
     - 144
     - 485,415
     - ``u_regs.hold`` to ``u_reader2.frame_good``, 0.012 ns
   * - 80
     - 22,124
     - 7,715
     - 808
     - 1,949
     - 160
     - 516,049
     - ``u_reader2.read_count`` to ``u_reader2.frame_hi``, 0.001 ns

Each step of 8 words adds four entries to each of the four buffers, 560 flops
and their clock gates, and about 1,000 cells in all. The buffer and inverter
counts move by a few hundred from one build to the next, because synthesis
spends all spare time on area and redraws its buffering with every change.
A later lane-reader change gave 19,252 cells at depth 64, so the counts carry
about 5% of noise.

Choice
------

No legal depth comes near the plan. The nearest is ``EB_DEPTH`` = 80, with
22,124 cells, 29% below 31,000. The plan assumed about 24,000 cells besides
the flops, and the netlist has 11,800 to 14,400. The read muxes
map to AND-OR cells of four and six inputs, and the calibration and
transpose data live in the SRAMs, so the logic between the registers is
smaller than estimated. The depth changes neither the 21-cycle latency nor
the throughput, since the readers release on the programmed offsets. At 80
the deskew window grows from 12 BX to 16 BX.

Depth 80 moves the worst path into the lane reader: the 40-entry read mux and
the pointer decode reach the frame register with 0.001 ns to spare by the
estimate. At depth 64 the worst path is the tower add (field select, sum,
saturation, code and fine-grain flag), with 0.050 ns to spare.

Built at depth 80
-----------------

The RTL now builds at ``EB_DEPTH`` = 80, and the readers drive the read mux
from a one-hot select register (RTL of commit 4e5ee58). Synthesis gives
22,485 cells, of which 7,883 are flops, 1,249 buffers, 1,721 inverters and
160 clock gates, with 527,609 um2 of cell area. The worst paths by the
estimate, which adds 10% to every path between registers, are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Start
     - End
     - Slack (ns)
   * - ``clk_core``
     - ``u_reader0.in_read``
     - ``u_reader0.frame_hi[30]``
     - 0.023
   * - ``clk_core``
     - ``u_adder3.ring_select[0]``
     - ``u_adder3.tower[13]``
     - 0.080
   * - ``rx_clk0`` to ``rx_clk3``
     - ``u_rxN.data_word[13]``
     - ``u_bufN.g_entry[1].word[33]``
     - 0.019 to 0.044 (ideal clocks, no margin)
   * - ``hclk``
     - ``ahb_hsel``
     - ``u_ahb.ahb_hresp``
     - 9.746 (ideal clocks, no margin)

The lane paths end at the parity-error bit of the pair 1 entry, which fans
out to all 40 entries of the buffer. The equivalence check proves this
netlist equal to the RTL, and the early sign-off passes its constraints in
both modes.

Equivalence and early sign-off
------------------------------

``make equivalence-synth`` proved the synthesized netlist equal to the RTL (exit
0, 6 s). To see the check fail, one ``sg13g2_nand2_1`` of a copy of the
netlist was changed to ``sg13g2_nor2_1``, and the same job ended with exit 1::

   Found difference for PO: u_cal3.u_ram.u_sram.A_ADDR[7] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

``make ci`` on a clean export of commit 9b9f8af ran every step in 2.5 minutes
and closed with ``8 passed, 0 failed``. The placed netlist, with its scan
chains stitched, was proved equal to the RTL, and the early sign-off passed
sdc, constrained and exceptions on the placed DEF in both modes. The lock
check had no locked folder beside that export and was not applicable there.

Not checked
-----------

The counts are from synthesis, not from a placed netlist, so port buffers and
tie cells that the flow adds before placement are not in them. The choice was
not tried through placement.
