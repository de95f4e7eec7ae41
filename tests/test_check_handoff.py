# -----------------------------------------------------------------------------
# test_check_handoff.py    The hand-off read-back fails on bad views
# -----------------------------------------------------------------------------

import json
import os
import shutil
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "handoff_good")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "scripts", "handoff"))

import abstract_lef
import check_handoff
import liberty_supplies
import readme
import scan_chains

PORTS = os.path.join(CASE, "ports.sv")
STITCHED = os.path.join(CASE, "scan_chains.json")
COPIED = ["dpin.lef", "dpin.v", "dpin_func.sdc", "dpin_shift.sdc", "dpin_slow.spef", "dpin_fast.spef",
          "dpin_slow.lib", "dpin_fast.lib", "dpin_gray_buses.txt"]

# The stand-in netlist uses cells of three libraries, which load far faster
# than the flow's full list.
LIBRARY_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBRARIES = {
    "SLOW_LIB_FILES": ["asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
                       "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"],
    "FAST_LIB_FILES": ["asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
                       "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz"],
}


def write_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        pytest.fail("the KLayout Python module is not installed, so the GDS case cannot be written")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dpin")
    buffer = layout.create_cell("BUFx2_ASAP7_75t_R")
    buffer.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 0.324, 0.27))
    top.insert(db.DCellInstArray(buffer.cell_index(), db.DTrans(db.DVector(6.0, 6.0))))
    top.shapes(layout.layer(10, 0)).insert(db.DBox(0, 0, 20, 32))
    bits, _ = check_handoff.rtl_ports(PORTS)
    labels = layout.layer(20, 0)
    for place, name in enumerate(sorted(bits) + ["VDD", "VSS"]):
        top.shapes(labels).insert(db.DText(name, db.DTrans(db.DVector(1.0 + place * 0.5, 1.0))))
    layout.write(str(path))


@pytest.fixture
def handoff(tmp_path, monkeypatch):
    for variable, names in LIBRARIES.items():
        monkeypatch.setenv(variable, " ".join(os.path.join(LIBRARY_FOLDER, name) for name in names))
    folder = tmp_path / "handoff"
    folder.mkdir()
    for name in COPIED:
        shutil.copy(os.path.join(CASE, name), folder / name)
    write_gds(folder / "dpin.gds")
    assert scan_chains.main(["--netlist", str(folder / "dpin.v"), "--stitched", STITCHED,
                             "--out", str(folder / "dpin_scan_chains.json")]) == 0
    assert readme.main(["--handoff", str(folder), "--results", "tests/cases/handoff_good"]) == 0
    return folder


def check(folder, tmp_path, capsys, *views):
    capsys.readouterr()
    arguments = ["--handoff", str(folder), "--work", str(tmp_path / "work"), "--rtl", PORTS]
    if views:
        arguments += ["--views", *views]
    status = check_handoff.main(arguments)
    output = capsys.readouterr().out
    print(output)
    return status, output


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


# -----------------------------------------------------------------------------
# Good folder
# -----------------------------------------------------------------------------

def test_good_views_pass(handoff, tmp_path, capsys):
    status, output = check(handoff, tmp_path, capsys)
    assert status == 0
    for view, name in check_handoff.VIEWS:
        assert any(line.startswith(view) and name in line and "  PASS  " in line for line in output.splitlines()), view
    assert "8 chains of 1 to 2 flops (9), 1 lockup latches, traced in the netlist" in output
    assert "check_handoff: PASS" in output


# -----------------------------------------------------------------------------
# Bad views
# -----------------------------------------------------------------------------

def remove(path):
    path.unlink()


def empty(path):
    path.write_text("")


def garbage(path):
    path.write_text("this is not a layout\n" * 40)


def truncate(path):
    text = path.read_text()
    path.write_text(text[:len(text) // 2])


def block_keepout(path):
    edit(path, "    LAYER M5 ;\n     RECT  0 9.72 20 32 ;\n     RECT  5.022 0 20 9.72 ;",
         "    LAYER M5 ;\n     RECT  0 0 20 32 ;")


def open_outside(path):
    edit(path, "    LAYER M3 ;\n     RECT  0 9.72 20 32 ;", "    LAYER M3 ;\n     RECT  0 16 20 32 ;")


def open_mesh(path):
    edit(path, "    LAYER M8 ;\n     RECT  0 0 20 32 ;", "    LAYER M8 ;\n     RECT  0 9.72 20 32 ;")


def block_supply(path):
    edit(path, "     RECT  0 0 20 32 ;\n  END", "     RECT  0 0 20 32 ;\n    LAYER M9 ;\n     RECT  0 0 20 32 ;\n  END")


def rename_port(path):
    text = path.read_text().replace("ts_valid", "ts_valid_q")
    path.write_text(text)


def unknown_cell(path):
    edit(path, "AND2x2_ASAP7_75t_R scan_out_gate_7", "AND9x9_ASAP7_75t_R scan_out_gate_7")


def slow_voltage(path):
    edit(path, "nom_voltage : 0.77;", "nom_voltage : 0.63;")


def drop_pin(path):
    edit(path, '    pin("test_mode") {\n      direction : input;\n      capacitance : 0.5;\n    }\n', "")


def other_design(path):
    edit(path, '*DESIGN "dpin"', '*DESIGN "dpout"')


def unknown_net(path):
    edit(path, "*D_NET chain1_si", "*D_NET chain1_absent")


def unknown_port(path):
    path.write_text(path.read_text() + "set_input_delay -clock core_clk 100 [get_ports axil_wvalid]\n")


def no_scan_clock(path):
    path.write_text(path.read_text().replace("scan_clk", "test_clk"))


def swap_chains(path):
    text = path.read_text().replace("chain2_flop0", "chain_swap").replace("chain3_flop0", "chain2_flop0")
    path.write_text(text.replace("chain_swap", "chain3_flop0"))


def wrong_inversion(path):
    description = json.loads(path.read_text())
    description["chains"][1]["cells"][0]["inverting"] = False
    path.write_text(json.dumps(description))


def seven_chains(path):
    description = json.loads(path.read_text())
    description["chains"].pop()
    path.write_text(json.dumps(description))


def drop_gray_row(path):
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("fast   lane3.read")))


