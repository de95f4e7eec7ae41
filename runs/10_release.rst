=======================================
Run 10: release 1.0.1 run, SIGNOFF PASS
=======================================

``make signoff`` ran on a clean clone of commit 2b2411c with an empty build
folder, from 21:00:14 to 23:03:31 UTC (2 h 3 min, 7,397 s wall time, ``/usr/bin/time``)
on 8 threads. It is the first full run with the clock-path slew limit of
60 ps in both modes' constraints, the slew repair of the tree stage, the
ECO stage timed as sign-off times, and the hand-off views of plain SDC and
models of both modes. A first attempt on commit 4f5b677 (run 10a) stopped at
the tree stage check, 22 minutes in, and is described below.

Changes since release 1.0
=========================

The RTL and the floorplan are those of release 1.0. The changes are in the
constraints, the tree stage, the ECO stage, the bench and the hand-off.

* Constraints: ``set_max_transition -clock_path 60 [all_clocks]`` in both
  modes, so the slow corner binds (specification section 12.8).
* Tree stage: a ``BUFx24`` root buffer at the core_clk pin, tree nets
  repaired to 50 ps on placement parasitics by upsizing and by copies of a
  driver (no added stage), a ``BUFx8`` after the axil test mux, and
  ``BUFx12f`` macro clock buffers behind a ``BUFx4``.
* ``scripts/check_clock_slew.py`` reads SS, TT and FF and fails where a mode
  sets no limit.
* ECO stage (``flow/eco.tcl``): the SPEF is written and read back, then the
  mode's own sign-off SDC, with the sequential libraries read without the ICG
  arc condition.
* Bench: the ppm_fast run stops core_clk while every lane sends.
* Hand-off: plain SDC per mode and corner, models of both modes at SS and FF
  with AXI arcs against core_clk, and the slack and port-arc checks in
  ``make handoff``.

Verdict
=======

The last line of ``signoff run``::

   SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The own checks of ``make signoff`` all passed: ``check_clocks``,
``check_gray``, ``check_cells``, ``check_clock_slew``, ``sim_xprop`` and
``sim_scan`` (1,234 shift cycles, 0 of 8 chains failed). ``signoff run
--record`` on this database then wrote ``runs/signoff.csv`` (``SIGNOFF
PASS dpin: 28 passed``, record not applicable), and ``signoff run
--release`` followed (end of this record).

The run took 2 h 3 min against 1 h 20 min for run 09. The tree stage took
about 24 minutes against 9, most of it in the repeated placement estimates
of the slew repair and the macro hookup.

Figures
=======

From ``build/signoff/dpin/report.json`` and the own checks' output.

=============================  ======================================  ==========================
Item                           Run 10                                  Run 09
=============================  ======================================  ==========================
Setup, func, SS / TT / FF      +12.5 / +170.5 / +250.4 ps              +15.2 / +168.3 / +245.7
Hold, func, SS / TT / FF       +16.2 / +9.0 / +1.1 ps                  +20.3 / +9.9 / +1.9
Setup, shift, SS               +4,659.4 ps                             +4,639.3
Hold, shift, SS / TT / FF      +7.8 / +9.0 / +1.1 ps                   +10.8 / +9.9 / +1.9
Clock-pin slew, TT (sign-off)  32.7 ps, 0 over                         39.8 ps
Clock-path slew, SS / TT / FF  48.3 / 46.5 / 46.6 ps, 0 over 60        not measured (no limit)
Net slew, SS / TT / FF         270.8 / 266.2 / 277.6 ps, 0 over        272.7 / 268.3 / 280.0
Routing, DRC, LVS              0 router violations; pass               same
Static IR drop                 1.91%                                   1.91% / 1.69%
Power, workload run, TT        96.8 mW (macros 79.8, clock 7.2)        96.4 mW (clock 6.8)
Cell area                      8,761.4 um2                             8,795.7 um2
Wire length                    300,621 um                              300,509 um
Instances (final)              63,620                                  64,187
Hold buffers                   5,747                                   6,318
=============================  ======================================  ==========================

Clock trees (``scripts/check_clocks.py``, routed):

=========  ===============  ===============  ===============  ===============
Clock      Skew SS (ps)     Insertion SS     Skew FF (ps)     Insertion FF
=========  ===============  ===============  ===============  ===============
core_clk   55.6             339.6            29.8             208.8
axil_clk   4.2              320.3            4.0              174.2
rx_clk0-3  25.6-54.7        170.3-178.2      14.1-33.1        94.4-97.7
scan_clk   76.2             354.3            43.7             209.3
=========  ===============  ===============  ===============  ===============

