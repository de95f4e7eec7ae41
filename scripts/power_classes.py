#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_classes.py    Sign-off power of dpin by cell group
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

from count_cells import CLASSES

ROOT         = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS      = os.path.join("build", "flow", "results", "asap7", "dpin", "base")
POWER        = os.path.join("build", "signoff", "dpin", "power", "instances.tsv")
CLOCKS       = os.path.join("build", "signoff", "dpin", "timing", "func", "SS", "sta.tsv")
COUNT_SCRIPT = os.path.join(ROOT, "scripts", "count_cells.py")

POWER_HEADER   = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES_HEADER = ["instance", "master", "hold_class", "clock_driver"]
COMPONENTS     = ("internal", "switching", "leakage", "total")

# -----------------------------------------------------------------------------
# Cell groups
# -----------------------------------------------------------------------------

MACRO_MASTERS    = re.compile(r"^(fakeram|fakeregfile)")
LOCKUP_NAMES     = re.compile(r"^scan_lockup_")
CLOCK_TREE_NAMES = re.compile(r"^(clkbuf|clkload|test_clock_gate_)")
SCAN_MASTERS     = re.compile(r"^SDFH")
REGISTER_MASTERS = re.compile(r"^(DFF|DHL|DLL|SDF)")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILL|DECAP)")

HOLD_GROUPS = tuple(f"hold, {name}" for name in CLASSES)
GROUPS = HOLD_GROUPS + (
    "clock tree",
    "clock gates and muxes",
    "lockup latches",
    "scan flops",
    "other registers",
    "macros",
    "other logic",
    "tap, fill and decap",
)


class PowerError(Exception):
    pass


