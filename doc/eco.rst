==============================================
dpin Release 1.2 Functional ECO
==============================================

1. Change
=========

Release 1.2 is release 1.1 (commit 97d6dcc, run 19) with revision 2 of the
register interface made as an ECO on the routed layout. Revision 2 changes
two things, and nothing else in ports, register map, latency or throughput:

- The ID register reads ``0x4450_4E02``.
- PAIRS_DROPPED also counts each pair that the pass control abandons when
  the lanes lose alignment. Rejections for lack of store or stream room
  count as before, and a rejection and one or two abandonments in the same
  cycle each count.

The registered abandon decision (``solver_drop`` of the pass control, one
bit per slot) already exists, so the change is made in the logic between
registers. ``dpin_fec`` passes it to the registers as ``pair_abandoned``,
and the increment of counter 2 becomes ``dropped_q`` plus the two abandon
bits. No register is added or removed, and clock trees and scan chains stay
as released.

The registers whose next state changes are listed in
``flow/eco_registers.txt``.

===========================================  =====  ==================================
Register                                     Count  Cause
===========================================  =====  ==================================
``u_regs.counter_q[64]`` to ``[95]``         32     Counter 2 (PAIRS_DROPPED) increment
``u_regs.axil_rdata[0]``, ``[1]``            2      ID constant in the read multiplexer
``u_chien.scrambler_state``, lanes 0 to 2    69     Restructured by the resynthesis
===========================================  =====  ==================================

The scrambler state registers keep their function. The resynthesis built
their next state differently from release 1.1, and sign-off's equivalence
proof left some of the release's cones against the new netlist's undecided
(nine bits of lanes 0 to 2 in run 20, and another bit of lane 0 once those
nine were copied), so the new cones of all 23 bits of those three lanes are
copied too. With them the proof settles every register. The patch then
adds 818 cells and sweeps 523.

2. Start
========

The start is release 1.1's routed database, rebuilt by release 1.1's own
flow from commit 97d6dcc at 8 threads in ``build/base``, with one patch.
Release 1.1's tree stage sorted three lists of instances with ``lsort
-unique`` on their object handles: the leaf buffers of the four lane head
nets, the lanes' clock gates, and the cells in front of a register that it
swaps to SLVT. A handle is the object's address written low byte first, so
those orders followed the heap's layout, and that followed the process's
environment. The stage applies ``flow/eco_base.patch`` to the archived
flow: the leaf buffers are reconnected in the order that
``flow/eco_base_order.tcl`` lists by name, and the other two lists are
taken in name order. ``scripts/eco_base_order.tcl``, which ``make
eco-base-order`` runs, wrote that file from the tree-stage database of a
rebuild whose sums matched run 19's. Nothing else of release 1.1's flow
changes. The stage checks the rebuilt ``4_1_cts.odb``, ``6_final.def`` and
``6_final.v`` against run 19's SHA-256 sums (``flow/eco_base.sha256``) and
stops on a miss (``runs/29_start.rst``). The released layout is never
rebuilt from the revised RTL, while the plain flow (``make place`` in CI,
``make final``) runs the revised RTL from synthesis.

3. Patch method
===============

No tool computes a functional patch, so the patch is built by copying cones.
The stages are run by ``make eco-layout`` (``flow/eco.mk``), and each writes a
database. A stage is redone only when the content of its inputs changes.

1. The revised RTL is synthesised with release 1.1's settings into the
   ``eco`` variant. This netlist is the sign-off's ``files.synth``.
2. ``flow/eco_patch.py`` walks back from the data pin of each listed register
   in the new netlist to registers, input ports and tie cells, copies the
   gates of these cones into the start database under the prefix ``eco2_``,
   connects them to the start database's register outputs and to the nets
   behind the input ports' buffers (hold buffers included, since a port
   must drive one buffer only), and moves each register's data pin onto its new
   cone. Gates that then drive nothing are swept, back from the old data
   nets, and a gate that still drives a load stays.
