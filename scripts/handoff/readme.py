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

TITLES = {
    "gds":       "Layout",
    "lef":       "Abstract",
    "netlist":   "Scan-inserted netlist",
    "scan":      "Scan chain description",
    "sdc_func_ss":  "Constraints, func mode, SS",
    "sdc_func_ff":  "Constraints, func mode, FF",
    "sdc_shift_ss": "Constraints, shift mode, SS",
    "sdc_shift_ff": "Constraints, shift mode, FF",
    "spef_slow": "Parasitics, slow corner",
    "spef_fast": "Parasitics, fast corner",
    "lib_func_ss":  "Timing model, func mode, SS",
    "lib_func_ff":  "Timing model, func mode, FF",
    "lib_shift_ss": "Timing model, shift mode, SS",
    "lib_shift_ff": "Timing model, shift mode, FF",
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

The constraints are plain SDC in ps and fF, one file for each mode and
corner, written from the constraints as sign-off reads them on this layout.
Every value is resolved and no file is sourced. The port budgets count from
the mean clock arrival at the block's registers, which differs between the
corners. Each file therefore creates a virtual clock for each clock that
the budgets use (core_clk_io, axil_clk_io, scan_clk_io), with that corner's
early and late arrival as its latency, and the port delays refer to it. A
file holds for its own corner only. Output paths lose the clock
reconvergence credit between the launching register and the register that
the budget was measured at, so their slack reads lower than sign-off's.

Each timing model was written in a session with only its own corner's
libraries loaded, from the mode's constraints without set_driving_cell,
because the model generator would add the clock port's driver to every arc.
The arcs hold for an ideal input edge and index the output load only. The
AXI4-Lite ports are related to core_clk: their arcs count from the core_clk
edge that starts the axil_clk edge, through the divider and the axil_clk
tree, so the top must time them over two core_clk cycles in the phase that
clk_div_align sets. Ports that a mode holds constant, outputs tied off in
the netlist and unconnected inputs have no arcs.

The kit's clock gate cells carry a when condition that OpenSTA reads as a
closed gate where case analysis holds the enable at 1. The models and the
timing checks of this folder were made with copies of the flow's
libraries without it, as sign-off does. A top that reads the stock
libraries leaves the registers behind the gates untimed in shift mode.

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

    lines = ["dpin hand-off views", "===================", ""]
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
