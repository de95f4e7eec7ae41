#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clocks.py    Clock skew and insertion delay of routed dpin
# -----------------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join("build", "flow", "results", "asap7", "dpin", "base")
REPORTS = os.path.join("build", "reports")

CORNERS = ("slow", "fast")
MODES   = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}

# -----------------------------------------------------------------------------
# Targets (ps)
# -----------------------------------------------------------------------------

SKEW_LIMIT = 80.0

INSERTION_LIMITS = {
    "core_clk": 350.0,
    "axil_clk": 420.0,
    "rx_clk0":  350.0,
    "rx_clk1":  350.0,
    "rx_clk2":  350.0,
    "rx_clk3":  350.0,
}

# Master of each generated clock, as the SDC creates it
GENERATED_MASTERS = {"axil_clk": "core_clk"}

EXPECTED_CLOCKS = {
    "func":  ("core_clk", "axil_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"),
    "shift": ("scan_clk",),
}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# OpenROAD sessions
# -----------------------------------------------------------------------------

def repository_path(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def flow_libraries(corner):
    """Liberty files of one corner, as the flow's own CORNERS setting lists them."""
    variable = f"{corner.upper()}_LIB_FILES"
    value = os.environ.get(variable, "").split()
    if not value:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        command = ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
                   f"FLOW_HOME={flow_home}", "DESIGN_CONFIG=flow/config.mk", f"print-{variable}"]
        # A calling make's flags and command-line variables stay out of the query.
        environment = {key: value for key, value in os.environ.items()
                       if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                                    timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError(f"cannot ask the flow for {variable}: {error}")
        for line in result.stdout.splitlines():
            if line.startswith(f"{variable}:"):
                value = line.split(":", 1)[1].split()
    if not value:
        raise CheckError(f"the flow gives no {variable}")
    missing = [path for path in value if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing Liberty file {missing[0]}")
    return value


def corner_parasitics(spef, corner, estimate):
    """The SPEF of one corner: NAME_CORNER.spef beside NAME.spef wins over NAME.spef."""
    if estimate:
        return None, "placement estimate (not a sign-off figure)"
    stem, extension = os.path.splitext(spef)
    own = f"{stem}_{corner}{extension}"
    if os.path.isfile(own):
        return own, f"{os.path.basename(own)} (SPEF of this corner)"
    if os.path.isfile(spef):
        return spef, f"{os.path.basename(spef)} (one SPEF for every corner)"
    raise CheckError(f"missing SPEF {spef}")


# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift the registers behind the clock gates would have no clock arrival.
# The case analysis on scan_en is taken off again for the clock figures
# only: it selects nothing on the clock network apart from those gates.
SHIFT_CLOCK_GATES = "unset_case_analysis [get_ports scan_en]"


def session_script(libraries, odb, spef, sdc, body, mode="func"):
    lines = [f"read_liberty {{{path}}}" for path in libraries]
    lines.append(f"read_db {{{odb}}}")
    if spef is None:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        lines.append(f"source {{{os.path.join(platform, 'setRC.tcl')}}}")
        lines.append("estimate_parasitics -placement")
    else:
        lines.append(f"read_spef {{{spef}}}")
    lines.append(f"read_sdc {{{sdc}}}")
    if mode == "shift":
        lines.append(SHIFT_CLOCK_GATES)
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("proc picoseconds {value} { format %.3f [expr {[sta::time_ui_sta $value] * 1e12}] }")
    lines.append(body)
    return "\n".join(lines) + "\n"


def run_openroad(script, work, name, threads):
    openroad = os.environ.get("OPENROAD") or shutil.which("openroad")
    if not openroad:
        raise CheckError("openroad is not installed")
    os.makedirs(work, exist_ok=True)
    tcl = os.path.join(work, f"{name}.tcl")
    log = os.path.join(work, f"{name}.log")
    with open(tcl, "w") as handle:
        handle.write(script)
    command = [openroad, "-exit", "-no_init", "-no_splash", "-threads", str(threads), tcl]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0:
        raise CheckError(f"openroad stopped with status {result.returncode}, see {log}")
    return result.stdout


def check_inputs(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")


def common_arguments(parser, default_odb):
    parser.add_argument("--odb", default=os.path.join(RESULTS, default_odb))
    parser.add_argument("--spef", default=None,
                        help="default: the database's name with .spef; NAME_CORNER.spef is used where present")
    parser.add_argument("--estimate", action="store_true",
                        help="placement parasitics instead of a SPEF, for a database before routing")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default=os.path.join(REPORTS, "sessions"))


def resolve(arguments):
    arguments.odb = repository_path(arguments.odb)
    if arguments.spef is None:
        arguments.spef = os.path.splitext(arguments.odb)[0] + ".spef"
    arguments.spef = repository_path(arguments.spef)
    arguments.work = repository_path(arguments.work)
    arguments.threads = max(1, min(arguments.threads, 4))


# -----------------------------------------------------------------------------
# Clock arrivals at every sink
# -----------------------------------------------------------------------------

# Every register clock pin (flops and the lockup latches) and every macro
# input that a clock reaches. Macros are added by hand because all_registers
# lists only one clock pin of a two-clock macro.
SINK_TCL = r"""
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] [list register $pin]
}
foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            dict set sinks [get_full_name $pin] [list macro $pin]
        }
    }
}

foreach clock [all_clocks] {
    set root [get_full_name [lindex [get_property $clock sources] 0]]
    set root_pin [sta::find_pin $root]
    set arrival [expr {$root_pin eq "NULL" ? "-" : [picoseconds [get_property $root_pin arrival_max_rise]]}]
    puts "CLOCK [get_property $clock name] [get_property $clock is_generated] $arrival $root"
}

# The register behind a generated clock's source is the root of that clock's
# tree, not a sink of its master.
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
        puts "GENERATOR [get_property $clock name] [get_full_name $pin]"
    }
}

set count 0
dict for {name item} $sinks {
    lassign $item kind pin
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {[llength $clocks] == 0} {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set tied [expr {$driver ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]}]
        if {$tied && [string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
            puts "SPARE $kind $name"
        } else {
            puts "UNCLOCKED $kind $name"
        }
    } elseif {[llength $clocks] > 1} {
        puts "MULTIPLE $kind $name [join $clocks ,]"
    } else {
        puts "SINK [lindex $clocks 0] $kind [picoseconds [get_property $pin arrival_max_rise]]\
              [picoseconds [get_property $pin arrival_min_rise]] $name"
    }
    incr count
}
puts "END $count"
"""


def parse_sinks(text):
    """Clocks and sinks from one session's output. Every record line must parse."""
    clocks = {}
    sinks = []
    problems = []
    spares = []
    generators = {}
    records = 0
    end = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "CLOCK":
            if len(fields) != 5:
                raise CheckError(f"unparsed line: {line}")
            name, generated, root, root_name = fields[1:]
            master = name
            if generated == "1":
                if name not in GENERATED_MASTERS:
                    raise CheckError(f"generated clock {name} has no known master")
                master = GENERATED_MASTERS[name]
            try:
                root = None if root == "-" else float(root)
            except ValueError:
                raise CheckError(f"unparsed line: {line}")
            clocks[name] = {"master": master, "root": root, "root_name": root_name}
        elif key == "SINK":
            if len(fields) != 6:
                raise CheckError(f"unparsed line: {line}")
            try:
                late, early = float(fields[3]), float(fields[4])
            except ValueError:
                raise CheckError(f"unparsed line: {line}")
            if not (abs(late) < 1e6 and abs(early) < 1e6):
                problems.append(f"{fields[5]} ({fields[2]}) has no clock arrival from {fields[1]}")
                records += 1
                continue
            sinks.append({"clock": fields[1], "kind": fields[2], "late": late, "early": early,
                          "name": fields[5]})
            records += 1
        elif key == "GENERATOR":
            if len(fields) != 3:
                raise CheckError(f"unparsed line: {line}")
            generators[fields[2]] = fields[1]
        elif key == "SPARE":
            # A spare flop's clock pin is tied low on its cluster's tie cell
            if len(fields) != 3:
                raise CheckError(f"unparsed line: {line}")
            spares.append(fields[2])
            records += 1
        elif key in ("UNCLOCKED", "MULTIPLE"):
            if len(fields) < 3:
                raise CheckError(f"unparsed line: {line}")
            problems.append(f"{fields[2]} ({fields[1]}) {'has no clock' if key == 'UNCLOCKED' else 'has clocks ' + fields[3]}")
            records += 1
        elif key == "END":
            if len(fields) != 2 or not fields[1].isdigit():
                raise CheckError(f"unparsed line: {line}")
            end = int(fields[1])
    if end is None:
        raise CheckError("the session's output ends early (no END line)")
    if end != records:
        raise CheckError(f"the session reported {end} sinks, {records} parsed")
    if not sinks:
        raise CheckError("no clock sink found")
    return clocks, sinks, problems, generators


def remove_generators(sinks, generators):
    """Sinks without the generated clocks' divider registers, and the notes on those."""
    kept = []
    notes = []
    for sink in sinks:
        if sink["name"] in generators:
            notes.append(f"{sink['name']} on {sink['clock']} at {sink['late']:.1f} ps is the root of "
                         f"{generators[sink['name']]}, outside the skew of {sink['clock']}")
        else:
            kept.append(sink)
    return kept, notes


def judge_clocks(mode, corner, clocks, sinks, problems):
    """One row per clock domain and a list of failures."""
    rows = []
    failures = [f"{mode}/{corner}: {problem}" for problem in problems]
    by_clock = {}
    for sink in sinks:
        by_clock.setdefault(sink["clock"], []).append(sink)
    for name in EXPECTED_CLOCKS.get(mode, ()):
        if name not in by_clock:
            failures.append(f"{mode}/{corner}: clock {name} reaches no sink")
    for name in sorted(by_clock):
        members = by_clock[name]
        clock = clocks.get(name)
        if clock is None:
            failures.append(f"{mode}/{corner}: sinks on {name}, which the session did not list")
            continue
        master = clocks.get(clock["master"], clock)
        if master["root"] is None:
            failures.append(f"{mode}/{corner}: no arrival at the source of {clock['master']}")
            continue
        earliest = min(members, key=lambda sink: sink["late"])
        latest   = max(members, key=lambda sink: sink["late"])
        skew      = latest["late"] - earliest["late"]
        insertion = latest["late"] - master["root"]
        limit     = INSERTION_LIMITS.get(name)
        passed    = skew <= SKEW_LIMIT and (limit is None or insertion <= limit)
        rows.append({
            "mode": mode, "corner": corner, "clock": name,
            "sinks": len(members), "macros": sum(1 for sink in members if sink["kind"] == "macro"),
            "min": earliest["late"] - master["root"], "max": insertion,
            "skew": skew, "early_skew": max(s["early"] for s in members) - min(s["early"] for s in members),
            "insertion": insertion, "limit": limit, "passed": passed,
            "root": clock["root"] - master["root"] if clock["root"] is not None else None,
            "earliest": earliest["name"], "latest": latest["name"],
        })
        if skew > SKEW_LIMIT:
            failures.append(f"{mode}/{corner}: {name} skew {skew:.1f} ps over {SKEW_LIMIT:.0f} ps "
                            f"(earliest {earliest['name']}, latest {latest['name']})")
        if limit is not None and insertion > limit:
            failures.append(f"{mode}/{corner}: {name} insertion {insertion:.1f} ps over {limit:.0f} ps "
                            f"(latest {latest['name']})")
    return rows, failures


def print_table(rows):
    print(f"{'mode':<6} {'corner':<6} {'clock':<9} {'sinks':>6} {'macros':>6} {'root_ps':>8} {'min_ps':>8} "
          f"{'max_ps':>8} {'skew_ps':>8} {'early_skew':>10} {'insert_ps':>9} {'limit':>6}  result")
    for row in rows:
        limit = f"{row['limit']:.0f}" if row["limit"] is not None else "-"
        root = f"{row['root']:.1f}" if row["root"] is not None else "-"
        print(f"{row['mode']:<6} {row['corner']:<6} {row['clock']:<9} {row['sinks']:>6} {row['macros']:>6} "
              f"{root:>8} {row['min']:>8.1f} {row['max']:>8.1f} {row['skew']:>8.1f} {row['early_skew']:>10.1f} "
              f"{row['insertion']:>9.1f} {limit:>6}  {'PASS' if row['passed'] else 'FAIL'}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay of the dpin layout")
    common_arguments(parser, "6_final.odb")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    arguments = parser.parse_args(argv)
    resolve(arguments)

    rows = []
    failures = []
    notes = []
    try:
        check_inputs(arguments.odb, *[repository_path(MODES[mode]) for mode in arguments.modes])
        print(f"database    {os.path.relpath(arguments.odb, ROOT)}")
        for corner in arguments.corners:
            libraries = flow_libraries(corner)
            spef, source = corner_parasitics(arguments.spef, corner, arguments.estimate)
            print(f"parasitics  {corner}: {source}")
            # Shift mode has no generated clock, so the divider registers
            # come from the functional session of the same corner.
            generators = None
            for mode in sorted(arguments.modes, key=lambda name: name != "func"):
                script = session_script(libraries, arguments.odb, spef, repository_path(MODES[mode]), SINK_TCL, mode)
                output = run_openroad(script, arguments.work, f"clocks_{mode}_{corner}", arguments.threads)
                clocks, sinks, problems, found = parse_sinks(output)
                if mode == "func":
                    generators = found
                elif generators is None:
                    raise CheckError("shift mode needs the functional session for its divider registers")
                sinks, mode_notes = remove_generators(sinks, generators)
                notes += [f"{mode}/{corner}: {note}" for note in mode_notes]
                mode_rows, mode_failures = judge_clocks(mode, corner, clocks, sinks, problems)
                rows += mode_rows
                failures += mode_failures
    except CheckError as error:
        failures.append(f"cannot run: {error}")

    print("Skew is the spread of the late clock arrival over a domain's register and macro clock")
    print("pins. Insertion runs from the clock's port (core_clk for axil_clk) to the latest pin,")
    print("and root is the arrival at the clock's own source pin.")
    print()
    if rows:
        print_table(rows)
        print()
    for note in notes:
        print(f"NOTE  {note}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("check_clocks: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
