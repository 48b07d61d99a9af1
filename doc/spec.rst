Wairoa-TPP tower builder specification
======================================

The tower builder ``tpp`` receives four lanes of trigger primitives on their
own recovered clocks, aligns them to the bunch crossing (BX), calibrates every
primitive through a lookup table, adds electromagnetic and hadronic energy
into twelve towers (3 eta rings by 4 phi columns) and sends each event out on
one of four streams. It is built flat in IHP SG13G2 with a core clock of
120.24 MHz, three core cycles per BX.

This document is the plan and the specification. The ports and registers are
listed in full in the interface document, and the review findings with their
tests are in the design review table.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic
   * - ``clk_core``
     - 8.3167 ns (3 x BX)
     - chip clock, southwest corner pin
     - readers, deskew, calibration, adders, transpose, streams, registers,
       core side of the bridge
   * - ``rx_clk0`` to ``rx_clk3``
     - 6.23753 ns
     - lane deserializers, west edge
     - lane receiver and elastic-buffer write side and storage of that lane
   * - ``hclk``
     - 20.0 ns
     - fabric, north edge
     - AHB-Lite slave and host side of the bridge

All six clocks are asynchronous to each other. The only crossings are the
eight Gray pointer buses, the four elastic-buffer read-data paths, the bridge
request, acknowledge and held data, and the resets. In the ``shift`` mode
every clock runs at 40 ns with ``test_mode`` and ``scan_en`` at 1.

Frame format
------------

A lane carries four 16-bit words per BX. The word with ``laneN_comma`` set is
word 0 of a frame. The frame is 64 bits, with word 0 at bits 63:48, word 1 at
47:32, word 2 at 31:16 and word 3 at 15:0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - BX-zero marker, set only in the frame of BX 0
   * - 62:56
     - BX number, the low 7 bits of the frame's BX number (0 to 3563)
   * - 55:47, 46:38
     - primitives 0 and 1 (eta ring 0, halves 0 and 1)
   * - 37:29, 28:20
     - primitives 2 and 3 (eta ring 1)
   * - 19:11, 10:2
     - primitives 4 and 5 (eta ring 2)
   * - 1
     - even parity over bits 63:32 (words 0 and 1)
   * - 0
     - even parity over bits 31:2

Primitive ``2*eta + half`` is the 9-bit raw energy of eta ring ``eta`` in phi
column ``2*(lane mod 2) + half``. Lanes 0 and 1 carry electromagnetic energy,
lanes 2 and 3 hadronic energy. A parity error is a frame in which either
parity bit does not make its group even.

Lane receiver
-------------

The receiver registers ``laneN_data`` and ``laneN_comma`` on every
``rx_clkN`` edge. A word with the comma flag starts a frame at word 0. Words
0 and 1 form pair 0 and words 2 and 3 form pair 1. A comma that arrives
before word 3 ends the frame early: the pairs already written stay in the
buffer and a new frame starts. A word after word 3 without a comma is
discarded, and so is every word until the next comma.

The receiver checks the BX number of every complete frame. The frame after a
frame with BX number ``n`` must carry ``(n + 1) mod 128``, except that a frame
with the BX-zero marker must carry 0 and is always accepted as the new
reference. A marker with a non-zero number, or a number that does not follow,
is a BX-number error. The check is made at word 0, and only when the word
before it was word 3 of a frame. The frame after a reset, after discarded
words or after a truncated frame is therefore not checked. Every word 0 sets
the reference, and the result travels in that frame's pair 1 entry, so a
frame cut short before word 3 reports no BX-number error of its own.

Elastic buffer
--------------

The buffer depth ``EB_DEPTH`` counts 16-bit words and is a multiple of 8 from
48 to 80. An entry holds one word pair, so the buffer has ``E = EB_DEPTH/2``
entries. Each entry is 35 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Pair 0 entry
     - Pair 1 entry
   * - 34
     - start-of-frame flag, 1
     - start-of-frame flag, 0
   * - 33
     - 0
     - parity error of the frame
   * - 32
     - 0
     - BX-number error of the frame
   * - 31:0
     - words 0 and 1
     - words 2 and 3

Pair 0 is written on the ``rx_clkN`` edge after word 1 has been registered,
and pair 1 on the edge after word 3 has been registered, once parity and BX
number are known. The storage is in the lane domain, and each entry is
written through its own clock gate. The storage is not reset.

The write and read pointers count entries modulo ``EB_DEPTH`` (twice the
number of entries), so that a full buffer differs from an empty one. Each
pointer crosses to the other domain in a cyclic Gray code through a
two-stage synchronizer. With ``k = ceil(log2(EB_DEPTH))`` bits, count ``c``
is coded as the reflected Gray code of ``c + 2^(k-1) - EB_DEPTH/2``. The
first and last codes of that range are mirror images in the reflected code,
so they differ only in the top bit, and every step, the wrap included,
changes exactly one bit. Each pointer register holds that code XORed with the
code of count 0, so that every pointer register and synchronizer resets to
zero. A constant XOR keeps the one-bit steps, and at depth 64 the code is
unchanged.

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - Entries
     - Pointer bits
     - Code offset
     - Deskew window (BX)
   * - 48
     - 24
     - 6
     - 8
     - 8
   * - 56
     - 28
     - 6
     - 4
     - 10
   * - 64
     - 32
     - 6
     - 0
     - 12
   * - 72
     - 36
     - 7
     - 28
     - 14
   * - 80
     - 40
     - 7
     - 24
     - 16

This design is built with ``EB_DEPTH`` = 80: 40 entries, 7-bit pointers, a
code offset of 24 and a deskew window of 16 BX. The requirements plan 64
words and accept 48 to 80. Of the legal depths, 80 gives the netlist nearest
the planned 31,000 placed cells (synthesis run record, Choice).

The writer compares its pointer with the synchronized read pointer. When the
buffer is full, the pair is not written and is lost. The full flag is
registered, which is enough because writes come at least two lane cycles
apart, and an assertion checks that spacing. The read mux and the
reader's frame register are in the core domain. Every read-data bit has a
maximum delay of 6.0 ns from its storage flop to the frame register, and
every Gray bit 3.0 ns to its first synchronizer stage, so data is settled
before the synchronized pointer shows it.

BX timing
---------

The deskew unit keeps the core BX count (0 to 3563) and the slot cycle (0 to
2). The core cycle that follows the clock edge at which ``bx_zero`` is
sampled high is slot cycle 0 of BX count 0. The count, slot and valid
registers sample ``bx_zero`` directly, with no input register of its own. After a core reset the BX timing is invalid until the first
``bx_zero``, which sets the count and makes the timing valid without an
error. Afterwards ``bx_zero`` is expected exactly in the cycle in which the
count wraps from 3563 to 0 (slot cycle 2 of BX count 3563).

- A ``bx_zero`` in any other cycle is misplaced. It counts a misplaced
  error, sets the count to BX 0, slot cycle 0, and resynchronizes (see
  below).
- A wrap without ``bx_zero`` counts a missing error. The count wraps by
  itself and the timing stays valid.

Resynchronization
-----------------

A misplaced ``bx_zero``, a write to any ``OFFSET`` register and a change of
``CTRL.HOLD`` each resynchronize the block. In the core cycle after the
event is registered, every lane reader returns to seek, the running flag is
cleared, and every valid bit in the calibration and adder pipeline, the
transpose buffer and the four streams is cleared. From the second core cycle
after ``bx_zero`` is high at the pin (or after the register write completes),
every ``outN_valid`` and ``outN_start`` is 0 and ``outN_data`` is 0. Events
in flight are cancelled, not completed. The block restarts empty: the next
valid event is the first one read after the lanes are released again.

Lane reader and deskew
----------------------

Each reader owns its read pointer and computes the occupancy from the
synchronized write pointer. It has three states.

