# -----------------------------------------------------------------------------
# test_check_spares.py    The spare check fails where it should
# -----------------------------------------------------------------------------

import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "spares_bad")
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEF_FILES = [os.path.join(LEF, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef", "fakeregfile_64x64.lef")]
OPENROAD = shutil.which("openroad")


def openroad(script, *arguments):
    if OPENROAD is None:
        pytest.fail("openroad is not installed, so the spare check cannot run")
    command = [OPENROAD, "-python", "-exit", script, *arguments]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def make_case(folder, variant):
    path = os.path.join(folder, f"{variant}.odb")
    result = openroad(os.path.join(CASE, "make_case.py"), "--variant", variant, "--out", path,
                      "--lef", *LEF_FILES)
    assert result.returncode == 0, result.stdout + result.stderr
    return path


def run_check(path):
    result = openroad(os.path.join(ROOT, "scripts", "check_spares.py"), "--odb", path)
    print(result.stdout)
    return result


def test_good_case_passes(tmp_path):
    result = run_check(make_case(str(tmp_path), "good"))
    assert result.returncode == 0
    assert "spare check: 0 failed" in result.stdout
    assert "PASS  spares/coverage" in result.stdout


def test_bad_case_fails(tmp_path):
    result = run_check(make_case(str(tmp_path), "bad"))
    assert result.returncode == 1
    for item in ("mix", "placement", "macros", "keepout", "overlap", "inputs", "outputs", "flops", "coverage"):
        assert f"FAIL  spares/{item}" in result.stdout
    assert "cluster 1 has no mux" in result.stdout
    assert "spare_c1_buf0 is PLACED" in result.stdout
    assert "spare_c0_xor0 on u_eb_ram" in result.stdout
    assert "spare_c0_nor0/B is open" in result.stdout
    assert "spare_c0_inv0/Y drives u_logic" in result.stdout
    assert "spare_c1_flop0/CLK is on clock net core_clk" in result.stdout
    assert "u_far_q to cluster" in result.stdout


def test_no_spares_fails(tmp_path):
    result = run_check(make_case(str(tmp_path), "empty"))
    assert result.returncode == 1
    assert "FAIL  spares/count" in result.stdout
    assert "FAIL  spares/found" in result.stdout


def test_missing_database_fails():
    result = run_check(os.path.join(CASE, "absent.odb"))
    assert result.returncode == 1
    assert "FAIL  inputs" in result.stdout
