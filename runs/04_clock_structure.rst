==========================================
Run 04: clock structure trials at the tree
==========================================

The clock misses of run 03 were attacked at the tree stage, judged from the
tree stage's own report (``clock:`` lines of ``4_1_cts.log``) and from
``scripts/check_clocks.py --estimate``, before any routing. The trials ran
``do-cts`` on copies of a placed database: variants c1 to c3 and e1 to e6 on
the placement of run 03 (``v2``), p1 to p7 on a new placement with the
divider out of scan (p1, commit 3743e55 scripts). Figures are placement
estimates at the slow corner with the clock wires on M5 and are no sign-off
figures. Variants without ``p`` in the name left out the timing repair.

1. Core tree
============

The stock tree puts the clock gates on a branch of their own and matches the
two branches with delay buffers near the root::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 84 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3330 sinks.
   [INFO CTS-0036]  inserted 16 delay buffers

Options of the tree builder did not move the spread. With
``-balance_levels``, with clusters of 30 sinks in 60 um, and with
``-delay_buffer_derate 0``, the core registers stayed at 299.6 to 388.9 ps
(flow estimate) and the latest register of the check's estimate moved from
406.9 to 399.9 ps at best. ``-no_insertion_delay`` widened the spread to
153 ps. The spread came from the structure, so the structure was changed
after the tree was built. The leaf means (mean arrival of the registers on
each leaf net, 986 leaves) were as follows.

=====================================  ======  ======  ======  ======
Core tree (flow estimate, slow)        Min     5%      Median  Max
=====================================  ======  ======  ======  ======
Stock (e1)                             301     308     357     392
Delay buffers removed                  277     310     328     368
Removed, leaves padded (617 buffers)   349     353     362     376
=====================================  ======  ======  ======  ======

Padding every leaf on its own overshot where a net held both registers and
deeper branches (core maximum 492 ps in the first form of e6), so such
registers now get a buffer of their own, and padding is shared where a whole
branch is early. On the new placement, removing single-load buffers and
upsizing the first three levels to ``BUFx16f`` lowered the padding target
from 357.8 to 343.2 ps (p7).

2. Test clock distribution
==========================

In shift mode the lane and axil trees take core_clk through the test clock
gate and their muxes. The forms tried are given in the following table, with
the mean arrival of each lane tree in test mode against the core mean.

=====================================================  ===============  ===========
Form                                                   Lane trees (ps)  Core mean
=====================================================  ===============  ===========
Stock, gate balanced as a core leaf (run 03, routed)   957 insertion    325
One gate at the pin, BUFx8 repeaters every 30 um (c1)  497 to 612       350
One gate at the pin, repeaters every 70 um (p1)        406 to 509       357
Gate copied to each mux, fed from the core tree (p2)   379 to 419       369
Copies fed from a BUFx16f trunk at the pin (p5)        397 to 422       349
Trunk, AO21x2 muxes, BUFx12f repeaters, lane trees     334 to 349       342
leaf-matched without single-load buffers (p6)
=====================================================  ===============  ===========

Feeding the copies from the core tree loaded its upper nets with long wires
and raised the core mean by 12 ps, which the trunk avoids. The lane trees
below the muxes came down from 210 to 226 ps to 171 to 187 ps once their
delay and single-load buffers were removed, which gives the test path the
time it needs.

3. ECO on the routed database
=============================

An ECO with new hold buffers and incremental routing was tried on the routed
database of run 03. With the global-route estimate, the repair found no hold
miss where extraction showed -19.4 ps at the fast corner. With the
extraction kept, 168 cells were added, and the detailed route then ran away
even with every unchanged cell locked and only the 336 touched nets
unrouted::

   Completing 30% with 660706 violations.

The ECO stage therefore swaps cells between threshold flavours of one
footprint and leaves the routing alone. On the same database it swapped 105
cells and cleared 44 of 175 failing hold paths at the fast corner, but not
the worst, which has no cell left to slow.

4. Result
=========

The release flow builds the trees as section 12 of the specification
describes. The routed figures are in the record of run 05.
