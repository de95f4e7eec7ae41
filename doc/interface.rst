==============================================
dpin DisplayPort IN Adapter Interface
==============================================

1. Ports
========

The block takes four PHY lanes on its west edge, drives the transport stream
on its east edge and has its clock, resets, phase input and AXI4-Lite slave
on its north edge. The test ports are on the south edge. Every port is a
scalar or a packed vector of the top module ``dpin``, and N stands for the
lane number 0 to 3.

1.1 West edge
-------------

The PHY lane ports are listed below, one group per lane.

=============  ===  =====  =========  =============================================
Name           Dir  Width  Clock      Description
=============  ===  =====  =========  =============================================
rx_clkN        in   1      (clock)    Lane N recovered clock
rx_dataN       in   32     rx_clkN    Lane N data, bit 0 earliest
rx_validN      in   1      rx_clkN    ``rx_dataN`` carries a word
rx_rst_nN      in   1      async      Lane N reset, active low
=============  ===  =====  =========  =============================================

1.2 East edge
-------------

The transport stream ports are listed below.

=============  ===  =====  =========  =============================================
Name           Dir  Width  Clock      Description
=============  ===  =====  =========  =============================================
ts_data        out  128    core_clk   Four slot words, the first in bits [31:0]
ts_valid       out  1      core_clk   A beat is offered
ts_ready       in   1      core_clk   The transport layer takes the beat
ts_first       out  1      core_clk   First beat of a packet
ts_last        out  1      core_clk   Last beat of a packet
ts_bytes       out  5      core_clk   Valid bytes in the beat (4, 8, 12 or 16)
ts_error       out  1      core_clk   The pair closed by this beat has an error
=============  ===  =====  =========  =============================================

1.3 North edge
--------------

The clock, phase, reset and AXI4-Lite ports are listed below.

=============  ===  =====  =========  =============================================
Name           Dir  Width  Clock      Description
=============  ===  =====  =========  =============================================
core_clk       in   1      (clock)    1.0 GHz core clock, scan_clk in shift mode
clk_div_align  in   1      core_clk   Phase of the fabric's 500 MHz clock
core_rst_n     in   1      async      Core reset, active low
axil_rst_n     in   1      async      AXI reset, active low
axil_awaddr    in   12     axil_clk   Write address (byte address)
axil_awvalid   in   1      axil_clk   Write address valid
axil_awready   out  1      axil_clk   Write address ready
axil_wdata     in   32     axil_clk   Write data
axil_wstrb     in   4      axil_clk   Write byte strobes
axil_wvalid    in   1      axil_clk   Write data valid
axil_wready    out  1      axil_clk   Write data ready
axil_bresp     out  2      axil_clk   Write response, always OKAY (0)
axil_bvalid    out  1      axil_clk   Write response valid
axil_bready    in   1      axil_clk   Write response ready
axil_araddr    in   12     axil_clk   Read address (byte address)
axil_arvalid   in   1      axil_clk   Read address valid
axil_arready   out  1      axil_clk   Read address ready
axil_rdata     out  32     axil_clk   Read data
axil_rresp     out  2      axil_clk   Read response, always OKAY (0)
axil_rvalid    out  1      axil_clk   Read data valid
axil_rready    in   1      axil_clk   Read data ready
=============  ===  =====  =========  =============================================

1.4 South edge
--------------

The test ports are listed below. In the functional mode ``test_mode`` and
``scan_en`` must be 0.

=============  ===  =====  =========  =============================================
Name           Dir  Width  Clock      Description
=============  ===  =====  =========  =============================================
test_mode      in   1      static     Test clock muxes and reset hold
scan_en        in   1      scan_clk   Scan shift enable, clock gates forced on
scan_in        in   8      scan_clk   Scan chain inputs, one per chain
scan_out       out  8      scan_clk   Scan chain outputs, one per chain
=============  ===  =====  =========  =============================================

Each ``scan_out`` bit is driven through an AND with ``scan_en``, so it is low
in the functional mode. ``test_mode`` selects the clock at the test clock muxes,
whose two inputs can both pass for a moment while it changes, so it may
change only while the clocks on both inputs are low or stopped (as in the
bench's align_phase run, which switches it where core_clk and the divided
clock are both low, with the lanes paused).

