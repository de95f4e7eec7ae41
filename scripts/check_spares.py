#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py    Spare-cell clusters of the dpin ECO
# -----------------------------------------------------------------------------
"""Spare-cell clusters of the dpin ECO database (run by openroad -python)."""

import argparse
import math
import os
import re
import sys
from collections import Counter

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

REACH          = 20.0       # um from every register to the nearest cluster centre
HALO           = 2.0        # um around each macro
KEEPOUT_WIDTH  = 0.25
KEEPOUT_HEIGHT = 0.30
MINIMUM_SHARE  = 0.009      # spares over the instances without them

SPARE_NAME = re.compile(r"^spare_c(\d+)_[a-z]+\d+$")

# Registers are the flops, latches and clock gates (a gate holds a latch).
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
SCAN_FLOP = re.compile(r"^SDF")

# Kinds of the mix by cell name, in report order. AO22 stands in for the
# MUX2 that the kit lacks.
KINDS = [
    ("tie",  re.compile(r"^TIELO")),
    ("flop", re.compile(r"^DFF")),
    ("xor",  re.compile(r"^X(N)?OR2")),
    ("mux",  re.compile(r"^AO22")),
    ("aoi",  re.compile(r"^AOI")),
    ("oai",  re.compile(r"^OAI")),
    ("nand", re.compile(r"^NAND2")),
    ("nor",  re.compile(r"^NOR2")),
    ("buf",  re.compile(r"^BUF")),
    ("inv",  re.compile(r"^INV")),
]

PHYSICAL = re.compile(r"^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*)$")
TAP_NAME = re.compile(r"^TAPCELL")
FILL_NAME = re.compile(r"^(FILL|DECAP)")


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {text}")
        if not passed:
            self.failed += 1


def plain(name):
    return name.replace("\\", "")


