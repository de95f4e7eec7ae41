==============================================
Run 20: first ECO run of release 1.2
==============================================

``make signoff`` ran in the development checkout at commit 729ca71, 20:47
to 21:45 UTC on 2026-12-25, on 8 threads, with the start already rebuilt in
``build/base``. That rebuild, release 1.1's own flow from commit 97d6dcc,
took 4,917 s and matched run 19's sums::

   6_final.def: OK
   6_final.v: OK

Patch and stages
================

The patch copied the cones of the 34 listed registers (counter 2 and read
data bits 1:0), 219 cells, and swept 127 gates. 594 spare cells went into
54 clusters. Every repair session found the paths through the patch within
their margins and changed nothing; on extracted parasitics they were +310.8
ps for setup at SS and +39.2 ps for hold at FF in func (+27.8 ps in shift).

The stage times are given in the table below.

============================  =======
Stage                         Seconds
============================  =======
Resynthesis                   122
Patch, placement, spares      19
Repair, global routing        149
Detailed routing              985
Repair, extracted             209
Fill                          7
Final views and GDS           166
============================  =======

The router's first pass on the trial database had left 761 M1 spacing
markers on the clock root nets' existing routes, under their
double-spacing rule, and no later pass removed them. With the rule off for
the session the first pass left 810 markers, none of that kind, and the
fourth pass none.

Verdict
=======

The last line of ``signoff run``::

   SIGNOFF FAIL dpin (not signed off): 24 passed; failed: gatesim, equiv, frozen, routing, drc, lvs; not applicable: antenna, rebuilt, levels, faults

Slack, power and the record check were within a fraction of a picosecond or
a microwatt of run 19 (func setup at SS +37.3 ps, hold at FF +3.8 ps, power
95.79 mW). Each failure, with its cause and fix, is listed below.

* ``frozen``, clock_tree: ``54 changes: spare_c0_flop0 (added), ...``. The
  item counts every added flop as a new sink. The spare flops, whose clock
  pins are tied low, are now excepted with that reason.
* ``routing``, ``drc`` and ``lvs``: 14,080 M2 minimum-area markers,
  corner spacing on M2 to M5, 16,979 V1 enclosure markers, and
  ``gds/wires: 12 wires, vias or pins of the database are missing from the
  GDS``. The routed repair round extracted parasitics and wrote its
  database although it changed nothing. Extraction orders every net's
  wires into paths and drops their patches (sign-off's note: ``no wire has
  a patch``), and the GDS streamed from such paths lacked 3 to 6 nm at 12
  wire ends. A repair session that changes nothing now writes no database.
* ``gatesim``, ``test=deskew`` at seeds 2 and 3: ``beyond the deskew
  limit: LOCK_LOSSES 2, expected 1``. The lanes restart from pair 0 at
  UHBR10, and pair k still carried the header errors of the new
  two-abandonment case, so lane 1 lost lock again once the restart reached
  it. The bench now builds pair k again without them. The RTL bench with
  seed 2 and random reset showed the same miss and passes with the fix, as
  does every run at seeds 1 to 3.
* ``equiv``: ``9 of 9312 registers' next states are undecided``, nine
  ``u_chien.scrambler_state`` bits of lanes 0 to 2. The resynthesis built
  their next state differently from release 1.1, and the proof did not
  settle the old cones against the new ones. Their new cones are now
  copied as well (43 registers, 650 cells added, 168 swept).
* Own check ``check_clocks`` failed on the 54 spare flops as registers
  without a clock. A flop named as a spare whose clock pin is tied to a
  tie cell is now left out, and any other unclocked register still fails.
  check_gray, check_cells, check_clock_slew and check_spares passed.
  check_frozen_table compared the committed table, already changed for
  the scrambler patch, with run 20's patch and failed, as expected.

On run 20's database the corrected check_clocks passed, and every tree lay
within 1.7 ps of run 19 in skew and insertion at SS and FF (axil insertion
326.0 ps against 327.7 ps at SS).