1.5 Port timing
---------------

The port budgets are given in the following table. Inputs are driven by
``BUFx4_ASAP7_75t_L``. The reset inputs are asynchronous and have no budget
against a clock. Each is synchronized on the block, and every path from a
reset input to the first stage of a synchronizer is bounded by 0.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 22 10 16

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Load
     - Reference
   * - ``rx_dataN``, ``rx_validN``
     - func
     - 0.10 min, 0.72 max of 1.6 ns
     -
     -
     - rx_clkN at the pin
   * - ``ts_*``
     - func
     - ``ts_ready`` 0.45 ns
     - 0.45 ns
     - 10 fF
     - core_clk
   * - ``axil_*``
     - func
     - 1.0 of 2.0 ns
     - 1.0 of 2.0 ns
     - 20 fF
     - axil_clk at the boundary
   * - ``clk_div_align``
     - func
     - 0.5 of 1.0 ns
     -
     -
     - core_clk
   * - ``core_rst_n``, ``axil_rst_n``, ``rx_rst_nN``
     - func
     - Asynchronous, 0.8 ns to the first synchronizer stage
     -
     -
     - none
   * - ``test_mode``, ``scan_*``
     - func
     - Static, 50% of the core period
     - 50% of the core period
     - 10 fF
     - core_clk
   * - Every port
     - shift
     - 4.0 of 10 ns
     - 4.0 of 10 ns
     - 10 fF
     - scan_clk

2. PHY lane interface
=====================

``rx_dataN`` and ``rx_validN`` are launched by the PHY on the rising edge of
``rx_clkN``, which enters beside them, and are captured on the block at the
pins. ``rx_dataN[0]`` is the earliest bit of the word. A word with
``rx_validN`` low carries nothing and is skipped, so the bit stream of a lane
is the concatenation of its valid words. The line format of that stream is
given in ``doc/spec.rst``.

The lane clocks are asynchronous to ``core_clk`` and to each other. Each runs
at the rate's nominal frequency within +/-300 ppm, with down-spread, as in
the following table.

=========  =================  ===========
Rate       rx_clkN            Period
=========  =================  ===========
UHBR20     625 MHz            1.6 ns
UHBR13.5   421.875 MHz        2.37 ns
UHBR10     312.5 MHz          3.2 ns
=========  =================  ===========

The pins of each lane form one group on the west edge. The groups lie above
the keep-out with lane 0 northmost, and within a group the pins are ordered
from north to south as follows, which puts ``rx_clkN`` in the middle.

==========  ===========================
Position    Pin
==========  ===========================
1           rx_rst_nN
2 to 17     rx_dataN[31] to rx_dataN[16]
18          rx_clkN
19 to 34    rx_dataN[15] to rx_dataN[0]
35          rx_validN
==========  ===========================

3. Transport stream
===================

3.1 Handshake
-------------

A beat is transferred at a rising edge of ``core_clk`` at which ``ts_valid``
and ``ts_ready`` are both high. Once ``ts_valid`` is high, ``ts_data``,
``ts_first``, ``ts_last``, ``ts_bytes`` and ``ts_error`` hold until the beat
is transferred. The only exception is the core reset (section 3.4).
``ts_valid`` does not wait for ``ts_ready``, and ``ts_ready`` may change in
any cycle. The outputs are driven directly from flops.

3.2 Packets and ts_bytes
------------------------

The stream carries the kept slot words of each pair in slot-time order. Slot
word w of a beat is ``ts_data[32w+31:32w]``, and byte l of a slot word comes
from lane l. A packet holds the slot words of one pair only. It closes after
64 slot words (16 beats, 256 bytes) or at the pair's last kept slot word, so
a pair of all data slots sends 456 slot words in seven packets of 64 words
and one of 8.

``ts_first`` marks the first beat of a packet and ``ts_last`` its last.
``ts_bytes`` is four times the number of slot words in the beat. It is 16 on
every beat except the closing beat of a pair, which can hold 4, 8, 12 or 16
bytes. The unused slot words of a partial beat are 0. A pair with no kept
slot word sends no beat.

3.3 ts_error
------------

