#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clock_slew.py    Clock tree slew against the SDC clock-path limit
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from check_clocks import (ROOT, MODES, CheckError, check_inputs, common_arguments, corner_parasitics,
                          flow_libraries, repository_path, resolve, run_openroad, session_script)

# -----------------------------------------------------------------------------
# Clock-path limits in the SDC
# -----------------------------------------------------------------------------

def sdc_commands(text):
    """Commands of an SDC file, with continuations joined and comments removed."""
    joined = re.sub(r"\\\n", " ", text)
    commands = []
    for line in joined.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands += [part.strip() for part in line.split(";") if part.strip() and not part.strip().startswith("#")]
    return commands


def clock_path_limits(path):
    """(value, objects) of every set_max_transition -clock_path in one SDC file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    limits = []
    for command in sdc_commands(text):
        if not command.startswith("set_max_transition"):
            continue
        words = command.split()
        if "-clock_path" not in words:
            continue
        rest = command[len("set_max_transition"):].strip()
        rest = re.sub(r"-(clock_path|data_path|rise|fall)\b", "", rest).strip()
        match = re.match(r"^([0-9.eE+-]+)\s+(.+)$", rest)
        if not match:
            raise CheckError(f"unparsed set_max_transition in {path}: {command}")
        limits.append((float(match.group(1)), match.group(2).strip()))

    # A plain search backs the parser up, so a limit written in a form that
    # the parser missed stops the check instead of passing it.
    mentioned = [line for line in text.splitlines()
                 if "-clock_path" in line and not line.strip().startswith("#")]
    if mentioned and not limits:
        raise CheckError(f"{path} mentions -clock_path in a form that was not parsed: {mentioned[0].strip()}")
    return limits


# -----------------------------------------------------------------------------
# Libraries by corner
# -----------------------------------------------------------------------------

CORNERS = ("slow", "typical", "fast")


def corner_libraries(corner):
    """The flow's slow and fast lists, and the typical one derived from the slow list."""
    if corner != "typical":
        return flow_libraries(corner)
    libraries = [re.sub(r"_SS_", "_TT_", path) for path in flow_libraries("slow")]
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing typical Liberty file {missing[0]}")
    return libraries


# -----------------------------------------------------------------------------
# Slew at every clock network pin
# -----------------------------------------------------------------------------

SLEW_TCL = r"""
set count 0
foreach {limit objects} $::clock_limits {
    set names {}
    foreach object [subst $objects] {
        if {[catch {get_property $object name} name]} { set name $object }
        lappend names $name
    }
    puts "LIMIT [picoseconds $limit] [join $names ,]"
}
foreach pin [get_pins */*] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts "PIN [join [lmap clock $clocks {get_property $clock name}] ,] [picoseconds $slew]\
          [get_property [get_cells -of_objects $pin] ref_name] [get_full_name $pin]"
    incr count
}
foreach port [get_ports *] {
    set pin [sta::find_pin [get_full_name $port]]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts "PIN [join [lmap clock $clocks {get_property $clock name}] ,] [picoseconds $slew] port [get_full_name $port]"
    incr count
}
puts "END $count"
"""


def parse_slews(text):
    limits = {}
    pins = []
    end = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "LIMIT":
                value = float(fields[1])
                if len(fields) < 3:
                    raise CheckError(f"a -clock_path limit names no clock: {line}")
                for clock in fields[2].split(","):
                    limits[clock] = min(value, limits.get(clock, value))
            elif fields[0] == "PIN":
                if len(fields) != 5:
                    raise ValueError
                pins.append({"clocks": fields[1].split(","), "slew": float(fields[2]), "cell": fields[3],
                             "name": fields[4]})
            elif fields[0] == "END":
                end = int(fields[1])
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line: {line}")
    if end is None:
        raise CheckError("the session's output ends early (no END line)")
    if end != len(pins):
        raise CheckError(f"the session reported {end} pins, {len(pins)} parsed")
    if not pins:
        raise CheckError("no clock network pin found")
    return limits, pins


