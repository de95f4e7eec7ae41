=============
dpin run log
=============

1. Runs
=======

The table lists every flow and sign-off run that decided something. Setup is
the worst slack at the slow corner and hold the worst at the fast corner,
from the stage named. Area is standard-cell area without tap and fill cells.

.. list-table::
   :header-rows: 1
   :widths: 6 14 24 10 12 10 10 8 14

   * - Run
     - Commit
     - Stage reached
     - Setup (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 00
     - c96aff3
     - bench and mutants (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 01
     - de9ec7b
     - global route, stopped
     - +49.7 (placed)
     - 0 (placed)
     - -46 (tree)
     - 0
     - not run
     - 7,933 (placed)
   * - 02
     - 9bd34fe
     - clock tree, stopped
     - -419.3 (tree)
     - -643,204 (tree)
     - -172.6 (tree)
     - not run
     - not run
     - not measured
   * - 03
     - a3cd817
     - GDS, full sign-off
     - -7.7 (sign-off)
     - -9.0 (sign-off)
     - -2.2 func, -580 shift (sign-off)
     - 0
     - 0
     - 9,052 (sign-off)

   * - 04
     - 3743e55 to feb6c90
     - clock tree trials (c, e, p variants), stopped
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - not measured
   * - 05
     - 564522f
     - GDS from a clean checkout, full sign-off
     - +15.7 (sign-off)
     - 0 (sign-off)
     - +4.1 func, -4.9 shift (sign-off)
     - 0
     - 0 in the router, 18,845 after the ECO swaps (sign-off)
     - 8,770 (sign-off)

   * - 06
     - 0c89978
     - clock tree, stopped
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured

   * - 07
     - a9fd01a
     - GDS from a clean checkout, full sign-off
     - +10.5 (sign-off)
     - 0 (sign-off)
     - +8.7 func, -11.1 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 9,462 (sign-off)

   * - 08
     - 4552dee
     - detailed route, stopped
     - not run
     - not run
     - not run
     - 0
     - not run
     - not measured

   * - 09
     - 51e767b
     - GDS from a clean checkout, full sign-off (release run, SIGNOFF PASS)
     - +15.2 (sign-off)
     - 0 (sign-off)
     - +1.9 func, +1.9 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,796 (sign-off)
   * - 10a
     - 4f5b677
     - tree stage, stopped by its check (one gate-copy leaf +24.8 ps)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 10
     - 2b2411c
     - GDS from a clean checkout, full sign-off (release 1.0.1, SIGNOFF PASS)
     - +12.5 (sign-off)
     - 0 (sign-off)
     - +1.1 func, +1.1 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,761 (sign-off)
   * - 11a-e
     - 37f7273 to dade51b
     - tree stage check (11a, 11e) or stopped by hand (11b to 11d)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 11
     - af2bcb2
     - GDS from a clean checkout, full sign-off (SIGNOFF FAIL: crossings, shift hold)
     - +11.5 (sign-off)
     - 0 (sign-off)
     - +4.3 func, -3.4 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,550 (sign-off)
   * - 12
     - eda1ac3
     - GDS from a clean checkout, full sign-off (SIGNOFF FAIL: record only)
     - +12.1 (sign-off)
     - 0 (sign-off)
     - +4.2 func, +0.3 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,545 (sign-off)
   * - 12a-e
     - 4923109 and working copies
     - tree and hold stages on run 12's placement (trials)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 13
     - 4923109
     - GDS from a clean checkout, full sign-off (SIGNOFF FAIL: shift hold, record)
     - +11.5 (sign-off)
     - 0 (sign-off)
     - +3.8 func, -1.2 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,509 (sign-off)
   * - 14
     - e007f86
     - GDS from a clean checkout, full sign-off (SIGNOFF FAIL: shift hold, record)
     - +17.8 (sign-off)
     - 0 (sign-off)
     - +3.6 func, -1.4 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,510 (sign-off)
   * - 15
     - c9a7701
     - detailed routing, stopped (run 16 had the same trees with fewer buffers)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 16
     - 5734777
     - GDS from a clean checkout, full sign-off (SIGNOFF FAIL: stale pending rows; record open); --record PASS
     - +7.2 (sign-off)
     - 0 (sign-off)
     - +3.8 func, +3.8 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,508 (sign-off)
   * - 17
     - 9763707
     - ECO stage, stopped (lane test lead 15 ps; 67.1 ps test-mode spread at the tree stage check)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 18
     - e4ce2b4
     - GDS from a clean checkout, full sign-off (SIGNOFF FAIL: record, on setup slack +37.2 against +7.2 recorded); --record, --release and handoff PASS
     - +37.2 (sign-off)
     - 0 (sign-off)
     - +3.8 func, +3.8 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,508 (sign-off)
   * - 19
     - 97d6dcc
     - GDS from a clean checkout, full sign-off (SIGNOFF PASS); --record, --release and make handoff PASS
     - +37.2 (sign-off)
     - 0 (sign-off)
     - +3.8 func, +3.8 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,508 (sign-off)
   * - 20
     - 729ca71
     - Release 1.2 ECO on the rebuilt release 1.1 database, full sign-off (SIGNOFF FAIL: gatesim, equiv, frozen, routing, drc, lvs)
     - +37.3 (sign-off)
     - 0 (sign-off)
     - +3.8 func, +3.8 shift (sign-off)
     - 0
     - 18,071 (sign-off)
     - 8,582 (sign-off)
   * - 21 to 23
     - a6f2eb3 to 3563801
     - Clean runs of the ECO, each stopped in the start's rebuild when run 20 or a trial showed a fault that it carried
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 24
     - 638e8b0
     - Clean run of release 1.2, killed for memory in the start's rebuild (detailed routing), which had left run 19's path at the tree stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 24a
     - 638e8b0
     - ECO stages on run 19's database, full sign-off (SIGNOFF PASS, 30 passed), every own check, --record, --release and make handoff
     - +37.2 (sign-off)
     - 0 (sign-off)
     - +3.8 func, +3.8 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,609 (sign-off)
   * - 25
     - 964f159
     - Clean run of release 1.2, start rebuilt three times without run 19's sums (the third left run 19's path at the tree stage, and was stopped in global routing)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 26
     - 7640854
     - Release 1.2: GDS from a clean checkout (start rebuilt to run 19's sums at the first attempt), full sign-off (SIGNOFF PASS, 30 passed, on the second invocation of make signoff after the first sign-off run was killed for memory), every own check, --record, --release and make handoff PASS
     - +37.2 (sign-off)
     - 0 (sign-off)
     - +3.8 func, +3.8 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,609 (sign-off)
   * - 27
     - 47cc72a
     - Release 1.2.1: start rebuilt to run 19's sums at the first attempt, ECO layout byte for byte run 26's, full sign-off SIGNOFF OPEN (28 passed; open: the latency goal and gate-level simulation's axil run), every own check, --record OPEN, --release FAIL on the two open items, make handoff PASS
     - +37.2 (sign-off)
     - 0 (sign-off)
     - +3.8 func, +3.8 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,609 (sign-off)
   * - 28
     - 272a5da
     - make signoff on run 27's layout with the revised bench, every stage current: SIGNOFF OPEN (28 passed; open: the same two items), every own check
     - +37.2 (sign-off)
     - 0 (sign-off)
     - +3.8 func, +3.8 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,609 (sign-off)
   * - 28p
     - 272a5da
     - Plain flow from synthesis, twice to the tree stage (identical) and once to GDS; sign-off's layout and timing groups, slack FAIL on one shift hold endpoint at FF
     - +42.5 (sign-off)
     - 0 (sign-off)
     - +0.4 func, -0.5 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,537 (sign-off)
   * - 29
     - b67622e
     - make signoff on a clean clone in an environment of its own: start rebuilt with release 1.1's handle sorts replaced, run 19's sums at the first attempt, ECO layout byte for byte run 27's, SIGNOFF OPEN (28 passed; open: the same two items), record 17 of 17, every own check
     - +37.2 (sign-off)
     - 0 (sign-off)
     - +3.8 func, +3.8 shift (sign-off)
     - 0
     - 0 (sign-off)
     - 8,609 (sign-off)

2. Records
==========

Each run that decided something has a short record.

* ``00_yosys_reading.rst``: the mutation baseline on Yosys's reading of the RTL
* ``01_first_pass.rst``: first placement and clock tree
* ``02_scan_enable_timed.rst``: the scan enable timed at the core clock
* ``03_first_gds.rst``: first GDS and full sign-off, with ``03_gray_buses.txt``
* ``04_clock_structure.rst``: tree trials, test clock distribution, ECO trials
* ``05_clean_run.rst``: designed trees from a clean checkout, with ``05_worst_paths.txt``
* ``06_tree_target.rst``: a run stopped at the tree stage by a padding target of 414 ps
* ``07_shift_margin.rst``: routing, DRC and LVS clean without the ECO swaps; the 25 ps shift hold margin's 10,124 buffers (run 08 stopped in routing)
* ``09_release.rst``: the release run, SIGNOFF PASS, with ``09_worst_paths.txt`` and ``09_handoff.txt``
* ``10_release.rst``: release 1.0.1, the clock-path slew limit, the ECO stage timed as sign-off, hand-off views of plain SDC and models of both modes, SIGNOFF PASS, with ``10_worst_paths.txt`` and ``10_handoff.txt``
* ``11_release.rst``: release 1.1 run, scan chains along the trees, two-level lane trees, hold one corner a session, hold buffers from 5,747 to 1,991, SIGNOFF FAIL on crossings and shift hold, the routed ECO attempt, with ``11_worst_paths.txt``
* ``12_candidate.rst``: no skew latch behind a first stage; every sign-off check but the record passed; trials 12a to 12e on its placement (axil path in SLVT, test-mode leads, lane-input hold buffers against the lead)
* ``13_candidate.rst``: axil path in SLVT, lane test-mode lead of 42 ps, hold buffers 1,469; SIGNOFF FAIL on shift hold (lane 1 inputs) and shift skew 91 ps
* ``14_candidate.rst``: RVT launching flops on the axil-to-core paths, the job's before-and-after table against run 10, with ``14_worst_paths.txt`` and the layout picture
* ``16_candidate.rst``: the kit's hold buffer cells in the hold sessions, 1,023 hold buffers (140 on lane inputs), shift skew 66.4 ps, every sign-off check but the record passed, func setup at SS +7.2 ps
* ``19_release.rst``: release 1.1, with runs 16 and 18 that led to it, before-and-after tables by class, group and domain against run 10, SIGNOFF PASS, with ``19_worst_paths.txt`` and ``19_handoff.txt``
* ``20_candidate.rst``: the first ECO run of release 1.2, the start rebuilt to run 19's sums, SIGNOFF FAIL on the spare flops in the frozen table, on wires ordered by extraction, on a bench replay in the deskew run and on undecided scrambler cones, with the fixes
* ``24_candidate.rst``: run 24, the clean run of release 1.2 that did not reach the ECO, and trial 24a, the ECO on run 19's database with SIGNOFF PASS, its ECO figures, timing, clocks and power against run 19, with ``24_worst_paths.txt``, ``24_handoff.txt`` and the layout picture with the patch and the spares marked
* ``25_candidate.rst``: run 25, whose start rebuild missed run 19's sums three times; the cause (handle order of release 1.1's lane head nets follows the heap, and the heap the environment, which carried BASE_COMMIT), tree-stage runs from run 19's placement, and the fix
* ``26_release.rst``: release 1.2, run 26, SIGNOFF PASS with every own check, --record, --release and make handoff; the start matched run 19 at the first rebuild; the ECO layout byte for byte trial 24a's; ECO figures, timing, clocks and power against run 19, with ``26_worst_paths.txt``, ``26_handoff.txt`` and the layout picture
* ``27_release.rst``: release 1.2.1, run 27: the divider loaded blocking in the RTL with the netlist and layout unchanged, the axil run's exact-edge cases and their failure on the previous RTL and in zero-delay gate-level simulation, the own stand-in, the latency sweep up to the deskew limit, SIGNOFF OPEN on the two listed items, with ``27_handoff.txt``
* ``28_bench.rst``: run 28, the bench's design assertions held off until the first core reset, the rejection sweep ordered by EB word times and the deskew run's wait counted from the relock pair, gate-level simulation retried, and the plain flow repeated to the tree stage and run once to GDS, with ``28_plain_layout.png``
* ``29_start.rst``: run 29, release 1.1's tree stage ordered by handle in three places and the patch that orders it by run 19's list and by name, tree-stage runs in three environments, and make signoff on a clean clone in an environment of its own that rebuilt the start to run 19's sums and gave run 27's layout
