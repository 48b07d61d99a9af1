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
is a BX-number error. The first frame after a reset or after discarded words
sets the reference and is not checked.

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
written through its own clock gate.

The write and read pointers count entries modulo ``EB_DEPTH`` (twice the
number of entries), so that a full buffer differs from an empty one. Each
pointer crosses to the other domain in a cyclic Gray code through a
two-stage synchronizer. With ``k = ceil(log2(EB_DEPTH))`` bits, count ``c``
is coded as the reflected Gray code of ``c + 2^(k-1) - EB_DEPTH/2``. The
first and last codes of that range are mirror images in the reflected code,
so they differ only in the top bit, and every step, the wrap included,
changes exactly one bit.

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

The writer compares its pointer with the synchronized read pointer. When the
buffer is full, the pair is not written and is lost. The read mux and the
reader's frame register are in the core domain. Every read-data bit has a
maximum delay of 6.0 ns from its storage flop to the frame register, and
every Gray bit 3.0 ns to its first synchronizer stage, so data is settled
before the synchronized pointer shows it.

BX timing
---------

The deskew unit keeps the core BX count (0 to 3563) and the slot cycle (0 to
2). The core cycle in which ``bx_zero`` is sampled high is slot cycle 0 of BX
count 0. After a core reset the BX timing is invalid until the first
``bx_zero``, which sets the count and makes the timing valid without an
error. Afterwards ``bx_zero`` is expected exactly in the cycle in which the
count wraps from 3563 to 0.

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
   The reader discards one entry per core cycle while the occupancy is at
   least 1, until the entry at the read pointer is a pair 0 entry whose bit
   31 (the BX-zero marker) is set. It then holds.

Hold
   The read pointer stays on that entry. The first core cycle in which the
   occupancy is at least 2 (both pairs present) records the current BX
   count as the lane's arrival status, and sets the arrival valid bit. While
   the BX timing is valid, the reader is released in slot cycle 0 of the BX
   count that equals its ``OFFSET`` register. If the occupancy reaches
   ``E - 1`` while holding, the reader counts an alignment error and returns
   to seek.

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
   the slot. A pair 1 entry with its parity or BX-number bit set counts that
   error and flags the towers, and the reader stays in step.

Software sets the four ``OFFSET`` registers to the same value, the largest
arrival status plus 1. Every lane's BX-zero frame is then read in the same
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

The running flag is set in the slot in which all four readers are in the
read state, and is cleared by a core reset or a resynchronization. An event
is valid when it is read while the running flag is set (the releasing slot
included). A lane that did not read a good frame for a valid event (seek,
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
table access and a calibration read never meet.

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

Register bridge
---------------

The host side holds the word address, write data and direction in registers
that no reset clears, raises a request and waits. The core side synchronizes
the request, does the access (register in one cycle, table in two), holds
the read data and an error bit, and raises the acknowledge. The host side
synchronizes the acknowledge, completes the AHB transfer, and lowers the
request; the core lowers the acknowledge when it sees the request low. A new
request is raised only when the synchronized acknowledge is low.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_core_n``
     - all core logic, the write side of all four lanes, and the host side's
       view of the core (accesses that need the core get ERROR)
     - 100 ns
   * - ``rst_rxN_n``
     - lane ``N``'s receiver, write pointer and synchronizers, and lane
       ``N``'s reader in the core domain
     - 40 ns
   * - ``hresetn``
     - the AHB slave and the host side of the bridge, except the held
       address, write data and direction
     - one ``hclk`` cycle

The core and lane resets are asserted asynchronously and released through a
two-stage synchronizer in every domain that they clear. ``hresetn`` is
released synchronously by the fabric and is used directly. A synchronized
copy of the core reset reaches the host domain: while it is asserted, every
access that needs the core gets an ERROR response, and a bridge request in
flight ends with ERROR and its request is lowered, so that the core never
sees a stale request after its reset. A host reset during a bridge access
lowers the request. The core finishes an access that it has already seen
with the held values, which no host reset clears, and the host side holds
every new access in wait states until the acknowledge has returned to 0. In
``test_mode`` the synchronizers are bypassed so that the reset pins drive the
flops directly.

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
