Wairoa-TPP interface
====================

This document gives every port and register of ``tpp`` as seen from outside,
with the outcome wherever two requests can meet on one address or resource.
Timing rules and the data flow are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     - own
     - west
     - recovered lane clock, 160.32 MHz
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - in
     - 1
     - async
     - west
     - lane reset, active low
   * - ``lane0_data`` to ``lane3_data``
     - in
     - 16
     - ``rx_clkN``
     - west
     - lane words, valid 0.3 ns to 2.8 ns after ``rx_clkN`` at the pin
   * - ``lane0_comma`` to ``lane3_comma``
     - in
     - 1
     - ``rx_clkN``
     - west
     - comma flag, marks word 0 of a frame
   * - ``clk_core``
     - in
     - 1
     - own
     - southwest
     - core clock, 120.24 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - southwest
     - core reset, active low
   * - ``bx_zero``
     - in
     - 1
     - ``clk_core``
     - southwest
     - BX-zero strobe, one core cycle in every orbit
   * - ``hclk``
     - in
     - 1
     - own
     - north
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB reset, active low, released synchronously
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - north
     - slave select
   * - ``ahb_haddr``
     - in
     - 15
     - ``hclk``
     - north
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - north
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - north
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - north
     - transfer size; only 2 (word) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - north
     - burst type, not used (every beat is a single access)
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - north
     - protection, not used
   * - ``ahb_hmastlock``
     - in
     - 1
     - ``hclk``
     - north
     - locked transfer, not used
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - north
     - previous transfer complete on the bus
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - write data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - north
     - 1 for ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - read data
   * - ``out0_data`` to ``out3_data``
     - out
     - 16
     - ``clk_core``
     - east
     - tower word
   * - ``out0_valid`` to ``out3_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - word valid
   * - ``out0_start`` to ``out3_start``
     - out
     - 1
     - ``clk_core``
     - east
     - first word of an event
   * - ``scan_en``
     - in
     - 1
     - all
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 20
     - per chain
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - per chain
     - south
     - scan chain outputs

AHB-Lite transfers
------------------