Seek
   A reader that enters seek, for any reason, drops every entry that the
   synchronized write pointer shows: its read pointer moves to the write
   pointer in that cycle. The copy of the read pointer that crosses to the
   write side follows one entry per core cycle, so that its Gray code still
   changes one bit at a time, and the write side sees the dropped entries
   freed over the next cycles. The seek therefore looks at each entry as it
   becomes readable, whatever the buffer held, and takes the first BX-zero
   frame that becomes readable after it was entered. A frame that was
   readable before is dropped with the rest. A full buffer frees its first
   entry to the write side only about one BX after the drop, so the lane can
   lose the frame of that BX.

   The reader then discards one entry per core cycle while the occupancy is at
   least 1, until the entry at the read pointer is a pair 0 entry whose bit
   31 (the BX-zero marker) is set. It then holds. While the BX timing is
   invalid (after a core reset, before the first ``bx_zero``) the reader
   only discards, so no arrival is recorded on a count that has not been
   set. The reader looks at an
   entry one cycle after fetching it and fetches the next one at the same
   time, so it still discards one entry a cycle. The arrival status and
   its valid bit are cleared in every seek cycle except the one in which the
   BX-zero entry is found, and that cycle already counts as holding, for the arrival and for
   the release.

Hold
   The read pointer stays on that entry. The first core cycle in which the
   occupancy is at least 2 (both pairs present) records the current BX
   count as the lane's arrival status, and sets the arrival valid bit. With
   the write pointer's synchronizer and its decode register, the recorded
   count is that of the cycle after the second core edge that follows the
   lane edge writing pair 1, or of the cycle after that, depending on the
   sampling phase. While
   the BX timing is valid, the reader is released in slot cycle 0 of the BX
   count that equals its ``OFFSET`` register, so it enters the read state at
   the end of slot cycle 2 of BX count ``OFFSET - 1``. An ``OFFSET`` above
   3563 never releases. If the occupancy reaches ``E - 1`` while holding,
   the reader counts an alignment error and returns to seek. The overflow is
   acted on one cycle after the occupancy reaches ``E - 1`` and is not
   counted in a cycle that resynchronizes. A reader that leaves the hold
   drops its BX-zero entry with the rest of the buffer, as it enters seek.

   While ``CTRL.HOLD`` is 1 the readers seek, hold and record their arrival
   status as usual, but are never released. A holding reader then neither
   counts the overflow nor returns to seek, so its arrival status stays
   valid, and its buffer fills. The resynchronization that ends the hold
   drops what the buffer holds, so the arrival and the release of the next
   BX-zero frame come as for an empty buffer.

Read
   In slot cycle 0 the reader reads the entry at its pointer into the high
   half of its frame register, and in slot cycle 1 the next entry into the
   low half. It checks, in this order of priority: an occupancy of 0 when an
   entry is due (underflow); a start-of-frame flag that is 0 in slot cycle 0
   or 1 in slot cycle 1; and the BX-zero marker and BX number of pair 0
   against the expected event number ``x`` (slots since the release, modulo
   3564), which must give a marker exactly when ``x = 0`` and a BX number of
   ``x mod 128``. Any of these counts one alignment error, flags the towers
   that the lane feeds in this event, and returns the reader to seek after
   the slot. A pair 0 entry that is missing in slot cycle 0 is such an
   underflow. A pair 1 entry with its parity or BX-number bit set counts that
   error and flags the towers, and the reader stays in step. Parity and
   BX-number errors are counted whenever such an entry is read in slot cycle
   1, even in a slot that fails alignment. The error pulses are registered at
   the end of slot cycle 2.

Software sets the four ``OFFSET`` registers to the same value, the latest
arrival status plus 1, modulo 3564. The arrivals lie within the deskew
window, so where they straddle the orbit wrap (3562 and 2, for example) the
latest is the one just after the wrap (2), and the offset is 3. Every lane's BX-zero frame is then read in the same
slot, and the lanes stay in step. The deskew window is ``EB_DEPTH/4 - 4`` BX:
the latest lane may arrive that many BX after the earliest without an
overflow.

Event numbering and the running flag
------------------------------------

The event read in the slot of BX count ``n`` has the event BX number
``b = (n - OFFSET0) mod 3564``, which is the BX number that the lanes carry.
Its stream is ``b mod 4``, and the transpose schedule below counts from
``b``, so that every chip sends the same crossing on the same stream,
whatever its fiber delay.

The running flag is set in the slot in which every reader is in the read
state or held in its lane reset, and at least one reader is in the read
state. It is cleared by a core reset or a resynchronization. The deskew unit
sees each reader's reset through the same two core stages as the reader, so
a reader counts as held in its lane reset from the second core edge after
``rst_rxN_n`` falls (the third, where its clear comes at the fourth) to the
fourth after it rises. The reader itself is cleared one edge later (Resets).
A lane held in reset therefore does not stop the events of the others. An
event is valid when the flag is set at the latest by the edge that ends slot
cycle 0 of the slot that reads it, so the releasing slot is included. A lane that did not read a good frame for a valid event (seek,
hold, or any error above) flags the towers that it feeds: bit 15 is set and
the energy, code, fine-grain and saturation bits of those towers are not
specified.

Pipeline and ring phase
-----------------------

Cycle ``c0`` is slot cycle 0 of the BX count ``n`` in which an event is
read. Each stage handles the eta ring given in the table.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``c0``
     - pair 0 into the frame register (high half)
   * - ``c1``
     - pair 1 into the frame register (low half); calibration address of
       ring 0 (primitives 0 and 1) at the SRAM pins
   * - ``c1 + e``
     - calibration address of ring ``e`` (ring ``(slot cycle - 1) mod 3``)
   * - ``c2 + e``
     - SRAM read data of ring ``e`` into its register at the SRAM pins
   * - ``c3 + e``
     - field select of ring ``e``, add, saturation, code and fine-grain flag
       into the tower register
   * - ``c4 + e``
     - transpose write of ring ``e`` (four towers, 64 bits)
   * - ``c6``, ``c10``, ``c14``
     - transpose read of rings 0, 1 and 2 for the event's stream
   * - ``c7``, ``c11``, ``c15``
     - read data into the stream's holding register
   * - ``c8`` to ``c19``
     - one tower a cycle into the output register (ring 0 phi 0 to 3,
       ring 1, ring 2)
   * - ``c9`` to ``c20``
     - the twelve tower words at the pins of ``out(b mod 4)``

The first word of the event of BX number ``b`` is therefore at the pins in
slot cycle 0 of BX count ``b + OFFSET0 + 3``, with ``outN_start`` set, and
``outN_valid`` is set for all twelve words. The latency is fixed to the BX
counter.

Calibration
-----------

Table ``t = 2*lane + half`` serves lane ``lane``, half ``half``. Tables 0 to 3
are electromagnetic and 4 to 7 hadronic. Each is a 512 by 32 single-port SRAM
(``cal_ram`` around ``RM_IHPSG13_1P_512x32_c2_bm_bist``) addressed by the raw
energy. Its word holds the calibrated 10-bit energy for rings 0, 1 and 2 at
bits 9:0, 19:10 and 29:20. Bits 31:30 are stored and read back but not used.
The SRAM is read in every cycle while ``CTRL.HOLD`` is 0. While ``CTRL.HOLD``
is 1 the tables belong to the register bridge and are written and read over
AHB. A table access with ``CTRL.HOLD`` at 0 gets an ERROR response, so a
table access and a calibration read never meet. No reset clears the tables,
so their contents survive a core reset.

Tower adder
-----------

The adder for phi column ``k`` takes the electromagnetic energy ``E`` from
table ``k`` and the hadronic energy ``H`` from table ``4 + k``, both for the
ring of its cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - energy, ``min(E + H, 1023)``
   * - 12:10
     - hadronic-fraction code
   * - 13
     - fine-grain flag
   * - 14
     - saturation, set when ``E + H >= 1023``
   * - 15
     - link error, set when either lane that feeds the tower flagged it

The code is the number of thresholds ``k = 1..7`` for which
``(8 - k) * H >= k * E``, and 0 when ``E + H = 0``. The fine-grain flag is
set when ``E >= FINE_GRAIN.THRESHOLD`` and the code is at most
``FINE_GRAIN.CODE_LIMIT``. The add, the saturation and the code complete in
one core cycle.

Tower mask
~~~~~~~~~~

From release 1.1 (ECO 1), you can mask single towers through the
``TOWER_MASK`` register. Bit ``4*ring + phi`` masks the tower of eta ring
``ring`` (0 to 2) in phi column ``phi`` (0 to 3). A masked tower leaves with
bits 14:0 at 0 (energy, code, fine-grain flag and saturation) and with bit 15
as computed, so a masked tower still reports its link.

