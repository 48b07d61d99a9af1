Second whole sign-off pass, from a clean clone
==============================================

The second whole run rebuilt the design from a clean clone of 5c45656, with
nothing but the checkout and the installed tools: ``make signoff THREADS=4
SIGNOFF="signoff run -j 4 signoff/tpp.toml --record"`` in a fresh folder.
Synthesis, placement, the clock trees, routing, the ECO stage and stream-out
took two minutes, and the sign-off command 51 minutes. The Makefile of
that commit did not yet run the project's own scripts after the command.

Verdict
-------

The run ended with ``SIGNOFF FAIL`` on one item. It wrote the first
``runs/signoff.csv`` with ``--record``, so the pending row that had stood for
the missing figures no longer covered a failure::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tpp:record: remove the row
    SIGNOFF FAIL tpp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, ``rtl`` among them, now that the reset table
gives ``hresetn`` as an asynchronous reset. The layout came out the same as
in the first pass: the flow gave the same tap delays, the same port buffers
and the same ECO figures (0.940 ns setup, 0.053 ns hold on its own
extraction), and the sign-off command read the same slacks, wire and cell
counts.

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
   * - wire, signal nets
     - 2,422,023 um, 270,296 vias
   * - router violations, antenna violations, DRC markers
     - 0, 0, 0
   * - worst setup slack, func and shift at slow
     - +0.838 ns and +1.885 ns
   * - worst hold slack, func and shift at fast
     - +0.027 ns and +0.027 ns
   * - power, typical corner, workload
     - 73.4 mW
   * - static IR drop
     - 0.05% (0.57 mV)
   * - clock latency, skew and slew (sign-off's figures)
     - 1.531 ns, 0.312 ns and 78 ps
   * - latency and cycles per event (bench)
     - 17.68 cycles and 3.0

The worst path of each mode, corner and clock group is the one given in the
record of the first pass, with the same slack to the picosecond.

Clock trees
-----------

The clock report of the project, run afterwards on this build with the
sign-off parasitics (``make -k checks``), read the latest arrival at each
register and SRAM clock pin, derates included.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
     - Limit, slow (ns)
   * - ``clk_core``
     - 1.701
     - 0.207
     - 0.762
     - 0.099
     - 3.0 and 0.6
   * - ``rx_clk0``
     - 1.095
     - 0.242
     - 0.478
     - 0.106
     - 1.2 and 0.5
   * - ``rx_clk1``
     - 1.102
     - 0.183
     - 0.485
     - 0.084
     - 1.2 and 0.5
   * - ``rx_clk2``
     - 1.133
     - 0.332
     - 0.488
     - 0.139
     - 1.2 and 0.5
   * - ``rx_clk3``
     - 1.157
     - 0.303
     - 0.486
     - 0.116
     - 1.2 and 0.5
   * - ``hclk``
     - 0.811
     - 0.014
     - 0.374
     - 0.010
     -

The lane trees meet their insertion limit with 43 to 105 ps to spare, the
least on ``rx_clk3``. Their latest sinks are the gated storage flops, whose
path through the entry clock gate is the longest of the tree.

Not checked
-----------

As in the first pass, the density rules were not run, the SRAMs were
checked at their pins only, and the crossing check searched the functional
mode alone. The project's own scripts were not part of this run's make
target, and ran after it on the same build.