``ts_error`` can be 1 only on the closing beat of a pair, which also has
``ts_last`` set. It is 1 when any codeword of the pair was uncorrectable or
when a lane reset abandoned the pair's correction pass, and 0 otherwise. The
earlier beats of such a pair are not marked, and their data can already
contain a wrong correction. Apart from ``ts_error`` and the packet marks and
byte counts, the data of the beats of a pair that closes with ``ts_error`` is
not specified. The error of a pair that sends no beat shows only in the
counters.

When a lane reset abandons a pass, the beat that the packer holds leaves as
the pair's closing beat with ``ts_last`` and ``ts_error`` set and its own
byte count, and the rest of the pair is not sent. Beats that were already in
the FIFO ahead of it leave normally.

3.4 Resets and the stream
-------------------------

The effect of each reset on the stream is given below.

============  =================================================================
Reset         Stream
============  =================================================================
core_rst_n    ``ts_valid`` falls once the synchronized reset is asserted, even
              when a beat was offered and not taken, and stays low through the
              reset. The open packet gets no closing beat and the FIFO is
              emptied. The active table is then empty, so the stream stays
              idle until a commit has been applied.
rx_rst_nN     Asserted while the lanes run aligned, it closes the pass in
              progress as in section 3.3 and discards the other pairs in
              flight. Asserted while they do not, it leaves alone the pairs
              that had ended on every lane before the lanes lost alignment,
              and these still come out. The stream then carries nothing more
              until the lanes are locked and aligned again.
axil_rst_n    No effect.
============  =================================================================

A pair that starts while two earlier pairs have not finished their correction
pass, or while one has not and the FIFO has room for fewer than 256 beats, is
dropped whole and counted in PAIRS_DROPPED. When a lane loses lock, the pairs
that have started but not yet arrived on every lane are dropped whole and
also counted in PAIRS_DROPPED, one each. Apart from the cases in the table
above, the stream therefore never carries part of a pair.

4. Clocks and clk_div_align
===========================

The block divides ``core_clk`` by two to make axil_clk, and it takes the
phase of the divided clock from ``clk_div_align``. The router must drive
``clk_div_align`` from a ``core_clk`` flop, high in the core cycle before each
rising edge of its fabric's 500 MHz clock and low in the other, so that
``clk_div_align`` toggles in every core cycle. The waveform at three
consecutive core edges is shown below.

======  =====================================  ===============  ================
Edge    clk_div_align in the cycle before it   axil_clk         Fabric clock
======  =====================================  ===============  ================
n       1                                      rises            rises
n+1     0                                      falls            falls
n+2     1                                      rises            rises
======  =====================================  ===============  ================

``clk_div_align`` must toggle whenever ``core_clk`` runs in the functional
mode, during every reset too, since axil_clk is a copy of it one core cycle
later and stops when it stops. A change of phase stretches one axil_clk phase
to two core cycles and never shortens one. The input is not used in shift
mode.

``core_clk`` must run at its rated frequency while any lane is out of reset.
After a stop of ``core_clk``, every lane must be reset before the stream is
used.

5. Resets
=========

Each reset input is active low, asynchronous and synchronized on the block
by two flops in every domain that uses it. It must stay low for at least
64 ns while the clocks of the domains that it resets are running, and the
inputs may be asserted and released in any order. No port accepts a transfer
while the logic behind it is in reset, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Reset
     - AXI ports
     - Stream
     - Lane inputs
   * - ``core_rst_n``
     - Answer. The counters, SLOT_ACTIVE and STATUS bits 4 to 0 read 0.
     - ``ts_valid`` low
     - Ignored, since every lane's EB is reset
   * - ``axil_rst_n``
     - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low
     - No effect
     - No effect
   * - ``rx_rst_nN``
     - Answer
     - Section 3.4
     - Lane N ignored

Every reset takes effect, and ends, two edges of its domain's clock after
the input is sampled, because of the synchronizer. The lane lock bits of
STATUS clear one core edge later, three edges after the input is sampled.
The AXI slave takes requests again once the synchronized axil reset has
ended. A request that is valid in the first cycle after the reset ends is
held by its valid signal until it is accepted, and it completes normally.
Lane data is used again once the lane's synchronized resets have ended, and
the lane then hunts for block lock.

