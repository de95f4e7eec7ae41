==============================================
dpin DisplayPort IN Adapter Design Review
==============================================

1. Findings
===========

The architecture of the block was checked before design work by working
concrete cases through it. The cases covered areas and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
schemes and the design's own hazards. Findings R1 to R12 come from that
check, S1 to S4 from a second reading of the architecture against the
detailed formats, and B1 was made while the design was built. A serious
finding breaks a function or a target, and a minor one is an error that does
not. The bench runs named in the last column are those of section 14 of
``doc/spec.rst``, and the placement run is the first synthesis and placement
run of the flow in ``flow/``.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - In a core near 124 x 199 um the four lane bands above the keep-out
       are 34.8 um tall. The store macro is 33.6 um tall and stands upright
       only, so four of them with 2 um halos need 150.4 um against 139.1 um.
     - Serious
     - The stores stand in their own column east of the lane logic over the
       full core height, on a 37.6 um pitch, each within 10 um of its band.
     - ``scripts/check_floorplan.py``, placement run
   * - R2
     - The latency budget left no cycle for lane skew. With deskew ahead of
       the decoder, 8 ns of skew gave 381 cycles, and the front end at the
       worst synchronizer phase, the frame-header slots and down-spread
       were not counted.
     - Serious
     - Budget recounted (front end 13, arrival 199, pass 119), FIFO banks
       bypassed while empty, descrambling merged into the correction stage.
       The bound applies at UHBR20 and holds up to 17 ns of lane skew at
       the pins. Beyond that it is missed, with 425 cycles at the 64-cycle
       deskew limit, which ``signoff/pending`` lists.
     - ``+test=latency``
   * - R3
     - Three errors give a degree-2 locator whose roots are counted only at
       the end of the Chien pass, after about seven packets of the pair have
       left. With one root in range a good symbol is also changed.
     - Serious
     - No full fix. A root solve ahead of the pass needs a 1024-entry
       logarithm table and about three cycles that the latency bound does
       not have, and the link reports FEC failures by count. The closing
       beat carries ``ts_error``, the codeword counts as uncorrectable and
       its corrections are not counted. Earlier beats are specified as
       unmarked, and the data of the pair as unspecified.
     - ``+test=uncorrectable``
   * - R4
     - A lane reset alone moved the EB write pointer from 37 to 0, five Gray
       bits at once, while the core side ran on. The core read 91 stale
       words and the lane side counted a false overflow. A core reset alone
       let the lane side fill the EB with stale words.
     - Serious
     - Both EB sides are reset by the lane reset or the core reset, each
       synchronized into both domains, and each side holds its pointer at
       zero until the other is out of reset. The core copy of the lane reset
       clears lock, deskew and the pair in progress. The minimum length
       (64 ns) is counted at the UHBR10 lane clock.
     - ``+test=resets``, ``+test=reset_phase``
   * - R5
     - A level reset on the divider froze axil_clk during a core reset, so an
       ``axil_rst_n`` pulse inside it never reached its synchronizer and an
       AXI read in flight stalled. Without a reset the divider is unknown in
       four-state simulation.
     - Serious
     - The divider has no reset and runs through every reset. Its load at
       the start of the core reset was later replaced (S4).
     - ``+test=resets``, ``+test=align_phase``
   * - R6
     - The divider started at an arbitrary phase, so half the time the
       fabric's 500 MHz edges fell on the other core edge and the AXI budget
       of 1.0 of 2.0 ns shrank to 1.0 of 1.0 ns.
     - Serious
     - The router drives ``clk_div_align`` and the divider takes its phase
       from it.
     - ``+test=align_phase``
   * - R7
     - With plain 132-bit framing a pair's 3880 message bits end inside a
       block and a slot, since 3880 is not a multiple of 132, and the slot's
       beat would wait 198 cycles for the next pair.
     - Serious
     - The pair is 30 whole blocks with the parity in block 29, the slot
       frame restarts at every pair, and a slot cut by the end of a pair
       leaves in a partial closing beat with ``ts_bytes``.
     - ``+test=latency``, ``+test=slots``
   * - R8
     - FIFO banks on the east edge block M4 for 168 um, and only M6 runs
       east-west over them, so the ``ts_`` pins could not reach them on M4.
     - Minor
     - The banks stand in the south-east corner and the ``ts_`` pins take
       the east edge north of them on M4.
     - ``scripts/check_floorplan.py``
   * - R9
     - P = 5 splits the symbols of a cycle unevenly between the two
       codewords.
     - Minor
     - The legal values are 4 and 6, and P is set to 4.
     - All twelve bench runs and the placement run, at P = 4
   * - R10
     - The throughput window was not defined. Measured from the first symbol
       in to the last byte out, 16 pairs give 71.6 to 75.8 Gbit/s against
       the 79.9 Gbit/s goal.
     - Minor
     - ``decoded_gbps`` runs from the completion of one pair to the
       completion of the pair at least 16 later, at nominal lane rate.
     - ``+test=workload``
   * - R11
     - The comment on the cell limit misstated how the limit relates to the
       50,000-instance estimate.
     - Minor
     - The comment gives the limit as twice the estimate, and the instance
       count is reported against 50,000.
     - Placement run (section 10.4 of ``doc/spec.rst``)
   * - R12
     - At UHBR13.5 and UHBR10 a pair alone takes 293 and 396 cycles to
       arrive, so the 380-cycle bound cannot hold there.
     - Minor
     - The bound applies at UHBR20. The latency without lane skew is at
       most 475 cycles at UHBR13.5 and 580 at UHBR10 (section 10.1 of
       ``doc/spec.rst``).
     - ``+test=uhbr10``
   * - S1
     - Three errors can give syndromes (0, 0, 1, 0), which leave the
       three-coefficient locator register constant with L = 3. A constant
       has degree 0 and no roots, so the rule of fewer roots than the degree
       passed the codeword as error-free.
     - Serious
     - A codeword is uncorrectable when L > 2 or when its root count
       differs from L.
     - ``+test=uncorrectable``, ``model/test_dpin_model.py``
   * - S2
     - With a partial slot table the pair's last kept slot word can leave
       before the Chien pass ends, and ``ts_error``, known only at the end,
       then has no beat to go on.
     - Serious
     - The packer holds the pair's closing beat until the pass ends.
     - ``+test=slots``
   * - S3
     - The slot table had no atomic update. A pair could be demultiplexed
       with half of an old and half of a new table, written through two
       32-bit registers.
     - Serious
     - A shadow table and COMMIT, applied at a pair boundary, with a pending
       bit in CONTROL and STATUS.
     - ``+test=slots``
   * - S4
     - A divider load at the start of the core reset can force the divider
       against its running phase and remove an axil_clk edge while AXI
       transfers or the axil reset synchronizer run.
     - Serious
     - The divider loads ``clk_div_align`` in every core cycle and has no
       reset.
     - ``+test=align_phase``, ``+test=resets``
   * - B1
     - Yosys's SystemVerilog front end read the update of the solver's queue
       order, a part-select indexed by a variable that the same loop
       increments, as no update at all. The Yosys reading of the design
       therefore delivered no pair.
     - Serious
     - Each pushed lane's place in the order is computed first, and the new
       order is built by comparing the places against fixed positions.
     - Mutation check of ``make function``, whose baseline with no mutant
       runs all twelve bench runs on Yosys's reading of the RTL

