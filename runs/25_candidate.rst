==========================================================
Run 25: release 1.2 candidate, start rebuild missed thrice
==========================================================

Run 25 was ``make signoff`` on a clean clone of commit 964f159 with an
empty build folder, from 23:37 UTC on 2026-12-25, on 8 threads, with
nothing else heavy on the machine during its detailed routing. It did not
reach the ECO. The start stage rebuilt release 1.1 from commit 97d6dcc and
checked the result against run 19's sums (``flow/eco_base.sha256``):

=========  =====================  =======================================
Rebuild    Ended (UTC)            Result
=========  =====================  =======================================
1          about 01:00            ``6_final.def: FAILED``, ``6_final.v: OK``
2          about 02:20            ``6_final.def: FAILED``, ``6_final.v: OK``
3          stopped at 02:50       left run 19's path at the tree stage
=========  =====================  =======================================

The third rebuild's databases from ``1_synth.odb`` to ``3_5_place_dp.odb``
were byte for byte those of run 19. Its ``4_1_cts.odb`` was not: the pins
of the four lane head nets (``clkbuf_rx0_head_net`` to
``clkbuf_rx3_head_net``) stood in another order, a rotation of run 19's
(for lane 0, ``clkbuf_3_0`` came first instead of last). That order is
written into the DEF's nets, so the rebuild could no longer match, and the
run was stopped in global routing. The first two rebuilds' folders had
already been replaced by the retries, so where they left run 19's path is
not known; their netlists matched.

Cause
=====

Release 1.1's ``clock_flatten_tree`` (``flow/clock_tree.tcl`` of 97d6dcc)
orders the leaf buffers of the lane head nets with ``lsort -unique`` on
their object handles, and reconnects them in that order. A handle is the
SWIG string of the object's address, written low byte first
(``_5826c593ac550000_p_odb__dbInst`` is address 0x55ac93c52658). The sort
therefore follows the low bytes of where the heap put those cells, and the
heap's layout follows everything allocated before them, the process's
environment among it.

The tree stage alone was run from run 19's own ``3_5_place_dp.odb`` in
folders of their own, on 8 threads, with release 1.1's make:

=====================================================  ====================
Tree stage run                                         ``4_1_cts.odb`` sha1
=====================================================  ====================
Run 19                                                 7d03b739e971...
Folder of 32 characters, environment without           7d03b739e971...
BASE_COMMIT, three runs (two folders, one run again)
Folder of 11 characters, environment without           7d03b739e971...
BASE_COMMIT
Folder of 32 characters, BASE_COMMIT in environment    e5faaa3ac029...
Run 25's third rebuild (BASE_COMMIT in environment)    854d0b47b0c0...
=====================================================  ====================

Comparing the environment of run 25's OpenROAD sessions with that of the
runs that matched, the only variables present in one and not the other,
apart from the stage's own ``RUN_SCRIPT``, were ``BASE_COMMIT``, which the ``eco-base`` target passed to its sub-make
on the command line and make therefore exported, and ``SHELL``. The start
built at 19:12 on 2026-12-25, whose sums matched, had run the same rebuild
from a shell command without the sub-make, so without ``BASE_COMMIT``; run
24, which had it, left run 19's path at the tree stage.

Fix
===

Commit 7640854 no longer passes ``BASE_COMMIT`` to the sub-make, and
unsets it for release 1.1's make as well. With it, the first OpenROAD
session of run 26 had the same variables as the matched tree-stage runs,
with only ``SHLVL`` and the stage's own lists differing in value. The
retry of up to three rebuilds stays.

The current flow's ``clock_flatten_tree`` orders these instances by name
since commit 3cd06eb, so later releases do not depend on the heap. Release
1.1's flow cannot change, since the start must be release 1.1's layout.
