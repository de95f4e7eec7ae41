#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of placed dpin
# -----------------------------------------------------------------------------
"""Floorplan and scan targets of the placed dpin (run by openroad -python)."""

import argparse
import json
import os
import re
import sys

# -----------------------------------------------------------------------------
# Targets (um)
# -----------------------------------------------------------------------------

UTILIZATION           = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT                = 1.6
ASPECT_TOLERANCE      = 0.01
KEEPOUT_WIDTH         = 0.25
KEEPOUT_HEIGHT        = 0.30
KEEPOUT_TOLERANCE     = 0.3
HALO                  = 2.0
STORE_REACH           = 10.0
EB_REACH              = 10.0
CHAIN_COUNT           = 8
CHAIN_BALANCE         = 0.10
LANES                 = 4
ROW_HEIGHT            = 0.27

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M9"

EB_MACRO    = "fakeregfile_64x64"
STORE_MACRO = "fakeregfile_128x64"
BANK_MACRO  = "fakeram_256x128"

NORTH_PORTS = ("core_clk", "clk_div_align", "core_rst_n", "axil_rst_n")
SOUTH_PORTS = re.compile(r"^(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {text}")
        if not passed:
            self.failed += 1


def plain(name):
    return name.replace("\\", "")


def overlap(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def read_config(path):
    values = {}
    assignment = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = assignment.match(line.split("#")[0])
            if match:
                values[match.group(1)] = match.group(2)
    return values


# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

def load_block(args):
    import odb
    database = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(database, args.odb)
    else:
        for lef in args.lef:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), args.def_file)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("the database holds no block")
    return chip.getBlock()


def microns(block, rect):
    units = block.getDbUnitsPerMicron()
    return (rect.xMin() / units, rect.yMin() / units, rect.xMax() / units, rect.yMax() / units)


def kind_of(master):
    if master.isBlock():
        return "macro"
    name = master.getName()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP") or name.startswith("TAPCELL"):
        return "tap"
    if master.getType() == "CORE_SPACER" or re.match(r"^(FILLER|DECAP)", name):
        return "fill"
    return "cell"


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_outline(report, block, geometry):
    die = geometry["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = height / width
    report.result("outline", abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                  f"die {width:.2f} x {height:.2f} um, height/width {ratio:.3f} (target {ASPECT} +/- 1%)")


def check_keepout(report, block, geometry):
    keepout = geometry["keepout"]
    units = block.getDbUnitsPerMicron()

    hard = [microns(block, blockage.getBBox()) for blockage in block.getBlockages()
            if not blockage.isSoft()]
    found = [box for box in hard
             if all(abs(a - b) <= KEEPOUT_TOLERANCE for a, b in zip(box, keepout))]
    report.result("keepout/placement", bool(found),
                  f"hard placement blockage at {tuple(round(v, 2) for v in keepout)} um"
                  + ("" if found else f", found {[tuple(round(v, 2) for v in box) for box in hard]}"))

    blocked = set()
    for obstruction in block.getObstructions():
        box = microns(block, obstruction.getBBox())
        if all(abs(a - b) <= KEEPOUT_TOLERANCE for a, b in zip(box, keepout)):
            blocked.add(obstruction.getBBox().getTechLayer().getName())
    missing = [layer for layer in SIGNAL_LAYERS if layer not in blocked]
    report.result("keepout/routing", not missing,
                  "routing blockage on M1 to M7" if not missing else f"no routing blockage on {missing}")

    # Global placement is not yet legal, so a cell is judged by its centre,
    # which may lie up to one row inside the keep-out's edge. Edge overlaps are
    # counted for the record, since detailed placement removes them.
    inner = grow(keepout, -ROW_HEIGHT)
    intruders = []
    touching = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = microns(block, inst.getBBox())
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if inner[0] < centre[0] < inner[2] and inner[1] < centre[1] < inner[3]:
            intruders.append(plain(inst.getName()))
        elif overlap(box, keepout):
            touching += 1
    report.result("keepout/cells", not intruders,
                  (f"no instance in the keep-out, {touching} at its edge" if not intruders
                   else f"{len(intruders)} instances in the keep-out, e.g. {intruders[:3]}"))
    return units


def check_utilization(report, block, geometry):
    core = geometry["core"]
    keepout = geometry["keepout"]
    cells = 0.0
    macros = 0.0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
        kind = kind_of(master)
        if kind == "macro":
            macros += area
        elif kind == "cell":
            cells += area
            count += 1
    cut = (max(0.0, min(core[2], keepout[2]) - core[0])
           * max(0.0, min(core[3], keepout[3]) - core[1]))
    free = (core[2] - core[0]) * (core[3] - core[1]) - cut
    utilization = (cells + macros) / free
    report.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.3f} ({count} cells {cells:.0f} um2 + macros {macros:.0f} um2 over "
                  f"{free:.0f} um2), target {UTILIZATION} +/- {UTILIZATION_TOLERANCE}")


