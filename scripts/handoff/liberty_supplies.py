#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# liberty_supplies.py    Supply pins and distinct arcs of a dpin model
# -----------------------------------------------------------------------------

import argparse
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def supply_pins(text):
    """The model with VDD and VSS as pg_pin groups instead of signal inputs."""
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.eE+]+)\s*;", text, re.M)
    if not voltage:
        raise ValueError("the model has no nom_voltage")
    levels = {"VDD": voltage.group(1), "VSS": "0"}

    # write_timing_model lists the block's supply ports as inputs with no
    # arcs. A top-level timer would take them as signal pins.
    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'^(\s*)pin\("%s"\)\s*\{[^{}]*\}\n' % name, re.M)
        match = pattern.search(text)
        if not match:
            raise ValueError(f"the model has no pin {name}")
        indent = match.group(1)
        group = (f"{indent}pg_pin({name}) {{\n"
                 f"{indent}  voltage_name : {name};\n"
                 f"{indent}  pg_type : {kind};\n"
                 f"{indent}}}\n")
        text = text[:match.start()] + group + text[match.end():]

    maps = "".join(f"  voltage_map ({name}, {levels[name]});\n" for name in SUPPLIES)
    return text[:voltage.end()] + "\n" + maps + text[voltage.end():]


def group_end(text, start):
    """The index just past the brace group that opens at or after start."""
    index = text.index("{", start) + 1
    depth = 1
    while depth:
        if index >= len(text):
            raise ValueError("a group is not closed")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return index


def distinct_arcs(text):
    """The model with repeated timing groups of a pin taken out, and their count.

    A divided clock that also has the clock port as a source gives the port's
    own registers a second, equal arc to that port.
    """
    pieces = []
    removed = 0
    position = 0
    for match in re.finditer(r'^\s*pin\("[^"]+"\)\s*\{', text, re.M):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        body = text[match.start():end]
        seen = set()
        kept = []
        cursor = 0
        for timing in re.finditer(r"^\s*timing\(\)\s*\{", body, re.M):
            if timing.start() < cursor:
                continue
            stop = group_end(body, timing.start())
            if body[stop:stop + 1] == "\n":
                stop += 1
            block = body[timing.start():stop]
            kept.append(body[cursor:timing.start()])
            if block in seen:
                removed += 1
            else:
                seen.add(block)
                kept.append(block)
            cursor = stop
        kept.append(body[cursor:])
        pieces += [text[position:match.start()], "".join(kept)]
        position = end
    pieces.append(text[position:])
    return "".join(pieces), removed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Supply pins of a timing model as pg_pin groups")
    parser.add_argument("liberty")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.liberty) as handle:
            text, removed = distinct_arcs(supply_pins(handle.read()))
    except (OSError, ValueError) as error:
        print(f"liberty_supplies: FAIL ({error})")
        return 1
    with open(arguments.liberty, "w") as handle:
        handle.write(text)
    print(f"liberty_supplies: VDD and VSS are pg_pin groups in {arguments.liberty}, {removed} repeated arcs taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
