==============================================
dpin DisplayPort IN Adapter Specification
==============================================

1. Design
=========

The dpin block is the DisplayPort IN adapter of a USB4 host router. It
receives one four-lane UHBR20 main link (four lanes of 20 Gbit/s) from the
DisplayPort receive PHY, terminates the 128b/132b channel coding and its
RS(198,194) forward error correction, keeps the time slots of one stream from
the 64-slot multistream frame and hands them to the router's transport layer
as a 128-bit valid/ready stream of tunneled-packet payloads. An AXI4-Lite
slave holds the slot table, the lock and FEC status and the event counters.

The router carries two instances. The block is hardened once as one flat
level (top module ``dpin``) in ASAP7 with a 1.0 GHz core clock, about 50,000
instances and 10 SRAM macros. Ports and registers are specified in
``doc/interface.rst``.

Data flows from west to east. The units are listed below in the order in
which the data passes through them, with one module per file.

.. list-table::
   :header-rows: 1
   :widths: 20 22 7 12 39

   * - Unit
     - Module
     - Copies
     - Clock
     - Function
   * - Lane capture
     - ``dpin_lane_capture``
     - 4
     - rx_clkN
     - Input registers at the pins, pairing of two 32-bit words, EB write,
       Gray write pointer, read pointer synchronizer
   * - Elastic buffer
     - ``dpin_eb_ram``
     - 4
     - rx_clkN, core_clk
     - 64 words of 64 bits, one lane each
   * - Lane alignment
     - ``dpin_lane_align``
     - 4
     - core_clk
     - Write pointer synchronizer, EB read, gearbox, block lock, pair
       alignment, symbol groups of P symbols
   * - Deskew
     - ``dpin_deskew``
     - 1
     - core_clk
     - Hold and common release of the four lanes, ``align_run``
   * - Syndromes and store
     - ``dpin_syndrome``, ``dpin_store``
     - 4
     - core_clk
     - Four syndromes for each of two codewords, codeword-pair store
   * - Key-equation solver
     - ``dpin_solver``
     - 1
     - core_clk
     - Eight-entry queue, reformulated inversionless Berlekamp-Massey,
       one iteration a cycle
   * - Chien and Forney
     - ``dpin_chien_forney``
     - 4
     - core_clk
     - Root search, error values, correction, header strip and
       descrambling in one stage
   * - Pass control
     - ``dpin_pass_ctrl``
     - 1
     - core_clk
     - Pair acceptance, start and end of the correction pass, counter
       events
   * - Slot demultiplexer
     - ``dpin_slot_demux``
     - 1
     - core_clk
     - Slot words of the four lanes, slot table, commit
   * - Packer and stream
     - ``dpin_packer``
     - 1
     - core_clk
     - Beat assembly, 512-beat FIFO in two banks, east registers
   * - Registers
     - ``dpin_axil_regs``
     - 1
     - axil_clk, core_clk
     - AXI4-Lite slave, register file, counters
   * - Clocks and resets
     - ``dpin_clock_reset``
     - 1
     - all
     - axil divider, test clock muxes, reset synchronizers, all behind
       wrappers

The front end hands each lane's data to the FEC as groups of P symbols
(``SYMBOLS_PER_CYCLE``, section 10.4) with marks for the first and last group
of a pair. The FEC always accepts a group, so there is no back-pressure
inside the block. A group never straddles two pairs, since 396 is a multiple
of both legal values of P. The average rate at UHBR20 is two symbols a cycle
per lane.

This specification describes revision 2 of the register function. It
changes the ID value to 0x4450_4E02 and counts in PAIRS_DROPPED the pairs
abandoned at an alignment loss (section 5). Ports, the register map, the
other fields and counters, latency and throughput are those of release 1.1.
Revision 2 is made as an ECO on the routed release 1.1 layout, and no
register is added for it. The abandon decision is taken from the pass
control's existing register straight to the counter adder, which is why an
abandonment reaches PAIRS_DROPPED one core cycle ahead of a rejection.

2. Line format
==============

2.1 Codeword pairs and symbols
------------------------------

Each lane delivers a continuous bit stream on ``rx_dataN[31:0]``, with
``rx_dataN[0]`` the earliest bit. Words with ``rx_validN`` low carry nothing
and are skipped. The stream is a gapless sequence of codeword pairs of 3960
bits, numbered pair bit 0 to 3959.

Pair symbol k (0 to 395) is made of pair bits 10k to 10k+9, and the earliest
bit is bit 0 of the symbol. Even symbols belong to codeword A and odd symbols
to codeword B, and symbol k is symbol j = k/2 (rounded down) of its codeword.

Both codewords are RS(198,194) over GF(2^10) with the primitive polynomial
x^10 + x^3 + 1 (0x409) and alpha = 0x002. A codeword's symbols c_0 to c_197
are taken in transmission order as the polynomial C(x) = sum of
c_j x^(197-j). The generator is g(x) = (x - a^0)(x - a^1)(x - a^2)(x - a^3).
The code is systematic, with c_0 to c_193 the message and c_194 to c_197 the
remainder of M(x) x^4 modulo g(x). The syndromes are S_i = C(a^i) for i = 0
to 3, and t = 2.

2.2 Blocks, headers and parity
------------------------------

A pair holds 30 blocks of 132 bits, block b starting at pair bit 132b. The
first four bits of a block are its sync header. Blocks 0 to 28 are data blocks
and block 29 carries the parity. The fields of a pair are given in the
following table.

=========================  =====================  ==========================================
Field                      Pair bits              Content
=========================  =====================  ==========================================
Header of data block b     132b to 132b+3         0, 0, 1, 1 in order of arrival
Payload of data block b    132b+4 to 132b+131     128 scrambled payload bits
Header of block 29         3828 to 3831           1, 1, 0, 0 in order of arrival
Reserved in block 29       3832 to 3879           48 bits, sent as 0, not scrambled, ignored
Parity                     3880 to 3959           Pair symbols 388 to 395
=========================  =====================  ==========================================

Pair symbols 388 to 395 are symbols 194 to 197 of both codewords, so every
bit before pair bit 3880, headers and reserved bits included, is message and
is covered by the code.

2.3 Payload bytes and scrambler
-------------------------------

A lane carries 29 x 16 = 464 payload bytes in a pair. Bit i of payload byte q
(0 to 463) is pair bit 132b + 4 + 8(q mod 16) + i with b = q/16 (rounded
down). Bit 0 of a byte is its earliest bit.

Only payload bits are scrambled. Each lane has a 23-bit LFSR that is loaded
with the lane's seed at the first payload bit of every pair and advances once
per payload bit, as follows (polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2
+ 1).

.. code-block:: text

   out = in ^ s[22]
   s   = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]}

The seeds are 0x1DBFBC for lane 0, 0x0607BB for lane 1, 0x1EC760 for lane 2
and 0x18C0DB for lane 3. The transmitter scrambles first and then encodes, so
the parity covers the scrambled bits. The block corrects first and then
descrambles.

2.4 Slots
---------

Payload byte q of every lane is slot-time q, and its slot number is q mod 64.
The 64-slot frame restarts at every pair. Since 464 = 7 x 64 + 16, the eighth
frame of a pair has only 16 slots. Slot 0 of every frame is the frame header
slot and never carries stream data. The slot word of slot-time q is
{lane 3 byte q, lane 2 byte q, lane 1 byte q, lane 0 byte q} (32 bits). The
four lanes send pair k at the same time at the source, and they may arrive
skewed at the pins.

2.5 Relation to the DisplayPort standard
----------------------------------------

The structure of the line format is taken from the VESA DisplayPort
Standard, version 2.1, in its 128b/132b channel coding and FEC sections. The
parts taken from it are RS(198,194) over 10-bit symbols with two interleaved
codewords per lane, 132-bit blocks that each carry 128 payload bits behind a
4-bit sync header, 64-slot multistream transport packets, and a 23-bit scrambler
with a separate seed for each lane.

The framing is otherwise this block's own simplified convention, which the
reference model and the testbench follow. It uses one header pattern for data
blocks and its inverse for the last block of a pair. It puts the parity and 48
reserved bits in block 29, restarts the 64-slot frame at every pair, uses the
seed values of section 2.3 and reloads the scrambler at every pair. The lanes
carry nothing but codeword pairs, and the block takes no part in link
training.

3. Front end
============

3.1 Elastic buffer and crossings
--------------------------------

The lane side registers ``rx_dataN`` and ``rx_validN`` at the pins, pairs two
valid words into one 64-bit word (first word in bits [31:0]) and writes it to
the lane's elastic buffer (EB) with a 7-bit write pointer (six address bits
and a wrap bit) kept in binary and Gray code. When the EB is full the word is
dropped and an overflow event is sent to the core domain. The core side reads
the EB whenever it holds a word and the lane is not held by deskew, registers
the word and feeds a gearbox that turns it into a bit stream for block lock.

Only the signals below cross between a lane clock and the core clock.

=======================  ================  =================================
Signal                   Direction         Synchronizer
=======================  ================  =================================
EB write pointer, Gray   rx to core        Two flops per bit (``dpin_sync``)
EB read pointer, Gray    core to rx        Two flops per bit (``dpin_sync``)
EB overflow event        rx to core        Toggle and two flops
Other side ready         both ways         Two flops
Reset inputs             into each domain  Two flops (``dpin_reset_sync``)
=======================  ================  =================================

