#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# count_cells.py    Instance count and hold buffers by class
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import Counter

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

# Physical-only cells, by LEF class and by name
PHYSICAL_TYPES = re.compile(r"^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*)$")
TAP_TYPES      = re.compile(r"^(CORE_WELLTAP|ENDCAP.*)$")
TAP_NAMES      = re.compile(r"^TAPCELL")
FILL_NAMES     = re.compile(r"^(FILL|DECAP)")

BUFFER_NAMES   = re.compile(r"^(BUF|HB)")
REPEATER_NAMES = re.compile(r"^(BUF|HB|INV)")
INVERTER_NAMES = re.compile(r"^(INV|CKINV)")
SCAN_FLOP      = re.compile(r"^SDFH")
SCAN_PIN       = "SI"
LANE_PORT      = re.compile(r"^rx_")

# repair_timing -hold names its buffers hold1, hold2, ...
HOLD_NAME = re.compile(r"^hold\d+$")

# Resizer and CTS prefix: the words in front of the first number
PREFIX    = re.compile(r"^([A-Za-z]+(?:_[A-Za-z]+)*)(?:_?\d|$)")
SYNTHESIS = "(synthesis)"

CLASSES = ("SRAM inputs", "scan paths", "lane inputs", "other")

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.masters = {}
        self.types   = {}
        self.blocks  = set()
        self.inputs  = {}
        self.outputs = {}
        self.loads   = {}
        self.drivers = {}
        self.ports   = {}

    def add_cell(self, name, master, lef_type="CORE", block=False, inputs=None, outputs=None):
        self.masters[name] = master
        self.types[master] = lef_type
        if block:
            self.blocks.add(master)
        self.inputs[name] = list((inputs or {}).items())
        self.outputs[name] = list((outputs or {}).items())
        for pin, net in self.inputs[name]:
            self.loads.setdefault(net, []).append((name, pin))
        for pin, net in self.outputs[name]:
            self.drivers.setdefault(net, []).append(name)

    def add_port(self, name, direction, net):
        self.ports.setdefault(net, []).append((name, direction))


def load_netlist(path):
    from openroad import Design, Tech

    # Keep the Tech object referenced, or Python frees it under the design
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise RuntimeError("the database holds no block")

    netlist = Netlist()
    for inst in block.getInsts():
        master = inst.getMaster()
        inputs = {}
        outputs = {}
        if not PHYSICAL_TYPES.match(master.getType()):
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None:
                    continue
                if iterm.isInputSignal():
                    inputs[iterm.getMTerm().getName()] = net.getName()
                elif iterm.isOutputSignal():
                    outputs[iterm.getMTerm().getName()] = net.getName()
        netlist.add_cell(inst.getName(), master.getName(), master.getType(), master.isBlock(), inputs, outputs)

    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and bterm.getSigType() not in ("POWER", "GROUND"):
            netlist.add_port(bterm.getName(), bterm.getIoType(), net.getName())
    return netlist


# -----------------------------------------------------------------------------
# Instance count
# -----------------------------------------------------------------------------

def count_instances(netlist):
    counts = Counter()
    for master in netlist.masters.values():
        lef_type = netlist.types[master]
        if master in netlist.blocks:
            counts["macros"] += 1
        elif TAP_NAMES.match(master) or TAP_TYPES.match(lef_type):
            counts["taps"] += 1
        elif FILL_NAMES.match(master) or PHYSICAL_TYPES.match(lef_type):
            counts["fill"] += 1
        else:
            counts["standard"] += 1
    result = {key: counts[key] for key in ("standard", "macros", "taps", "fill")}
    result["instances"] = result["standard"] + result["macros"]
    return result


# -----------------------------------------------------------------------------
# Buffers by name prefix
# -----------------------------------------------------------------------------

def name_prefix(name):
    match = PREFIX.match(name)
    return match.group(1) if match else SYNTHESIS


def count_prefixes(netlist):
    prefixes = {}
    for name, master in netlist.masters.items():
        if BUFFER_NAMES.match(master):
            kind = "buffers"
        elif INVERTER_NAMES.match(master):
            kind = "inverters"
        else:
            continue
        row = prefixes.setdefault(name_prefix(name), {"buffers": 0, "inverters": 0})
        row[kind] += 1
    return dict(sorted(prefixes.items()))


# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

def is_hold(netlist, name):
    return bool(HOLD_NAME.match(name)) and bool(BUFFER_NAMES.match(netlist.masters.get(name, "")))


