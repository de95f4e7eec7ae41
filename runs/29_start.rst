==================================================
Run 29: the start rebuilt without the heap's order
==================================================

On another kind of machine, ``make signoff`` on a clean checkout of 7cb56e0
stopped in the start stage: ``eco base: rebuild 3 missed run 19's sums``,
with ``6_final.def: FAILED``. Run 29 is the fix and its runs, on one
machine of 15 cores and 47 GB, on 2026-12-27.

1. Cause
========

Release 1.1's tree stage (``flow/clock_tree.tcl`` of 97d6dcc) sorts three
lists of instances with ``lsort -unique`` on their object handles:

* the leaf buffers of each lane head net (``clock_flatten_tree``), which it
  then reconnects to the head net one by one;
* the clock gates of each lane (one a lane, so their order does not show);
* the cells between a register and its loads that it swaps to SLVT
  (``clock_swap_to_slvt``).

A handle is the SWIG string of the object's address, written low byte
first, so these orders follow where the heap put the objects, and the
heap's layout follows everything allocated before them, the process's
environment among it. Each connection goes to the front of a net's pin
list, so the leaf buffer order is written into the DEF as the pin order of
the four lane head nets, and routing follows it.

2. Fix
======

The start stage (``do-eco-base`` in ``flow/eco.mk``) applies
``flow/eco_base.patch`` to release 1.1's archived flow. The patch makes the
tree stage reconnect the leaf buffers in the order that
``flow/eco_base_order.tcl`` lists by name, and take the clock gates and the
swapped cells in name order. It changes nothing else.
``scripts/eco_base_order.tcl`` wrote the order file from rebuild A's
tree-stage database (below), whose sums matched run 19's: it reads each
head net's pin list and reverses the leaf buffers. ``make eco-base-order``
runs the same script on the start's tree-stage database.

``flow/eco_base.sha256`` now lists the tree-stage database
``4_1_cts.odb`` besides ``6_final.def`` and ``6_final.v``. A rebuild that
misses a sum stops the stage; the former retry of up to three rebuilds is
gone, since a rebuild now repeats. The stage also stops with its own message
when commit 97d6dcc is not in the clone's history.

``tests/test_eco_base.py`` (in ``make ci``) applies the patch to release
1.1's ``clock_tree.tcl`` from its commit, runs the order procedures in
tclsh on stand-in instances, and runs the order script on a small database
that it builds. Each part is seen to fail on a bad input: the patch on a
file with one of the sorts changed, the order procedure on a listed name
that is not on the tree, and the script on a stray pin on a head net.

3. Runs
=======

Rebuild A was release 1.1's unpatched flow, run as the former start stage
ran it, in this session's shell environment, from 15:57 to 17:22 UTC:
``4_1_cts.odb: OK``, ``6_final.def: OK``, ``6_final.v: OK`` against the
sums above (run 19's ``4_1_cts.odb`` sha1 begins 7d03b739e971, as
``runs/25_candidate.rst`` gives it). Detailed routing peaked at 21.8 GB.

Each tree-stage run below started from rebuild A's placed database
(``3_5_place_dp.odb``, sha1 6e188ce76f87...) in a folder of its own, at 8
threads, with release 1.1's make:

=========================================  =========================  ==============================
Tree stage                                 Environment                ``4_1_cts.odb`` sha1
=========================================  =========================  ==============================
Rebuild A, unpatched                       session shell              7d03b739e971 (run 19's)
Unpatched                                  B                          18f1ec86b756
Leaf buffers by the list, gates by name    B                          7108ead6bbd7
Three sorts replaced                       session shell, one added   7d03b739e971
Three sorts replaced                       B                          7d03b739e971
Unpatched                                  C                          e5faaa3ac029
=========================================  =========================  ==============================

Environment B is the session's with ``BASE_COMMIT`` and a variable of 777
characters added. Environment C is the one that run 29's start stage gave
release 1.1's make (below), with a folder path of the same length. The
unpatched runs in B and C wrote another pin order on the four lane head
nets, and nothing else of the DEF differed. With the leaf buffers and gates
taken by the list but the swapped cells still by handle, the DEF was run
19's but 13 bytes of the database were not, which is why the patch replaces
all three sorts. The two runs with all three replaced used the patch as
committed but for its comment lines.

4. make signoff on a clean clone
================================

Run 29 was ``make signoff`` on a clean clone of b67622e (the fix) with an
empty build folder, in a folder outside the working checkout, from 17:15
to 19:14 UTC, at 8 threads, with a CI run of the same commit beside it for
its first 13 minutes. Its environment was set with ``env -i``: ``PATH``
``/usr/local/bin:/usr/bin:/bin``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE``, ``HOME`` an empty folder of its own, and a variable of 333
characters. Release 1.1's unpatched tree stage gives another database in
that environment (environment C above).

* Start stage, 17:15 to 18:25 (70 minutes; detailed routing peaked at
  21.6 GB)::

      4_1_cts.odb: OK
      6_final.def: OK
      6_final.v: OK

  ``scripts/eco_base_order.tcl`` run on that ``4_1_cts.odb`` wrote a file
  identical to ``flow/eco_base_order.tcl``.
* ECO stages, 18:25 to 18:51 (26 minutes). Their ``6_final.def`` (SHA-256
  1bd8a8526e60...) and ``6_final.v`` (f4b283b69e70...) are byte for byte
  run 27's, so the layout is release 1.2.1's and its picture is
  ``runs/dpin_layout.png``.
* ``signoff run``::

      SIGNOFF OPEN dpin (not signed off): 28 passed; open: gatesim, goals; not applicable: antenna, rebuilt, levels, faults

  record 17 of 17 (the figures of ``runs/signoff.csv``: func setup +37.2
  ps at SS, hold +3.8 ps, power 95.852 mW, latency 425 cycles). The two
  open items are the rows of ``signoff/pending``: ``goals``
  (``bench_latency_cycles`` 425 against at most 380) and ``gatesim`` (the
  axil run fails on both netlists from every start with the six exact-edge
  checks; the first is "CORRECTED read at the counting edge: pair 35 ...
  returned 208, expected 196").
* Own checks: every one passed (``own checks passed``), the gate-level
  stand-in ``sim_netlist`` among them (axil run from four starts). The make
  exited 0.

5. Not run
==========

* Another kind of machine: every run here was on one machine. A host whose
  tools or libraries differ could still leave run 19's path elsewhere; the
  stage would then stop on the first sum that misses.
* ``--record``, ``--release`` and ``make handoff``: the layout is run 27's
  byte for byte.
