# dpin: DisplayPort IN adapter with 128b/132b FEC termination

dpin is the DisplayPort IN adapter of a USB4 host router. It takes one
four-lane UHBR20 main link (4 x 20 Gbit/s) from the DisplayPort receive PHY on
four recovered lane clocks, corrects it with RS(198,194) over 10-bit symbols
(two interleaved codewords per lane, one shared Berlekamp-Massey solver),
descrambles it, keeps one stream's slots of the 64-slot frame and hands them
to the router's transport layer as a 128-bit valid/ready stream. An AXI4-Lite
slave holds the slot table, status and counters. The block is one flat level
in ASAP7 at a 1.0 GHz core clock, with 10 SRAM macros, and is placed twice in
the router.

![Layout of dpin](runs/dpin_layout.png)

The picture is the release 1.2 layout of run 26 (M3 to M7), with the
ECO's cells in red and the spare clusters in green. Release 1.2.1 (run 27)
has the same layout, byte for byte.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/index.rst).

## Status

**Release 1.2.1** is commit 47cc72a. It keeps release 1.2's layout and
netlist and changes the RTL's model of the axil divider, the testbench and
the documents. Run 27 (`runs/27_release.rst`) rebuilt release 1.1 to run
19's sums and ran the ECO stages in a checkout whose build folder was empty
at the start, with every input of those stages as in 47cc72a. The ECO
stages' `6_final.def` and `6_final.v` are byte for byte run 26's. `make
signoff` on 47cc72a in that checkout found every stage current and ended

    SIGNOFF OPEN dpin (not signed off): 28 passed; open: gatesim, goals; not applicable: antenna, rebuilt, levels, faults

with the two items of `signoff/pending` open and every own check passed
(clocks, Gray buses, cells, clock-path slew, spares, frozen table,
four-state simulation, scan shift simulation and the gate-level stand-in).
Release 1.2.1 is therefore not signed off. The open items are:

- The latency requirement of 380 cycles holds up to 17 ns of lane skew at
  the west pins, and the latency run measures 425 cycles at the 64-cycle
  deskew limit (64.1 ns). A pair's pass starts only after its last symbol
  has arrived on the latest lane and sends 116 beats at one a cycle, so the
  skew, the arrival and the pass alone take 379 cycles at the limit. No
  decoder that corrects a pair only after its last symbol and sends 128
  bits a cycle meets the bound there (`doc/spec.rst` section 10.1). The integration notes give the router the 17 ns (section 2.2).
- Sign-off's gate-level simulation fails the axil run on both netlists
  (`tool:` row). It loads every flop cell with no delay, so axil_clk, which
  the divider flop makes, rises one step after the core registers of the
  same edge have updated, and the six checks that place a read or COMMIT on
  the edge of a core event fail from every start, as they do on the
  previous RTL. The other eleven runs pass. The own check
  `scripts/sim_netlist.sh` (`make sim-netlist`) stands in: it runs the axil
  run on the final netlist from four starts with the divider's flop loaded
  in core_clk's step, as the RTL loads it, and passes; with the kit's model
  for that flop it fails with the same six checks.

The divider flop is now loaded with a blocking assignment
(`rtl/dpin_clock_reset.sv`). axil_clk then rises in core_clk's simulation
step, so the axil registers take core-domain values from before the shared
edge, as the balanced trees and the hold checks at that edge make them do in
the layout. Before, every RTL simulation took them one core cycle early. The
hardware is unchanged: synthesis of the RTL gives byte for byte the netlist
of the previous RTL, the ECO stages gave byte for byte run 26's layout, and
sign-off's `equiv` and `rtl` items pass against it. The axil run places
counter, STATUS and SLOT_ACTIVE reads and COMMIT writes on the exact edges
of a pass end and of the core reset (`doc/interface.rst` section 6.3).
The mutation check simulates `dpin_clock_reset` as written, since Yosys
reads the blocking load as a nonblocking one, and draws no mutant from it.

