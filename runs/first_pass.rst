First whole sign-off pass
=========================

The first whole run of the sign-off command on the routed block was made with
``signoff run -j 4 signoff/tpp.toml --out build/signoff/full``. Its layout was
built by ``make gds THREADS=4`` at 43dae44, which holds the placement of
e443b26 and the clock-tree and route flow of 1adf86c. The working tree then
also held uncommitted edits to ``design.json``, ``tb/tpp_tb.sv`` and
``tests/cases/make_bad_inputs.py``, which the run read. The run took
50 minutes, and DRC, the longest check, ended 44 minutes in.

Verdict
-------

The run ended with ``SIGNOFF FAIL``: 28 checks passed, two failed, and
``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. The
two failures are not in the layout::

    FAIL  rtl          6 of 7 items passed, 479 s
            fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tpp: run once with --record, and commit it

``rtl`` proved every output, register, clock, reset and macro input of the
final netlist equal to the RTL. Its one failing item points to the reset
table of ``design.json``, which calls ``hresetn`` synchronous, while the RTL
uses it as the asynchronous reset of the host registers. The fabric releases
it synchronously, which the constraints time with its input delay, but the
flops take it on their reset pins. Either the table must give ``"sync":
false`` or the host registers must reset synchronously. ``record`` failed
because no figures had been recorded yet. Both stand in ``signoff/pending``.

Every layout, timing and deck check passed, DRC with the kit's main and
extra rules and 0 markers, and LVS with the SRAMs as the kit's black boxes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, no fill
     - 31,191
   * - cell area
     - 738,149 um2
   * - utilization, cells and SRAMs over the core
     - 54.5%
   * - die
     - 2111.04 x 1319.22 um
   * - wire, signal nets
     - 2,422,023 um, 270,296 vias
   * - router violations, antenna violations, DRC markers
     - 0, 0, 0
   * - power, typical corner, workload
     - 73.2 mW
   * - static IR drop
     - 0.05% (0.57 mV)
   * - clock latency and skew (sign-off's figures)
     - 1.531 ns and 0.312 ns
   * - clock slew at the typical corner
     - 78 ps, limit 150 ps
   * - latency and cycles per event (bench)
     - 16.18 cycles and 3.0

Worst paths
-----------

The sign-off timer's worst path in each mode, corner and clock group is
below, from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the run.
The setup slack of the shift mode is over 25 ns in every clock group except
the reset bound, so only that group is listed for it.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Group
     - Slack (ns)
     - Worst path
   * - func, slow
     - setup
     - ``clk_core``
     - +0.838
     - ``u_reader1.in_hold`` to ``u_reader1.frame_lo[29]``
   * - func, slow
     - setup
     - ``rx_clk3``
     - +2.485
     - ``u_rx3.data_comma`` to the clock gate of ``u_buf3.g_entry[29]``
   * - func, slow
     - setup
     - ``hclk``
     - +8.944
     - ``ahb_haddr[1]`` to the AHB slave
   * - func, slow
     - setup
     - maximum delays
     - +1.990
     - ``u_buf0.g_entry[25].word[34]`` to the reader's frame register
   * - func, fast
     - hold
     - ``clk_core``
     - +0.027
     - ``u_adder3.tower[6]`` to ``A_DIN`` of ``u_transpose.u_bank1``
   * - func, fast
     - hold
     - ``rx_clk0`` to ``rx_clk3``
     - +0.091 to +0.106
     - elastic-buffer storage to the next flop's scan input
   * - func, fast
     - hold
     - ``hclk``
     - +0.113
     - ``ahb_hwdata[25]`` to ``u_bridge.held_wdata[25]``
   * - shift, slow
     - setup
     - maximum delays
     - +1.885
     - ``rst_core_n`` through the reset bypass
   * - shift, fast
     - hold
     - ``clk_core``
     - +0.027
     - as in func

The hold paths of the lanes run from one storage flop's output to the scan
input of the next flop in its chain, whose hold check stands in both modes.
The thinnest margin is the hold into the transpose SRAM's data inputs, 27 ps
with minimum RC. The flow's own extraction had read 53 ps as the worst hold
slack of the design, so the ECO stage, with its margin of 50 ps, changed
nothing.

Not checked
-----------

The density rules were not run (``[decks] density`` is off), and the SRAMs
were checked at their pins only. The crossing check searched the functional
mode and not the shift mode. Power comes from a simulation without cell
delays, so glitch power is left out. The IR drop is static, with ideal
supplies at the 46 TopMetal1 pin shapes of each net.