The mask is taken once for each event. The value in force is the one that
``TOWER_MASK`` holds in cycle ``c3``, in which the event's ring 0 towers are
added. In that cycle each adder registers the ring 0 bit of its column and
keeps the bits of rings 1 and 2, which it applies to the adds of ``c4`` and
``c5``. An event is therefore masked whole or not at all, even when a write
lands between its rings. A write to ``TOWER_MASK`` does not resynchronize.
The interface document gives the outcome of a write while events flow.

The mask acts behind the tower register. The registered mask bit clears bits
14:0 through an AND gate on the path from the tower register to the
``A_DIN`` pins of the transpose SRAMs, so the add, the saturation and the code
keep their whole cycle. No register stage is added to the tower words, and
the pipeline table, the throughput and the latency stay those of release
1.0. In the release 1.0 sign-off run these paths had +6.67 ns of setup slack
at the slow corner and the block's least hold slack, +0.052 ns at the fast
corner (``u_adder3.tower[9]`` to ``A_DIN[57]`` of bank 1). The gate lies on
bits 14:0 only. Bit 15 passes ungated, and its paths had +0.071 ns of hold
slack at the fast corner in the same run.

Transpose buffer
----------------

The schedule counts time ``t = 3b + e`` from the event BX number, so the
ring-``e`` word of event ``b`` is written at ``t = 3b + e`` and read for
stream ``b mod 4`` at ``t + D + 3e`` with ``D = 2``, that is at ``3b + 2``,
``3b + 6`` and ``3b + 10``. The read of any time ``t`` follows from
``t mod 12``:

.. list-table::
   :header-rows: 1

   * - ``t mod 12``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - stream, ring read
     - 2, 1
     - 1, 2
     - 0, 0
     - 3, 1
     - 2, 2
     - 1, 0
     - 0, 1
     - 3, 2
     - 2, 0
     - 1, 1
     - 0, 2
     - 3, 0

The write bank is ``P(t mod 6)`` with ``P = 0, 1, 1, 1, 0, 0`` and the read
bank is the other one. A word is stored at address ``3*(b mod 4) + e`` of its
write bank. Its read comes before the word of event ``b + 4`` overwrites it
(``3b + 10 < 3b + 12``).

Enumeration over the full period of 12 cycles: for every ``b mod 4`` and
``e``, the read bank at ``3b + 2 + 4e`` equals the write bank at ``3b + e``,
which reduces to ``P0 != P1``, ``P0 != P2``, ``P2 != P4``, ``P3 != P4``,
``P3 != P5`` and ``P1 != P5``, all true for the pattern above; and every
``t mod 12`` has exactly one read. Because 3564 is a multiple of 4 and 12 is
a multiple of 6, the orbit wrap keeps the pattern and the slot rule. A
resynchronization clears every valid bit before the schedule jumps, so no
word written under the old phase is read under the new one. An assertion in
the transpose unit checks in every cycle that the write bank and the read
bank differ and that a valid read finds the word that was written for it.

Output streams
--------------

Each stream has a 64-bit holding register and an output register of 18 bits.
While it sends a valid event, ``outN_valid`` is 1 for the twelve words, and
``outN_start`` is 1 with the first. Otherwise all three are 0.

Latency budget
--------------

The latency runs from word 0 of the latest lane's BX-zero frame at the pins
to the first output word of that event.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles, worst case
   * - Words 0 to 3 registered and pair 1 written (5 lane cycles)
     - 3.8
   * - Write pointer through the two-stage synchronizer, with sampling phase
     - 3
   * - Wait for the release slot, with one cycle of drift margin
     - 3
   * - ``c0`` to the first word at the pins (``c9``)
     - 9
   * - Total
     - 18.8, against 21

After alignment a lane may arrive up to one core cycle (8.3 ns) later than
when its arrival was recorded, and earlier within the deskew window. A lane
that drifts later than that counts alignment errors and stays flagged until
you repeat the programming sequence.

Registers
---------

All registers live in the core domain and are reached through the bridge.
The map, access rules and reset values are given in the interface document.
A control register ``CTRL`` holds ``HOLD`` (reset 1), ``FINE_GRAIN`` holds the
threshold and code limit, ``OFFSET0`` to ``OFFSET3`` the release counts,
``ARRIVAL0`` to ``ARRIVAL3`` the arrival status, ``STATUS`` the BX timing,
running and lane states, ``BXZ_ERRORS`` the misplaced and missing ``bx_zero``
counts, and each lane has 16-bit saturating counters of parity,
BX-number and alignment errors.

From release 1.1, ``TOWER_MASK`` holds the twelve tower mask bits (Tower
adder), and ``ID`` reads 0x54505002 instead of the 0x54505001 of release 1.0,
so that software can tell the two releases apart.

Register bridge
---------------

The host side holds the word address, write data and direction in registers
that no reset clears, raises a request and waits. The core side synchronizes
the request, does the access (register in one cycle, table read in three:
the SRAM cycle, the data register at the SRAM pins and the bridge's hold
register), holds the read data and an error bit, and raises the
acknowledge. The host side synchronizes the acknowledge, completes the AHB
transfer, and lowers the request; the core lowers the acknowledge when it
sees the request low. A new request is raised only when the synchronized
acknowledge is low. A register access takes about 6 wait states and a table
read about 7, one more or less with the clock phase.

After ``hresetn`` rises the host side raises no request for 7 ``hclk``
cycles and then waits for the acknowledge to be low. A request that the core
saw before the host reset shows its acknowledge within about 100 ns, so the
held values cannot change while the core may still be capturing them. This
guard rests on that timing argument. The bench shows the outcome (the access
done once with the held values, or not at all) but cannot show the mixed
capture that the guard prevents.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_core_n``
     - all core logic but the bridge's held result, the write side of all
       four lanes, and the host side's view of the core (accesses that need
       the core get ERROR)
     - 100 ns
   * - ``rst_rxN_n``
     - lane ``N``'s receiver, write pointer and lane-side synchronizers at
       once, and lane ``N``'s reader, except its pair 1 register, on a core
       edge (below)
     - 40 ns
   * - ``hresetn``
     - the AHB slave and the host side of the bridge, except the held
       address, write data and direction
     - one ``hclk`` cycle

A frame that starts in the first lane cycle after ``rst_rxN_n`` rises can
be lost while the lane's reset synchronizer releases, so the lane is aligned
on a later frame. An AHB access in the first three ``hclk`` cycles after
``rst_core_n`` rises gets OKAY or ERROR, depending on when the host side
sees the core leave its reset; a write answered OKAY has taken effect, and
one answered ERROR has not.

The core reset and the lane resets are asserted asynchronously and released
through a two-stage synchronizer in every domain that they clear. Lane
``N``'s reader is the exception. Core logic that the lane reset does not
clear reads the reader's outputs (the calibration addresses, the towers'
link flag, the running flag, ``STATUS``, the error counters and
``ARRIVALN``), so the reader takes its lane reset through two more core
stages and is cleared on a core edge. That is the third core edge after
``rst_rxN_n`` falls, or the fourth where the fall reaches the reader's reset
synchronizer after the first edge (that path is bounded at 6.0 ns, not to
the clock) or the first stage of the copy takes it late. The read side of the elastic buffer (the write pointer's
synchronizer and its decode register) is cleared by the core reset alone and
follows the write pointer through a lane reset while the reader is held
clear. The write pointer jumps to 0 when the lane reset falls. Through the
synchronizer and the decode register, the reader could act on that jump one
edge after its own clear at the earliest, when both falls are taken at the
same core edge. The minimum length of 40 ns lets the reader clear before the
lane's write side is released.

A lane reset sends that lane's reader to seek without counting an alignment
error. An event is flagged when the reader is cleared at or before the edge
that ends its slot cycle 1, and it is otherwise judged on what the reader
read. The event in whose slot ``rst_rxN_n`` falls is therefore judged as
usual. The next event is flagged, except that it can be judged on its frame
when the fall is in slot cycle 2 and the clear comes at the fourth edge.
Every later event is flagged until the lane is aligned again. The parity,
BX-number and alignment counts of a slot are lost when the reader is cleared
at or before the edge that ends its slot cycle 2, because the pulses are
registered at that edge and counted one edge later. The reader's pair 1 register clears
with the core reset only, because ring 2 of an event is still looked up from
it in slot cycle 0 of the next event, after that event's flag has left the
reader.

