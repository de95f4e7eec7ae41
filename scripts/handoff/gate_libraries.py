#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_libraries.py    Run-time Liberty copies with clock gates timed
# -----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys

# The kit's ICG cells carry a when condition on the CLK to GCLK arc of an
# open gate. Under case analysis OpenSTA drops that arc where ENA or SE is
# held at 1, so that a gate forced on passes no clock and its registers go
# untimed. The copies drop the condition, as sign-off's own copies do.
GATE_CELL = re.compile(r"^\s*cell\s*\(\s*(ICG\w+)\s*\)\s*\{", re.M)
GATE_WHEN = re.compile(r"(timing_type\s*:\s*combinational\w*\s*;\s*\n)\s*when\s*:\s*\"\(ENA\) \+ \(!ENA \* SE\)\"\s*;\s*\n")


def ungated(text):
    """The library text with the when condition taken off every clock gate's clock arc, and the count."""
    starts = [match.start() for match in GATE_CELL.finditer(text)]
    if not starts:
        return text, 0
    pieces = [text[:starts[0]]]
    count = 0
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(text)
        cell, found = GATE_WHEN.subn(r"\1", text[start:end])
        pieces.append(cell)
        count += found
    return "".join(pieces), count


def main(argv=None):
    parser = argparse.ArgumentParser(description="Copies of the Liberty files whose clock gates pass a held clock")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--list", required=True, help="file that receives the library list")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args(argv)

    os.makedirs(arguments.out, exist_ok=True)
    written = []
    changed = 0
    for path in arguments.libraries:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            print(f"gate_libraries: FAIL ({error})")
            return 1
        text, count = ungated(text)
        if not count:
            written.append(path)
            continue
        cells = len(GATE_CELL.findall(text))
        if count != cells:
            print(f"gate_libraries: FAIL ({path}: {count} open-gate clock arcs for {cells} ICG cells)")
            return 1
        copy = os.path.abspath(os.path.join(arguments.out, os.path.basename(path).removesuffix(".gz")))
        with open(copy, "w") as handle:
            handle.write(text)
        written.append(copy)
        changed += 1
    with open(arguments.list, "w") as handle:
        handle.write(" ".join(written) + "\n")
    print(f"gate_libraries: {changed} of {len(written)} libraries copied to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
