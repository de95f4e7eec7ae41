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
import plain_sdc
import readme
import scan_chains

PORTS = os.path.join(CASE, "ports.sv")
STITCHED = os.path.join(CASE, "scan_chains.json")
COPIED = ["dpin.lef", "dpin.v", "dpin_func_ss.sdc", "dpin_func_ff.sdc", "dpin_shift_ss.sdc", "dpin_shift_ff.sdc",
          "dpin_slow.spef", "dpin_fast.spef", "dpin_func_ss.lib", "dpin_func_ff.lib", "dpin_shift_ss.lib",
          "dpin_shift_ff.lib", "dpin_gray_buses.txt"]
SLACK_CASE = os.path.join(ROOT, "tests", "cases", "handoff_slack")
ARCS_CASE = os.path.join(ROOT, "tests", "cases", "handoff_arcs")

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
    assert output.count(" without  PASS") == 4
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


def sources_file(path):
    path.write_text("source /opt/signoff/sdc.tcl\n" + path.read_text())


def tcl_budget(path):
    edit(path, "set_input_delay 450 -clock [get_clocks {core_clk_io}] [get_ports {ts_ready}]",
         "set arrival [at_mean_arrival core_clk]\nset_input_delay {*}$arrival 450 [get_ports {ts_ready}]")


def tcl_loop(path):
    path.write_text(path.read_text() + "foreach bit {0 1} { set_load 10 [get_ports scan_out[$bit]] }\n")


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
    ("lib_func_ff",  truncate,     "OpenSTA cannot read it"),
    ("lib_shift_ff", slow_voltage, "nom_voltage 0.63 V, the fast libraries have 0.77 V"),
    ("lib_func_ss",  drop_pin,     "pins missing (test_mode)"),
    ("spef_slow", other_design,    "*DESIGN is dpout"),
    ("spef_slow", unknown_net,     "OpenSTA: Warning"),
    ("spef_fast", truncate,        "syntax error"),
    ("sdc_func_ss",  unknown_port,  "port 'axil_wvalid' not found"),
    ("sdc_func_ss",  sources_file,  "not plain SDC: 'source' is not an SDC command"),
    ("sdc_func_ff",  tcl_budget,    "not plain SDC: 'set' is not an SDC command and 2 more"),
    ("sdc_shift_ff", tcl_loop,      "not plain SDC: 'foreach' is not an SDC command"),
    ("sdc_shift_ss", no_scan_clock, "no clock scan_clk"),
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
    status, output = check(handoff, tmp_path, capsys, "scan", "spef_slow", "sdc_func_ss")
    assert status == 1
    assert output.count("no netlist to read it with") == 3


# -----------------------------------------------------------------------------
# Hand-off timing against sign-off
# -----------------------------------------------------------------------------

def read_slacks(path):
    """Worst slacks of a hand-off run as the timer sessions give them (ps)."""
    found = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            mode, corner, setup, hold = line.split()
            found[(mode, corner)] = {"max": float(setup), "min": float(hold)}
    return found


def test_slack_within_tolerance_passes(capsys):
    rows = check_handoff.compare_slacks(read_slacks(os.path.join(SLACK_CASE, "handoff.txt")),
                                        check_handoff.signoff_slacks(os.path.join(SLACK_CASE, "report.json")))
    assert len(rows) == 8
    assert all(row[-1] == "PASS" for row in rows)


def test_budget_moved_by_10_ps_fails(capsys):
    handoff = read_slacks(os.path.join(SLACK_CASE, "handoff.txt"))
    handoff[("func", "ss")]["max"] -= 10.0
    rows = check_handoff.compare_slacks(handoff, check_handoff.signoff_slacks(os.path.join(SLACK_CASE, "report.json")))
    check_handoff.print_slacks(rows)
    print(capsys.readouterr().out)
    failed = [row for row in rows if row[-1] == "FAIL"]
    assert [row[:3] for row in failed] == [("func", "ss", "setup")]
    assert abs(failed[0][5] + 10.0) < 0.01