def chain_loads(netlist, start):
    """Loads behind the chain of hold buffers that starts at one buffer, past
    any further buffers and inverters, so that a hold buffer in front of a
    repair buffer still counts for the macro or scan pin behind it."""
    loads = []
    seen = {start}
    frontier = [start]
    while frontier:
        name = frontier.pop()
        for _, net in netlist.outputs.get(name, []):
            for load, pin in netlist.loads.get(net, []):
                passes = is_hold(netlist, load) or REPEATER_NAMES.match(netlist.masters[load])
                if not passes:
                    loads.append((load, pin))
                elif load not in seen:
                    seen.add(load)
                    frontier.append(load)
    return loads


def reaches_lane_port(netlist, start):
    """Whether the input of a cell comes from an rx_* port through buffers."""
    seen = {start}
    frontier = [net for _, net in netlist.inputs.get(start, [])]
    while frontier:
        net = frontier.pop()
        for port, direction in netlist.ports.get(net, []):
            if direction == "INPUT" and LANE_PORT.match(port):
                return True
        for driver in netlist.drivers.get(net, []):
            if driver not in seen and BUFFER_NAMES.match(netlist.masters[driver]):
                seen.add(driver)
                frontier.extend(source for _, source in netlist.inputs.get(driver, []))
    return False


def classify_hold(netlist, name):
    loads = chain_loads(netlist, name)
    if any(netlist.masters[load] in netlist.blocks for load, _ in loads):
        return "SRAM inputs"
    if any(SCAN_FLOP.match(netlist.masters[load]) and pin == SCAN_PIN for load, pin in loads):
        return "scan paths"
    if reaches_lane_port(netlist, name):
        return "lane inputs"
    return "other"


def chain_start(netlist, name):
    """Whether no hold buffer drives this hold buffer."""
    for _, net in netlist.inputs.get(name, []):
        if any(is_hold(netlist, driver) for driver in netlist.drivers.get(net, [])):
            return False
    return True


def count_holds(netlist):
    classes = {name: {"buffers": 0, "chains": 0} for name in CLASSES}
    for name in netlist.masters:
        if not is_hold(netlist, name):
            continue
        row = classes[classify_hold(netlist, name)]
        row["buffers"] += 1
        if chain_start(netlist, name):
            row["chains"] += 1
    return classes


def summarize(netlist):
    holds = count_holds(netlist)
    prefixes = count_prefixes(netlist)
    return {
        "instances": count_instances(netlist),
        "hold":      holds,
        "hold_total": {key: sum(row[key] for row in holds.values()) for key in ("buffers", "chains")},
        "prefixes":  prefixes,
        "prefix_total": {key: sum(row[key] for row in prefixes.values()) for key in ("buffers", "inverters")},
    }


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def print_tables(summary):
    instances = summary["instances"]
    rows = [
        ("standard cells", instances["standard"], "without tap, fill and decap"),
        ("macros",         instances["macros"],   ""),
        ("instances",      instances["instances"], "standard cells and macros"),
        ("tap cells",      instances["taps"],     "not counted"),
        ("fill and decap", instances["fill"],     "not counted"),
    ]
    for label, value, note in rows:
        print(f"{label:<22} {value:>8}  {note}".rstrip())
    print()

    print(f"{'hold buffers':<22} {'buffers':>8} {'chains':>8}")
    for label, row in summary["hold"].items():
        print(f"{label:<22} {row['buffers']:>8} {row['chains']:>8}")
    total = summary["hold_total"]
    print(f"{'total':<22} {total['buffers']:>8} {total['chains']:>8}")
    print()

    print(f"{'name prefix':<22} {'buffers':>8} {'inverters':>10}")
    for label, row in summary["prefixes"].items():
        print(f"{label:<22} {row['buffers']:>8} {row['inverters']:>10}")
    total = summary["prefix_total"]
    print(f"{'total':<22} {total['buffers']:>8} {total['inverters']:>10}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Instance count and hold buffers by class")
    parser.add_argument("--odb", required=True, help="OpenROAD database")
    parser.add_argument("--json", help="figures as JSON")
    arguments = parser.parse_args(argv)

    if not os.path.isfile(arguments.odb) or not os.access(arguments.odb, os.R_OK):
        print(f"count_cells: cannot read {arguments.odb}", file=sys.stderr)
        return 1
    try:
        netlist = load_netlist(arguments.odb)
    except (ImportError, RuntimeError) as error:
        print(f"count_cells: cannot read {arguments.odb}: {error}", file=sys.stderr)
        return 1

    summary = summarize(netlist)
    print(f"database               {arguments.odb}")
    print()
    print_tables(summary)

    if arguments.json:
        try:
            with open(arguments.json, "w") as handle:
                json.dump({"database": arguments.odb, **summary}, handle, indent=2)
                handle.write("\n")
        except OSError as error:
            print(f"count_cells: cannot write {arguments.json}: {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
