==================================================================
Run 28: bench reset guard and lane-word timing, flow repeatability
==================================================================

Run 28 is ``make signoff`` on commit 272a5da, from 19:02 to 19:37 UTC on
2026-12-26, and again on commit 532f745, after the latency run's watchdog
changed, from 20:37 to 21:10, on 8 threads, in a checkout whose build
folder held run 27's start and ECO stages. Every ECO stage was current by
its content stamp, so the layout, netlist and figures are run 27's. The
commits since release 1.2.1 change the testbench and the documents only.

Verdict
=======

The last line of ``signoff run`` in both invocations of ``make signoff``::

   SIGNOFF OPEN dpin (not signed off): 28 passed; open: gatesim, goals; not applicable: antenna, rebuilt, levels, faults

The open checks are the two rows of ``signoff/pending``, with run 27's
figures (``bench_latency_cycles`` 425, the axil run's six exact-edge checks
in gate-level simulation). The record item passed against the committed
``runs/signoff.csv`` (17 of 17), mutants stayed at 28 of 30 and 18 of 20,
lines at 100% and branches at 98.4%. Every own check passed (``own checks
passed``, ``sim_netlist: PASS`` from four starts), and the command exited 0,
each time.

Gate-level simulation was also run alone (``signoff run --only gatesim``,
commit 473d9d6, 380 s) before the bench changed. It gave 22 of 24, with the
axil run failing on both netlists from every start at the same first check::

   CORRECTED read at the counting edge: pair 35 counts at 8043.5 ns, read 0x020 returned 208, expected 196

The ``[sim]`` section of the configuration takes delays for delay lines,
oscillators and own cells, not for the kit's flops, so the ``tool:`` row
stands.

Design assertions before reset
==============================

The RTL's assertions hold only from a reset state, and a run with random
initial values stopped on them at the first core edge, where the
synchronized reset was a random 1. The bench now turns the assertions of
``dut`` off at time 0 and on again once a core edge has sampled
``core_rst_n`` low and the reset has been released (f4cba7b).

==========================================  ==========  =========
``+test=resets``, random initial values,    Before      After
seeds 1 to 40
==========================================  ==========  =========
Runs stopped at 1.0 ns                      11          0
``dpin_pass_ctrl.sv`` line 344              6           0
``dpin_chien_forney.sv`` line 300           3           0
``dpin_packer.sv`` lines 442 and 446        2           0
Runs passed                                 29          40
==========================================  ==========  =========

The slots run, whose first reset follows 300 ns of lane noise, passed from
the same 40 seeds. With the pass controller's assertion made to fail in a
scratch copy of the RTL, the workload and slots runs (seed 7, random
initial values) stopped on it at 1909 ns and 1316 ns, so the assertions
are on after the reset.

Rejection sweep and relock
==========================

A survey of all twelve runs with simulator seeds 1 to 30 on the release
1.2.1 bench failed three runs. Each cause was in the bench:

* Seed 5, backpressure: the sweep judged the order of lane 2's lock loss
  and the first lane's start of pair q + 1 from the pin lag of the pair
  starts. The core sees a bit only once its 64-bit EB word is written, so
  at one pin lag the two events moved by up to about 5 ns with the word
  boundaries, and a lag of 9.54 ns gave a rise of one where the bench
  demanded two.
* Seed 27, backpressure: the lag counted the unset start time of two lanes
  that had drifted 21 ns behind, and printed 10572.54 ns for a real lag of
  0.91 ns, at which a rise of one is right.
* Seed 5, deskew: correctable errors on two headers of lane 1 during its
  hunt restarted the count, as section 3.2 of the specification allows, so
  lane 1 locked again 4,150 ns after the loss, and the bench had allowed
  4,000 cycles from the loss.

The lane model now records the launch of the word that completes the EB
word ending each pair's parity-block header and first symbol group, and
the sweep orders the two events by those times. A rise of two is required
when the first lane's word leads by more than 0.6 ns, a rise of one when
it trails by more than 2.4 ns, and either between, against a 6 ns window of
pin lag before. The deskew run finds, by the block lock rule and the
headers it sent, the pair at which lane 1 can lock again and counts the
4,000 cycles from there (b2ee64f).

==============================================  =============  =============
Survey on the bench binary built as sign-off    Release 1.2.1  272a5da
builds it                                       bench          bench
==============================================  =============  =============
Twelve runs, seeds 1 to 30                      357 of 360     360 of 360
Twelve runs, seeds 1 to 10, random init         not run        120 of 120
Backpressure and deskew, seeds 31 to 70         not run        80 of 80
==============================================  =============  =============

