#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_links.py    Scan chain lengths, lockup latches and link lengths
# -----------------------------------------------------------------------------
"""Chain lengths, lockup latches and flop-to-flop link lengths of a layout (openroad -python)."""

import argparse
import json
import sys


def plain(name):
    return name.replace("\\", "")


def centre(inst, units):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / units, (box.yMin() + box.yMax()) / 2.0 / units)


def measure(block, chains):
    """One row per chain: flops, lockup latches, cells that change leaf net and link length in um."""
    units = block.getDbUnitsPerMicron()
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    rows = []
    for chain in chains:
        cells = chain["cells"]
        missing = [cell["name"] for cell in cells if cell["name"] not in insts]
        if missing:
            raise ValueError(f"{chain['scan_in']}: {len(missing)} cells not in the layout, first {missing[0]}")
        flops = [insts[cell["name"]] for cell in cells if cell["kind"] == "flop"]
        length = 0.0
        leaf_changes = 0
        for first, second in zip(flops, flops[1:]):
            (x0, y0), (x1, y1) = centre(first, units), centre(second, units)
            length += abs(x1 - x0) + abs(y1 - y0)
            if first.findITerm("CLK").getNet().getName() != second.findITerm("CLK").getNet().getName():
                leaf_changes += 1
        rows.append({"chain": chain["scan_in"], "flops": len(flops),
                     "lockups": sum(1 for cell in cells if cell["kind"] == "lockup"),
                     "leaf_changes": leaf_changes, "length": length})
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.json of the layout")
    args = parser.parse_args(argv)

    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    try:
        rows = measure(block, chains)
    except (ValueError, KeyError) as error:
        print(f"scan_links: FAIL ({error})")
        return 1

    print(f"{'chain':<12} {'flops':>6} {'lockups':>8} {'leaf changes':>13} {'links um':>10}")
    for row in rows:
        print(f"{row['chain']:<12} {row['flops']:>6} {row['lockups']:>8} {row['leaf_changes']:>13} {row['length']:>10.0f}")
    print(f"{'all':<12} {sum(r['flops'] for r in rows):>6} {sum(r['lockups'] for r in rows):>8} "
          f"{sum(r['leaf_changes'] for r in rows):>13} {sum(r['length'] for r in rows):>10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