def overlap(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def kind_of(master_name):
    for kind, pattern in KINDS:
        if pattern.match(master_name):
            return kind
    return None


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


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


class Design:
    def __init__(self, block):
        self.block = block
        self.spares = {}
        self.clusters = {}
        self.registers = []
        self.macros = []
        self.others = []
        self.instances = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            name = plain(inst.getName())
            match = SPARE_NAME.match(name)
            if match:
                self.spares[name] = inst
                self.clusters.setdefault(int(match.group(1)), []).append(inst)
                continue
            box = microns(block, inst.getBBox())
            if master.isBlock():
                self.macros.append((name, box))
                self.instances += 1
                continue
            self.others.append((name, box))
            physical = PHYSICAL.match(master.getType()) or TAP_NAME.match(master.getName()) \
                or FILL_NAME.match(master.getName())
            if not physical:
                self.instances += 1
            if REGISTER.match(master.getName()) and inst.isPlaced():
                self.registers.append((name, centre(box)))

    def cluster_centres(self):
        centres = {}
        for number, members in self.clusters.items():
            points = [centre(microns(self.block, inst.getBBox())) for inst in members]
            centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return centres


def cluster_of(inst):
    return int(SPARE_NAME.match(plain(inst.getName())).group(1))


def signal_terms(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        yield iterm


def net_members(net):
    """Instances on a net and whether a port is on it."""
    return [iterm.getInst() for iterm in net.getITerms()], bool(list(net.getBTerms()))


def spare_tie(net):
    """The spare tie cell that drives a net, or None."""
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getIoType() == "OUTPUT" and SPARE_NAME.match(plain(inst.getName())) \
                and kind_of(inst.getMaster().getName()) == "tie":
            return inst
    return None


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_count(report, design):
    count = len(design.spares)
    share = count / design.instances if design.instances else 0.0
    report.result("spares/count", count > 0 and share >= MINIMUM_SHARE,
                  f"{count} spares in {len(design.clusters)} clusters, {share:.2%} of "
                  f"{design.instances} instances (at least {MINIMUM_SHARE:.1%})")


def check_mix(report, design):
    totals = Counter()
    masters = {}
    problems = []
    for number in sorted(design.clusters):
        kinds = Counter()
        for inst in design.clusters[number]:
            master = inst.getMaster().getName()
            kind = kind_of(master)
            if kind is None:
                problems.append(f"{plain(inst.getName())} ({master}) is of no spare kind")
                continue
            kinds[kind] += 1
            totals[kind] += 1
            masters.setdefault(kind, set()).add(master)
        missing = [kind for kind, _ in KINDS if not kinds[kind]]
        if missing:
            problems.append(f"cluster {number} has no {', '.join(missing)}")
        if kinds["tie"] > 1:
            problems.append(f"cluster {number} has {kinds['tie']} tie cells")
    for kind, _ in KINDS:
        print(f"      {kind:<6} {totals[kind]:>5}  {' '.join(sorted(masters.get(kind, [])))}".rstrip())
    report.result("spares/mix", bool(design.clusters) and not problems,
                  "every cluster has one tie cell and every kind" if design.clusters and not problems
                  else "no clusters" if not design.clusters
                  else f"{len(problems)} problems: " + "; ".join(problems[:4]))


def check_placement(report, design):
    block = design.block
    core = microns(block, block.getCoreArea())
    problems = []
    for name, inst in sorted(design.spares.items()):
        box = microns(block, inst.getBBox())
        status = inst.getPlacementStatus()
        if status not in ("FIRM", "LOCKED"):
            problems.append(f"{name} is {status}, not FIRM or LOCKED")
        elif box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} leaves the core")
        if not inst.isDoNotTouch():
            problems.append(f"{name} is not dont_touch")
    report.result("spares/placement", bool(design.spares) and not problems,
                  "every spare FIRM or LOCKED, dont_touch, inside the core" if design.spares and not problems
                  else "no spares" if not design.spares
                  else f"{len(problems)} problems: " + "; ".join(problems[:4]))


def check_blocked(report, design):
    block = design.block
    die = microns(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    keepouts = [(die[0], die[1], die[0] + KEEPOUT_WIDTH * width, die[1] + KEEPOUT_HEIGHT * height)]
    keepouts += [microns(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]

    over_macros = []
    over_keepout = []
    for name, inst in sorted(design.spares.items()):
        box = microns(block, inst.getBBox())
        for macro, macro_box in design.macros:
            if overlap(box, grow(macro_box, HALO)):
                over_macros.append(f"{name} on {macro}")
        if any(overlap(box, keepout) for keepout in keepouts):
            over_keepout.append(name)
    report.result("spares/macros", bool(design.spares) and not over_macros,
                  f"no spare on a macro or its {HALO} um halo" if not over_macros
                  else f"{len(over_macros)} spares on macros, e.g. {over_macros[:3]}")
    report.result("spares/keepout", bool(design.spares) and not over_keepout,
                  "no spare in the keep-out or a placement blockage" if not over_keepout
                  else f"{len(over_keepout)} spares in the keep-out, e.g. {over_keepout[:3]}")


def check_overlap(report, design):
    # Instances are listed by the rows of 0.27 um that they cross, so that
    # each spare is compared only with its own row.
    row = 0.27
    lines = {}
    for name, box in design.others:
        for line in range(math.floor(box[1] / row + 1e-6), math.ceil(box[3] / row - 1e-6)):
            lines.setdefault(line, []).append((name, box))
    boxes = {name: microns(design.block, inst.getBBox()) for name, inst in design.spares.items()}
    for name, box in boxes.items():
        for line in range(math.floor(box[1] / row + 1e-6), math.ceil(box[3] / row - 1e-6)):
            lines.setdefault(line, []).append((name, box))
    clashes = []
    for name, box in sorted(boxes.items()):
        for line in range(math.floor(box[1] / row + 1e-6), math.ceil(box[3] / row - 1e-6)):
            for other, other_box in lines.get(line, []):
                if other != name and overlap(grow(box, -1e-4), other_box):
                    clashes.append(" on ".join(sorted((name, other))))
    clashes = sorted(set(clashes))
    report.result("spares/overlap", bool(design.spares) and not clashes,
                  "no spare overlaps another instance" if not clashes
                  else f"{len(clashes)} overlaps, e.g. {clashes[:3]}")


def check_inputs(report, design):
    problems = []
    for name, inst in sorted(design.spares.items()):
        number = cluster_of(inst)
        for iterm in signal_terms(inst):
            if iterm.getIoType() != "INPUT":
                continue
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            tie = spare_tie(net) if net is not None else None
            if net is None:
                problems.append(f"{name}/{pin} is open")
            elif tie is None:
                problems.append(f"{name}/{pin} is on {plain(net.getName())}, not a spare tie net")
            elif cluster_of(tie) != number:
                problems.append(f"{name}/{pin} is tied from cluster {cluster_of(tie)}")
    report.result("spares/inputs", bool(design.spares) and not problems,
                  "every spare input on its cluster's tie-low net" if not problems
                  else f"{len(problems)} inputs not tied, e.g. " + "; ".join(problems[:3]))


def check_outputs(report, design):
    problems = []
    for name, inst in sorted(design.spares.items()):
        is_tie = kind_of(inst.getMaster().getName()) == "tie"
        for iterm in signal_terms(inst):
            if iterm.getIoType() != "OUTPUT" or iterm.getNet() is None:
                continue
            pin = iterm.getMTerm().getName()
            members, has_port = net_members(iterm.getNet())
            if is_tie:
                strangers = [plain(other.getName()) for other in members
                             if not SPARE_NAME.match(plain(other.getName()))]
                if strangers or has_port:
                    problems.append(f"{name}/{pin} drives {(strangers or ['a port'])[0]}")
            elif len(members) > 1 or has_port:
                others = [plain(other.getName()) for other in members if other.getId() != inst.getId()]
                problems.append(f"{name}/{pin} drives {(others or ['a port'])[0]}")
    report.result("spares/outputs", bool(design.spares) and not problems,
                  "every spare output open, tie nets reach spares only" if not problems
                  else f"{len(problems)} outputs connected, e.g. " + "; ".join(problems[:3]))


def check_flops(report, design):
    flops = [(name, inst) for name, inst in sorted(design.spares.items())
             if kind_of(inst.getMaster().getName()) == "flop"]
    problems = []
    for name, inst in flops:
        if SCAN_FLOP.match(inst.getMaster().getName()):
            problems.append(f"{name} is a scan flop")
        for iterm in signal_terms(inst):
            net = iterm.getNet()
            if net is None:
                continue
            pin = iterm.getMTerm().getName()
            if net.getSigType() == "CLOCK" or (iterm.getMTerm().getSigType() == "CLOCK" and spare_tie(net) is None):
                problems.append(f"{name}/{pin} is on clock net {plain(net.getName())}")
            members, has_port = net_members(net)
            strangers = [plain(other.getName()) for other in members if not SPARE_NAME.match(plain(other.getName()))]
            if strangers or has_port:
                problems.append(f"{name}/{pin} shares {plain(net.getName())} with {(strangers or ['a port'])[0]}")
    report.result("spares/flops", bool(flops) and not problems,
                  f"{len(flops)} spare flops, clock and data tied, off every tree and chain" if flops and not problems
                  else "no spare flops" if not flops
                  else f"{len(problems)} problems: " + "; ".join(problems[:3]))


def check_coverage(report, design):
    centres = design.cluster_centres()
    worst = (None, 0.0, None)
    beyond = []
    for name, point in design.registers:
        distance, number = min(((math.hypot(point[0] - x, point[1] - y), number)
                                for number, (x, y) in centres.items()), default=(math.inf, None))
        if distance > worst[1] or worst[0] is None:
            worst = (name, distance, number)
        if distance > REACH:
            beyond.append(name)
    if not design.registers or not centres:
        report.result("spares/coverage", False,
                      f"{len(design.registers)} registers and {len(centres)} clusters, nothing to measure")
        return
    name, distance, number = worst
    report.result("spares/coverage", not beyond,
                  f"{len(design.registers)} registers, worst {distance:.2f} um ({name} to cluster {number}), "
                  f"limit {REACH} um" + (f", {len(beyond)} beyond it" if beyond else ""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database with spares")
    source.add_argument("--def", dest="def_file", help="placed DEF, with --lef")
    parser.add_argument("--lef", nargs="*", default=[], help="technology and cell LEF files for a DEF")
    args = parser.parse_args()

    inputs = [args.odb or args.def_file] + args.lef
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  inputs             missing {missing}")
        return 1

    report = Report()
    try:
        block = load_block(args)
    except (ImportError, RuntimeError) as error:
        print(f"FAIL  database           cannot be read: {error}")
        return 1
    design = Design(block)

    check_count(report, design)
    if not design.spares:
        report.result("spares/found", False, "no instance named spare_cN_KINDn, so nothing else is judged")
        print(f"spare check: {report.failed} failed")
        return 1
    check_mix(report, design)
    check_placement(report, design)
    check_blocked(report, design)
    check_overlap(report, design)
    check_inputs(report, design)
    check_outputs(report, design)
    check_flops(report, design)
    check_coverage(report, design)

    print(f"spare check: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