On run 27's database `signoff run --record` ended SIGNOFF OPEN (27 passed,
record not applicable) and changed one figure of `runs/signoff.csv`,
`bench_latency_cycles` from 369 to 425. `signoff run --release` ended
SIGNOFF FAIL on exactly the two open items (28 passed), and `make handoff`
built every view and read each back (`check_handoff: PASS`,
`runs/27_handoff.txt`), with the report and view sizes of run 26.

Run 28 (`runs/28_bench.rst`) ran `make signoff` on commits 272a5da and
532f745, whose changes since 47cc72a are to the testbench and the
documents. Every stage was current, and each ended with the same verdict, the same two open items,
the recorded figures unchanged (record 17 of 17) and every own check
passed. Gate-level simulation run alone on 473d9d6 gave the same six
failing checks, so its `tool:` row stays. The bench now keeps the design's
assertions off until the first core reset has acted, orders the
backpressure run's rejection sweep by EB word times and counts the deskew
run's relock wait from the pair at which lane 1 can lock again, which ends
the three failures that simulator seeds 5 and 27 gave.

Run 29 (`runs/29_start.rst`) ran `make signoff` on a clean clone of
b67622e with an empty build folder, in an environment of its own (`env
-i`, an empty HOME and an added variable) in which release 1.1's
unpatched tree stage gives another database. The start stage, which now
applies `flow/eco_base.patch` to release 1.1's flow, matched run 19's
tree-stage database, DEF and netlist at the first rebuild; the ECO stages
gave run 27's `6_final.def` and `6_final.v` byte for byte; sign-off ended
with the verdict above (record 17 of 17), every own check passed, and the
make exited 0.

