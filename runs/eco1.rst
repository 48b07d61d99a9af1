ECO 1 on the routed database of release 1.0
============================================

ECO 1 adds the 12-bit ``TOWER_MASK`` register to ``u_regs``, changes the ID
constant and the register read path, and in each tower adder adds the flops
``event_mask[1]``, ``event_mask[2]`` and ``tower_masked`` with an AND behind
the tower register, so that the tower words into the transpose SRAMs change.
The stage patches the routed 1.0 database with the logic of the resynthesized
netlist, moves no 1.0 cell, and writes the flow variant ``eco1``.

Estimate
--------

The estimate was written before the first layout run, from the patch plan of
``scripts/eco_cones.py`` (``build/eco1/plan/summary.txt``). Cells added and
removed come from the netlist comparison. Resized cells, antenna diodes and
hold buffers are guesses from the 1.0 timing ECO, and rerouted nets are the
nets whose pins the plan changes, with an allowance for repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Estimate
   * - cells added
     - 579 (24 flops, 543 gates, 12 tie cells)
     - 620
   * - cells removed
     - 509
     - 540
   * - cells resized
     - 0
     - 15
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 851 nets with changed pins
     - 910

Stage
-----

``make eco1-layout`` builds the variant from the resynthesized netlist and
the routed 1.0 database. The patch plan compares the 1.0 and the ECO netlist
endpoint by endpoint (register and macro inputs, output ports), with
registers, macros, ports and constants as anchors matched by name. An
endpoint whose cone differs in structure is judged by 1,024 random patterns
and then by decision diagrams. Its new cone is copied into the database,
reusing every routed net that is proved equal to a net of the new cone, and
the cells left without loads are swept. The layout script then places only
the new cells, routes the nets whose pins changed, repairs on the sign-off
basis until the margins hold, checks antennas, fills and writes
``6_1_fill.odb``. The flow's final report and stream-out follow.

The 24 new flops are scan flops, stitched each into the nearest link of the
``clk_core`` chains 12 to 18, and ``scan_chains.txt`` of the variant lists
them. The chain check (``tests/scan/trace_chains.py`` on the variant's
``6_final.v``) passed all 20 chains and all 7,907 scan flops. The flops of the
adders have no reset in the RTL and get a tie-high cell each on ``RESET_B``.
Each flop takes the clock leaf and reset net of the nearest sibling whose nets
have fewer than 8 loads.

Patch plan of the last run:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - new registers
     - 24
   * - changed endpoints (120 transpose ``A_DIN``, 12 ``ack_rdata``, ``ack_error``)
     - 133
   * - endpoints that differ in structure only, left as they are
     - 278
   * - gates copied, tie cells
     - 541, 12
   * - cells swept
     - 509
   * - register outputs given a buffer for the patch's loads
     - 20

What failed first
-----------------

A purely structural comparison flagged 2,323 endpoints, because synthesis of
the patched RTL restructured logic far from the change (a reset mux with its
inputs swapped, for example). Random patterns alone then missed the real
change of ``ack_rdata`` and ``ack_error``, since an address decode is hit too
rarely. Decision diagrams settled both, with a bound of 200,000 nodes.

The first complete database (18:28) failed sign-off's ``equiv`` on 25
registers (``ack_rdata[0..11]``, ``ack_error``, ``tower_mask[*]``). The
router's repairs of 1.0 keep gate names but move inverters, so that two gates
(``_15109_`` on ``core_addr[10]``, for example) drive the complement of their
namesake in the synthesized netlist. The plan now checks each reused net by
simulating the routed netlist and proves a replacement where the name
misleads. ``equiv`` then passed.

The first layout also left 60 slew and 14 fanout violations, mostly on the
transpose ``A_DIN`` nets, whose large 1.0 repair buffers were swept with their
dead nets. Each repair round now starts with ``repair_design``. The first
repair round read hold at 0.016 ns after the route, so the rounds repeat until
both margins hold (two rounds sufficed).

The tower adders' worst path lost 0.53 ns at first, because the patch loaded
``ring_select[2]`` with a wire to the new mask logic. Register outputs whose
paths have under 2 ns of slack now drive the patch through a buffer beside
the register.

Results
-------

Stage figures are from ``build/pnr/logs/ihp-sg13g2/tpp/eco1/6_eco1.log``,
sign-off figures from ``build/signoff/eco1_h_frozen`` and
``build/signoff/eco1_h_slack``, all on the same layout.

.. list-table:: Worst slack of the stage, ns
   :header-rows: 1

   * - Scene
     - Setup before
     - Hold before
     - Setup patched
     - Hold patched
     - Setup after
     - Hold after
   * - slow
     - 0.880
     - 0.220
     - -0.739
     - 0.220
     - 0.007
     - 0.247
   * - slow_shift
     - 0.942
     - 0.220
     - 0.805
     - 0.220
     - 0.802
     - 0.248
   * - fast
     - 2.654
     - 0.052
     - 2.654
     - 0.027
     - 2.654
     - 0.056
   * - fast_shift
     - 2.654
     - 0.052
     - 2.654
     - 0.027
     - 2.654
     - 0.056

.. list-table:: Paths named by the change, ns
   :header-rows: 1

   * - Path
     - Before
     - After
   * - transpose ``A_DIN`` hold, fast
     - +0.052
     - +0.056
   * - tower adder setup (``ring_select`` to ``tower[*]``), slow
     - +1.221
     - +1.131

.. list-table:: Change counts
   :header-rows: 1

   * - Figure
     - Estimate
     - Stage
     - Sign-off
   * - cells added
     - 620
     - 794
     - 794
   * - cells removed
     - 540
     - 509
     - 509
   * - cells resized
     - 15
     - 3
     - 3
   * - cells moved
     - 0
     - 1
     - 1
   * - nets rerouted
     - 910
     - 1,615
     - 2,157

Sign-off's ``slack`` passed with +0.269 ns setup and +0.0565 ns hold, and
``equiv`` passed. ``frozen`` fails only on what the ECO must change: 509
removed cells and one moved cell under ``placement``, and the 24 new flops
under ``clock_tree``. Those need ``except`` entries in the sign-off
configuration. The moved cell is ``_15169_``, an inverter that
``repair_design`` sized from ``inv_1`` to ``inv_2`` for the fanout of 15 that
the patch gave its output, and shifted by one site.

Open items
----------

- Moved cells (1) and rerouted nets (2,157) exceed twice the estimate (0 and
  1,820), so those goals will fail.
- The tower adders' worst path lost 0.090 ns at slow. The buffer on
  ``ring_select[2]`` still adds its input and a short wire to the register
  output. The AND behind the tower register adds nothing to that path.
- The stage reads setup at +0.007 ns where sign-off reads +0.269 ns, on the
  new read path into ``u_regs.tower_mask`` and ``ack_rdata``. The gap was
  not traced.
- The 278 endpoints left as they are rest on random patterns and on
  sign-off's equivalence check, which passed. The plan proves none of them.
- Sign-off's electrical, antenna, DRC and LVS checks were not run on the
  variant. The stage's own antenna check and the router's DRC report are empty.