Every crossing is bounded by a maximum delay of 0.8 ns with hold cut. Each of
the eight Gray buses must also keep its bit-to-bit skew within 200 ps and its
maximum delay within 800 ps, which the project measures on the routed design.
The core and axil clocks are synchronous, so paths between them are timed
both ways and carry no synchronizer.

3.2 Block lock
--------------

Each lane hunts for block boundaries in the core domain. In HUNT the four
header bits at the candidate offset are tested every 132 bits. ``0011`` and
``1100`` (in order of arrival) are valid. An invalid header slips the
candidate by one bit and restarts the count. The lane locks when a ``1100``
header is followed by 29 ``0011`` headers and another ``1100`` header (31
headers in pattern), and the bit after that second block 29 is bit 0 of a
pair.

In LOCKED all 30 headers of every pair are checked against the pattern. The
header that makes the fifth mismatch of a pair loses the lock, counts one
lock loss and returns the lane to HUNT. Correctable errors touch at most four
headers of a pair, so they never cause a lock loss. No bound is given for
the time to lock or to align.

3.3 Deskew
----------

Once all four lanes are locked, each lane stops reading its EB at its next
pair start. When all four hold, they are released in the same cycle and
``align_run`` rises. If the four do not all hold within 96 core cycles of the
first hold, the holds are released without running and alignment is tried
again at the next pair start. After release each lane reads its EB whenever
it holds a word, so an early lane stays ahead by the skew.

``align_run`` falls when a lane loses lock or a lane's core-side reset is
asserted, and it stays low until a new alignment. It falls two core cycles
after the lock bit of a lane that loses lock, so one STATUS read can show
bit 4 set with that lock bit clear. The deskew range is 64 core cycles of
pair-start difference between lanes, measured at the pins.

The window assumes that core_clk runs at its rated frequency. After a stop
of core_clk, a lane that reads its EB backlog at P symbols a cycle can hold
at the start of the pair after the one at which the others hold, inside the
window. The lanes are then released one pair apart, and every pair mixes
bytes of two pairs with no error flag, so every lane is reset after a stop
of core_clk (``doc/interface.rst`` section 4). At UHBR20 a held lane stores
20 bits a cycle, so the full 96-cycle window fills 1,920 bits (30 EB words),
within the 64-word EB.

4. FEC
======

4.1 Syndromes and store
-----------------------

Each lane's syndrome unit takes P symbols a cycle, P/2 for each codeword, and
keeps four syndromes per codeword. At the pair's last group the eight
syndromes go to the solver queue.

The store of each lane has 128 words of 64 bits and is used as two slots of
64 words, slot s at addresses 64s to 64s+63. Each accepted pair is written
into the slot that its acceptance gives it (section 5). A word holds six
symbols (60 bits), so a pair has 66 words, and word w is written at address
64s + w for w = 0 to 63. Words 64 and 65 hold only reserved and parity bits
(pair bits 3840 to 3959), which the correction pass never reads, so they are
not written. Four-symbol words would need 96 words for the part of a pair
that the pass reads, and two pairs would not fit.

4.2 Key-equation solver
-----------------------

One reformulated inversionless Berlekamp-Massey unit serves the eight
codewords in flight. It runs one iteration a cycle and four iterations
(2t) a codeword. The inversionless form makes one iteration one GF(2^10)
multiplier and one adder deep, which closes in one 1.0 ns cycle.

The queue holds one entry per lane, each with the syndromes of both
codewords of a pair, so eight codewords in all. Entries are taken in
completion order. Lanes that complete in the same cycle are taken lane 0
first, and codeword A before codeword B. The result of a codeword is Lambda0
to Lambda2, Omega0 and Omega1 and the final register length L, followed two
cycles later by the inverse of Lambda1 (0 when Lambda1 is 0). Each lane keeps
two result sets per codeword, one for each store slot, so a pair's results
stay valid until its correction pass ends while the next pair's results
arrive.

4.3 Chien search and Forney
---------------------------

The Chien search tests P/2 positions of each codeword a cycle, in
transmission order. Symbol c_j has the error locator X = a^(197-j) and is in
error when Lambda(X^-1) = 0. With the first generator root a^0, Forney gives
the error value as follows, since Omega has degree one at most and the
derivative of Lambda is Lambda1.

.. code-block:: text

   e = X * Omega(X^-1) / Lambda'(X^-1) = (Omega0 * X + Omega1) / Lambda1

The search keeps the position and the Forney numerator of the first two
roots of each codeword. It runs ahead of the store reads, so every root is
known before the word that holds its symbol is corrected. The error value is
added to the stored symbol in the same stage that strips the headers and
descrambles.

4.4 Uncorrectable codewords and counting
----------------------------------------

A codeword is uncorrectable when L > 2, or when the number of roots found in
its 198 positions differs from L. Comparing the roots with the degree of the
locator is not enough. Syndromes (0, 0, 1, 0), for example, leave the
three-coefficient locator register constant with L = 3, and a constant has
degree 0 and no roots.

The rule can be applied only at the end of the Chien search, when the
packer has sent most of the pair. A root solve ahead of the pass would need a
1024-entry logarithm table and about three cycles that the latency budget
does not have, and the link reports FEC failures by count. The data of an
uncorrectable codeword is therefore handled as follows.

* With L <= 2 the error value is applied at every root that the search finds,
  before the codeword is known to be uncorrectable. A codeword with fewer
  roots than L can therefore leave with a changed symbol. When Lambda1 is 0
  the error value is 0 and no symbol changes.
* With L > 2 no correction is applied, and the codeword leaves as received.

Apart from ``ts_error`` on its closing beat, the data of a pair with an
uncorrectable codeword is not specified.

At the end of each correction pass the counters are updated as follows.

* CORRECTED adds L for each correctable codeword (0 for an error-free one).
* UNCORRECTABLE adds one for each uncorrectable codeword, whose corrections
  are not counted.
* PAIRS_DECODED adds one.

A pass that a lane reset abandons updates no counter.

5. Pair acceptance and overflow
===============================

A pair is accepted or rejected once, for the four lanes together, in the
cycle in which the first lane starts it while ``align_run`` is high. The
decision holds until every lane has started the pair, and each lane stores
the pair and queues its syndromes only when it was accepted. W is the number
of accepted pairs whose correction pass has not ended, which is the number
of store slots in use, and ``stream_room`` is the number of beats that the
stream FIFO can still take (section 6.5). The rule is given in the following
table.

=====  ====================================================================
W      Decision
=====  ====================================================================
0      Accepted
1      Accepted when ``stream_room`` is at least 256 beats, else rejected
2      Rejected
=====  ====================================================================

An accepted pair takes the free store slot. A rejected pair is not stored and
not queued to the solver, and it counts once in PAIRS_DROPPED. A pair that
starts while ``align_run`` is low is not offered to the pass control, and it
is neither stored nor counted. The rule keeps the store within its two
slots. With one pair waiting, a second is accepted only when the FIFO has
room for the beats of both (at most 2 x 114 = 228 beats).

When ``align_run`` falls for a lock loss, every accepted pair that has not
yet ended on all four lanes is abandoned in the first cycle with
``align_run`` low. Its slot is freed, its solver entries are dropped and it
counts once in PAIRS_DROPPED. Both slots can be abandoned in that cycle, when
the first lane has started a pair while the last lane has not ended the one
before, and PAIRS_DROPPED then adds two. A pair that has ended on every lane
is still decoded, and a correction pass that has already started runs to
its end.

The counters therefore account for every pair that is offered. A pair that
is offered counts once in PAIRS_DECODED when its pass ends, or once in
PAIRS_DROPPED when it is rejected or abandoned. Until then it is in flight,
in one of the two store slots, and counts in neither. This holds apart from
the following cases.

* A lane reset asserted while ``align_run`` is high clears every accepted
  pair and abandons the pass in progress (section 6.3). None of these pairs
  is counted, in either counter.
* The core reset clears the pairs in flight and both counters.
* A counter clear and counter saturation act on each counter alone
  (section 6.3 of ``doc/interface.rst``).

The two kinds of drop reach the counter at different times. A rejection is
registered twice and adds to PAIRS_DROPPED two core cycles after the cycle
of the decision. An abandonment adds one core cycle after the cycle in which
it is decided. A rejection decided in the last cycle of ``align_run`` and
the abandonments decided in the next cycle therefore reach the counter in
the same cycle, and each of them counts. The counter adder takes up to
three events a cycle, one rejection and two abandonments, and saturates at
0xFFFF_FFFF as before.

A COUNTER_CLEAR write with bit 2 set zeroes PAIRS_DROPPED at the end of core
cycle n, the core cycle that begins at the axil_clk edge that accepts the
write, and whatever reaches the counter in cycle n is lost. A rejection
decided in cycle n-2 or earlier, and an abandonment decided in cycle n-1 or
earlier, is therefore cleared. A rejection decided in cycle n-1 and an
abandonment decided in cycle n are counted after the clear. A rejection in
the last cycle of ``align_run`` and the abandonments that follow it are
always cleared or counted together.

