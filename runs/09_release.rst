=====================================
Run 09: release run, SIGNOFF PASS
=====================================

``make signoff`` ran on a clean clone of commit 51e767b with an empty build
folder, from 12:35:57 to 13:56:29 UTC (1 h 20 min 31 s wall time,
``/usr/bin/time``) on 8 threads: synthesis to GDS, the shift hold stage, the
ECO stage (reporting only), ``signoff run`` and the own checks. It is the
first run with the clock gate copies of commit 4552dee and the shift hold
stage of commit 51e767b. No step failed and every step ran.

Verdict
=======

The last line of ``signoff run``::

   SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The record check compared the figures with ``runs/signoff.csv`` as it stood
in 51e767b (run 05's) and passed. ``signoff run --record`` was then run on
this database, in the same clone and with its own output folder, to write
this run's figures to ``runs/signoff.csv``, followed by ``signoff run
--release`` (see the end of this record).

The own checks of ``make signoff`` all passed: ``check_clocks``,
``check_gray``, ``check_cells``, ``check_clock_slew`` (which measures
nothing, since no SDC sets a clock-path slew limit; the 60 ps clock-pin limit
is judged by ``signoff`` alone), ``sim_xprop`` (3,000 core cycles, 0 unknown
samples) and ``sim_scan`` (8 chains of 1,153 and 1,154 flops, 0 failed).

Figures
=======

From ``build/signoff/dpin/report.json`` and the own checks' output.

=============================  ======================================  ==========
Item                           Run 09                                  Run 05
=============================  ======================================  ==========
Setup, func, SS / TT / FF      +15.2 / +168.3 / +245.7 ps              +15.7 / +179.6 / +246.9
Hold, func, SS / TT / FF       +20.3 / +9.9 / +1.9 ps                  +21.5 / +14.2 / +4.1
Setup, shift, SS               +4,639.3 ps                             +4,641.2
Hold, shift, SS / TT / FF      +10.8 / +9.9 / +1.9 ps                  -4.9 / -1.2 / -0.9
Clock-pin slew, TT             39.8 ps (divider clock pin), 0 over     85.9 ps, 1 over
Net slew, SS / TT / FF         272.7 / 268.3 / 280.0 ps, 0 over        331 ps, 1 over
Routing, DRC, LVS              0 router violations; pass               fail (ECO swaps)
Static IR drop, VDD / VSS      1.91% / 1.69%                           1.91%
Power, workload run, TT        96.4 mW (macros 79.8, clock 6.8)        96.4 mW
Cell area                      8,795.7 um2                             8,770.4 um2
Wire length                    300,509 um                              300,361 um
=============================  ======================================  ==========

Clock trees (``scripts/check_clocks.py``, routed):

=========  ===============  ===============  ===============  ===============
Clock      Skew SS (ps)     Insertion SS     Skew FF (ps)     Insertion FF
=========  ===============  ===============  ===============  ===============
core_clk   65.5             345.9            53.0             223.2
axil_clk   7.9              341.2            8.3              180.4
rx_clk0-3  22.1-25.4        170.6-176.1      15.5-17.0        94.2-95.8
scan_clk   65.5             345.9            67.7             223.2
=========  ===============  ===============  ===============  ===============

Targets: skew 80 ps, insertion 350 ps (axil_clk 420 ps). core_clk's
insertion is 4.1 ps inside its target.

Gray pointer buses (``scripts/check_gray.py``): worst delay 216.4 ps against
800 ps and worst bit-to-bit skew 31.4 ps against 200 ps, both at SS.

Cells (``scripts/check_cells.py`` and ``scripts/count_cells.py``):

=================================  =========  =========  =========
Instances                          Run 09     Run 05     Run 03
=================================  =========  =========  =========
After synthesis                    56,691     56,691
After placement                    54,978     54,971
Final (standard cells and macros)  64,187     63,867     67,778
Hold buffers, total                6,318      6,004      10,286
  SRAM inputs                      958        932        2,245
  scan paths                       3,700      3,665      3,247
  lane inputs                      716        537        528
  other                            944        870        4,266
SLVT share                         2.6%       2.6%
=================================  =========  =========  =========

The tree stage placed two clock gate copies, one beside each of the solver
slot registers of entries 2 and 3, and its final check passed. The shift hold
stage inserted 518 buffers (run 05: 164; run 07: 10,124).

The ECO stage times ``5_route.odb`` before fill, in one session a mode and
corner, with the flow's constraints (in func mode the flow's SDC, which
leaves ``scan_en`` and ``test_mode`` free) and its own OpenRCX extraction.
It reported -24.6 ps of hold at func slow and -22.7 ps at func fast, where
sign-off gives +20.3 and +1.9 ps. The difference was not traced to its
paths; the ECO stage's figures are not sign-off figures and it changed
nothing.

Worst paths at each mode and corner are in ``09_worst_paths.txt``
(``scripts/timing_excerpt.py`` on the run's timing folder), and the hand-off
views built from this database in ``09_handoff.txt``. ``dpin_layout.png`` is
this run's GDS (``scripts/layout_picture.py``).

Record and release bars
=======================

After the run, in the same clone and on the same database, each with its own
``--out`` folder:

* ``signoff run signoff/dpin.toml --record`` (ended 14:41 UTC) wrote
  ``runs/signoff.csv`` and ended ``SIGNOFF PASS dpin: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record``.
* ``signoff run signoff/dpin.toml --release``, with that record, ended at
  about 14:57 UTC::

     SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults
