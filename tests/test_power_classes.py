# -----------------------------------------------------------------------------
# test_power_classes.py    Power by cell group and its bad inputs
# -----------------------------------------------------------------------------

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "power")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import power_classes


def case(name):
    return os.path.join(CASES, name)


def test_groups_of_small_case():
    sums = power_classes.sum_groups(power_classes.parse_power(case("instances.tsv")),
                                    power_classes.parse_classes(case("classes.tsv")))
    cells = {group: row["cells"] for group, row in sums.items() if row["cells"]}
    assert cells == {
        "hold, axil-core": 1,
        "hold, scan paths": 1,
        "clock tree": 2,
        "clock gates and muxes": 1,
        "lockup latches": 1,
        "scan flops": 1,
        "other registers": 1,
        "macros": 1,
        "other logic": 1,
        "tap, fill and decap": 1,
    }
    assert sums["clock tree"]["total"] == pytest.approx(1.90301e-6)
    total = power_classes.add_rows(sums, power_classes.GROUPS)
    assert total["cells"] == 11


def test_bad_power_line_fails():
    with pytest.raises(power_classes.PowerError, match=r"bad_line.tsv:11: unparsed line: _0300_"):
        power_classes.parse_power(case("bad_line.tsv"))


def test_power_without_header_fails(tmp_path):
    path = tmp_path / "instances.tsv"
    path.write_text("hold1\tBUFx2_ASAP7_75t_R\t1e-7\t5e-8\t1e-10\t1.501e-7\n")
    with pytest.raises(power_classes.PowerError, match="not the header"):
        power_classes.parse_power(str(path))


def test_instance_count_mismatch_fails():
    with pytest.raises(power_classes.PowerError, match="10 instances in the power report, 11 in the database"):
        power_classes.sum_groups(power_classes.parse_power(case("missing_row.tsv")),
                                 power_classes.parse_classes(case("classes.tsv")))


def test_missing_power_report_fails(capsys):
    status = power_classes.main(["--power", case("absent.tsv"), "--classes", case("classes.tsv")])
    assert status == 1
    assert "cannot read power report" in capsys.readouterr().err
