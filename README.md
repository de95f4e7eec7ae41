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

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/index.rst).

## Status

**Release 1.0.1** applies to commit 2b2411c. It is signed off: `make
signoff` on a clean checkout of that commit with an empty build folder (run
10, 21:00 to 23:03 UTC on 2026-12-24, recorded in `runs/10_release.rst`)
ended with

    SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed (clocks, Gray buses, cells, clock-path slew,
four-state simulation, scan shift simulation), with `signoff/pending`
empty at that commit. The table below comes from that run. Paths that touch
the SRAM macros rest on their typical-only views and are estimates. Later
commits carry the release 1.1 work described after it.

Release 1.0.1 keeps the RTL and floorplan of release 1.0 and changes the
following.

- Both modes' constraints limit clock-path slew to 60 ps, and the tree stage
  builds the trees to it at SS (a root buffer at the core_clk pin, slew
  repair without added stages, stronger macro clock buffers). The own check
  `scripts/check_clock_slew.py` measures every clock-tree pin at SS, TT and
  FF in both modes.
- The ECO stage reads the extracted SPEF back and each mode's own sign-off
  constraints, and reports sign-off's slack exactly (it reported -24.6 ps of
  hold against sign-off's +20.3 ps on release 1.0).
- The hand-off constraints are plain SDC for each mode and corner, and
  `make handoff` times them against sign-off. The Liberty models cover both
  modes at SS and FF, with the AXI4-Lite ports timed against core_clk, and
  a check requires an arc on every signal port.
- The bench stops core_clk during traffic in the ppm_fast run, which kills
  one more mutant; the specification (section 14.1) answers the four
  survivors that no port can show.

**Release 1.0** (commit 51e767b, run 09, `runs/09_release.rst`) stays
reproducible from its commit.

**Release 1.1 is not signed off yet.** Its flow cuts hold buffers at their
causes with the RTL, outline, floorplan, constraints and limits above: the
scan chains are stitched again along the clock trees, the lane trees are two
SLVT levels below their test muxes, registers in front of macro inputs are
RVT, the tree builder's dummy loads are gone, functional hold is repaired
one corner a session, and global routing leaves the paths between axil_clk
and core_clk out of its hold repair. Four clean runs of it have been made,
each recorded in `runs/`:

- Run 11 (af2bcb2): 1,991 hold buffers against 5,747, 59,699 instances
  against 63,620, 95.9 mW against 96.8; failed crossings, shift hold and
  shift skew (82.7 ps).
- Run 12 (eda1ac3, `runs/12_candidate.rst`): every sign-off check passed
  but `record`, which failed on the cell area and endpoint count that the
  job moved (8,544.6 um2 against the recorded 8,761.4), and every own check
  passed, with shift skew at 63.9 ps. It keeps 461 hold buffers on the lane
  inputs and 244 on the axil-core paths, against the job's 150 and none.
- Run 13 (4923109, `runs/13_candidate.rst`): the axil path in SLVT keeps
  axil_clk within 8 ps of core_clk across the corners (19 ps in run 12), and
  test-mode leads of 42 ps on the lane trees bring the lane-input hold
  buffers to 23 and the axil-core ones to 7 (1,469 in all, 59,158
  instances). It failed sign-off on shift hold at FF (-1.2 ps on seven
  lane 1 inputs) and `check_clocks` on shift skew (91.0 ps), since the lane
  EB write clock pins became the earliest shift-mode sinks.
- Run 14 (e007f86, `runs/14_candidate.rst`): run 13 with the launching
  registers of the six short axil-to-core paths in RVT, which left no
  axil-core hold buffer at FF in func mode (three in shift mode; 1,456 hold
  buffers in all, 59,155 instances, 95.81 mW, func setup at SS +17.8 ps).
  It failed sign-off and `check_clocks` as run 13 did (shift hold at FF
  -1.4 ps, shift skew 91.0 ps). Its record has the job's before-and-after
  table against run 10, and the layout picture above is its GDS.

The current commit's tree stage has not run through sign-off since
(see Open items).

