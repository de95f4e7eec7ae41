=====================================================================
Run 14: clean run of e007f86, SIGNOFF FAIL on shift hold, shift skew
=====================================================================

``make signoff`` ran on a clean clone of commit e007f86 with an empty build
folder, from 08:21 to 10:29 UTC on 2026-12-25, on 8 threads (sharing the
machine with run 13 until 09:29). Commit e007f86 is run 13's flow with the
launching registers of short register paths between axil_clk and core_clk
swapped to RVT in the tree stage (six ``clear_request_q`` registers; section
12.3 of the specification). It is the latest full run of release 1.1's flow,
and this record compares it with run 10, the release 1.0.1 run.

Verdict
=======

The last line of ``signoff run``::

   SIGNOFF FAIL dpin (not signed off): 27 passed; failed: slack, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The tool's lines for the failures::

   fail hold/shift/TT: -8.4e-05 ns (at least 0), rx_data1[19] to
   u_front.g_lane[1].u_capture.data_q[19]$_DFF_P_/D; 1 of 20184 endpoints
   miss, by 8.4e-05 ns in all
   fail hold/shift/FF: -0.001408 ns (at least 0), rx_data1[19] to
   u_front.g_lane[1].u_capture.data_q[19]$_DFF_P_/D; 7 of 20184 endpoints
   miss, by 0.007396 ns in all

The record check failed on the cell area, which the job moved (8,509.9
against the recorded 8,761.4 um2). Own checks: ``check_clocks`` failed on
shift skew at SS, as in run 13::

   FAIL  shift/slow: scan_clk skew 91.0 ps over 80 ps (earliest
   u_front.g_lane[3].u_eb_ram.u_macro/wclk, latest
   u_front.g_lane[1].u_align.g_slot[1].word_q[15]$_DFF_P_/CLK)

``check_gray``, ``check_cells``, ``check_clock_slew``, ``sim_xprop`` and
``sim_scan`` passed. The causes of both failures are those of run 13
(``runs/13_candidate.rst``): the 42 ps test-mode lead of the lane trees puts
the lane EB write clock pins 91 ps before the latest core register in shift
mode, and lane 1's branch, with the longest repeated wire to its mux, leads
least at FF and ended 1.4 ps short on seven rx inputs that had met the
flow's 10 ps margin without a buffer before routing. ``--record``,
``--release`` and ``make handoff`` were not run.

Figures against run 10
======================

