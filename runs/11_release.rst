============================================================
Run 11: release 1.1 run, SIGNOFF FAIL, routed ECO attempt
============================================================

``make signoff`` ran on a clean clone of commit af2bcb2 with an empty build
folder, from 03:15:15 to 05:17:20 UTC on 2026-12-25 (2 h 2 min, 8 threads).
It is the first full run with the scan chains stitched along the clock
trees, two-level SLVT lane trees, RVT registers in front of the macros and
hold repair one corner a session. ``signoff run`` ended with::

   SIGNOFF FAIL dpin (not signed off): 26 passed; failed: crossings, slack,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

``check_clocks`` failed on shift-mode skew (82.7 ps at SS against 80 ps).
``check_gray``, ``check_cells`` (1,991 hold buffers and 59,699 instances,
under their bars), ``check_clock_slew``, ``sim_xprop`` and ``sim_scan``
(1,234 shift cycles, 0 of 8 chains failed) passed. The ``record`` check fails
because the figures moved from ``runs/signoff.csv``, which is still run 10's.
Release 1.1 is therefore not signed off. The three misses and the attempt
at a routed ECO stage are described below.

Changes since release 1.0.1
===========================

The RTL, outline, floorplan, constraints and limits are those of release
1.0.1. The changes are in the tree stage, the hold repair stages and the
project's own checks.

* Scan chains (``flow/scan.tcl``): the placement stitch is unchanged and now
  writes ``scan_chains_place.json``. After the trees are built the chains
  are taken apart and stitched again with each leaf's flops adjacent, in a
  nearest-neighbour path, and the leaves in serpentine order over 10 um
  stripes. A ``DLLx1`` lockup latch goes where the clock tree changes and
  where the derated hold skew between two leaves exceeds 5 ps. Cuts fall
  between whole units, so synchronizer pairs stay together and the chains
  stay within one flop.
* Lane trees: cut to two levels below the test mux (a ``BUFx16f`` head,
  ``BUFx12f`` leaves and the capture gate as ``ICGx8DC`` driving its
  registers), all SLVT, with the EB write clock buffer beside the mux.
* Registers that drive a macro input through buffers and inverters are RVT
  (708 in this run).
* Macro clock pins take a delay buffer only when more than half a buffer
  early.
* The tree builder's 873 dummy loads are removed, and a padded leaf that ends
  more than 12 ps late after the macro hookup loses its pad (6 here).
* Lane trees are brought to 10 ps ahead of the core mean in test mode.
* Functional hold is repaired after the trees in one session for each
  corner (``flow/func_hold.tcl``), and the tree stage repairs setup only.
  The shift hold stage applies its 30 ps input override to the reset inputs
  only.
* The tree stage check allows a leaf 25 ps from its tree's mean (20 ps
  before).
