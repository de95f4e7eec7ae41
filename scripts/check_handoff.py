#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_handoff.py    Read-back of every dpin hand-off view
# -----------------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

from check_clocks import ROOT, CORNERS, EXPECTED_CLOCKS, CheckError, flow_libraries, repository_path
import check_gray

sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "scripts", "handoff"))
import floorplan
import plain_sdc

HANDOFF = os.path.join("build", "handoff")
DESIGN  = "design.json"
TOP     = "dpin"

VIEWS = [
    ("gds",       "dpin.gds"),
    ("lef",       "dpin.lef"),
    ("netlist",   "dpin.v"),
    ("scan",      "dpin_scan_chains.json"),
    ("sdc_func_ss",  "dpin_func_ss.sdc"),
    ("sdc_func_ff",  "dpin_func_ff.sdc"),
    ("sdc_shift_ss", "dpin_shift_ss.sdc"),
    ("sdc_shift_ff", "dpin_shift_ff.sdc"),
    ("spef_slow", "dpin_slow.spef"),
    ("spef_fast", "dpin_fast.spef"),
    ("lib_func_ss",  "dpin_func_ss.lib"),
    ("lib_func_ff",  "dpin_func_ff.lib"),
    ("lib_shift_ss", "dpin_shift_ss.lib"),
    ("lib_shift_ff", "dpin_shift_ff.lib"),
    ("gray",      "dpin_gray_buses.txt"),
    ("readme",    "README.txt"),
]

# One timer session for each mode and corner, with that corner's libraries
# and SPEF only
SESSIONS     = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
CORNER_NAMES = {"ss": "slow", "ff": "fast"}
TOLERANCE_PS = 2.0

# Clock ports of each mode's models
MODEL_CLOCKS = {"func": ("core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"), "shift": ("core_clk",)}

# Signal ports with no arc in a mode's models, each with its reason
HELD = {
    "func": [
        ("test_mode",   "held at 0 by case analysis"),
        ("scan_en",     "held at 0 by case analysis"),
        ("scan_out[*]", "forced low through the AND gate with scan_en in front of each port"),
    ],
    "shift": [
        ("test_mode",   "held at 1 by case analysis"),
        ("scan_en",     "held at 1 by case analysis"),
        ("rx_clk?",     "deselected at the lane clock mux, where test_mode puts scan_clk on the lane tree"),
    ],
}
CONSTANT = [
    ("axil_bresp[*]",  "tied low in the netlist, since every write response is OKAY"),
    ("axil_rresp[*]",  "tied low in the netlist, since every read response is OKAY"),
    ("ts_bytes[0]",    "tied low in the netlist, since ts_bytes counts whole four-byte slot words"),
    ("ts_bytes[1]",    "tied low in the netlist, since ts_bytes counts whole four-byte slot words"),
    ("axil_araddr[0]", "not connected, since the registers are decoded from word addresses"),
    ("axil_araddr[1]", "not connected, since the registers are decoded from word addresses"),
    ("axil_awaddr[0]", "not connected, since the registers are decoded from word addresses"),
    ("axil_awaddr[1]", "not connected, since the registers are decoded from word addresses"),
]

SUPPLIES       = ("VDD", "VSS")
SUPPLY_LAYER   = "M9"
MESH_LAYER     = "M8"
SIGNAL_LAYERS  = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS    = 8

# The kit's SRAM macros are abstracts with no layout, as the flow's
# GDS_ALLOW_EMPTY allows.
EMPTY_ALLOWED = re.compile(r"^fake")


def human_size(size):
    for unit, scale in (("GB", 1e9), ("MB", 1e6), ("kB", 1e3)):
        if size >= scale:
            return f"{size / scale:.2f} {unit}"
    return f"{size} B"


def run_tool(command, work, name, timeout=1800):
    """Runs a tool in the work folder and returns its output, kept in NAME.log."""
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not installed")
    os.makedirs(work, exist_ok=True)
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s")
    output = result.stdout + result.stderr
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(output)
    return result.returncode, output


# -----------------------------------------------------------------------------
# Ports of the RTL top
# -----------------------------------------------------------------------------

PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


def top_source():
    with open(repository_path(DESIGN)) as handle:
        design = json.load(handle)
    for path in design["files"]:
        with open(repository_path(path)) as handle:
            if re.search(rf"^\s*module\s+{design['top']}\b", handle.read(), re.M):
                return repository_path(path)
    raise CheckError(f"no file of {DESIGN} holds module {design['top']}")