From ``build/signoff/dpin/report.json``, the own checks,
``count_cells.py`` (with sign-off's clocks), ``power_classes.py`` and
``scan_links.py`` on each run's final database. Worst paths by mode and
corner are in ``runs/14_worst_paths.txt``; the layout picture
``runs/dpin_layout.png`` is run 14's GDS.

==================================  =========================  =========================
Item                                Run 10 (release 1.0.1)     Run 14
==================================  =========================  =========================
Setup, func, SS / TT / FF (ps)      +12.5 / +170.5 / +250.4    +17.8 / +172.0 / +240.4
Hold, func, SS / TT / FF (ps)       +16.2 / +9.0 / +1.1        +17.2 / +12.2 / +3.6
Setup, shift, SS (ps)               +4,659.4                   +4,625.7
Hold, shift, SS / TT / FF (ps)      +7.8 / +9.0 / +1.1         +7.0 / -0.1 / -1.4
Hold buffers                        5,747                      1,456
Instances                           63,620                     59,155
Cell area (um2)                     8,761.4                    8,509.9
Wire length (um)                    300,621                    301,338
Power, workload, TT (mW)            96.8                       95.81
  macros / clock (mW)               79.8 / 7.2                 79.82 / 6.16
  without macros (mW)               17.0                       15.99
Lockup latches                      6                          760
Flop-to-flop links (um)             18,502                     21,048
Clock-path slew, SS / TT / FF (ps)  48.3 / 46.5 / 46.6         46.9 / 40.5 / 41.1
IR drop                             1.91%                      1.91%
==================================  =========================  =========================

Hold buffers by class, with their cause and fix:

===========  ======  ======  ==================================================
Class        Run 10  Run 14  Cause and fix
===========  ======  ======  ==================================================
Scan paths   3,070   8       Chains in placement order crossed leaves at random.
                             Restitched by leaf, with lockup latches where the
                             derated skew could break hold (release 1.1 flow).
SRAM inputs  1,018   746     The views ask 50 ps of hold at every corner; RVT
                             launching flops and no late macro pads cut a
                             quarter. The rest stays, since a larger macro lead
                             widens every domain's skew.
Lane inputs  804     23      Func: lane trees cut to two SLVT levels (97 ps).
                             Shift: the lane trees lead the core mean by 42 ps,
                             so only the lane resets keep buffers, at the cost
                             of the shift skew and of lane 1's hold (above).
axil-core    242     3       The axil path in SLVT tracks the core tree across
                             corners, global routing no longer repairs these
                             paths (130 buffers in run 11), and RVT launching
                             flops on the direct paths. None at FF in func
                             mode; the three are shift-mode buffers on
                             ``clear_request_q`` to ``clear_seen_q``.
Other        613     676     AXI inputs with the 20 ps shift allowance,
                             lane-to-core paths in shift with the lanes 42 ps
                             early, core-to-core skew between the lane bands
                             and the centre units.
===========  ======  ======  ==================================================

Clock trees (``scripts/check_clocks.py``, routed, ps):

=========  =========  ==============  =========  ==============
Clock      Skew SS    Insertion SS    Skew FF    Insertion FF
=========  =========  ==============  =========  ==============
core_clk   61.6       331.0           35.1       205.7
axil_clk   5.3        335.5           4.9        206.5
rx_clk0-3  23.4-28.9  96.4-97.2       12.4-19.2  60.2-62.3
scan_clk   91.0       331.0           56.9       205.7
=========  =========  ==============  =========  ==============

In run 10 the rx trees had 25.6 to 54.7 ps of skew at SS and 170.3 to
178.2 ps of insertion, shift skew was 76.2 ps and core insertion 339.6 ps.
Sign-off's mean arrivals put the axil registers 16.7, 11.1 and 8.8 ps after
the core registers at SS, TT and FF (run 10: about 1 ps before at SS and
25 ps before at FF). The corners now track within 8 ps, but the 8 ps set at
SS and the routing put SS over the job's 15 ps.

Power by group from ``power_classes.py`` (mW, TT, workload run):

=========================  ======  ======  ======  ======
Group                      Cells   Run 10  Cells   Run 14
=========================  ======  ======  ======  ======
Clock tree                 2,888   7.134   1,963   6.074
Clock gates and muxes      96      0.063   96      0.083
Hold buffers               5,747   0.378   1,456   0.121
Lockup latches             6       0.004   760     0.289
Scan flops                 9,225   6.394   9,225   6.380
Other logic                45,647  3.031   45,644  3.044
Macros (instances)         10      45.821  10      45.821
Total without macros               17.006          15.994
=========================  ======  ======  ======  ======

Against run 10, the removed dummy loads and pad buffers took 1.06 mW from
the clock tree and the hold buffers 0.26 mW, while the lockup latches, whose
clock pins switch every cycle, added 0.29 mW.

Job targets
===========

===========================================  ==============  ===============  ===
Target                                       Run 10          Run 14           Met
===========================================  ==============  ===============  ===
Hold buffers at most 2,000                   5,747           1,456            yes
Scan-path hold buffers at most 300           3,070           8                yes
Lane-input hold buffers at most 150          804             23               yes
axil-core paths: no hold buffer at FF        242             0 func, 3 shift  no
axil within 15 ps of core at SS and FF       -1 / -25        +16.7 / +8.8     no
Instances at most 60,000                     63,620          59,155           yes
Cell area below 8,761 um2                    8,761.4         8,509.9          yes
Power at most 96.8 mW, non-macro lower       96.8 / 17.0     95.81 / 15.99    yes
Func setup at SS at least +10 ps             +12.5           +17.8            yes
Hold at least 0 at every corner, both modes  yes             shift TT, FF     no
Shift skew at SS at most 70 ps               76.2            91.0             no
Core insertion at SS at most 340 ps          339.6           331.0            yes
Clock-path slew within 60 ps, SS / TT / FF   48.3/46.5/46.6  46.9/40.5/41.1   yes
Every sign-off target                        yes             no (slack)       no
===========================================  ==============  ===============  ===