``hresetn`` is
released synchronously by the fabric and is used directly. A synchronized
reset is asserted at once, at any phase of the clock, so logic never reads
one as data: it goes to reset pins, and to the enables of clock gates that it
opens during the reset, whose registers it clears or which are loaded again
before they are read. Where logic reads a reset as a level, it reads a copy
taken through two more stages, which falls and rises on clock edges like any
other register. The lane readers and the deskew unit read the reader resets
so (Event numbering and the running flag), and the bridge's host side reads
the core reset so:
two ``hclk`` stages, cleared by ``hresetn``, take the core domain's
synchronized reset. The host side thus sees the core in reset from the
second ``hclk`` edge after ``rst_core_n`` falls until the second after the
core domain releases it. While it does, every access that needs the core
gets an ERROR response, and a bridge request in flight ends with ERROR and
its request is lowered by the third ``hclk`` edge after ``rst_core_n``
falls, within the minimum length of the core reset, so that the core never
sees a stale request after its reset. The core reset does not clear the
bridge's held read data and error bit, so an access that the host side
completes before it sees the core reset gets the core's result. A host reset during a bridge access
lowers the request. The core finishes an access that it has already seen
with the held values, which no host reset clears, and the host side holds
every new access in wait states until the acknowledge has returned to 0. In
``test_mode`` the reset synchronizers are bypassed so that the reset pins
drive the flops directly. The two copies that logic reads stay scan flops.

Scan
----

Scan flops are swapped in after the floorplan and stitched by location after
the first global placement. There are 20 chains, each in one clock domain:
chains 0 to 11 in the lane domains (three for each lane, chain ``3N`` to
``3N + 2`` for lane ``N``), chains 12 to 18 in the core domain and chain 19 in
the host domain. ``scan_in[19:0]`` and ``scan_out[19:0]`` are declared in the
RTL, where the outputs are 0. No chain ends on the first stage of a
synchronizer. The elastic-buffer clock gates pass the clock while
``scan_en`` is 1.

Floorplan
---------

The die is a rectangle of 1.6:1, wide from west to east, the direction in
which the data flows. Its size follows from the starting utilization of 53%,
which is the cell area of the netlist as it enters placement, with its scan
flops in place, plus the SRAM area, over the core area. Clock trees, timing
repair and hold buffers are added after that point and are carried on top of
it. The floorplan script sizes the die before the scan swap, so it counts
every flop at the area of its scan twin, and every tie cell once for each pin
that it ties, because the floorplan gives each tied pin a tie cell of its own.
The core lies 10.08 um (21 sites) inside the die on the west and east and
11.34 um (3 rows) on the south and north, and is snapped to whole sites and
rows.

Outline
~~~~~~~

The plan's first estimate counted about 7,000 scan flops at 63.50 um2
(``sg13g2_sdfrbpq_1``, 16.80 x 3.78 um) and 24,000 other cells at an assumed
mean of 11.0 um2. The SRAMs are eight ``RM_IHPSG13_1P_512x32_c2_bm_bist``
(416.64 x 191.34 um) and two ``RM_IHPSG13_1P_64x64_c2_bm_bist``
(784.48 x 64.36 um), 738,737 um2 in all. The netlist at ``EB_DEPTH`` = 80
replaces that estimate. The figures in the second column are those of the
placement run ``place-80-pins`` (the runs table), on the RTL as of the
reader's seek change.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - Netlist entering placement
   * - synthesized cells
     - 31,000
     - 22,586
   * - flops
     - 7,000
     - 7,883
   * - cells entering placement, tie cells included
     -
     - 30,738
   * - cell area with scan flops and tie cells (um2)
     - 708,528
     - 698,219
   * - cells and SRAMs (um2)
     - 1,447,265
     - 1,436,956
   * - core (um)
     - 2098 x 1300
     - 2090.88 x 1296.54 (343 rows)
   * - die (um)
     - 2118 x 1323
     - 2111.04 x 1319.22
   * - starting utilization
     - 53.0%
     - 53.01%

The tie cells matter. The storage flops of the elastic buffers have no reset,
and every flop of the kit has a reset pin, so about 5,600 reset pins are tied
high, each by its own cell. Counted as written, they started the first
placement, at a depth of 64, at 54.8% instead of 53%.

The outline was fixed from the figures above at RTL freeze. The layout
settings give the die (0, 0) to (2111.04, 1319.22) um and the core (10.08,
11.34) to (2100.96, 1307.88) um as numbers, so that a resynthesis, a tool
version or an ECO cannot move the outline, the pins or the hand-off LEF. The
floorplan stage counts the netlist as above, prints the starting utilization
that it gives inside that outline, and stops when it leaves 52% to 54%, one
point either side of the target.
The floorplan check holds the settings and the placed design to the same
numbers. The die is 2,784,926 um2.

Regions
~~~~~~~

Coordinates are in um from the southwest corner of the core.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - x
     - y
   * - Lane band
     - receivers, elastic buffers, read muxes and readers, lane ``N`` in
       quarter ``N`` of the height, lane 0 southmost
     - 0 to 658
     - 0 to 1297
   * - Calibration column 1
     - tables 0 and 4 (pair 0) in the south row, tables 2 and 6 (pair 2) in
       the north row, adders 0 and 2
     - 757.92 to 1174.56
     - 0 to 1296.54
   * - Calibration column 2
     - tables 1 and 5 (pair 1), tables 3 and 7 (pair 3), adders 1 and 3
     - 1274.88 to 1691.52
     - 0 to 1296.54
   * - East band
     - transpose banks, transpose control, holding and output registers
     - 1801.92 to 2090.88
     - 253.26 to 1037.74 for the banks

The lane band holds most of the cells. A lane owns the cells of its
receiver, elastic buffer, reader and reset synchronizers, found by their
names, and every unnamed cell that only these reach, which takes in the read
mux. At a depth of 80 the four lanes own 511,868 um2, and the band is as wide
as they need at a density of 0.6: ``511,868 / (0.6 x 1296.54) = 658`` um. The
first estimate of 500 um would fill the band to 79%, and the placement
``place-80-band500`` left 15% of the die over its routing capacity. The rest
of the width is shared equally between three gaps of about 100 um: west of
column 1, between the columns, and between column 2 and the east band. They
carry the frame buses into the columns and the tower words to the east, and
hold the regional clock taps.

Each lane is fenced into its quarter of the band for the first global
placement only. The fences set the lanes in order, with each lane near its
pins and its own clock tree. Kept to the end, they held the read muxes and
the logic that meets the readers apart from their neighbours, doubled the
wire length and left a quarter of the die over capacity. Released, every
lane stays in its quarter and the wires are as short as in a placement
without fences (lane band run record). The control unit (``bx_zero``
register, BX counter, deskew), the host side and the registers are not
fenced. The placer puts the deskew near the middle of the core (about 1130,
590 um), between the readers and the columns that its slot count and release
signals reach, and the AHB slave in the north third. ``bx_zero`` then has a
wire of about 1.7 mm from its pin, within its 4.77 ns budget.

Each adder sits in a channel between its electromagnetic SRAM, flipped so
that its pins face up, and its hadronic SRAM, whose pins face down. The two
read buses that meet at the adder are then short. Adder ``k`` takes table
``k`` below its channel and table ``4 + k`` above it. Pairs 0 and 1 form the
south row, so that the electromagnetic tables of lane 0 lie in the south
quarter beside lane 0, and pairs 2 and 3 the north row, beside lane 3. A
column needs

``4 x 191.34 + 2 x (80 + c) + 40`` um

of height, in which 80 um is the two pin halos of a pair, ``c`` is the cell
channel between them and 40 um is the least gap between the plain edges of
the two pairs. A channel holds the 64 read-data flops at the SRAM pins, the
address and tower registers, the adder and its seven threshold comparators,
about 15,000 um2 (estimate). At 60% density over the 416.64 um length of the
channel, ``c = 15,000 / (0.6 x 416.64) = 60`` um, and the column needs
1085.36 um. The lower pair sits on the south edge of the core and the upper
pair under the north edge, so that every SRAM that touches an edge is flush
with it. The 211 um of height left over widen the band between the pairs to
251 um, where the placer puts the logic that meets both rows. Positions
below the top pair are snapped to whole rows, which makes the lower channel
57.52 um and the upper one 62.74 um.

