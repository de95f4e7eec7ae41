=======================================
Run 19: release 1.1 run, SIGNOFF PASS
=======================================

``make signoff`` ran on a clean clone of commit 97d6dcc with an empty build
folder, 16:08 to 17:59 UTC on 2026-12-25, on 8 threads. Commit 97d6dcc holds
the flow of commit e4ce2b4 (run 18) and the record that ``signoff run
--record`` wrote on run 18's database; the commits between them change only
documents and that record. Run 19 gave the same figures as run 18, as a
run of the same flow at the same thread count does.

How the release run came about
==============================

* Run 16 (commit 5734777, ``runs/16_candidate.rst``): the tree stage of
  trial 12g with the kit's hold buffer cell ``HB4xp67`` in the hold
  sessions. Every sign-off check passed but record (figures moved by the
  job, and two stale pending rows), and every own check passed, but func
  setup at SS was +7.2 ps against the job's +10 ps.
* Run 18 (commit e4ce2b4, 14:24 to 16:03 UTC): run 16's flow with global
  routing repairing setup to a 15 ps margin (``flow/grt_pre.tcl``),
  ``signoff/pending`` empty and ``runs/signoff.csv`` recorded from run 16.
  It ended ``SIGNOFF FAIL dpin (not signed off): 28 passed; failed:
  record``, with every own check passed. The record failed on one figure
  only::

     fail setup_slack_ns: 0.037171, recorded as 0.007195 (within 0.02)

  Func setup at SS had risen by 30 ps with the setup margin. ``signoff run
  --record`` on run 18's database then ended ``SIGNOFF PASS dpin: 28
  passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record``, and its ``runs/signoff.csv`` went into commit 97d6dcc.
* Run 19 (commit 97d6dcc) is the release run.

Verdict
=======

