=================================================================
Run 27: release 1.2.1, divider model and latency at the limit
=================================================================

Run 27 is ``make signoff`` in a checkout of commit 47cc72a on a machine
whose build folder was empty at the start (``build`` a link to an empty
folder), on 8 threads. The start stage rebuilt release 1.1 from commit
97d6dcc from 12:59 UTC on 2026-12-26, the ECO stages followed at 14:34,
``signoff run --record`` ran on the ECO database at 15:09 and wrote the
committed ``runs/signoff.csv``, and ``make signoff`` was invoked on commit
47cc72a at 15:28, where every stage was current by its content stamp. The
start and the ECO stages ran with checkout content equal to 47cc72a's for
every input of theirs (RTL, design, flow and ECO files); the commits
between them changed the testbench, the sign-off configuration, the
scripts of the own checks and the documents.

Verdict
=======

The last line of ``signoff run`` in ``make signoff``::

   SIGNOFF OPEN dpin (not signed off): 28 passed; open: gatesim, goals; not applicable: antenna, rebuilt, levels, faults

The two open checks are the rows of ``signoff/pending``::

   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_latency_cycles: 425 (at most 380) [open: 425 cycles at the 64-cycle deskew limit ...]
   OPEN  gatesim      22 of 24 items passed
           fail synth/test=axil: fails from seed1, seed2, seed3, ones: BENCH FAIL (6 checks failed), after: 8046.0 ns
           BENCH CHECK FAILED: CORRECTED read at the counting edge: pair 35 counts at 8043.5 ns, read 0x020 returned 208, expected 196 [open: tool: ...]
           fail final/test=axil: (the same) [open: tool: ...]

The record item passed against the committed ``runs/signoff.csv`` (17 of
17). The own checks all passed (``check_clocks``, ``check_gray``,
``check_cells``, ``check_clock_slew``, the spares, ``eco_frozen``,
``sim_xprop``, ``sim_scan`` and ``sim_netlist``: ``own checks passed``), and
``make signoff`` exited 0 after 29 minutes, since an open verdict exits 0.
Before it, ``signoff run --record`` on the same database ended ``SIGNOFF OPEN
dpin: 27 passed; open: gatesim, goals`` (record not applicable) and changed
one figure of ``runs/signoff.csv``, ``bench_latency_cycles`` from 369 to
425. ``signoff run --release`` on the same database, which admits no open
item, ended ``SIGNOFF FAIL dpin (not signed off): 28 passed; failed:
gatesim, goals`` on exactly the two rows of ``signoff/pending``. ``make
handoff`` built every view from run 27's database, 15:59 to 16:11, and read
each back (``check_handoff: PASS``, ``runs/27_handoff.txt``). Its report is
run 26's line for line but for the commit and status lines of the folder's
README, and the view sizes are run 26's.

Layout
======

The start's first rebuild matched run 19's sums (``6_final.def: OK``,
``6_final.v: OK``) in 95.2 minutes, against 74.4 in run 26, since bench and
mutation runs shared the machine. Its tree stage database was run 19's
(``4_1_cts.odb`` sha1 7d03b739e971...). The ECO stages took 34.8 minutes
(26.8 in run 26, same reason). Their ``6_final.def`` (SHA-256
1bd8a8526e60...) and ``6_final.v`` (f4b283b69e70...) are byte for byte run
26's, so the layout picture (``runs/dpin_layout.png``), the ECO figures,
timing, clocks, power and IR drop of ``runs/26_release.rst`` are those of
run 27. The sign-off figures line differs from run 26's only in
``bench_latency_cycles``::

   figures: bench_decoded_gbps=80 bench_latency_cycles=425 synth_cells=56519
   die_area_um2=27516 core_area_um2=26784 cell_area_um2=8608.8
   wire_length_um=3.0622e+05 power_mw=95.852 period_ns=1
   setup_slack_ns=0.037164 hold_slack_ns=0.003797 timed_endpoints=40729
   exceptions=10 excepted_endpoints=168 max_delays_ns=0.8

Divider model
=============

axil_clk is made by the divider flop ``divider_q`` through a clock buffer
and the test clock mux. With the flop loaded nonblocking, axil_clk rose in
simulation only after the core registers of the same edge had updated, so
the RTL took core-domain values one core cycle earlier than the layout,
whose axil tree is balanced to the core tree and whose hold checks sit at
the shared edge. Commit 18b6084 loads the flop with a blocking assignment,
so that axil_clk rises in core_clk's step. The synthesised netlist of the
new RTL (ORFS ``synth``, ``1_2_yosys.v``) is byte for byte that of the
previous RTL; a first version of the comment had moved the flop's line and
with it one source attribute, and the comment was shortened to keep it.

The axil run now places reads and COMMIT writes on exact edges. It measures
the distance from a pair's first beat to its closing beat on one pair (115
cycles with every data slot kept and ``ts_ready`` high), predicts the edge
at which the next pass's counters count, moves ``clk_div_align``'s phase so
that this edge is an axil_clk edge, and checks afterwards that the request
was accepted at that edge and that the closing beat came when predicted. On
the previous RTL (the flop loaded nonblocking, everything else as now) the
run failed with six checks, from simulator seeds 1 to 4::

   CORRECTED read at the counting edge: pair 43 counts at 9667.5 ns, read 0x020 returned 198, expected 186
   UNCORRECTABLE read at the counting edge: pair 45 counts at 10064.5 ns, read 0x024 returned 1, expected 0
   PAIRS_DECODED read at the counting edge: pair 46 counts at 10261.5 ns, read 0x034 returned 28, expected 27
   STATUS read one axil_clk cycle after the commit edge returned 0x1f, expected 0x3f
   COMMIT at the commit edge: CONTROL reads 1 two axil_clk cycles later, expected 0
   SLOT_ACTIVE_HI read at the edge at which the core reset clears it returned 0x00000000

On the new RTL all twelve runs pass. Sign-off's gate-level simulation loads
the flop cells of both netlists with no delay, and there the same six checks
fail from every start (``gatesim``, row ``dpin:gatesim:*/test=axil``). The
own check ``scripts/sim_netlist.sh`` builds the bench against a netlist with
cell models from the kit's typical Liberty and gives the divider's flop
instance a copy of its model with a blocking load. On run 27's final
netlist::

   Divider     u_clock_reset.divider_q$_DFF_P_ (DFFHQNx1_ASAP7_75t_SL), blocking load
   Build       181 s
   Run         +test=axil           ones      1.7 s  PASS
   Run         +test=axil           1         3.0 s  PASS
   Run         +test=axil           2         2.1 s  PASS
   Run         +test=axil           3         3.3 s  PASS
   sim_netlist: PASS

With ``DIVIDER=nonblocking`` (the kit's model for the flop as well) it
failed from all four starts with the six checks above, at the same edges as
sign-off's gate-level run. On the synthesised netlist the two modes gave the
same results.

Yosys reads the blocking load as a nonblocking one, so the mutation check's
run with no mutant failed the axil run on Yosys's reading. The check now
simulates ``dpin_clock_reset`` as written (``[[mutants.keep]]``) and draws no
mutant from it, which moved the draw: mutants 28 of 30 and 18 of 20 caught,
survivors 7, 22, 91 and 99, the four argued in ``doc/spec.rst`` section
14.1 under their old numbers 8, 25, 91 and 98. The new draw's mutant 29
(``push[1]`` inverted where the solver queue's fourth place is written)
survived every run of the bench, since no run had lane 1 push with three
entries ahead of it; the latency run's last case, with lane 1 one core
period behind the other lanes, now catches it.

Latency sweep
=============

The latency run's skewed cases were moved with ``+late_ns`` (lanes 1 to 3
set that many ns behind lane 0) and ``+limit_ns``, on the bench binary that
sign-off built, ten simulator seeds each (``+verilator+seed+1`` to ``+10``),
lane clocks 300 ppm slow with the full down-spread, every data slot kept,
``ts_ready`` high. The latency is counted as section 10.1 of
``doc/spec.rst`` now defines it. Seed 1 is the bench's own.

=========  ==============  ===============  ================  ================
Set skew   Seed 1, worst   Its skew at the  Worst, seeds      Skews, seeds
(ns)       (cycles)        pins (ns)        1 to 10           1 to 10 (ns)
=========  ==============  ===============  ================  ================
0          369.5           1.05             370.2             0.41 to 1.50
4          370.2           4.54             370.3             3.39 to 5.53
8          370.2           8.78             370.3             7.47 to 9.42
12         374.0           12.59            374.7             11.43 to 13.57
16         377.4           15.80            377.7             15.51 to 17.39
17         379.0           17.41            379.0             16.25 to 18.40
18         378.7           17.41            380.4             17.12 to 19.58
19         380.4           20.04            381.2             18.73 to 20.42
20         382.2           20.63            382.2             19.02 to 21.20
24         385.2           23.85            386.0             23.55 to 25.43
32         393.5           31.89            394.2             31.59 to 33.48
48         409.4           49.00            410.2             47.68 to 49.56
63         424.5           64.06            425.1             62.16 to 64.52
95         456.2           94.62            456.8             94.33 to 96.34
=========  ==============  ===============  ================  ================

The latency stays near 370 cycles up to about 9 ns of skew and then rises
by about one cycle a nanosecond. Over 10,080 pairs set between 14 and
21 ns (up to 50 seeds, with a per-pair print that is not part of the bench)
the largest latency less the pair's skew was 362.06 cycles, so 380 cycles
hold up to about 17.9 ns. A pair at 18.5 ns measured 380.28. The bench
therefore asserts the bound for every pair with at most 17 ns of skew, and
sets its bound case at 16.5 ns, since the measured skew lies up to about
1 ns either side of the set value. Over seeds 1 to 80 the limit case gave
424 (6 seeds), 425 (66) or 426 (8) cycles.

Pairs were rejected for lack of a store slot from about 53 ns on. With
``+limit_ns`` set to 48, 50 and 52 (seed 1) none was; at 53 ns 2, 0 and 3 of
15 offered pairs were (seeds 1 to 3); at 54 ns 2 to 4 of 14 to 17; at 55,
60 and 63 ns 5 of 16 or 17 with every seed. The block still aligned with the skew set at 95 ns (96.2 ns
measured), beyond the specified 64-cycle range, since the deskew window is
96 cycles, and failed to align at 96 ns.

What was not met or not run
===========================

* The latency requirement is met up to 17 ns of lane skew and missed beyond
  it (425 cycles at the deskew limit), listed in ``signoff/pending``.
* Gate-level simulation fails the axil run on both netlists, listed as a
  ``tool:`` row; the own stand-in runs only the axil run, from starts of its
  own, on typical models without delays.
* ``--release`` fails on the two open items, so release 1.2.1 is not
  signed off.
* The hand-off views were not compared byte for byte with run 26's, whose
  files are not on this machine; the check's report and the sizes match.
* The start's rebuild still depends on the caller's environment for the
  handle order of release 1.1's lane head nets (``runs/25_candidate.rst``);
  it matched at the first attempt here.