The slave accepts a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` (NONSEQ or SEQ) are 1. IDLE and BUSY get a zero-wait OKAY.
Every accepted transfer that needs the core is held in wait states
(``ahb_hreadyout`` low) until the bridge returns. The response is ERROR, in
the usual two cycles, when:

- ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0;
- the address is not in the map below;
- a write goes to a read-only register;
- a table is accessed while ``CTRL.HOLD`` is 0;
- the core is in reset, or enters reset while the access is in flight.

A wrong size or a misaligned address is answered by the host side at once,
with no wait states. The other cases are decided in the core and answered
after the bridge returns, and while the core is in reset every register,
``ID`` included, gets ERROR. ``ahb_hrdata`` is 0 except in the cycle that
completes an OKAY read, and ``ahb_hresp`` is 1 only in the two ERROR
cycles. Every write to an ``OFFSETN`` register resynchronizes, even with the
value it already holds. A write to ``CTRL`` that leaves ``HOLD`` unchanged
does not, and from release 1.1 neither does a write to ``TOWER_MASK``.

The slave accepts a transfer in the first ``hclk`` cycle after ``hresetn``
rises. After ``hresetn`` falls during a bridge access, the next access waits
until the core has finished the old one.

Register map
------------

Byte addresses, 32-bit access only. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54505001 in release 1.0, 0x54505002 from release 1.1
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``HOLD``: links held off, tables on the bus
   * - 0x008
     - ``FINE_GRAIN``
     - RW
     - 0x000003FF
     - 9:0 ``THRESHOLD`` (electromagnetic energy), 18:16 ``CODE_LIMIT``
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 0 BX timing valid, 1 running, 7:4 lane in read state, 11:8 lane
       holding
   * - 0x010
     - ``BXZ_ERRORS``
     - RW1
     - 0
     - 15:0 misplaced ``bx_zero``, 31:16 missing ``bx_zero``; a write clears
       both
   * - 0x014
     - ``TOWER_MASK``, from release 1.1
     - RW
     - 0
     - 11:0 tower mask: bit ``4*ring + phi`` masks the tower of eta ring
       ``ring`` (0 to 2) in phi column ``phi`` (0 to 3)
   * - 0x020 + 4N
     - ``OFFSETN``
     - RW
     - 0
     - 11:0 release BX count of lane N
   * - 0x030 + 4N
     - ``ARRIVALN``
     - RO
     - 0
     - 11:0 BX count at which lane N's BX-zero frame became readable, 31
       valid; recorded only while lane N holds, so it reads 0 when the lane
       was released before pair 1 of its BX-zero frame was present
   * - 0x040 + 16N
     - ``PARITY_ERRORSN``
     - RW1
     - 0
     - 15:0 parity errors of lane N; a write clears
   * - 0x044 + 16N
     - ``BXNUM_ERRORSN``
     - RW1
     - 0
     - 15:0 BX-number errors of lane N; a write clears
   * - 0x048 + 16N
     - ``ALIGN_ERRORSN``
     - RW1
     - 0
     - 15:0 alignment errors of lane N; a write clears
   * - 0x4000 + 0x800T + 4A
     - table ``T``, word ``A``
     - RW while ``HOLD``
     - none
     - 29:0 calibrated energies of rings 0 to 2, 31:30 stored only

RW1: any write clears the whole register, whatever its data.

Counters saturate at 0xFFFF. ``ARRIVALN`` is cleared, with its valid bit,
when lane N enters seek. Entering seek drops what lane N's buffer holds, so
after a resynchronization ``ARRIVALN`` gives the first BX-zero frame that
became readable after it, however full the buffer was.

From release 1.1, a masked tower leaves with bits 14:0 of its word at 0
(energy, code, fine-grain flag and saturation) and with bit 15, the link
error, as computed. ``TOWER_MASK`` clears with ``rst_core_n``, like every
register in the map. In release 1.0 the address 0x014 is not in the map and
an access to it gets ERROR, so you can tell the releases apart by this
address as well as by ``ID``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - counter increment and a write that clears it, same core cycle
     - the clear wins and the increment is lost
   * - a write to ``OFFSETN`` or a change of ``CTRL.HOLD`` while running
     - resynchronization: every reader to seek, every valid dropped, and the
       block restarts empty
   * - a table access and a calibration read
     - cannot meet: tables are on the bus only while ``HOLD`` is 1, and
       calibration reads only while it is 0
   * - arrival status recorded and read in the same cycle
     - the read returns the old value
   * - ``rst_core_n`` during a bridge access
     - ERROR response once the host side sees the core reset, from the second
       ``hclk`` edge after ``rst_core_n`` falls, and the access may or may
       not have taken effect; an access that completes before that edge
       gets the core's result
   * - ``hresetn`` during a bridge access
     - the access is done exactly once or not at all, with the values that
       were held; the next access waits for it
   * - ``rst_rxN_n`` while running
     - lane N's reader is cleared on the third or fourth core edge after the
       fall and returns to seek, and its towers are flagged from the event
       whose slot cycle 1 ends at or after that edge until it is released
       and aligned again; the other lanes go on, also through a
       resynchronization while lane N is held in reset
   * - a write to ``TOWER_MASK`` while events flow, from release 1.1
     - every event is masked whole with the old value or whole with the new
       one, and the flow goes on without a resynchronization (the rule
       below)
   * - a write to ``FINE_GRAIN`` while events flow
     - takes effect at edge W for every ring add after it, without a
       resynchronization, so one event can carry the old value in its
       earlier rings and the new value in its later ones

The edge rule for ``TOWER_MASK`` follows from the specification (Pipeline
and ring phase, Tower mask, Register bridge). A write takes effect at the
``clk_core`` edge that ends the bridge's register access, the same edge at
which the bridge raises its acknowledge. Call it edge W. An event uses the
value that ``TOWER_MASK`` holds in the cycle of its ring 0 add (``c3``), and
its ``outN_start`` rises six core cycles after that cycle begins (``c9``).
Counting edge W as 0, the rule is therefore:

- an event whose ``outN_start`` rises at edge 6 after W or later is masked
  whole with the new value;
- an event whose ``outN_start`` rose at edge 5 after W or earlier is masked
  whole with the old value.

Events start three core cycles apart, so the first event with the new value
has its ``outN_start`` at edge 6, 7 or 8 after W.

On the bus, the acknowledge reaches the host side through two ``hclk``
synchronizer stages, and the OKAY response completes at least three
``hclk`` cycles (60 ns, more than seven core cycles) after edge W. Every
event whose first word is at the pins after the write has completed
therefore carries the new value, and every event whose first word was at the
pins before the write's address phase carries the old one. An event that
starts between the two carries one value or the other, whole.
