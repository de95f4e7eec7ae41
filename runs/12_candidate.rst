======================================================================
Run 12: clean run of eda1ac3, sign-off passed but for the record check
======================================================================

``make signoff`` ran on a clean clone of commit eda1ac3 with an empty build
folder, from 06:19 to 07:58 UTC on 2026-12-25, on 8 threads (its detailed
routing shared the machine with the tree-stage trials below). Commit eda1ac3
is the flow of run 11 with two tree-stage changes: no skew lockup latch
behind a synchronizer's first stage, and the axil test-mode branch 10 ps
ahead of the core mean like the lane branches.

Verdict
=======

The last line of ``signoff run``::

   SIGNOFF FAIL dpin (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, crossings and slack among them. The record check
failed on two figures that the job moved on purpose::

   fail cell_area_um2: 8544.6, recorded as 8761.4 (within 175)
   fail timed_endpoints: 40711, recorded as 39221 (within 784)

Every own check passed: ``check_clocks``, ``check_gray``, ``check_cells``
(1,951 hold buffers against the bar of 2,000, 59,646 instances against
60,000), ``check_clock_slew``, ``sim_xprop`` and ``sim_scan`` (1,234 shift
cycles, 0 of 8 chains failed). ``--record``, ``--release`` and
``make handoff`` were not run on this database, since the run misses three
of the job's targets (below) and a later commit addresses them (run 13).

Figures
=======

From ``build/signoff/dpin/report.json`` and the own checks' output.

=================================  ====================  ====================
Item                               Run 11                Run 12
=================================  ====================  ====================
Setup, func, SS / TT / FF (ps)     +11.5 / +169.8 /      +12.1 / +177.0 /
                                   +242.2                +246.8
Hold, func, SS / TT / FF (ps)      +17.3 / +11.9 / +4.3  +28.2 / +15.9 / +4.2
Hold, shift, SS / TT / FF (ps)     -2.2 / n/a / -3.4     +7.1 / +3.4 / +0.3
Setup, shift, SS (ps)              +4,676.9              +4,674.4
Lockup latches                     763                   751
Instances                          59,699                59,646
Cell area (um2)                    8,550.3               8,544.6
Wire length (um)                   301,757               301,675
Power, workload, TT (mW)           95.9                  95.86 (macros 79.82,
                                                         clock 6.14)
Shift skew / insertion, SS (ps)    82.7 / 353.0          63.9 / 334.1
Core skew / insertion, SS (ps)     61.5 / 331.8          61.4 / 331.6
axil skew / insertion, SS (ps)     5.5 / 314.4           5.2 / 310.7
Clock-path slew, SS / TT / FF      47.1 / 41.7 / 42.9    46.9 / 42.4 / 43.6
=================================  ====================  ====================

Hold buffers by class (``check_cells.py``): SRAM inputs 748, scan paths 9,
axil-core 244, lane inputs 461, other 489. The global routing stage added
139 of them, most on paths between axil_clk and core_clk (section 12.9 of
the specification). At FF the axil registers arrive 27 ps ahead of the core
registers (sign-off's mean arrivals, 155.4 against 182.3 ps), 7 ps ahead at
SS.

Against the job's targets this run meets sign-off, the hold-buffer and
instance bars, shift skew within 70 ps, and power, but misses the lane-input
target (461 against 150) and the axil-core target (axil_clk within 15 ps of
core_clk at FF, no hold buffers on those paths).

Trials on its placement
=======================

The tree stage and the hold stages were run again on run 12's placement
(copied into a build of their own, 4 threads, stage check reporting only),
to find the causes of the two misses. Counts are at the end of the hold
stages, before global routing, from ``count_cells.py`` with run 11's
sign-off clocks (lockup latches left out, since their names differ).

=====  =================================================================================================================  ===========  =========  =====  =====
Trial  Tree stage                                                                                                         Lane inputs  axil-core  Other  Total
=====  =================================================================================================================  ===========  =========  =====  =====
12a    axil path SLVT; 25 ps lead for every test-mode branch                                                              237          6          669    1,667
12b    as 12a; lanes 37 ps, axil 5 ps; copies placed before delay sizing                                                  163          6          690    1,614
12c    as 12b; RVT delay buffers and repeaters; lane resets 15 ps                                                         19           89         620    1,483
12d    as 12c; axil 8 ps after the core mean at SS, flavour-swap tuning                                                   19           89         620    1,483
12e    commit 4923109 (run 13): LVT delay buffers with tuning, lanes 42 ps, axil 5 ps after the core mean                 20           7          682    1,464
12f    as 12e, with SLVT repeaters every 30 um and a 25 ps lane lead                                                      251          n/a        n/a    1,624
12g    commit 7404c67: lanes 20 ps, rx data inputs with a 10 ps allowance in shift, axil mean at the core mean at SS      369          3          624    1,750
12h    commit 5734777: 12g, with the kit's hold buffer cells (HB4xp67) allowed in the two hold sessions                    140          3          404    1,022
=====  =================================================================================================================  ===========  =========  =====  =====

What the trials showed:

* With every cell from the divider to the axil registers in SLVT, the axil
  mean was 3.3 ps ahead of the core mean at FF and 1.7 ps at SS on the
  stage's estimate (12a), against 20 ps at FF in run 11. The fast-corner
  repair then put 3 buffers on paths between the two domains (111 in run
  11), all six on direct ``clear_request_q`` to ``clear_seen_q`` paths.
* A gate copy sized before the others are placed ends late: the first
  branch was 21 ps after its target at the stage check, the last 8 ps
  ahead (12a).
* The rx inputs' shift hold binds at FF, where a test-mode branch keeps
  more of its SS delay than the core tree. Lane branches 32 to 49 ps ahead
  of the core mean at the stage check left one buffer on every rx data
  input (12b); 50 to 64 ps left 19 buffers, 4 or 5 a lane, on the lane
  resets (12c).
* An axil branch 28 ps ahead of the core mean in shift mode put 83 buffers
  on the axil to core paths (``next_table`` to ``active_table``), and whole
  RVT delay buffers (35 ps at SS) missed their targets by up to 16 ps (12c).
* SLVT repeaters every 30 um in place of RVT every 60 um made the lanes'
  lead at FF smaller, not larger: with the lanes 31 to 36 ps ahead at the
  stage check, lanes 1 to 3 kept two buffers on each rx input (12f; lane
  inputs counted by tracing the ports, totals from the stage logs).
* With the lanes 20 ps ahead (26 to 31 ps at the stage check) and the rx
  data inputs repaired with a 10 ps allowance, they kept two or three
  buffers each (369), and the axil mean at the core mean at SS left it
  8.4 ps ahead at SS and 13.2 ps ahead at FF on the stage's estimate, with
  three axil-core buffers at FF (12g).
* The same trees with ``HB4xp67`` allowed in the hold sessions took one
  cell on each repaired path, 1,022 in all against 1,750: 140 on the lane
  inputs, 468 at macro inputs (746 in 12g), 404 elsewhere (624), and 58,719
  instances (12h). The fast-corner session inserted 831 cells (1,161 in
  12g), the shift session 191 (589).
* With whole LVT delay buffers and flavour swaps every branch ended within
  4 ps of its target when sized (12e). The seven axil-core buffers left
  were all on the six ``clear_request_q`` to ``clear_seen_q`` paths, whose
  clock arrivals differed by only 2 to 3 ps at FF: with no shared clock
  path, the derates, the uncertainty and the margin ask for more data delay
  than the register's clock-to-output gives (specification section 12.3).
