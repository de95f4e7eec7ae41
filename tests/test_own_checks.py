# -----------------------------------------------------------------------------
# test_own_checks.py    The sign-off scripts fail on bad inputs
# -----------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_cells
import check_clock_slew
import check_clocks
import check_gray
import count_cells


def case_text(*parts):
    with open(os.path.join(CASES, *parts)) as handle:
        return handle.read()


# -----------------------------------------------------------------------------
# Clock skew and insertion
# -----------------------------------------------------------------------------

def test_clock_skew_insertion_and_missing_arrivals_fail():
    clocks, sinks, problems, _ = check_clocks.parse_sinks(case_text("clocks_bad", "func_slow.txt"))
    rows, failures = check_clocks.judge_clocks("func", "slow", clocks, sinks, problems)
    text = "\n".join(failures)
    assert "core_clk skew 95.5 ps over 80 ps" in text
    assert "core_clk insertion 395.5 ps over 350 ps" in text
    assert "axil_clk insertion 610.0 ps over 420 ps" in text
    assert "data_q[0]/CLK (register) has no clock arrival from rx_clk3" in text
    assert "valid_q/CLK (register) has no clock" in text
    assert "clock rx_clk3 reaches no sink" in text
    passed = {row["clock"]: row["passed"] for row in rows}
    assert passed["rx_clk0"] and not passed["core_clk"]


def test_clock_output_cut_short_fails():
    with pytest.raises(check_clocks.CheckError, match="unparsed line"):
        check_clocks.parse_sinks(case_text("clocks_bad", "truncated.txt"))
    with pytest.raises(check_clocks.CheckError, match="no END line"):
        check_clocks.parse_sinks(case_text("clocks_bad", "truncated.txt").rsplit("\n", 2)[0])


def test_clocks_without_database_fail(capsys):
    assert check_clocks.main(["--odb", os.path.join(CASES, "absent.odb")]) == 1
    assert "cannot run: missing" in capsys.readouterr().out


# -----------------------------------------------------------------------------
# Gray pointer buses
# -----------------------------------------------------------------------------

def test_gray_delay_skew_and_bus_query_fail():
    counts, bits = check_gray.parse_bits(case_text("gray_bad", "gray_slow.txt"))
    rows, failures = check_gray.judge_buses("slow", counts, bits)
    text = "\n".join(failures)
    assert "lane0.write: delay 849.0 ps over 800 ps" in text
    assert "lane0.write: skew 741.0 ps over 200 ps" in text
    assert "lane0.read: 6 first-stage flops found, expected 7" in text
    assert "lane0.read: bit 5 is launched by u_front.g_lane[0].u_align.read_pointer_q[5]" in text
    assert "lane3.read: 0 first-stage flops found" in text
    assert [row["bus"] for row in rows] == ["lane0.write"]


def test_gray_report_written_on_failure(tmp_path):
    report = tmp_path / "gray_buses.txt"
    assert check_gray.main(["--odb", os.path.join(CASES, "absent.odb"), "--report", str(report)]) == 1
    assert "check_gray: FAIL" in report.read_text()


# -----------------------------------------------------------------------------
# Cell mix and count
# -----------------------------------------------------------------------------

def test_cells_slvt_share_and_ceiling_fail():
    core, blockages, masters = check_cells.parse_cells(case_text("cells_bad", "cells.txt"))
    ceiling = check_cells.read_ceiling(os.path.join(CASES, "cells_bad", "limits.toml"))
    result, failures = check_cells.judge_cells(core, blockages, masters, ceiling)
    assert result["standard"] == 200
    assert result["physical"] == 80
    assert result["unplaced"] == 2
    assert result["keepout"] == pytest.approx(1200.0)
    assert failures == ["SLVT share 60.0% over 35%", "202 instances over 150 (1.5 x cells)"]


def test_cells_output_without_end_fails():
    text = case_text("cells_bad", "cells.txt").replace("END 7", "")
    with pytest.raises(check_cells.CheckError, match="no END line"):
        check_cells.parse_cells(text)


def bar_case_cells(text=None):
    core, blockages, masters = check_cells.parse_cells(text or case_text("cells_bars", "cells.txt"))
    ceiling = check_cells.read_ceiling(os.path.join(CASES, "cells_bars", "limits.toml"))
    return check_cells.judge_cells(core, blockages, masters, ceiling)