Two scratch copies of the RTL were run on the new bench. One counted a
pair that starts in the first cycle after ``align_run`` falls as rejected,
and the backpressure run failed on 18 of 30 seeds, 5 of them on the
narrower window alone. The other never realigned the lanes after a lock
loss, and the deskew run failed on seeds 1 to 8. The documents do not fix
the core cycle at which a pin event is seen, so steps inside the window
stay undecided, and 3 of 40 seeds put a step that counts both drops in one
cycle outside it.

Mutant 29 and the latency watchdog
==================================

Mutant 29 (``push[1]`` inverted where the fourth place of the solver's order
is written) is caught only by the latency run's last case, with lane 1 one
core period behind. A scratch copy of the RTL with the mutant, its
assertions made inert as in the mutation check, failed the latency run for
every simulator seed from 1 to 40, and a probe showed lanes 0, 2 and 3
pushed in one cycle and lane 1 alone into the fourth place in the next, in
every seed. The unmutated RTL passed for the same seeds.

Seeds 13 and 33 were stopped by the run's watchdog, at 31,000 ns, before the
case's own check. The unmutated run with seed 33 ends at 30,664 ns, past the
watchdog's 30,000 ns, and passed only because the watchdog is polled every
microsecond. The watchdog of the latency run is now 40,000 ns (532f745).
With it the case's own check caught the mutant for all 40 seeds (seed 13 at
31,346.5 ns: ``first pair, lane 1 one cycle behind: 42 pairs completed
after 9000 cycles, 43 expected``), and the unmutated RTL passed all 40.

Plain flow
==========

The plain flow (``make cts``, then ``make final``) ran the current RTL and
flow from synthesis in two build folders of their own. Two runs through the
tree stage side by side at 4 threads (18:03 to 18:41) gave the same files
at every stage:

=====================  ====================
Stage result           SHA-256, both runs
=====================  ====================
``1_2_yosys.v``        0544812f7320a244...
``2_floorplan.odb``    10d70c57a393b72f...
``3_3_place_gp.odb``   50788d9ca2b633db...
``3_5_place_dp.odb``   4fcd9d48b1eea1c9...
``4_cts.odb``          0b4351081f49ec4e...
=====================  ====================

The netlist is the ECO's own ``1_2_yosys.v``. One of the two runs went on
from the tree stage at 8 threads to the GDS (18:42 to 20:04; detailed
routing 60 minutes at a peak of 21.7 GB, 0 violations). Its four ECO
sessions changed no cell. Sign-off's layout and timing groups on that
database (``signoff run -D variant=plainA --only placement,grid,routing,
drc,lvs,parasitics,corners,slack,clocks,electrical,sdc,constrained``) passed
11 of 12 checks and failed ``slack`` on one endpoint::

   fail hold/shift/FF: -0.000488 ns (at least 0), scan_in[4] to u_fec.u_solver.depth[1]$_SDFF_PP0_/SI; 1 of 20238 endpoints miss

=========================  ==============  ==========================
Figure                     Release 1.2.1   Plain flow, run 28
=========================  ==============  ==========================
Func setup, SS             +37.2 ps        +42.5 ps
Func hold, FF              +3.8 ps         +0.4 ps
Shift hold, FF             +3.8 ps         -0.5 ps (one endpoint)
Clock latency (worst)      302 ps          313 ps
Clock-path slew            34.1 ps         39.7 ps
Placed cells               59,603          58,781
Cell area                  8,609 um2       8,537 um2
Wire length                306,221 um      305,999 um
=========================  ==============  ==========================

The layout picture of that run is ``runs/28_plain_layout.png``. The release
stays the ECO on release 1.1's layout; the plain flow was run to learn
whether it repeats and how near it comes.

What was not met or not run
===========================

* The two rows of ``signoff/pending`` stay open, so the block is not signed
  off. ``--record`` and ``--release`` were not run, since the layout and the
  recorded figures did not change.
* ``make handoff`` was not run; the hand-off views are run 27's.
* The old bench was not run against the two scratch RTL copies.
* The plain flow misses shift-mode hold at FF by 0.5 ps on one endpoint.
  Its later stages ran once, so their repeatability past the tree stage is
  not known, and no ECO was run on that database.
