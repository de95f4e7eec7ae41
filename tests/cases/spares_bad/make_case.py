#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_case.py    Small spare-cell databases for the spare check
# -----------------------------------------------------------------------------
"""Small spare-cell databases for the spare check (run by openroad -python)."""

import argparse
import sys

# -----------------------------------------------------------------------------
# Outline (nm)
# -----------------------------------------------------------------------------

DIE       = (0, 0, 40000, 64000)
CORE      = (1080, 1080, 38920, 62920)
KEEPOUT   = (0, 0, 10000, 19200)
ROW       = 270
SITE      = 54
SITE_NAME = "asap7sc7p5t"

MACRO = ("u_eb_ram", "fakeregfile_64x64", 28000, 8100)

# Registers and one logic cell, name, cell and place
DESIGN = [
    ("u_capture_q", "SDFHx1_ASAP7_75t_L", 12000, 30240),
    ("u_lockup",    "DLLx1_ASAP7_75t_L",  20000, 50220),
    ("u_logic",     "INVx1_ASAP7_75t_R",  14000, 31050),
]

# A register far from both clusters, for the bad case
FAR_REGISTER = ("u_far_q", "SDFHx1_ASAP7_75t_L", 37044, 2160)

# Kind, cell, count, inputs
MIX = [
    ("flop", "DFFHQNx1_ASAP7_75t_L", 1, ["CLK", "D"]),
    ("xor",  "XOR2x2_ASAP7_75t_R",   1, ["A", "B"]),
    ("mux",  "AO22x1_ASAP7_75t_R",   1, ["A1", "A2", "B1", "B2"]),
    ("aoi",  "AOI21x1_ASAP7_75t_R",  1, ["A1", "A2", "B"]),
    ("oai",  "OAI21x1_ASAP7_75t_R",  1, ["A1", "A2", "B"]),
    ("nand", "NAND2x1_ASAP7_75t_R",  1, ["A", "B"]),
    ("nor",  "NOR2x1_ASAP7_75t_R",   1, ["A", "B"]),
    ("buf",  "BUFx2_ASAP7_75t_L",    1, ["A"]),
    ("inv",  "INVx2_ASAP7_75t_R",    2, ["A"]),
]
TIE = ("TIELOx1_ASAP7_75t_L", "L")

# Places of the bad case: one spare on the macro, one in the keep-out
MOVED = {"spare_c0_xor0": (30024, 20250), "spare_c0_nand0": (2160, 2160)}

# Cluster starts: x, first row
CLUSTERS = [(15012, 26730), (19008, 53730)]
CLUSTER_WIDTH = 3000


# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

def orient(y):
    return "R0" if (y // ROW) % 2 == 0 else "MX"


def add_inst(odb, database, block, name, cell, x, y, status="PLACED"):
    master = database.findMaster(cell)
    if master is None:
        raise RuntimeError(f"no cell {cell} in the LEF files")
    inst = odb.dbInst_create(block, master, name)
    inst.setOrient(orient(y))
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)
    return inst


def build(odb, database, variant):
    chip = odb.dbChip_create(database, database.getTech())
    block = odb.dbBlock_create(chip, "dpin")
    block.setDieArea(odb.Rect(*DIE))
    site = None
    for library in database.getLibs():
        site = site or library.findSite(SITE_NAME)
    sites = (CORE[2] - CORE[0]) // SITE
    for number, y in enumerate(range(CORE[1], CORE[3], ROW)):
        odb.dbRow_create(block, f"ROW_{number}", site, CORE[0], y, orient(y), "HORIZONTAL", sites, SITE)
    block.setCoreArea(odb.Rect(*CORE))
    odb.dbBlockage_create(block, *KEEPOUT)

    name, cell, x, y = MACRO
    add_inst(odb, database, block, name, cell, x, y, "FIRM")
    design = DESIGN + ([FAR_REGISTER] if variant == "bad" else [])
    insts = {name: add_inst(odb, database, block, name, cell, x, y) for name, cell, x, y in design}

    clock = odb.dbNet_create(block, "core_clk")
    clock.setSigType("CLOCK")
    odb.dbBTerm_create(clock, "core_clk").setIoType("INPUT")
    insts["u_capture_q"].findITerm("CLK").connect(clock)
    logic_input = odb.dbNet_create(block, "logic_in")
    insts["u_logic"].findITerm("A").connect(logic_input)
    if variant == "empty":
        return block

    spares = {}
    for number, (start_x, start_y) in enumerate(CLUSTERS):
        prefix = f"spare_c{number}"
        tie_net = odb.dbNet_create(block, f"{prefix}_low")
        x, y = start_x, start_y
        cells = [("tie", TIE[0], 1, [])] + MIX
        for kind, cell, count, inputs in cells:
            for index in range(count):
                name = f"{prefix}_{kind}{index}"
                # Faults of the bad case, one or more for each check
                if variant == "bad" and name == "spare_c1_mux0":
                    continue
                width = database.findMaster(cell).getWidth()
                if x + width > start_x + CLUSTER_WIDTH:
                    x, y = start_x, y + ROW
                place, status = (x, y), "LOCKED"
                x += width
                if variant == "bad":
                    place = MOVED.get(name, place)
                    if name == "spare_c1_inv1":
                        place = spares["spare_c1_inv0"].getLocation()
                    if name == "spare_c1_buf0":
                        status = "PLACED"
                inst = add_inst(odb, database, block, name, cell, *place, status)
                spares[name] = inst
                if kind == "tie":
                    inst.findITerm(TIE[1]).connect(tie_net)
                for pin in inputs:
                    if variant == "bad" and name == "spare_c0_nor0" and pin == "B":
                        continue
                    if variant == "bad" and name == "spare_c1_flop0" and pin == "CLK":
                        inst.findITerm(pin).connect(clock)
                        continue
                    inst.findITerm(pin).connect(tie_net)

    if variant == "bad":
        spares["spare_c0_inv0"].findITerm("Y").connect(logic_input)

    for inst in spares.values():
        inst.setDoNotTouch(True)
    return block


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--variant", choices=("good", "bad", "empty"), required=True)
    parser.add_argument("--out", required=True, help="database to write")
    args = parser.parse_args()

    import odb
    database = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(database, lef)
    build(odb, database, args.variant)
    odb.write_db(database, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