def macro_sites(block):
    sites = {}
    patterns = {EB_MACRO: ("eb", r"^u_front\.g_lane\[(\d)\]\."),
                STORE_MACRO: ("store", r"^u_fec\.g_lane\[(\d)\]\."),
                BANK_MACRO: ("bank", r"^u_stream\.u_packer\.u_bank(\d)\.")}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = plain(inst.getName())
        kind, pattern = patterns.get(master.getName(), ("unknown", r"^$"))
        match = re.match(pattern, name)
        sites[name] = {"inst": inst, "kind": kind,
                       "index": int(match.group(1)) if match else None,
                       "box": microns(block, inst.getBBox())}
    return sites


def pin_edge(block, site):
    """The edge on which the macro's signal pins lie once placed."""
    box = site["box"]
    for iterm in site["inst"].getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin = microns(block, iterm.getBBox())
        distances = {"west": pin[0] - box[0], "east": box[2] - pin[2],
                     "south": pin[1] - box[1], "north": box[3] - pin[3]}
        return min(distances, key=distances.get)
    return None


def check_macros(report, block, geometry):
    core = geometry["core"]
    bands = geometry["bands"]
    keepout = geometry["keepout"]
    sites = macro_sites(block)

    counts = {kind: sum(1 for site in sites.values() if site["kind"] == kind)
              for kind in ("eb", "store", "bank", "unknown")}
    report.result("macros/count", counts == {"eb": 4, "store": 4, "bank": 2, "unknown": 0},
                  f"{counts['eb']} EB, {counts['store']} store, {counts['bank']} bank, "
                  f"{counts['unknown']} unexpected macros")

    overlaps = []
    names = sorted(sites)
    for first in names:
        for second in names:
            if first < second and overlap(grow(sites[first]["box"], HALO), sites[second]["box"]):
                overlaps.append((first, second))
            if first < second and overlap(sites[first]["box"], grow(sites[second]["box"], HALO)):
                overlaps.append((first, second))
    report.result("macros/overlap", not overlaps,
                  "no macro overlaps another or its halo" if not overlaps
                  else f"overlaps {sorted(set(overlaps))[:3]}")

    eb_east = max((site["box"][2] + HALO for site in sites.values() if site["kind"] == "eb"), default=core[0])
    for name in names:
        site = sites[name]
        box, halo_box = site["box"], grow(site["box"], HALO)
        edge = pin_edge(block, site)
        index = site["index"]
        problems = []
        if not inside(halo_box, core):
            problems.append("halo leaves the core")
        if overlap(halo_box, keepout):
            problems.append("halo enters the keep-out")
        if site["kind"] == "eb":
            expected = "east"
            if index is None or index >= LANES:
                problems.append("no lane index")
            else:
                if halo_box[1] < bands[index][0] - 1e-3 or halo_box[3] > bands[index][1] + 1e-3:
                    problems.append(f"halo outside lane band {index}")
                if halo_box[0] - core[0] > EB_REACH:
                    problems.append(f"{halo_box[0] - core[0]:.1f} um from the west edge")
        elif site["kind"] == "store":
            expected = "west"
            if index is None or index >= LANES:
                problems.append("no lane index")
            else:
                low, high = bands[index]
                reach = max(low - box[1], box[3] - high, 0.0)
                if reach > STORE_REACH:
                    problems.append(f"{reach:.1f} um beyond lane band {index}")
                if halo_box[0] < eb_east:
                    problems.append("not east of the lane logic")
        elif site["kind"] == "bank":
            expected = "west"
            if halo_box[1] - core[1] > 1.0:
                problems.append("not against the south edge")
        else:
            expected = None
            problems.append("unexpected macro")
        if expected and edge != expected:
            problems.append(f"pins face {edge}, expected {expected} ({site['inst'].getOrient()})")
        report.result(f"macros/{site['kind']}{'' if index is None else index}", not problems,
                      f"{name} {site['inst'].getOrient()} at {box[0]:.2f} {box[1]:.2f}"
                      + ("" if not problems else ": " + ", ".join(problems)))

    stores = [site for site in sites.values() if site["kind"] == "store"]
    column = {round(site["box"][0], 3) for site in stores}
    report.result("macros/store_column", len(column) == 1,
                  f"store macros at x {sorted(column)}")
    banks = sorted((site for site in sites.values() if site["kind"] == "bank"), key=lambda site: site["box"][0])
    if len(banks) == 2:
        east = banks[1]["box"][2] + HALO
        side_by_side = abs(banks[0]["box"][1] - banks[1]["box"][1]) < 1e-3 and core[2] - east <= 1.0
        report.result("macros/bank_corner", side_by_side,
                      f"banks side by side at y {banks[0]['box'][1]:.2f}, east halo {core[2] - east:.2f} um "
                      "from the east edge")
    return sites


