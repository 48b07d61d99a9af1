Wairoa-TPP integration notes
============================

The tower builder ``tpp`` is a flat hard block in IHP SG13G2. It uses Metal1
to TopMetal1 and leaves TopMetal2 to the chip. Place it with its west edge
toward the lane deserializers, its east edge toward the output serializers
and its southwest corner at the core clock pin and the timing decoder. The
die is 2111.04 by 1319.22 um, fixed since RTL freeze. Every figure in these
notes comes from the views and the sign-off report of release 1.2, the
layout of 5c8a0cd (``make signoff SIGNOFF_FLAGS=--record``,
``runs/lane_reader_clear.rst``), as ``make handoff-figures`` printed them.
Use release 1.2 of that build alone: the earlier releases and builds carry
faults and are withdrawn (Releases, below).

Views
-----

``make signoff`` builds every view from the routed database of the same run,
after the sign-off command and the project's scripts, and puts it in
``build/handoff/``. ``make handoff`` alone does the same from the last
routed database, and stops when the DEF or GDS is missing or older than the
database. Each view is read back, and the step stops on the first fault. In
the release 1.2 run it took 67 s with 8 threads. Its logs are in
``build/handoff/logs/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``tpp.gds``
     - the routed block of ECO 1 merged with the cell and SRAM layouts of
       the PDK, with metal fill on Metal1 to TopMetal1 and Activ fill, a copy
       of the filled stream-out of the flow
   * - abstract
     - ``tpp.lef``
     - the outline (2111.04 by 1319.22 um), the 292 signal pins with their
       layers, VDD and VSS on TopMetal1 (46 shapes each), and obstructions
       on Metal1 to TopMetal1 over the whole die, so that no chip wire or
       fill enters the filled block
   * - timing models
     - ``tpp_slow.lib``, ``tpp_typ.lib``, ``tpp_fast.lib``
     - the functional mode at the slow (1.08 V, 125 C), typical (1.2 V,
       25 C) and fast (1.32 V, -40 C, with the SRAMs at -55 C) corners,
       with the insertion of the built clock trees
   * - shift timing models
     - ``tpp_shift_slow.lib``, ``tpp_shift_fast.lib``
     - the scan shift mode at the slow and fast corners, with the insertion
       of the built clock trees
   * - netlist
     - ``tpp.v``
     - the routed netlist with its scan chains and antenna diodes, without
       supply pins and without the fill cells
   * - parasitics
     - ``tpp_slow.spef``, ``tpp_typ.spef``, ``tpp_fast.spef``
     - every net extracted from the routed database, with maximum,
       nominal and minimum capacitance
   * - constraints
     - ``tpp_func.sdc``, ``tpp_shift.sdc``
     - one file for each mode, as timed at sign-off, in plain SDC
   * - pin order
     - ``tpp_pins.csv``
     - every signal pin with its direction, edge, order along the edge,
       layer and position

Each timing model is written in a session of its own, with its corner alone
loaded, from constraints without the driving cell of the inputs, so that
neither the slow corner's figures nor the input buffer enter another model.
Every model holds 126 clock-to-output arcs and the minimum and maximum
clock-tree paths of the six clocks. Each clock-to-output arc has a second
timing group, marked with an ``sdf_cond``, that holds its early delay. The
clock-tree insertion of the models at the fastest input slew, early and
late, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - 1.287 / 1.847
     - 0.811 / 1.154
     - 0.547 / 0.765
   * - ``rx_clk0``
     - 0.765 / 1.031
     - 0.479 / 0.652
     - 0.312 / 0.433
   * - ``rx_clk1``
     - 0.865 / 1.038
     - 0.535 / 0.656
     - 0.356 / 0.440
   * - ``rx_clk2``
     - 0.785 / 1.039
     - 0.490 / 0.658
     - 0.324 / 0.439
   * - ``rx_clk3``
     - 0.809 / 1.015
     - 0.506 / 0.638
     - 0.337 / 0.424
   * - ``hclk``
     - 0.840 / 0.861
     - 0.525 / 0.536
     - 0.351 / 0.356