def no_commit(path):
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("Commit")))


BAD_VIEWS = [
    ("gds",       remove,          "missing"),
    ("lef",       empty,           "empty"),
    ("gds",       garbage,         "KLayout cannot read it"),
    ("lef",       block_keepout,   "the keep-out 5.022 x 9.720 um is blocked on M5"),
    ("lef",       open_outside,    "the outline outside the keep-out is open on M3"),
    ("lef",       open_mesh,       "the outline is open on M8"),
    ("lef",       block_supply,    "OBS on M9"),
    ("netlist",   rename_port,     "ports missing (ts_valid)"),
    ("netlist",   unknown_cell,    "Yosys cannot read it"),
    ("lib_fast",  truncate,        "OpenSTA cannot read it"),
    ("lib_fast",  slow_voltage,    "nom_voltage 0.63 V, the fast libraries have 0.77 V"),
    ("lib_slow",  drop_pin,        "pins missing (test_mode)"),
    ("spef_slow", other_design,    "*DESIGN is dpout"),
    ("spef_slow", unknown_net,     "OpenSTA: Warning"),
    ("spef_fast", truncate,        "syntax error"),
    ("sdc_func",  unknown_port,    "port 'axil_wvalid' not found"),
    ("sdc_shift", no_scan_clock,   "no clock scan_clk"),
    ("scan",      swap_chains,     "chain 2 differs from the netlist"),
    ("scan",      wrong_inversion, "chain 1 differs from the netlist at cell 0"),
    ("scan",      seven_chains,    "7 chains, expected 8"),
    ("gray",      drop_gray_row,   "1 of 16 bus rows missing (fast lane3.read)"),
    ("readme",    no_commit,       "gives no commit"),
]


@pytest.mark.parametrize("view,spoil,message", BAD_VIEWS, ids=[f"{view}-{spoil.__name__}" for view, spoil, _ in BAD_VIEWS])
def test_bad_view_fails(handoff, tmp_path, capsys, view, spoil, message):
    name = dict(check_handoff.VIEWS)[view]
    spoil(handoff / name)
    status, output = check(handoff, tmp_path, capsys, view)
    assert status == 1
    row = next(line for line in output.splitlines() if line.startswith(view))
    assert "  FAIL  " in row and message in row
    assert "check_handoff: FAIL" in output


def test_views_without_netlist_fail(handoff, tmp_path, capsys):
    (handoff / "dpin.v").unlink()
    status, output = check(handoff, tmp_path, capsys, "scan", "spef_slow", "sdc_func")
    assert status == 1
    assert output.count("no netlist to read it with") == 3


# -----------------------------------------------------------------------------
# View writers
# -----------------------------------------------------------------------------

def test_scan_description_against_other_order_fails(tmp_path, capsys):
    stitched = json.loads(open(STITCHED).read())
    cells = stitched["chains"][0]["cells"]
    cells[0], cells[2] = cells[2], cells[0]
    path = tmp_path / "scan_chains.json"
    path.write_text(json.dumps(stitched))
    status = scan_chains.main(["--netlist", os.path.join(CASE, "dpin.v"), "--stitched", str(path),
                               "--out", str(tmp_path / "description.json")])
    assert status == 1
    assert "chain 0 differs from the stitched order at position 0" in capsys.readouterr().out
    assert not (tmp_path / "description.json").exists()


def test_abstract_without_supply_blockage_fails():
    text = open(os.path.join(CASE, "dpin.lef")).read()
    with pytest.raises(ValueError, match="no layer M9"):
        abstract_lef.open_layers(text, ["M9"])
    assert "LAYER M8" not in abstract_lef.open_layers(text, ["M8"]).split("  OBS")[1]


def test_abstract_keepout_opened(tmp_path):
    # An abstract blocked on M1 to M9 over the whole outline, as OpenROAD
    # writes it, becomes the good case's.
    good = open(os.path.join(CASE, "dpin.lef")).read()
    head = good.split("  OBS\n")[0]
    whole = "".join(f"    LAYER M{index} ;\n     RECT  0 0 20 32 ;\n" for index in range(1, 10))
    source = tmp_path / "dpin_abstract.lef"
    source.write_text(head + "  OBS\n" + whole + "  END\nEND dpin\nEND LIBRARY\n")
    keepout = [str(value) for value in check_handoff.keepout_box(20, 32)]
    assert abstract_lef.main(["--keepout", *keepout, str(source), str(tmp_path / "dpin.lef")]) == 0
    assert (tmp_path / "dpin.lef").read_text() == good
    with pytest.raises(ValueError, match="not a box inside the outline"):
        abstract_lef.cut_keepout(good, (0, 0, 25, 9.72), abstract_lef.SIGNAL_LAYERS)


def test_model_without_supply_pins_fails():
    text = open(os.path.join(CASE, "dpin_slow.lib")).read()
    with pytest.raises(ValueError, match="no pin VDD"):
        liberty_supplies.supply_pins(text)
