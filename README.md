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

**Release 1.0** applies to commit 51e767b. It is signed off: `make signoff`
on a clean checkout of that commit with an empty build folder (run 09,
12:36 to 13:56 UTC on 2026-12-24, recorded in `runs/09_release.rst`) ended
with

    SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed (clocks, Gray buses, cells, clock slew, four-state
simulation, scan shift simulation). `signoff run --release` on the same
database, with its figures recorded in `runs/signoff.csv`, also ended in
SIGNOFF PASS. `signoff/pending` is empty. The figures
below come from that run. Paths that touch the SRAM macros rest on their
typical-only views and are estimates. Later commits change only records and
documents.

| Target | Limit | Measured (run 09) | Source | Met |
| --- | --- | --- | --- | --- |
| Setup, func, SS / TT / FF | >= 0 ps | +15.2 / +168.3 / +245.7 ps | signoff slack | yes |
| Hold, func, SS / TT / FF | >= 0 ps | +20.3 / +9.9 / +1.9 ps | signoff slack | yes |
| Setup, shift | >= 0 ps | +4,639 ps at SS | signoff slack | yes |
| Hold, shift, SS / TT / FF | >= 0 ps | +10.8 / +9.9 / +1.9 ps | signoff slack | yes |
| Clock skew per domain, func, SS | <= 80 ps | core 65.5, axil 7.9, rx 22.1 to 25.4 ps | scripts/check_clocks.py | yes |
| Clock skew, shift, SS / FF | <= 80 ps | 65.5 / 67.7 ps | scripts/check_clocks.py | yes |
| Insertion, core_clk / rx_clkN, SS | <= 350 ps | 345.9 / 170.6 to 176.1 ps | scripts/check_clocks.py | yes |
| Insertion, axil_clk, SS | <= 420 ps | 341.2 ps | scripts/check_clocks.py | yes |
| Clock-pin slew, TT | <= 60 ps | 39.8 ps | signoff clocks | yes |
| Slew, every net | <= 320 ps | 280 ps worst (FF) | signoff electrical | yes |
| Gray bus bit-to-bit skew | <= 200 ps | 31.4 ps worst | scripts/check_gray.py | yes |
| Gray bus delay | <= 800 ps | 216.4 ps worst | scripts/check_gray.py | yes |
| SLVT share of cells | <= 35% | 2.6% | scripts/check_cells.py | yes |
| Latency, west pin to last byte | <= 380 cycles | 369 cycles | bench latency run | yes |
| Decoded throughput | >= 79.9 Gbit/s | 80.0 Gbit/s | bench workload run | yes |
| Static IR drop per rail | <= 2% | 1.91% VDD, 1.69% VSS (estimate: typical-only SRAM views) | signoff ir | yes |
| DRC, LVS, routing | clean | clean, 0 router violations | signoff drc, lvs, routing | yes |
| Die area | <= 27,516 um2 | 27,516 um2 | signoff goals | yes |
| Instances | about 50,000 | 64,187 (54,978 after placement, 56,691 at synthesis), 6,318 of them hold buffers | scripts/count_cells.py | report |
| Power, workload run | report | 96.4 mW (79.8 mW macros, 6.8 mW clock) | signoff power | report |

## Open items

Nothing stands in `signoff/pending`. What remains open or weak:

- The instance count is 1.28 times the requirements' estimate of about
  50,000 (56,691 cells at synthesis, before any tree or hold buffer).
- Review item C4 (`doc/design_review.rst`): axil_clk is matched to core_clk
  at the slow corner only, and the paths between the two meet hold with
  buffers.
- The own clock-slew check (`scripts/check_clock_slew.py`) measures nothing,
  because the SDC sets no clock-path slew limit; the 60 ps clock-pin limit
  is judged by `signoff` alone (39.8 ps in run 09).
- core_clk's insertion (345.9 ps at SS) is 4.1 ps inside its 350 ps target.
- The ECO stage's own routed timing (the flow's constraints, its own
  extraction) reported -24.6 ps of hold where sign-off reports +20.3 ps; the
  difference was not traced, and the stage changes nothing by default.
- Timing, power and IR figures through the SRAM macros rest on typical-only
  views.
- The Liberty views have no arcs for the AXI4-Lite ports, because axil_clk is
  generated inside the block; their budgets are in the SDC.

The hand-off views were built from run 09's database by `make handoff` and
read back (`runs/09_handoff.txt`): GDS 77.8 MB, LEF 64.8 kB, netlist
8.2 MB, scan chain description 1.3 MB, SDC 6.7 / 2.1 kB, SPEF 87.7 MB at each
corner, Liberty 249.5 / 249.0 kB, Gray bus report 24.4 kB.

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
| `make eco` | The shift-mode hold stage after the trees, routing, and the ECO stage, which reports the routed slack of each mode and corner |
| `make final` | The flow to GDS, ECO stage included |
| `make signoff` | `make final`, then `signoff run` and the project's own checks |
| `make handoff` | GDS, netlist with chain description, SDC by mode, SPEF and Liberty at SS and FF, LEF and the Gray bus report in `build/handoff/`, each read back by a second tool |

The sign-off figures of run 09 are recorded in `runs/signoff.csv` (written by `signoff run --record` on run 09's database). CI (`.ci/run`) passed on a clean clone of commit 51e767b with an empty HOME in 10.8 minutes, alongside run 09. `build/` holds every generated file and is not committed. `SYMBOLS_PER_CYCLE`
is 4 (doc/spec.rst, section 10.4). Trial variants of the flow (c, e, p and x
in `runs/04_clock_structure.rst`) ran by hand on copies of a placed or
routed database and are not part of the Makefile.