An EB that is full drops the lane's 64-bit word and counts once in
EB_OVERFLOWS. Each dropped word slips the lane's bit stream by 64 bits. A
slip of a whole number of blocks keeps every header valid and can leave the
lane locked on a wrong pair boundary, so a lane is reset after an overflow.
An EB never fills in normal operation (section 10.3). The count crosses into core_clk through a
toggle synchronizer, so it is exact only while core_clk runs. Overflows
while core_clk is stopped can count as one or none.

6. Correction pass and stream
=============================

6.1 Correction pass
-------------------

Passes are run for the accepted pairs in order of acceptance. The pass of
the oldest pair starts when all of the following hold.

* No pass is running.
* The results of both codewords of the pair are ready on all four lanes,
  which implies that the pair has ended on every lane.
* ``stream_room`` is at least 128 beats (section 6.5).
* No lane reset asserted while ``align_run`` is high is taking effect.

``align_run`` is not among the conditions, so a pair that ended on every lane
before a lock loss is still decoded. A lane reset asserted while
``align_run`` is low holds back no pass, and the pairs that had ended on
every lane are decoded during it. Once started, a pass never stalls. It
reads the four stores in lockstep at one address, corrects, strips the
headers, descrambles and delivers one 32-bit payload word per lane each cycle
for 116 cycles. The Chien search starts in the first cycle of the pass and
tests P/2 positions of each codeword a cycle, so it covers all 198 positions
(block 29 included) in 99 cycles at P = 4, before the last payload word. The
pass ends with its last payload word and reports an error flag that is set
when any codeword of the pair is uncorrectable.

6.2 Slots and packing
---------------------

Payload word m of the four lanes holds slot-times 4m to 4m+3. The slot
demultiplexer keeps a slot word when its slot number is not 0 and its bit in
the active slot table is 1. Kept slot words are packed in order into 128-bit
beats, the first word in ``ts_data[31:0]``. A packet closes after 64 slot
words (256 bytes, 16 beats) or at the pair's last kept slot word, so a packet
never spans two pairs and only a pair's last beat can be partial. The byte
count ``ts_bytes`` is four times the number of slot words in the beat.

A slot cut by the end of a pair leaves in the pair's closing beat, and no
byte of a pair waits for the next pair. A pair with no kept slot word sends
nothing.

6.3 Closing beat and ts_error
-----------------------------

The packer holds back one beat. A beat leaves only when the next kept word of
the same pair exists or when the pass has ended, so the pair's closing beat
is sent only after the Chien search has ended and can carry its result. The
closing beat has ``ts_last`` set and ``ts_error`` equal to the pass's error
flag. No other beat carries ``ts_error``, so the earlier beats of a pair with
an uncorrectable codeword are not marked. If a lane reset abandons a pass,
the held beat leaves as a closing beat with ``ts_error`` set.

6.4 Slot table
--------------

Software writes the shadow table and then sets COMMIT. At the next pair
boundary, before the first payload word of the next pass, the shadow table
is copied into the active table and the pending flag is cleared. Every pair
is therefore demultiplexed with one table. The stream is at a pair boundary
whenever no pass is delivering payload words, so a COMMIT written while no
pass is running is applied at once, and so is a commit still pending when the
core reset ends.

6.5 Stream FIFO
---------------

The FIFO holds 512 beats in two single-port banks. Beat n is stored in bank
n mod 2 at address n/2 modulo 256, so one beat is written and an earlier one
read in the same cycle. A four-entry output queue sits between the banks and
the east registers. While the FIFO is empty and ``ts_ready`` is high the
banks and the queue are bypassed, and a short stall is taken by the queue
alone while the banks hold nothing. The east outputs are driven directly from
flops. From a payload word to ``ts_data`` takes at most three cycles in
bypass.

``stream_room`` is 512 less the beats held in the FIFO, which are those in
the bank write register, the banks, the bank read register and the output
queue. A beat that is still being assembled, or that is on the ``ts_``
outputs, is not counted. A pair with every data slot kept has 456 slot words
(114 beats), so the 128 beats that a pass needs to start cover the whole pair
with 14 beats to spare. A pass that has started therefore never overflows
the FIFO, even when ``ts_ready`` stays low.

7. Memories
===========

Every macro is the kit's view behind a wrapper. The macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 6 12 16 32

   * - Use
     - Kit macro
     - Count
     - Size (um)
     - Clocks
     - Word format
   * - Elastic buffer
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - write rx_clkN, read core_clk
     - Two PHY words, the first in bits [31:0]
   * - Codeword-pair store
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - core_clk on both ports
     - Two slots of 64 words. Word w (0 to 63) of the pair in slot s is at
       address 64s + w, with six symbols in bits [59:0], pair symbol 6w in
       bits [9:0] and bits [63:60] unused. Words 64 and 65 of a pair are
       not written.
   * - Stream FIFO banks
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - core_clk
     - One beat as it leaves on ``ts_data``. A partial beat carries its
       error flag in bit 98 and its slot-word count in bits [97:96]
       instead of its unused top word. A 2-bit code per beat, kept in
       flops, marks the last and error beats.

The wrappers are ``dpin_eb_ram``, ``dpin_store_ram`` and ``dpin_bank_ram``.
Read data of every macro is valid in the cycle after the read. The macro
views are typical only, with no slow or fast corner, so every figure that
rests on them is an estimate. This covers the timing of paths to and from
macro pins, the load of macro clock pins on the clock trees and the macros'
share of IR drop.

8. Clocks and modes
===================

8.1 Clocks
----------

The clocks are given in the following table.

=============  ==============================  ========  ===========  ===========================================
Clock          Source                          Period    Setup/hold   Notes
                                                         uncertainty
=============  ==============================  ========  ===========  ===========================================
core_clk       Port, north edge centre         1.0 ns    30 / 8 ps    Main clock, from the router PLL
axil_clk       Divider flop and clock buffer   2.0 ns    60 / 8 ps    Synchronous to core_clk, timed both ways
rx_clk0 to 3   Ports, west edge, one per lane  1.6 ns    45 / 8 ps    Asynchronous, +/-300 ppm and down-spread
scan_clk       core_clk port in shift mode     10 ns     60 / 8 ps    Reaches every register through test muxes
=============  ==============================  ========  ===========  ===========================================

Setup is met at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF, in
both modes. The lane clocks run at 625 MHz at UHBR20, 421.875 MHz at UHBR13.5
and 312.5 MHz at UHBR10. The slower rates are covered by the UHBR20 timing.

8.2 axil divider
----------------

The router's AXI fabric runs its own 500 MHz clock from the same PLL, and
the block must take that phase at its boundary so that the AXI ports keep
their 1.0 ns of 2.0 ns budget. The router drives ``clk_div_align`` high in the
core cycle before each rising edge of the fabric clock. The divider is one
flop that loads ``clk_div_align`` in every core cycle and has no reset. Its
output drives a clock buffer wrapper (``dpin_clock_buffer``), on whose output
the generated clock axil_clk is defined as core_clk divided by two.

The divider is loaded from ``clk_div_align`` in every cycle, and never at
core reset, because a load at core reset could force the divider against its
running phase and remove an axil_clk edge while an AXI transfer or the axil
reset synchronizer depends on it. Loading it every cycle keeps axil_clk
running through every reset and gives four-state simulation a known value
one cycle after ``clk_div_align`` is known. The waveform that the router
must drive is given in ``doc/interface.rst``.

The axil tree is balanced to the core tree and every path between the two
domains is timed both ways, so an axil register takes the value that a core
register held before their shared edge. The RTL loads the divider with a
blocking assignment, so that in simulation axil_clk rises in the same time
step as core_clk, before any core register updates, and the RTL behaves as
the layout on every core-to-axil path. A zero-delay netlist simulation
loads the divider's flop cell like any other flop, so axil_clk rises there
after the core registers of that edge have updated, and the axil registers
take core values one core cycle early. The bench cases that place an AXI
transfer at the edge of a core event therefore fail in such a simulation
(section 14).

8.3 Test clock muxes and clock gates
------------------------------------

Test clock muxes (``dpin_clock_mux``) put core_clk, which is scan_clk in
shift mode, on the four rx roots and the axil root while ``test_mode`` is
high. Otherwise they pass rx_clkN and the divided clock. Clock gates are
``ICGx1_ASAP7_75t_R`` behind the ``dpin_clock_gate`` wrapper, with their test
enable on ``scan_en``. The layout resizes the lane capture gates to
``ICGx8DC`` (section 12.4).

8.4 Modes
---------

The block has two modes. In ``func`` the clocks run as in section 8.1, and
``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1 by case analysis,
every clock gate is forced on, every register is clocked by scan_clk at
100 MHz and every synchronized reset is held inactive.

9. Resets
=========