.. list-table::
   :header-rows: 1

   * - Column 1 (column 2)
     - Orientation
     - y from
     - y to
   * - table 0 (table 1)
     - FS, pins up
     - 0
     - 191.34
   * - pin halo
     -
     - 191.34
     - 231.34
   * - adder 0 channel (adder 1)
     -
     - 231.34
     - 288.86
   * - pin halo
     -
     - 288.86
     - 328.86
   * - table 4 (table 5)
     - N, pins down
     - 328.86
     - 520.20
   * - band between the pairs
     -
     - 520.20
     - 771.12
   * - table 2 (table 3)
     - FS, pins up
     - 771.12
     - 962.46
   * - pin halo
     -
     - 962.46
     - 1002.46
   * - adder 2 channel (adder 3)
     -
     - 1002.46
     - 1065.20
   * - pin halo
     -
     - 1065.20
     - 1105.20
   * - table 6 (table 7)
     - N, pins down
     - 1105.20
     - 1296.54

The transpose banks are 784.48 um long, more than the east band is wide, so
they stand on end, side by side, with their pin edges facing a shared
channel (orientation W for the west bank, whose pins face east, and E for
the east bank, whose pins face west). The channel holds the transpose
control, the four holding registers and the output registers, about
34,000 um2 (estimate), which at 60% over 784.48 um needs 72 um, so it is
80 um wide. The east band is then ``2 x 64.36 + 2 x 40 + 80 = 288.72`` um
wide. The banks are centred on the core height. The write bus from the
adders and the output wires to the east pins cross them on Metal5, which the
SRAMs leave free, since their obstructions stop at Metal4.

Every SRAM has a halo of 40 um on its pin edge and 10 um on its other edges,
made as hard placement blockages and cut at the core edge. SRAMs sit flush
with the core edge where they touch it: tables 0 and 1 on the south edge,
tables 6 and 7 on the north edge and the east transpose bank on the east
edge.

Pins
~~~~

Pins are placed by script on their edges, in the order below. Buses run from
bit 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span and pitch
     - Order
     - Layer
   * - west, south to north
     - centred in each lane's quarter of the core height, lane 0 southmost,
       5.04 um
     - ``rst_rxN_n``, ``laneN_data[7:0]``, ``rx_clkN``,
       ``laneN_data[15:8]``, ``laneN_comma``
     - Metal3
   * - south, west to east
     - from 30 um east of the southwest corner, 10.08 um
     - ``clk_core``, ``rst_core_n``, ``bx_zero``, ``scan_en``,
       ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - Metal2
   * - north, west to east
     - spread evenly over the edge outside the SRAMs that touch it, 30 um
       clear of both corners
     - ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
       ``ahb_hmastlock``, ``ahb_hready``, ``ahb_hwdata``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - Metal2
   * - east, south to north
     - centred in each quarter of the east transpose bank's height, stream 0
       southmost, 5.04 um
     - ``outN_data[15:0]``, ``outN_valid``, ``outN_start``
     - Metal5

The lane clock sits in the middle of its group, where its tree starts. The
stream pins are on Metal5 because their wires cross the east transpose bank
on that layer. Signal routing uses Metal2 to TopMetal1, and TopMetal2 stays
empty.

Clock trees
-----------

Core tree
~~~~~~~~~

The ``clk_core`` pin is at the southwest corner, and its sinks cover the
whole core: the readers and read muxes in the lane band, the calibration
channels and SRAMs, the east band, the registers in the host band and the
control region. Their centre lies near the crossing of the gap between the
calibration columns and the gap between the pairs of a column, at about
(1125, 543), where cells can be placed. The tree has three parts.

- A trunk of ``sg13g2_buf_16`` from the pin to that centre, 1690 um, on
  Metal5 for the east-west runs and TopMetal1 for the north-south runs, with
  a non-default rule of double width and double spacing. Its repeaters stand
  in cell area, never over an SRAM.
- A balanced H-tree on the same layers and rule from the centre to four
  regional taps at (570, 217), (570, 869), (1681, 217) and (1681, 869),
  with 882 um of wire from the centre to each.
- Below each tap, a tree built by the clock tree tool with a skew bound of
  0.25 ns.

As built (``flow/cts.tcl``), the trunk repeaters are ``sg13g2_buf_16`` at
most 800 um apart, on the L-shaped path from the pin to the mean of the
core sinks that lands them closest to their ideal places, which here runs
north along the west edge and then east. The H-tree taps sit at the sinks'
mean distance from the centre, and each sink goes to the tap of its
quarter. Below the taps the tool's trees have a skew bound of 0.15 ns, a
maximum slew of 0.2 ns and clusters of at most 8, and an ``sg13g2_buf_4`` is
put ahead of any tap that is more than 0.08 ns early at the slow corner.
The SRAM clock pins are balanced with the flops and come out 0.03 ns to
0.1 ns early. The measured insertion and skew are in the README's table.

The limits are 3.0 ns of insertion and 0.6 ns of skew at the slow corner.
The SRAM clock pins may be balanced up to 0.3 ns early. That time goes to
the calibration read path, and it eases the SRAM input hold, which at the
slow corner is up to 0.89 ns for the calibration SRAMs and 1.03 ns for the
transpose banks. With the 0.25 ns bound below the taps the skew
stays within 0.6 ns.

The insertion estimate below takes cell delays from the slow Liberty (1.08 V,
125 C) at an input slew of 0.15 ns, and 0.19 fF and 0.245 ohm per um for a
double-width Metal5 wire. It is an estimate made by hand, not a run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell and load
     - Delay (ns)
   * - port buffer and first half of the trunk, 845 um
     - ``sg13g2_buf_16``, 0.18 pF
     - 0.21
   * - trunk repeater and second half, 845 um
     - ``sg13g2_buf_16``, 0.18 pF
     - 0.21
   * - H-tree root, two branches of 556 um
     - ``sg13g2_buf_16``, 0.25 pF
     - 0.23
   * - H-tree second level, two branches of 326 um
     - ``sg13g2_buf_16``, 0.16 pF
     - 0.20
   * - wire delay of the trunk and the H-tree
     -
     - 0.05
   * - regional tree, tap and three levels of at most eight loads each
     - ``sg13g2_buf_16`` and ``sg13g2_buf_8``, 0.03 to 0.12 pF
     - 0.80
   * - Total
     -
     - 1.70

This leaves 1.3 ns of the limit for detours, extra levels and the 5% derate,
which takes about 0.09 ns at this insertion.

Lane trees
~~~~~~~~~~

Each ``rx_clkN`` pin sits in the middle of its lane's pins, and its tree
stays inside that lane's quarter of the lane band, with at most 1.2 ns of
insertion and 0.5 ns of skew. The tree is kept shallow. The root buffer at
the pin drives the five drivers of the 40 entry clock gates directly, eight
gates each, and each gated clock reaches its 35 storage flops through five
buffers. The receiver, the write pointer and the synchronizers of the lane
domain, about 160 flops, are on a branch of their own, where two
``sg13g2_buf_2`` delay them to meet the gated storage flops. The Liberty fanout limit of 8 holds on clock
nets too, and every buffer in these trees stays within it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell and load
     - Delay (ns)
   * - root buffer at the pin, five gate drivers, the branch of the
       ungated flops and 600 um
     - ``sg13g2_buf_16``, 0.16 pF
     - 0.19
   * - gate driver, eight clock gates and 150 um
     - ``sg13g2_buf_8``, 0.07 pF
     - 0.19
   * - entry clock gate to its five buffers
     - ``sg13g2_slgcp_1``, 0.02 pF
     - 0.28
   * - buffer to seven storage flops
     - ``sg13g2_buf_8``, 0.03 pF
     - 0.19
   * - wire
     -
     - 0.02
   * - Total (estimate, slow corner)
     -
     - 0.87

As built (``flow/cts.tcl``), every entry clock gate is moved to the centre of
its storage flops before the tree is built, because placement leaves the gates
beside their enable logic, far from the flops that they clock. The gates are
then grouped by place into sets of eight, starting from the one farthest from
the pin, and each driver stands at the centre of its eight gates. Below each
gate the tool builds one buffer and five or six leaf buffers, one level more
than the estimate, because the single-strength gate drives one buffer and not
the leaves. A storage flop is thus five cells below the pin, the fewest that
the fanout limit allows. The
measured insertion of the four trees is 1.00 to 1.06 ns at the slow corner,
with 0.13 to 0.17 ns of skew, as the run record of the clock trees gives
under Entry clock gates of the lane trees.

Host tree
~~~~~~~~~

