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
ports. The timing models relate the AXI ports to the ``core_clk`` pin, and
section 5.3 gives the constraint that times them at the top. Both instances
can take ``clk_div_align`` from one flop. The lane clocks are
asynchronous to the core clock and to each other, and the block's own
synchronizers take every crossing.

``core_clk`` must run at its rated frequency while any lane is out of reset.
After a stop of ``core_clk``, every lane must be reset before the stream is
used.

2.1 Insertion delays as built
-----------------------------

The mean clock arrival at the registers, from each clock pin, is given in
the following table for the router's balancing (sign-off figures of run 26,
release 1.2, whose layout is byte for byte that of trial 24a). The port budgets of
``doc/interface.rst`` count from these mean arrivals. Against release 1.1
(run 19) the core_clk and scan_clk means rose by 0.2 ps and the axil_clk
mean fell by 0.9 to 1.6 ps, and the lane clocks moved by 0.1 ps at most.

=============  ==========  ==========  ==========
Clock          SS (ps)     TT (ps)     FF (ps)
=============  ==========  ==========  ==========
core_clk       294.8       223.3       182.4
axil_clk       302.0       224.9       181.4
rx_clk0        82.2        62.6        52.2
rx_clk1        82.6        62.9        52.4
rx_clk2        80.6        61.5        51.4
rx_clk3        82.3        63.2        53.3
scan_clk       293.9       222.6       181.8
=============  ==========  ==========  ==========

axil_clk counts from the core_clk pin, since its divider is clocked there.

2.2 Lane skew
-------------

The block aligns lanes whose pair starts differ by up to 64 core cycles at
its west pins, but its latency meets the 380-cycle requirement only up to
17 ns of lane-to-lane skew at those pins, and reaches 425 cycles at the
64-cycle limit (``doc/spec.rst`` section 10.1). With ``ts_ready`` high no
pair is dropped below 37 ns of skew, and near the limit up to one pair in
three is dropped (section 10.3). The receive PHY and the routing to the
block must therefore keep the skew between the lanes' words at the west pins
within 17 ns where the 380-cycle latency is needed.

3. Reset sequencing
===================

Each reset input must stay low for at least 64 ns while the clocks of the
domains that it resets are running. In practice ``core_clk``,
``clk_div_align`` and every lane clock must run before the resets are
released. A lane whose PHY has no recovered clock yet must keep its
``rx_rst_nN`` low until its clock has run for 64 ns. The inputs may be
released in any order. A stop of ``core_clk`` is followed by a reset of
every lane (section 2).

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

``make handoff`` builds the hand-off views from the checkout and the routed
database, as listed below. A build from another database names it in
``HANDOFF_RESULTS``.

=====================  =========================================  ========================================
View                   Files                                      Content
=====================  =========================================  ========================================
GDS                    ``dpin.gds``                               Routed layout of the block
LEF                    ``dpin.lef``                               Abstract with pins and obstructions
Netlist                ``dpin.v``                                 Scan-inserted gate-level netlist
Scan chains            ``dpin_scan_chains.json``                  Chains traced in the netlist
SPEF                   ``dpin_slow.spef``, ``dpin_fast.spef``     Extracted parasitics (one RC set)
SDC                    ``dpin_MODE_CORNER.sdc``                   Plain constraints of ``func`` and
                                                                  ``shift`` at SS and FF
Liberty                ``dpin_MODE_CORNER.lib``                   Timing models of ``func`` and
                                                                  ``shift`` at SS and FF
Gray bus report        ``dpin_gray_buses.txt``                    Bit-to-bit skew and maximum delay of the
                                                                  eight Gray pointer buses
=====================  =========================================  ========================================

The SRAM macros have typical views only, so the timing of paths through
them, and figures in these views that rest on them, are estimates.

5.1 Constraints
---------------

Each hand-off SDC is plain SDC in ps and fF. It sources no file, holds no
Tcl beyond SDC commands and names no variable, so a timer reads it without
the sign-off tool or the build tree. It is written by
``scripts/handoff/plain_sdc.tcl`` and ``plain_sdc.py`` from the project's
constraints as sign-off reads them on the routed block, in one session per
mode and corner with only that corner's libraries. Every exception keeps
the reason written above it in the project's constraints, and a line that
the project adds there, such as a clock-path transition limit, is carried
over.

The port budgets count from the mean clock arrival at the block's
registers, and that arrival differs between the corners. In the project's
constraints each budget refers to the register nearest the mean
(``-reference_pin``). In the hand-off SDC each clock that a budget uses has
a virtual twin (``core_clk_io``, ``axil_clk_io``, ``scan_clk_io``) with the
same period, waveform and uncertainty, whose latency is the early and late
arrival at that register, and the port delays refer to the twin. Exceptions
that name a clock also name its twin. One file therefore serves one corner
only, and a run of the top at SS reads ``dpin_func_ss.sdc`` and
``dpin_shift_ss.sdc``. The latencies of the release 1.1 database are given
in the following table (hand-off views of run 19, commit 97d6dcc).