def judge_slews(mode, corner, limits, pins):
    rows = {}
    failures = []
    unlimited = set()
    for pin in pins:
        for clock in pin["clocks"]:
            if clock not in limits:
                unlimited.add(clock)
                continue
            row = rows.setdefault(clock, {"pins": 0, "worst": None, "over": 0})
            row["pins"] += 1
            if row["worst"] is None or pin["slew"] > row["worst"]["slew"]:
                row["worst"] = pin
            if pin["slew"] > limits[clock]:
                row["over"] += 1
                failures.append(f"{mode}/{corner}: {pin['name']} ({pin['cell']}) on {clock} "
                                f"slew {pin['slew']:.1f} ps over {limits[clock]:.0f} ps")
    for clock in limits:
        if clock not in rows:
            failures.append(f"{mode}/{corner}: the limit on {clock} covers no pin")
    for clock in sorted(unlimited):
        failures.append(f"{mode}/{corner}: {clock} reaches clock pins but has no -clock_path limit")
    table = [{"mode": mode, "corner": corner, "clock": clock, "limit": limits[clock], **row}
             for clock, row in sorted(rows.items())]
    return table, failures


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Clock tree slew of the dpin layout")
    common_arguments(parser, "6_final.odb")
    parser.set_defaults(corners=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--sdc", nargs="+", default=None, metavar="MODE=FILE",
                        help="constraints by mode, default the project's")
    arguments = parser.parse_args(argv)
    resolve(arguments)
    sdc = dict(MODES)
    for item in arguments.sdc or []:
        mode, _, path = item.partition("=")
        sdc[mode] = path

    table = []
    failures = []
    try:
        limits_by_mode = {}
        for mode in arguments.modes:
            path = repository_path(sdc[mode])
            check_inputs(path)
            limits_by_mode[mode] = clock_path_limits(path)
            print(f"{mode:<6} {os.path.relpath(path, ROOT)}: {len(limits_by_mode[mode])} set_max_transition -clock_path")

        for mode, limits in limits_by_mode.items():
            if not limits:
                failures.append(f"{mode}: {os.path.relpath(repository_path(sdc[mode]), ROOT)} sets no "
                                f"set_max_transition -clock_path, so its clock trees cannot be judged")
        if failures:
            raise CheckError("a mode has no clock-path slew limit")

        check_inputs(arguments.odb)
        print(f"database    {os.path.relpath(arguments.odb, ROOT)}")
        for corner in arguments.corners:
            libraries = corner_libraries(corner)
            spef, source = corner_parasitics(arguments.spef, corner, arguments.estimate)
            print(f"parasitics  {corner}: {source}")
            for mode in arguments.modes:
                pairs = " ".join(f"{value} {{{objects}}}" for value, objects in limits_by_mode[mode])
                body = f"set ::clock_limits {{{pairs}}}\n" + SLEW_TCL
                script = session_script(libraries, arguments.odb, spef, repository_path(sdc[mode]), body, mode)
                output = run_openroad(script, arguments.work, f"clock_slew_{mode}_{corner}", arguments.threads)
                rows, mode_failures = judge_slews(mode, corner, *parse_slews(output))
                table += rows
                failures += mode_failures
    except CheckError as error:
        failures.append(f"cannot run: {error}")

    if table:
        print()
        print(f"{'mode':<6} {'corner':<6} {'clock':<9} {'pins':>6} {'limit':>6} {'worst_ps':>8} {'over':>5}  worst pin")
        for row in table:
            print(f"{row['mode']:<6} {row['corner']:<6} {row['clock']:<9} {row['pins']:>6} {row['limit']:>6.0f} "
                  f"{row['worst']['slew']:>8.1f} {row['over']:>5}  {row['worst']['name']}")
        print()
    for failure in failures[:50]:
        print(f"FAIL  {failure}")
    if len(failures) > 50:
        print(f"FAIL  ... and {len(failures) - 50} more")
    print("check_clock_slew: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