def bar_case_holds(**changes):
    counts = json.loads(case_text("cells_bars", "holds.json"))
    for name, value in changes.items():
        if value is None:
            del counts["hold"][name]
        else:
            counts["hold"][name]["buffers"] = value
    return json.dumps(counts)


def test_cells_at_instance_bar_pass():
    result, failures = bar_case_cells()
    assert result["instances"] == check_cells.INSTANCE_BAR == 60000
    assert failures == []


def test_cells_over_instance_bar_fail():
    text = case_text("cells_bars", "cells.txt").replace("17990 0", "17991 0")
    result, failures = bar_case_cells(text)
    assert failures == ["60001 instances over 60000"]


def test_hold_buffers_at_bar_pass():
    holds = check_cells.parse_holds(bar_case_holds())
    assert list(holds) == list(count_cells.CLASSES)
    assert check_cells.judge_holds(holds) == (2000, [])
    assert check_cells.HOLD_BAR == 2000


def test_hold_buffers_over_bar_fail():
    holds = check_cells.parse_holds(bar_case_holds(other=301))
    assert check_cells.judge_holds(holds) == (2001, ["2001 hold buffers over 2000"])


def test_hold_buffers_without_a_class_fail():
    with pytest.raises(check_cells.CheckError, match="no hold buffer count for 'lane inputs'"):
        check_cells.parse_holds(bar_case_holds(**{"lane inputs": None}))


def test_hold_buffers_without_axil_core_fail():
    counts = json.loads(bar_case_holds(**{"axil-core": None}))
    counts["hold_not_computed"] = ["axil-core"]
    with pytest.raises(check_cells.CheckError, match="hold classes not computed: axil-core"):
        check_cells.parse_holds(json.dumps(counts))


def run_cells_check(monkeypatch, capsys, tmp_path, cells, holds, *options):
    monkeypatch.setattr(check_cells, "check_inputs", lambda *paths: None)
    monkeypatch.setattr(check_cells, "run_openroad", lambda *arguments: cells)
    monkeypatch.setattr(check_cells, "run_count", lambda *arguments: holds)
    status = check_cells.main(["--odb", str(tmp_path / "6_final.odb"), "--work", str(tmp_path),
                               "--limits", os.path.join(CASES, "cells_bars", "limits.toml"), *options])
    return status, capsys.readouterr().out


def test_cells_check_at_bars_passes(monkeypatch, capsys, tmp_path):
    status, output = run_cells_check(monkeypatch, capsys, tmp_path,
                                     case_text("cells_bars", "cells.txt"), bar_case_holds())
    assert status == 0
    assert "bar 60000" in output
    assert "bar 2000" in output
    assert "hold, lane inputs" in output
    assert "hold, axil-core" in output
    assert "check_cells: PASS" in output


def test_cells_check_over_bars_fails(monkeypatch, capsys, tmp_path):
    cells = case_text("cells_bars", "cells.txt").replace("17990 0", "17991 0")
    status, output = run_cells_check(monkeypatch, capsys, tmp_path, cells, bar_case_holds(other=301))
    assert status == 1
    assert "FAIL  60001 instances over 60000" in output
    assert "FAIL  2001 hold buffers over 2000" in output
    assert "check_cells: FAIL" in output


def test_hold_count_session_failure_fails(monkeypatch, tmp_path):
    stale = tmp_path / "hold_buffers.json"
    stale.write_text(bar_case_holds())
    monkeypatch.setenv("OPENROAD", shutil.which("false"))
    with pytest.raises(check_cells.CheckError, match="count_cells.py stopped with status 1"):
        check_cells.run_count(str(tmp_path / "6_final.odb"), str(tmp_path / "sta.tsv"), str(tmp_path))
    assert not stale.exists()