**Release 1.2** is commit 7640854, signed off by run 26
(`runs/26_release.rst`). It makes revision 2 of the register interface (ID
0x4450_4E02, abandoned pairs counted in PAIRS_DROPPED) as a functional ECO
on release 1.1's routed layout (`doc/eco.rst`, `flow/eco.mk`). `make
signoff` on a clean clone of 7640854 with an empty build folder rebuilt
release 1.1 to run 19's sums, ran the ECO stages and ended with

    SIGNOFF PASS dpin: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every own check passed (clocks, Gray buses, cells, clock-path slew,
spares, frozen table, four-state simulation, scan shift simulation). The
first invocation's sign-off run was killed for memory while `--record` and
`--release` ran beside it; `make signoff` was invoked again in the same
folder, where every stage was current by its content stamp, and that
invocation gave the verdict above. `signoff run --record` (SIGNOFF PASS, 29
passed, record not applicable) and `signoff run --release` (SIGNOFF PASS,
30 passed) passed on run 26, and `make handoff` built every view from its
database. Run 26's ECO layout (`6_final.def`, `6_final.v`) is byte for byte
that of trial 24a (`runs/24_candidate.rst`), the same ECO stages on run
19's own database. The figures of release 1.2 below are run 26's. Commits
after 7640854 change only documents and records.

The patch copied the next-state cones of 103 registers from the
resynthesised RTL (counter 2, read data bits 1:0, and the scrambler state of
lanes 0 to 2, whose cones the resynthesis had restructured), 818 cells, and
swept the 523 gates that they replaced. No start cell moved or changed size,
and the clock trees, scan chains, ports, pins and outline are those of
release 1.1, as sign-off's frozen check found. 594 spare cells in 54
clusters are placed for the next metal-only change, every register within
16.8 um of one. The targets of the ECO are given below.

| Target of release 1.2 | Limit | Run 26 | Met |
| --- | --- | --- | --- |
| `make signoff` on a clean checkout ends SIGNOFF PASS, every own check passes | required | SIGNOFF PASS, 30 passed; own checks passed (second invocation in the same folder, see above) | yes |
| `--record`, `--release`, `make handoff` | pass | PASS, PASS, check_handoff PASS (hand-off SDC within 0.001 ps of sign-off, both modes, SS and FF) | yes |
| Start cells moved; clock-tree cells, places and sinks changed | none | none (frozen: placement and clock_tree pass) | yes |
| Ports, pins, pin order, outline | unchanged | unchanged (frozen) | yes |
| Cells added, spares not counted | <= 1,000 | 818 | yes |
| Cells removed | <= 1,000 | 523 swept | yes |
| Start cells resized | with a reason | 0 | yes |
| Nets rerouted | reported, with reasons outside the patch | 249 of the patch, 312 neighbours moved by the router, 872 new | yes |
| Slack, every mode and corner | >= 0 ps | worst +3.8 ps (hold, FF) | yes |
| Func setup at SS | >= +10 ps | +37.2 ps | yes |
| Hold buffers | <= 2,000 | 1,023 | yes |
| Instances without spares (with) | <= 60,000 | 59,019 (59,613) | yes |
| Skew and insertion of every clock, SS and FF | within 2 ps of run 19 | within 1.7 ps (axil insertion at SS 326.0 against 327.7) | yes |
| Power | <= 95.8 + 0.3 mW | 95.85 mW | yes |
| DRC, LVS, routing | clean | clean | yes |
| Static IR drop | <= 2% | 1.91% VDD | yes |
| Spares | ~1% of instances, every register within 20 um | 594 (1.01%), worst 16.8 um | yes |
| ECO run time | recorded | 26.8 min of stages against 74.4 min for the full flow's rebuild of release 1.1 | yes |

The equivalence check proves the layout against the resynthesised netlist
of the revised RTL, and the RTL check against the RTL; the frozen table
(`signoff/eco_frozen.toml`, written by `scripts/eco_frozen.py`) excepts only
the 523 swept gates and the 54 spare flops, whose clock pins are tied low
but which the clock tree item counts as new sinks.

**Release 1.1** applies to commit 97d6dcc. It is signed off: `make
signoff` on a clean checkout of that commit with an empty build folder (run
19, 16:08 to 17:59 UTC on 2026-12-25, recorded in `runs/19_release.rst`) ended
with

    SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed (clocks, Gray buses, cells, clock-path slew,
four-state simulation, scan shift simulation), with `signoff/pending`
empty. `signoff run --record` and `signoff run --release` on the same
database passed, and `make handoff` built every view, read each back and
timed the hand-off SDC equal to sign-off. The table of release 1.1's own
targets below comes from that run, and the main table from run 27. Paths
that touch the SRAM macros rest on their typical-only views and are
estimates.

Release 1.1 keeps the RTL (frozen at a3cd817), the outline, the floorplan,
the port budgets and the locked limits of release 1.0.1, and changes the
flow (specification sections 12 and 13, review rows V1 to V15):

- The scan chains are stitched after the trees, leaf by leaf in tree and
  placement order, with DLLx1 lockup latches only where a chain passes
  between trees or between leaves whose derated shift skew could break hold
  (760 latches, 21,048 um of flop-to-flop links).
- Each lane tree is two SLVT levels below its test clock mux, and the tree
  builder's dummy loads and pad buffers are gone.
- In test mode a copy of the test clock gate stands beside each mux, fed
  from a trunk buffer at the core_clk pin; the lane trees lead the core mean
  by 20 ps and the axil tree sits 5 ps after it.
- Every cell from the axil divider to the axil registers is SLVT, so that
  axil_clk tracks core_clk across the corners, with its mean set at the core
  mean at SS.
- Registers that launch into macro inputs and the six direct axil-to-core
  paths are RVT.
- Hold is repaired after the trees, one corner a session and then in shift
  mode, with the kit's hold buffer cell `HB4xp67`, one cell per repaired
  path. Global routing leaves the axil-core paths out of its hold repair
  and repairs setup to a 15 ps margin.

Against run 10 (release 1.0.1): hold buffers 5,747 to 1,023, instances
63,620 to 58,724, cell area 8,761.4 to 8,508.2 um2, power 96.8 to 95.8 mW
(without macros 17.0 to 15.96 mW), shift skew at SS 76.2 to 66.4 ps, core
insertion at SS 339.6 to 331.5 ps. `runs/19_release.rst` has the tables by
class, group and domain.

**Release 1.1** (commit 97d6dcc, run 19, `runs/19_release.rst`, rebuilt
by `make eco-base` with `flow/eco_base.patch` as release 1.2's start),
**release 1.0.1** (commit 2b2411c, run 10, `runs/10_release.rst`) and
**release 1.0** (commit 51e767b, run 09, `runs/09_release.rst`) stay
reproducible from their commits.

| Target | Limit | Measured (run 27, release 1.2.1; layout byte for byte run 26's) | Source | Met |
| --- | --- | --- | --- | --- |
| Setup, func, SS / TT / FF | >= 0 ps (releases 1.1 and 1.2: >= +10 at SS) | +37.2 / +184.5 / +255.5 ps | signoff slack | yes |
| Hold, func, SS / TT / FF | >= 0 ps | +23.4 / +13.0 / +3.8 ps | signoff slack | yes |
| Setup, shift | >= 0 ps | +4,648 ps at SS | signoff slack | yes |
| Hold, shift, SS / TT / FF | >= 0 ps | +22.7 / +12.6 / +3.8 ps | signoff slack | yes |
| Clock skew per domain, func, SS | <= 80 ps | core 61.9, axil 5.5, rx 23.5 to 29.1 ps | scripts/check_clocks.py | yes |
| Clock skew, shift, SS / FF | <= 80 ps (release 1.1: <= 70 at SS) | 66.0 / 40.7 ps | scripts/check_clocks.py | yes |
| Insertion, core_clk / rx_clkN, SS | <= 350 ps (release 1.1: core <= 340) | 331.7 / 96.2 to 97.6 ps | scripts/check_clocks.py | yes |
| Insertion, axil_clk, SS | <= 420 ps | 326.0 ps | scripts/check_clocks.py | yes |
| Clock-pin slew, TT | <= 60 ps | 34.1 ps | signoff clocks | yes |
| Clock-path slew, every tree pin, SS / TT / FF | <= 60 ps | 47.5 / 40.8 / 41.4 ps | scripts/check_clock_slew.py | yes |
| Slew, every net | <= 320 ps | 291.7 ps worst (SS) | signoff electrical | yes |
| Gray bus bit-to-bit skew | <= 200 ps | 89.7 ps worst | scripts/check_gray.py | yes |
| Gray bus delay | <= 800 ps | 296.3 ps worst | scripts/check_gray.py | yes |
| SLVT share of cells | <= 35% | 2.7% | scripts/check_cells.py | yes |
| Latency, west pin to last byte | <= 380 cycles | 425 cycles at the 64-cycle deskew limit (64.1 ns of skew); met up to 17 ns of skew (370 at 4.5 ns) | bench latency run | no |
| Decoded throughput | >= 79.9 Gbit/s | 80.0 Gbit/s | bench workload run | yes |
| Static IR drop per rail | <= 2% | 1.91% VDD, 1.69% VSS (estimate: typical-only SRAM views) | signoff ir | yes |
| DRC, LVS, routing | clean | clean, 0 router violations | signoff drc, lvs, routing | yes |
| Die area | <= 27,516 um2 | 27,516 um2 | signoff goals | yes |
| Hold buffers (release 1.1) | <= 2,000 | 1,023 | scripts/check_cells.py | yes |
| Instances | about 50,000 (releases 1.1 and 1.2: <= 60,000) | 59,613 with 594 spares, 59,019 without (56,519 at synthesis of the revised RTL) | scripts/check_cells.py | yes |
| Power, workload run | report (release 1.1: <= 96.8 mW, 1.2: <= 96.1 mW) | 95.85 mW (79.8 mW macros, 6.2 mW clock) | signoff power | yes |

Release 1.1's own targets, against run 10:

| Target | Run 10 | Run 19 | Met |
| --- | --- | --- | --- |
| Hold buffers at most 2,000 | 5,747 | 1,023 | yes |
| Scan-path hold buffers at most 300 | 3,070 | 7 | yes |
| Lane-input hold buffers at most 150 | 804 | 140 | yes |
| axil-core paths: no hold buffer | 242 | 3 | no |
| axil within 15 ps of core at SS and FF | -1 / -25 | +9.1 / +0.1 | yes |
| Instances at most 60,000 | 63,620 | 58,724 | yes |
| Cell area below 8,761 um2 | 8,761.4 | 8,508.2 | yes |
| Power at most 96.8 mW, non-macro lower | 96.8 / 17.0 | 95.8 / 15.96 | yes |
| Func setup at SS at least +10 ps | +12.5 | +37.2 | yes |
| Hold at least 0, every corner, both modes | yes | yes | yes |
| Shift skew at SS at most 70 ps | 76.2 | 66.4 | yes |
| Core insertion at SS at most 340 ps | 339.6 | 331.5 | yes |
| Clock-path slew within 60 ps, SS / TT / FF | 48.3 / 46.5 / 46.6 | 47.5 / 40.3 / 41.0 | yes |
| Every lane's skew within 30 ps at SS | 25.6 to 54.7 | 23.5 to 29.1 | yes |

## Open items

`signoff/pending` holds two rows, the latency goal and the gate-level
simulation's axil run, described under Status. What else remains open or
weak:

- The gate-level stand-in (`scripts/sim_netlist.sh`) runs only the axil
  run, with cell models from the kit's typical Liberty and no delays, from
  all ones and three random starts of its own, which are not sign-off's
  starts. It replaces the model of one instance, the divider flop, found by
  name.
- The latency run's case at the deskew limit sets lanes 1 to 3 63 ns behind
  lane 0 (64.1 ns measured with the bench seed); over simulator seeds 1 to
  80 it gave 424 to 426 cycles. The block still aligned lanes set 95 ns
  apart, beyond the specified 64-cycle range, since the deskew window is 96
  cycles (457 cycles there, `runs/27_release.rst`).
- The latency run's last case, which catches mutant 29, needs lane 1 exactly
  one core period behind the other lanes and traffic started within 0.15 ns
  after a lane 1 launch. On a scratch copy of the RTL with mutant 29, the
  case failed for every simulator seed from 1 to 40, with lane 1 pushed
  alone into the fourth place of the order in each (run 28). Seeds beyond
  40 were not run.
- All twelve runs pass with the simulator seeds 1 to 30, and with seeds 1
  to 10 and random initial values (`+verilator+rand+reset+2`), on the bench
  of 272a5da (`runs/28_bench.rst`). Only the latency run's watchdog changed
  after it, and that run passes for seeds 1 to 40 on the bench of 532f745.
  The bench keeps the design's assertions off until the first core reset
  has acted. Sign-off runs the bench with its own seed and starts.
- The backpressure run's rejection sweep accepts a rise of one or two when
  the EB word that ends the lock-losing header and the first EB word that
  completes the next pair's first symbol group are launched within a 3 ns
  window (-0.6 to 2.4 ns), because the documents do not fix the core cycle
  at which a pin event is seen. A counter that loses one of two drops
  counted in the same cycle is caught only where a step falls outside that
  window, which 3 of 40 simulator seeds gave in the probe runs.
- Release 1.2's start is release 1.1 rebuilt by release 1.1's flow with
  `flow/eco_base.patch`. Release 1.1's tree stage sorted three instance
  lists by object handle, that is by address, so its result followed the
  heap's layout and with it the process's environment; the patch takes the
  lane leaf buffers in run 19's order (`flow/eco_base_order.tcl`) and the
  other two lists by name. In run 29 the patched tree stage gave run 19's
  tree-stage database in three environments, two of which gave another
  database without the patch, and `make signoff` on a clean clone rebuilt
  the start to run 19's sums at the first attempt (`runs/29_start.rst`).
  All of these ran on one machine of the project's kind; another kind of
  machine was not tried. A start that misses a sum stops `make eco-base`, and `make
  signoff` with it.
- The current flow's `clock_flatten_tree` orders those instances by name
  (`clock_by_name`, commit 3cd06eb). Two runs of the current flow from
  synthesis to the tree stage at 4 threads gave the same database at every
  stage, and one run went on to the GDS (run 28). There sign-off's layout
  and timing groups passed but for one shift-mode hold endpoint at FF,
  -0.5 ps (`scan_in[4]` to a solver flop's scan input). The stages after
  the tree ran once, so their repeatability is not known. The `lsort
  -unique` in `flow/scan.tcl` only counts a first stage's sinks, so its
  order is not used.
- A release run needs the machine's memory to itself: run 24's rebuild was
  killed in detailed routing (21.7 GB) beside two sign-off runs, and run
  26's first sign-off run beside `--record` and `--release` (three sign-off
  runs at once). Run sign-off runs at most two at a time.

- Sign-off's `rtl` item (RTL against the netlist) passes with the note
  that 54 of 29,429 compare points rest on 20,000 random cycles, not a
  proof (the first it names are bits 18 and 19 of `omega_q` in lane 0's
  Chien unit; runs 26 and 27, against 44 points in run 19). The `equiv`
  item against the resynthesised netlist gives no such note.
- Release 1.2: the frozen table excepts the 54 spare flops as well as the
  swept gates, since sign-off's clock tree item counts every added flop as
  a new sink, although their clock pins are tied low and on no tree.
- Release 1.2: 69 scrambler state registers of lanes 0 to 2 were patched
  although their function did not change. The resynthesis restructured
  their cones, and the equivalence proof left the release's cones against
  the new netlist's undecided (run 20, and a trial with nine of them
  copied). Lane 3's cones are release 1.1's and were proved.
- Release 1.2: the detailed router rerouted 312 nets outside the patch to
  make room for it, and the clock root nets' double-spacing rule is taken
  off for the router's session, because a new session read their existing
  routes as 761 spacing violations (`doc/eco.rst` section 3).
- The routed repair round of the ECO writes its database only when it
  changed a cell. Had it changed one, the written database would carry the
  wires as extraction ordered them, without their patches, which failed
  routing, DRC and LVS in run 20. No session of trial 24a or run 26 changed a cell.
- The bench's case of a rejection and an abandonment counted in one cycle
  (backpressure run) runs lane 2's clock about 6% off its rate for up to
  100 cycles to set the lag, well outside the PHY's 300 ppm, and the band
  in which it accepts either count leaves about 1.2 ns of lag at seed 1.
- `scripts/check_floorplan.py` reads routed wires through
  `odb.dbWireShapeItr`, which this OpenROAD's Python does not provide. CI
  runs it on the placed database, which has no wires, so that branch has
  never run.

- Three paths from `u_regs.clear_request_q[1]`, `[3]` and `[5]` (axil_clk)
  into core_clk keep one `HB4xp67` each, against release 1.1's target of
  no hold buffer on the axil-core paths. These direct register paths share
  no clock path below the core_clk pin, so the derates, the uncertainty and
  the flow's margin ask for about 40 ps of data delay at FF against about
  30 ps of clock-to-output. Three attempts left them: the axil path in SLVT
  with its mean 8 ps after the core's (runs 13 and 14: none at FF in func
  mode, three in shift mode), RVT launching registers (run 14), and the
  axil mean at and 4 ps after the core mean (run 16 and a tree-stage trial:
  three each). The kit has no slower launching register, and the RTL is
  frozen.
- The instance count is 1.17 times the requirements' estimate of about
  50,000 (58,724; 56,691 cells at synthesis, before any tree or hold
  buffer).
- The hold sessions use `HB4xp67`, an xp67 cell that the platform's
  dont-use list keeps out of every other step to ease congestion. Run 19
  routed with no violation and passed DRC and LVS with 1,023 of them.
- The release 1.1 tree stage allows a leaf 25 ps from its tree's mean
  (20 ps before), since six gated leaves of one lane's alignment slots end
  21 to 24 ps late after repair. Hold at FF is +3.8 ps in both modes (a
  store macro's write data input), the thinnest margin of the release.
- The root net of the core tree (`clkbuf_root_net`) stays above the tree
  stage's 50 ps repair figure on placement parasitics (55.3 ps); routed, the
  worst clock-tree pin reads 47.5 ps at SS.
- Four surviving mutants (7, 22, 91 and 99 in run 27's draw) are answered
  by argument, not by a test (specification section 14.1); the argument for
  22 and 99 assumes lane skew within the deskew range.
- Timing, power and IR figures through the SRAM macros rest on typical-only
  views. The hand-off models and timing read run-time copies of the kit's
  sequential libraries without the ICG arc condition, as sign-off does.

The hand-off views were built by `make handoff` from the release 1.1
database and read back (`runs/19_handoff.txt`): GDS 76.1 MB, LEF 64.8 kB,
netlist 7.8 MB with 58,724 cells, scan chain description 1.4 MB (8 chains,
760 lockup latches, traced in the netlist), plain SDC of 20.3 to 25.3 kB for
each mode and corner, SPEF 85.9 MB at each corner, Liberty of 315.5 to
323.5 kB for each mode and corner, Gray bus report 24.4 kB. The hand-off SDC
gave sign-off's worst slack within 0.001 ps in both modes at SS and FF, and
every signal port has an arc in each model or is named with its reason.

## RTL freeze

The RTL is frozen at commit 6549f65, which brought in revision 2 of the
register interface (ID 0x4450_4E02, abandoned pairs counted in
PAIRS_DROPPED). Revision 2 was asked for after hand-off as a change to be
made on the routed layout, and rtl/, the model, the testbench and the
documents took it in one step. Commit 18b6084 changed the divider's load
to a blocking assignment and nothing else, so that RTL simulation takes
core-domain values at an axil_clk edge as the layout does; its synthesised
netlist is byte for byte that of 6549f65. Releases up to 1.1 were built
from the RTL frozen at commit a3cd817. The frozen outline is the one of run
03: die 131.328 x 209.520 um (die_area_um2 27,516, core 26,784 um2), from
52% utilization of cell and macro area over the core less the south-west
keep-out (51.6% at placement). A later RTL change needs a reason from a
report, a review or a failing test.

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout, Tcl's `tclsh`, GNU `patch`, and Python 3 with pytest and docutils
(Debian's `tcl`, `patch`, `python3-pytest` and `python3-docutils`, which
`.ci/run` installs).

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, own-check tests, lock, design, bench, coverage and mutants, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | The twelve testbench runs through `signoff` |
| `make place` / `cts` / `route` | The stages of the full flow on the current RTL (variant `base`), as release 1.1 ran them |
| `make eco` | The full flow's functional hold stages (one corner a session), shift-mode hold stage, routing, and the routed stage that reports each mode and corner's slack with the sign-off constraints |
| `make final` | The full flow to GDS on the current RTL; not the release layout |
| `make eco-base` | Release 1.1's routed database, built by its own flow from commit 97d6dcc with `flow/eco_base.patch` in `build/base` and checked against run 19's tree-stage database, DEF and netlist sums (`flow/eco_base.sha256`) |
| `make eco-base-order` | Writes `flow/eco_base_order.tcl`, the lane leaf buffer order that the patch gives release 1.1's tree stage, from the start's tree-stage database |
| `make eco-layout` | Release 1.2's layout: revision 2 patched into release 1.1's routed database (`flow/eco.mk`, `doc/eco.rst`), variant `eco` |
| `make eco-report` | Cells and wires changed against the start, and the layout picture with the patch and the spares marked, in `build/reports/eco/` |
| `make signoff` | `make eco-layout`, then `signoff run` and the project's own checks on the ECO database, the gate-level stand-in (`make sim-netlist`) among them |
| `make handoff` | From the ECO database: GDS, netlist with chain description, plain SDC and Liberty by mode at SS and FF, SPEF, LEF and the Gray bus report in `build/handoff/`, each read back, the SDC timed against sign-off and every signal port checked for an arc |

The figures in this README and in `doc/` name the run that made them; the
release 1.2.1 figures come from run 27 on commit 47cc72a, and the documents
and records that report them were committed after it. `runs/signoff.csv`
holds the figures that `signoff run --record` wrote on run 27's database.
CI (`.ci/run`) passed with an empty HOME on clean clones of commit 47cc72a
(25 minutes, beside the sign-off run), 272a5da (20 minutes, beside the
plain flow's detailed routing), 32a0650 (23 minutes, beside run 28's second
sign-off run) and b67622e (13 minutes, beside run 29). The commits after
b67622e change documents and records only.
`build/` holds every generated file and is not committed. `SYMBOLS_PER_CYCLE`
is 4 (doc/spec.rst, section 10.4). Trial variants of the flow (c, e, p and x
in `runs/04_clock_structure.rst`) ran by hand on copies of a placed or
routed database and are not part of the Makefile.