def test_missing_slack_fails(tmp_path):
    report = json.load(open(os.path.join(SLACK_CASE, "report.json")))
    del report["figures"]["hold_slack_shift_FF_ns"]
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    with pytest.raises(check_handoff.CheckError, match="no figure hold_slack_shift_FF_ns"):
        check_handoff.signoff_slacks(str(path))
    handoff = read_slacks(os.path.join(SLACK_CASE, "handoff.txt"))
    del handoff[("shift", "ff")]
    rows = check_handoff.compare_slacks(handoff, check_handoff.signoff_slacks(os.path.join(SLACK_CASE, "report.json")))
    assert [row[-1] for row in rows if row[:2] == ("shift", "ff")] == ["FAIL", "FAIL"]


# -----------------------------------------------------------------------------
# Arcs on every signal port
# -----------------------------------------------------------------------------

def test_port_without_arc_fails(capsys):
    ports = check_handoff.lef_signal_ports(open(os.path.join(ARCS_CASE, "dpin.lef")).read())
    assert "VDD" not in ports and "ts_ready" in ports
    arcs = check_handoff.liberty_arcs(open(os.path.join(ARCS_CASE, "dpin.lib")).read())
    models = {session: arcs for session in check_handoff.SESSIONS}
    missing = check_handoff.port_arcs(ports, models)
    assert not check_handoff.print_port_arcs(ports, models, missing)
    output = capsys.readouterr().out
    print(output)
    assert output.count("    ts_ready: no arc") == 4
    assert "test_mode scan_en: held at 0 by case analysis" in output
    assert "axil_bresp[0]: tied low in the netlist" in output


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
    text = open(os.path.join(CASE, "dpin_func_ss.lib")).read()
    with pytest.raises(ValueError, match="no pin VDD"):
        liberty_supplies.supply_pins(text)


def test_repeated_arcs_taken_out():
    text = open(os.path.join(CASE, "dpin_func_ss.lib")).read()
    timing = text[text.index("      timing() {", text.index('pin("ts_valid")')):text.index('pin("test_mode")')]
    timing = timing[:timing.rindex("    }")]
    doubled = text.replace(timing, timing + timing, 1)
    cleaned, removed = liberty_supplies.distinct_arcs(doubled)
    assert removed == 1 and cleaned == text


def test_plain_sdc_written_from_session(tmp_path):
    raw = tmp_path / "raw.sdc"
    raw.write_text(
        "current_design dpin\n"
        "create_clock -name core_clk -period 1000.000000 [get_ports {core_clk}]\n"
        "set_clock_uncertainty -setup 30.000000 core_clk\n"
        "set_case_analysis 0 [get_ports {test_mode}]\n"
        "set_input_delay 450.000000 -clock [get_clocks {core_clk}] -max -add_delay "
        "-reference_pin [get_pins {u_reg/CLK}] [get_ports {ts_ready}]\n"
        "set_false_path -hold\\\n    -from [get_clocks {core_clk}]\\\n    -to [get_clocks {rx_clk0}]\n"
        "set_max_transition -clock_path 60.000000 [get_clocks {core_clk}]\n")
    arrivals = tmp_path / "arrivals.txt"
    arrivals.write_text("core_clk u_reg/CLK 270.466 317.025 1000.000 0.000 500.000\n")
    source = tmp_path / "func.sdc"
    source.write_text("# Functional mode releases the test controls.\nset_case_analysis 0 [get_ports test_mode]\n\n"
                      "# The lane clock has no fixed phase to core_clk.\n"
                      "set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]\n")
    out = tmp_path / "dpin_func_ss.sdc"
    assert plain_sdc.main(["--raw", str(raw), "--arrivals", str(arrivals), "--source", str(source),
                           "--mode", "func", "--corner", "ss", "--out", str(out)]) == 0
    text = out.read_text()
    assert "set_clock_latency -max 317.025 [get_clocks {core_clk_io}]" in text
    assert "set_input_delay 450 -clock [get_clocks {core_clk_io}] -max -add_delay [get_ports {ts_ready}]" in text
    assert "-from [get_clocks {core_clk core_clk_io}]" in text
    assert "# The lane clock has no fixed phase to core_clk." in text
    assert "set_max_transition -clock_path 60 [get_clocks {core_clk}]" in text
    assert "reference_pin" not in text and not plain_sdc.plain_problems(text)

    # An exception without a written reason stops the writer.
    source.write_text("set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]\n")
    assert plain_sdc.main(["--raw", str(raw), "--arrivals", str(arrivals), "--source", str(source),
                           "--mode", "func", "--corner", "ss", "--out", str(tmp_path / "bad.sdc")]) == 1
