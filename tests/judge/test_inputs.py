# ------------------------------------------------------------------
# test_inputs.py: the judge stops on a missing or broken input
# ------------------------------------------------------------------

import glob
import os
import re

from conftest import clone, replace, run_judge


def corner_spef(out, role_words):
    for path in sorted(glob.glob(os.path.join(out, "*.spef"))):
        name = os.path.basename(path).lower()
        if any(word in name for word in role_words):
            return os.path.basename(path)
    raise AssertionError(f"no SPEF for {role_words} in {out}")


def first_model(views):
    """The first master's model at its first corner, relative to the views folder."""
    masters = sorted(name for name in os.listdir(views) if os.path.isfile(os.path.join(views, name, f"{name}.v")))
    master = masters[0]
    libs = sorted(path for path in glob.glob(os.path.join(views, master, f"{master}_*.lib"))
                  if "." not in os.path.basename(path)[len(master) + 1:-len(".lib")])
    return master, os.path.relpath(libs[0], views)


def test_missing_top_spef_stops_the_judge(case, tmp_path):
    out = clone(case["out"], tmp_path / "out", skip={corner_spef(case["out"], ("ss", "slow"))})
    result = run_judge(tmp_path / "work", out=out)
    assert result.returncode == 2
    assert "SPEF" in result.stderr
    assert not os.path.exists(tmp_path / "work" / "judge.json")


def test_missing_mode_sdc_stops_the_judge(case, tmp_path):
    out = clone(case["out"], tmp_path / "out", skip={"bypass.sdc"})
    result = run_judge(tmp_path / "work", out=out)
    assert result.returncode == 2
    assert "bypass" in result.stderr


def test_model_without_clock_tree_groups_stops_the_judge(case, tmp_path):
    views = clone(case["views"], tmp_path / "views")
    master, relative = first_model(case["views"])
    with open(os.path.join(case["views"], relative)) as handle:
        text = handle.read()
    stripped = re.sub(r"timing_type\s*:\s*(min|max)_clock_tree_path", "timing_type : combinational", text)
    assert stripped != text
    replace(views, relative, stripped)
    result = run_judge(tmp_path / "work", views=views)
    assert result.returncode == 2
    assert "clock-tree-path" in result.stderr or "clock_tree_path" in result.stderr


def test_model_with_one_clock_tree_group_stops_the_judge(case, tmp_path):
    views = clone(case["views"], tmp_path / "views")
    master, relative = first_model(case["views"])
    with open(os.path.join(case["views"], relative)) as handle:
        text = handle.read()
    replace(views, relative, text.replace("max_clock_tree_path", "combinational"))
    result = run_judge(tmp_path / "work", views=views)
    assert result.returncode == 2
    assert "min_clock_tree_path" in result.stderr


def test_insertion_file_without_a_pin_stops_the_judge(case, tmp_path):
    views = clone(case["views"], tmp_path / "views")
    master, relative = first_model(case["views"])
    relative = relative[:-len(".lib")] + ".insertion.json"
    replace(views, relative, '{"slews_ps": [10], "pins": {"no_such_pin": {"registers": 1, "rise_mean_ps": [1], '
                             '"rise_earliest_ps": [1], "rise_latest_ps": [1]}}}')
    result = run_judge(tmp_path / "work", views=views)
    assert result.returncode == 2
    assert "insertion" in result.stderr


def test_broken_sdc_fails_the_sessions(case, tmp_path):
    out = clone(case["out"], tmp_path / "out")
    with open(os.path.join(case["out"], "func.sdc")) as handle:
        text = handle.read()
    replace(out, "func.sdc", text + "\nset_input_delay -clock no_such_clock 10 [all_inputs]\n")
    result = run_judge(tmp_path / "work", out=out, extra=("--only", "top"))
    assert result.returncode == 2
    assert "top_func" in result.stderr and "no_such_clock" in result.stderr