=============  ======================  ======================
Clock          SS early / late (ps)    FF early / late (ps)
=============  ======================  ======================
core_clk_io    271.857 / 317.114       168.435 / 196.012
axil_clk_io    282.160 / 325.020       169.935 / 194.661
scan_clk_io    270.451 / 316.860       168.198 / 195.027
=============  ======================  ======================

A timer that reads these files must use on-chip variation, which each file
sets, and propagated clocks, which each file sets on the block's own
clocks. Sign-off also enables the recovery, removal and clock gating
checks, which are settings of the timer and not of the SDC.

Input paths are timed exactly as sign-off times them. Output paths lose the
clock reconvergence credit between the launching register and the register
that the budget refers to, since a virtual clock shares no tree with the
block. Their slack therefore reads lower than sign-off's by that credit
(46.6 ps on ``ts_data[123]`` at SS on the release 1.0 database, 276.4 ps
against sign-off's 322.9 ps), which is on the safe side.

``make handoff`` times ``dpin.v`` with the SPEF and these files in OpenSTA,
one session per mode and corner, and fails where a worst setup or hold
slack differs from sign-off's figure of the same database by more than
2 ps, or where a hand-off SDC sources a file or holds Tcl. The release
1.1 database gave the following figures (run 19, commit 97d6dcc). Moving
one budget of ``dpin_func_ff.sdc`` by 10 ps on the release 1.0 database
made the check fail on func FF setup (235.649 against 245.650 ps).

======  ======  =====  =============  =============
Mode    Corner  Check  Hand-off (ps)  Sign-off (ps)
======  ======  =====  =============  =============
func    SS      setup  37.170         37.171
func    SS      hold   23.236         23.236
func    FF      setup  255.486        255.487
func    FF      hold   3.771          3.771
shift   SS      setup  4647.204       4647.204
shift   SS      hold   21.830         21.831
shift   FF      setup  4777.753       4777.753
shift   FF      hold   3.771          3.771
======  ======  =====  =============  =============

5.2 Libraries
-------------

The kit's clock gate cells (ICG) carry a ``when`` condition on the clock arc
of an open gate. OpenSTA reads it as a closed gate where case analysis
holds the enable at 1, so in shift mode, where ``scan_en`` forces every gate
on, it leaves the registers behind the gates untimed. Sign-off times with
copies of the libraries without that condition, and ``make handoff`` makes
the same copies (``scripts/handoff/gate_libraries.py``) for the models and
for its own timing. A top that times shift mode must do the same. With the
stock libraries the shift-mode models of this block lose the arcs of four
scan inputs and four scan outputs.

5.3 Timing models
-----------------

Each model is written by OpenSTA's ``write_timing_model`` in a session of
its own, with only its corner's libraries, from the mode's constraints
without ``set_driving_cell``, so its arcs hold for an ideal input edge and
index the output load only. The models of the release 1.0.1 database (run
10) are listed below. The counts equal those of the release 1.0 database.

=====================  ======  ======  ======  ========  ===========
Model                  Pins    Setup   Hold    Clock to  Without arc
                                               output
=====================  ======  ======  ======  ========  ===========
``dpin_func_ss.lib``   406     217     203     172       20
``dpin_func_ff.lib``   406     217     203     172       20
``dpin_shift_ss.lib``  406     209     209     180       16
``dpin_shift_ff.lib``  406     209     209     180       16
=====================  ======  ======  ======  ========  ===========

The model generator relates a port only to a clock defined on a port, and
axil_clk is generated inside the block. For the models the generated clock
therefore also takes the ``core_clk`` pin as a source. The AXI registers
are still reached only through the divider and the axil_clk tree, so each
AXI arc counts from the ``core_clk`` edge that starts the axil_clk edge,
with the divider's delay included, and is as exact as the block's own
timing of that path. The other clocks' arcs are unchanged, and repeated
arcs that the second source gives the core_clk registers are removed.

axil_clk rises on one ``core_clk`` edge in two, the one that
``clk_div_align`` selects in phase with the fabric's clock. At the top the
AXI ports must therefore be timed over two core_clk cycles, with hold
checked at the edge of the launch, as below (one instance shown; the
fabric's 500 MHz clock is ``fabric_clk``).

.. code-block:: tcl

   # The block captures the fabric's data on the core_clk edge that starts
   # its axil_clk edge, one core_clk edge in two in phase with fabric_clk.
   set_multicycle_path 2 -setup -end -from [get_clocks fabric_clk] -to [get_pins u_dpin0/axil_*]
   set_multicycle_path 1 -hold  -end -from [get_clocks fabric_clk] -to [get_pins u_dpin0/axil_*]

   # The block launches its AXI outputs on the same edges only.
   set_multicycle_path 2 -setup -start -from [get_clocks core_clk] \
       -through [get_pins u_dpin0/axil_*] -to [get_clocks fabric_clk]
   set_multicycle_path 1 -hold  -start -from [get_clocks core_clk] \
       -through [get_pins u_dpin0/axil_*] -to [get_clocks fabric_clk]

These exceptions hold only while ``clk_div_align`` is driven as section 2
requires.

Every signal port of the abstract has an arc in each model, except the
ports in the following table, which ``make handoff`` names with the same
reasons and fails on any other.

====================================  ======  ===============================================
Ports                                 Models  Reason
====================================  ======  ===============================================
``test_mode``, ``scan_en``            all     Held by case analysis (0 in func, 1 in shift)
``scan_out[7:0]``                     func    Forced low through an AND with ``scan_en``
``rx_clk0`` to ``rx_clk3``            shift   Deselected at the lane clock muxes, which put
                                              scan_clk on the lane trees
``axil_bresp``, ``axil_rresp``        all     Tied low, every response is OKAY
``ts_bytes[1:0]``                     all     Tied low, ts_bytes counts four-byte slot words
``axil_araddr[1:0]``,                 all     Not connected, the registers are decoded from
``axil_awaddr[1:0]``                          word addresses
====================================  ======  ===============================================

6. Scan
=======

The block has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``. In
shift mode ``test_mode`` and ``scan_en`` are 1, scan_clk enters on the
``core_clk`` pin at 100 MHz and reaches every register, and the clock gates
are forced on. In the functional mode ``test_mode`` and ``scan_en`` must be
held at 0, and ``scan_out`` is then low, since each chain drives it through
an AND with ``scan_en``. The chains hold 1,153 or 1,154 flops each (9,225 in
all, the axil_clk divider left out) and are stitched along the clock trees,
with DLLx1 lockup latches where a chain passes from one clock tree to
another or between leaves whose skew could break shift hold. The order of
each chain, latches included, is in ``dpin_scan_chains.json``, and the
chains are described in section 13 of ``doc/spec.rst``.

7. Power and IR drop
====================

The block's static IR drop is at most 2% per rail, measured from its M9
supply pins with 3 mW for each 64x64 or 128x64 macro and 5 mW for each
256x128 macro at full rate. The drop of the router's grid up to those pins
adds to it, so the chip's IR limit must be shared between the top level and
the block, with the block's 2% counted against it. The two instances draw
their power independently.

In the bench's workload run (four lanes at UHBR20, 7.92 us), one instance
draws 95.8 mW at the typical corner, of which 79.8 mW is in the macros at
their typical-view figures and 6.2 mW in the clock network (sign-off power
of run 19, commit 97d6dcc). The static drop with that power is 1.91% on VDD
and 1.69% on VSS.

8. Release 1.2 against release 1.1
==================================

Release 1.2 changes the ID register and the PAIRS_DROPPED rule
(``doc/interface.rst`` section 6.2) and is made as an ECO on the routed
release 1.1 layout, so an instance of release 1.1 in the router's floorplan
takes release 1.2 in the same place with no change to its surroundings.
The hand-off views of run 26, built by ``make handoff`` from the release
1.2 database (LEF, netlist, chains, SDC and Liberty byte for byte those of
trial 24a), compare with those of run 19 as listed below.

=====================  =============================================================
View                   Against release 1.1
=====================  =============================================================
LEF                    Identical, byte for byte: outline, pins and obstructions
Ports, pin order       Identical (sign-off frozen check)
Scan chains            Identical, byte for byte: 8 chains, 760 lockup latches
Netlist                818 cells added, 523 removed, 594 spare cells added,
                       7.92 MB against 7.82 MB
Liberty                Same pins and the same number of arcs in each model, with
                       1,324 lines of table values changed in the func SS model
SDC                    The same constraints, with the clock arrivals that the
                       budgets count from taken from the new database
SPEF                   The patch's nets, the rerouted nets and the spares' tie
                       nets, 87.2 MB against 85.9 MB
GDS                    Patched cells, spares, fill and the rerouted wires,
                       77.0 MB against 76.1 MB
Gray bus report        Worst delay 296.3 ps and skew 89.7 ps (296.3 and 89.5 before)
=====================  =============================================================

The hand-off SDC gave sign-off's worst slack within 0.001 ps in both modes
at SS and FF. Power on the workload run rose from 95.78 to 95.85 mW, and the
static drop stayed at 1.91% on VDD and 1.69% on VSS.