def test_hold_count_always_gets_clocks(monkeypatch, capsys, tmp_path):
    commands = []

    def count(command, **options):
        commands.append(command)
        return subprocess.CompletedProcess(command, 1, "", "")

    monkeypatch.setattr(check_cells, "check_inputs", lambda *paths: None)
    monkeypatch.setattr(check_cells, "run_openroad", lambda *arguments: case_text("cells_bars", "cells.txt"))
    monkeypatch.setattr(check_cells.subprocess, "run", count)
    monkeypatch.setenv("OPENROAD", "openroad")
    check_cells.main(["--odb", str(tmp_path / "6_final.odb"), "--work", str(tmp_path),
                      "--limits", os.path.join(CASES, "cells_bars", "limits.toml")])
    clocks = commands[0][commands[0].index("--clocks") + 1]
    assert clocks == os.path.join(check_cells.ROOT, check_cells.CLOCKS)

    check_cells.main(["--odb", str(tmp_path / "6_final.odb"), "--work", str(tmp_path),
                      "--limits", os.path.join(CASES, "cells_bars", "limits.toml"),
                      "--clocks", str(tmp_path / "other.tsv")])
    assert commands[1][commands[1].index("--clocks") + 1] == str(tmp_path / "other.tsv")


def test_cells_check_without_clocks_file_fails(monkeypatch, capsys, tmp_path):
    monkeypatch.setattr(check_cells, "run_openroad", lambda *arguments: case_text("cells_bars", "cells.txt"))
    odb = tmp_path / "6_final.odb"
    odb.write_text("")
    status = check_cells.main(["--odb", str(odb), "--work", str(tmp_path), "--clocks", str(tmp_path / "sta.tsv"),
                               "--limits", os.path.join(CASES, "cells_bars", "limits.toml")])
    output = capsys.readouterr().out
    assert status == 1
    assert f"cannot count hold buffers: missing {tmp_path / 'sta.tsv'}" in output


# -----------------------------------------------------------------------------
# Clock-path slew
# -----------------------------------------------------------------------------

def test_clock_slew_over_limit_fails():
    limits = check_clock_slew.clock_path_limits(os.path.join(CASES, "clock_slew_bad", "func.sdc"))
    assert limits == [(60.0, "[get_clocks core_clk]")]
    found, pins = check_clock_slew.parse_slews(case_text("clock_slew_bad", "func_slow.txt"))
    table, failures = check_clock_slew.judge_slews("func", "slow", found, pins)
    assert len(failures) == 2
    assert "state_q[0]/CLK (SDFHx1_ASAP7_75t_L) on core_clk slew 75.2 ps over 60 ps" in failures[0]
    assert "rx_clk0 reaches clock pins but has no -clock_path limit" in failures[1]
    assert table[0]["pins"] == 3


def test_clock_slew_without_limit_fails(capsys):
    status = check_clock_slew.main(["--modes", "func", "--sdc",
                                    f"func={os.path.join(CASES, 'clock_slew_bad', 'no_limit.sdc')}"])
    output = capsys.readouterr().out
    assert status == 1
    assert "sets no set_max_transition -clock_path" in output
    assert "check_clock_slew: FAIL" in output


def test_clock_slew_limit_in_unread_form_fails():
    with pytest.raises(check_clock_slew.CheckError, match="not parsed"):
        check_clock_slew.clock_path_limits(os.path.join(CASES, "clock_slew_bad", "hidden.sdc"))


def test_clock_slew_missing_sdc_fails(capsys):
    status = check_clock_slew.main(["--modes", "func", "--sdc", f"func={os.path.join(CASES, 'absent.sdc')}"])
    assert status == 1
    assert "cannot run: missing" in capsys.readouterr().out


# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

def run_script(name, tmp_path, tools=("iverilog", "vvp", "yosys"), **variables):
    for tool in tools:
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed, so {name} cannot run")
    environment = dict(os.environ, WORK=str(tmp_path), **variables)
    return subprocess.run(["bash", os.path.join(ROOT, "scripts", name)], cwd=ROOT, env=environment,
                          capture_output=True, text=True, timeout=300)


def test_xprop_unknown_output_fails(tmp_path):
    result = run_script("sim_xprop.sh", tmp_path, NETLIST=os.path.join(CASES, "xprop_bad", "dpin_stand_in.v"))
    print(result.stdout)
    assert result.returncode == 1
    assert "XPROP ts_valid               3000" in result.stdout
    assert "XPROP ts_first                  0" in result.stdout
    assert "sim_xprop: FAIL" in result.stdout


def test_xprop_missing_netlist_fails(tmp_path):
    result = run_script("sim_xprop.sh", tmp_path, NETLIST=os.path.join(CASES, "absent.v"))
    assert result.returncode == 1
    assert "missing netlist" in result.stdout


