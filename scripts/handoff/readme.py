#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# readme.py    README of the dpin hand-off folder
# -----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from check_handoff import VIEWS, human_size
from check_clocks import ROOT

HEADER = """\
# dpin_func.sdc and dpin_shift.sdc source /opt/signoff/sdc.tcl, which is
# installed with the sign-off tool and is not part of this folder. It
# provides at_mean_arrival, which sets the port budgets against the mean
# clock arrival of the built tree when ::clock_tree_built is 1.
"""

TITLES = {
    "gds":       "Layout",
    "lef":       "Abstract",
    "netlist":   "Scan-inserted netlist",
    "scan":      "Scan chain description",
    "sdc_func":  "Constraints, func mode",
    "sdc_shift": "Constraints, shift mode",
    "spef_slow": "Parasitics, slow corner",
    "spef_fast": "Parasitics, fast corner",
    "lib_slow":  "Timing model, SS, func mode",
    "lib_fast":  "Timing model, FF, func mode",
    "gray":      "Gray pointer bus report",
}

NOTES = """\
Notes

The netlist is written from the routed database without taps, fillers and
decaps. The scan chain description is traced from that netlist. For each of
the eight chains it gives the ports, the length in shift cycles (the flop
count, since a lockup latch adds no cycle), the lockup latches and the cells
from scan_in to scan_out, in the format that scripts/sim_scan.sh reads.

The kit has one RC set, so the slow and fast SPEF come from one extraction
with the platform's OpenRCX rules and differ only in their date.

The abstract blocks M1 to M7 over the outline less the south-west keep-out,
which is left open for the router's process monitor and thermal sensor, and
M8 over the whole outline, since the block's M8 and M9 mesh passes over the
keep-out. M9 is open apart from the VDD and VSS straps.

Each timing model was written in a session with only its own corner's
libraries loaded. The func constraints were read without set_driving_cell,
because the model generator would add the clock port's driver to every arc,
so the arcs hold for an ideal input edge and index the output load only.
The AXI4-Lite ports have no arcs, because axil_clk is generated inside the
block and the generator makes arcs only to clocks defined on ports. Their
budgets are in the SDC. Ports that func mode holds constant (scan_en,
test_mode, scan_out) and outputs tied off in the netlist have no arcs either.

The Gray bus report is scripts/check_gray.py on this folder's SPEF. The SRAM
macros have typical views only, so timing through them is an estimate in
every view.
"""


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def main(argv=None):
    parser = argparse.ArgumentParser(description="README of the dpin hand-off folder")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--results", required=True, help="flow results folder of the source database")
    arguments = parser.parse_args(argv)

    commit = git("rev-parse", "HEAD")
    if not commit:
        print("readme: FAIL (no git commit)")
        return 1
    changed = " (with uncommitted changes)" if git("status", "--porcelain", "--untracked-files=no") else ""

    lines = [HEADER, "dpin hand-off views", "===================", ""]
    lines.append(f"Source      {os.path.join(arguments.results, '6_final.odb')}")
    lines.append(f"Commit      {commit}{changed}")
    pending = os.path.join(ROOT, "signoff", "pending")
    if os.path.isfile(pending):
        with open(pending) as handle:
            misses = [line for line in handle if line.strip() and not line.startswith("#")]
        if misses:
            lines.append(f"Status      not signed off, {len(misses)} misses stand in signoff/pending")
    lines += ["", f"{'View':<30} {'File':<24} {'Size':>10}"]
    for view, name in VIEWS:
        if view == "readme":
            continue
        path = os.path.join(arguments.handoff, name)
        size = human_size(os.path.getsize(path)) if os.path.isfile(path) else "missing"
        lines.append(f"{TITLES[view]:<30} {name:<24} {size:>10}")
    lines += ["", NOTES]

    with open(os.path.join(arguments.handoff, "README.txt"), "w") as handle:
        handle.write("\n".join(lines))
    print(f"readme: {os.path.join(arguments.handoff, 'README.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
