# -----------------------------------------------------------------------------
# test_eco_base.py    The start stage's patch, order file and order generator
# -----------------------------------------------------------------------------
# The start stage (flow/eco.mk, do-eco-base) applies flow/eco_base.patch to
# release 1.1's flow and puts flow/eco_base_order.tcl beside it. These tests
# apply the patch to release 1.1's clock_tree.tcl from its commit, run the
# patched order procedures in tclsh on stand-in instances, and run
# scripts/eco_base_order.tcl on a small database built here.

import os
import re
import shutil
import subprocess
import textwrap

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PATCH = os.path.join(ROOT, "flow", "eco_base.patch")
ORDER = os.path.join(ROOT, "flow", "eco_base_order.tcl")
GENERATOR = os.path.join(ROOT, "scripts", "eco_base_order.tcl")
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")


def tool(name):
    path = shutil.which(name)
    if path is None:
        pytest.fail(f"{name} is not installed, so this test cannot run")
    return path


def base_commit():
    with open(os.path.join(ROOT, "flow", "eco.mk")) as handle:
        match = re.search(r"^BASE_COMMIT\s*=\s*([0-9a-f]{40})\s*$", handle.read(), re.M)
    assert match, "BASE_COMMIT not found in flow/eco.mk"
    return match.group(1)