The ``hclk`` pin is in the middle of the AHB pins, and its tree is left to
the clock tree tool, which keeps it in the host band. It has no limit of its
own. Its insertion counts in the AHB port
budgets, which are taken from the mean clock arrival.

Power grid
----------

The block has one supply pair, VDD and VSS. Both the VDD! and the VDDARRAY!
pins of every SRAM join VDD, and VSS! joins VSS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Width (um)
     - Pitch for each net (um)
   * - Metal1
     - horizontal
     - rails on every row boundary
     - 0.44
     - 7.56
   * - Metal5
     - horizontal
     - straps over the calibration SRAMs only
     - 2.2
     - 22.68
   * - TopMetal1
     - vertical
     - straps over the full core height, the block's supply pins
     - 3.28
     - 45.6

The Metal1 rails join the TopMetal1 straps through via stacks wherever they
cross. Over each calibration SRAM, Metal5 straps cross its upright Metal4
supply pins and join them, and join the TopMetal1 straps above. TopMetal2 is
not used. It belongs to the chip grid, which lands on the TopMetal1 straps
wherever it crosses them.

The architecture also asks for Metal5 straps across the standard cells. On
this kit Metal5 runs east to west, like the Metal1 rails, so a strap over the
rows meets a rail only where the two overlap, and most rails would reach no
strap. The grid generator refuses such a grid, since it cannot join those
rails. The rails therefore join TopMetal1 directly, and Metal5 carries supply
only over the calibration SRAMs, where it crosses their pins.

The transpose banks stand on end, so their Metal4 supply pins run east to
west, parallel to Metal5, and no Metal5 strap can join them. The TopMetal1
straps of the core cross them instead and join their pins through stacks over
Metal5. A bank has a VDD! part near its pin edge, a VDDARRAY! part away from
it (18.9 um wide) and VSS! throughout, and every part must lie under a strap
of its net. The grid script therefore chooses the largest pitch, from 20
TopMetal1 tracks (45.6 um) down, and the offset on the tracks, at which every
part of both banks is covered. At the floorplan of ``place-80-pins`` that is
a pitch of 45.6 um at an offset of 4.56 um. At a pitch of 75.6 um the
VDDARRAY! part of the west bank stayed open. Both nets pass the grid's
connectivity check after every floorplan, and the flow stops when they do
not.

Static IR drop
~~~~~~~~~~~~~~

The drop may not exceed 3% of the supply on either rail. It is checked at the
typical corner (1.2 V, 25 C) with the power of the workload's traffic, which
the Power section gives: 72.2 mW, or 60.2 mA, for release 1.2, and 89.0 mW
(74 mA) for its baseline. The path estimates below were made before the
first layout, at a first estimate of 64 mW (54 mA), and scale with the
current.

The largest drops of the grid above, at 64 mW, are these.

.. list-table::
   :header-rows: 1

   * - Path
     - Case
     - Drop (mV)
   * - Metal1 rail between two TopMetal1 straps 45.6 um apart
     - 45 mW/mm2 in the lane band, fed from both ends
     - below 0.1
   * - via stack from Metal1 to TopMetal1
     - 13 uA through about 2 ohm
     - below 0.1
   * - Metal5 strap over a calibration SRAM
     - 0.4 mA for each strap, fed every 45.6 um
     - below 0.1
   * - TopMetal1 strap fed along its length by the chip grid
     -
     - below 0.1
   * - TopMetal1 strap fed at one end only, the bounding case
     - 1.6 mA in one strap over a calibration column, 0.0064 ohm/um
     - 6

The drop is therefore well under 1 mV when the chip grid feeds the pins along
their length and about 6 mV (0.5%) in the bounding case, against 36 mV (3%)
at 1.2 V or 32 mV at 1.08 V. These figures are estimates. An analysis of the
grid on the placed design of ``place-80-release``, at the typical corner with
an input activity of 0.2 and no workload (75 mW), fed at every TopMetal1
strap, gave a worst drop of 4.6 mV (0.39%) on VDD and 2.4 mV (0.20%) on VSS,
also an estimate. The 3% counts from the block's pins. In the chip the drop
of the chip grid down to those pins adds to the block's own, so the chip's
limit is shared between the two levels.

Sign-off computes the drop with the supplies ideal at the TopMetal1 pins. At
the 72.2 mW of the traffic it reads 0.69 mV (0.057%) on release 1.2, and
0.70 mV (0.058%) at the 89.0 mW of its baseline.

Power
-----

The chip carries 288 tower builders, and in service every BX carries an
event, so the block's power is judged in traffic. Sign-off computes it at the
typical corner from the workload run of the testbench on the final netlist,
with the extracted parasitics and without glitches. The figure counts from
95,000 to 190,000 ns of that run (core cycles 11,423 to 22,845), a window that
lies inside the traffic for every lane draw: the release falls by core cycle
11,213 and the 4,000 events run to cycle 23,093 at the earliest. The run as a
whole also holds the table load with ``CTRL.HOLD`` set (about a quarter) and
the time before the release (about a fifth), in which the calibration SRAMs
are read but no event is built, so its mean says little about service.

Release 1.2 draws 72.244 mW in the window, against a goal of at most
78.0 mW. That is 16.8 mW, or 18.8%, under its baseline, which is the RTL of
release 1.1 on a new layout with no power measure. ``make power-report``
writes the figures from the sign-off run (``runs/power.rst``), and
``runs/power_tables.rst`` and ``runs/power_tables_1_2.rst`` hold every
table of the baseline and of release 1.2 in full. At 1.2 V the block takes
60.2 mA in traffic.

.. list-table:: Power in the traffic window
   :header-rows: 1

   * - Group
     - Baseline (mW)
     - Release 1.2 (mW)
   * - clock buffers and inverters
     - 7.420
     - 6.256
   * - clock gates
     - 0.416
     - 0.564
   * - flops (of which clock pins)
     - 28.377 (10.746)
     - 15.882 (7.446)
   * - combinational logic
     - 8.184
     - 6.381
   * - SRAMs
     - 44.622
     - 43.161
   * - leakage, in the rows above
     - 0.011
     - 0.011
   * - total
     - 89.019
     - 72.244

Over the whole workload run release 1.2 draws 55.438 mW, against 73.537 mW
for release 1.1 and 73.248 mW for the baseline. It falls further there than
in the window, because the calibration SRAMs skip nearly every read while
no frame is read.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The measures of release 1.2 were planned from the baseline, and this
subsection gives the baseline's figures, with those of release 1.2 beside
them where they differ. A cell belongs to the unit in whose hierarchy it is named. The flat netlist
leaves most logic and repair cells unnamed, and such a cell takes the unit
that most of its loads have, traced through the logic to registers, SRAMs or
ports. The elastic buffer's read mux is charged to the buffer, whose storage
feeds it.

.. list-table:: Power by unit in the traffic window
   :header-rows: 1

   * - Unit
     - Flops
     - SRAMs (mW)
     - Total (mW)
     - Share
     - Release 1.2 (mW)
   * - calibration (8)
     - 280
     - 34.757
     - 38.020
     - 42.7%
     - 37.369
   * - elastic buffers with their write data and read mux (4)
     - 5,828
     -
     - 18.750
     - 21.1%
     - 7.231
   * - transpose
     - 23
     - 9.865
     - 10.577
     - 11.9%
     - 10.055
   * - clock trees (6)
     -
     -
     - 7.420
     - 8.3%
     - 6.256
   * - lane readers (4) and deskew
     - 657
     -
     - 4.308
     - 4.8%
     - 3.736
   * - output streams (4)
     - 344
     -
     - 2.762
     - 3.1%
     - 1.989
   * - tower adders (4)
     - 104
     -
     - 2.570
     - 2.9%
     - 2.584
   * - lane receivers (4)
     - 192
     -
     - 2.274
     - 2.6%
     - 2.461
   * - host (AHB slave, bridge, registers)
     - 489
     -
     - 2.239
     - 2.5%
     - 0.463
   * - ports and core reset synchronizer
     - 2
     -
     - 0.099
     - 0.1%
     - 0.101

In the baseline the core domain takes 66.180 mW, 44.622 of it in the SRAMs,
11.557 in its 1,878 flops, 5.252 in logic and 4.749 in its clock tree. Each
lane domain takes 5.58 to 5.65 mW, of which its 1,484 flops take about
4.16 mW and its clock tree 0.61 to 0.66 mW. ``hclk`` takes 0.389 mW. In
release 1.2 the core domain takes 61.066 mW, 927 of its 1,958 flops behind
clock gates, and each lane domain 2.70 to 2.71 mW.

