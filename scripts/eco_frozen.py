#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_frozen.py    Frozen table of the ECO from its patch report
# -----------------------------------------------------------------------------

import argparse
import json
import sys

HEADER = """\
# -----------------------------------------------------------------------------
# eco_frozen.toml    Frozen layout of release 1.2 against release 1.1
# -----------------------------------------------------------------------------
# Written by scripts/eco_frozen.py from the ECO patch report, and compared
# with each new patch by make check-frozen-table.
"""

START  = "build/base/build/flow/results/asap7/dpin/base/6_final.odb"
KEEP   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
REASON = ("Release 1.2 is the routed release 1.1 layout with revision 2 patched in. "
          "The fan-in cones of the changed registers are copied from the resynthesised RTL, "
          "and the gates that they replace, which drive nothing once the registers are rewired, "
          "are swept; those gates are the only start cells that the table excepts. "
          "The spare flops are excepted too, since the clock tree item counts every added flop "
          "as a new sink; their clock pins are tied low on their cluster's tie cell, on no tree. "
          "Ports, pins, pin order, outline, clock trees and the place of every other start cell are kept.")
SPARE_FLOPS = "spare_c*_flop*"


def render(removed):
    lines = [HEADER, "[frozen]"]
    lines.append(f'start  = "{START}"')
    lines.append("keep   = [" + ", ".join(f'"{item}"' for item in KEEP) + "]")
    lines.append(f'reason = "{REASON}"')
    lines.append("except = [")
    for name in sorted(removed):
        lines.append(f'    "{name}",')
    lines.append(f'    "{SPARE_FLOPS}",')
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="7_2_patch.json of the ECO")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail if --out differs instead of writing it")
    args = parser.parse_args()

    with open(args.patch) as handle:
        removed = json.load(handle)["removed"]
    if not removed:
        print("eco_frozen: FAIL the patch report lists no swept gates")
        return 1
    text = render(removed)

    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"eco_frozen: FAIL {error}")
            return 1
        if committed != text:
            print(f"eco_frozen: FAIL {args.out} does not match the patch's {len(removed)} swept gates")
            return 1
        print(f"eco_frozen: PASS {args.out} lists the patch's {len(removed)} swept gates")
        return 0

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco_frozen: wrote {args.out} with {len(removed)} swept gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