6. Registers
============

6.1 Register map
----------------

The AXI4-Lite slave has 32-bit registers at 12-bit byte addresses in the
axil_clk domain. The counters, the active table and the lock and alignment
status are kept in the core domain and are cleared by the core reset. The
shadow table and the commit request are cleared by the axil reset. The map
is given below.

======  ==============  ======  ===========  ====================================================
Offset  Name            Access  Reset        Description
======  ==============  ======  ===========  ====================================================
0x000   ID              RO      0x4450_4E02  Block identifier, revision 2
0x004   CONTROL         W1S     0            Slot-table commit request and pending flag
0x008   STATUS          RO      0            Lane lock, alignment and commit pending
0x010   SLOT_NEXT_LO    RW      0            Shadow slot table, slots 31 to 0
0x014   SLOT_NEXT_HI    RW      0            Shadow slot table, slots 63 to 32
0x018   SLOT_ACTIVE_LO  RO      0            Active slot table, slots 31 to 0
0x01C   SLOT_ACTIVE_HI  RO      0            Active slot table, slots 63 to 32
0x020   CORRECTED       RO      0            Corrected symbols
0x024   UNCORRECTABLE   RO      0            Uncorrectable codewords
0x028   PAIRS_DROPPED   RO      0            Pairs rejected for lack of room or lost to alignment
0x02C   EB_OVERFLOWS    RO      0            Elastic-buffer overflows, all lanes
0x030   LOCK_LOSSES     RO      0            Lock losses, all lanes
0x034   PAIRS_DECODED   RO      0            Pairs that completed a correction pass
0x040   COUNTER_CLEAR   WO      none         Clears counters
======  ==============  ======  ===========  ====================================================

Other offsets and COUNTER_CLEAR read 0. Writes to RO registers and to
unmapped offsets are ignored. Every response is OKAY. ``axil_wstrb`` applies
to the RW registers, where a byte with its strobe low keeps its value.
Writes to CONTROL and COUNTER_CLEAR act on the written data whatever the
strobes.

6.2 Fields
----------

The fields of CONTROL, STATUS and COUNTER_CLEAR are given below. Bits not
listed read 0 and are ignored on write.

===============  ======  =======================================================
Register         Bits    Field
===============  ======  =======================================================
CONTROL          0       COMMIT. Writing 1 requests a slot-table commit, writing
                         0 has no effect. Reads the pending flag, which is 1
                         until the commit has been applied.
STATUS           3:0     Lane locked, bit N for lane N
STATUS           4       Aligned (the four lanes run aligned)
STATUS           5       Commit pending, the same flag as CONTROL bit 0
COUNTER_CLEAR    5:0     Writing 1 in bit n clears counter n (0 CORRECTED,
                         1 UNCORRECTABLE, 2 PAIRS_DROPPED, 3 EB_OVERFLOWS,
                         4 LOCK_LOSSES, 5 PAIRS_DECODED)
===============  ======  =======================================================

Bit n of the slot tables (SLOT_NEXT and SLOT_ACTIVE, with the HI register
holding slots 63 to 32) keeps slot n for this stream when it is 1. Bit 0
can be written and read, but slot 0 is the frame header slot and is never
kept.

Every counter is 32 bits wide and saturates at 0xFFFF_FFFF. At the end of each
correction pass CORRECTED adds the register length L of every correctable
codeword (up to 16 a pair), UNCORRECTABLE adds one for each uncorrectable
codeword and PAIRS_DECODED adds one. PAIRS_DROPPED adds one for each pair
rejected for lack of store or stream room, and one for each pair abandoned
because the lanes lost alignment, which can be two in one cycle. EB_OVERFLOWS
and LOCK_LOSSES add one for each lane on which the event happens. A lane
reset is not counted as a lock loss.

Every pair that is offered to the decoder, which is every pair that starts
while the lanes run aligned (STATUS bit 4), shows in exactly one of
PAIRS_DECODED and PAIRS_DROPPED once it has left the store. At any time at
most two offered pairs are still in flight and show in neither. The sum
does not hold across the following events.

* A lane reset asserted while the lanes run aligned discards the pairs in
  flight and the pass in progress, and counts none of them.
