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

The design is **not signed off**. Every miss stands in `signoff/pending` with
its figure and cause. The figures below come from run 05 (commit 564522f,
`make signoff` on a clean checkout with an empty build folder), recorded in
`runs/05_clean_run.rst`. Paths that touch the SRAM macros rest on their
typical-only views and are estimates.

The table gives each target of the requirements against the measured
figure.

| Target | Limit | Measured (run 05) | Source | Met |
| --- | --- | --- | --- | --- |
| Setup, func, SS / TT / FF | >= 0 ps | +15.7 / +179.6 / +246.9 ps | signoff slack | yes |
| Hold, func, SS / TT / FF | >= 0 ps | +21.5 / +14.2 / +4.1 ps | signoff slack | yes |
| Setup, shift | >= 0 ps | +4,641 ps at SS | signoff slack | yes |
| Hold, shift, SS / TT / FF | >= 0 ps | -4.9 / -1.2 / -0.9 ps (8, 2, 1 reset-input endpoints) | signoff slack | no |
| Clock skew per domain, func, SS | <= 80 ps | core 59.1, axil 7.4, rx 22.2 to 26.6 ps | scripts/check_clocks.py | yes |
| Clock skew, shift, SS / FF | <= 80 ps | 63.7 / 63.6 ps | scripts/check_clocks.py | yes |
| Insertion, core_clk / rx_clkN, SS | <= 350 ps | 341.1 / 169.5 to 180.3 ps | scripts/check_clocks.py | yes |
| Insertion, axil_clk, SS | <= 420 ps | 337.0 ps | scripts/check_clocks.py | yes |
| Clock-pin slew, TT | <= 60 ps | 85.9 ps at one register | signoff clocks | no |
| Slew, every net | <= 320 ps | 331 ps on one 115-load net | signoff electrical | no |
| Gray bus bit-to-bit skew | <= 200 ps | 29.1 ps worst | scripts/check_gray.py | yes |
| Gray bus delay | <= 800 ps | 215.7 ps worst | scripts/check_gray.py | yes |
| SLVT share of cells | <= 35% | 2.6% | scripts/check_cells.py | yes |
| Latency, west pin to last byte | <= 380 cycles | 369 cycles | bench latency run | yes |
| Decoded throughput | >= 79.9 Gbit/s | 80.0 Gbit/s | bench workload run | yes |
| Static IR drop per rail | <= 2% | 1.91% (estimate: typical-only SRAM views) | signoff ir | yes |
| DRC, LVS, routing | clean | fail after the ECO's flavour swaps; the database before the ECO passes the routing check | signoff drc, lvs, routing | no |
| Die area | <= 27,516 um2 | 27,516 um2 | signoff goals | yes |
| Instances | about 50,000 | 63,867 (54,971 after placement), 6,004 of them hold buffers | scripts/count_cells.py | report |
| Power, workload run | report | 96.4 mW (79.8 mW macros) | signoff power | report |

## Open items and release

The clock structure of the specification's section 12 is built and met
every clock target in run 05, and functional setup and hold are met at
every corner. Still open, each in `signoff/pending`: routing, DRC and LVS,
which failed only after the ECO stage's flavour swaps (the database before
the ECO passes the routing check, and the ECO stage swaps nothing by default
since commit 0c89978); shift hold at the reset inputs (-4.9 ps); one clock
pin at 85.9 ps of slew, a register placed 90 um from its gated leaf; and one
net 3% over its slew limit. The fixes since run 05 (ECO report-only, a 25 ps
shift hold margin, a 20% slew margin in design repair) have not yet been run
to GDS: run 06 was stopped at the tree stage (`runs/06_tree_target.rst`).
The own clock-slew check measures nothing while the SDC sets no clock-path
limit, so the 60 ps clock-pin limit is judged by `signoff` alone.

Release 1.0 is not made. It needs a `make signoff` from a clean checkout
after the last change to the flow (commit 7580cde), which has not been run.
The hand-off views were built from run 05's database and read back
(`runs/05_handoff.txt`).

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

The sign-off figures of run 05 are recorded in `runs/signoff.csv` (written by `signoff run --record` on run 05's database). CI ran on a clean clone of commit 7a747d5 in 16.5 minutes. `build/` holds every generated file and is not committed. `SYMBOLS_PER_CYCLE`
is 4 (doc/spec.rst, section 10.4). Trial variants of the flow (c, e, p and x
in `runs/04_clock_structure.rst`) ran by hand on copies of a placed or
routed database and are not part of the Makefile.