def rtl_ports(path):
    """Port bits of the top module as {bit: direction} and its buses as {name: (direction, msb, lsb)}."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+{TOP}\b.*?\((.*?)\);", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} holds no module {TOP}")
    bits = {}
    buses = {}
    for line in match.group(1).splitlines():
        found = PORT_LINE.match(line.split("//")[0])
        if not found:
            continue
        direction, msb, lsb, name = found.groups()
        if msb is None:
            bits[name] = direction
            continue
        buses[name] = (direction, int(msb), int(lsb))
        for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            bits[f"{name}[{index}]"] = direction
    if not bits:
        raise CheckError(f"no ports parsed in {path}")
    return bits, buses


def compare_names(found, expected, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    problems = []
    if missing:
        problems.append(f"{len(missing)} {what} missing ({', '.join(missing[:4])})")
    if extra:
        problems.append(f"{len(extra)} {what} not in the RTL ({', '.join(extra[:4])})")
    if problems:
        raise CheckError("; ".join(problems))


# -----------------------------------------------------------------------------
# GDS and LEF in KLayout
# -----------------------------------------------------------------------------

def klayout_read(path):
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the KLayout Python module (klayout.db) is not installed")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"KLayout cannot read it: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise CheckError(f"top cells {tops}, expected [{TOP}]")
    return db, layout, layout.cell(TOP)


def read_gds(path, ports):
    db, layout, top = klayout_read(path)
    box = top.dbbox()
    if box.empty():
        raise CheckError("the top cell holds no shape")
    empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty()]
    unexpected = [name for name in empty if not EMPTY_ALLOWED.match(name)]
    if unexpected:
        raise CheckError(f"{len(unexpected)} cells have no layout ({', '.join(unexpected[:4])})")
    labels = set()
    for layer in layout.layer_indexes():
        labels.update(shape.text_string for shape in top.shapes(layer).each(db.Shapes.STexts))
    compare_names(labels - set(SUPPLIES), ports, "port labels")
    missing = [name for name in SUPPLIES if name not in labels]
    if missing:
        raise CheckError(f"no label for {', '.join(missing)}")
    detail = (f"top {TOP} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
              f"{len(list(layout.layer_indexes()))} layers, {len(labels)} port labels")
    if empty:
        detail += f", no layout in {len(empty)} fake SRAM abstracts"
    return detail, (box.width(), box.height())


def keepout_box(width, height):
    """The south-west keep-out as the floorplan derives it from the outline (um)."""
    return (0.0, 0.0,
            floorplan.snap_up(floorplan.KEEPOUT_WIDTH * width, floorplan.SITE_WIDTH),
            floorplan.snap_up(floorplan.KEEPOUT_HEIGHT * height, floorplan.ROW_HEIGHT))


def read_lef(path, ports):
    db, layout, top = klayout_read(path)
    shapes = {}
    labels = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        name, _, purpose = info.name.partition(".")
        if purpose == "LABEL":
            for shape in top.shapes(layer).each(db.Shapes.STexts):
                labels.setdefault(shape.text_string, set()).add(name)
        elif purpose in ("PIN", "OBS") or name == "OUTLINE":
            shapes[(name, purpose)] = db.Region(top.shapes(layer))
    outline = shapes.get(("OUTLINE", ""))
    if outline is None or outline.is_empty():
        raise CheckError("no outline (SIZE)")
    bbox = outline.bbox()
    width, height = bbox.width() * layout.dbu, bbox.height() * layout.dbu

    compare_names(set(labels) - set(SUPPLIES), ports, "pins")
    for supply in SUPPLIES:
        if labels.get(supply) != {SUPPLY_LAYER}:
            raise CheckError(f"{supply} is on {sorted(labels.get(supply, [])) or 'no layer'}, expected {SUPPLY_LAYER}")
    if shapes.get((SUPPLY_LAYER, "PIN"), db.Region()).is_empty():
        raise CheckError(f"no pin shape on {SUPPLY_LAYER}")

    # The router places and wires its monitor and sensor in the keep-out, on
    # the signal layers, under the block's M8 and M9 mesh.
    keepout = keepout_box(width, height)
    keepout_size = f"{keepout[2]:.3f} x {keepout[3]:.3f} um"
    keepout_region = db.Region(db.DBox(*keepout).to_itype(layout.dbu))
    rest = outline - keepout_region
    for layer in SIGNAL_LAYERS:
        blocked = shapes.get((layer, "OBS"), db.Region())
        if not (blocked & keepout_region).is_empty():
            raise CheckError(f"the keep-out {keepout_size} is blocked on {layer}")
        if not (rest - blocked).is_empty():
            raise CheckError(f"the outline outside the keep-out is open on {layer}")
    if not (outline - shapes.get((MESH_LAYER, "OBS"), db.Region())).is_empty():
        raise CheckError(f"the outline is open on {MESH_LAYER}")
    if not shapes.get((SUPPLY_LAYER, "OBS"), db.Region()).is_empty():
        raise CheckError(f"OBS on {SUPPLY_LAYER}, which holds only the VDD and VSS pins")

    by_layer = {}
    for name, layers in labels.items():
        if name not in SUPPLIES:
            for layer in layers:
                by_layer[layer] = by_layer.get(layer, 0) + 1
    blocked = [name for (name, purpose) in shapes if purpose == "OBS" and re.fullmatch(r"M\d", name)]
    pins = ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items()))
    return (f"outline {width:.3f} x {height:.3f} um, {len(labels) - len(SUPPLIES)} pins ({pins}), "
            f"VDD and VSS on {SUPPLY_LAYER}, OBS on {', '.join(sorted(blocked))}, "
            f"keep-out {keepout_size} open on M1 to M7"), (width, height)


# -----------------------------------------------------------------------------
# Netlist in Yosys
# -----------------------------------------------------------------------------

def read_netlist(path, bits, buses, libraries, work):
    reads = "; ".join(f"read_liberty -lib {library}" for library in libraries)
    script = (f"{reads}; read_verilog {os.path.abspath(path)}; hierarchy -check -top {TOP}; "
              f"tee -q -o ports.txt portlist {TOP}; tee -q -o stat.txt stat -top {TOP}")
    for name in ("ports.txt", "stat.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    status, output = run_tool(["yosys", "-q", "-p", script], work, "netlist")
    if status != 0:
        errors = [line for line in output.splitlines() if "ERROR" in line]
        raise CheckError(f"Yosys cannot read it: {errors[0] if errors else 'status ' + str(status)}")

    found = {}
    with open(os.path.join(work, "ports.txt")) as handle:
        for line in handle:
            match = re.match(r"^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)$", line.strip())
            if match:
                direction, msb, lsb, name = match.groups()
                found[name] = (direction, int(msb), int(lsb))
    expected = {name: (direction, 0, 0) for name, direction in bits.items() if "[" not in name}
    expected.update(buses)
    compare_names(found, expected, "ports")
    wrong = [name for name in expected if found[name] != expected[name]]
    if wrong:
        raise CheckError(f"{len(wrong)} ports differ in direction or width ({', '.join(wrong[:4])})")

    cells = None
    flops = 0
    with open(os.path.join(work, "stat.txt")) as handle:
        for line in handle:
            match = re.match(r"^\s+(\d+)\s+(?:[\d.eE+-]+\s+)?(\S+)$", line)
            if match and match.group(2) == "cells" and cells is None:
                cells = int(match.group(1))
            elif match and match.group(2).startswith("SDF"):
                flops += int(match.group(1))
    if not cells:
        raise CheckError("Yosys counts no cell in it")
    return f"top {TOP} with {len(found)} ports ({len(bits)} bits), {cells:,} cells, {flops:,} scan flops"


# -----------------------------------------------------------------------------
# Timing models in OpenSTA
# -----------------------------------------------------------------------------

MODEL_TCL = r"""
foreach {corner path} $::models {
    puts "MODEL $corner"
    set before [lmap library [get_libs -quiet *] {get_name $library}]
    if {[catch {read_liberty $path} message]} {
        puts "ERROR [lindex [split $message \n] 0]"
        continue
    }
    set added [lmap library [get_libs -quiet *] {expr {[get_name $library] in $before ? [continue] : [get_name $library]}}]
    set cell [get_lib_cells -quiet [lindex $added 0]/dpin]
    if {[llength $added] != 1 || ![llength $cell]} {
        puts "ERROR no cell dpin in library $added"
        continue
    }
    foreach pin [get_lib_pins -of_objects $cell] {
        puts "PIN [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
    }
    # Clock tree path arcs have no from pin.
    foreach arc [concat {*}[get_timing_edges -of_objects $cell]] {
        set ends [lmap port [list [$arc from] [$arc to]] {expr {$port eq "NULL" ? "-" : [$port name]}}]
        puts "ARC [join $ends] [string map {" " _} [$arc role]]"
    }
}
puts END
"""


def liberty_value(path, key):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(rf"^\s*{key}\s*:\s*([-\d.eE+]+)\s*;", line)
            if match:
                return float(match.group(1))
    raise CheckError(f"no {key} in {os.path.basename(path)}")


def parse_models(text):
    models = {}
    current = None
    end = False
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MODEL" and len(fields) == 2:
            current = models.setdefault(fields[1], {"pins": {}, "clocks": set(), "arcs": [], "error": None,
                                                    "warnings": []})
        elif fields[0] == "ERROR" and current is not None:
            current["error"] = line[6:]
        elif fields[0].startswith("Warning") and current is not None:
            current["warnings"].append(line.strip())
        elif fields[0] == "PIN" and current is not None and len(fields) == 4:
            current["pins"][fields[1]] = fields[2]
            if fields[3] == "1":
                current["clocks"].add(fields[1])
        elif fields[0] == "ARC" and current is not None and len(fields) == 4:
            current["arcs"].append((fields[1], fields[2], fields[3]))
        elif fields[0] == "END":
            end = True
    if not end:
        raise CheckError("the timer's output ends early (no END line)")
    return models


def judge_model(mode, corner, model, path, bits, buses):
    if model is None:
        raise CheckError("the timer did not read it")
    if model["error"]:
        raise CheckError(f"OpenSTA cannot read it: {model['error']}")
    if model["warnings"]:
        more = f" and {len(model['warnings']) - 1} more" if len(model["warnings"]) > 1 else ""
        raise CheckError(f"OpenSTA: {model['warnings'][0]}{more}")
    pins = {name: direction for name, direction in model["pins"].items() if name not in buses}
    compare_names(pins, bits, "pins")
    wrong = [name for name, direction in bits.items() if pins[name] != direction]
    if wrong:
        raise CheckError(f"{len(wrong)} pins differ in direction ({', '.join(wrong[:4])})")

    clock_ports = [name for name in MODEL_CLOCKS[mode] if name in bits]
    for name in clock_ports:
        if name not in model["clocks"]:
            raise CheckError(f"{name} is not a clock pin")
        if not any(source == name for source, _, _ in model["arcs"]):
            raise CheckError(f"no arc is related to {name}")
    roles = {}
    for _, _, role in model["arcs"]:
        roles[role] = roles.get(role, 0) + 1
    for role in ("setup", "hold", "Reg_Clk_to_Q"):
        if role not in roles:
            raise CheckError(f"no {role.replace('_', ' ')} arc")

    # A model written with several corners loaded takes the first library's
    # operating point, so its voltage gives the trap away.
    voltage = liberty_value(path, "nom_voltage")
    kit = liberty_value(flow_libraries(CORNER_NAMES[corner])[0], "nom_voltage")
    if abs(voltage - kit) > 1e-6:
        raise CheckError(f"nom_voltage {voltage:g} V, the {CORNER_NAMES[corner]} libraries have {kit:g} V")

    timed = {name for arc in model["arcs"] for name in arc[:2]}
    untimed = sorted(name for name in bits if name not in timed)
    return (f"cell {TOP}, {len(pins)} pins, {len(model['arcs'])} arcs ({roles.get('setup', 0)} setup, "
            f"{roles.get('hold', 0)} hold, {roles.get('Reg_Clk_to_Q', 0)} clock to output), {voltage:g} V, "
            f"{len(untimed)} pins without arcs")


# -----------------------------------------------------------------------------
# Netlist, parasitics, constraints and scan chains in OpenSTA
# -----------------------------------------------------------------------------

TIMING_TCL = r"""
suppress_msg 1212
foreach library $::libraries { read_liberty $library }