Each domain has its own active-low reset input. Each input is synchronized by
two flops (``dpin_reset_sync``) in every domain that uses it and is then used
synchronously, since ASAP7 scan flops have no asynchronous reset. Only
registers that need a reset have one. Both sides of a lane's EB are reset by
the lane reset or the core reset, and each side holds its pointer and
pointer synchronizer at zero until it sees the other side out of reset. What
each reset does alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Input
     - Synchronized in
     - Effect when asserted alone
   * - ``core_rst_n``
     - core, and the rx domain of every lane
     - Clears all core-domain logic (front-end lock and deskew, FEC, solver,
       pass control, stream FIFO, counters, active slot table) and both EB
       sides of every lane. ``ts_valid`` falls with no closing beat. A
       pending commit is kept and applied as soon as the reset ends, since
       the idle stream is at a pair boundary.
   * - ``axil_rst_n``
     - axil
     - Clears the AXI slave state, the shadow table and the pending commit.
       The active table, the counters and the stream are not affected.
   * - ``rx_rst_nN``
     - rx_clkN and core
     - Clears lane N's capture, both sides of lane N's EB and lane N's lock.
       Asserted while ``align_run`` is high, it drops ``align_run``, discards
       every pair in progress and abandons a correction pass in progress,
       whose open packet closes with ``ts_error``. The discarded pairs are
       counted in neither PAIRS_DECODED nor PAIRS_DROPPED. Asserted while
       ``align_run`` is low, it leaves the accepted pairs and a running pass
       alone, and they are decoded. The other lanes stay locked.

Every reset input must stay low for at least 64 ns while the clocks of the
domains that it resets are running. The length is set by the slowest lane
clock (UHBR10, 3.2 ns). Sixteen of its cycles (51.2 ns) let the lane side
clear its capture and pairing registers, its pointers and pointer
synchronizers and the other-side-ready handshake of the EB. The remaining
12.8 ns (four lane cycles) cover the two-flop reset synchronizers. The core
and axil domains need far less.

No port accepts a transfer while the logic behind it is in reset. The AXI
ready outputs are low during the axil reset, ``ts_valid`` is low during the
core reset and lane data is ignored during the lane's reset. In shift mode
``test_mode`` holds every synchronized reset inactive.

10. Performance
===============

10.1 Latency
------------

The latency of a pair is counted from the rx_clkN edge that launches the word
holding the pair's first bit, on the earliest lane, to the core_clk edge that
transfers the pair's closing beat on ``ts_data``. It is given at UHBR20 with
every data slot in use, ``ts_ready`` high, the lane clocks at their slowest
(300 ppm slow and full down-spread) and the worst synchronizer phase. The
budget without lane skew is given step by step below.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Core cycles
   * - Pin capture, pairing and EB write (three lane cycles), write
       pointer synchronizer, EB read and data register, gearbox,
       block alignment, deskew release
     - 13
   * - Arrival of the rest of the pair at full down-spread
     - 199
   * - Last syndromes final and transfer to the solver queue
     - 3
   * - Solver, eighth codeword of the queue (eight codewords of four
       iterations) and result transfer
     - 34
   * - Chien and Forney pipeline fill and store read
     - 5
   * - Correction pass, 116 payload words paced by the east port, to the
       pass end
     - 119
   * - Slot demultiplexer, packer bypass and output register
     - 3
   * - Total without lane skew
     - 376

No unit may add a stage beyond this table without removing one elsewhere.
Deskew holds the early lanes until the latest one, so a pair on the earliest
lane gains the skew cycle for cycle. The requirement of at most 380 cycles is
met up to 17 ns of lane skew at the pins. The latency run of the testbench
(section 14) measures 370 cycles at 4.5 ns of skew and 425 cycles at the
64-cycle deskew limit (64.1 ns), and a sweep of the skew (run 27) found the
bound missed from about 18 ns on. Near the limit it cannot
be met by this structure, because a pair's pass starts only after its last
symbol has arrived on the latest lane and then delivers 116 beats at one a
cycle, so the skew, the arrival and the pass alone take 64 + 199 + 116 = 379
cycles.

The bound applies at UHBR20. At UHBR13.5 and UHBR10 the slowest lane period
is 2.383 and 3.217 ns, so the first step takes 16 and 18 cycles and the
arrival 295 and 398 cycles, and the latency without lane skew is at most 475
and 580 cycles.

10.2 Throughput
---------------

The four lanes carry 80 Gbit/s of pair symbols at UHBR20, and a pair arrives
every 198 cycles on each lane. The decoder reads up to P symbols a cycle per
lane, twice the line rate at P = 4. The correction pass delivers one 128-bit
payload word a cycle, which the east port takes at the same rate, and it
takes 119 of every 198 cycles. The throughput figure ``decoded_gbps`` is the
pair symbols of the four lanes (4 x 3960 bits a pair) divided by the time
from the completion of one pair on the east stream to the completion of the
pair at least 16 pairs later, at nominal lane rate. A pair completes when its
closing beat is accepted. The target is 79.9 Gbit/s or more.

10.3 Buffer occupancy
---------------------

Each accepted pair has its own store slot until its pass ends, so the store
holds at most two pairs (128 words, 64 in each slot) and a pair is never
written over one that is still to be read. A pair is dropped when both slots
are in use as its first lane starts it. With no lane skew the pass of a pair
ends at most 161 cycles (3 + 34 + 5 + 119, section 10.1) after the pair's
last symbol, and the pair after next starts 198 cycles after that symbol, so
a slot is free in time and no pair is dropped while the stream takes its
beats. This is an estimate from the latency budget. Lane skew brings the
start of the pair after next on the earliest lane closer by the skew, so no
pair is dropped below 37 core cycles of skew at the pins (198 less 161).
Nearer the 64-cycle deskew limit up to one pair in three is dropped. With one
lane early and three late, the latency run's sweep (run 27, three seeds)
dropped no pair up to 52 ns of skew, 0 to 3 of 15 at 53 ns and 5 of 16 or
17 from 55 ns on. The deskew and latency runs
allow such drops at the limit and check that each is counted.

The EB is read whenever it holds a word, and the decoder accepts up to P
symbols a cycle, twice the line rate. A lane clock up to 300 ppm fast
therefore never fills it, and its depth of 64 words covers the deskew hold
(section 3.3).

10.4 Sizing parameter
---------------------

``SYMBOLS_PER_CYCLE`` (P) sets the symbols that each lane's syndrome, Chien
and Forney units process a cycle, P/2 for each codeword. The legal values are
4 and 6, since odd values split unevenly between the two codewords. P is set
to 4.

The choice rests on the cell counts in the following table. The block figures
come from the first synthesis and placement run of the flow in ``flow/``,
whose record is in ``runs/``, and the FEC figures from a trial synthesis of
``dpin_fec`` alone at both values.

==================================  ====================================
Design and step                     Cells
==================================  ====================================
Block at P = 4, after synthesis     56,543, macros included
Block at P = 4, after placement     54,758 standard cells and 10 macros
FEC at P = 4, trial synthesis       About 24,800
FEC at P = 6, trial synthesis       About 25,400
==================================  ====================================

The block at P = 4 already stands above the 50,000-instance estimate, and
P = 6 adds cells, so P = 4 is the value closest to the estimate. Since the
pass is paced by the east port, P = 6 would not shorten the latency either.

11. Floorplan
=============

11.1 Outline
------------

The outline is a rectangle with its height 1.6 times its width. A keep-out
for the router's process monitor and thermal sensor takes the south-west
corner, 25% of the width by 30% of the height, as a hard placement and
routing blockage. Utilization is the standard-cell area plus the macro area
over the core area less the keep-out, and it is 52% at the start of
placement.

The first outline was derived from an estimate of 7,000 um2 of cells and
4,868.9 um2 of macros (4 x 8.36 x 28.0 + 4 x 8.36 x 33.6 + 2 x 16.72 x 84.0).
At 52% the 11,869 um2 need 22,825 um2 of usable core. The keep-out takes
7.5% of the core, so the core is 24,676 um2, and with H = 1.6 W this gives
W = 124.2 um and H = 198.7 um, a core near 124 x 199 um. The keep-out is then
31.0 x 59.6 um. The outline is recomputed from the first placement with scan
and frozen at RTL freeze.

The RTL is frozen, and with it the outline of the following table, taken
from the first run to GDS (runs/03_first_gds.rst). The synthesized area of
7,933 um2 of cells plus the macros gave 51.6% utilization at placement.

=====================  =====================
Item                   Frozen value
=====================  =====================
Die                    131.328 x 209.520 um
die_area_um2           27,516
Core area              26,784 um2
Keep-out               32.8 x 62.9 um
=====================  =====================

11.2 Placement of units
-----------------------

The units are placed from the data flow, as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - West, above the keep-out
     - Four lane bands of about 34.8 um (139.1 um / 4), lane 0 northmost.
       Each band holds its EB macro near the west pins with its pin edge
       facing the lane logic, the capture and EB logic, block lock,
       syndromes, Chien and Forney.
   * - Store column, east of the lane logic
     - The four store macros stacked over the full core height on a pitch of
       about 37.6 um, with 2 um halos and pins facing west, each within about
       10 um of its lane band.
   * - Centre
     - The solver and its queue at the centroid of the lanes, with a
       register stage on each lane's syndrome and result buses.
   * - Centre east
     - Slot demultiplexer and packer logic.
   * - South-east corner
     - The two FIFO banks side by side against the east edge, pins facing
       the packer logic.
   * - North
     - AXI4-Lite slave, registers and divider, with core_clk at the centre.

The EB macros (28.0 um, 32.0 um with halos) fit the 34.8 um bands. The store
macros are 33.6 um tall and can only stand upright, so with halos four of
them need 150.4 um against the 139.1 um above the keep-out, which is why
they stand in their own column over the full 198.7 um height. The banks are
84 um tall. Two of them stacked on the east edge would block M4 for 168 um,
and only M6 runs east-west over them, so they sit side by side in the
south-east corner and the ``ts_`` pins take the east edge north of them.

11.3 Pins
---------