core_clk's insertion is 10.4 ps inside its 350 ps target (run 09: 4.1 ps).
Shift-mode skew at SS rose from 65.5 to 76.2 ps, 3.8 ps inside its target,
and lane 3's skew from 25.4 to 54.7 ps. At the tree stage's own check the
worst core leaf stood 19.1 ps from the core mean, against the stage's
tolerance of 20 ps. Hold buffers (``scripts/count_cells.py``): 1,018 at SRAM
inputs, 3,070 on scan paths, 804 on lane inputs and 855 elsewhere.

The mutants check caught 28 of 30 drawn over all modules and 18 of 20 in
control logic. Mutant 19 (lane 3 EB write enable) is now caught by
``+test=ppm_fast``. Mutants 8, 25, 91 and 98 survive, answered in section
14.1 of the specification.

Clock-path slew
===============

Both modes' constraints now set ``set_max_transition -clock_path 60
[all_clocks]``. Read against run 09's routed database with that line added,
``scripts/check_clock_slew.py`` failed at SS, which is the check failing
once on a real layout:

=====  ======  =========  =======  =========  ====  =============================
Mode   Corner  Clock      Pins     Worst      Over  Worst pin
=====  ======  =========  =======  =========  ====  =============================
func   SS      core_clk   14,210   116.1 ps   39    ``clkbuf_leaf_16_core_clk/A``
func   SS      axil_clk   227      83.0 ps    17    ``clkbuf_4_0_0_axil_clk/A``
func   SS      rx_clk0-3  185-193  84.4-86.0  2     macro clock buffers
shift  SS      scan_clk   15,211   116.1 ps   64    ``clkbuf_leaf_16_core_clk/A``
=====  ======  =========  =======  =========  ====  =============================

The misses fell into five kinds of net (section 12.8 of the specification).
On run 10's routed database the same check passed at every corner and mode:

=====  ======  =========  =======  =========  ====  ====================================
Mode   Corner  Clock      Pins     Worst      Over  Worst pin
=====  ======  =========  =======  =========  ====  ====================================
func   SS      core_clk   14,194   48.3 ps    0     ``clkbuf_pad_branch_40/A``
func   SS      axil_clk   231      24.3 ps    0     ``clkbuf_4_0_0_axil_clk/A``
func   SS      rx_clk0-3  187-195  36.0-47.6  0     ``clkbuf_macro_input_14/A`` (lane 3)
shift  SS      scan_clk   15,215   48.3 ps    0     ``clkbuf_pad_branch_40/A``
func   TT      core_clk   14,194   46.5 ps    0     ``clkbuf_pad_branch_40/A``
func   FF      core_clk   14,194   46.6 ps    0     ``clkbuf_pad_branch_40/A``
=====  ======  =========  =======  =========  ====  ====================================

The worst pin hangs on a long branch wire, so its slew changes little
between corners. The tree stage left two nets over its 50 ps repair figure
on placement parasitics: the root buffer's net to the tree centre (55.3 ps)
and the gated branch's root net (52.7 ps), which are not split, since copies
there would stretch the root wire.

Tree stage trials
=================

The slew repair was developed on a copy of run 09's placement, running the
tree stage only, and each trial was judged by the stage's own reports.

* Serial buffers on every net over the limit raised the leaf-matching target
  from 342.7 to 398.0 ps, because they added stages on the latest branch.
* Moving the tree's root buffers to the pin and copying drivers among their
  far loads kept the insertion but hung copies on the port net (158 ps at the
  pin). A root buffer at the pin, measured alone in a session, arrived 5 ps
  earlier than the port-driven wire, which decided the root.
* Moving a driver to the centre of its loads left the gated branch's upper
  nets at 95 to 99 ps. Copies that take half of a net's loads, with both
  halves centred, met 50 ps everywhere below the root.
* The placement estimate inside the stage, read right after an edit, lagged
  behind a fresh session by up to 35 ps on the leaf means and 21 ps on one
  new net's slew. Leaf matching re-estimates, and its target agreed with a
  fresh session.

