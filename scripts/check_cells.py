#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_cells.py    SLVT share, instances, hold buffers and utilization of dpin
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

from check_clocks import ROOT, RESULTS, REPORTS, CheckError, check_inputs, repository_path, run_openroad
from count_cells import CLASSES

LIMITS = "signoff/dpin.limits.toml"
CLOCKS = os.path.join("build", "signoff", "dpin", "timing", "func", "SS", "sta.tsv")

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

SLVT_LIMIT        = 0.35
INSTANCE_ESTIMATE = 50000
CEILING_FACTOR    = 1.5
INSTANCE_BAR      = 60000
HOLD_BAR          = 2000

# Physical-only cells, by LEF class and by name
PHYSICAL_TYPES = re.compile(r"^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*)$")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_SUFFIX    = "_SL"

# -----------------------------------------------------------------------------
# Database contents
# -----------------------------------------------------------------------------

CELLS_TCL = r"""
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set core [$block getCoreArea]
puts "CORE [expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}]\
      [expr {[$core xMax] / $units}] [expr {[$core yMax] / $units}]"

foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    puts "BLOCKAGE [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]\
          [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]"
}

set masters {}
set placed {}
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $masters $name]} {
        dict set masters $name [list [$master getType] [expr {[$master getWidth] / $units}] \
                                     [expr {[$master getHeight] / $units}]]
        dict set placed $name 0
        dict set unplaced $name 0
    }
    if {[$inst isPlaced]} {
        dict incr placed $name
    } else {
        dict incr unplaced $name
    }
}
dict for {name item} $masters {
    puts "MASTER $name [join $item { }] [dict get $placed $name] [dict get $unplaced $name]"
}
puts "END [dict size $masters]"
"""


def parse_cells(text):
    core = None
    blockages = []
    masters = {}
    end = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "CORE":
                core = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "BLOCKAGE":
                blockages.append(tuple(float(value) for value in fields[1:5]))
            elif fields[0] == "MASTER":
                if len(fields) != 7:
                    raise ValueError
                masters[fields[1]] = {"type": fields[2], "width": float(fields[3]), "height": float(fields[4]),
                                      "placed": int(fields[5]), "unplaced": int(fields[6])}
            elif fields[0] == "END":
                end = int(fields[1])
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line: {line}")
    if end is None:
        raise CheckError("the session's output ends early (no END line)")
    if end != len(masters):
        raise CheckError(f"the session reported {end} masters, {len(masters)} parsed")
    if core is None:
        raise CheckError("no core area in the database")
    return core, blockages, masters


def clipped_area(box, core):
    width = min(box[2], core[2]) - max(box[0], core[0])
    height = min(box[3], core[3]) - max(box[1], core[1])
    return max(width, 0.0) * max(height, 0.0)


def judge_cells(core, blockages, masters, ceiling):
    standard = slvt = macros = physical = unplaced = 0
    standard_area = slvt_area = macro_area = 0.0
    for name, master in masters.items():
        count = master["placed"]
        area = master["width"] * master["height"] * count
        unplaced += master["unplaced"]
        if master["type"].startswith("BLOCK"):
            macros += count
            macro_area += area
        elif PHYSICAL_TYPES.match(master["type"]) or PHYSICAL_NAMES.match(name):
            physical += count
        elif master["type"].startswith("CORE"):
            standard += count
            standard_area += area
            if name.endswith(SLVT_SUFFIX):
                slvt += count
                slvt_area += area
    if standard == 0:
        raise CheckError("no placed standard cell in the database")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout = sum(clipped_area(box, core) for box in blockages)
    instances = standard + macros
    result = {
        "standard": standard, "slvt": slvt, "share": slvt / standard,
        "share_area": slvt_area / standard_area if standard_area else 0.0,
        "macros": macros, "physical": physical, "unplaced": unplaced, "instances": instances,
        "ratio": instances / INSTANCE_ESTIMATE, "ceiling": CEILING_FACTOR * ceiling,
        "standard_area": standard_area, "macro_area": macro_area, "core_area": core_area, "keepout": keepout,
        "utilization": (standard_area + macro_area) / (core_area - keepout),
    }
    failures = []
    if result["share"] > SLVT_LIMIT:
        failures.append(f"SLVT share {100 * result['share']:.1f}% over {100 * SLVT_LIMIT:.0f}%")
    if instances > result["ceiling"]:
        failures.append(f"{instances} instances over {result['ceiling']:.0f} ({CEILING_FACTOR} x cells)")
    if instances > INSTANCE_BAR:
        failures.append(f"{instances} instances over {INSTANCE_BAR}")
    return result, failures


# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

COUNT_SCRIPT = os.path.join(ROOT, "scripts", "count_cells.py")