The pins are placed by edge, as in the following table. The order within a
lane group is given in ``doc/interface.rst``.

=======  =====  =============================================================
Edge     Layer  Pins
=======  =====  =============================================================
West     M4     Four lane groups above the keep-out, lane 0 northmost, each
                ``rx_clkN`` in the middle of its group
East     M4     ``ts_`` pins, north of the FIFO banks
North    M5     ``axil_`` pins, ``clk_div_align``, ``core_rst_n``,
                ``axil_rst_n``, and ``core_clk`` at the centre
South    M5     ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, between
                the keep-out and the FIFO banks
=======  =====  =============================================================

11.4 Power grid and IR drop
---------------------------

Signals use M1 to M7. The power grid is built as follows.

========  ==================================================================
Layers    Use
========  ==================================================================
M1, M2    Standard-cell rails
M5, M6    Straps, also over the macros to reach their M4 supply pins
M8, M9    Mesh, whose M9 straps are the block's supply pins
========  ==================================================================

Static IR drop is at most 2% per rail. The analysis takes 3 mW for each
64x64 or 128x64 macro and 5 mW for each 256x128 macro at full rate, 34 mW for
the ten, and the cell power from the activity of the workload run.

12. Clock trees
===============

The trees are built from the data flow. The tree builder makes the core,
axil and lane trees from their roots, and ``flow/cts_post.tcl`` then fixes
the structure around them. Every object is found by query
(``flow/clock_tree.tcl``): macro clock pins by their Liberty clock
attribute, the test clock gate as the one combinational load of the core_clk
port with ``test_mode`` among its inputs, the test clock muxes as the loads
of that gate, and the divider as the register behind axil_clk's source pin,
through buffers and inverters only. The stage stops with a message when the
netlist differs from this: another cell on the core_clk port net, a gate
count other than one, a load count other than five muxes, a macro clock pin
count other than 18, or a cell other than a buffer or inverter between
axil_clk's source and the divider. Macro pins and gate copies hang only on
nets reached from a root through buffers, never behind an inverter. The
trees and their targets are given in the following table.

=========  ==================================  ================================  =========  ======
Tree       Root                                Sinks                             Insertion  Skew
=========  ==================================  ================================  =========  ======
core_clk   North-centre pin                    Lanes, solver, packer, read and   350 ps     80 ps
                                               core ports of the ten macros
axil_clk   Divider flop on the core_clk pin    Slave and registers, at the       420 ps     80 ps
                                               core_clk mean arrival
rx_clkN    Test mux beside the rx_clkN pin     Lane N's capture logic and EB     350 ps     80 ps
                                               write port
scan_clk   core_clk pin, through the test      Every register                    none       80 ps
           clock gate and muxes
=========  ==================================  ================================  =========  ======

12.1 Core tree
--------------

The core domain has about 8,700 registers, of which more than half sit behind
some 100 clock gates. The tree builder puts the gates on a branch of their
own and matches the two branches with delay buffers near the root, which in
run 03 left 127.6 ps of skew and 368.1 ps of insertion. After the tree is
built, those delay buffers and buffers that drive only one further buffer are
removed, and the buffers of the first three levels below the pin become
``BUFx16f``, since every sink waits on them. A register placed more than
40 um from its leaf driver moves to the nearest leaf of the same gated
branch, when that leaf is less than half as far. A register of a gated
branch with no such leaf gets a copy of the branch's clock gate beside it,
with the same enable and test enable nets, clocked from the nearest net of
the free tree, and later registers of that branch within 40 um share the
copy. In run 03 and run 05 one solver register, placed 90 um from the rest
of its gated branch, broke the 60 ps clock-pin slew limit on its long leaf
wire; a buffer of its own in front of it (run 06) arrived late enough to
raise the padding target of every leaf to 414 ps. The copy is padded like
any other leaf. Registers that share a net with
deeper branches are moved behind a buffer of their own. Every branch and leaf
whose registers arrive early then gets ``BUFx4`` buffers in front of it,
shared where a whole branch is early, until each leaf's mean arrival lies
within 12 ps of the latest leaf's. The clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``), where the tree is routed.

12.2 Macro clock pins
---------------------

The ten macros' 18 clock pins are taken off the net before the tree is built
and hung on the register tree afterwards. Each pin gets a ``BUFx12f``
buffer, driven from the tree net whose arrival places the pin 30 ps ahead of
the mean arrival of its clock's registers. A net that would make the pin late
counts three times in that choice, since delay buffers in front of the
buffer can mend only an early pin. On the core tree the buffer stands beside
the pin, behind a ``BUFx4`` that loads the tree net no more than a register
does. The lane trees are too short for that second stage, so each EB write
clock buffer stands beside the lane's test clock mux, hangs on the mux output
and drives the wire to the macro.

The macro views ask for 50 ps of hold at every corner, and the launching
registers' clock-to-output at FF is 25 to 31 ps. The lead covers part of the
rest with the tree instead of hold buffers, and the read paths, which start
at the macro, gain the same time. A larger lead would widen every domain's
skew, which counts the macro clock pins. Registers that drive a macro input,
directly or through buffers and inverters, are RVT flops, whose clock-to-output is about
7 ps longer at FF and 20 ps longer at SS than the LVT flops elsewhere. The
macro inputs have more than 500 ps of setup slack at SS.

12.3 axil_clk
-------------

The divider flop is clocked from the core_clk pin, ahead of the core tree, so
that the axil tree starts where the core tree does and its sinks can be
placed at the core mean arrival. Delay buffers after the divider's clock
buffer bring the axil mean to the core mean at SS. The axil path is mostly
cells (the divider, an inverter, buffers and the test clock mux), while the
core tree's delay is partly wire, which does not speed up from SS to FF. The
core tree keeps about 0.63 of its SS delay at FF; RVT cells keep about 0.50,
LVT 0.53 to 0.59 and SLVT 0.56 to 0.63 (Liberty tables at a mid slew and
load). With the divider, inverter, clock buffer and mux in LVT and RVT, the
axil registers arrived 20 ps ahead of the core registers at FF while matched
at SS (run 11), and the paths from axil_clk to core_clk took 111 hold
buffers at FF. Every cell from the divider to the axil registers (the
divider itself, the inverter, the clock buffer, the test clock mux and the
axil tree's buffers; 23 cells) is therefore swapped to SLVT in the tree
stage, and the delay buffers are SLVT ``BUFx4``, followed by flavour swaps
of 4 to 9 ps (``clock_delay_tune``). Runs 13 and 14 set the axil mean 8 ps
after the core mean at SS, and sign-off's mean arrivals then put the axil
registers 16.7 ps after the core registers at SS, 11.1 ps at TT and 8.8 ps
at FF (run 14; run 12, with LVT and RVT cells: 7.7, 19.2 and 26.9 ps
before). The corners track within 8 ps, but the routed axil branch ends
later than the stage estimates, so the axil mean is now set at the core
mean at SS. Run 16 then put the axil registers 9.1 ps after the core
registers at SS, 2.9 ps at TT and 0.1 ps at FF. A mean set 4 ps after the
core's at SS (trial on run 12's placement) left the same three axil-core
hold buffers as this setting, so the buffers do not follow from the mean.

With the trees matched, the short register paths between the two domains
still need about 40 ps of data delay at FF, since they share no clock path
below the core_clk pin: the 5% derates on both clock paths take about
21 ps, the uncertainty 8 ps and the flow's margin 10 ps, against about
30 ps of clock-to-output. In that trial the six ``clear_request_q`` to
``clear_seen_q`` paths, through one reset gate, kept seven hold buffers,
two at FF in func mode and five in shift mode. The launching registers of
such paths (a register into the other domain's D pin through one gate at
most, buffers and inverters aside, with more than 150 ps of setup slack)
are swapped to RVT, for about 7 ps more clock-to-output at FF; that
selects the six ``clear_request_q`` registers. Three of the six paths still
take one ``HB4xp67`` each from the hold sessions (run 16: from
``clear_request_q[1]``, ``[3]`` and ``[5]``), against the job's target of
none; a slower launching register does not exist in the kit, and the RTL
is frozen.

A mean set 10 ps after the core's at SS took 215 more hold buffers at global
routing in a trial, since the flow's timer, with both corners loaded, gives
axil_clk the slow corner's latency up to its source pin at the fast corner
too (section 12.9). The divider
is kept out of the scan chains, because in shift mode it would be the one
register clocked ahead of the tree. Its only input is ``clk_div_align``,
which has a 500 ps input budget against the core mean arrival, so the
divider samples it within the remaining half cycle less the tree insertion.
It is listed as a register clocked apart for pin timing in the sign-off
configuration.

12.4 Lane trees
---------------

Each lane tree starts at its test clock mux beside the rx_clkN pin, which is
upsized to ``AO21x2``. Its registers and the EB macro's write clock sit
within the lane's band. The lane inputs are timed from the lane clock at the
pin with a minimum delay of 100 ps, so every level of the tree in front of
the capture registers would turn into hold buffers. The tree builder's lane
trees ran four levels below the mux on the branch of the capture clock gate,
and the free leaves were padded by two buffers to match it (173 to 178 ps at
SS in run 10). After the tree builder, the delay and single-load buffers are
removed as on the core tree, and each lane tree is then cut to two levels: a
``BUFx16f`` beside the mux drives the leaf buffers, resized to ``BUFx12f``,
and the capture clock gate, resized to ``ICGx8DC``, which drives its
registers directly. Buffers left without loads are removed, and leaf matching
follows as on the core tree. The mux, these cells and the EB write clock
buffer are SLVT. The capture registers need no hold buffer while their clock
arrives within 104 ps at SS on placement parasitics, which leaves the flow's
10 ps margin. With LVT cells the capture leaves arrived at 109 to 112 ps, and
with SLVT at about 91 ps.