2. Review of the clock structure
================================

The clock structure that followed run 03 is built in the flow alone, with no
change to the RTL. Before the tree is built, the 18 macro clock pins and the
test clock gate (the AND2 that passes core_clk to the five AO21 test clock
muxes while ``test_mode`` is high) are taken off core_clk. After it, the
axil_clk divider is clocked from the core_clk pin and kept out of the scan
chains, the tree builder's delay buffers are replaced by ``BUFx4`` padding at
the early branches and leaves, each macro clock pin is driven through its own
buffer 30 ps ahead of its registers, the axil tree is delayed to the core
mean, and the test clock gate is moved to the core_clk pin with repeated and
delay-matched branches to the test clock muxes.

The structure was reviewed from the scripts, the constraints and the
sign-off configuration, and by timing the clock tree database of flow
variant p1, which was built with this flow, in OpenROAD sessions with
placement parasitics at the slow, typical and fast corners. All figures
below are therefore estimates before routing, and those through the macros
rest on their typical views. No fault was found in the logical equivalence
of the edits, since only non-inverting buffers are added or removed and the
core tree holds only buffers and clock gates. The generated clock is timed
correctly through the divider at each corner. The padded clock gates meet
their enable timing with 160 ps of setup slack at the slow corner and 79 ps
of hold slack at the fast corner. Setup into and out of the macros keeps at
least 338 ps of slack with the macro lead, and the tree stage added 5,629
hold buffers against 10,494 in run 03. The test clock distribution has since
been changed to one copy of the gate beside each mux, fed from the core
tree, and that form was not timed in this review.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 37 8

   * - ID
     - Finding
     - Severity
     - Recommended action
     - Status
   * - C1
     - Every early leaf is padded up to the latest leaf, so the core
       insertion delay cannot fall below that of the stock tree's latest
       branch. In p1 the latest core register is reached at 387.7 ps at the
       slow corner, about 366 ps after the arrival at the core_clk pin,
       against the 350 ps limit. Of 8,660 core registers, 7,177 carry two or
       three pad buffers.
     - Serious
     - Shorten the latest branches first, for example with a root buffer at
       the pin and stronger upper levels. Take the padding target from the
       insertion limit rather than from the latest leaf, and stop the tree
       stage with an error when the latest register is over the limit.
     - fixed, 341.1 ps in run 05
   * - C2
     - The branches from the single test clock gate can only be delayed,
       and they arrive late. In p1 four of the five test clock mux trees
       reach their registers 49 to 152 ps after the core mean in test mode,
       and the stage's own report gives scan_clk 167 ps of spread against
       the 80 ps skew limit. The AND2x2 gate drives four branches of 44 to
       62 um and a delay buffer with 150 ps of slew at the slow corner and
       98 ps at the typical corner. Before any repair, 69 endpoints miss
       hold in shift at the slow corner by up to 125 ps. Among them are 28
       first stages of the Gray read pointer synchronizers and 27 lane input
       registers, so the hold repair will add delay to the Gray buses and
       the lane inputs.
     - Serious
     - Build each branch for least delay first, with a strong driver at the
       gate, repeaters sized for the wire and a buffer after each AO21x1
       mux, and match the branches only once all of them are in place.
       Where a branch still arrives after the core mean, record the
       remaining scan_clk skew and its hold buffers as a pending item. The
       later form with a gate beside each mux should be held to the same
       figures.
     - fixed, 63.7 ps in run 05
   * - C3
     - Moving the test clock gate to the north edge stretches the
       ``test_mode`` net from its pin on the south edge to a box of 30 by
       208 um with no buffer. Its slew at the gate input is 436 ps at the
       slow corner against the 320 ps library limit, and 292 ps at the
       ``test_mode`` inverter. No later step repairs it, because
       ``test_mode`` is held by case analysis in every stage after
       resizing. This is the electrical miss of run 03 in a new place.
     - Serious
     - Lift the case analysis and repair the ``test_mode`` net after the
       gate has been moved, as is done before resizing, and restore it
       afterwards. The same holds for the copies of the gate beside the
       muxes.
     - fixed, repaired in the tree stage
   * - C4
     - axil_clk is matched to core_clk at the slow corner only. In p1 the
       axil registers are reached 2.9 ps after the core registers' mean at
       the slow corner but 25.7 ps before it at the fast corner, because the
       divider path holds a flop, an inverter, RVT cells and an AO21x1 where
       the core tree holds LVT buffers. The two trees now share only the
       core_clk pin, so the timer removes no common path pessimism on paths
       between them (0.0 ps on the worst axil_clk to core_clk hold path),
       and these paths meet hold only with hold buffers.
     - Minor
     - Balance the axil path at both corners, with cells of the kind used
       in the core tree, and let the two trees share as much of the top of
       the core tree as the axil insertion allows. Record the hold buffers
       spent on paths between the two clocks.
     - open, hold met in run 05
   * - C5
     - The macro clock lead is not checked once the pins are hung. In p1
       the leads run from 21 ps late (read clock of the lane 0 store, hung
       on a tree net 82.5 um away) to 40 ps early, against 30 ps early. The
       macros are hung after the leaf padding, on upper tree nets that also
       feed padded branches, and the hookups that follow the padding move
       the latest core register from 382.3 to 386.7 ps in the stage's own
       report. With the macro pins counted, core_clk has 74 ps of skew
       against 80 ps.
     - Minor
     - Hang the macros before the leaf padding, limit the distance to the
       chosen net, and repeat the choice until each lead is within 10 ps of
       its target, stopping otherwise. Measure the lead apart from the
       register skew in ``scripts/check_clocks.py``.
     - fixed, delay buffers up to the lead
   * - C6
     - The divider, clocked at the pin, samples ``clk_div_align`` about
       330 ps ahead of the core registers from which its input delay is
       counted. Setup is met with 102.5 ps at the slow corner in p1, and the
       margin falls with every picosecond of core insertion. The reason
       given for the ``[[timing.offset]]`` entry in ``signoff/dpin.toml``,
       and in section 12.3 of the specification, is the cycle less the tree
       insertion, which overstates it, since the 0.5 ns input delay has
       already taken half of the cycle. Hold is met with 170 ps at the fast
       corner.
     - Minor
     - Give the reason as the half cycle left by the input delay less the
       core insertion, and record the routed setup slack of
       ``clk_div_align`` in each run record.
     - fixed
   * - C7
     - The divider flop and the ``clk_div_align`` input buffer are no longer
       tested by scan, while section 13 of the specification still says
       that every plain flop becomes a scan flop. The floorplan check
       exempts any plain flop that reaches a clock buffer wrapper through
       two buffers or inverters, not only the divider.
     - Minor
     - Keep the divider a scan flop, followed in its chain by a lockup latch
       on its own clock, or state the untested faults in the specification
       and cover the divider in the bench. Exempt only the flop found behind
       the generated clock's source, and require exactly one.
     - fixed in the documents and the check
   * - C8
     - Several queries rest on assumptions that nothing verifies. Every
       non-register cell on the core_clk pin net is taken as the test clock
       gate, so a buffer placed there by another step would be moved to the
       pin and used as the gate. The tree builder's buffers are found by
       their ``delaybuf_`` prefix, ``clock_divider`` assumes that every cell
       on its way has a pin A, and a macro may be hung on a net behind an
       inverter.
     - Minor
     - Find the gate by its ``test_mode`` input and its test clock mux
       loads, check the counts (one gate, five muxes, 18 macro clock pins,
       at least one removed delay buffer), accept only non-inverting nets,
       and stop with a message when the netlist differs.
     - fixed in 4552dee: the gate is found by its ``test_mode`` input and
       its five mux loads, 18 macro clock pins and only buffers or
       inverters before the divider are required, and macro pins and gate
       copies hang only on nets reached through buffers
   * - C9
     - The tree stage reports its trees before timing repair and detailed
       placement, and the padding, the axil delay and the test delay stop
       after a fixed number of passes without a final check. The stage
       therefore passed in p1 with four test branches up to 152 ps off
       their target.
     - Minor
     - Measure every tree again after detailed placement and stop the stage
       when a leaf, a macro lead or a branch mean is outside its tolerance.
     - fixed in 4552dee: ``clock_check_trees`` after detailed placement
       (section 12.6 of the specification); the stage's own delay steps
       still stop after a fixed number of passes, and the check catches
       what they leave
   * - C10
     - ``flow/eco.tcl`` writes ``5_route.odb`` over its own input, so a
       second ``make eco`` after a failed session repairs a partly repaired
       database, and the result depends on the history of the build
       directory. Each session loads one mode and one corner and repairs
       hold with setup violations allowed, and no later session times the
       functional setup again. The reason given in ``flow/flow.mk`` for
       single-corner sessions was not reproduced, since a session with both
       corners loaded gives the same axil_clk latency at the fast corner
       (157.8 ps at the launching register of the worst axil_clk to core_clk
       hold path) as a fast-only session.
     - Minor
     - Write each session to its own database, chained from
       ``5_route.odb``, and end with a check in every mode and corner that
       fails on a negative slack.
     - partly, ECO reports only
   * - C11
     - The test clock muxes are static in each mode and cannot glitch in
       func or shift. With the gate at the north edge, however, a change of
       ``test_mode`` reaches the gate 58 ps after the inverter at the slow
       corner, so when it falls both inputs of each AO21x1 are open for a
       short time and the mux passes the lane clock or the divided clock
       together with core_clk. The ``align_phase`` bench run switches
       ``test_mode`` while core_clk runs, and the interface does not forbid
       it.
     - Minor
     - State in the interface that ``test_mode`` changes only while the
       clocks are stopped or every reset is asserted, and keep the delays
       of the two ``test_mode`` legs close.
     - fixed in doc/interface.rst
   * - C12
     - The clock pin slew miss of run 03 is not addressed. The clock pin of
       ``u_fec.u_solver.g_entry[3].slot_q`` has 62.0 ps of slew at the
       typical corner in p1 against 60 ps, on a gated leaf net with 10
       loads that spans 96 um.
     - Minor
     - Split that leaf or limit the diameter of gated leaves, and check the
       clock pin slew at the typical corner in the tree stage.
     - fixed in 4552dee: a register of a gated branch with no nearer leaf
       gets a copy of the branch's clock gate beside it (the buffer of its
       own tried in 0c89978 raised the padding target to 414 ps in run 06
       and was removed); worst clock-pin slew 39.8 ps at TT in run 09
   * - C13
     - Section 12.5 of the specification still describes the single gate at
       the pin with repeaters, which the flow no longer builds, and section
       13 and the integration notes give 9,226 scan flops, while the flow
       now stitches 9,225 with the divider left out.
     - Minor
     - Bring sections 12 and 13 of the specification and the scan section
       of the integration notes in line with the flow as built.
     - fixed

