# -----------------------------------------------------------------------------
# test_count_cells.py    Cell count and hold buffer classes
# -----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "count_cells.py")
OPENROAD = shutil.which("openroad")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import count_cells

BUFFER   = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
FLOP     = "DFFHQNx1_ASAP7_75t_R"
SCAN     = "SDFHx4_ASAP7_75t_R"
GATE     = "NAND2xp5_ASAP7_75t_R"
MACRO    = "fakeregfile_64x64"
GATE_CELL = "ICGx1_ASAP7_75t_R"


def sample_netlist():
    netlist = count_cells.Netlist()

    # Lane data through the port buffer and two hold buffers to a flop
    netlist.add_port("rx_data0[0]", "INPUT", "rx_data0[0]")
    netlist.add_cell("input1", BUFFER, inputs={"A": "rx_data0[0]"}, outputs={"Y": "lane_in"})
    netlist.add_cell("hold1", BUFFER, inputs={"A": "lane_in"}, outputs={"Y": "lane_hold"})
    netlist.add_cell("hold2", BUFFER, inputs={"A": "lane_hold"}, outputs={"Y": "lane_d"})
    netlist.add_cell("lane_flop", FLOP, inputs={"D": "lane_d", "CLK": "rx_clk"}, outputs={"QN": "lane_q"})

    # Flop to macro input, with a second branch to a gate
    netlist.add_cell("hold3", BUFFER, inputs={"A": "lane_q"}, outputs={"Y": "sram_d"})
    netlist.add_cell("store", MACRO, "BLOCK", True, inputs={"wd_in[0]": "sram_d"})
    netlist.add_cell("side", GATE, inputs={"A": "sram_d", "B": "lane_q"}, outputs={"Y": "side_y"})

    # Scan path, and a branch that reaches both a macro and a scan input
    netlist.add_cell("hold4", BUFFER, inputs={"A": "side_y"}, outputs={"Y": "scan_si"})
    netlist.add_cell("scan_flop", SCAN, inputs={"SI": "scan_si", "D": "side_y"}, outputs={"QN": "scan_q"})
    netlist.add_cell("hold5", BUFFER, inputs={"A": "scan_q"}, outputs={"Y": "split"})
    netlist.add_cell("hold6", BUFFER, inputs={"A": "split"}, outputs={"Y": "split_sram"})
    netlist.add_cell("hold7", BUFFER, inputs={"A": "split"}, outputs={"Y": "split_scan"})
    netlist.add_cell("store2", MACRO, "BLOCK", True, inputs={"wd_in[1]": "split_sram"})
    netlist.add_cell("scan_flop2", SCAN, inputs={"SI": "split_scan"}, outputs={"QN": "scan_q2"})

    # Scan flop D pin is no scan path, and an inverter breaks the lane trace
    netlist.add_cell("hold8", BUFFER, inputs={"A": "scan_q2"}, outputs={"Y": "data_d"})
    netlist.add_cell("data_flop", SCAN, inputs={"D": "data_d"})
    netlist.add_cell("_0200_", INVERTER, inputs={"A": "rx_data0[0]"}, outputs={"Y": "lane_n"})
    netlist.add_cell("hold9", BUFFER, inputs={"A": "lane_n"}, outputs={"Y": "lane_n_d"})
    netlist.add_cell("lane_flop2", FLOP, inputs={"D": "lane_n_d"})

    # Inverter named like a hold buffer, and a buffer from synthesis
    netlist.add_cell("hold10", INVERTER, inputs={"A": "lane_q"}, outputs={"Y": "other_y"})
    netlist.add_cell("_0123_", BUFFER, inputs={"A": "other_y"}, outputs={"Y": "other_z"})
    netlist.add_cell("clkbuf_leaf_3_core_clk", BUFFER)
    netlist.add_cell("clkload7", INVERTER)
    netlist.add_cell("clkbuf_test_trunk", BUFFER)
    netlist.add_cell("u_clock.u_cell", BUFFER)

    # Physical cells
    netlist.add_cell("TAP_1", "TAPCELL_ASAP7_75t_L", "CORE_WELLTAP")
    netlist.add_cell("FILLER_1", "FILLERxp5_ASAP7_75t_R", "CORE_SPACER")
    netlist.add_cell("FILLER_2", "FILLER_ASAP7_75t_L", "CORE_SPACER")
    netlist.add_cell("DECAP_1", "DECAPx10_ASAP7_75t_R", "CORE_SPACER")
    netlist.add_cell("fill_3", "FILLxp5_custom", "CORE")
    netlist.add_cell("tie_1", "TIEHIx1_ASAP7_75t_R", "CORE_TIEHIGH")
    return netlist


# -----------------------------------------------------------------------------
# Hold buffer classes
# -----------------------------------------------------------------------------