def test_sdc_that_stops_the_session_fails_the_judge(case, tmp_path):
    out = clone(case["out"], tmp_path / "out")
    with open(os.path.join(case["out"], "bypass.sdc")) as handle:
        text = handle.read()
    replace(out, "bypass.sdc", text + "\ncreate_clock -period [expr {1 / 0}] [all_inputs]\n")
    result = run_judge(tmp_path / "work", out=out, extra=("--only", "top"))
    assert result.returncode == 2
    assert "top_bypass" in result.stderr


def test_top_spef_without_a_trunk_net_fails_the_trunk(case, judged, tmp_path):
    trunk_net = judged["data"]["trunk"][0]["net_names"][0]
    name = corner_spef(case["out"], ("ff", "fast"))
    out = clone(case["out"], tmp_path / "out")
    with open(os.path.join(case["out"], name)) as handle:
        lines = handle.read().split("\n")

    # Nets may be named through the SPEF's name map
    names = {trunk_net}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1].replace("\\", "") == trunk_net:
            names.add(words[0])
    kept = []
    skipping = False
    for line in lines:
        if line.startswith("*D_NET "):
            skipping = line.split()[1] in names
        if not skipping:
            kept.append(line)
        if line.startswith("*END"):
            skipping = False
    assert len(kept) < len(lines)
    replace(out, name, "\n".join(kept))
    result = run_judge(tmp_path / "work", out=out, extra=("--only", "top"))
    assert result.returncode == 2
    assert f"trunk net {trunk_net} has no parasitics" in result.stderr


def test_sink_without_a_clock_stops_the_judge(case, judged, tmp_path):
    sink = judged["data"]["balance"][0]["sinks"][0]["sink"]
    out = clone(case["out"], tmp_path / "out")
    with open(os.path.join(case["out"], "func.sdc")) as handle:
        text = handle.read()
    replace(out, "func.sdc", text + f"\nset_case_analysis 0 [get_pins {{{sink}}}]\n")
    result = run_judge(tmp_path / "work", out=out, extra=("--only", "top"))
    assert result.returncode == 2
    assert f"unclocked: {sink}" in result.stderr


def test_session_over_its_time_fails_the_judge(case, tmp_path):
    result = run_judge(tmp_path / "work", extra=("--only", "top", "--timeout", "1"))
    assert result.returncode == 2
    assert "timed out" in result.stderr


def test_netlist_with_an_unknown_cell_fails_the_link(case, tmp_path):
    out = clone(case["out"], tmp_path / "out")
    name = next(name for name in os.listdir(case["out"]) if name.endswith(".v"))
    with open(os.path.join(case["out"], name)) as handle:
        text = handle.read()
    text, count = re.subn(r"\bBUFx2_ASAP7_75t_R\b", "BUFx2_NO_SUCH_CELL", text, count=1)
    assert count == 1
    replace(out, name, text)
    result = run_judge(tmp_path / "work", out=out, extra=("--only", "top"))
    assert result.returncode == 2
    assert "link_design" in result.stderr


def test_partition_spef_of_another_master_fails_the_flat_sessions(case, tmp_path):
    views = clone(case["views"], tmp_path / "views")
    masters = sorted(name for name in os.listdir(case["views"])
                     if os.path.isfile(os.path.join(case["views"], name, f"{name}.v")))
    first, second = masters[0], masters[1]
    spefs = sorted(glob.glob(os.path.join(case["views"], first, f"{first}_*.spef")))
    relative = os.path.relpath(spefs[0], case["views"])
    corner = os.path.basename(spefs[0])[len(first) + 1:-len(".spef")]
    os.remove(os.path.join(views, relative))
    os.symlink(os.path.join(case["views"], second, f"{second}_{corner}.spef"), os.path.join(views, relative))
    result = run_judge(tmp_path / "work", views=views)
    assert result.returncode == 2
    assert "flat_" in result.stderr
    assert "have no parasitics" in result.stderr or "spef:" in result.stderr