The last line of ``signoff run``::

   SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` all passed: ``check_clocks``,
``check_gray``, ``check_cells``, ``check_clock_slew``, ``sim_xprop`` and
``sim_scan``. On the same database, each with its own ``--out`` folder:

* ``signoff run signoff/dpin.toml --record`` ended ``SIGNOFF PASS dpin: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``, and the ``runs/signoff.csv`` that it
  wrote equals the committed one
* ``signoff run signoff/dpin.toml --release`` ended ``SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``
* ``make handoff`` built every view and read each back (``check_handoff:
  PASS``, ``runs/19_handoff.txt``), with the hand-off SDC within 0.001 ps of
  sign-off's worst slack in both modes at SS and FF.

What changed since release 1.0.1
================================

The RTL (a3cd817), outline, floorplan, constraints, port budgets and
locked limits are those of release 1.0.1. The flow changed (specification
sections 12 and 13; review rows V1 to V15):

* Scan chains stitched after the trees, leaf by leaf, with a lockup latch
  only where a chain passes between trees or between leaves whose derated
  shift skew could break hold.
* Lane trees cut to two SLVT levels below the test clock mux; the tree
  builder's dummy loads and pad buffers removed.
* Test-mode distribution: a copy of the test clock gate beside each mux,
  fed from a trunk buffer at the core_clk pin through RVT repeaters; lanes
  20 ps ahead of the core mean, axil 5 ps after it.
* axil path SLVT from the divider to the registers, mean at the core mean
  at SS.
* RVT launching registers in front of macro inputs and on the six direct
  axil-to-core paths.
* Hold repaired after the trees, one corner a session, then in shift mode
  with allowances by input group, with ``HB4xp67``; global routing leaves
  the axil-core paths out of its hold repair and repairs setup to 15 ps.

Before and after
================

From ``build/signoff/dpin/report.json``, the own checks,
``count_cells.py`` (with sign-off's clocks), ``power_classes.py`` and
``scan_links.py`` on each run's final database. Worst paths by mode and
corner are in ``19_worst_paths.txt``, and ``dpin_layout.png`` is this
run's GDS (``scripts/layout_picture.py``).

==================================  =========================  =========================
Item                                Run 10 (release 1.0.1)     Run 19 (release 1.1)
==================================  =========================  =========================
Setup, func, SS / TT / FF (ps)      +12.5 / +170.5 / +250.4    +37.2 / +184.7 / +255.5
Hold, func, SS / TT / FF (ps)       +16.2 / +9.0 / +1.1        +23.2 / +13.0 / +3.8
Setup, shift, SS (ps)               +4,659.4                   +4,647.2
Hold, shift, SS / TT / FF (ps)      +7.8 / +9.0 / +1.1         +21.8 / +11.5 / +3.8
Hold buffers                        5,747                      1,023
Instances                           63,620                     58,724
Cell area (um2)                     8,761.4                    8,508.2
Wire length (um)                    300,621                    301,094
Power, workload, TT (mW)            96.8                       95.78
  macros / clock (mW)               79.8 / 7.2                 79.82 / 6.16
  without macros (mW)               17.0                       15.96
Scan chains (flops)                 1,153 or 1,154             1,153 or 1,154
Lockup latches                      6                          760
Flop-to-flop links (um)             18,502                     21,048
Clock-path slew, SS / TT / FF (ps)  48.3 / 46.5 / 46.6         47.5 / 40.3 / 41.0
Gray bus delay / skew, worst (ps)   189.2 / 24.3               296.3 / 89.5
IR drop, VDD / VSS                  1.91% / 1.69%              1.91% / 1.69%
==================================  =========================  =========================

Hold buffers by class, with their cause and fix:

===========  ======  ======  ==================================================
Class        Run 10  Run 19  Cause and fix
===========  ======  ======  ==================================================
Scan paths   3,070   7       Chains in placement order crossed leaves at random.
                             Restitched by leaf, with lockup latches where the
                             derated skew could break hold.
SRAM inputs  1,018   468     The views ask 50 ps of hold at every corner. RVT
                             launching flops, no late macro pads, and one
                             ``HB4xp67`` in place of two or three ``BUFx2``.
Lane inputs  804     140     Func: lane trees of two SLVT levels (96 to 98 ps
                             at SS). Shift: the rx inputs have no minimum
                             delay; the lanes lead the core mean by 20 ps,
                             which keeps shift skew within 70 ps, and each rx
                             input takes one ``HB4xp67``.
axil-core    242     3       The axil path in SLVT tracks the core tree across
                             corners, global routing no longer repairs these
                             paths, and the direct paths start at RVT flops.
                             Three ``clear_request_q`` paths keep one cell
                             each, since they share no clock path (missed).
Other        613     405     AXI inputs with the 20 ps shift allowance,
                             lane-to-core paths in shift, core-to-core skew
                             between the lane bands and the centre units; one
                             cell per path.
===========  ======  ======  ==================================================

In trial 12g, with the same trees and ``BUFx2`` hold buffers, the classes
held 746, 8, 3, 369 and 624 buffers (1,750 in all), and in run 14 (lanes
42 ps ahead) 746, 8, 3, 23 and 676 (1,456).

Clock trees (``scripts/check_clocks.py``, routed, ps):

=========  =========  ==============  =========  ==============
Clock      Skew SS    Insertion SS    Skew FF    Insertion FF
=========  =========  ==============  =========  ==============
core_clk   61.8       331.5           34.7       205.4
axil_clk   5.6        327.7           5.1        197.4
rx_clk0-3  23.5-29.1  96.2-97.6       12.6-19.4  61.0-62.3
scan_clk   66.4       331.5           41.0       205.4
=========  =========  ==============  =========  ==============

In run 10 the rx trees had 25.6 to 54.7 ps of skew at SS and 170.3 to
178.2 ps of insertion, shift skew was 76.2 ps and core insertion 339.6 ps.
Sign-off's mean arrivals put the axil registers 9.1, 2.9 and 0.1 ps after
the core registers at SS, TT and FF (run 10: about 1 ps before at SS and
25 ps before at FF). The earliest shift-mode sink is a lane EB write clock
pin at 265.1 ps and the latest a core register at 331.5 ps.

Power by group from ``power_classes.py`` (mW, TT, workload run):

=========================  ======  ======  ======  ======
Group                      Cells   Run 10  Cells   Run 19
=========================  ======  ======  ======  ======
Clock tree                 2,888   7.134   1,966   6.073
Clock gates and muxes      96      0.063   96      0.083
Hold buffers               5,747   0.378   1,023   0.066
Lockup latches             6       0.004   760     0.289
Scan flops                 9,225   6.394   9,225   6.384
Other logic                45,647  3.031   45,643  3.066
Macros (instances)         10      45.821  10      45.820
Total without macros               17.006          15.964
=========================  ======  ======  ======  ======

Against run 10 the removed dummy loads and pad buffers took 1.06 mW from the
clock tree and the hold buffers 0.31 mW, while the lockup latches, whose
clock pins switch every cycle, added 0.29 mW. The table sums the
instances of sign-off's power report by group; for the macros that sum
(45.8 mW) differs from sign-off's macro figure (79.8 mW), as it did in run
10, and only the groups without macros are compared here.

Not checked
===========

Run 19's routed database was not compared cell by cell with run 18's; the
equal figures are those of the report and the own checks. The hand-off
models' AXI arcs were not compared path by path with sign-off's paths.