The shift models carry the same insertion as the functional models of their
corner.

The models carry no check on ``rst_core_n`` and ``rst_rx0_n`` to
``rst_rx3_n``, whose timing is given under Resets. Liberty has no form for
the bound that the block puts on these pins, so the constraints from which
the models are written cut every path from them. The shift models time each
scan port against the clock of its chain, with all six clocks at 40 ns, so
you can time the scan ports and the test clocks at the chip without the
netlist. ``test_mode`` and ``scan_en`` are constant in both modes and carry
no arc in any model. Note that ``report_lib_cell`` of OpenSTA 3.1.0 crashes on
the clock-tree path arcs of these models, although reading them and timing
through them works.

The parasitics are extracted with the RC rules of the platform, with the cut
resistances of the technology LEF. The rules hold one nominal model, so each
file carries the factor of its corner in its ``*C_UNIT`` line: 1.12 at the
slow corner, 1 at the typical and 0.88 at the fast corner, with resistance as
extracted. These are the RC corners of sign-off.

The constraints need no helper. Each port budget that counts from the mean
clock arrival at the registers is given against one register clock pin
(``-reference_pin``), the one nearest to that mean at both the slow and the
fast corner, and the head of each file lists these pins and the mean
arrivals. With the netlist and ``tpp_slow.spef``, both files give the same
worst setup and hold slack at the slow corner in OpenSTA as the committed
constraints do on the routed database, within 5 ps.

In the pin list, the pins of the west and east edges are counted from south
to north and those of the north and south edges from west to east. The
position is the centre of the pin shape in um from the lower left corner of
the die. VDD and VSS are straps over the whole core and are given in the
abstract only.

Pins
----

The pins are on the edges and in the order that the specification gives
(Floorplan, Pins). The lanes are on the west, lane 0 southmost, each with
its ``rx_clkN`` in the middle of its own pins. The output streams are on the
east, stream 0 southmost. The AHB-Lite port and ``hclk`` are on
the north. ``clk_core``, ``bx_zero`` and ``rst_core_n`` are the first pins
of the south edge at the southwest corner, and the scan ports follow them on
the south edge.

Clocks
------

All six clocks are asynchronous to each other. In ``shift`` every clock runs
at 40 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry
     - Period (ns)
     - Insertion limit (ns)
     - Built, slow (ns)
     - Skew limit (ns)
   * - ``clk_core``
     - southwest corner
     - 8.3167
     - 3.0
     - 1.905
     - 0.6
   * - ``rx_clk0`` to ``rx_clk3``
     - west edge, middle of the lane
     - 6.23753
     - 1.2
     - 1.094 to 1.162
     - 0.5
   * - ``hclk``
     - north edge, middle of the AHB pins
     - 20.0
     -
     -
     -

The limits hold at the slow corner. The built figures are the latest
register or SRAM clock pin in the project's clock report of the release
run, timed with sign-off's cell library, and the timing models carry the insertion of the built trees. The lane inputs are timed against
``rx_clkN`` at the pin, so you must deliver them 0.3 ns to 2.8 ns after the
lane clock at the west pins. Every other port budget counts from the mean
clock arrival at the registers, which the timing models include.

Power
-----

VDD and VSS are pins on TopMetal1. They are vertical straps over the full
core height (about 1297 um), 3.28 um wide, 46 of each net at a pitch of
45.6 um, the first VSS strap at x = 13.00 um and the first VDD strap at
x = 35.80 um. Land the chip grid
on them from TopMetal2 wherever it crosses them. The block has no TopMetal2,
so the chip grid may cross it anywhere. The array supply of the SRAMs is
joined to VDD inside the block.

The block's static drop is limited to 3% of the supply, counted from its
pins. Sign-off read 0.057% (0.68 mV) with the supplies ideal at the
TopMetal1 pins, at the power in traffic of 71.8 mW (6.0 mW in the clocks,
43.2 mW in the SRAMs, 0.011 mW leakage). The drop of the chip grid down to these pins adds to it, so plan
the chip grid to keep the two together within the chip's own budget.

Resets
------

``rst_core_n`` and ``rst_rx0_n`` to ``rst_rx3_n`` are asynchronous. They
may be asserted at any time without a clock and are released through
two-stage synchronizers in every domain that they clear, so you must not time
them against a clock. A lane reset clears the lane's reader in the core
domain on the third or fourth core edge after the fall, so the core logic
that reads the reader never sees it change between edges. The block bounds the path from each pin to every stage
of its synchronizers to 6.0 ns, and meets that bound from the pin, so the
chip adds no constraint to it. Keep the clocks of the domains that a reset
clears running while it is released. ``hresetn`` must be released
synchronously to ``hclk``, as AHB requires, and is timed like the AHB inputs.
What each reset clears is given in the specification (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Hold check
     - Minimum length
   * - ``rst_core_n``
     - asynchronous
     - asynchronous, at every synchronizer stage within 6.0 ns of the pin
     - none
     - 100 ns
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - asynchronous
     - asynchronous, at every synchronizer stage within 6.0 ns of the pin
     - none
     - 40 ns

A lane whose deserializer has not locked can be held in reset by its own
``rst_rxN_n``. The other lanes are not affected, and the towers that the
lane feeds are flagged with a link error, from the first or second event
after the one in whose slot the reset falls (specification, Resets). The block runs as long as one lane
reads: program it as below and leave out the arrival of the lane in reset,
which stays invalid.

Scan
----

In functional use, tie ``test_mode`` and ``scan_en`` to 0 and ``scan_in`` to
0, and leave ``scan_out`` open. For a scan shift, set ``test_mode`` and
``scan_en`` to 1, run all six clocks at 25 MHz and hold the resets
deasserted. ``test_mode`` bypasses the reset synchronizers, so that the reset
pins drive the flops directly. The shift models carry no check on the
resets either, because they must stand still while you shift. There are 20
chains, each inside one clock domain, and the specification (Scan) gives
which chain belongs to which domain. The routed netlist holds the order of
every chain.

Programming sequence
--------------------

After reset, ``CTRL.HOLD`` is 1, so the links are held off and the tables
are on the bus. Bring the block into operation as follows.

1. Write the eight calibration tables, 512 words each, at
   ``0x4000 + 0x800*T + 4*A``.
2. Let the timing decoder send ``bx_zero`` and wait until ``STATUS`` bit 0
   (BX timing valid) is set. Then write ``OFFSET0`` once, which
   resynchronizes the readers, so that the arrival values are recorded
   against the valid BX count.
3. Read ``ARRIVAL0`` to ``ARRIVAL3`` until bit 31 (valid) is set in every lane
   that is not held in reset, which takes at most one orbit. Their values must
   lie within the deskew window of each other (16 BX at the depth of 80 words
   that this design uses).
4. Write every ``OFFSET`` register with the largest arrival value plus 1.
   Each write resynchronizes the block.
5. Clear ``CTRL.HOLD``, which resynchronizes the block again. Each reader
   drops what its buffer holds, takes the first BX-zero frame that becomes
   readable after the write, and is released when the BX count reaches the
   offset. ``STATUS`` bit 1 (running) is then set. After a write that
   completes between the earliest arrival and the offset, it is set one
   orbit later.
6. Clear the error counters and ``BXZ_ERRORS`` by writing them, and watch
   them from then on.

A table access while ``CTRL.HOLD`` is 0 gets an ERROR response. To change a
table later, set ``CTRL.HOLD``, which stops the event flow, and repeat steps
1 and 5. The register map is in the interface document.

Releases
--------

Release 1.2 is the level ``tpp_lp``: the function, registers, ``ID``
(0x54505002) and pins of release 1.1, at lower power, on a new layout in the
outline of release 1.0, with the pins, pin order, supply straps and SRAM
places of 1.0. A chip floorplan made for 1.0 or 1.1 takes it unchanged at the
block's edge. The build to use is the layout of 5c8a0cd, with the RTL of
733f0e2.

Releases 1.0 and 1.1, and the release 1.2 builds of a39a4b1 and e6e3fa7,
carry the faults below and must not be used. The build of e6e3fa7 carries
the last one alone.

- A lane held in its own reset stops every event.
- After a resynchronization with full buffers, the arrival is recorded late
  and a reader can miss its release, so the latency grows or the block runs
  an orbit late with alignment errors.
- A core reset just before an ``hclk`` edge can leave ``ahb_hreadyout`` low
  until ``hresetn``, or leave a request standing that the core performs after
  its reset.
- A lane reset clears the lane's reader at any phase of the core clock, so
  a tower can leave unflagged with a word looked up at a cleared address.

The specification (Resets, Lane reader and deskew) and the interface give
the mended behaviour. Against 1.1, release 1.2 changes for you:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - a lane held in reset
     - no event leaves
     - events leave with that lane's towers flagged, as long as one lane
       reads
   * - a lane reset while events flow
     - the reader is cleared when the pin falls; a tower can be computed
       from a cleared address without its flag
     - the reader is cleared on the third or fourth core edge after the
       fall; every tower is flagged or computed from its frame
   * - a resynchronization
     - each reader seeks through what its buffer holds
     - each reader drops what its buffer holds and takes the first BX-zero
       frame that becomes readable after it
   * - a core reset during a bridge access
     - ERROR at once, or a hang with unequal paths
     - ERROR from the second ``hclk`` edge after the fall; an access that
       completes before gets the core's result
   * - power in traffic (workload run, 95,000 to 190,000 ns, typical)
     - 89.0 mW for the 1.1 RTL on the layout of 1.2 (not measured on the
       1.1 layout)
     - 71.8 mW, 59.8 mA at 1.2 V
   * - power over the whole workload run
     - 73.5 mW
     - 54.9 mW
   * - static IR drop inside the block
     - 0.61 mV at 73.5 mW
     - 0.68 mV (0.057%) at 71.8 mW
   * - placed cells without fill
     - 31,933
     - 31,427
   * - clock insertion in the timing models, early and late, slow corner
     - ``clk_core`` 1.343 and 1.496 ns, lanes 0.726 to 0.939 ns, ``hclk``
       0.761 and 0.769 ns
     - ``clk_core`` 1.287 and 1.847 ns, lanes 0.765 to 1.039 ns, ``hclk``
       0.840 and 0.861 ns
   * - clock insertion in the timing models, fast corner
     - ``clk_core`` 0.581 and 0.646 ns, lanes 0.317 to 0.413 ns
     - ``clk_core`` 0.547 and 0.765 ns, lanes 0.312 to 0.440 ns

The views keep their form: the GDS with metal and Activ fill and no
TopMetal2, the abstract with the same 292 signal pins and two supply pins
and the same straps, obstructing Metal1 to TopMetal1 over the whole die, five
timing models (three functional, two shift) with the same pins, the routed
netlist, three SPEF, two SDC and the pin list, all from the ``tpp_lp``
database. The port budgets that count from the mean clock arrival follow the
models' insertion, so your top-level timing must be run again with these
models. ``make handoff`` builds them from
``build/pnr/results/ihp-sg13g2/tpp/lp``.

The block brings 0% of TopMetal2. Its GDS holds no shape on that layer, and
its abstract neither pins nor obstructs TopMetal2 anywhere over the outline of
2111.04 by 1319.22 um, so your straps and fill can cover the whole block
(``make check-topmetal2`` and ``make check-topmetal2-abstract``,
``runs/checks.rst``). Your TopMetal2 grid and fill over the block's outline
must meet the kit's global TopMetal2 density rules, TM2.c (25% at least) and
TM2.d (70% at most), in the chip's density run. Every other density rule of
the kit passes in the block's GDS.

Status
------

The sign-off status of the block is in the table of targets and results in
the README. Until that table shows a full pass, the views come from the best
routed database and the README states that the block is not signed off.