12.5 Shift-mode distribution
----------------------------

In shift mode every register is clocked by scan_clk, which enters on the
core_clk pin. The core tree takes it directly, and the lane and axil trees
take it through a test clock gate and their test clock muxes. The single
gate of the netlist is replaced by one copy beside each mux. A ``BUFx16f``
trunk buffer at the core_clk pin feeds the copies through ``BUFx12f``
repeaters every 60 um, so that the pin net carries one light load more.
Every copy and its repeaters are placed first, since each loads the trunk;
delay buffers at each mux input then bring that tree's mean arrival to a
lead ahead of the core mean: whole LVT ``BUFx4`` buffers (about 26 ps at
SS), then flavour swaps of 4 to 9 ps (``clock_delay_tune``). Sized one
after the other in a trial, the first branch ended 21 ps after its target
and the last 8 ps before it.

The rx and AXI inputs have no minimum delay in shift mode, counted from the
mean arrival of all scan_clk registers, so their registers need hold
buffers unless their tree leads that mean by the hold check's 5% derates on
both clock paths, the 8 ps uncertainty and the flow's 10 ps margin. The
check binds at FF, where a test-mode branch keeps more of its SS delay than
the core tree, since its long repeated wire to the mux does not speed up.
With a 10 ps lead the rx inputs took 459 hold buffers (run 11). In trials on
run 12's placement, lane branches 23 to 34 ps ahead of the core mean at the
stage check left 237, 32 to 49 ps left 163 (one on every rx data input) and
50 to 64 ps left 19, on the lane resets (``runs/12_candidate.rst``). Runs 13
and 14 led by 42 ps (about 52 ps at the stage check), which left 23, but
each lane's EB write clock pin, which leads its lane's registers by 30 ps
for the macro's input hold, then became the earliest shift-mode sink, and
shift skew at SS rose to 91.0 ps. Seven lane 1 inputs also met the flow's
margin without a buffer on placement parasitics and missed hold by up to
1.4 ps at FF once routed. The rx data inputs are therefore repaired with
a 10 ps allowance (section 12.9), and the lanes lead by less. With a 20 ps
lead (trial 12g, run 16) the lanes were 26 to 31 ps ahead of the core mean
at the stage check and the rx inputs kept 369 hold buffers, two or three
each, or 140, one ``HB4xp67`` each, once the hold sessions could use the
kit's hold buffer cells (trial 12h; section 12.9). The test-mode arrivals
then spread over 71.6 ps at the stage check, against the job's 70 ps, and
routed skew has come out 1 to 4 ps below that figure (runs 12 to 14). The
lanes now lead by 15 ps, which costs the rx inputs 3 ps of shift hold at
FF, within the one cell's 34 to 41 ps. The repeaters to the muxes are RVT, which keep about
0.55 of their SS delay at FF against 0.59 for LVT; SLVT repeaters every
30 um in place of RVT every 60 um left two buffers on most rx inputs in a
trial with a 25 ps lead.

The axil tree sits 5 ps after the core mean in test mode. Its registers
launch the paths into core_clk, and with the axil branch 28 ps ahead at the
stage check a trial put 83 hold buffers on them in shift mode; 4 ps ahead,
3. The AXI inputs are instead repaired with a 20 ps allowance (section
12.9). Routed, the test-mode branches arrived later against the core
registers than the tree stage estimates, the lanes by 8 to 13 ps and the
axil tree by 19 ps (run 11), and run 11, with the axil tree at the core
mean, missed shift hold on 36 AXI inputs by up to 3.4 ps at FF.

12.6 Stage check
----------------

After timing repair and detailed placement the tree stage measures every
tree again on placement parasitics (``clock_check_trees``) and stops when a
leaf's mean arrival is more than 25 ps from its tree's register mean, a
macro clock pin's lead on its tree's registers is outside 5 to 55 ps
(30 ps planned), the axil mean is more than 25 ps from the core mean, or in
test mode the mean behind a test clock mux is more than 25 ps from its lead
ahead of the core mean. Each of these would use up a large part of the
80 ps skew target, or of the macros' hold, before routing.

12.7 Trees as built
-------------------

The routed trees of run 19 (the release 1.1 run, commit 97d6dcc) are
given in the following table, from ``scripts/check_clocks.py`` at the slow
corner. Skew is the spread of the late arrival over a domain's register and
macro clock pins, and insertion runs from the clock's pin to its latest sink.

=========  =========  ==============  ===========
Clock      Skew (ps)  Insertion (ps)  Target
=========  =========  ==============  ===========
core_clk   61.8       331.5           80 / 350
axil_clk   5.6        327.7           80 / 420
rx_clk0-3  23.5-29.1  96.2-97.6       80 / 350
scan_clk   66.4       331.5           80 / none
=========  =========  ==============  ===========

Release 1.1 asks for shift skew at SS within 70 ps and core insertion at SS
within 340 ps. The earliest shift-mode sink is lane 3's EB write clock pin
(265.1 ps) and the latest a core register (331.5 ps). In run 10 (release
1.0.1) the figures were 55.6 / 339.6, 4.2 / 320.3, 25.6-54.7 / 170.3-178.2
and 76.2 / 354.3 ps.

The worst clock-pin slew at the typical corner is 34.1 ps (sign-off, run
19), and the worst slew at any clock-tree pin is 47.5 ps at the slow corner
(section 12.8). The final database holds 1,023 hold buffers
(``scripts/count_cells.py``), all ``HB4xp67``, against 5,747 in run 10: 468
in front of SRAM inputs (1,018), 7 on scan paths (3,070), 140 on lane
inputs (804), 3 on paths between axil_clk and core_clk (242) and 405
elsewhere (613). The shift hold stage inserted 191 of them.

12.8 Clock slew
---------------

Sign-off holds every clock pin to 60 ps at the typical corner. Both modes'
constraints set the same figure as a clock-path limit
(``set_max_transition -clock_path 60``), which every corner's timing
applies, so the slow corner binds and the trees are built to meet 60 ps
there. In run 09, whose trees were built without the limit, 64 clock-tree
pins exceeded it at SS, up to 116.1 ps, on five kinds of net: the
core_clk pin net (61.2 ps at the pin, 94.5 ps at the tree root 87 um away),
the two upper nets of the gated branch (up to 116.1 ps, 153 um across), the
axil_clk root (one ``BUFx8`` driving 16 ``BUFx12f``), and the macro clock
buffers (``BUFx4`` into 25 fF pins, 86 ps).

The tree stage therefore adds the following, after the trunk is upsized and
ahead of the reclustering of registers and of leaf matching, so that gate
copies hang on the repaired tree and matching sees the final delays.

* A ``BUFx24`` root buffer beside the core_clk pin takes over the tree
  roots, and leaves only the divider and the test trunk on the port net. On
  placement parasitics its stage arrives about 5 ps earlier than the wire
  that the port's driver charged before.
* Every clock net whose load pins exceed 50 ps on placement parasitics (the
  10 ps below the limit cover routing) has its buffer driver upsized step
  by step up to ``BUFx24``. A ``BUFx24`` still over the limit hands half of
  its loads, split at the median across the longer side of their box, to a
  copy fed from its own input net, and each sits at the centre of its half.
  No stage is added. The two levels below the pin are left out, since
  copies there would stretch the root wire.
* The axil_clk tree is repaired alike before its delay matching, and the
  macro clock buffers are ``BUFx12f`` (section 12.2).
* After the test distribution, nets still over 50 ps are upsized again in
  both modes.

``scripts/check_clock_slew.py`` measures the slew at every clock-network pin
(ports, buffers, gates, muxes, register and macro clock pins) in both modes
at SS, TT and FF on the final layout, and fails where a pin exceeds the
mode's limit, where a clock that reaches pins has no limit, or where a
mode's constraints set none.

12.9 Hold repair
----------------

Hold is repaired after the trees, once the chains are stitched along them.
The tree builder's dummy loads (873 cells in run 10) are removed at the start
of the tree stage, since leaf matching replaces the balance that they give.
The tree stage repairs setup only. Functional hold is then repaired in one
session for each corner, fast first, with the flow's constraints and a 10 ps
margin. With both corners loaded, the timer gives axil_clk the slow
corner's latency up to its source pin at the fast corner too, and run 10 put
105 buffers on paths between axil_clk and core_clk that no sign-off view
needed. Shift-mode hold follows in a session of its own with the shift
constraints. There, the reset inputs are repaired as if they could
change 30 ps before the scan_clk edge, since routing took 15 ps (run 05)
and 10 ps (run 07) from their hold into the axil reset synchronizer, and
the AXI inputs as if they could change 20 ps before it, since the axil
test-mode branch arrived 19 ps later once routed than the tree stage
estimates (run 11), the lane resets 15 ps before it and the rx data inputs
10 ps before it, since the lane branches arrived 8 to 13 ps later (runs 11,
13 and 14). Applied to every input in run 10, 30 ps put 276
buffers on the lane inputs and 113 on the AXI inputs that no sign-off view
needed, so each input group has its own allowance.

