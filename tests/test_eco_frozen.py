# -----------------------------------------------------------------------------
# test_eco_frozen.py    The frozen table follows the patch's swept gates
# -----------------------------------------------------------------------------

import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "eco_frozen")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import eco_frozen

PATCH = os.path.join(CASE, "patch.json")


def run(*arguments):
    sys.argv = ["eco_frozen.py", *arguments]
    return eco_frozen.main()


def test_written_table_passes(tmp_path):
    table = tmp_path / "eco_frozen.toml"
    assert run("--patch", PATCH, "--out", str(table)) == 0
    assert run("--patch", PATCH, "--out", str(table), "--check") == 0
    assert '"_075110_",' in table.read_text()


def test_table_missing_a_swept_gate_fails(tmp_path, capsys):
    table = tmp_path / "eco_frozen.toml"
    run("--patch", PATCH, "--out", str(table))
    table.write_text(table.read_text().replace('    "_075111_",\n', ""))
    assert run("--patch", PATCH, "--out", str(table), "--check") == 1
    assert "FAIL" in capsys.readouterr().out


def test_missing_table_fails(tmp_path, capsys):
    assert run("--patch", PATCH, "--out", str(tmp_path / "none.toml"), "--check") == 1
    assert "FAIL" in capsys.readouterr().out


def test_patch_without_swept_gates_fails(tmp_path, capsys):
    patch = tmp_path / "patch.json"
    patch.write_text(json.dumps({"removed": {}}))
    assert run("--patch", str(patch), "--out", str(tmp_path / "t.toml")) == 1
    assert "FAIL" in capsys.readouterr().out
