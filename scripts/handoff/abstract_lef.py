#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# abstract_lef.py    Supply layer opened in the dpin abstract
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def open_layers(text, layers):
    """The abstract without the named layers in its OBS section."""
    match = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.S | re.M)
    if not match:
        raise ValueError("the abstract has no OBS section")
    kept = []
    removed = set()
    layer = None
    for line in match.group(2).splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
        if layer in layers:
            removed.add(layer)
            continue
        kept.append(line)
    missing = set(layers) - removed
    if missing:
        raise ValueError(f"the OBS section has no layer {', '.join(sorted(missing))}")
    return text[:match.start(2)] + "".join(kept) + text[match.end(2):]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Open layers in the OBS section of a LEF abstract")
    parser.add_argument("--open", nargs="+", default=["M9"], help="layers left out of OBS")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.source) as handle:
            text = open_layers(handle.read(), arguments.open)
    except (OSError, ValueError) as error:
        print(f"abstract_lef: FAIL ({error})")
        return 1
    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"abstract_lef: {' '.join(arguments.open)} left open in {arguments.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