def check_pins(report, block, geometry, sites):
    die = geometry["die"]
    bands = geometry["bands"]
    keepout = geometry["keepout"]
    banks = [site["box"] for site in sites.values() if site["kind"] == "bank"]
    bank_top = max((box[3] for box in banks), default=die[1]) + HALO
    bank_west = min((box[0] for box in banks), default=die[2]) - HALO
    tolerance = 0.01

    placed = {}
    problems = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        box = microns(block, boxes[0])
        layer = boxes[0].getTechLayer().getName()
        if box[0] <= die[0] + tolerance:
            side = "west"
        elif box[2] >= die[2] - tolerance:
            side = "east"
        elif box[3] >= die[3] - tolerance:
            side = "north"
        elif box[1] <= die[1] + tolerance:
            side = "south"
        else:
            side = "inside"
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        placed[name] = (side, layer, centre)

        if name.startswith("rx_"):
            expected = ("west", "M4")
        elif name.startswith("ts_"):
            expected = ("east", "M4")
        elif name.startswith("axil_") or name in NORTH_PORTS:
            expected = ("north", "M5")
        elif SOUTH_PORTS.match(name):
            expected = ("south", "M5")
        else:
            problems.append(f"{name} belongs to no interface")
            continue
        if (side, layer) != expected:
            problems.append(f"{name} on {side} {layer}, expected {expected[0]} {expected[1]}")
        elif side == "east" and centre[1] < bank_top:
            problems.append(f"{name} is not north of the packer banks")
        elif side == "south" and not keepout[2] <= centre[0] <= bank_west:
            problems.append(f"{name} is not between the keep-out and the banks")

    for lane in range(LANES):
        group = sorted(((values[2][1], name) for name, values in placed.items()
                        if re.match(rf"^rx_(data{lane}\[\d+\]|valid{lane}|rst_n{lane}|clk{lane})$", name)),
                       reverse=True)
        if len(group) != 35:
            problems.append(f"lane {lane} has {len(group)} pins, expected 35")
            continue
        low, high = bands[lane]
        if not all(low <= y <= high for y, _ in group):
            problems.append(f"lane {lane} pins leave lane band {lane}")
        if group[len(group) // 2][1] != f"rx_clk{lane}":
            problems.append(f"rx_clk{lane} is not in the middle of its group")

    if "core_clk" in placed:
        offset = placed["core_clk"][2][0] - (die[0] + die[2]) / 2
        if abs(offset) > 1.0:
            problems.append(f"core_clk is {offset:.2f} um from the north centre")
    else:
        problems.append("core_clk is missing")

    report.result("pins", not problems,
                  f"{len(placed)} signal pins by edge and layer" if not problems
                  else f"{len(problems)} problems: " + "; ".join(problems[:4]))


def check_routing(report, block, config):
    import odb
    top = config.get("MAX_ROUTING_LAYER", "")
    bottom = config.get("MIN_ROUTING_LAYER", "")
    report.result("routing/config", top == "M7" and bottom in SIGNAL_LAYERS,
                  f"signal routing {bottom} to {top} in the flow settings (M1 to M7 allowed)")

    high_signal = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                        high_signal.add(plain(net.getName()))
        wire = net.getWire()
        if wire is not None:
            shapes = odb.dbWireShapeItr()
            shapes.begin(wire)
            shape = odb.dbShape()
            while shapes.next(shape):
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                    high_signal.add(plain(net.getName()))
    report.result("routing/signals", not high_signal,
                  "no signal pin or wire above M7" if not high_signal
                  else f"{len(high_signal)} signal nets above M7, e.g. {sorted(high_signal)[:3]}")

    problems = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            problems.append(f"no {name} net")
            continue
        layers = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None:
                    layers.add(shape.getTechLayer().getName())
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                problems.append(f"{name} has no {layer} mesh")
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if pin_layers != {SUPPLY_PIN_LAYER}:
            problems.append(f"{name} pins on {sorted(pin_layers)}, expected {SUPPLY_PIN_LAYER}")
    report.result("routing/supply", not problems,
                  "VDD and VSS meshes on M8 and M9, pins on M9" if not problems else "; ".join(problems))


def enable_network(block):
    """Nets of the scan_en tree, through buffers, and the SE pins it reaches."""
    nets = set()
    enabled = set()
    scan_enable = block.findBTerm("scan_en")
    frontier = [scan_enable.getNet()] if scan_enable is not None else []
    while frontier:
        net = frontier.pop()
        if net is None or net.getId() in nets:
            continue
        nets.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "SE":
                enabled.add(inst.getId())
            elif iterm.isInputSignal() and re.match(r"^(BUF|HB)", inst.getMaster().getName()):
                frontier.extend(term.getNet() for term in inst.getITerms() if term.isOutputSignal())
    return nets, enabled


def trace_chain(block, start_net, limit, enable_nets):
    """Follow SI and lockup latch D inputs from a net, through buffers and
    through the AND with scan_en in front of each scan output."""
    sequence = []
    net = start_net
    for _ in range(limit):
        frontier = [net]
        found = []
        ends = []
        seen = set()
        while frontier:
            current = frontier.pop()
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    ends.append(bterm.getName())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if master.startswith("SDFH") and pin == "SI":
                    found.append((inst, "QN"))
                elif master.startswith("DLL") and pin == "D":
                    found.append((inst, "Q"))
                elif re.match(r"^(BUF|HB|INV)", master) and not inst.getMaster().isBlock():
                    output = [term for term in inst.getITerms() if term.isOutputSignal()]
                    if output:
                        frontier.append(output[0].getNet())
                elif master.startswith("AND2"):
                    others = [term for term in inst.getITerms()
                              if term.isInputSignal() and term.getMTerm().getName() != pin]
                    output = [term for term in inst.getITerms() if term.isOutputSignal()]
                    if output and others and others[0].getNet() is not None \
                            and others[0].getNet().getId() in enable_nets:
                        frontier.append(output[0].getNet())
        if ends and not found:
            return sequence, ends[0]
        if len(found) != 1:
            return sequence, None if not found else "branch"
        inst, output = found[0]
        sequence.append(inst)
        net = inst.findITerm(output).getNet()
    return sequence, None


def drives_clock_buffer(inst, depth=2):
    """A clock divider flop: its output reaches a clock buffer wrapper cell
    (u_cell of dpin_clock_buffer) through at most two inverters or buffers."""
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]
    for _ in range(depth + 1):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                load = iterm.getInst()
                if re.search(r"_buffer\.u_cell$", load.getName()):
                    return True
                if re.match(r"^(INV|BUF)", load.getMaster().getName()):
                    following += [pin.getNet() for pin in load.getITerms()
                                  if pin.isOutputSignal() and pin.getNet() is not None]
        nets = following
    return False


