=====================================================================
Run 13: clean run of 4923109, SIGNOFF FAIL on shift hold, shift skew
=====================================================================

``make signoff`` ran on a clean clone of commit 4923109 with an empty build
folder, from 07:33 to 09:29 UTC on 2026-12-25, on 8 threads (it shared the
machine with run 12's routing, the trials of ``runs/12_candidate.rst`` and
run 14). Against run 12 (commit eda1ac3) the tree stage changes as follows
(specification sections 12.3, 12.5 and 12.9).

* Every cell from the axil divider to the axil registers is SLVT, and the
  axil mean is set 8 ps after the core mean at SS.
* Test-mode leads of 42 ps on the lane branches and -5 ps on the axil
  branch; every gate copy is placed before the delay buffers are sized;
  whole LVT delay buffers are followed by flavour swaps; the repeaters to
  the test muxes are RVT.
* Shift-mode hold repair: 30 ps allowance on the core and axil resets,
  15 ps on the lane resets, 20 ps on the AXI inputs.
* Global routing leaves the paths between axil_clk and core_clk out of its
  hold repair (``flow/grt_pre.tcl``).

Verdict
=======

The last line of ``signoff run``::

   SIGNOFF FAIL dpin (not signed off): 27 passed; failed: slack, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The tool's lines for the failures::

   fail hold/shift/FF: -0.001223 ns (at least 0), rx_data1[19] to
   u_front.g_lane[1].u_capture.data_q[19]$_DFF_P_/D; 7 of 20175 endpoints
   miss, by 0.00615 ns in all
   fail cell_area_um2: 8508.6, recorded as 8761.4 (within 175)

Own checks: ``check_clocks`` failed::

   FAIL  shift/slow: scan_clk skew 91.0 ps over 80 ps (earliest
   u_front.g_lane[3].u_eb_ram.u_macro/wclk, latest
   u_front.g_lane[1].u_align.g_slot[1].word_q[15]$_DFF_P_/CLK)

``check_gray``, ``check_cells`` (1,469 hold buffers, 59,158 instances),
``check_clock_slew``, ``sim_xprop`` and ``sim_scan`` (1,234 shift cycles,
0 of 8 chains failed) passed.

Causes
======

* Shift skew. The lane branches lead the core mean by 42 ps in test mode,
  and each lane's EB write clock pin is clocked 30 ps ahead of its lane's
  registers for the macro's input hold. In shift mode those four pins
  become the earliest sinks (239.5 ps at SS against 270.2 ps for the
  earliest core macro pin in run 12), 91.0 ps before the latest core
  register. The plan counted the lane registers, which stay within 12 ps
  of their mean, and missed the macro pins behind them.
* Shift hold. Lane 1's seven worst rx data inputs had no hold buffer at the
  tree stage, with at least the 10 ps margin on placement parasitics, and
  ended 1.2 ps short once routed: its branch arrived about 10 ps later
  against the mean than estimated, as in run 11, and at FF the lane 1
  branch, with the longest repeated wire to its mux (two repeaters, 50 ps
  at FF), leads least. The other lanes met hold.

Figures
=======

=================================  =====================  =====================
Item                               Run 12                 Run 13
=================================  =====================  =====================
Setup, func, SS (ps)               +12.1                  +11.5
Hold, func, SS / FF (ps)           +28.2 / +4.2           +17.1 / +3.8
Hold, shift, SS / FF (ps)          +7.1 / +0.3            +5.3 / -1.2
Hold buffers                       1,951                  1,469
  SRAM / scan / axil-core          748 / 9 / 244          746 / 9 / 7
  lane inputs / other              461 / 489              23 / 684
Hold buffers added at global       139                    5
routing
Instances                          59,646                 59,158
Cell area (um2)                    8,544.6                8,508.6
Wire length (um)                   301,675                301,357
Power, workload, TT (mW)           95.86                  95.81
Clock power (mW)                   6.14                   6.15
Shift skew / insertion, SS (ps)    63.9 / 334.1           91.0 / 330.4
axil minus core mean arrival,      -7.7 / -19.2 / -26.9   +16.9 / +11.3 / +9.0
SS / TT / FF (ps)
Clock-path slew, SS / TT / FF      46.9 / 42.4 / 43.6     47.2 / 40.1 / 40.8
=================================  =====================  =====================

The axil and core mean arrivals are sign-off's (``clock_arrival_*``
figures). The SLVT axil path keeps the two domains within 8 ps of each
other across the corners, against 19 ps in run 12, but the 8 ps set at SS
and the routing ended the axil registers 16.9 ps after the core registers
at SS, over the job's 15 ps; without the 8 ps they would be expected at
about +9, +3 and +1 ps. The seven axil-core buffers are those of trial 12e,
on the six ``clear_request_q`` to ``clear_seen_q`` paths; commit e007f86
(run 14) swaps their launching registers to RVT.