puts "STEP netlist"
if {[catch {read_verilog $::netlist; link_design dpin} message]} {
    puts "ERROR [lindex [split $message \n] 0]"
    puts END
    exit
}

if {$::spef ne ""} {
    puts "STEP spef"
    if {[catch {read_spef $::spef} message]} {
        puts "ERROR [lindex [split $message \n] 0]"
    } else {
        report_parasitic_annotation
    }
}

if {$::sdc ne ""} {
    puts "STEP sdc"
    if {[catch {read_sdc $::sdc} message]} {
        puts "ERROR [lindex [split $message \n] 0]"
    } else {
        # The checks that sign-off adds to the timer's defaults
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
        foreach clock [all_clocks] {
            puts "CLOCK [get_name $clock] [lmap source [get_property $clock sources] {get_full_name $source}]"
        }
        foreach side {max min} {
            puts "SLACK $side [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]"
        }
    }
}

# Scan elements that a driver reaches past buffers, inverters and the AND
# gate in front of each scan_out port
proc scan_reach {driver} {
    set found {}
    set pending [list [list $driver 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item pin inverted
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} && [$pin term] ne "NULL"} {
            # A top-level port pin reaches its net through its term.
            set net [[$pin term] net]
        }
        if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                lappend found [list port [get_full_name $port] $inverted]
            }
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            set input [get_property $load lib_pin_name]
            set library_cell [get_lib_cells -of_objects $cell]
            if {[string match SDF* $master] && $input eq "SI"} {
                lappend found [list flop [get_full_name $cell] $inverted]
            } elseif {[string match DLL* $master] && $input eq "D"} {
                lappend found [list lockup [get_full_name $cell] $inverted]
            } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]
                      || ([string match AND2* $master] && $input eq "A")} {
                set flip [expr {$inverted ^ [get_property $library_cell is_inverter]}]
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend pending [list $output $flip]
                }
            }
        }
    }
    return $found
}