def test_hold_classes():
    netlist = sample_netlist()
    expected = {
        "hold1": "lane inputs",
        "hold2": "lane inputs",
        "hold3": "SRAM inputs",
        "hold4": "scan paths",
        "hold5": "SRAM inputs",
        "hold6": "SRAM inputs",
        "hold7": "scan paths",
        "hold8": "other",
        "hold9": "other",
    }
    for name, group in expected.items():
        assert count_cells.classify_hold(netlist, name) == group, name
    assert not count_cells.is_hold(netlist, "hold10")


def test_chain_loads_stop_at_first_other_cell():
    netlist = sample_netlist()
    assert count_cells.chain_loads(netlist, "hold1") == [("lane_flop", "D")]
    assert sorted(count_cells.chain_loads(netlist, "hold5")) == [("scan_flop2", "SI"), ("store2", "wd_in[1]")]


def test_hold_summary():
    holds = count_cells.count_holds(sample_netlist())
    assert holds == {
        "SRAM inputs": {"buffers": 3, "chains": 2},
        "scan paths":  {"buffers": 2, "chains": 1},
        "lane inputs": {"buffers": 2, "chains": 1},
        "other":       {"buffers": 2, "chains": 2},
    }
    assert count_cells.summarize(sample_netlist())["hold_not_computed"] == ["axil-core"]


# -----------------------------------------------------------------------------
# Hold buffers between axil_clk and core_clk
# -----------------------------------------------------------------------------

def domain_netlist():
    netlist = count_cells.Netlist()
    netlist.clock_nets.update({"axil_clk", "core_clk", "gated_clk"})

    # axil register through a gate and two hold buffers to a core register
    netlist.add_cell("u_regs.control_q", FLOP, inputs={"D": "control_d", "CLK": "axil_clk"},
                     outputs={"QN": "control_q"})
    netlist.add_cell("_0300_", GATE, inputs={"A": "control_q", "B": "status_q"}, outputs={"Y": "control_y"})
    netlist.add_cell("hold1", BUFFER, inputs={"A": "control_y"}, outputs={"Y": "control_h"})
    netlist.add_cell("hold2", BUFFER, inputs={"A": "control_h"}, outputs={"Y": "mode_d"})
    netlist.add_cell("u_core.mode_q\\[0\\]", FLOP, inputs={"D": "mode_d", "CLK": "core_clk"},
                     outputs={"QN": "mode_q"})

    # core register through a hold buffer, an inverter and a gate to an axil register
    netlist.add_cell("u_core.status_q", FLOP, inputs={"D": "mode_q", "CLK": "core_clk"},
                     outputs={"QN": "status_q"})
    netlist.add_cell("hold3", BUFFER, inputs={"A": "status_q"}, outputs={"Y": "status_h"})
    netlist.add_cell("_0301_", INVERTER, inputs={"A": "status_h"}, outputs={"Y": "status_n"})
    netlist.add_cell("_0302_", GATE, inputs={"A": "status_n", "B": "control_q"}, outputs={"Y": "rdata_d"})
    netlist.add_cell("u_regs.rdata_q", FLOP, inputs={"D": "rdata_d", "CLK": "axil_clk"})

    # core to core, axil to a core scan input, and axil through a clock gate
    netlist.add_cell("hold4", BUFFER, inputs={"A": "mode_q"}, outputs={"Y": "mode_h"})
    netlist.add_cell("u_core.next_q", FLOP, inputs={"D": "mode_h", "CLK": "core_clk"})
    netlist.add_cell("hold5", BUFFER, inputs={"A": "control_q"}, outputs={"Y": "scan_h"})
    netlist.add_cell("u_core.scan_q", SCAN, inputs={"SI": "scan_h", "CLK": "core_clk"})
    netlist.add_cell("hold6", BUFFER, inputs={"A": "control_q"}, outputs={"Y": "enable_h"})
    netlist.add_cell("u_core.u_gate.u_icg", GATE_CELL, inputs={"ENA": "enable_h", "CLK": "core_clk"},
                     outputs={"GCLK": "gated_clk"})
    netlist.add_cell("u_core.gated_q", FLOP, inputs={"D": "mode_q", "CLK": "gated_clk"})
    return netlist


def domain_case():
    netlist = domain_netlist()
    sinks = count_cells.read_sinks(os.path.join(CASES, "cells_axil", "sta.tsv"))
    return netlist, count_cells.Domains(netlist, sinks)


def test_axil_core_both_directions():
    netlist, domains = domain_case()
    assert domains.unmatched == []
    expected = {
        "hold1": "axil-core",
        "hold2": "axil-core",
        "hold3": "axil-core",
        "hold4": "other",
        "hold5": "scan paths",
        "hold6": "other",
    }
    for name, group in expected.items():
        assert count_cells.classify_hold(netlist, name, domains) == group, name
    assert count_cells.classify_hold(netlist, "hold1") == "other"