The answers are in the flow of commits 564522f and 0c89978. The core tree
lost the tree builder's delay and single-load buffers and took ``BUFx16f``
at its first three levels (C1). The test clock gate is copied beside each
mux and fed from a trunk buffer at the pin through repeaters, and the lane
trees below the muxes were shortened (C2, section 12.5 of the
specification). ``test_mode`` is repaired with its case analysis lifted after
the gates are copied (C3). Macro pins hang on branch nets only and get delay
buffers up to their lead (C5). Registers over 40 um from their leaf driver
move to a nearer leaf of their gated branch, or, in commit 4552dee, get a
copy of the branch's clock gate beside them (C12). The ECO stage reports the
routed slack by mode and corner and swaps flavours only when asked, since the
swaps broke the routing in run 05 (C10). Commit 4552dee also checks the
query counts (C8) and measures every tree again after detailed placement
(C9). Run 09 (commit 51e767b, the release run) built these trees and
passed sign-off. C4 stays open: axil_clk is still matched at the slow
corner only, and its paths to and from core_clk meet hold with buffers
(run 09: axil mean 312.3 ps against the core's 293.7 ps at SS, 164.0 against
182.2 ps at FF).

3. Review of the scan and clock plan of release 1.1
===================================================

Release 1.1 cuts hold buffers at their causes with the RTL, outline and
limits of release 1.0.1. Its plan restitches the scan chains after the trees
with each leaf's flops adjacent and a lockup latch where the derated skew
between two leaves could break shift hold, cuts each lane tree to two levels
below its test clock mux, and clocks the registers that drive macro inputs
with RVT flops. The plan and its first scripts were reviewed before they
entered the flow, by working concrete cases through them with the run 10
sign-off data, paths timed again on the run 10 database and parasitics, and
the Liberty files. The cases were hold across a lockup latch at FF, a chain
that passes from core_clk through the four lane domains and back, a lane
capture register in its input window at SS and FF, and the paths between
axil_clk and core_clk registers at FF.