if {$::chains} {
    puts "STEP scan"
    for {set chain 0} {$chain < $::chains} {incr chain} {
        set driver [sta::find_pin "scan_in\[$chain\]"]
        if {$driver eq "NULL"} {
            puts "BROKEN $chain no port scan_in\[$chain\]"
            continue
        }
        set visited {}
        while {1} {
            set found [scan_reach $driver]
            set next [lsearch -all -inline -regexp $found {^(flop|lockup) }]
            set end [lsearch -all -inline -exact -index 1 $found "scan_out\[$chain\]"]
            if {[llength $next] > 1} {
                puts "BROKEN $chain branches to [lmap item $next {lindex $item 1}]"
                break
            }
            if {![llength $next]} {
                if {[llength $end]} {
                    puts "END_CHAIN $chain [lindex $end 0 2]"
                } else {
                    puts "BROKEN $chain stops before scan_out\[$chain\]"
                }
                break
            }
            lassign [lindex $next 0] kind name inverted
            if {[dict exists $visited $name]} {
                puts "BROKEN $chain loops at $name"
                break
            }
            dict set visited $name 1
            set driver [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"]
            puts "LINK $chain $kind $inverted $name [get_property [lindex $driver 0] lib_pin_name]"
        }
    }
}
puts END
"""


def parse_timing(text):
    """Warnings, errors and records of one timer session, by step."""
    steps = {}
    step = None
    end = False
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "STEP" and len(fields) == 2:
            step = steps.setdefault(fields[1], {"errors": [], "warnings": [], "clocks": {}, "slack": {},
                                                "unannotated": None, "links": {}, "ends": {}, "broken": []})
        elif fields[0] == "END":
            end = True
        elif step is None:
            continue
        elif fields[0] == "ERROR":
            step["errors"].append(line[6:].strip())
        elif fields[0].startswith("Error"):
            step["errors"].append(line.strip())
        elif fields[0].startswith("Warning"):
            step["warnings"].append(line.strip())
        elif fields[0] == "CLOCK" and len(fields) >= 2:
            step["clocks"][fields[1]] = fields[2:]
        elif fields[0] == "SLACK" and len(fields) == 3:
            step["slack"][fields[1]] = fields[2]
        elif re.match(r"^Found \d+ unannotated drivers\.$", line.strip()):
            step["unannotated"] = int(fields[1])
        elif fields[0] == "LINK" and len(fields) == 6:
            step["links"].setdefault(int(fields[1]), []).append((fields[2], fields[3] == "1", fields[4], fields[5]))
        elif fields[0] == "END_CHAIN" and len(fields) == 3:
            step["ends"][int(fields[1])] = fields[2] == "1"
        elif fields[0] == "BROKEN":
            step["broken"].append(" ".join(fields[1:]))
    if not end:
        raise CheckError("the timer's output ends early (no END line)")
    return steps


def step_problems(steps, name):
    step = steps.get(name)
    if step is None:
        raise CheckError("the timer did not reach it")
    problems = step["errors"] + step["warnings"]
    if problems:
        more = f" and {len(problems) - 1} more" if len(problems) > 1 else ""
        raise CheckError(f"OpenSTA: {problems[0]}{more}")
    return step


def spef_header(path):
    """The net count of a SPEF whose header names the design."""
    design = None
    nets = 0
    with open(path, errors="replace") as handle:
        first = handle.readline()
        if not first.startswith("*SPEF"):
            raise CheckError("no *SPEF header line")
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
            elif design is None and line.startswith("*DESIGN"):
                design = line.split(None, 1)[1].strip().strip('"')
    if design != TOP:
        raise CheckError(f"*DESIGN is {design}, expected {TOP}")
    if nets == 0:
        raise CheckError("no *D_NET section")
    return nets


def judge_spef(steps, path):
    nets = spef_header(path)
    step = step_problems(steps, "spef")
    if step["unannotated"] is None:
        raise CheckError("the timer gave no annotation count")
    return f"{nets:,} nets, {step['unannotated']} drivers without parasitics"


def judge_plain(path):
    """Problems that keep an SDC from being read without the sign-off tool's files."""
    with open(path) as handle:
        text = handle.read()
    problems = plain_sdc.plain_problems(text)
    if problems:
        more = f" and {len(problems) - 1} more" if len(problems) > 1 else ""
        raise CheckError(f"not plain SDC: {problems[0]}{more}")


def judge_sdc(steps, mode, path):
    judge_plain(path)
    step = step_problems(steps, "sdc")
    missing = [name for name in EXPECTED_CLOCKS[mode] if name not in step["clocks"]]
    if missing:
        raise CheckError(f"no clock {', '.join(missing)}")
    if set(step["slack"]) != {"max", "min"}:
        raise CheckError("the timer gave no worst slack")
    slack = ", ".join(f"worst {side} slack {value} ps" for side, value in sorted(step["slack"].items()))
    return f"clocks {' '.join(step['clocks'])}, {slack}", {side: float(value) for side, value in step["slack"].items()}


def description_cells(path):
    """The chains of the hand-off description, checked as sim_scan.sh reads them."""
    try:
        with open(path) as handle:
            chains = json.load(handle)["chains"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"not a chain description: {error}")
    if len(chains) != SCAN_CHAINS:
        raise CheckError(f"{len(chains)} chains, expected {SCAN_CHAINS}")
    for index, chain in enumerate(chains):
        try:
            cells = chain["cells"]
            flops = sum(1 for cell in cells if cell["kind"] == "flop")
            latches = [cell["name"] for cell in cells if cell["kind"] == "lockup"]
            for cell in cells:
                if not isinstance(cell["inverting"], bool):
                    raise CheckError(f"chain {index}: {cell['name']} has no true or false inverting")
            if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
                raise CheckError(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
            if not flops or chain["flops"] != flops or chain["length"] != flops:
                raise CheckError(f"chain {index} lists {flops} flops, gives {chain['flops']} and length {chain['length']}")
            if chain["lockup_latches"] != latches:
                raise CheckError(f"chain {index} lists lockup latches {chain['lockup_latches']}, its cells hold {latches}")
        except (KeyError, TypeError) as error:
            raise CheckError(f"chain {index} lacks {error}")
    return chains


def judge_scan(steps, path):
    chains = description_cells(path)
    step = step_problems(steps, "scan")
    if step["broken"]:
        raise CheckError(f"chain {step['broken'][0]} in the netlist")
    for index, chain in enumerate(chains):
        if index not in step["ends"]:
            raise CheckError(f"the timer did not trace chain {index}")
        # A flop that shifts out of QN inverts the bit, as does an inverter
        # on the way to the next cell.
        traced = []
        for kind, inverted, name, output in step["links"].get(index, []):
            if inverted:
                traced.append(("inverter", name, True))
            traced.append((kind, name, output == "QN"))
        if step["ends"][index]:
            traced.append(("inverter", f"scan_out[{index}]", True))
        described = [(cell["kind"], cell["name"], cell["inverting"]) for cell in chain["cells"]]
        if traced != described:
            place = next((position for position, (netlist_cell, described_cell) in enumerate(zip(traced, described))
                          if netlist_cell != described_cell), min(len(traced), len(described)))
            raise CheckError(f"chain {index} differs from the netlist at cell {place}: "
                             f"netlist {traced[place:place + 1]}, description {described[place:place + 1]}")
    flops = [chain["flops"] for chain in chains]
    latches = sum(len(chain["lockup_latches"]) for chain in chains)
    return f"{SCAN_CHAINS} chains of {min(flops)} to {max(flops)} flops ({sum(flops):,}), {latches} lockup latches, traced in the netlist"


def timing_session(mode, corner, paths, libraries, work):
    """One timer session on the netlist with the corner's SPEF and the mode's SDC of that corner."""
    spef = f"spef_{CORNER_NAMES[corner]}"
    sdc = f"sdc_{mode}_{corner}"
    chains = SCAN_CHAINS if (mode, corner) == ("func", "ss") and "scan" in paths else 0
    settings = [
        f"set ::libraries {{{' '.join(libraries)}}}",
        f"set ::netlist {{{os.path.abspath(paths['netlist'])}}}",
        f"set ::spef {{{os.path.abspath(paths[spef]) if spef in paths else ''}}}",
        f"set ::sdc {{{os.path.abspath(paths[sdc]) if sdc in paths else ''}}}",
        f"set ::chains {chains}",
    ]
    os.makedirs(work, exist_ok=True)
    name = f"timing_{mode}_{corner}"
    script = os.path.join(work, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(settings) + "\n" + TIMING_TCL)
    status, output = run_tool(["sta", "-no_init", "-no_splash", "-exit", script], work, name)
    steps = parse_timing(output)
    netlist = steps.get("netlist")
    if netlist and netlist["errors"]:
        raise CheckError(f"OpenSTA cannot link the netlist: {netlist['errors'][0]}")
    return steps


# -----------------------------------------------------------------------------
# Gray bus report and README
# -----------------------------------------------------------------------------

GRAY_ROW = re.compile(r"^(\w+)\s+(lane\d+\.\w+)\s+([\d.]+)\s+(\d+)\s+([\d.]+)\s+(\d+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+(PASS|FAIL)$")


def read_gray(path):
    rows = {}
    verdict = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        match = GRAY_ROW.match(line.strip())
        if match:
            corner, bus, delay, delay_limit, skew, skew_limit, result = match.groups()
            rows[(corner, bus)] = (float(delay), float(skew), result)
        elif line.startswith("check_gray: "):
            verdict = line.split()[1]
    for corner in CORNERS:
        if not any(line.startswith(f"Corner {corner}: parasitics dpin_{corner}.spef") for line in lines):
            raise CheckError(f"the {corner} figures do not come from dpin_{corner}.spef")
    buses = [f"lane{lane}.{bus}" for lane in range(check_gray.LANES) for bus in check_gray.BUSES]
    missing = [f"{corner} {bus}" for corner in CORNERS for bus in buses if (corner, bus) not in rows]
    if missing:
        raise CheckError(f"{len(missing)} of {len(buses) * len(CORNERS)} bus rows missing ({', '.join(missing[:3])})")
    if verdict is None:
        raise CheckError("no check_gray verdict line")
    delay = max(value[0] for value in rows.values())
    skew = max(value[1] for value in rows.values())
    misses = sum(1 for value in rows.values() if value[2] == "FAIL")
    return (f"{len(buses)} buses at {len(CORNERS)} corners, worst delay {delay:.1f} of {check_gray.DELAY_LIMIT:.0f} ps, "
            f"worst skew {skew:.1f} of {check_gray.SKEW_LIMIT:.0f} ps, {misses} over a bound, verdict {verdict}")


def read_readme(path):
    with open(path) as handle:
        text = handle.read()
    missing = [name for view, name in VIEWS if view != "readme" and name not in text]
    if missing:
        raise CheckError(f"does not list {', '.join(missing)}")
    if not re.search(r"^Commit\s+[0-9a-f]{40}", text, re.M):
        raise CheckError("gives no commit")
    return "lists every view, the source database and the commit"


# -----------------------------------------------------------------------------
# Hand-off timing against sign-off
# -----------------------------------------------------------------------------

def signoff_slacks(path):
    """Sign-off's worst setup and hold slack by mode and corner, in ps."""
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read sign-off's figures in {path}: {error}")
    found = {}
    for mode, corner in SESSIONS:
        for side, check in (("max", "setup"), ("min", "hold")):
            key = f"{check}_slack_{mode}_{corner.upper()}_ns"
            if not isinstance(figures.get(key), (int, float)):
                raise CheckError(f"{path} has no figure {key}")
            found.setdefault((mode, corner), {})[side] = figures[key] * 1000.0
    return found


def compare_slacks(handoff, signoff, tolerance=TOLERANCE_PS):
    """Rows of mode, corner, check, hand-off, sign-off, difference and result; a missing figure fails."""
    rows = []
    for mode, corner in SESSIONS:
        for side, check in (("max", "setup"), ("min", "hold")):
            ours = handoff.get((mode, corner), {}).get(side)
            theirs = signoff.get((mode, corner), {}).get(side)
            if ours is None or theirs is None:
                rows.append((mode, corner, check, ours, theirs, None, "FAIL"))
                continue
            difference = ours - theirs
            rows.append((mode, corner, check, ours, theirs, difference,
                         "PASS" if abs(difference) <= tolerance else "FAIL"))
    return rows


def print_slacks(rows, tolerance=TOLERANCE_PS):
    print(f"Worst slack of the hand-off views against sign-off (ps, at most {tolerance:g} apart)")
    print()
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'hand-off':>10} {'sign-off':>10} {'difference':>10}  result")
    for mode, corner, check, ours, theirs, difference, result in rows:
        values = [f"{value:10.3f}" if value is not None else f"{'-':>10}" for value in (ours, theirs, difference)]
        print(f"{mode:<6} {corner.upper():<6} {check:<6} {' '.join(values)}  {result}")
    print()


# -----------------------------------------------------------------------------
# Arcs on every signal port
# -----------------------------------------------------------------------------

def lef_signal_ports(text):
    ports = re.findall(r"^\s*PIN\s+(\S+)\s*\n(?:(?!\s*END\b).*\n)*?\s*USE\s+(\w+)\s*;", text, re.M)
    if not ports:
        raise CheckError("no PIN with a USE in the LEF")
    return [name for name, use in ports if use.upper() in ("SIGNAL", "CLOCK")]


def liberty_arcs(text):
    """{pin: [(related pin, timing type)]} of every pin group of a Liberty model."""
    arcs = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise CheckError(f"pin {match.group(1)} is not closed")
        body = text[match.end():index]
        arcs[match.group(1)] = re.findall(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;\s*timing_type\s*:\s*(\w+)', body)
    if not arcs:
        raise CheckError("no pin group in the model")
    return arcs


def exempt_reason(port, mode):
    for pattern, reason in HELD[mode] + CONSTANT:
        # Brackets in a pattern are a bus index, never a character class.
        if re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), port):
            return reason
    return None


