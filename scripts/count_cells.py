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

CLASSES   = ("SRAM inputs", "scan paths", "axil-core", "lane inputs", "other")
AXIL_CORE = "axil-core"
DOMAINS   = ("axil_clk", "core_clk")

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
        self.clock_nets = set()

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

    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            netlist.clock_nets.add(net.getName())
    return netlist


# -----------------------------------------------------------------------------
# Register clocks from sign-off timing
# -----------------------------------------------------------------------------

class ClocksError(Exception):
    pass


def plain_name(name):
    """Instance name as STA prints it, without the escapes that the database keeps."""
    return name.replace("\\", "")


def read_sinks(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ClocksError(f"cannot read clocks file {path}: {error}")

    sinks = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "sink":
            continue
        if len(fields) < 3 or "/" not in fields[2] or not fields[1]:
            raise ClocksError(f"{path}:{number}: sink line not parsed: {line}")
        instance, pin = fields[2].rsplit("/", 1)
        row = sinks.setdefault(instance, {"pin": pin, "clocks": set()})
        if row["pin"] != pin:
            raise ClocksError(f"{path}:{number}: {instance} has clock pins {row['pin']} and {pin}")
        row["clocks"].add(fields[1])
    if not sinks:
        raise ClocksError(f"no sink lines in clocks file {path}")
    for clock in DOMAINS:
        if not any(clock in row["clocks"] for row in sinks.values()):
            raise ClocksError(f"no {clock} sink in clocks file {path}")
    return sinks


class Domains:
    """Clocks of the registers in front of and behind every net, through
    combinational logic, stopping at registers, macros, ports and clock nets."""

    def __init__(self, netlist, sinks):
        self.netlist = netlist
        self.registers = {}
        for name in netlist.masters:
            row = sinks.get(plain_name(name))
            if row:
                self.registers[name] = row
        self.unmatched = sorted(set(sinks) - {plain_name(name) for name in self.registers})
        self.launch_memo = {}
        self.capture_memo = {}

    def launch_step(self, net):
        below, clocks = [], set()
        if net in self.netlist.clock_nets:
            return below, clocks
        for driver in self.netlist.drivers.get(net, []):
            if driver in self.registers:
                clocks |= self.registers[driver]["clocks"]
            elif self.netlist.masters[driver] not in self.netlist.blocks:
                below.extend(source for _, source in self.netlist.inputs.get(driver, []))
        return below, clocks

    def capture_step(self, net):
        below, clocks = [], set()
        if net in self.netlist.clock_nets:
            return below, clocks
        for load, pin in self.netlist.loads.get(net, []):
            if load in self.registers:
                if pin != self.registers[load]["pin"]:
                    clocks |= self.registers[load]["clocks"]
            elif self.netlist.masters[load] not in self.netlist.blocks:
                below.extend(output for _, output in self.netlist.outputs.get(load, []))
        return below, clocks

    @staticmethod
    def cone(start, memo, step):
        # Depth-first without recursion, since logic cones run deep. A net
        # on the stack counts as empty when it is met again, which only a
        # combinational loop can cause.
        stack = [(start, False)]
        while stack:
            net, finished = stack.pop()
            if finished:
                below, clocks = step(net)
                for other in below:
                    clocks |= memo[other]
                memo[net] = frozenset(clocks)
            elif net not in memo:
                memo[net] = frozenset()
                stack.append((net, True))
                below, _ = step(net)
                stack.extend((other, False) for other in below if other not in memo)
        return memo[start]

    def launch(self, net):
        return self.cone(net, self.launch_memo, self.launch_step)

    def capture(self, net):
        return self.cone(net, self.capture_memo, self.capture_step)

    def crosses(self, name):
        """Whether a cell sits on a path from a register of one domain clock
        to a register of the other, in either direction."""
        launch = set()
        for _, net in self.netlist.inputs.get(name, []):
            launch |= self.launch(net)
        capture = set()
        for _, net in self.netlist.outputs.get(name, []):
            capture |= self.capture(net)
        first, second = DOMAINS
        return (first in launch and second in capture) or (second in launch and first in capture)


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


def classify_hold(netlist, name, domains=None):
    loads = chain_loads(netlist, name)
    if any(netlist.masters[load] in netlist.blocks for load, _ in loads):
        return "SRAM inputs"
    if any(SCAN_FLOP.match(netlist.masters[load]) and pin == SCAN_PIN for load, pin in loads):
        return "scan paths"
    if domains is not None and domains.crosses(name):
        return AXIL_CORE
    if reaches_lane_port(netlist, name):
        return "lane inputs"
    return "other"


def chain_start(netlist, name):
    """Whether no hold buffer drives this hold buffer."""
    for _, net in netlist.inputs.get(name, []):
        if any(is_hold(netlist, driver) for driver in netlist.drivers.get(net, [])):
            return False
    return True


def hold_classes(netlist, domains=None):
    return {name: classify_hold(netlist, name, domains) for name in netlist.masters if is_hold(netlist, name)}


def count_holds(netlist, domains=None):
    names = [name for name in CLASSES if domains is not None or name != AXIL_CORE]
    classes = {name: {"buffers": 0, "chains": 0} for name in names}
    for name, group in hold_classes(netlist, domains).items():
        row = classes[group]
        row["buffers"] += 1
        if chain_start(netlist, name):
            row["chains"] += 1
    return classes


def summarize(netlist, domains=None):
    holds = count_holds(netlist, domains)
    prefixes = count_prefixes(netlist)
    return {
        "instances": count_instances(netlist),
        "hold":      holds,
        "hold_not_computed": [] if domains is not None else [AXIL_CORE],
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
    for label in summary["hold_not_computed"]:
        print(f"{label:<22} {'-':>8} {'-':>8}  not computed, no --clocks given")
    total = summary["hold_total"]
    print(f"{'total':<22} {total['buffers']:>8} {total['chains']:>8}")
    print()

    print(f"{'name prefix':<22} {'buffers':>8} {'inverters':>10}")
    for label, row in summary["prefixes"].items():
        print(f"{label:<22} {row['buffers']:>8} {row['inverters']:>10}")
    total = summary["prefix_total"]
    print(f"{'total':<22} {total['buffers']:>8} {total['inverters']:>10}")


def write_classes(netlist, domains, path):
    """Every instance with its master, hold class and whether it drives a clock net."""
    holds = hold_classes(netlist, domains)
    clock_drivers = {driver for net in netlist.clock_nets for driver in netlist.drivers.get(net, [])}
    names = {}
    for name in netlist.masters:
        names.setdefault(plain_name(name), []).append(name)
    clashes = [plain for plain, group in names.items() if len(group) > 1]
    if clashes:
        raise RuntimeError(f"{len(clashes)} instance names clash once their escapes are removed")
    with open(path, "w") as handle:
        handle.write("instance\tmaster\thold_class\tclock_driver\n")
        for name, master in netlist.masters.items():
            driver = 1 if name in clock_drivers else 0
            handle.write(f"{plain_name(name)}\t{master}\t{holds.get(name, '-')}\t{driver}\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Instance count and hold buffers by class")
    parser.add_argument("--odb", required=True, help="OpenROAD database")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--clocks", help="sign-off sta.tsv whose sink lines give each register's clock")
    parser.add_argument("--classes-out", help="TSV of every instance with its hold class (needs --clocks)")
    arguments = parser.parse_args(argv)

    if arguments.classes_out and not arguments.clocks:
        print("count_cells: --classes-out needs --clocks, so that every hold class is known", file=sys.stderr)
        return 1

    # Read the clocks before the database, so that a bad file stops the run
    # at once and never leaves a count without the axil-core class.
    sinks = None
    if arguments.clocks:
        try:
            sinks = read_sinks(arguments.clocks)
        except ClocksError as error:
            print(f"count_cells: {error}", file=sys.stderr)
            return 1

    if not os.path.isfile(arguments.odb) or not os.access(arguments.odb, os.R_OK):
        print(f"count_cells: cannot read {arguments.odb}", file=sys.stderr)
        return 1
    try:
        netlist = load_netlist(arguments.odb)
    except (ImportError, RuntimeError) as error:
        print(f"count_cells: cannot read {arguments.odb}: {error}", file=sys.stderr)
        return 1

    domains = None
    if sinks is not None:
        domains = Domains(netlist, sinks)
        if domains.unmatched:
            print(f"count_cells: {len(domains.unmatched)} registers of {arguments.clocks} are not in "
                  f"{arguments.odb}, first {domains.unmatched[0]}", file=sys.stderr)
            return 1

    summary = summarize(netlist, domains)
    print(f"database               {arguments.odb}")
    print(f"clocks                 {arguments.clocks or 'not given, axil-core class not computed'}")
    print()
    print_tables(summary)

    try:
        if arguments.json:
            with open(arguments.json, "w") as handle:
                json.dump({"database": arguments.odb, "clocks": arguments.clocks, **summary}, handle, indent=2)
                handle.write("\n")
        if arguments.classes_out:
            write_classes(netlist, domains, arguments.classes_out)
    except (OSError, RuntimeError) as error:
        print(f"count_cells: cannot write figures: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