* ``scripts/check_cells.py`` fails above 2,000 hold buffers and above 60,000
  instances (on run 10's database it fails at 5,747 and 63,620), and
  ``scripts/count_cells.py`` counts the paths between axil_clk and core_clk
  registers as their own class. ``scripts/power_classes.py`` gives
  sign-off's power by cell group and ``scripts/scan_links.py`` the chains'
  lengths, latches and link lengths.

Figures against run 10
======================

From ``build/signoff/dpin/report.json``, the own checks, ``count_cells.py``
(with sign-off's clocks), ``power_classes.py`` and ``scan_links.py`` on each
run's final database.

==============================  =========================  =========================
Item                            Run 10 (release 1.0.1)     Run 11
==============================  =========================  =========================
Setup, func, SS / TT / FF       +12.5 / +170.5 / +250.4    +11.5 / +169.8 / +242.2
Hold, func, SS / TT / FF        +16.2 / +9.0 / +1.1        +17.3 / +11.9 / +4.3
Setup, shift, SS                +4,659.4                   +4,676.9
Hold, shift, SS / TT / FF       +7.8 / +9.0 / +1.1         -2.2 / +0.9 / -3.4
Hold buffers                    5,747                      1,991
Instances                       63,620                     59,699
Cell area (um2)                 8,761.4                    8,550.3
Wire length (um)                300,621                    301,757
Power, workload, TT (mW)        96.8                       95.9
  macros / clock (mW)           79.8 / 7.2                 79.8 / 6.1
  without macros (mW)           17.0                       16.1
Lockup latches                  6                          763
Flop-to-flop links (um)         18,502                     21,048
Clock-path slew, SS / TT / FF   48.3 / 46.5 / 46.6         47.1 / 41.7 / 42.9
IR drop                         1.91%                      1.91%
==============================  =========================  =========================

Hold buffers by class, with their cause and fix. The causes are those read
on run 10's database in each class's worst paths.

===========  ======  ======  ==================================================
Class        Run 10  Run 11  Cause and fix
===========  ======  ======  ==================================================
Scan paths   3,070   5       Chains stitched in placement order crossed leaves
                             at random (5,382 leaf changes). Now restitched by
                             leaf (about 1,080 changes) with latches on the
                             links whose derated skew could break hold.
SRAM inputs  1,018   748     The views ask 50 ps of hold at every corner; the
                             launching flops give 25 to 31 ps at FF and the
                             lead 3 to 15 ps there. RVT launching flops and no
                             late macro pads cut a quarter; the rest stays,
                             since a larger lead widens every domain's skew.
Lane inputs  804     459     Run 10: a padded 178 ps lane tree against the
                             100 ps input window (func SS). Now 97 ps, and
                             func needs none; all 459 are shift-mode buffers
                             on the rx inputs (no minimum delay there).
axil-core    242     241     axil_clk is 23 to 27 ps early at FF when matched
                             at SS (cell-heavy tree). Not fixed (review C4).
Other        613     538     Core-to-core skew between the lane bands and the
                             centre units, AXI inputs with 0 ns minimum delay,
                             first stages timed in shift.
===========  ======  ======  ==================================================

Clock trees (``scripts/check_clocks.py``, routed, ps):

=========  =========  ==============  =========  ==============
Clock      Skew SS    Insertion SS    Skew FF    Insertion FF
=========  =========  ==============  =========  ==============
core_clk   61.5       331.8           34.4       205.5
axil_clk   5.5        314.4           4.5        170.8
rx_clk0-3  23.8-28.9  96.5-97.7       12.9-19.2  60.9-62.5
scan_clk   82.7       353.0           37.2       208.3
=========  =========  ==============  =========  ==============

In run 10 the rx trees had 25.6 to 54.7 ps of skew at SS and 170.3 to
178.2 ps of insertion. Lane 3's 54.7 ps came from its EB write clock, hung
on the mux output at 123.5 ps against 145 to 150 ps on the other lanes, and
its padded capture leaf, the latest sink at 178.2 ps. At FF the axil mean
sits 20 ps ahead of the core mean, as in run 10.

Power by group from ``power_classes.py`` (mW, TT, workload run) follows. Against run 10, the removed dummy
loads and pad buffers took 1.07 mW from the clock tree, and the hold buffers
0.19 mW, while the 757 new lockup latches, whose clock pins switch every
cycle, added 0.29 mW.

=========================  ======  ======  ======  ======
Group                      Cells   Run 10  Cells   Run 11
=========================  ======  ======  ======  ======
Clock tree                 2,888   7.134   1,969   6.062
Clock gates and muxes      96      0.063   96      0.082
Hold buffers               5,747   0.378   1,991   0.192
Lockup latches             6       0.004   763     0.292
Scan flops                 9,225   6.394   9,225   6.380
Other logic                45,647  3.031   45,644  3.044
Macros (instances)         10      45.821  10      45.821
Total without macros               17.006          16.056
=========================  ======  ======  ======  ======

Sign-off's total adds the macros' full-rate power for the IR analysis
(34 mW) to the instances' 62.8 mW (run 10) and 61.9 mW (run 11).

Misses of run 11 and the routed ECO stage
=========================================

Crossings. The tree stage put twelve skew lockup latches right behind
synchronizer first stages, where the two stages sat on leaves more than 5 ps
apart after derating. Each first stage then fed a latch besides its second
stage::

   fail reset/axil_rst_n: axil_rst_n to u_clock_reset.u_axil_reset_sync.u_sync.meta_q:
   stage 1 of 2 (u_clock_reset.u_axil_reset_sync.u_sync.meta_q) must feed one
   flip-flop of its own clock and nothing else, and feeds scan_lockup_762,
   u_clock_reset.u_axil_reset_sync.u_sync.q

Shift hold. 36 AXI input endpoints missed shift hold at FF by up to 3.4 ps
(SS: 2.2 ps). In test mode the axil registers sit 39 ps after the reference
register from which the shift constraints count the inputs, behind six test
clock delay buffers. The shift hold stage, whose 30 ps override now covers
the reset inputs only, had repaired them to its 10 ps margin on placement
parasitics, and routing took the rest::

   Startpoint: axil_awaddr[11] (input port clocked by scan_clk)
   Endpoint: u_regs.aw_addr_q[9]$_DFFE_PP_
      14.9581  138.6701 ^ clkbuf_test_delay_0_5/Y (BUFx4_ASAP7_75t_L)
      ...
                -3.4422   slack (VIOLATED)

The same axil registers are the latest sinks of the shift-mode skew (82.7 ps,
earliest ``u_front.g_lane[1].u_eb_ram.u_macro/rclk`` at 270.3 ps, latest
``u_regs.aw_addr_q[9]`` at 353.0 ps).

A routed ECO stage (``flow/eco_routed.tcl``, commits 48db1fb and 1d55691)
was written for the first two: it removed the twelve latches and
reconnected each second stage's SI to its first stage, and removed the test
clock delay buffer next to the axil mux (``clkbuf_test_delay_0_5``, 14.9 ps at
FF) after checking that the paths launched behind that mux and captured
elsewhere keep 52.4 ps of hold. The analysis and edits ran as planned, but
the incremental detailed route in a session of its own went to 603,048 and
then 970,668 violations in its first pass, with and without the platform's
routing layers loaded, while the flow's own detailed route had ended with
none. Both tries were stopped, and the stage was taken out of the flow
again, so the misses of run 11 stand. The tree stage now puts no skew latch
behind a synchronizer's first stage, which removes the crossing misses at
their cause. The shift hold of the AXI inputs and the shift-mode skew both
come from the axil tree's test-mode arrival (39 ps after the reference
register). The tree stage now brings the axil tree, like the lane trees,
10 ps ahead of the core mean in test mode. Neither change has run through
sign-off.

Trial runs
==========

Before the release run, the tree stage and the hold stages were run from
run 10's placement database, which a clean run of these commits reproduces,
in separate build folders, with the stage check told not to stop.

* The first restitch crashed in the timer after the old lockup latches were
  deleted from the database, since the timer's clock network still held
  them. The chains are now taken apart through the timer's own delete
  commands, and every clock arrival is read before the first edit.
* On run 10's tree-stage database the leaf-grouped order with flops sorted
  along the stripe gave 30,467 um of flop-to-flop links, and a
  nearest-neighbour path inside each leaf 21,056 um.
* Clocking the axil_clk divider from the core tree's root net raised that
  net's slew from 55 to 81 ps on placement parasitics, and was dropped.
* With the lane trees cut to two LVT levels the lane means were 127 to
  131 ps after repair, and the slow-corner hold stage still put 200 buffers
  on the 132 capture registers. A lane tree timed alone at SS gave the
  capture leaves at 124 ps with LVT cells and 91 ps with SLVT cells.
* The RVT swap first found no register, since most macro inputs sit behind
  an inverter after the QN-only scan flops.
* SLVT drivers on leaves more than 8 ps late changed 102 drivers and widened
  the core spread from 42 to 51 ps, and were dropped.
* An axil mean 10 ps after the core's at SS gave 215 hold buffers at global
  routing, all around the axil read mux and AXI logic (run 10: 11 outside
  the scan class), and was dropped.
* Lane trees 20 ps ahead of the core mean in test mode left 242 lane-input
  hold buffers against 459 at 10 ps, but two lane means ended 32 to 34 ps
  ahead after repair, outside the stage check.
* A first form of the macro delay threshold was overwritten inside the
  procedure and put a delay buffer on every macro clock pin. A trial found
  it before any release attempt reached the tree stage.

Release attempts before run 11: 11a (commit 37f7273) stopped at the tree
stage check, with six gated leaves of lane 1's alignment slots 20.9 to
23.7 ps after the core mean against 20 ps; 11b (fcd02e2), 11c (64178e8) and
11d (8a87558) were stopped by hand during synthesis or placement when trials
showed the faults above; 11e (dade51b) stopped at the tree stage check with
two lane means 31.9 and 34.2 ps ahead of the core mean in test mode.

Targets of the job
==================

=============================================  ==================  ==============  =====
Target                                         Run 10              Run 11          Met
=============================================  ==================  ==============  =====
Hold buffers, all classes                      5,747               1,991           yes
Scan-path hold buffers, at most 300            3,070               5               yes
Lane-input hold buffers, at most 150           804                 459             no
axil-core at FF without hold buffers           242                 241             no
Instances, at most 60,000                      63,620              59,699          yes
Cell area below 8,761 um2                      8,761.4             8,550.3         yes
Power no higher, non-macro part lower          96.8 / 17.0 mW      95.9 / 16.1     yes
Func setup at SS, +10 ps or more               +12.5               +11.5           yes
Hold 0 or more, every corner, both modes       yes                 shift no        no
Shift skew at SS, at most 70 ps                76.2                82.7            no
Core insertion at SS, at most 340 ps           339.6               331.8           yes
Lane skew, every lane within 30 ps             25.6-54.7           23.8-28.9       yes
axil within 15 ps of core at SS and FF         FF 23-27 early      FF 20 early     no
Clock-path slew within 60 ps, SS / TT / FF     48.3/46.5/46.6      47.1/41.7/42.9  yes
=============================================  ==================  ==============  =====

Worst paths of each mode and corner are in ``11_worst_paths.txt``, and
``dpin_layout.png`` is this run's GDS before the ECO stage
(``scripts/layout_picture.py``).

Not run or not checked: ``signoff run --record``, ``--release`` and ``make
handoff`` were not run on this database, since sign-off failed. The review
findings V1 to V7 (``doc/design_review.rst``, section 3) were fixed in the
flow; V4 (axil at FF) stays open.