def run_count(odb, clocks, work):
    openroad = os.environ.get("OPENROAD") or shutil.which("openroad")
    if not openroad:
        raise CheckError("openroad is not installed")
    os.makedirs(work, exist_ok=True)
    counts = os.path.join(work, "hold_buffers.json")
    log = os.path.join(work, "hold_buffers.log")

    # Remove the last run's figures first, so that a session that stops
    # early cannot pass on them.
    if os.path.exists(counts):
        os.remove(counts)

    command = [openroad, "-python", "-exit", COUNT_SCRIPT, "--odb", odb, "--clocks", clocks, "--json", counts]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0 or not os.path.isfile(counts):
        raise CheckError(f"count_cells.py stopped with status {result.returncode}, see {log}")
    with open(counts) as handle:
        return handle.read()


def parse_holds(text):
    try:
        figures = json.loads(text)
        missing = figures.get("hold_not_computed")
        if missing:
            raise CheckError(f"hold classes not computed: {', '.join(missing)}")
        classes = figures["hold"]
        holds = {name: int(classes[name]["buffers"]) for name in CLASSES}
    except json.JSONDecodeError as error:
        raise CheckError(f"hold buffer counts not parsed: {error}")
    except KeyError as error:
        raise CheckError(f"no hold buffer count for {error}")
    except (AttributeError, TypeError, ValueError) as error:
        raise CheckError(f"hold buffer count not a number: {error}")
    return holds


def judge_holds(holds):
    total = sum(holds.values())
    failures = []
    if total > HOLD_BAR:
        failures.append(f"{total} hold buffers over {HOLD_BAR}")
    return total, failures


def read_ceiling(path):
    try:
        with open(path, "rb") as handle:
            return int(tomllib.load(handle)["cells"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"no cells value in {path}: {error}")


def print_table(result):
    rows = [
        ("standard cells", f"{result['standard']}", "placed, without tap, fill and decap"),
        ("SLVT cells", f"{result['slvt']}", "master name ends in _SL"),
        ("SLVT share", f"{100 * result['share']:.1f}%", f"limit {100 * SLVT_LIMIT:.0f}% (by area {100 * result['share_area']:.1f}%)"),
        ("macros", f"{result['macros']}", ""),
        ("instances", f"{result['instances']}", f"bar {INSTANCE_BAR}, {result['ratio']:.2f} x the "
                                                 f"{INSTANCE_ESTIMATE} estimate, ceiling {result['ceiling']:.0f}"),
        ("tap, fill, decap", f"{result['physical']}", "not counted"),
        ("unplaced", f"{result['unplaced']}", "not counted"),
        ("cell area", f"{result['standard_area']:.1f}", "um2"),
        ("macro area", f"{result['macro_area']:.1f}", "um2"),
        ("core area", f"{result['core_area']:.1f}", f"um2, keep-out {result['keepout']:.1f} um2"),
        ("utilization", f"{100 * result['utilization']:.1f}%", "cell and macro area over core less keep-out"),
    ]
    for name, value, note in rows:
        print(f"{name:<18} {value:>10}  {note}")


def print_holds(holds, total):
    for name, count in holds.items():
        print(f"{'hold, ' + name:<18} {count:>10}")
    print(f"{'hold buffers':<18} {total:>10}  bar {HOLD_BAR}, every class")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="SLVT share, instances, hold buffers and utilization of dpin")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--limits", default=LIMITS)
    parser.add_argument("--clocks", default=CLOCKS, help="sign-off sta.tsv of func at SS, for the axil-core class")
    parser.add_argument("--work", default=os.path.join(REPORTS, "sessions"))
    arguments = parser.parse_args(argv)
    odb = repository_path(arguments.odb)
    work = repository_path(arguments.work)

    failures = []
    result = None
    try:
        ceiling = read_ceiling(repository_path(arguments.limits))
        check_inputs(odb)
        print(f"database    {os.path.relpath(odb, ROOT)}")
        output = run_openroad(f"read_db {{{odb}}}\n{CELLS_TCL}", work, "cells", 1)
        result, failures = judge_cells(*parse_cells(output), ceiling)
    except CheckError as error:
        failures.append(f"cannot run: {error}")

    holds = None
    try:
        clocks = repository_path(arguments.clocks)
        check_inputs(odb, clocks)
        holds = parse_holds(run_count(odb, clocks, work))
        total, hold_failures = judge_holds(holds)
        failures.extend(hold_failures)
    except CheckError as error:
        failures.append(f"cannot count hold buffers: {error}")

    if result:
        print_table(result)
    if holds:
        print_holds(holds, total)
    if result or holds:
        print()
    for failure in failures:
        print(f"FAIL  {failure}")
    print("check_cells: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