| Target | Limit | Measured (run 10) | Source | Met |
| --- | --- | --- | --- | --- |
| Setup, func, SS / TT / FF | >= 0 ps | +12.5 / +170.5 / +250.4 ps | signoff slack | yes |
| Hold, func, SS / TT / FF | >= 0 ps | +16.2 / +9.0 / +1.1 ps | signoff slack | yes |
| Setup, shift | >= 0 ps | +4,659 ps at SS | signoff slack | yes |
| Hold, shift, SS / TT / FF | >= 0 ps | +7.8 / +9.0 / +1.1 ps | signoff slack | yes |
| Clock skew per domain, func, SS | <= 80 ps | core 55.6, axil 4.2, rx 25.6 to 54.7 ps | scripts/check_clocks.py | yes |
| Clock skew, shift, SS / FF | <= 80 ps | 76.2 / 43.7 ps | scripts/check_clocks.py | yes |
| Insertion, core_clk / rx_clkN, SS | <= 350 ps | 339.6 / 170.3 to 178.2 ps | scripts/check_clocks.py | yes |
| Insertion, axil_clk, SS | <= 420 ps | 320.3 ps | scripts/check_clocks.py | yes |
| Clock-pin slew, TT | <= 60 ps | 32.7 ps | signoff clocks | yes |
| Clock-path slew, every tree pin, SS / TT / FF | <= 60 ps | 48.3 / 46.5 / 46.6 ps | scripts/check_clock_slew.py | yes |
| Slew, every net | <= 320 ps | 277.6 ps worst (FF) | signoff electrical | yes |
| Gray bus bit-to-bit skew | <= 200 ps | 24.3 ps worst | scripts/check_gray.py | yes |
| Gray bus delay | <= 800 ps | 189.2 ps worst | scripts/check_gray.py | yes |
| SLVT share of cells | <= 35% | 2.6% | scripts/check_cells.py | yes |
| Latency, west pin to last byte | <= 380 cycles | 369 cycles | bench latency run | yes |
| Decoded throughput | >= 79.9 Gbit/s | 80.0 Gbit/s | bench workload run | yes |
| Static IR drop per rail | <= 2% | 1.91% (estimate: typical-only SRAM views) | signoff ir | yes |
| DRC, LVS, routing | clean | clean, 0 router violations | signoff drc, lvs, routing | yes |
| Die area | <= 27,516 um2 | 27,516 um2 | signoff goals | yes |
| Instances | about 50,000 | 63,620 (56,691 at synthesis), 5,747 of them hold buffers | scripts/count_cells.py | report |
| Power, workload run | report | 96.8 mW (79.8 mW macros, 7.2 mW clock) | signoff power | report |

## Open items

`signoff/pending` lists the sign-off items that run 14, the latest clean
run, failed or moved: shift hold at TT and FF, and the record. The job's
targets that the project's own checks measure (shift skew within 70 ps,
lane-input and axil-core hold buffers, axil_clk within 15 ps of core_clk)
cannot stand there, since each row must name a sign-off check; they are
listed here. What remains open or weak:

- Release 1.1: no clean run has passed sign-off with the job's targets.
  Run 12 passed every sign-off check but the record, with 461 lane-input
  and 244 axil-core hold buffers; runs 13 and 14 met the lane-input and
  axil-core buffer targets but failed shift hold at FF by 1.2 and 1.4 ps
  on seven lane 1 inputs and shift skew at SS (91.0 ps against 70, and
  against the 80 ps limit), since the 42 ps test-mode lead of the lane
  trees made the lane EB write clock pins the earliest shift-mode sinks.
  The current commit leads the lane trees by 20 ps, repairs the rx data
  inputs with a 10 ps allowance in shift mode and sets the axil mean at
  the core mean at SS (run 14 put it 16.7 ps after at SS and 8.8 ps after
  at FF, against the job's 15 ps); none of this has run through sign-off.
  In a tree-stage trial of this setting on run 12's placement (12g in
  `runs/12_candidate.rst`) the rx inputs kept 369 hold buffers (two or
  three each), 1,750 in all, with the lanes 26 to 31 ps ahead of the core
  mean, which puts the expected shift skew at about 70 ps. Meeting both the
  150-buffer target and the 70 ps shift skew needs the lane EB write clock
  pins taken out of the lanes' test-mode lead, which no run has tried.