def release_file(path):
    result = subprocess.run([tool("git"), "show", f"{base_commit()}:{path}"],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, f"git show of release 1.1's {path} failed: {result.stderr}"
    return result.stdout


def apply_patch(folder, text):
    os.makedirs(os.path.join(folder, "flow"), exist_ok=True)
    with open(os.path.join(folder, "flow", "clock_tree.tcl"), "w") as handle:
        handle.write(text)
    with open(PATCH) as patch:
        return subprocess.run([tool("patch"), "-d", folder, "-p1", "-s", "--no-backup-if-mismatch"],
                              stdin=patch, capture_output=True, text=True)


@pytest.fixture(scope="module")
def patched(tmp_path_factory):
    folder = str(tmp_path_factory.mktemp("base"))
    result = apply_patch(folder, release_file("flow/clock_tree.tcl"))
    assert result.returncode == 0, result.stdout + result.stderr
    shutil.copy(ORDER, os.path.join(folder, "flow", "clock_base_order.tcl"))
    return folder


def tcl(script):
    return subprocess.run([tool("tclsh")], input=script, capture_output=True, text=True)


def test_patch_replaces_the_handle_sorts(patched):
    with open(os.path.join(patched, "flow", "clock_tree.tcl")) as handle:
        text = handle.read()
    assert "lsort -unique $leaves" not in text
    assert "lsort -unique $gates" not in text
    assert "lsort -unique $cells" not in text
    assert "set leaves [clock_base_order $stem $leaves]" in text
    assert "set gates [clock_base_by_name $gates]" in text
    assert "foreach inst [clock_base_by_name $cells] {" in text


def test_patch_fails_on_another_file(tmp_path):
    text = release_file("flow/clock_tree.tcl").replace(
        "set leaves [lsort -unique $leaves]", "set leaves [lsort $leaves]")
    result = apply_patch(str(tmp_path), text)
    assert result.returncode != 0


def test_order_file_lists_each_lane():
    result = tcl(f"source {{{ORDER}}}\n"
                 "dict for {stem names} $::clock_base_order { puts [list $stem $names] }\n")
    assert result.returncode == 0, result.stderr
    lanes = {}
    for line in result.stdout.splitlines():
        stem, names = line.split(" ", 1)
        lanes[stem] = names
    assert sorted(lanes) == [f"clkbuf_rx{lane}" for lane in range(4)]
    for lane in range(4):
        names = re.findall(r"clkbuf_\d_\d+__f_\S+?clk_regs", lanes[f"clkbuf_rx{lane}"])
        assert len(names) == 8 and len(set(names)) == 8
        assert all(f"g_lane\\[{lane}\\]" in name for name in names)


ORDER_SCRIPT = textwrap.dedent("""\
    source {%s}
    # Stand-in instances: a command per instance that answers getName
    set insts {}
    foreach name $names {
        set handle inst_[llength $insts]
        proc $handle {method} [list return $name]
        lappend insts $handle
    }
    set ::clock_base_order [dict create clkbuf_rx0 $listed]
    if {[catch {clock_base_order clkbuf_rx0 $insts} result]} {
        puts "error: $result"
    } else {
        puts [lmap inst $result {$inst getName}]
    }
    puts [lmap inst [clock_base_by_name $insts] {$inst getName}]
""")


def run_order(patched, names, listed):
    script = (f"set names {{{' '.join(names)}}}\nset listed {{{' '.join(listed)}}}\n"
              + ORDER_SCRIPT % os.path.join(patched, "flow", "clock_tree.tcl"))
    result = tcl(script)
    assert result.returncode == 0, result.stderr
    return result.stdout.splitlines()


def test_order_follows_the_list(patched):
    # Duplicates, as the tree walk gives one entry for each register
    names = ["b3", "a1", "c2", "b3", "z9", "d4", "a1"]
    ordered, by_name = run_order(patched, names, ["c2", "a1", "b3"])
    assert ordered.split() == ["c2", "a1", "b3", "d4", "z9"]
    assert by_name.split() == ["a1", "b3", "c2", "d4", "z9"]


def test_order_stops_on_a_listed_name_not_on_the_tree(patched):
    ordered, _ = run_order(patched, ["a1", "b3"], ["a1", "q7", "b3"])
    assert ordered.startswith("error: clock: listed leaf buffer q7 is not on the clkbuf_rx0 tree")


# Four lane head nets as clock_flatten_tree leaves them: the head buffer's
# output, then a clock gate, then the leaf buffers connected in the order
# given. A stray pin goes onto lane 2's head net when asked.
DATABASE_SCRIPT = textwrap.dedent("""\
    import odb, sys
    tech_lef, cell_lef, out, stray = sys.argv[1:5]
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    odb.read_lef(db, cell_lef)
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, "order_case")
    def inst(master, name):
        return odb.dbInst.create(block, db.findMaster(master), name)
    for lane in range(4):
        stem = "clkbuf_rx%%d" %% lane
        net = odb.dbNet.create(block, stem + "_head_net")
        inst("BUFx16f_ASAP7_75t_SL", stem + "_head").findITerm("Y").connect(net)
        inst("ICGx8DC_ASAP7_75t_SL", "gate%%d" %% lane).findITerm("CLK").connect(net)
        for index in %s:
            inst("BUFx12f_ASAP7_75t_SL", "leaf%%d_%%d" %% (lane, index)).findITerm("A").connect(net)
        if stray == "1" and lane == 2:
            inst("DFFHQNx1_ASAP7_75t_SL", "stray_flop").findITerm("CLK").connect(net)
    odb.write_db(db, out)
""")

CONNECTED = [5, 2, 7, 0, 3]


def generate(tmp_path, stray):
    openroad = tool("openroad")
    script = tmp_path / "case.py"
    script.write_text(DATABASE_SCRIPT % CONNECTED)
    odb_file = tmp_path / "case.odb"
    result = subprocess.run([openroad, "-python", "-exit", str(script),
                             os.path.join(LEF, "asap7_tech_1x_201209.lef"),
                             os.path.join(LEF, "asap7sc7p5t_28_SL_1x_220121a.lef"),
                             str(odb_file), stray],
                            capture_output=True, text=True)
    assert result.returncode == 0 and odb_file.exists(), result.stdout + result.stderr
    out = tmp_path / "order.tcl"
    environment = dict(os.environ, ODB=str(odb_file), SHA256="0" * 64, OUT=str(out))
    result = subprocess.run([openroad, "-no_init", "-exit", GENERATOR],
                            capture_output=True, text=True, env=environment)
    return result, out


def test_generator_gives_the_connection_order(tmp_path):
    result, out = generate(tmp_path, "0")
    assert result.returncode == 0, result.stdout + result.stderr
    listed = tcl(f"source {{{out}}}\nputs [dict get $::clock_base_order clkbuf_rx1]\n")
    assert listed.returncode == 0, listed.stderr
    assert listed.stdout.split() == [f"leaf1_{index}" for index in CONNECTED]


def test_generator_stops_on_a_stray_pin(tmp_path):
    result, out = generate(tmp_path, "1")
    assert result.returncode != 0
    assert "eco_base_order: FAIL clkbuf_rx2_head_net: unexpected pin stray_flop/CLK" in result.stdout + result.stderr
    assert not out.exists()