Both hold sessions may use the kit's hold buffer cells, ``HB1xp67`` to
``HB4xp67``, which the platform's dont-use list keeps out of every other
step, with the other xp67 cells, to ease congestion. The resizer takes the
buffer with the most delay at the fast corner, ``HB4xp67`` (34 to 41 ps at
FF with a light load, RVT, against 13 to 19 ps for ``BUFx2``), so a path
short by up to about 35 ps takes one cell where it took two or three. In a
tree-stage trial on run 12's placement (12h in ``runs/12_candidate.rst``)
the hold buffers went from 1,750 (trial 12g, same trees) to 1,022, one cell
on each repaired path: 140 on lane inputs (369), 468 at macro inputs (746),
404 elsewhere (624), 3 on axil-core paths and 7 on scan paths. Global
routing and the ECO stage keep the platform's list.

Global routing repairs setup to a 15 ps margin on its own parasitics
(``flow/grt_pre.tcl``), against release 1.1's +10 ps of func setup at SS:
with no margin it left +4.6 ps on its estimate in run 16, and sign-off read
+7.2 ps on the same endpoint once routed.

Global routing repairs hold again with both corners loaded. In run 11 it
put 130 buffers on paths between axil_clk and core_clk (130 of its 132),
for the same reason as above, so the flow's global routing stage alone
leaves those paths out of its hold repair (``flow/grt_pre.tcl``, flow-only
``set_false_path -hold`` between the two clocks). Their hold was repaired
after the trees one corner a session, and the ECO stage reports the routed
slack of every mode and corner with the sign-off constraints.

The hold buffers of the final layout are counted by class
(``scripts/count_cells.py``): those in front of macro inputs, on scan
paths, on lane inputs, on paths between axil_clk and core_clk registers,
and the rest. The project's cell check fails above 2,000 hold buffers in all
and above 60,000 instances.

13. Test
========

Scan is inserted by the flow (``flow/scan.tcl``). At floorplan every plain
flop but the axil_clk divider is replaced by the SDFH scan flop of the same
drive, with its SE input on ``scan_en``. The divider is clocked ahead of the
core tree (section 12.3), so it stays a plain flop outside the chains, and
its stuck-at faults and those of the ``clk_div_align`` input buffer are not
covered by scan. The bench covers the divider through the align_phase and
resets runs.

After global placement the flops are stitched by location into eight
chains from ``scan_in[n]`` to ``scan_out[n]``, which give the placer the
scan nets. Once the trees are built the chains are taken apart and stitched
again along the trees, before timing repair. The flops of one leaf net lie
together in the chain, in a nearest-neighbour path, and the leaves follow
each other in serpentine order of their centres over 10 um stripes, so that
most links launch and capture on one leaf. The rules are the same at both
stitches. The flops of the four lane domains lie together in the middle of
the first chain, so every chain starts and ends on a flop of the core or
axil tree. The second stage of a synchronizer follows its first, and no
chain ends on a first stage. The chains are cut between whole units, a first
stage with its second being one unit, so they stay within one flop of each
other.

A ``DLLx1`` lockup latch on the launching flop's leaf holds the bit through
that clock's high phase where a chain passes from one clock tree to another,
and where it passes to another leaf whose clock could break shift hold,
except behind a synchronizer's first stage, which must feed its second stage
alone. A
link counts as such when the capture clock's late arrival less the launch
clock's early arrival, both derated by 5% below the last tree net that they
share, exceeds 5 ps at SS on placement parasitics. The latch gives the link
about half a scan cycle of hold, where a link between leaves that split at
the root would need two hold buffers at FF.

Each chain's last flop drives ``scan_out[n]`` through an AND with
``scan_en``, so ``scan_out`` is low in the functional mode, where the last
flop of a chain has no reset and would leave the port unknown. The clock
gates take their SE input from ``scan_en``, so shift mode forces them
on. A scan shift simulation at 100 MHz flushes every chain, and the hand-off
traces the chains from its netlist and compares them with the description
that the tree stage writes.

14. Verification
================

The reference model ``model/dpin_model.py`` implements the line format, the
FEC rules, the packing and the registers of this specification in Python,
and ``model/test_dpin_model.py`` holds its tests, among them the three-error
cases of section 4.4. The self-checking testbench ``tb/dpin_tb.sv`` is
written from this specification. It builds its own pairs with planned
errors, checks every beat on the east port against them and, at the end of a
run, reads the counters and compares them with the pairs that it saw. It
also counts the pairs offered to the pass control from the pairs that its
lanes send, as the pairs numbered from the first one delivered after each
reset, clear or alignment loss up to the pair in which the bench breaks the
alignment, or up to the last whole pair sent. The pairs that a lane reset
clears are taken from the pair whose pass it abandons up to the last pair
that started more than 60 ns before the reset (a start closer to the reset
fails the run). PAIRS_DECODED plus PAIRS_DROPPED must equal the pairs
offered less those cleared (section 5). The trailing part of a pair that the
lanes send after the last whole pair stays in flight and is not counted.
Near the deskew limit that part can find both store slots in use and be
rejected, so the latency run stops its lanes after a rejected pair. The
beats of a pair that closes with ``ts_error`` are compared loosely, with up to
eight differing bytes a beat (section 4.4). A run passes when its last line
is ``BENCH PASS``. The twelve runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 17 63 20

   * - Run
     - Conditions and checks
     - Figure printed
   * - ``+test=workload``
     - Every data slot at nominal lane rate, ``ts_ready`` high, small lane
       skew and up to two random errors per codeword. Every pair is
       delivered. Gives the activity for the power analysis.
     - ``FIGURE decoded_gbps``, over a whole number of four-pair periods
       of at least 16 pairs
   * - ``+test=latency``
     - Lane clocks 300 ppm slow with the full down-spread, ``ts_ready``
       high, random correctable errors. With 4 ns of lane skew, every data
       slot, then three partial tables whose last kept slot-times are 459,
       447 and 453. Then every data slot with lanes 1 to 3 set 16.5 ns
       behind lane 0, and again 63 ns behind it (the deskew limit, where
       dropped pairs are allowed and counted), each after a core reset.
       Last, after a further core reset, lanes 0, 2 and 3 share one clock
       phase and lane 1 runs exactly one core period behind them in clock
       and data, with two errors in each of its codewords. Lane 1 then ends
       every pair one cycle after the others, and its solver queue entry
       goes in behind three others in the next cycle (section 4.2). Every
       pair with at most 17 ns of lane skew at the pins must be within 380
       cycles, and the worst pair of the run must be one at the deskew
       limit.
     - ``FIGURE latency_cycles`` (worst pair of the run), the worst
       latency of each table, of each skew case and up to 17 ns, with the
       skew of each pair at the pins
   * - ``+test=resets``
     - From a random start, all resets together at the minimum length
       (64 ns) and an access in the first cycle after them. Then in
       mid-pass the core reset alone (counters, tables and status cleared),
       the axil reset alone (no transfer accepted during it, pending flag
       cleared, active table kept, no pair lost), each lane reset alone
       (closing beat with ``ts_error``, relock), all resets at random
       ``ts_ready``, and ``axil_rst_n`` inside a core reset, with an access
       after each.
     - None
   * - ``+test=reset_phase``
     - From a random start, 16 lane resets stepped by 100 ps through a lane
       clock period and by 12 cycles between closing beats, every other one
       against a ready stall. Then 12 lane resets, one in each cycle from
       the 100th beat of a pair on, so that one meets the pass end. Then 16
       core resets stepped by 100 ps against each lane clock in turn. Every
       reset is followed by relock and a whole pair.
     - None
   * - ``+test=backpressure``
     - Valid gaps on every lane, ``ts_ready`` at random half the time, a
       1,600-cycle stall and twelve bursts between stalls of 100 to 250
       cycles. At least one pair must be dropped, and PAIRS_DROPPED must
       equal the pairs missing from the stream. Then 34 lock losses of lane
       2 at the parity-block header of a pair q, with lane 2 behind the
       first lane by 2.5 to 10.5 ns at the pins in 0.5 ns steps, each lag
       once with q in either store slot. ``ts_ready`` is held low from the
       end of pair q - 4, so the first lane starts pair q + 1 with q
       waiting and under 256 beats of room. The core sees a bit only once
       its 64-bit EB word is written, so the bench orders the two events by
       the launch of the word that completes the first lane's first symbol
       group of q + 1 and of the word that ends lane 2's parity-block header
       of q. PAIRS_DROPPED must rise by two (q + 1 rejected, q abandoned)
       when the first is more than 0.6 ns ahead, by one (q abandoned, q + 1
       not offered) when it is more than 2.4 ns behind, and by one or two
       between.
     - Pairs delivered and dropped
   * - ``+test=deskew``
     - Lanes 25, 47 and 64 ns behind lane 0 at UHBR20, with dropped pairs
       allowed and counted. At this skew lane 1 loses lock at the
       parity-block header of a pair while the other lanes have started the
       next one, so both store slots are abandoned in one cycle and
       PAIRS_DROPPED must rise by exactly two. The stream must resume
       within 4,000 cycles of the pair at which lane 1 can lock again by the
       rule of section 3.2, which the bench finds from the headers that it
       sent. Then UHBR10 with lanes 1 and 3 half a pair (198 ns) behind,
       where the lanes lock, never align and send nothing.
     - Lane skew at the pins, pairs delivered and dropped
   * - ``+test=uncorrectable``
     - Three-error codewords (L = 2, no root) and codewords with syndromes
       (0, 0, 1, 0), with exactly one closing beat with ``ts_error`` for each
       of the three flagged pairs. Four header errors in one pair of lane 3,
       then of lane 0, corrected with no lock loss. Five header errors in
       one pair of lane 3, which loses lock alone (LOCK_LOSSES 1, STATUS
       lanes 0x7) and abandons that pair (PAIRS_DROPPED 1), after which the
       stream resumes.
     - Beats of flagged pairs that differ from the sent data, when any
   * - ``+test=ppm_fast``
     - Lane clocks 300 ppm fast, first steady, then with ``rx_valid`` gaps
       of one to six cycles on every lane and single gaps of their own on
       lanes 1 and 3, with no EB overflow and no lock loss. Then lane 3
       sends noise on a 0.5 ns clock, so that its EB overflows (at least 50
       overflows in 200 cycles) and it loses lock, and lane 3 then picks up
       lane 0's stream and the four lanes align again. Last, core_clk
       stops for 260 ns early in a pair while every lane sends. Every EB
       fills and drops words, the rest of that pair must arrive whole, every
       lane loses lock once (LOCK_LOSSES rises by 4), PAIRS_DROPPED rises by
       exactly one for the next pair (rejected, or abandoned), and the lanes
       align again. A stop is outside the rated use (``doc/interface.rst``
       section 4). At this length the dropped words are not a whole number
       of blocks, so every lane loses lock, while a drop of whole blocks can
       leave a lane locked on a wrong pair boundary (section 5).
     - EB_OVERFLOWS, LOCK_LOSSES and beats skipped during the overflow,
       and the pair interrupted by the core_clk stop
   * - ``+test=uhbr10``
     - 3.2 ns lane clocks, block lock and delivery, and a 64 ns reset of
       lane 2 in mid-pass with its closing beat and relock.
     - None
   * - ``+test=axil``
     - Lane clocks 0.125% slow. ID, unmapped offsets, writes to read-only
       and unmapped offsets, every WSTRB byte of both shadow registers, AW
       before W and W before AW, a read and a write of one register in the
       same cycle, COMMIT written as 0 and a COMMIT with no pass running,
       counter reads and counter clears placed around pair completions.
       Accesses placed on the exact edges of a pass end, which the bench
       finds from the pair's first beat and the first-to-closing beat
       distance of an earlier pair: CORRECTED, UNCORRECTABLE and
       PAIRS_DECODED read at the counting edge (value before the pass),
       CORRECTED one core edge later (value after it), STATUS one axil_clk
       cycle after a pending commit is applied (bit 5 still set), COMMIT
       accepted at the edge of the pending commit (flag cleared one axil_clk
       cycle later, a shadow table written next never applied) and one axil_clk
       cycle later (flag 1, cleared by a further commit). Last,
       SLOT_ACTIVE_HI read at the edge at which a core reset clears it.
     - Counter reads next to an event, where each clear fell, and the
       first-to-closing beat distance
   * - ``+test=align_phase``
     - ``clk_div_align`` at both phases and across a change of phase, with
       AXI transfers at each. A core reset during back-to-back reads, none
       of which may take longer. Then a ``test_mode`` segment in which the
       lane clocks stop and the lanes send on core_clk through the test
       clock muxes, four pairs long, and a return to the lane clocks.
     - None
   * - ``+test=slots``
     - A table with bit 0 set, a shadow write without COMMIT, COMMIT in
       mid-pass and again while pending. A table of 64 slot words a pair
       with uncorrectable codewords, and one of 31 slot words a pair.
       Partial closing beats with ``ts_error`` through the bypass, through
       the FIFO behind a ready stall that outlasts the pass, and at random
       ``ts_ready``.
     - None