* The core reset clears the pairs in flight and the counters.
* COUNTER_CLEAR and saturation act on each counter alone.

Releases up to 1.1 read 0x4450_4E01 in ID and left abandoned pairs out of
PAIRS_DROPPED. Revision 2 was made as an ECO on the routed
release 1.1 layout, with no register added.

6.3 Access rules
----------------

Write and read transfers follow AXI4-Lite. The slave accepts one write and
one read at a time, and its read and write channels are independent. The
outcome wherever two requests or a request and an event meet on one register
or resource is given below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A read and a write of one register accepted in the same cycle
     - The read returns the value before the write, and the write takes
       effect.
   * - AW and W of one write
     - The order is free. AW first, W first or both in one cycle give the
       same result. The write happens when both have been accepted, and
       the response follows.
   * - A second write or read while one is outstanding
     - A second write is accepted on neither AW nor W until the response of
       the first has been taken. A second read likewise waits for the data
       of the first.
   * - A write to SLOT_NEXT while the stream uses the table
     - Only the shadow table changes. The active table changes only at a
       commit, which is applied at a pair boundary, so every pair uses one
       table.
   * - A write to SLOT_NEXT while a commit is pending
     - The order is free. The commit copies the shadow as it is at the pair
       boundary, so a write that completes earlier is included and a later
       one waits for the next commit. Software that needs a known table
       writes the shadow only while STATUS bit 5 is 0.
   * - COMMIT written while a commit is pending
     - The flag stays 1 and one commit is applied. The active table changes
       at a core edge, and the flag clears at the first axil_clk edge after
       that core edge. A COMMIT accepted at that axil_clk edge wins, so the
       flag stays 1 and a further commit is applied at the next pair
       boundary. A COMMIT accepted at an earlier axil_clk edge, including
       the edge at which the table changes, is covered by the commit, so the
       flag still clears at that first edge and no further commit is
       applied. A commit that is pending when a pass ends is applied at the
       core edge before the one at which the counters of that pass count.
   * - COMMIT with no correction pass running
     - The stream is then at a pair boundary, so the commit is applied at
       once. A read accepted two axil_clk cycles or more after the write
       returns 0.
   * - A counter read while the counter counts
     - The read returns the value that the counter held before the axil_clk
       edge that accepts the read, with all 32 bits from that value. A read
       accepted at the core edge at which the counter counts therefore
       returns the count without the event. SLOT_ACTIVE and STATUS are read
       the same way, also at the edge at which the core reset clears them.
       With ``ts_ready`` high and the stream FIFO empty, the counters of a
       pass count at the second core edge before the edge that transfers
       the pair's closing beat when that beat holds only slot words of
       slot-times 460 to 463 (as with every data slot kept), and at the core
       edge before it otherwise.
   * - A counter at 0xFFFF_FFFF
     - It stays at 0xFFFF_FFFF until cleared, and further events are lost.
   * - COUNTER_CLEAR against an event of that counter
     - The clear acts in one core cycle, the first of the axil_clk cycle
       that begins at the edge accepting the write. The counter reads 0
       after that core cycle, and an event that reaches the counter in it
       is lost. An event that reaches the counter in the second core cycle
       of that axil_clk cycle is counted after the clear.
   * - COUNTER_CLEAR against a drop in PAIRS_DROPPED
     - A rejection reaches the counter two core cycles after the pair is
       rejected, and an abandonment one core cycle after the lanes lose
       alignment. The last drop that a clear removes is therefore decided
       one core cycle later for abandonments than for rejections, as the
       specification gives in section 5. A rejection in the last cycle
       before the lanes lose alignment arrives together with the
       abandonments of that loss, and the clear keeps or removes them
       together.
   * - COUNTER_CLEAR and a read of that counter in the same cycle
     - The read returns the value before the clear.
   * - The axil reset while a commit is pending
     - The flag is cleared. The active table keeps its value, or holds the
       shadow table if the pair boundary came first, never a mix of both.
       The same holds inside a core reset, so a commit whose flag the axil
       reset has cleared is not applied when the core reset ends.
   * - The core reset while a commit is pending
     - The active table is cleared and the flag stays 1. The commit is
       applied as soon as the core reset ends, since the idle stream is at
       a pair boundary.