def check_scan(report, block, chains_path):
    if not os.path.isfile(chains_path):
        report.result("scan/description", False, f"{chains_path} is missing")
        return
    with open(chains_path) as handle:
        description = json.load(handle)["chains"]

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain_flops = [inst for inst in block.getInsts() if re.match(r"^DFF", inst.getMaster().getName())]
    dividers = [inst for inst in plain_flops if drives_clock_buffer(inst)]
    plain_flops = [inst for inst in plain_flops if inst not in dividers]
    report.result("scan/flops", bool(flops) and not plain_flops and len(dividers) <= 1,
                  f"{len(flops)} scan flops, {len(plain_flops)} flops without scan, "
                  f"{len(dividers)} clock divider flops kept out of the chains")

    enable_nets, enabled = enable_network(block)
    lengths = []
    on_chain = set()
    problems = []
    for index in range(CHAIN_COUNT):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{index}] is not connected")
            lengths.append(0)
            continue
        sequence, end = trace_chain(block, bterm.getNet(), len(flops) + 100, enable_nets)
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end} after {len(sequence)} cells")
        names = [plain(inst.getName()) for inst in sequence]
        listed = [cell["name"] for cell in description[index]["cells"]] if index < len(description) else []
        if names != listed:
            problems.append(f"chain {index} differs from its description")
        clocks = {cell["name"]: cell for cell in description[index]["cells"]} if index < len(description) else {}
        previous = None
        for inst, name in zip(sequence, names):
            cell = clocks.get(name, {})
            if cell.get("kind") == "flop":
                if previous is not None and previous.get("kind") == "flop" and previous.get("clock") != cell.get("clock"):
                    problems.append(f"chain {index} passes from {previous.get('clock')} to "
                                    f"{cell.get('clock')} without a lockup latch at {name}")
            previous = cell
        if listed and description[index]["cells"][-1].get("first_stage"):
            problems.append(f"chain {index} ends on a synchronizer's first stage")
        flop_count = sum(1 for inst in sequence if inst.getMaster().getName().startswith("SDFH"))
        on_chain.update(inst.getId() for inst in sequence)
        lengths.append(flop_count)
    off_chain = [plain(inst.getName()) for inst in flops if inst.getId() not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, e.g. {off_chain[:2]}")

    unenabled = [plain(inst.getName()) for inst in flops if inst.getId() not in enabled]
    if unenabled:
        problems.append(f"{len(unenabled)} scan flops without scan_en on SE")

    report.result("scan/chains", not problems,
                  f"{CHAIN_COUNT} chains from scan_in to scan_out" if not problems
                  else f"{len(problems)} problems: " + "; ".join(problems[:4]))
    longest, shortest = max(lengths), min(lengths)
    balanced = longest > 0 and (longest - shortest) <= CHAIN_BALANCE * longest
    report.result("scan/balance", balanced,
                  f"chain lengths {shortest} to {longest} flops (within {CHAIN_BALANCE:.0%})")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def expected_geometry(block):
    die = microns(block, block.getDieArea())
    core = microns(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    keepout = (die[0], die[1], die[0] + KEEPOUT_WIDTH * width, die[1] + KEEPOUT_HEIGHT * height)
    band = (core[3] - keepout[3]) / LANES
    bands = [(core[3] - (lane + 1) * band, core[3] - lane * band) for lane in range(LANES)]
    return {"die": die, "core": core, "keepout": keepout, "bands": bands}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF, with --lef")
    parser.add_argument("--lef", nargs="*", default=[], help="technology and cell LEF files for a DEF")
    parser.add_argument("--config", required=True, help="ORFS settings (flow/config.mk)")
    parser.add_argument("--chains", required=True, help="scan chain description from the flow")
    args = parser.parse_args()

    inputs = [args.odb or args.def_file, args.config] + args.lef
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  inputs                 missing {missing}")
        return 1

    report = Report()
    try:
        block = load_block(args)
    except (ImportError, RuntimeError) as error:
        print(f"FAIL  database               cannot be read: {error}")
        return 1
    geometry = expected_geometry(block)
    config = read_config(args.config)

    check_outline(report, block, geometry)
    check_keepout(report, block, geometry)
    check_utilization(report, block, geometry)
    sites = check_macros(report, block, geometry)
    check_pins(report, block, geometry, sites)
    check_routing(report, block, config)
    check_scan(report, block, args.chains)

    print(f"floorplan check: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