def test_axil_core_summary():
    netlist, domains = domain_case()
    summary = count_cells.summarize(netlist, domains)
    assert list(summary["hold"]) == list(count_cells.CLASSES)
    assert summary["hold"]["axil-core"] == {"buffers": 3, "chains": 2}
    assert summary["hold_not_computed"] == []
    assert summary["hold_total"] == {"buffers": 6, "chains": 5}


def test_clock_sinks_not_in_database_are_listed():
    sinks = count_cells.read_sinks(os.path.join(CASES, "cells_axil", "sta.tsv"))
    domains = count_cells.Domains(sample_netlist(), sinks)
    assert "u_regs.control_q" in domains.unmatched


def test_clocks_file_missing_or_without_sinks_fails(tmp_path):
    with pytest.raises(count_cells.ClocksError, match="cannot read clocks file"):
        count_cells.read_sinks(str(tmp_path / "absent.tsv"))
    with pytest.raises(count_cells.ClocksError, match="no sink lines"):
        count_cells.read_sinks(os.path.join(CASES, "cells_axil", "no_sinks.tsv"))
    core_only = tmp_path / "core_only.tsv"
    core_only.write_text("sink\tcore_clk\tu_core.next_q/CLK\t0.29\n")
    with pytest.raises(count_cells.ClocksError, match="no axil_clk sink"):
        count_cells.read_sinks(str(core_only))
    cut = tmp_path / "cut.tsv"
    cut.write_text("sink\taxil_clk\n")
    with pytest.raises(count_cells.ClocksError, match="sink line not parsed"):
        count_cells.read_sinks(str(cut))


# -----------------------------------------------------------------------------
# Instance count and prefixes
# -----------------------------------------------------------------------------

def test_instance_count():
    counts = count_cells.count_instances(sample_netlist())
    assert counts == {"standard": 24, "macros": 2, "taps": 1, "fill": 4, "instances": 26}


def test_name_prefixes():
    assert count_cells.name_prefix("hold6748") == "hold"
    assert count_cells.name_prefix("rebuffer17212") == "rebuffer"
    assert count_cells.name_prefix("load_slew6661") == "load_slew"
    assert count_cells.name_prefix("clkbuf_leaf_29_core_clk_regs") == "clkbuf_leaf"
    assert count_cells.name_prefix("clkbuf_2_3__f_u_front.g_lane\\[0\\].u_capture.low_clk") == "clkbuf"
    assert count_cells.name_prefix("clkbuf_test_trunk") == "clkbuf_test_trunk"
    assert count_cells.name_prefix("_053447_") == count_cells.SYNTHESIS
    assert count_cells.name_prefix("u_clock_reset.u_axil_buffer.u_cell") == count_cells.SYNTHESIS


def test_prefix_summary():
    summary = count_cells.summarize(sample_netlist())
    assert summary["prefixes"]["hold"] == {"buffers": 9, "inverters": 1}
    assert summary["prefixes"]["input"] == {"buffers": 1, "inverters": 0}
    assert summary["prefixes"][count_cells.SYNTHESIS] == {"buffers": 2, "inverters": 1}
    assert summary["prefix_total"] == {"buffers": 14, "inverters": 3}
    assert summary["hold_total"] == {"buffers": 9, "chains": 6}


# -----------------------------------------------------------------------------
# Unreadable databases
# -----------------------------------------------------------------------------

def run_script(*arguments):
    if OPENROAD is None:
        pytest.fail("openroad is not installed, so count_cells.py cannot run")
    command = [OPENROAD, "-python", "-exit", SCRIPT, *arguments]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=120)


def test_missing_database_fails(tmp_path):
    path = tmp_path / "absent.odb"
    result = run_script("--odb", str(path), "--json", str(tmp_path / "counts.json"))
    assert result.returncode != 0
    assert f"cannot read {path}" in result.stderr
    assert not (tmp_path / "counts.json").exists()


def test_missing_clocks_file_fails(tmp_path):
    clocks = tmp_path / "sta.tsv"
    result = run_script("--odb", str(tmp_path / "6_final.odb"), "--clocks", str(clocks),
                        "--json", str(tmp_path / "counts.json"))
    assert result.returncode != 0
    assert f"cannot read clocks file {clocks}" in result.stderr
    assert not (tmp_path / "counts.json").exists()


def test_classes_out_without_clocks_fails(tmp_path):
    status = count_cells.main(["--odb", str(tmp_path / "6_final.odb"), "--classes-out", str(tmp_path / "c.tsv")])
    assert status == 1


def test_unreadable_database_fails(tmp_path):
    path = tmp_path / "text.odb"
    path.write_text("not a database\n")
    result = run_script("--odb", str(path))
    assert result.returncode != 0
    assert "not an OpenDB Database" in result.stderr
