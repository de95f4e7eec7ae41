==============================================
Run 24 and trial 24a: release 1.2 candidate
==============================================

Run 24 was ``make signoff`` on a clean clone of commit 638e8b0 with an
empty build folder, from 21:38 UTC on 2026-12-25, on 8 threads. It did not
reach the ECO. Its rebuild of release 1.1 from commit 97d6dcc was killed
by the kernel's out-of-memory handler in detailed routing at 22:55
(``Command terminated by signal 9``, 21.7 GB), while two sign-off runs of
trial 24a were compiling their gate simulations beside it. The rebuild had
already left run 19's path at the tree stage: its databases up to
``3_5_place_dp.odb`` equal those of the start built at 19:12, whose sums
matched run 19, but ``4_1_cts.odb`` differs. Written as DEF, the two differ
only in the order of the pins on the four lane head nets
(``clkbuf_rx0_head_net`` to ``clkbuf_rx3_head_net``), and the router's
first pass then left 13,736 markers against 13,653. Release 1.1's
``flow/clock_tree.tcl`` orders the leaves of those nets with ``lsort
-unique`` on the tools' object handles, which hold memory addresses, so
the order is not fixed from run to run. The start stage's sums would
therefore have stopped run 24 had it not been killed.

Trial 24a ran the ECO stages of commit 638e8b0 in a worktree, with the
start taken from run 19's own routed database through a link instead of a
rebuild, 21:40 to 22:10 UTC, on 8 threads. Run 19's ``6_final.def`` and
``6_final.v`` carry the sums that the start stage checks. On its database
``signoff run``, the own checks, ``signoff run --record``, ``signoff run
--release``, ``make handoff`` and ``make eco-report`` ran from the same
worktree. The figures below are trial 24a's.

Verdict
=======

The last line of ``signoff run`` on trial 24a::

   SIGNOFF PASS dpin: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed (clocks, Gray buses, cells, clock-path slew, spares,
frozen table, four-state simulation, scan shift simulation). ``signoff run --record`` ended ``SIGNOFF PASS dpin: 29 passed`` (record not applicable) and wrote the ``runs/signoff.csv`` now committed, and ``signoff run --release`` ended ``SIGNOFF PASS dpin: 30 passed``.
``make handoff`` built every view and read each back
(``runs/24_handoff.txt``), and the hand-off SDC timed within 0.001 ps of
sign-off in both modes at SS and FF.

ECO figures
===========

The patch copied the next-state cones of the 103 registers that
``flow/eco_registers.txt`` lists: counter 2 (32), read data bits 1:0 (2),
and the scrambler state of lanes 0 to 2 (69), whose cones the resynthesis
had restructured. ``scripts/eco_report.py`` compared the final database
with the start. Its figures, and sign-off's frozen figures, are given
below.

=================================================  =================  ========
Figure                                             Measured           Target
=================================================  =================  ========
Cells added by the patch (spares not counted)      818                1,000
Cells removed (swept gates)                        523                1,000
Start cells resized / moved                        0 / 0              0 moved
Spare cells                                        594                ~1%
Instances without / with spares                    59,019 / 59,613    60,000
Hold buffers                                       1,023              2,000
New nets                                           872
Nets rerouted, of the patch                        249
Nets rerouted, outside the patch                   312
Sign-off: cells_added / cells_removed              1,412 / 523
Sign-off: cells_resized / cells_moved              0 / 0
Sign-off: nets_rerouted                            1,954
=================================================  =================  ========

Sign-off's cells_added counts the spares with the patch. The 312 nets
outside the patch are neighbours that the detailed router rerouted to make
room for the new and rewired nets; none of them is a clock net, and their
names are listed in ``build/reports/eco/eco_report.json``. No repair
session changed a cell: the paths through the patch met their margins on
global routing and again once extracted (+305.2 ps setup at SS and +38.8
ps hold at FF in func, +27.0 ps hold at FF in shift).

The stages took the times below on 8 threads, beside the start's rebuild of
run 24, against 82 minutes for the start's rebuild by the full flow at
19:12.

============================  =======
Stage                         Seconds
============================  =======
Resynthesis                   122
Patch, placement, spares      21
Repair, global routing        158
Detailed routing              1,075
Repair, extracted             217
Fill                          6
Final views and GDS           168
Total                         1,767
============================  =======

Timing, clocks and power against run 19
=======================================

Slack by mode and corner is given below in ps.

===========================  =========================  =========================
Figure                       Run 19                     Trial 24a
===========================  =========================  =========================
Setup, func SS / TT / FF     +37.2 / +184.7 / +255.5    +37.2 / +184.5 / +255.5
Hold, func SS / TT / FF      +23.2 / +13.0 / +3.8       +23.4 / +13.0 / +3.8
Setup, shift SS              +4,647                     +4,648
Hold, shift SS / TT / FF     +21.8 / +11.5 / +3.8       +22.7 / +12.6 / +3.8
===========================  =========================  =========================

Skew and insertion by domain from ``scripts/check_clocks.py`` are given
below in ps. Every figure lies within 2 ps of run 19.

=============  =================  =================  =================  =================
Clock          SS run 19          SS 24a             FF run 19          FF 24a
=============  =================  =================  =================  =================
core_clk       61.8 / 331.5       61.9 / 331.7       34.7 / 205.4       34.6 / 205.4
axil_clk       5.6 / 327.7        5.5 / 326.0        5.1 / 197.4        5.0 / 196.5
rx_clk0        24.6 / 97.6        24.6 / 97.6        13.4 / 61.4        13.4 / 61.4
rx_clk1        23.5 / 97.2        23.5 / 97.2        12.6 / 61.0        12.6 / 61.0
rx_clk2        26.0 / 97.0        26.2 / 97.1        16.3 / 62.3        16.3 / 62.4
rx_clk3        29.1 / 96.2        29.1 / 96.2        19.4 / 62.0        19.4 / 62.0
scan_clk       66.4 / 331.5       66.0 / 331.7       41.0 / 205.4       40.7 / 205.4
=============  =================  =================  =================  =================

Power on the workload run was 95.85 mW against 95.78 mW (limit 96.1), with
the clock trees at 6.16 mW and the macros at 79.82 mW as before. Cell area
rose from 8,508.2 to 8,608.8 um2 and wire length from 301,094 to 306,221
um. Static drop stayed at 1.91% of VDD. DRC, LVS and routing were clean.

What was not met or not run
===========================

* No clean run of release 1.2 passed. Run 24 was killed in the start's
  rebuild, and that rebuild had already diverged from run 19 as described
  above. Because release 1.1's flow cannot be changed, a rebuild matches
  run 19 only when the handle order repeats; three of the four rebuilds so
  far did (runs 18 and 19, and the start built at 19:12).
* Trial 24a took its start from run 19's database, not from a rebuild in
  its own folder.
* The routed repair round writes its database only when it changed a cell.
  No session of trial 24a changed one; had one done so, the written
  database would carry the wires as extraction ordered them, without their
  patches, which failed routing, DRC and LVS in run 20.
