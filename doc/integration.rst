==============================================
dpin DisplayPort IN Adapter Integration Notes
==============================================

1. Instances
============

The router carries two DisplayPort IN adapters, and both are instances of
the one hardened ``dpin`` block. The two instances share the same GDS, LEF,
Liberty and netlist, and each is placed with its west edge abutting its own
receive PHY. The ports, registers and stream rules are specified in
``doc/interface.rst`` and the design in ``doc/spec.rst``.

2. Clocks
=========

The router supplies the clocks below to each instance.

=================  =====================  ================================================
Input              Source                 Requirement
=================  =====================  ================================================
``core_clk``       Router PLL             1.0 GHz, north-centre pin
``clk_div_align``  core_clk flop of the   High in the core cycle before each rising edge
                   AXI fabric's domain    of the fabric's 500 MHz clock, toggling in every
                                          core cycle, also during every reset
``rx_clk0`` to 3   Receive PHY            Recovered lane clocks, enter with their data
=================  =====================  ================================================

The block divides ``core_clk`` by two and takes the phase from
``clk_div_align``, so its axil_clk matches the fabric's clock at the AXI
ports. In the top's constraints axil_clk is the generated clock on the output
of the block's clock buffer (``dpin_clock_buffer``), core_clk divided by two.
Both instances can take ``clk_div_align`` from one flop. The lane clocks are
asynchronous to the core clock and to each other, and the block's own
synchronizers take every crossing.

2.1 Insertion delays as built
-----------------------------

The mean clock arrival at the registers, from each clock pin, is given in
the following table for the router's balancing (sign-off figures of run 09,
the release run, commit 51e767b). The port budgets of ``doc/interface.rst``
count from these mean arrivals.

=============  ==========  ==========  ==========
Clock          SS (ps)     TT (ps)     FF (ps)
=============  ==========  ==========  ==========
core_clk       293.7       222.4       182.2
axil_clk       312.3       217.9       164.0
rx_clk0        157.2       112.0       86.3
rx_clk1        160.3       113.9       87.5
rx_clk2        158.4       112.8       86.8
rx_clk3        150.6       107.0       82.2
scan_clk       293.9       222.0       181.4
=============  ==========  ==========  ==========

axil_clk counts from the core_clk pin, since its divider is clocked there.

3. Reset sequencing
===================

Each reset input must stay low for at least 64 ns while the clocks of the
domains that it resets are running. In practice ``core_clk``,
``clk_div_align`` and every lane clock must run before the resets are
released. A lane whose PHY has no recovered clock yet must keep its
``rx_rst_nN`` low until its clock has run for 64 ns. The inputs may be
released in any order.

A PHY that retrains one lane asserts that lane's reset alone. The pair in
progress then closes on the stream with ``ts_error``. A core reset stops the
stream with no closing beat, so the transport layer must be reset with it or
must discard the packet that it has open when the core reset is asserted.

4. Floorplan
============

The keep-out at the south-west corner of the block, 25% of its width by 30%
of its height, holds the router's process monitor and thermal sensor. The
block places no cell and routes no signal there. The pins are placed as
follows.

=======  =====  ===============================================================
Edge     Layer  Pins
=======  =====  ===============================================================
West     M4     ``rx_`` lane groups above the keep-out, lane 0 northmost
East     M4     ``ts_`` pins, north of the FIFO banks in the south-east corner
North    M5     ``axil_`` pins, ``clk_div_align``, ``core_rst_n``,
                ``axil_rst_n``, ``core_clk`` at the centre
South    M5     Test pins between the keep-out and the FIFO banks
Top      M9     Supply straps of the M8 and M9 mesh
=======  =====  ===============================================================

The lane pin order within a group is in ``doc/interface.rst``. Signals use
M1 to M7, and M8 and M9 carry power.

The die is 131.328 x 209.520 um, 776 rows of 0.270 um, so every orientation
keeps the rails on the router's row pattern. The allowed orientations and
what each does to the pin edges and the keep-out are given in the following
table. The west edge must face the block's receive PHY, so R0 and MX are the
orientations for a PHY on the west, and MY and R180 for a PHY on the east.

===========  ============================  ======================  ==========================
Orientation  Lane pins and PHY             AXI, ``core_clk`` pins  Keep-out corner
===========  ============================  ======================  ==========================
R0           West, lane 0 northmost        North                   South-west
MX           West, lane 0 southmost        South                   North-west
MY           East, lane 0 northmost        North                   South-east
R180         East, lane 0 southmost        South                   North-east
===========  ============================  ======================  ==========================

The ``ts_`` pins and the FIFO banks always take the edge opposite the lane
pins, and the test pins the edge opposite the AXI pins. The router's process
monitor and thermal sensor go in the keep-out of each instance, which the
LEF abstract leaves open on M1 to M7. The block's M8 and M9 mesh passes over
it, so the router's cells there take their supply from the block's straps
or from their own grid below M8.

4.1 Supply connection
---------------------

VDD and VSS are M9 straps 1.6 um wide, a VDD and a VSS strap 1.6 um apart
in every 10.8 um, running over the whole block. They are the block's only
supply pins, and the router connects to them along their length. The
block's static drop was analysed with the supply fed at these straps.

5. Hand-off views
=================

The Makefile builds the hand-off views from the checkout, as listed below.

=====================  ========================================================
View                   Content
=====================  ========================================================
GDS                    Routed layout of the block
LEF                    Abstract with pins and obstructions
Liberty                Timing model of the block at the sign-off corners
Netlist                Scan-inserted gate-level netlist
SPEF                   Extracted parasitics of the routed block
SDC                    Constraints of each mode, ``func`` and ``shift``
Gray bus report        Bit-to-bit skew and maximum delay of each of the eight
                       Gray pointer buses against 200 ps and 800 ps
=====================  ========================================================

The SRAM macros have typical views only, so the timing of paths through
them, and figures in these views that rest on them, are estimates.

6. Scan
=======

The block has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``. In
shift mode ``test_mode`` and ``scan_en`` are 1, scan_clk enters on the
``core_clk`` pin at 100 MHz and reaches every register, and the clock gates
are forced on. In the functional mode ``test_mode`` and ``scan_en`` must be
held at 0, and ``scan_out`` is then low, since each chain drives it through
an AND with ``scan_en``. The first placement run of the flow has eight chains
of 1,153 or 1,154 flops (9,225 in all, the axil_clk divider left out), with DLLx1 lockup latches where a
chain passes from one clock tree to another. The chains are described in
section 13 of ``doc/spec.rst``.

7. Power and IR drop
====================

The block's static IR drop is at most 2% per rail, measured from its M9
supply pins with 3 mW for each 64x64 or 128x64 macro and 5 mW for each
256x128 macro at full rate. The drop of the router's grid up to those pins
adds to it, so the chip's IR limit must be shared between the top level and
the block, with the block's 2% counted against it. The two instances draw
their power independently.

In the bench's workload run (four lanes at UHBR20, 7.92 us), one instance
draws 96.4 mW at the typical corner, of which 79.8 mW is in the macros at
their typical-view figures and 6.8 mW in the clock network (sign-off power
of run 09, commit 51e767b). The static drop with that power is 1.91% on VDD
and 1.69% on VSS.