The following cases passed. The ``DLLx1`` latch is transparent while its
clock is low, so it holds the launching flop's old bit through the high
phase. Its own hold against the launching flop's leaf is about 16 ps at FF,
and the path from latch to capture flop has about 500 ps of hold in func
mode and 5 ns in shift mode. Every crossing between core_clk and a lane
domain in chain 0 has a latch and about 5 ns of hold and 4.8 ns of setup in
shift mode. A lane capture register needs no hold buffer while its late
clock insertion at SS stays below 119 ps (104 ps with the flow's 10 ps
margin), since its data arrives at 118 ps and its library hold is -9 ps,
and setup sets no lower bound. FF does not bind there. None of the 731
registers swapped to RVT starts a setup path under 150 ps at SS. The rules
of the scan section hold in the code: lane domains in chain 0, no chain
ending on a lane flop or a first stage, ``scan_out`` gated by ``scan_en``,
and eight chains within one flop.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The EB write clock's ``BUFx12f`` hung on the lane mux output but stood
       beside the macro, 22 to 32 um away. The AO21x2 mux then drove about
       10 fF, and its transition at SS rose to about 79 ps, over the 60 ps
       clock-path limit, while its delay grew by 18 ps and took the lane
       insertion to about 113 ps. ``clock_repair_slew`` repairs buffers only
       and would have reported the net and left it.
     - Serious
     - The lane macros' ``BUFx12f`` stands beside the mux and drives the wire
       to the macro.
     - Tree stage log, ``check_clock_slew.py`` and ``check_clocks.py`` of
       run 11
   * - V2
     - The first latch rule compared late arrivals only. A link between two
       leaves whose clock paths split at the root carries about 18 ps of OCV
       on the unshared part at FF, so it is at -5.5 ps with no latch and
       needs two hold buffers. With about 1,000 leaf changes this would have
       put 500 to 1,000 buffers on the chains.
     - Minor
     - A link gets a latch where the capture clock late minus the launch
       clock early, both derated by 5% below the last tree net that they
       share, exceeds 5 ps at SS on placement parasitics.
     - Tree stage log, ``count_cells.py`` of run 11
   * - V3
     - In shift mode the rx inputs have no minimum delay against the
       register mean. At the core mean a lane capture register is at
       -15.6 ps at FF and -10.6 ps at SS with no buffer, so each of the 132
       ports would keep about two.
     - Minor
     - The test-mode delay buffers bring each lane tree ahead of the core
       mean: 10 ps in runs 11 and 12 (459 and 461 buffers), 42 ps in runs 13
       and 14 (23 buffers, but see V12 and V13), 20 ps since, with the rx
       data inputs repaired with a 10 ps allowance (section 12.5 of the
       specification).
     - Shift hold and ``count_cells.py`` of runs 11 to 16 (run 16: 140
       lane-input buffers, shift hold at FF +3.8 ps)
   * - V4
     - axil_clk matched at SS arrived 25 ps ahead of core_clk at FF (160.3
       against 185.2 ps), with no shared clock path, so every short path
       from axil_clk to core_clk carried a hold buffer at FF.
     - Minor
     - Every cell from the divider to the axil registers is SLVT, whose
       delay scales from SS to FF like the core tree's, and the axil mean is
       set at the core mean at SS (section 12.3; 8 ps after it in runs 13
       and 14, which put the axil registers 16.7 ps after the core's at SS
       once routed). Earlier tries were
       dropped: clocking the divider from the core tree's root net raised
       that net's slew from 55 to 81 ps on placement parasitics, and an
       axil mean 10 ps after the core's at SS took 215 more hold buffers at
       global routing (see V10).
     - Sign-off's mean arrivals of run 16: axil 9.1, 2.9 and 0.1 ps after
       core at SS, TT and FF
   * - V5
     - ``clock_flatten_tree`` kept the leaf buffers below the capture gate
       where the tree builder's dummy-load inverters still hung on them,
       about three buffers and three inverters a lane on the new head net.
     - Minor
     - The tree builder's dummy loads are removed at the start of the tree
       stage, before the lane trees are cut.
     - Tree stage log of run 11
   * - V6
     - The first cut rule swapped the flop before a chain end with a first
       stage behind it, which could split or reverse a synchronizer pair.
     - Minor
     - Chains are cut between whole units, a first stage with its second
       being one unit, and a single flop of the same domain moves in front
       where a unit would straddle a cut.
     - Chain description of run 11
   * - V7
     - Sections 8.3, 12.2, 12.4 and 13 of the specification described the
       flow before the change, and the plan took the macros' hold as 55 ps,
       while sign-off applies the 10% derate to their delays only (50 ps).
     - Minor
     - The specification was brought in line with the flow of release 1.1.
     - ``doc/spec.rst``
   * - V8
     - Found by run 11, not by the review. The derated-skew rule put twelve
       lockup latches right behind synchronizer first stages, which then fed
       a latch besides their second stage, against the crossing rules.
     - Serious
     - No skew latch behind a first stage, whose second stage follows it in
       the chain.
     - Crossings check of runs 12 and 13
   * - V9
     - Found by a trial on run 12's placement, not by the review. The test
       clock gate copies were sized one after the other, each with its
       delay buffers, while each later copy loaded the trunk further: the
       first branch ended 21 ps after its target at the stage check and the
       last 8 ps ahead.
     - Minor
     - Every copy and its repeaters are placed before any delay buffer is
       sized, and whole delay buffers are followed by flavour swaps of 4 to
       9 ps.
     - Tree stage log of run 13 (each branch within 12 ps of its target)
   * - V10
     - Found by counting run 11's hold buffers by the stage that inserted
       them. Global routing repairs hold with both corners loaded, where the
       timer gives axil_clk the slow corner's latency up to its source pin
       at the fast corner too, and it put 130 buffers on paths between
       axil_clk and core_clk that no sign-off view needed (130 of its 132).
     - Minor
     - The global routing stage alone leaves those paths out of its hold
       repair (``flow/grt_pre.tcl``); their hold is repaired one corner a
       session after the trees and reported routed by the ECO stage.
     - Global routing log and ``count_cells.py`` of run 13
   * - V11
     - Found by a trial on run 12's placement. A direct register path
       between axil_clk and core_clk has no shared clock path below the
       core_clk pin, so with the trees matched the derates, the uncertainty
       and the flow's margin ask for about 40 ps of data delay at FF against
       about 30 ps of clock-to-output. The six ``clear_request_q`` to
       ``clear_seen_q`` paths kept seven hold buffers (two at FF in func
       mode, five in shift mode).
     - Minor
     - The launching registers of such paths are RVT (six registers).
     - Run 14: no axil-core buffer at FF in func mode, three in shift
       mode; run 16: three (one ``HB4xp67`` each on ``clear_request_q[1]``,
       ``[3]`` and ``[5]``), over the job's target of none
   * - V12
     - Found by run 13, not by the review. With the lane trees 42 ps ahead
       of the core mean in test mode, each lane's EB write clock pin, which
       leads its lane's registers by 30 ps for the macro's input hold,
       became the earliest shift-mode sink, and shift skew at SS rose to
       91.0 ps against the 80 ps limit. The plan had counted the lane
       registers only.
     - Serious
     - The lane lead is back to 20 ps, for an expected shift skew of about
       70 ps, and the rx data inputs keep their shift-mode hold buffers
       (V13): 369 in a tree-stage trial (12g), over the job's 150. The hold
       sessions may use the kit's ``HB4xp67``, one cell on each repaired
       path, 140 on the lane inputs in a trial of the same trees (12h;
       specification section 12.9).
     - Run 16: shift skew at SS 66.4 ps, 140 lane-input hold buffers
   * - V13
     - Found by runs 13 and 14. Seven lane 1 rx inputs met the flow's 10 ps
       shift hold margin on placement parasitics without a buffer and missed
       hold by 1.2 and 1.4 ps at FF once routed: the lane branches arrive
       about 10 ps later against the mean once routed, and lane 1's, with
       the longest repeated wire to its mux, leads least at FF.
     - Serious
     - The rx data inputs are repaired in shift mode as if they could
       change 10 ps before the scan_clk edge.
     - Run 16: shift hold at TT and FF met (+11.5 and +3.8 ps, neither on
       an rx input)
   * - V14
     - Found by trial 12g. With the lanes 20 ps ahead and the 10 ps
       allowance, the shift hold repair put two or three of the resizer's
       buffers (13 to 19 ps each at FF) on each rx data input: 369 on the
       lane inputs, 1,750 in all.
     - Minor
     - The two hold sessions may use the kit's hold buffer cells; the
       resizer takes ``HB4xp67`` (34 to 41 ps at FF), one cell on each
       repaired path (specification section 12.9).
     - Runs 16 and 19: 1,023 hold buffers, 140 on lane inputs, routing,
       DRC and LVS clean
   * - V15
     - Found by run 16. Func setup at SS was +7.2 ps, against release 1.1's
       +10 ps: global routing repaired setup to no margin and left +4.6 ps
       on its own estimate on the worst endpoint.
     - Minor
     - Global routing repairs setup to a 15 ps margin
       (``flow/grt_pre.tcl``).
     - Runs 18 and 19: func setup at SS +37.2 ps