def test_scan_chain_length_mismatch_fails(tmp_path):
    result = run_script("sim_scan.sh", tmp_path,
                        NETLIST=os.path.join(CASES, "scan_bad", "dpin_stand_in.v"),
                        CHAINS=os.path.join(CASES, "scan_bad", "scan_chains.json"))
    print(result.stdout)
    assert result.returncode == 1
    assert "SCAN     3       2         0           3              1  FAIL" in result.stdout
    assert "SCAN     2       2         0           2              0  PASS" in result.stdout
    assert "1 of 8 chains failed" in result.stdout


def test_scan_missing_chain_description_fails(tmp_path):
    result = run_script("sim_scan.sh", tmp_path,
                        NETLIST=os.path.join(CASES, "scan_bad", "dpin_stand_in.v"),
                        CHAINS=os.path.join(CASES, "absent.json"))
    assert result.returncode == 1
    assert "missing chain description" in result.stdout


NETLIST_TOOLS = ("verilator", "yosys")


def test_netlist_sim_missing_netlist_fails(tmp_path):
    result = run_script("sim_netlist.sh", tmp_path, NETLIST_TOOLS, NETLIST=os.path.join(CASES, "absent.v"))
    assert result.returncode == 1
    assert "sim_netlist: FAIL (missing netlist" in result.stdout


def test_netlist_sim_without_divider_fails(tmp_path):
    netlist = os.path.join(CASES, "xprop_bad", "dpin_stand_in.v")
    result = run_script("sim_netlist.sh", tmp_path, NETLIST_TOOLS, NETLIST=netlist)
    assert result.returncode == 1
    assert f"0 instances named u_clock_reset.divider_q* in {netlist}, expected 1" in result.stdout


def test_netlist_sim_with_two_dividers_fails(tmp_path):
    copy = """    DFFHQNx1_ASAP7_75t_L \\u_clock_reset.divider_q_copy  (.CLK(core_clk), .D(clk_div_align), .QN());
endmodule"""
    netlist = tmp_path / "dpin_two_dividers.v"
    netlist.write_text(case_text("netlist_bad", "dpin_stand_in.v").replace("endmodule", copy))
    result = run_script("sim_netlist.sh", tmp_path, NETLIST_TOOLS, NETLIST=str(netlist))
    assert result.returncode == 1
    assert "2 instances named u_clock_reset.divider_q*" in result.stdout


def test_netlist_sim_port_left_open_fails(tmp_path):
    text = case_text("netlist_bad", "dpin_stand_in.v")
    text = text.replace("scan_in, scan_out);", "scan_in, scan_out, scan_reset);")
    text = text.replace("input          test_mode, scan_en;", "input          test_mode, scan_en, scan_reset;")
    netlist = tmp_path / "dpin_open_port.v"
    netlist.write_text(text)
    result = run_script("sim_netlist.sh", tmp_path, NETLIST_TOOLS, NETLIST=str(netlist))
    assert result.returncode == 1
    assert "netlist ports the bench leaves open: scan_reset" in result.stdout


# Builds the bench against a stand-in whose AXI slave never answers, which
# takes about 75 s at four build jobs
def test_netlist_sim_failing_run_fails(tmp_path):
    result = run_script("sim_netlist.sh", tmp_path, NETLIST_TOOLS, STARTS="1",
                        NETLIST=os.path.join(CASES, "netlist_bad", "dpin_stand_in.v"))
    print(result.stdout)
    assert result.returncode == 1
    assert "Divider     u_clock_reset.divider_q$_DFF_P_ (DFFHQNx1_ASAP7_75t_L), blocking load" in result.stdout
    assert "FAIL (error in the log)" in result.stdout
    assert "sim_netlist: FAIL (runs failed: +test=axil/1)" in result.stdout
    assert "IQN = _1_;" in (tmp_path / "divider.v").read_text()
    assert "DFFHQNx1_ASAP7_75t_L_blocking \\u_clock_reset.divider_q" in (tmp_path / "dpin_netlist.v").read_text()


def test_spare_flop_tied_is_not_a_sink_but_an_unclocked_spare_fails():
    clocks, sinks, problems, _ = check_clocks.parse_sinks(case_text("clocks_bad", "spares.txt"))
    assert not any(sink["name"].startswith("spare_") for sink in sinks)
    text = "\n".join(problems)
    assert "spare_c0_flop0" not in text
    assert "spare_c1_flop0/CLK (register) has no clock" in text