def port_arcs(ports, models):
    """Ports without an arc by model, as (port, reason or None); models is {(mode, corner): arcs}."""
    missing = {}
    for (mode, corner), arcs in models.items():
        timed = {pin for pin, found in arcs.items() if found} | {related for found in arcs.values() for related, _ in found}
        missing[(mode, corner)] = [(port, exempt_reason(port, mode)) for port in ports if port not in timed]
    return missing


def print_port_arcs(ports, models, missing):
    print(f"Arcs on the {len(ports)} signal ports of the abstract")
    print()
    failed = False
    for (mode, corner), untimed in missing.items():
        arcs = sum(len(found) for found in models[(mode, corner)].values())
        bare = [port for port, reason in untimed if reason is None]
        failed |= bool(bare)
        print(f"{mode:<6} {corner.upper():<3} {arcs:5d} arcs, {len(ports) - len(untimed)} ports with arcs, "
              f"{len(untimed) - len(bare)} exempt, {len(bare)} without  {'FAIL' if bare else 'PASS'}")
        for port in bare:
            print(f"    {port}: no arc")
        reasons = {}
        for port, reason in untimed:
            if reason:
                reasons.setdefault(reason, []).append(port)
        for reason, names in reasons.items():
            print(f"    {' '.join(names)}: {reason}")
    print()
    return not failed


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def check_folder(folder, selected, work, rtl=None, slacks=None):
    """A row of file, size, problem and detail for each selected view; slacks receives the worst slacks."""
    slacks = {} if slacks is None else slacks
    rows = {}
    available = {}
    paths = {}
    netlist = None
    for view, name in VIEWS:
        path = os.path.join(folder, name)
        size = os.path.getsize(path) if os.path.isfile(path) else None
        if size:
            available[view] = path
        if view == "netlist" and size:
            netlist = path
        if view not in selected:
            continue
        rows[view] = {"file": name, "size": size, "problem": None, "detail": ""}
        if size is None:
            rows[view]["problem"] = "missing"
        elif size == 0:
            rows[view]["problem"] = "empty"
        else:
            paths[view] = path

    def attempt(view, reader, *arguments):
        if view not in paths:
            return None
        try:
            result = reader(*arguments)
        except CheckError as error:
            rows[view]["problem"] = str(error)
            return None
        detail, value = result if isinstance(result, tuple) else (result, None)
        rows[view]["detail"] = detail
        return value if value is not None else True

    def fail(views, message):
        for view in views:
            if view in paths and rows[view]["problem"] is None:
                rows[view]["problem"] = message

    try:
        bits, buses = rtl_ports(rtl or top_source())
    except (OSError, CheckError) as error:
        fail(paths, f"no port list to compare with: {error}")
        return rows

    outlines = {}
    outlines["gds"] = attempt("gds", read_gds, paths.get("gds"), bits)
    outlines["lef"] = attempt("lef", read_lef, paths.get("lef"), bits)
    if outlines["gds"] and outlines["lef"]:
        if any(abs(a - b) > 1e-3 for a, b in zip(outlines["gds"], outlines["lef"])):
            fail(["gds", "lef"], "the GDS and LEF outlines differ")

    try:
        libraries = {corner: flow_libraries(corner) for corner in CORNERS}
    except CheckError as error:
        fail([view for view in paths if view not in ("gds", "lef", "gray", "readme")], str(error))
        libraries = None

    if libraries:
        attempt("netlist", read_netlist, paths.get("netlist"), bits, buses, libraries["slow"], work)

        # One session for each model, since the timer compares the arcs of
        # cells of one name in several libraries and warns where they differ.
        for view in [f"lib_{mode}_{corner}" for mode, corner in SESSIONS if f"lib_{mode}_{corner}" in paths]:
            os.makedirs(work, exist_ok=True)
            script = os.path.join(work, f"model_{view[4:]}.tcl")
            with open(script, "w") as handle:
                handle.write(f"set ::models {{{view[4:]} {{{os.path.abspath(paths[view])}}}}}\n" + MODEL_TCL)
            try:
                status, output = run_tool(["sta", "-no_init", "-no_splash", "-exit", script], work, f"model_{view[4:]}")
                found = parse_models(output)
                mode, corner = view[4:].split("_")
                attempt(view, judge_model, mode, corner, found.get(view[4:]), paths[view], bits, buses)
            except CheckError as error:
                fail([view], str(error))

        for mode, corner in SESSIONS:
            spef, sdc = f"spef_{CORNER_NAMES[corner]}", f"sdc_{mode}_{corner}"
            views = [view for view in (spef, sdc, "scan" if (mode, corner) == ("func", "ss") else None)
                     if view in paths]
            if not views:
                continue
            if netlist is None:
                fail(views, "no netlist to read it with")
                continue
            try:
                # The corner's SPEF is read even where only the SDC is checked,
                # since the slack against sign-off holds for the extracted layout.
                steps = timing_session(mode, corner, {**available, **paths, "netlist": netlist},
                                       libraries[CORNER_NAMES[corner]], work)
            except CheckError as error:
                fail(views, str(error))
                continue
            attempt(spef, judge_spef, steps, paths.get(spef))
            found = attempt(sdc, judge_sdc, steps, mode, paths.get(sdc))
            if isinstance(found, dict) and "spef" in steps:
                slacks[(mode, corner)] = found
            if (mode, corner) == ("func", "ss"):
                attempt("scan", judge_scan, steps, paths.get("scan"))

    attempt("gray", read_gray, paths.get("gray"))
    attempt("readme", read_readme, paths.get("readme"))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="Read-back of the dpin hand-off views")
    parser.add_argument("--handoff", default=HANDOFF)
    parser.add_argument("--work", default=os.path.join("build", "handoff_work", "check"))
    parser.add_argument("--views", nargs="+", default=[view for view, _ in VIEWS],
                        choices=[view for view, _ in VIEWS])
    parser.add_argument("--rtl", default=None, help="file of the top module, whose ports every view must have; "
                                                   "default: the one of design.json")
    parser.add_argument("--signoff", default=None, help="sign-off's report.json of the same database, whose worst "
                                                       "slacks the hand-off timing must meet")
    arguments = parser.parse_args(argv)
    folder = repository_path(arguments.handoff)
    rtl = repository_path(arguments.rtl) if arguments.rtl else None

    slacks = {}
    rows = check_folder(folder, arguments.views, repository_path(arguments.work), rtl, slacks)

    print(f"Hand-off folder {os.path.relpath(folder, ROOT)}")
    print()
    print(f"{'view':<12} {'file':<22} {'size':>10}  result  detail")
    for view, row in rows.items():
        size = human_size(row["size"]) if row["size"] is not None else "-"
        result = "FAIL" if row["problem"] else "PASS"
        detail = row["problem"] or row["detail"]
        print(f"{view:<12} {row['file']:<22} {size:>10}  {result:<6}  {detail}")
    failed = [view for view, row in rows.items() if row["problem"]]
    print()

    # Every model beside the abstract's signal ports
    libraries = [f"lib_{mode}_{corner}" for mode, corner in SESSIONS]
    if "lef" in arguments.views or any(view in arguments.views for view in libraries):
        try:
            with open(os.path.join(folder, "dpin.lef")) as handle:
                ports = lef_signal_ports(handle.read())
            models = {}
            for mode, corner in SESSIONS:
                with open(os.path.join(folder, f"dpin_{mode}_{corner}.lib")) as handle:
                    models[(mode, corner)] = liberty_arcs(handle.read())
            if not print_port_arcs(ports, models, port_arcs(ports, models)):
                failed.append("arcs")
        except (OSError, CheckError) as error:
            print(f"Arcs on every signal port: FAIL ({error})")
            print()
            failed.append("arcs")

    if arguments.signoff:
        try:
            comparison = compare_slacks(slacks, signoff_slacks(repository_path(arguments.signoff)))
            print(f"Sign-off figures from {arguments.signoff}")
            print_slacks(comparison)
            if any(row[-1] == "FAIL" for row in comparison):
                failed.append("slack")
        except CheckError as error:
            print(f"Slack against sign-off: FAIL ({error})")
            print()
            failed.append("slack")

    print("check_handoff: " + (f"FAIL ({', '.join(failed)})" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
