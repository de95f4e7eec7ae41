#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_report.py    Cells and wires that the ECO changed
# -----------------------------------------------------------------------------
"""Compares the ECO's final database with its start (run by openroad -python)."""

import argparse
import json
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAP)")
SPARE    = re.compile(r"^spare_")


def load(path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"eco_report: FAIL cannot read {path}")
    return database.getChip().getBlock()


def cells(block):
    table = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        table[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or
                                 bool(PHYSICAL.match(master.getName())))
    return table


def wires(block):
    signature = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            signature[net.getName()] = None
            continue
        signature[net.getName()] = hash(tuple((wire.getOpcode(index), wire.getData(index))
                                              for index in range(wire.length())))
    return signature


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--patch", required=True, help="7_2_patch.json of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patch) as handle:
        patch = json.load(handle)

    start_block = load(args.start)
    final_block = load(args.final)
    start = cells(start_block)
    final = cells(final_block)

    logic_start = {name for name, cell in start.items() if not cell[3]}
    logic_final = {name for name, cell in final.items() if not cell[3]}
    added   = sorted(logic_final - logic_start)
    removed = sorted(logic_start - logic_final)
    spares  = [name for name in added if SPARE.match(name)]
    patched = [name for name in added if not SPARE.match(name)]
    kept    = sorted(logic_start & logic_final)
    resized = [name for name in kept if start[name][0] != final[name][0]]
    moved   = [name for name in kept if start[name][1:3] != final[name][1:3]]

    # Nets of the patch: new nets, nets on a new or swept cell's pin, and
    # every net whose wires the patch removed
    patch_nets = set(patch["touched_nets"])
    for name in added:
        for iterm in final_block.findInst(name).getITerms():
            if iterm.getNet() is not None:
                patch_nets.add(iterm.getNet().getName())

    start_wires = wires(start_block)
    final_wires = wires(final_block)
    new_nets = sorted(set(final_wires) - set(start_wires))
    rerouted = sorted(name for name in set(final_wires) & set(start_wires)
                      if final_wires[name] != start_wires[name])
    outside  = [name for name in rerouted if name not in patch_nets]

    # Boxes in um for the layout picture
    units = final_block.getDbUnitsPerMicron()

    def box(name):
        bound = final_block.findInst(name).getBBox()
        return [round(value / units, 3) for value in (bound.xMin(), bound.yMin(), bound.xMax(), bound.yMax())]

    report = {
        "start": args.start,
        "final": args.final,
        "cells_added": len(patched),
        "cells_added_by_master": dict(sorted(Counter(final[name][0] for name in patched).items())),
        "cells_removed": len(removed),
        "cells_removed_by_master": dict(sorted(Counter(start[name][0] for name in removed).items())),
        "cells_resized": resized,
        "cells_moved": moved,
        "spares": len(spares),
        "spares_by_master": dict(sorted(Counter(final[name][0] for name in spares).items())),
        "instances_start": len(logic_start),
        "instances_final": len(logic_final),
        "instances_final_without_spares": len(logic_final) - len(spares),
        "nets_new": len(new_nets),
        "nets_rerouted": len(rerouted),
        "nets_rerouted_of_patch": len(rerouted) - len(outside),
        "nets_rerouted_outside_patch": outside,
        "marks": {"eco": [box(name) for name in patched], "spares": [box(name) for name in spares]},
    }
    with open(args.out, "w") as handle:
        json.dump(report, handle, indent=1)

    print(f"eco_report: {len(patched)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved, {len(spares)} spares")
    print(f"eco_report: {len(new_nets)} new nets, {len(rerouted)} rerouted, "
          f"{len(outside)} of them outside the patch")
    print(f"eco_report: {len(logic_start)} logic instances at the start, {len(logic_final)} at the end "
          f"({len(logic_final) - len(spares)} without spares)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