3. Each new gate starts at the mean position of its placed neighbours and is
   legalised with every start cell LOCKED, so no start cell moves. Spare
   clusters are then placed in free sites (section 6).
4. The wires of every net whose pins changed are removed, and global routing
   routes those nets incrementally.
5. Timing is repaired in one session for each mode and corner (func SS and
   FF, shift FF and SS), with the sign-off constraints. Every start cell and
   every net between start cells is held with dont_touch, so only the
   patch's cells and the nets that reach them change. Setup is repaired to a
   15 ps margin at SS in func, and hold to the flow's 10 ps margin.
6. Detailed routing runs on the whole database and routes the nets without
   wires. Read back into a new router session, the clock root nets' routes
   break their own double-spacing rule on M1 at 761 places that the router
   which drew them had passed, and no router pass clears them, so the rule
   is taken off for the session and put back after it. Should violations
   remain, the nets that they name are routed again without their wires,
   and then every signal net along its guides. A second repair round on
   extracted parasitics follows, and routing runs again only if that round
   changed anything.
7. Filler cells are placed again, and the flow's own finish steps write the
   final database, netlist, SPEF and GDS.

4. Frozen table
===============

The sign-off configuration includes ``signoff/eco_frozen.toml``, written by
``scripts/eco_frozen.py`` from the patch report. Its start is the rebuilt
release 1.1 database. It keeps ports, pins, pin order, outline, clock trees
and placement. Its exceptions are the swept gates, by name, and the spare
flops, since the clock tree item counts every added flop as a new sink
although their clock pins are tied low and on no tree. The
own check ``check-frozen-table`` fails when a new patch sweeps other gates
than the committed table lists.

5. Timing of the patched cones
==============================

The new cones join three kinds of paths.

===============================================  ==========  ===========================================
Path                                             Clock       Note
===============================================  ==========  ===========================================
``solver_drop`` to ``counter_q[64..95]``         core_clk    New path from the pass control to the
                                                             register bank, 32-bit add and saturate
``dropped_q``, ``counter_q``, clear to counter   core_clk    As in release 1.1, with the new adder
``axil_araddr`` and core registers to            axil_clk    Read multiplexer bits 1:0, as in
``axil_rdata[1:0]``                                          release 1.1
===============================================  ==========  ===========================================

Hold of the new paths is repaired like any other in the hold sessions. The
read multiplexer's paths from core_clk registers to axil_rdata cross
between the two domains, whose hold release 1.1 repaired one corner a
session.

6. Spare cells
==============

Spare clusters are placed by ``flow/eco_spares.tcl`` for the next
metal-only change. Targets lie on a 24 um grid over the standard-cell area,
off the keep-out and at least 2 um from every macro, and further clusters
are added where a register would be farther than 17.5 um from every target.
Each cluster holds the cells below, placed in free sites near its target.

=======================  ===============================  =====
Kind                     Cell                             Count
=======================  ===============================  =====
Tie-low                  TIELOx1_ASAP7_75t_L              1
Flip-flop                DFFHQNx1_ASAP7_75t_L             1
XOR2                     XOR2x2_ASAP7_75t_R               1
Multiplexer stand-in     AO22x1_ASAP7_75t_R               1
AOI                      AOI21x1_ASAP7_75t_R              1
OAI                      OAI21x1_ASAP7_75t_R              1
NAND2                    NAND2x1_ASAP7_75t_R              1
NOR2                     NOR2x1_ASAP7_75t_R               1
Buffer                   BUFx2_ASAP7_75t_L                1
Inverter                 INVx2_ASAP7_75t_R                2
=======================  ===============================  =====

The kit has no two-input multiplexer cell, so an AO22 with one of the
cluster's inverters on its select stands in. Every input, the flop's clock
and data included, is tied to the cluster's tie cell, and outputs are left
open. The spares are named ``spare_*``, are LOCKED and dont_touch, and
belong to no clock tree or scan chain. The own check ``check-spares``
(``scripts/check_spares.py``) fails if a register lies more than 20 um from
the nearest cluster, if a spare lies on a macro or the keep-out, or if a
spare's inputs are not tied.