def cell_group(instance, master, hold_class, clock_driver):
    if hold_class != "-":
        return f"hold, {hold_class}"
    if MACRO_MASTERS.match(master):
        return "macros"
    if LOCKUP_NAMES.match(instance):
        return "lockup latches"
    if CLOCK_TREE_NAMES.match(instance):
        return "clock tree"

    # Clock gates, test clock muxes and the axil clock buffer keep their
    # RTL or synthesis names, so they are found by the clock net they drive.
    if clock_driver:
        return "clock gates and muxes"
    if SCAN_MASTERS.match(master):
        return "scan flops"
    if REGISTER_MASTERS.match(master):
        return "other registers"
    if PHYSICAL_MASTERS.match(master):
        return "tap, fill and decap"
    return "other logic"


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_rows(path, header, what):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise PowerError(f"cannot read {what} {path}: {error}")
    if not lines or lines[0].split("\t") != header:
        raise PowerError(f"{path}: first line is not the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[0]:
            raise PowerError(f"{path}:{number}: unparsed line: {line}")
        rows.append((number, fields))
    return rows


def parse_power(path):
    power = {}
    for number, fields in read_rows(path, POWER_HEADER, "power report"):
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise PowerError(f"{path}:{number}: unparsed line: {chr(9).join(fields)}")
        if fields[0] in power:
            raise PowerError(f"{path}:{number}: {fields[0]} listed twice")
        power[fields[0]] = {"master": fields[1], **dict(zip(COMPONENTS, values))}
    if not power:
        raise PowerError(f"{path}: no instance in the power report")
    return power


def parse_classes(path):
    classes = {}
    for number, fields in read_rows(path, CLASSES_HEADER, "instance classes"):
        instance, master, hold_class, clock_driver = fields
        if (hold_class != "-" and hold_class not in CLASSES) or clock_driver not in ("0", "1"):
            raise PowerError(f"{path}:{number}: unparsed line: {chr(9).join(fields)}")
        classes[instance] = {"master": master, "hold_class": hold_class, "clock_driver": clock_driver == "1"}
    return classes


def run_count(odb, clocks, work):
    openroad = os.environ.get("OPENROAD") or shutil.which("openroad")
    if not openroad:
        raise PowerError("openroad is not installed")
    os.makedirs(work, exist_ok=True)
    classes = os.path.join(work, "instance_classes.tsv")
    log = os.path.join(work, "instance_classes.log")
    if os.path.exists(classes):
        os.remove(classes)

    command = [openroad, "-python", "-exit", COUNT_SCRIPT, "--odb", odb, "--clocks", clocks,
               "--classes-out", classes]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0 or not os.path.isfile(classes):
        raise PowerError(f"count_cells.py stopped with status {result.returncode}, see {log}")
    return classes


# -----------------------------------------------------------------------------
# Sums
# -----------------------------------------------------------------------------

def sum_groups(power, classes):
    missing = sorted(set(classes) - set(power))
    extra = sorted(set(power) - set(classes))
    if missing or extra:
        detail = []
        if missing:
            detail.append(f"{len(missing)} database instances have no power, first {missing[0]}")
        if extra:
            detail.append(f"{len(extra)} power rows are not in the database, first {extra[0]}")
        raise PowerError(f"{len(power)} instances in the power report, {len(classes)} in the database: "
                         + "; ".join(detail))
    changed = [name for name, row in classes.items() if power[name]["master"] != row["master"]]
    if changed:
        raise PowerError(f"{len(changed)} instances have another master in the power report, first {changed[0]}")

    sums = {group: {"cells": 0, **{key: 0.0 for key in COMPONENTS}} for group in GROUPS}
    for name, row in classes.items():
        group = sums[cell_group(name, row["master"], row["hold_class"], row["clock_driver"])]
        group["cells"] += 1
        for key in COMPONENTS:
            group[key] += power[name][key]
    return sums


def add_rows(sums, groups):
    total = {"cells": 0, **{key: 0.0 for key in COMPONENTS}}
    for group in groups:
        for key in total:
            total[key] += sums[group][key]
    return total


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def print_table(sums):
    def line(label, row):
        values = "".join(f"{1000 * row[key]:>11.4f}" for key in COMPONENTS)
        print(f"{label:<24} {row['cells']:>7}{values}")

    print(f"{'group':<24} {'cells':>7}" + "".join(f"{key:>11}" for key in COMPONENTS))
    for group in HOLD_GROUPS:
        line(group, sums[group])
    line("hold buffers", add_rows(sums, HOLD_GROUPS))
    print()
    for group in GROUPS[len(HOLD_GROUPS):]:
        line(group, sums[group])
    print()
    line("total", add_rows(sums, GROUPS))
    line("total without macros", add_rows(sums, [group for group in GROUPS if group != "macros"]))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Sign-off power of dpin by cell group")
    parser.add_argument("--power", default=POWER, help="sign-off per-instance power report")
    parser.add_argument("--classes", help="instance classes from count_cells.py --classes-out")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"),
                        help="database to classify when --classes is not given")
    parser.add_argument("--clocks", default=CLOCKS, help="sign-off sta.tsv of func at SS")
    parser.add_argument("--work", default=os.path.join("build", "reports", "sessions"))
    arguments = parser.parse_args(argv)

    def path(name):
        return name if os.path.isabs(name) else os.path.join(ROOT, name)

    try:
        power = parse_power(path(arguments.power))
        classes = arguments.classes
        if classes is None:
            classes = run_count(path(arguments.odb), path(arguments.clocks), path(arguments.work))
        sums = sum_groups(power, parse_classes(path(classes)))
    except PowerError as error:
        print(f"power_classes: {error}", file=sys.stderr)
        return 1

    print(f"power report   {arguments.power}")
    if arguments.classes:
        print(f"classes        {arguments.classes}")
    else:
        print(f"database       {arguments.odb}")
        print(f"clocks         {arguments.clocks}")
    print("power in mW, summed over the instances of each group")
    print()
    print_table(sums)
    return 0


if __name__ == "__main__":
    sys.exit(main())
