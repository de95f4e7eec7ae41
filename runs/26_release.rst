=============================================
Run 26: release 1.2, clean run, SIGNOFF PASS
=============================================

Run 26 is ``make signoff`` on a clean clone of commit 7640854 with an
empty build folder (``build`` a link to an empty folder), from 02:57 UTC
on 2026-12-26, on 8 threads. The start stage rebuilt release 1.1 from
commit 97d6dcc, and the ECO stages patched it. The first invocation's
sign-off run was killed by the kernel's out-of-memory handler at 04:47,
while ``signoff run --record`` and ``--release`` ran beside it (three
sign-off runs at once used up the machine's 47 GB; the killed processes
held 6.7 and 6.3 GB). That invocation, which could no longer end in a
pass, was stopped during its own checks, and ``make signoff`` was invoked
again in the same folder at 04:53. Every stage's content stamp was current (``eco_step: ... is up to
date`` for the start and all seven ECO stages), so the second invocation
built nothing and ran sign-off and the own checks on run 26's layout. The
``--release`` run that was killed was started again after ``--record``
ended.

Verdict
=======

The last line of ``signoff run`` in the second invocation::

   SIGNOFF PASS dpin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The same invocation's own checks all passed (clocks, Gray buses, cells,
clock-path slew, spares, frozen table, four-state simulation, scan shift
simulation: ``own checks passed``), and ``make signoff`` exited 0 after
19 minutes 54 seconds.

``signoff run --record`` ended ``SIGNOFF PASS dpin: 29 passed`` (record not
applicable). The ``runs/signoff.csv`` that it wrote is byte for byte the one
committed from trial 24a. ``signoff run --release``, started again at 05:03 on its own, ended
``SIGNOFF PASS dpin: 30 passed``.
``make handoff`` built every view from run 26's database, 05:09 to 05:17,
and read each back (``check_handoff: PASS``, ``runs/26_handoff.txt``); the
hand-off SDC timed within 0.001 ps of sign-off in both modes at SS and FF.
Its LEF, netlist, scan chain file, plain SDC and Liberty models are byte
for byte trial 24a's; the SPEF files differ only in their date line, and
the folder's README and Gray bus report in the source path and commit
they name. The GDS differs from trial 24a's in 1,352 bytes, all within its
first 1.61 MB; it was not compared shape by shape.

Start
=====

The start stage's first rebuild matched run 19's sums (``6_final.def: OK``,
``6_final.v: OK``), 02:57:38 to 04:12:04 (74.4 minutes). Its databases
from ``1_synth.odb`` to ``5_1_grt.odb`` were compared with run 19's as they
were written, and each was byte for byte run 19's, the tree stage's
``4_1_cts.odb`` included (sha1 7d03b739e971...). Runs 24 and 25 had missed
at that stage (``runs/25_candidate.rst``).

The layout
==========

The ECO stages ran from 04:12:04 to 04:38:49 (26.8 minutes, against 74.4
for the start's rebuild by the full flow). Their ``6_final.def`` (SHA-256
1bd8a8526e60...) and ``6_final.v`` (f4b283b69e70...) are byte for byte
those of trial 24a, which ran the same ECO stages on run 19's own
database. ``make eco-report`` wrote the same ``eco_report.json`` and the
same layout picture (``runs/dpin_layout.png``), the sign-off figures line
is the same, and ``scripts/check_clocks.py`` printed the same table. The
ECO figures, timing, clocks and power of ``runs/24_candidate.rst`` are
therefore run 26's; they are repeated below as run 26 reported them.

=================================================  =================  ========
Figure (``make eco-report``, sign-off ``frozen``)  Run 26             Target
=================================================  =================  ========
Cells added by the patch (spares not counted)      818                1,000
Cells removed (swept gates)                        523                1,000
Start cells resized / moved                        0 / 0              0 moved
Spare cells                                        594 (1.01%)        ~1%
Instances without / with spares                    59,019 / 59,613    60,000
Hold buffers                                       1,023              2,000
New nets                                           872
Nets rerouted, of the patch                        249
Nets rerouted, outside the patch                   312
Sign-off: cells_added / cells_removed              1,412 / 523
Sign-off: cells_resized / cells_moved              0 / 0
=================================================  =================  ========

Sign-off's cells_added counts the spares with the patch. The 312 nets
outside the patch are neighbours that the detailed router moved to make
room; none is a clock net.

Sign-off figures::

   figures: bench_decoded_gbps=80 bench_latency_cycles=369 synth_cells=56519
   die_area_um2=27516 core_area_um2=26784 cell_area_um2=8608.8
   wire_length_um=3.0622e+05 power_mw=95.852 period_ns=1
   setup_slack_ns=0.037164 hold_slack_ns=0.003797 timed_endpoints=40729
   exceptions=10 excepted_endpoints=168 max_delays_ns=0.8

Slack by mode and corner in ps, against run 19:

===========================  =========================  =========================
Figure                       Run 19                     Run 26
===========================  =========================  =========================
Setup, func SS / TT / FF     +37.2 / +184.7 / +255.5    +37.2 / +184.5 / +255.5
Hold, func SS / TT / FF      +23.2 / +13.0 / +3.8       +23.4 / +13.0 / +3.8
Setup, shift SS              +4,647                     +4,648
Hold, shift SS / TT / FF     +21.8 / +11.5 / +3.8       +22.7 / +12.6 / +3.8
===========================  =========================  =========================

Skew / insertion in ps by domain from ``scripts/check_clocks.py``; every
figure lies within 2 ps of run 19:

=============  =================  =================  =================  =================
Clock          SS run 19          SS run 26          FF run 19          FF run 26
=============  =================  =================  =================  =================
core_clk       61.8 / 331.5       61.9 / 331.7       34.7 / 205.4       34.6 / 205.4
axil_clk       5.6 / 327.7        5.5 / 326.0        5.1 / 197.4        5.0 / 196.5
rx_clk0        24.6 / 97.6        24.6 / 97.6        13.4 / 61.4        13.4 / 61.4
rx_clk1        23.5 / 97.2        23.5 / 97.2        12.6 / 61.0        12.6 / 61.0
rx_clk2        26.0 / 97.0        26.2 / 97.1        16.3 / 62.3        16.3 / 62.4
rx_clk3        29.1 / 96.2        29.1 / 96.2        19.4 / 62.0        19.4 / 62.0
scan_clk       66.4 / 331.5       66.0 / 331.7       41.0 / 205.4       40.7 / 205.4
=============  =================  =================  =================  =================

Power on the workload run was 95.85 mW against run 19's 95.78 mW (limit
96.1). Cell area is 8,608.8 um2 against 8,508.2, wire length 306,221 um
against 301,094. Static drop 1.91% of VDD. DRC, LVS and routing clean.
The worst paths by mode and corner are in ``26_worst_paths.txt``.

What was not met or not run
===========================

* The first invocation of ``make signoff`` did not end SIGNOFF PASS: its
  sign-off run was killed for memory, a scheduling error. The second
  invocation in the same folder reused the layout by content stamps.
* Release 1.1's rebuild matches run 19 only while the handle order of its
  lane head nets repeats, and that follows the caller's environment. The
  stage no longer adds ``BASE_COMMIT`` to it, but does not fix the rest:
  another shell's variables could shift the heap again. The retry of three
  rebuilds stays as a guard.