- The instance count is 1.18 times the requirements' estimate of about
  50,000 in run 14 (59,155; 56,691 cells at synthesis, before any tree or
  hold buffer).
- Review items C4 and V4 (`doc/design_review.rst`): with the axil path in
  SLVT the two domains track within 8 ps across the corners (run 14), and
  no axil-core hold buffer is left at FF in func mode, but the 8 ps set at
  SS put the axil registers 16.7 ps after the core registers there, and
  three shift-mode buffers remain on the `clear_request_q` paths.
- In release 1.0.1 shift-mode skew at SS is 76.2 ps, 3.8 ps inside its 80 ps
  target. The release 1.1 tree stage allows a leaf 25 ps from its tree's
  mean (20 ps before), since six gated leaves of one lane's alignment slots
  end 21 to 24 ps late after repair.
- The root net of the core tree (`clkbuf_root_net`) stays above the tree
  stage's 50 ps repair figure on placement parasitics (55.3 ps); routed, the
  worst clock-tree pin reads 48.3 ps at SS.
- Four surviving mutants (8, 25, 91 and 98) are answered by argument, not by
  a test (specification section 14.1); the argument for 25 and 98 assumes
  lane skew within the deskew range.
- Timing, power and IR figures through the SRAM macros rest on typical-only
  views. The hand-off models and timing read run-time copies of the kit's
  sequential libraries without the ICG arc condition, as sign-off does.

The hand-off views were built from run 10's database by `make handoff` and
read back (`runs/10_handoff.txt`): GDS 77.6 MB, LEF 64.8 kB, netlist
8.1 MB, scan chain description 1.3 MB, plain SDC of 20.3 to 25.3 kB for
each mode and corner, SPEF 87.5 MB at each corner, Liberty of 315.3 to
323.4 kB for each mode and corner, Gray bus report 24.4 kB. The hand-off
SDC gave sign-off's worst slack exactly in both modes at SS and FF, and
every signal port has an arc in each model or is named with its reason.

## RTL freeze

The RTL is frozen at commit a3cd817. The frozen outline is the one of run
03: die 131.328 x 209.520 um (die_area_um2 27,516, core 26,784 um2), from
52% utilization of cell and macro area over the core less the south-west
keep-out (51.6% at placement). A later RTL change needs a reason from a
report, a review or a failing test.

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout, and Python 3 with pytest and docutils (Debian's `python3-pytest` and
`python3-docutils`, which `.ci/run` installs).

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, own-check tests, lock, design, bench, coverage and mutants, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | The twelve testbench runs through `signoff` |
| `make place` / `cts` / `route` | The flow stages of the release flow (default variant `base`) |
| `make eco` | The functional hold stages (one corner a session) and the shift-mode hold stage after the trees, routing, and the ECO stage, which reports the routed slack of each mode and corner with the sign-off constraints |
| `make final` | The flow to GDS, ECO stage included |
| `make signoff` | `make final`, then `signoff run` and the project's own checks |
| `make handoff` | GDS, netlist with chain description, plain SDC and Liberty by mode at SS and FF, SPEF, LEF and the Gray bus report in `build/handoff/`, each read back, the SDC timed against sign-off and every signal port checked for an arc |

The sign-off figures of run 10 are recorded in `runs/signoff.csv` (written by `signoff run --record` on run 10's database). CI (`.ci/run`) passed on a clean clone of commit 2b2411c with an empty HOME in 17.2 minutes, alongside run 10. `build/` holds every generated file and is not committed. `SYMBOLS_PER_CYCLE`
is 4 (doc/spec.rst, section 10.4). Trial variants of the flow (c, e, p and x
in `runs/04_clock_structure.rst`) ran by hand on copies of a placed or
routed database and are not part of the Makefile.
