=======================================================
Run 07: clean run of a9fd01a, and the shift hold margin
=======================================================

``make signoff`` ran on a clean clone of commit a9fd01a with an empty build
folder, from 10:02 to 11:56 UTC (1 h 54 min) on 8 threads. It was the first
run with the ECO stage reporting only, the 20% slew margin and the 25 ps
shift hold margin of commit 0c89978.

Verdict
=======

The last line of ``signoff run``::

   SIGNOFF FAIL dpin (not signed off): 22 passed; failed: routing, drc, lvs,
   electrical, record; open: slack, clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults

routing, drc, lvs and electrical failed only because their pending rows had
nothing left to cover (``nothing fails under the pending row ...: remove the
row``): with no flavour swaps after routing, the routed database passed the
routing, DRC and LVS checks, and the 20% slew margin removed the electrical
slew miss of run 05. The own checks all passed (clocks, Gray buses, cells,
clock slew, four-state simulation, scan shift simulation).

Misses left
===========

============================  ===========================  =====================================
Item                          Run 05                       Run 07
============================  ===========================  =====================================
clocks slew/func/TT           85.9 ps (limit 60)           71.1 ps, the same register
slack hold/shift/SS           -4.9 ps, 8 endpoints         -11.1 ps, 1 endpoint
slack hold/shift/TT, FF       -1.2, -0.9 ps                -4.2, -2.5 ps
record                        (recorded from run 05)       cell area 9,461.5 against 8,770.4
                                                           um2, wire 308,190 against 300,361 um
============================  ===========================  =====================================

The hold miss is the path from ``axil_rst_n`` to the first stage of the axil
reset synchronizer in shift mode. Its capture register is clocked through the
test clock gate copy, five delay buffers and the axil clock mux (340.7 ps at
SS), 69 ps after the register that the input delay refers to.

Diagnosis
=========

The shift hold stage's log (``4_2_shift_hold.log``)::

   shift hold: worst hold -55.8363 before repair
   [INFO RSZ-0046] Found 10390 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10124 hold buffers.
   shift hold: worst hold -1.1719 after repair

In run 05, with a margin of 10 ps, the same stage inserted 164 buffers and
reached +10.0 ps. A 25 ps margin takes in
the many scan paths between neighbouring flops whose hold slack lies between
10 and 25 ps, so the stage spent 10,124 buffers on them, reached the
resizer's buffer limit and stopped before the reset inputs were repaired.
``scripts/count_cells.py`` on the final database: 15,464 hold buffers
(SRAM inputs 2,144, scan paths 11,641, lane inputs 585, other 1,094) and
73,326 instances, against 6,004 and 63,867 in run 05.

The clock-pin slew miss stayed, as expected, since the reclustering found
no nearer leaf for ``u_fec.u_solver.g_entry[3].slot_q``.

Fixes
=====

* Commit 4552dee: a register of a gated branch with no nearer leaf gets a
  copy of the branch's clock gate beside it. Tree trial g2 (placement of
  this run, tree stage only): worst register clock slew at SS on placement
  parasitics 74.6 ps before, 35.4 ps after, with the padding target unchanged
  at 342.7 ps.
* Commit 51e767b: the shift hold stage keeps the flow's 10 ps margin and
  repairs the input ports against a minimum input delay of -30 ps, tighter
  than the shift SDC's 0. Trial g2: 457 endpoints, 518 hold buffers, worst
  +10.0 ps after repair on the tightened constraint.

Run 08 (commit 4552dee, 11:02 UTC) still had the 25 ps margin and was
stopped in detailed routing at 12:18 once run 07's figures were read; no
figure of it is used.

Clock figures (scripts/check_clocks.py, routed, SS)
===================================================

=========  =========  ==============  =========
Clock      Skew (ps)  Insertion (ps)  Target
=========  =========  ==============  =========
core_clk   63.3       346.9           80 / 350
axil_clk   8.1        339.2           80 / 420
rx_clk0-3  22.9-25.6  171.1-176.1     80 / 350
scan_clk   64.6       346.9           80 / none
=========  =========  ==============  =========