The largest single part is the storage of the elastic buffers: 5,600 flops
with 13.870 mW, although their clocks are gated and an entry is written in
only one lane cycle in 80. Their power is internal power at the data inputs.
Each lane's 35-bit write bus reaches all 40 entries, and its low word changes
in every lane cycle (about 0.49 transitions a bit a cycle), its high word in
every other one. Each transition charges the input stage of 40 flops. The
rest of each buffer is its write data and control (2.436 mW in all),
pointers, synchronizers and flags (1.383 mW), the read mux (0.645 mW) and the
40 entry clock gates (0.416 mW).

Registers that are clocked in every cycle but hold their value unless loaded
are these (the load rate is the share of cycles in which they load, from the
net that carries the load condition).

.. list-table:: Registers that load less often than they are clocked
   :header-rows: 1

   * - Unit
     - Flops
     - Mean load rate
     - Power (mW)
     - Clock pins (mW)
   * - lane readers: frame registers, arrival, read select, pointers
     - 528
     - 0.409
     - 2.834
     - 2.375
   * - output streams: holding registers
     - 264
     - 0.246
     - 1.353
     - 1.106
   * - host: offsets, thresholds, mask, bridge registers
     - 207
     - 0.003
     - 0.873
     - 0.856
   * - lane receivers: first word, BX reference, parity
     - 108
     - 0.389
     - 0.826
     - 0.579
   * - elastic buffers: Gray write pointers, flags
     - 32
     - 0.441
     - 0.196
     - 0.170
   * - adders, transpose, deskew
     - 30
     - 0.16
     - 0.164
     - 0.145
   * - total
     - 1,169
     - 0.293
     - 6.246
     - 5.230

Apart from these, the 224 flops of the error counters count only on an
error, which the traffic has none of, and they take 1.162 mW. The Gray
pointer registers and the read select of each reader are in the table but
are not candidates for gating: the first must not be gated, and the second
loads in two cycles of three.

No data net stands out. The 25 nets with the most switching power are clock
nets, the four lane roots first (30.8 to 39.2 uW each), and clock nets carry
3.541 of the 10.940 mW of switching power. The data net with the most is
``u_transpose.read_first`` at 9.4 uW, and the next are repair buffers on the
adders' ring selects and the readers' frame registers at 6 to 9 uW each.

Every SRAM access in the traffic is one that the function needs.

.. list-table:: SRAM accesses per core cycle in the traffic window
   :header-rows: 1

   * - SRAM
     - Reads
     - Writes
     - Needed
     - Power (mW)
   * - each calibration SRAM (8)
     - 1.000
     - 0.000
     - 1 read a cycle (3 reads an event)
     - 4.345
   * - each transpose bank (2)
     - 0.500
     - 0.500
     - 1 write and 1 read a cycle over both banks
     - 4.932

