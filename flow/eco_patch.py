#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_patch.py    Functional patch of the routed dpin database
# -----------------------------------------------------------------------------
"""Copies the fan-in cones of the changed registers from the resynthesised
netlist into the start database, rewires the registers' data pins to them and
sweeps the gates that no longer drive anything. Run by openroad -python."""

import json
import os
import re
from collections import defaultdict

# -----------------------------------------------------------------------------
# Netlist of the resynthesised RTL
# -----------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")
INSTANCE   = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN     = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
PORT_DECL  = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|[\w$]+)\s*;", re.M)
CONSTANT   = re.compile(r"^1'[hb]([01])$")
REPEATER   = re.compile(r"^(BUF|HB)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
        if " " in text:
            text = text.replace(" ", "")
    return text


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        self.cells   = {}
        self.pins    = {}
        self.inputs  = set()
        self.outputs = set()
        self.alias   = {}
        for match in PORT_DECL.finditer(body):
            direction, width, name = match.group(1), match.group(2), net_name(match.group(3))
            bits = [name]
            if width:
                high, low = [int(value) for value in width.strip()[1:-1].split(":")]
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        for match in ASSIGN.finditer(body):
            self.alias[net_name(match.group(1))] = net_name(match.group(2))
        for match in INSTANCE.finditer(body):
            master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.cells[name] = master
            self.pins[name] = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# -----------------------------------------------------------------------------
# Database helpers
# -----------------------------------------------------------------------------

def database_name(name):
    """Instance names of the database escape the brackets of a flattened name."""
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_direction(master, pin):
    term = master.findMTerm(pin)
    if term is None:
        raise SystemExit(f"eco_patch: FAIL {master.getName()} has no pin {pin}")
    return term.getIoType()


def is_sequential(master):
    return master.isBlock() or bool(SEQUENTIAL.match(master.getName()))


def input_side_net(block, port):
    """The net behind a port's input buffers, hold buffers included."""
    bterm = block.findBTerm(port)
    if bterm is None:
        raise SystemExit(f"eco_patch: FAIL port {port} is not in the database")
    net = bterm.getNet()
    for depth in range(8):
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        if len(loads) != 1 or not REPEATER.match(loads[0].getInst().getMaster().getName()):
            break
        outputs = [term.getNet() for term in loads[0].getInst().getITerms() if term.isOutputSignal()]
        net = outputs[0]
    if depth == 0:
        raise SystemExit(f"eco_patch: FAIL port {port} has no input buffer to connect behind")
    return net


def output_net(inst, pin):
    term = inst.findITerm(pin)
    if term is None or term.getNet() is None:
        raise SystemExit(f"eco_patch: FAIL {inst.getName()}/{pin} has no net in the database")
    return term.getNet()


# -----------------------------------------------------------------------------
# Cone copy
# -----------------------------------------------------------------------------

def copy_cones(block, database, netlist, registers, prefix):
    import odb

    masters = {}

    def master_of(name):
        if name not in masters:
            master = database.findMaster(name)
            if master is None:
                raise SystemExit(f"eco_patch: FAIL master {name} is not in the libraries")
            masters[name] = master
        return masters[name]

    drivers = {}
    # Macros drive no cone of this patch; a cone that reaches one stops at a
    # net without a driver and fails.
    for cell, master_name in netlist.cells.items():
        master = master_of(master_name)
        if master.isBlock():
            continue
        for pin, net in netlist.pins[cell].items():
            if pin_direction(master, pin) == "OUTPUT":
                drivers[netlist.resolve(net)] = (cell, pin)

    # Walk back from each data pin to registers, ports and ties
    cone      = []
    in_cone   = set()
    boundary  = {}
    data_nets = {}
    for register in registers:
        if register not in netlist.cells:
            raise SystemExit(f"eco_patch: FAIL register {register} is not in the resynthesised netlist")
        if block.findInst(database_name(register)) is None:
            raise SystemExit(f"eco_patch: FAIL register {register} is not in the start database")
        root = netlist.resolve(netlist.pins[register]["D"])
        data_nets[register] = root
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if CONSTANT.match(net):
                raise SystemExit(f"eco_patch: FAIL constant {net} in the cone of {register}; expected tie cells")
            if net not in drivers:
                if net in netlist.inputs:
                    boundary[net] = ("port", net)
                    continue
                raise SystemExit(f"eco_patch: FAIL net {net} has no driver in the resynthesised netlist")
            cell, pin = drivers[net]
            master = master_of(netlist.cells[cell])
            if is_sequential(master):
                boundary[net] = ("register", cell, pin)
                continue
            if cell not in in_cone:
                in_cone.add(cell)
                cone.append(cell)
            for in_pin, in_net in netlist.pins[cell].items():
                if pin_direction(master, in_pin) == "INPUT":
                    stack.append(netlist.resolve(in_net))

    # Database nets of the boundary
    database_net = {}
    for net, source in boundary.items():
        if source[0] == "port":
            database_net[net] = input_side_net(block, source[1])
        else:
            inst = block.findInst(database_name(source[1]))
            if inst is None:
                raise SystemExit(f"eco_patch: FAIL boundary register {source[1]} is not in the start database")
            database_net[net] = output_net(inst, source[2])
    touched = {net.getName() for net in database_net.values()}

    # New cells and their nets
    added = []
    for cell in sorted(cone):
        name = prefix + re.sub(r"[^\w]", "_", cell).strip("_")
        if block.findInst(name) is not None:
            raise SystemExit(f"eco_patch: FAIL instance {name} exists already")
        inst = odb.dbInst_create(block, master_of(netlist.cells[cell]), name)
        added.append((cell, inst))
    for cell, inst in added:
        for pin, net in sorted(netlist.pins[cell].items()):
            net = netlist.resolve(net)
            if net not in database_net:
                if net not in drivers or drivers[net][0] not in in_cone:
                    raise SystemExit(f"eco_patch: FAIL net {net} of {cell} is outside the cone and boundary")
                name = prefix + "net_" + re.sub(r"[^\w]", "_", net).strip("_")
                created = odb.dbNet_create(block, name)
                if created is None:
                    raise SystemExit(f"eco_patch: FAIL net {name} exists already")
                database_net[net] = created
            inst.findITerm(pin).connect(database_net[net])

    # Registers onto the new cones
    old_nets = []
    for register in registers:
        term = block.findInst(database_name(register)).findITerm("D")
        old = term.getNet()
        term.disconnect()
        term.connect(database_net[data_nets[register]])
        touched.add(database_net[data_nets[register]].getName())
        if old is not None:
            old_nets.append(old)

    # Sweep of dead gates
    removed = []
    stack = list(old_nets)
    while stack:
        net = stack.pop()
        if len(list(net.getBTerms())) > 0:
            continue
        if any(term.isInputSignal() for term in net.getITerms()):
            touched.add(net.getName())
            continue
        sources = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
        if len(sources) != 1:
            if not sources:
                touched.discard(net.getName())
                odb.dbNet_destroy(net)
            continue
        inst = sources[0]
        master = inst.getMaster()
        if is_sequential(master) or inst.isDoNotTouch() or master.getType() != "CORE":
            touched.add(net.getName())
            continue
        outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
        if any(any(load.isInputSignal() for load in other.getITerms()) or len(list(other.getBTerms()))
               for other in outputs):
            touched.add(net.getName())
            continue
        inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
        removed.append((inst.getName(), master.getName()))
        odb.dbInst_destroy(inst)
        for other in outputs:
            touched.discard(other.getName())
            odb.dbNet_destroy(other)
        stack.extend(inputs)

    return added, removed, boundary, touched


def first_positions(added):
    """Each new cell starts at the mean of its placed neighbours."""
    position = {}
    names = {inst.getName() for cell, inst in added}
    for sweep in range(20):
        for cell, inst in added:
            xs, ys = [], []
            for term in inst.getITerms():
                net = term.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                for other in net.getITerms():
                    neighbour = other.getInst()
                    if neighbour.getName() == inst.getName():
                        continue
                    if neighbour.getName() in position:
                        x, y = position[neighbour.getName()]
                    elif neighbour.getName() not in names and neighbour.isPlaced():
                        x, y = neighbour.getLocation()
                    else:
                        continue
                    xs.append(x)
                    ys.append(y)
            if xs:
                position[inst.getName()] = (sum(xs) // len(xs), sum(ys) // len(ys))
    for cell, inst in added:
        if inst.getName() not in position:
            raise SystemExit(f"eco_patch: FAIL {inst.getName()} has no placed neighbour")
        inst.setLocation(*position[inst.getName()])
        inst.setPlacementStatus("PLACED")


# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

def main():
    import odb
    from openroad import Design, Tech

    environment = os.environ
    results = environment["RESULTS_DIR"]
    reports = environment["REPORTS_DIR"]
    prefix  = environment.get("ECO_PREFIX", "eco2_")

    tech = Tech()
    design = Design(tech)
    tcl = design.evalTclString

    tcl("source $::env(SCRIPTS_DIR)/load.tcl")
    tcl("read_db $::env(ECO_START)")
    tcl("source $::env(FASTROUTE_TCL)")
    database = design.getDb()
    block = database.getChip().getBlock()

    netlist = Netlist(environment["ECO_SYNTH"])
    with open(environment["ECO_REGISTERS"]) as handle:
        registers = [line.split("#")[0].strip() for line in handle]
    registers = [name for name in registers if name]
    if not registers:
        raise SystemExit("eco_patch: FAIL no changed registers listed")

    # Start cells and their placement status, for the later sessions
    start = {inst.getName(): inst.getPlacementStatus() for inst in block.getInsts()}

    tcl("global_route -start_incremental")
    added, removed, boundary, touched = copy_cones(block, database, netlist, registers, prefix)
    print(f"eco_patch: {len(registers)} registers, {len(added)} cells added, {len(removed)} cells removed, "
          f"{len(boundary)} boundary nets")
    odb.write_db(database, f"{results}/7_1_patch.odb")

    # Legal sites next to each cone, with every start cell held
    fillers = [name for name in start if re.match(r"^FILLER", name)]
    tcl("remove_fillers")
    first_positions(added)
    for inst in block.getInsts():
        if inst.getName() in start:
            inst.setPlacementStatus("LOCKED")
    tcl("detailed_placement")
    if environment.get("ECO_SPARES_TCL"):
        tcl("source $::env(ECO_SPARES_TCL)")
    tcl("check_placement -verbose")

    # Wires of every net whose pins changed are rebuilt
    for name in sorted(touched):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    for inst in block.getInsts():
        if inst.getName() in start:
            inst.setPlacementStatus(start[inst.getName()])
    tcl("global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_2_place_congestion.rpt")
    odb.write_db(database, f"{results}/7_2_place.odb")

    by_master = defaultdict(int)
    for cell, inst in added:
        by_master[inst.getMaster().getName()] += 1
    report = {
        "start": environment["ECO_START"],
        "registers": registers,
        "cells_added": len(added),
        "cells_removed": len(removed),
        "fillers_removed": len(fillers),
        "added": sorted(inst.getName() for cell, inst in added),
        "added_by_master": dict(sorted(by_master.items())),
        "removed": {name: master for name, master in sorted(removed)},
        "boundary_nets": len(boundary),
        "touched_nets": sorted(touched),
    }
    with open(f"{reports}/7_2_patch.json", "w") as handle:
        json.dump(report, handle, indent=1)
    with open(f"{results}/eco_start_cells.txt", "w") as handle:
        for name, status in sorted(start.items()):
            if block.findInst(name) is not None and not name.startswith("FILLER"):
                handle.write(f"{name} {status}\n")


if __name__ == "__main__":
    main()
