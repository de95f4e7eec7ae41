#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# timing_excerpt.py    Worst paths of a sign-off run by mode and corner
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys


def paths(text):
    """(slack, block) of every path in an OpenSTA report."""
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if block.startswith("Startpoint:") and match:
            found.append((float(match.group(1)), block.rstrip()))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description="Worst setup and hold path of each mode and corner")
    parser.add_argument("timing", help="the timing folder of a signoff run (OUT/timing)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args(argv)

    if not os.path.isdir(arguments.timing):
        print(f"timing_excerpt: missing {arguments.timing}", file=sys.stderr)
        return 1
    sections = []
    for mode in sorted(os.listdir(arguments.timing)):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                path = os.path.join(arguments.timing, mode, corner, f"{check}.rpt")
                if not os.path.isfile(path):
                    print(f"timing_excerpt: missing {path}", file=sys.stderr)
                    return 1
                with open(path) as handle:
                    found = paths(handle.read())
                if not found:
                    print(f"timing_excerpt: no path in {path}", file=sys.stderr)
                    return 1
                slack, block = min(found, key=lambda item: item[0])
                sections.append(f"{'=' * 79}\n{mode} {corner} {check}: worst slack {slack * 1000:.1f} ps "
                                f"({len(found)} paths in the report)\n{'=' * 79}\n{block}\n")
    with open(arguments.output, "w") as handle:
        handle.write(f"Worst paths from {arguments.timing}, written by scripts/timing_excerpt.py\n\n")
        handle.write("\n".join(sections))
    return 0


if __name__ == "__main__":
    sys.exit(main())
