=====================================================================
Run 16: clean run of 5734777, every sign-off check passed but record
=====================================================================

``make signoff`` ran on a clean clone of commit 5734777 with an empty build
folder, from 11:53 to 13:59 UTC on 2026-12-25, on 8 threads. Commit 5734777
is the tree stage of trial 12g (lanes 20 ps ahead of the core mean in test
mode, rx data inputs repaired in shift mode with a 10 ps allowance, the
axil mean at the core mean at SS) with the kit's hold buffer cells allowed in
the two hold sessions after the trees (trial 12h, specification section
12.9). Run 15, a clean run of commit c9a7701 (trial 12g without those cells),
was started beside it and stopped in detailed routing once this run had
routed clean, since it could only give the same trees with more buffers.

Verdict
=======

The last line of ``signoff run``::

   SIGNOFF FAIL dpin (not signed off): 27 passed; failed: slack; open:
   record; not applicable: frozen, antenna, rebuilt, levels, faults

The slack check failed only on the commit's pending list, whose shift hold
rows from run 14 no longer matched a failure::

   fail pending/hold/shift/FF: nothing fails under the pending row
   dpin:slack:hold/shift/FF: remove the row
   fail pending/hold/shift/TT: nothing fails under the pending row
   dpin:slack:hold/shift/TT: remove the row

Every slack item passed: func setup at SS +7.2 ps, hold at FF +3.8 ps in
both modes. The record check failed, as expected, on the figures that the
release 1.1 flow moved (cell area 8,508.2 against the recorded 8,761.4 um2,
timed endpoints 40,729 against 39,221). Every own check passed:
``check_clocks`` (shift skew at SS 66.4 ps), ``check_gray``,
``check_cells`` (1,023 hold buffers, 58,724 instances), ``check_clock_slew``,
``sim_xprop`` and ``sim_scan``.

With the pending list emptied in the run's clone, ``signoff run
signoff/dpin.toml --record`` on the same database wrote ``runs/signoff.csv``
and ended::

   SIGNOFF PASS dpin: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

That record and the empty pending list are in commit e4ce2b4.

Against the job's targets this run misses two: func setup at SS (+7.2 ps
against +10) and the three axil-core hold buffers. Commit e4ce2b4 has global
routing repair setup to a 15 ps margin (``flow/grt_pre.tcl``): with no margin
that stage left +4.6 ps on its own estimate on the same endpoint
(``u_stream.u_packer.queue_data_q[227]``, from
``u_stream.u_demux.word_keep[2]``).

Figures
=======

From ``build/signoff/dpin/report.json``, the own checks,
``count_cells.py`` (with sign-off's clocks), ``power_classes.py`` and
``scan_links.py`` on the final database.

==================================  ============  ============  ============
Item                                Run 10        Run 14        Run 16
==================================  ============  ============  ============
Setup, func, SS (ps)                +12.5         +17.8         +7.2
Hold, func, FF (ps)                 +1.1          +3.6          +3.8
Hold, shift, FF (ps)                +1.1          -1.4          +3.8
Hold buffers                        5,747         1,456         1,023
Instances                           63,620        59,155        58,724
Cell area (um2)                     8,761.4       8,509.9       8,508.2
Wire length (um)                    300,621       301,338       301,094
Power, workload, TT (mW)            96.8          95.81         95.78
  without macros (mW)               17.0          15.99         15.96
Shift skew, SS (ps)                 76.2          91.0          66.4
Core skew / insertion, SS (ps)      55.6 / 339.6  61.6 / 331.0  61.8 / 331.5
Clock-path slew, SS / TT / FF (ps)  48.3/46.5/    46.9/40.5/    47.5/40.3/
                                    46.6          41.1          41.0
IR drop                             1.91%         1.91%         1.91%
==================================  ============  ============  ============

Hold buffers by class (``check_cells.py``): SRAM inputs 468, scan paths 7,
axil-core 3, lane inputs 140, other 405, each one ``HB4xp67`` (1,023 cells in
1,023 chains). Sign-off's mean arrivals put the axil registers 9.1, 2.9 and
0.1 ps after the core registers at SS, TT and FF. The rx trees have 23.5 to
29.1 ps of skew at SS and 96.2 to 97.6 ps of insertion. The chains keep 760
lockup latches and 21,048 um of flop-to-flop links. The hold buffers take
0.066 mW at TT in the workload run (0.121 mW in run 14).
