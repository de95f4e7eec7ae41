======================================
Run 05: designed trees, clean checkout
======================================

``make signoff`` ran on a clean clone of commit 564522f with an empty build
folder, from 06:09 to 07:54 UTC on 8 threads: synthesis to GDS, the shift
hold stage and the ECO sessions in 91 minutes (detailed routing 49), then
``signoff run`` (about 12 minutes) and the own checks. The trees are those of
section 12 of the specification, trialled in run 04.

1. Flow
=======

The tree stage added 5,310 hold buffers and the shift hold stage 164
(``shift hold: worst hold -37.4730 before repair``). Global routing ended
with setup at +6.0 ps and detailed routing with no violation::

   [INFO DRT-0199]   Number of violations = 0.

The ECO sessions found hold misses in the routed extraction (-31.4 ps func
fast, -43.9 ps func slow, -36.9 ps shift fast, -58.2 ps shift slow) and
swapped 102 cells between threshold flavours, which moved the worst
slack of the shift fast session only (-36.9 to -35.0 ps).

2. Sign-off
===========

The verdict line::

   SIGNOFF FAIL dpin (not signed off): 22 passed; failed: routing, drc, lvs,
   slack, clocks, electrical, record

Setup and functional hold are met at every corner, and every pending row on
them now fails as stale. The misses are given in the following table.

====================================  ==========================  ===============================
Item                                  Figure                      Cause
====================================  ==========================  ===============================
routing, drc, lvs                     13,825 M2 minimum-area and  the ECO's flavour swaps; the
                                      17,816 V1 enclosure errors  database before the ECO passes
                                                                  the routing check
hold, shift, SS                       -4.9 ps, 8 endpoints        reset inputs into the axil
                                                                  reset synchronizer
clock-pin slew, TT                    85.9 ps against 60 ps       one solver register placed
                                                                  90 um from its leaf
slew, func and shift                  0.331 ns against 0.32 ns    a 115-load select net
record                                4 figures                   recorded figures are run 03's
====================================  ==========================  ===============================

The timing figures of the run are as follows (``05_worst_paths.txt`` holds
the worst path of each mode, corner and check).

==============  ==========  ==========  ==========
Mode, check     SS (ps)     TT (ps)     FF (ps)
==============  ==========  ==========  ==========
func setup      +15.7       +179.6      +246.9
func hold       +21.5       +14.2       +4.1
shift setup     +4,641.2    +4,712.6    +4,752.4
shift hold      -4.9        -1.2        -0.9
==============  ==========  ==========  ==========

Power in the workload run is 96.4 mW (79.8 mW in the macros, 6.8 mW in the
clock network), the static IR drop 1.91% against 2%, the die area
27,516 um2 and the cell area 8,770 um2.

3. Own checks
=============

Every own check passed: clocks, Gray buses (worst delay 215.7 ps against
800 ps, worst skew 29.1 ps against 200 ps), cells (SLVT 2.6%), clock slew
(which measures nothing while the SDC sets no clock-path limit), and the
four-state and scan shift simulations. The clock figures at the slow corner
are given in the following table.

=========  =========  ==============  ===============
Clock      Skew (ps)  Insertion (ps)  Target
=========  =========  ==============  ===============
core_clk   59.1       341.1           80 / 350
axil_clk   7.4        337.0           80 / 420
rx_clk0-3  22.2-26.6  169.5-180.3     80 / 350
scan_clk   63.7       344.1           80 / none
=========  =========  ==============  ===============

At the fast corner core skew is 45.8 ps and shift skew 63.6 ps.

4. Cells and hold buffers
=========================

The instance counts (``scripts/count_cells.py``, cells without tap and fill
plus the ten macros) and the hold buffers by class are given in the
following table, against run 03.

=========================  ==========  ==========
Figure                     Run 03      Run 05
=========================  ==========  ==========
Cells at synthesis         56,543      56,691
Instances after placement  54,931      54,971
Instances after the trees  not kept    63,337
Instances, final           67,778      63,867
Hold buffers, SRAM inputs  2,245       932
Hold buffers, scan paths   3,247       3,665
Hold buffers, lane inputs  528         537
Hold buffers, other        4,266       870
Hold buffers, total        10,286      6,004
=========================  ==========  ==========

The SRAM input class fell to 42% and the other class to 20% of run 03. The
scan paths now hold most of the hold buffers, where a chain's SI path spans
two leaves of the tree with a few tens of picoseconds between them.

5. Next work
============

Run 06 takes the fixes of commit 0c89978: far registers reclustered, a
25 ps margin in the shift hold stage, a 20% slew margin in design repair,
and an ECO stage that reports and does not swap by default.