A calibration read costs 36 pJ and a transpose write 50.5 pJ and read 39.1 pJ
(the SRAMs' typical Liberty). The power tool takes each bank's enable pins as
independent, so it counts the transpose banks about 0.45 mW each below what
their access counts give.

Power measures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 must draw 78.0 mW or less in the traffic window, at least 12%
under the baseline, with the function, registers, pins and outline of 1.1.
The estimates below come from the baseline's own activity: ``make
power-estimate`` repeats sign-off's power computation on its inputs
(``scripts/power_estimate.tcl``), changes the toggle rate of the pins that a
measure affects by the factor in ``runs/power_measures.txt``, and gives the
difference. Rows marked as reasoned have no activity model and count for
nothing in the goal, which leaves 3.7 mW of the 14.7 mW modeled for the cells
that the measures add and for estimate error.

The measured figures come from sign-off's power on routed layouts in three
steps (``runs/power.rst``): the write-bus gating alone (step 1, 89.019 to
77.836 mW), then with the clock gates, the ``A_DIN`` gating and the
repeated-read skip (step 2, to 73.011 mW), then with the trees built for
power and the recovery (step 3, to 72.244 mW on the final RTL). The rows of step 2 were
measured together and split by unit, and so were those of step 3.

.. list-table:: Power measures
   :header-rows: 1
   :widths: 12 32 9 35 12

   * - Unit
     - Measure
     - Estimate (mW)
     - Cost and result
     - Measured (mW)
   * - elastic buffers
     - Data gating of the write bus: each lane's bus reaches the 40 entries
       as five copies, one for each group of eight entries, and a copy is
       ANDed with its group's select, a one-hot register loaded with the
       group of the next write, so that only the group that is written sees
       the data.
     - 10.58
     - 436 cells and 2.5% more wire. The storage inputs see 0.224 of the
       ungated transitions, against 0.2 planned, since each group change
       also moves the bus's set bits.
     - 11.18 (step 1)
   * - lane readers
     - Clock gates on the frame registers (pair 0 with its start bit, pair 1
       with its status) and on the arrival registers, enabled by the load
       conditions, in one cycle of three and about never in traffic.
     - 0.97
     - 12 gates, and the hold muxes go. The least gating setup is 1.541 ns
       (arrival, slow).
     - 0.60 (step 2, together)
   * - output streams
     - Clock gate on each holding register, enabled by its stream's load, in
       one cycle of four.
     - 0.83
     - 4 gates, least gating setup 5.026 ns.
     - 0.77 (step 2, together)
   * - lane receivers
     - Clock gate on the first-word register, in every other lane cycle.
     - 0.17
     - 4 gates. A gate and its tree clock in every lane cycle for 16 flops
       that loaded in every other one, so the measure costs power.
     - -0.20 (step 2, together)
   * - host
     - Clock gates on the error counters, the deskew offsets and fine-grain
       settings and the core side of the bridge, enabled by the count pulses
       and the register write strobes. ``TOWER_MASK`` stays ungated.
     - 1.70
     - 21 gates, least gating setup 2.559 ns (counters).
     - 1.77 (step 2, together)
   * - transpose
     - Data gating of the write word at each bank's ``A_DIN``: zero outside
       the bank's own write cycles.
     - 0.48
     - 128 AND cells. The gated inputs see 0.589 of the ungated toggles,
       against 0.5 planned.
     - 0.51 (step 2, together)
   * - calibration
     - Skip the read when the address equals the last read's, since the word
       holds all three rings and the SRAM keeps its output while disabled
       (reasoned: 1/32 of 8 x 4.33 mW).
     - 1.07
     - A 9-bit register, a valid bit and a comparator for each SRAM, cleared
       with ``CTRL.HOLD`` set or a table access. 3.0% of the reads are
       skipped.
     - 0.63 (step 2, together)
   * - clock trees
     - A tree built for power: no 16x buffer in the tool's trees, 8x lane
       roots and 4x drivers for the entry gates (reasoned: a tenth of the
       trees' 7.42 mW).
     - 0.7
     - The trees slow down within their limits: core 1.932 ns and 0.421 ns,
       lanes at most 1.141 ns and 0.334 ns (limits 3.0 and 0.6, 1.2 and
       0.5).
     - 0.36 (step 2) and 0.71 (step 3, together)
   * - every unit
     - Downsizing on the routed database where the setup slack stays above
       1.4 ns (reasoned: a quarter of the logic's internal power of
       2.015 mW).
     - 0.5
     - 749 cells resized, 538 of them down, and 10 buffers added. The
       combinational logic drew 0.08 mW less than in step 2, which is all
       that the groups show of it.
     - 0.08 (step 3, together)
   * - total
     -
     - 17.0
     - Expected 72.0 mW, 19% under the baseline
     - 16.78, 72.244 mW

The measures met their bounds:

- Each clock gate stands at the centre of the flops that it drives, within
  15 um, and is driven from the tree by a buffer of its own group of eight:
  the core gates from a branch of the H-tree, the lane gates from the lane
  root.
- The trees keep sign-off's 150 ps clock-pin slew and fanout of 8 as well as
  their insertion and skew limits (sign-off's ``clocks`` and
  ``electrical``, and the clock report).
- Each gating check is timed with the gate's own early clock. The clock
  report lists them by gate class, and the least setup slack of any class
  is 1.835 ns (entry gates).
- No gate is on a synchronizer stage or a Gray pointer register, and each
  gate's test enable is ``scan_en``. Each gate whose registers have a reset
  is also open while that reset is low, so that the registers behind it see
  a clock edge in reset, as free-running ones do.
- The recovery's setup margin of 1.4 ns keeps the tower adder floor
  (1.5253 ns against 1.3424) and the transpose ``A_DIN`` hold floor
  (0.0575 ns against 0.052) and the setup that the metal fill costs: with the
  fill the least setup slack is 0.943 ns, in ``func``, on the read data of
  ``u_cal3``.

Timing budget and exceptions
----------------------------

Port budgets
~~~~~~~~~~~~

Every input is driven by ``sg13g2_buf_4`` and every output drives 10 fF.
The lane inputs are timed against ``rx_clkN`` at the pin. Every other budget
counts from the mean clock arrival at the registers. The last column gives
what is left inside the block after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Left in the block (ns)
   * - ``laneN_data``, ``laneN_comma``
     - ``rx_clkN``, at the pin
     - 0.3 to 2.8
     -
     - 3.25 plus the lane insertion
   * - ``bx_zero``
     - ``clk_core``
     - 0 to 3.3
     -
     - 4.77
   * - ``outN_data``, ``outN_valid``, ``outN_start``
     - ``clk_core``
     -
     - 0 to 4.2
     - 3.87
   * - ``ahb_*`` inputs, ``hresetn``
     - ``hclk``
     - 0 to 8.0
     -
     - 11.4
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``hclk``
     -
     - 0 to 8.0
     - 11.4
   * - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain ``k``
     - 0 to 20% of its period
     - 0 to 20% of its period
     -

``hresetn`` takes the AHB input budget, because the fabric drives it like
the AHB inputs. Because the lane inputs count from the clock at the pin, the
lane tree's insertion works against their hold check. Their data paths must
be longer than the insertion less 0.3 ns plus the 50 ps hold uncertainty,
and the hold repair adds that delay. The 1.2 ns limit on the lane trees
bounds it.

Exceptions
~~~~~~~~~~

All six clocks are asynchronous, and no clock group removes a path between
them. Every crossing has a maximum delay with clock latency ignored, and its
hold check is removed, because the capturing flop samples it at no fixed
phase. There are no other exceptions.

.. list-table::
   :header-rows: 1

   * - Paths
     - Maximum delay (ns)
     - Reason
   * - each bit of the four write and four read Gray pointers to its first
       synchronizer stage
     - 3.0
     - the pointer must be seen whole within one sampling period (below)
   * - elastic-buffer storage through the read mux to the reader's frame
       register
     - 6.0
     - the data settles before the synchronized pointer shows the entry
       (below)
   * - bridge request and acknowledge to their first synchronizer stage
     - 6.0
     - a level handshake that is sampled at no fixed phase, where the
       bound only sets its latency
   * - held address, write data and direction to the core's copy, and the
       held read data and error back to the AHB response registers
     - 6.0
     - the values stand still from before the request (or the
       acknowledge) rises until the other side has seen it through two
       synchronizer stages, at least one period of the capturing clock
       later
   * - ``rst_core_n`` and ``rst_rxN_n`` to every reset synchronizer,
       including the host domain's copy of the core reset
     - 6.0
     - the assertion is asynchronous and the synchronizers time the
       release
   * - ``rst_core_n`` and ``rst_rxN_n`` to every flop that they reach, in
       ``shift``
     - 6.0
     - the synchronizers are bypassed in ``test_mode`` and the tester holds
       the resets still while it shifts

``test_mode`` and ``scan_en`` are held at 0 by case analysis in ``func`` and
at 1 in ``shift``, which defines the two modes.

The Gray bits are bounded for two reasons.

- A Gray pointer changes one bit a step, so a sample taken while a step is
  in flight gives the old or the new count, as long as two steps are never
  in flight at once. The bits of one bus reach their stage within 1.0 ns of
  each other, and the launching flops differ by at most the tree skew
  (0.6 ns). A pointer steps at most once a source period (6.24 ns for a
  write pointer, 8.32 ns for a read pointer), so every bit of a step has
  arrived before any bit of the next.
- The pointer must be seen whole within one sampling period minus setup.
  That is 6.24 - 0.19 - 0.34 = 5.71 ns for ``rx_clkN`` sampling a read
  pointer and 8.32 - 0.25 - 0.34 = 7.73 ns for ``clk_core`` sampling a write
  pointer, and 3.0 ns fits both. A step is then taken for certain by the
  first sampling edge that follows it by more than 3.0 ns plus setup, at
  most two sampling periods after it, and the second stage adds one more.
  The synchronizer term of 3 cycles in the latency budget rests on this.

The read data is safe within 6.0 ns because an entry and the write pointer
that shows it are written on the same ``rx_clkN`` edge. The first
synchronizer stage can take the new pointer on the next ``clk_core`` edge at
the earliest, the second stage passes it one period later, the decoded count
is registered one period after that, and the reader's frame register can
take the entry no earlier than the edge after that. More than three core
periods (24.9 ns) therefore lie between the write and the earliest capture,
and one would be enough. The decoded count itself is registered at most 3
core cycles after the write edge. With 6.0 ns of path, 0.34 ns of
setup and 0.25 ns of uncertainty, 1.7 ns of one period remains for the skew
between the storage flops and the pointer flops (at most 0.5 ns) and between
the synchronizer and the frame register (at most 0.6 ns). An entry is
written again only after the writer has seen the read pointer pass it
through its own synchronizer, so the data stands still until it has been
taken.

Calibration read path
~~~~~~~~~~~~~~~~~~~~~

The SRAM's clock-to-output takes most of the core period at the slow corner,
so its read data goes straight into a register placed at its pins, with no
logic between them. The field select is the first step of the adder's cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - ``clk_core`` period
     - 8.317
   * - setup uncertainty (3%)
     - -0.250
   * - SRAM clock to ``A_DOUT`` at slow, 0.15 ns clock slew, 10 fF
     - -6.44
   * - wire from the pin to the read-data register
     - -0.02
   * - setup of ``sg13g2_sdfrbpq_1``
     - -0.34
   * - slack at equal clock arrival
     - 1.27
   * - 5% late derate on the SRAM delay
     - -0.32
   * - slack (estimate)
     - 0.95

The clock-to-output grows to about 6.5 ns at the table's largest load, so no
gate fits between the SRAM and the register. An SRAM clock balanced 0.3 ns
early adds its 0.3 ns to this slack. The transpose banks have a
clock-to-output of about 5.2 ns at the slow corner and leave about 2 ns for
the wire from the bank to the holding registers in the channel.

RTL freeze
----------

The RTL is frozen at commit 3448684, the last change to ``rtl/``. The first
whole sign-off run on the routed design (``runs/first_pass.rst``) passed
every timing, layout and deck check on this RTL and called for no RTL
change. From here on an RTL change needs a reason from a report, a review or
a failing test, written in its commit message and in a record under
``runs/``.

One change has been made since. The lane reset sweep of ``test=reset_lane``
found that a lane reset starting in slot cycle 0 cleared the reader's pair 1
register while the calibration still addressed ring 2 of the event before
from it. Commit 4ae39a7 clears that register with the core reset alone
(``runs/lane_reset_sweep.rst``).

ECO 1
-----

Release 1.0 is the build of commit 115b9fc. ECO 1 is the change after it and
makes release 1.1. It lets the trigger silence a noisy tower from software
without stopping the links. It adds the ``TOWER_MASK`` register at 0x014, the tower
mask behind the tower register of each adder (Tower adder, Tower mask), and
the new ``ID`` value. The RTL of release 1.0 stays as it is. The change is a
patch in ``eco/`` that the build applies to a copy, and the layout of
release 1.1 is the routed database of release 1.0 with the change made in
place, moving no cell, pin or clock tree of 1.0.

ECO 1 adds the twelve bits of ``TOWER_MASK`` and six flops in each adder:
a copy of the three-bit ring decode (``mask_select``, equal to
``ring_select``), two flops that hold the bits of rings 1 and 2 from ``c3``,
and one that holds the mask bit of the word in the tower register. The mask
logic reads the copy, so that it puts no load on the ring selects, which
start the adder's worst path. It changes no port, no
pipeline cycle and no register other than ``ID``. The throughput of one event
every three core cycles and the latency are those of release 1.0, because
the tower words pass through the same registers. Figures measured on release
1.1 come from the sign-off run of the level ``tpp_eco1``.