4. Release 1.2 ECO
==================

Release 1.2 makes revision 2 of the register interface as a functional ECO
on the routed release 1.1 layout. Its plan (``doc/eco.rst``), the RTL change
and the ECO stages were reviewed before the first recorded run, with the
patch trial on the release 1.1 database and small timing sessions of their
own. The RTL change meets the request. An abandonment is a one-cycle pulse,
since the slot is freed at the next edge, and it cannot coincide with a
rejection in the pass control (one needs ``align_run`` high, the other low)
or with ``lane_abort`` (``align_run`` is still high in that cycle). The
counter takes up to three events in a cycle. The one case outside the core
reset in which a pair is offered and counted nowhere, the lane reset while
the lanes run aligned, is named in the specification. The trial copied 219
cells, swept 127 and placed 594 spares in 54 clusters (1.01% of 58,816
instances, worst register 16.8 um from a cluster). The solver_drop
registers stand near (60, 141) um and counter 2 near (55, 180) um, about
45 um apart, and no repair session found a new path under its margin on
global routing estimates. Its detailed routing had started but had not ended
a pass when this review closed, and it started from a link to run 19's
results rather than from a rebuild.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Each of the 54 spare flops (``DFFHQNx1`` with CLK and D on the
       cluster's tie-low net) is a register without a clock. A timing
       session of this cell alone reports "There is 1 unclocked
       register/latch pin" in ``check_setup``, with or without
       ``set_case_analysis`` or ``set_disable_timing`` on the flop, so the
       sign-off check ``constrained`` (check_setup clean) fails. The trial
       sessions ran no sign-off check with spares in place.
     - Serious
     - Run ``signoff run --only constrained,clocks,crossings`` on a trial
       database with spares before the recorded run. In the same session a
       clock created on the tie pin (one per cluster, with its reason)
       clears ``check_setup``. Otherwise the flops leave the mix and the
       miss is written down. Sign-off's ``constrained`` and ``structure``
       checks, run on the spare trial database (release 1.1 with the 594
       spares), passed every item (clock, endpoints, registers), so no
       clock or entry was added.
     - ``signoff --only constrained,structure`` on the spare trial; trial 24a
   * - E2
     - In release 1.1 the only load of the ``axil_arvalid`` port is the
       hold buffer ``hold6904`` (``HB4xp67``). ``input_side_net`` looks
       through a single ``BUF*`` load only, so it returns the port net, and
       the trial hung ``eco2_074384`` (NAND2) and ``eco2_074380`` (AND2) on
       the port itself. The port then switches two logic gates beside its
       buffer, against the electrical rule of a buffer at each port. The
       new path also skips the buffer that release 1.1 put there for shift
       hold on the AXI inputs.
     - Serious
     - Follow the chain of single-load buffers, hold buffer cells included,
       to the input buffer's output, or take the net that the old cone
       read. Fail the patch when a port net would gain any load that is
       not a buffer. Made so in ``flow/eco_patch.py``, which follows single
       loads through BUF and HB cells and fails on a port without one.
     - Patch of run 20 and trial 24a
   * - E3
     - Run 11 stopped a routed ECO stage because ``detailed_route``, in a
       session of its own on the routed database, went to 603,048 and then
       970,668 violations in its first pass. ``flow/eco_route.tcl`` is
       the same kind of session, without the flow's own detailed routing
       arguments (via-in-pin layers, end iteration, seed). The plan does
       not say what differs now, and the trial's route had not ended a
       pass when this review closed.
     - Serious
     - Route the trial's ``7_3_repair.odb`` with this script before the
       recorded run, with the arguments of the flow's own detailed route.
       Stop the stage when the first pass reports more violations than
       the touched nets could explain, and record the count. The trial's
       route, and a one-pass route of its ``7_3_repair.odb`` with a
       violation report, left 761 M1 spacing markers, every one on a clock
       root net's existing route under its double-spacing rule and none
       near the patch, unchanged over three passes. The rule is now taken
       off for the router session and put back after it, and fallback
       passes reroute the nets that violations name and then every net
       along its guides.
     - Run 20 and trial 24a
   * - E4
     - The patch removes all 79,867 start fillers and the fill stage places
       new ones. The ``[frozen]`` table keeps ``placement`` (no start cell
       moved or removed) and excepts only the 127 swept gates, so every
       filler that was moved or is gone would fail ``frozen``, unless the
       check leaves filler cells out.
     - Serious
     - Run ``signoff run --only frozen`` on a trial final database. If the
       fillers count, remove only the fillers under new cells and spares,
       or except ``FILLER*`` with its reason, and state it in
       ``doc/eco.rst`` section 4. ``signoff run --only frozen`` on the
       trial's placed database, which has no fillers at all, failed
       placement on the 127 swept gates only, so the check leaves filler
       cells out.
     - Trial ``frozen`` run; trial 24a
   * - E5
     - The base rebuild has never been compared with the sums. The trial
       took ``ECO_BASE_TARGET`` as a link to run 19's results. The release
       1.1 flow runs at 8 threads with multi-threaded placement and
       routing, and no commit of this project has been built twice and
       compared byte for byte. If the rebuilt ``6_final.def`` differs by
       one byte, ``make eco`` stops and release 1.2 cannot be built.
     - Serious
     - Run ``do-eco-base`` once now in a folder of its own (about two
       hours) and check the sums. If they differ, compare the rebuild with
       run 19 by content (cells, places, nets and wires) and record both
       results. The base was rebuilt in a folder of its own from 97d6dcc
       (82 minutes): ``6_final.def: OK``, ``6_final.v: OK``. Run 24's
       rebuild then left run 19's path at the tree stage, where release
       1.1's ``clock_flatten_tree`` orders the pins of the lane head nets
       by object handle, so the case stood: a rebuild matched only when
       that order repeated. Run 25's three rebuilds missed too. A handle is
       the address written low byte first, so the order follows the heap,
       and the heap the environment: from run 19's placed database the
       tree stage gave run 19's database in four runs without
       ``BASE_COMMIT`` in the environment and another with it, and the
       start stage had exported it to release 1.1's make since run 20.
       Commit 7640854 stopped that; run 26's first rebuild matched
       (``6_final.def: OK``, ``6_final.v: OK``, 74 minutes). The start
       stage now applies ``flow/eco_base.patch``, which replaces release
       1.1's three sorts on handles in the tree stage by run 19's leaf
       buffer order (``flow/eco_base_order.tcl``) and name order, and
       checks the tree-stage database's sum as well (run 29).
     - Base rebuild of run 20; runs 24, 25, 26 and 29
   * - E6
     - The requirements keep the frozen design's RTL and scripts as they
       are and put an ECO's RTL change in a patch under ``eco/`` that make
       applies to a copy. The plan edits ``rtl/``, ``tb/``, the model and
       ``flow/eco.tcl`` in place, builds the start from
       ``git archive 97d6dcc``, and CI's ``make place`` now runs the
       revised RTL. A checkout without that commit in its history cannot
       build the start.
     - Serious
     - None. Revision 2 was asked for in ``rtl/``, the model, the
       testbench and the documents in one step, with the RTL freeze moved
       to it. Release 1.1 stays buildable from its commit, which the start
       stage takes by ``git archive``, so a checkout without that commit
       in its history stops there with git's error and builds nothing
       else.
     - ``make eco-base``
   * - E7
     - Every start cell is dont_touch, and odb refuses to reconnect a pin
       of a dont_touch instance, so no buffer can be put in front of a
       start load. The patch removes the wires of 137 touched nets, the
       boundary nets with their start loads among them, for example ``_000349_`` of
       ``solver_drop[1]`` (eight start loads, ``scan_lockup_449`` among
       them) and the ``axil_arvalid`` port net. A start endpoint behind
       such a net whose hold falls after rerouting cannot be repaired. The
       trial already lists two start endpoints under the 10 ps margin
       that the repair left (``active_table[30]`` at 9.77 ps, func FF, and
       lane 3 ``ready_sync.meta_q`` at 9.25 ps, shift FF).
     - Minor
     - Report in each repair session the start endpoints whose slack fell
       against the start database, and fail the session if one goes below
       zero. Hang new loads on a touched start net behind one new buffer
       where the route allows. A net that reaches a patch cell is not
       held, so a hold buffer can still go on a touched boundary net. The
       repair sessions report the slack through the patch, and sign-off
       judges every endpoint.
     - Trial 24a slack
   * - E8
     - ``check-frozen-table`` has no bad case, against the rule that every
       own check is seen to fail once. A table that lists one swept gate
       too few or too many is never shown to fail. The committed table
       matches the trial's latest patch report (127 swept gates).
     - Minor
     - Add a bad table and patch report under ``tests/cases/`` with a
       pytest that expects the check to fail. Added as
       ``tests/cases/eco_frozen`` and ``tests/test_eco_frozen.py``.
     - ``tests/test_eco_frozen.py``