Every run also prints the counters at its end. Counter saturation needs 2^32
events and is not reached in a bench run. The lock-loss sweep of the
backpressure run steps the lock loss across the first lane's start of pair
q + 1, so that in some steps q + 1 is rejected in the last cycle of
``align_run`` and q is abandoned in the next, and both reach PAIRS_DROPPED
in the same cycle (section 5). The bench sees that cycle only through the
rise of the counter, since it cannot look inside the design. A monitor on
the pass control, built only for this purpose and not part of the bench,
counted three or four such steps out of 34 with each of the simulator seeds
1, 3 and 7, with q in store slot 0 in two of them each time. Two
abandonments in one cycle are reached by the deskew run. The mutation check
of the sign-off (``make function``) also runs all twelve runs, with no mutant, on the RTL as
Yosys reads it, so the bench covers Yosys's reading of the design as well.
The exception is ``dpin_clock_reset``, which the check simulates as written
and draws no mutant from, because Yosys reads the divider's blocking load
(section 8.2) as a nonblocking one.

The latency run measures lane skew between the rx_clkN edges that launch the
words holding a pair's first bit on each lane. Because of the random lane
clock phases and the word boundaries, that skew lies up to about a
nanosecond either side of the skew that the run sets. The plusargs
``+late_ns`` and ``+limit_ns`` move the two skewed cases of the latency run
for a sweep, and the default run uses neither.

While core_clk is stopped, several overflow events of a lane fall between
two samples of its toggle synchronizer and are counted as one or none, so
the ppm_fast run requires only that EB_OVERFLOWS rises across the stop.

14.1 Surviving mutants
----------------------

The mutation check of the current bench (run 27) catches 28 of the 30 mutants
drawn over all modules and 18 of the 20 drawn in control logic. Four
survivors remain, and they cannot change what the ports show, for the reasons
given below. The draw no longer includes ``dpin_clock_reset`` (section 14),
so its numbers differ from those of the release runs up to run 26, which
drew from that module too. The survivors, and two mutants that the bench
catches only in one case each, are listed in the following table by their
number in the check's list.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Mutant
     - Answer
   * - 7
     - Lane 3 capture, ``!have_low_q`` stuck at 1 in ``low_load``
     - Argument A
   * - 17
     - Lane 3 EB, write enable stuck at 1 at the macro pin
     - Caught by ``+test=ppm_fast``, in the core_clk stop. Every write
       that the EB holds back when it is full then lands on the oldest
       unread word, which belongs to the interrupted pair, and that pair
       no longer arrives whole.
   * - 22
     - Solver queue, ``pending[3]`` stuck at 1
     - Argument B
   * - 29
     - Solver queue, ``push[1]`` inverted where the fourth place of the
       order is written
     - Caught by ``+test=latency``, in the case with lane 1 one core cycle
       behind the other lanes. Lane 1 then takes the fourth place, its
       entry keeps the lane 0 that the last drain left there, and its
       pair is never served.
   * - 91
     - Packer, ``word_done | word_abort`` inverted in ``end_before``
     - Argument C
   * - 99
     - Solver, ``!drop_slot[stage_slot]`` stuck at 1 in ``stage_take``
     - Argument B

Argument A. The low word register loads in every valid cycle instead of
only in those that carry the first word of a pair of PHY words. The extra
loads take the second word, which is never written from that register. A
write needs ``have_low_q`` high, and ``have_low_q`` is set by a valid cycle
that loads the register in both designs and is cleared by the next valid
cycle or by the reset, so every write takes the same low word as in the
design. The mutant changes only the macro's write data pins while its write
enable is low, which the macro ignores.

Argument B. Both mutants let the solver run a codeword of a pair that was
abandoned at a lock loss (section 5), which the design drops unserved.
Mutant 22 keeps lane 3's entry of such a pair in the queue, and mutant 99
takes the staged codeword in the cycle of the drop. The results of the
abandoned codeword are never stored, because the lane's result sets are
written only for an occupied slot, and the slot was freed at the clock edge
that issued the drop. It stays free until a new pair is accepted, which
needs ``align_run``, so it needs a relock (31 headers, at least 128 cycles)
and a new alignment, long after the extra iterations have ended. These
iterations (one codeword for mutant 99, the two codewords of lane 3 for
mutant 22) delay no codeword that is decoded either. A pair has entries in
the solver queue only once a lane has ended it, and a pair that is still
decoded after the lock loss has ended on every lane. Within the deskew range
of section 3.3 a lane ends a pair at least 102 cycles after the latest lane
ends the pair before it (96 cycles of deskew backlog read at twice the line
rate), while the solver serves the eight codewords of that earlier pair in
34 cycles from its last push (section 10.1). The abandoned codeword
therefore never shares the solver with a codeword whose result is used, and
no port changes. Lane skew beyond the deskew range is outside the
specification.

Argument C. ``ended_q`` marks a pair whose last word reached the packer
before its pass end, and it is never set. The pass control registers the
pass end (``pass_done``) from the same pipeline stage, with the same reset
and lane-reset clear, as the payload pipeline register behind the last word
(``pay_last``), so the two are high in the same cycles, and the slot
demultiplexer registers both alike. The last word therefore always comes
with ``word_done``, ``ended_q`` stays 0 from the first reset on, and
``end_before`` is 0 in the design and in the mutant.
