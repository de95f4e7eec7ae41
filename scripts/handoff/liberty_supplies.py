#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# liberty_supplies.py    Supply pins of the dpin timing model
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


def main(argv=None):
    parser = argparse.ArgumentParser(description="Supply pins of a timing model as pg_pin groups")
    parser.add_argument("liberty")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.liberty) as handle:
            text = supply_pins(handle.read())
    except (OSError, ValueError) as error:
        print(f"liberty_supplies: FAIL ({error})")
        return 1
    with open(arguments.liberty, "w") as handle:
        handle.write(text)
    print(f"liberty_supplies: VDD and VSS are pg_pin groups in {arguments.liberty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