Run 10a (commit 4f5b677, a clean checkout) stopped at the tree stage check:
the leaf of the solver's entry 3 clock gate copy stood 24.8 ps after the core
mean. Its BUFx12f macro buffers loaded the branch nets four times as much as
run 09's BUFx4, and the gate copies had taken the macros' weighting of late
nets. Commit 2b2411c puts a BUFx4 in front of each BUFx12f and restores the
gate copies' choice, and run 10 passed the check with the worst leaf at
+19.1 ps.


ECO stage
=========

On run 09's routed database the ECO stage reported -24.6 ps of hold at
func SS where sign-off gave +20.3 ps. The stage ran ``extract_parasitics``,
which fills the database but not the timer, so it timed with pin loads only
and no wire: slews of 10 to 25 ps on a tree whose routed slews reach 116 ps.
It also read the flow's SDC (scan_en free, reference pins frozen at the
route stage). The same database in a session that reads the extracted SPEF
and ``constraints/func.sdc`` gave sign-off's figures exactly. The stage now
writes the SPEF and reads it back, then reads the mode's own sign-off SDC,
and reads its sequential libraries from a run-time copy without the ICG arc
condition, as sign-off does. Rerun on run 09's ``5_route.odb``:

=====  ======  ===================  =====================  =====================
Mode   Corner  Before (setup/hold)  After (setup/hold)     Sign-off run 09
=====  ======  ===================  =====================  =====================
func   SS      +96.8 / -24.6        +15.183 / +20.263      +15.183 / +20.263
func   FF      +301.9 / -22.7       +245.650 / +1.864      +245.650 / +1.864
shift  SS      +1,575.7 / -24.6     +4,639.299 / +10.782   +4,639.299 / +10.782
shift  FF      +1,763.7 / -22.7     +4,747.659 / +1.864    +4,747.659 / +1.864
=====  ======  ===================  =====================  =====================

No difference remains on that database. On run 10's database the stage
reported func SS +12.529 / +16.190 ps, func FF +250.431 / +1.084 ps, shift
SS +4,659.352 / +7.803 ps and shift FF +4,779.212 / +1.084 ps, which equal
sign-off's figures of the same database.

Hand-off views
==============

``make handoff`` built the views from this database in the same clone
(23:04 to 23:15 UTC) and read every one back (``check_handoff: PASS``,
``runs/10_handoff.txt``). The plain SDC of each mode and corner, timed with
the hand-off netlist and SPEF in OpenSTA, gave sign-off's worst slack
exactly:

=====  ======  =====  =============  =============
Mode   Corner  Check  Hand-off (ps)  Sign-off (ps)
=====  ======  =====  =============  =============
func   SS      setup  12.529         12.529
func   SS      hold   16.190         16.190
func   FF      setup  250.431        250.431
func   FF      hold   1.084          1.084
shift  SS      setup  4659.352       4659.352
shift  SS      hold   7.803          7.803
shift  FF      setup  4779.212       4779.212
shift  FF      hold   1.084          1.084
=====  ======  =====  =============  =============

The check failed once on the release 1.0 database with one budget of
``dpin_func_ff.sdc`` (``ts_ready``, -max) moved from 450 to 460 ps::

   func   FF     setup     235.649    245.650    -10.001  FAIL
   check_handoff: FAIL (slack)

The port-arc check passed in all four models. Of the LEF's 406 signal pins,
386 have arcs in the func models and 390 in the shift models; the rest are
named with their reason (test_mode and scan_en under case analysis, scan_out
forced low in func, rx_clk0 to 3 deselected in shift, the tied AXI responses
and ts_bytes[1:0], and the unconnected low address bits). All 99 connected
AXI ports have arcs related to core_clk. The pytest cases of
``tests/test_check_handoff.py`` fail the check on a budget moved by 10 ps
and on a port without an arc.

Record and release bars
=======================

After the run, in the same clone and on the same database, each with its own
``--out`` folder:

* ``signoff run signoff/dpin.toml --record`` wrote ``runs/signoff.csv`` and
  ended ``SIGNOFF PASS dpin: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``.
* ``signoff run signoff/dpin.toml --release``, with that record, ended at
  23:17 UTC::

     SIGNOFF PASS dpin: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults

Not checked
===========

The AXI arcs of the models were not compared path by path with sign-off's
paths. The tree stage's placement estimate, read right after an edit, lags
behind a fresh session; the stage's own slew figures are therefore guides,
and the routed figures above are the ones that count. Worst paths at each
mode and corner are in ``10_worst_paths.txt``, and ``dpin_layout.png`` is
this run's GDS (``scripts/layout_picture.py``).
