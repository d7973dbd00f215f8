# ------------------------------------------------------------------
# test_compare.py: doctored judge files fail the comparison
# ------------------------------------------------------------------

import copy
import json

from conftest import run_compare


def as_run(data, run, signoff=True):
    doctored = copy.deepcopy(data)
    doctored["run"]["run"] = run
    if signoff:
        doctored["signoff"] = {"runs": {"signoff": {"verdict": "PARTIAL", "figures": {}},
                                        "signoff_logic": {"verdict": "PARTIAL", "figures": {}}},
                               "missing": [],
                               "checks": {"drc": {"status": "pass", "failed_items": 0, "items": 3}}}
    return doctored


def passing_tool(data):
    """The baseline relabelled as the tool, with every bar that the tool must meet made to pass."""
    tool = as_run(data, "tool")
    for item in tool["balance"]:
        item["spread"] = 0.5 * item["window"]
        item["pass"] = True
    for item in tool["lag"]:
        item["lag"] = sum(item["window"]) / 2
        item["pass"] = True
    for item in tool["flat"]:
        item["hold"]["violations"] = 0
        for crossing in item["crossings"]:
            crossing["hold"]["violations"] = 0
    for item in tool["trunk"]:
        item["violations"] = []
    tool["placement"]["legal"] = True
    return tool


def files(tmp_path, base, tool, rerun=None):
    paths = []
    for name, data in (("base", base), ("tool", tool), ("rerun", rerun)):
        if data is None:
            continue
        path = tmp_path / f"{name}.json"
        path.write_text(json.dumps(data))
        paths += [f"--{name}", str(path)]
    return paths


def test_tool_equal_to_baseline_passes(judged, tmp_path):
    base = as_run(judged["data"], "base")
    result = run_compare(*files(tmp_path, base, passing_tool(judged["data"]), as_run(judged["data"], "rerun")))
    assert result.returncode == 0, result.stdout + result.stderr


def test_worse_setup_fails(judged, tmp_path):
    tool = passing_tool(judged["data"])
    slow = next(item for item in tool["flat"] if item["role"] == "slow")
    slow["setup"]["wns"] -= 1.0
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 1
    assert "failed bars: setup" in result.stderr


def test_crossing_setup_violation_fails(judged, tmp_path):
    tool = passing_tool(judged["data"])
    slow = next(item for item in tool["flat"] if item["role"] == "slow")
    slow["crossing_setup"]["wns"] = -0.5
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 1
    assert "failed bars: setup" in result.stderr


def test_wider_spread_fails_balance(judged, tmp_path):
    tool = passing_tool(judged["data"])
    tool["balance"][0]["spread"] = tool["balance"][0]["window"] + 0.1
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 1
    assert "balance" in result.stderr


def test_hold_violation_fails(judged, tmp_path):
    tool = passing_tool(judged["data"])
    tool["flat"][-1]["hold"]["violations"] = 1
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 1
    assert "hold" in result.stderr


def test_area_over_three_percent_fails(judged, tmp_path):
    tool = passing_tool(judged["data"])
    tool["area"]["chip_area"] = round(judged["data"]["area"]["chip_area"] * 1.031, 4)
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 1
    assert "area" in result.stderr


def test_more_drc_items_than_rerun_noise_fails(judged, tmp_path):
    tool = passing_tool(judged["data"])
    tool["signoff"]["checks"]["drc"]["failed_items"] = 2
    rerun = as_run(judged["data"], "rerun")
    rerun["signoff"]["checks"]["drc"]["failed_items"] = 1
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool, rerun))
    assert result.returncode == 1
    assert "other checks" in result.stderr


def test_missing_signoff_fails_other_checks(judged, tmp_path):
    tool = passing_tool(judged["data"])
    tool["signoff"] = None
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 1
    assert "other checks" in result.stderr


def test_missing_logic_signoff_fails_other_checks(judged, tmp_path):
    tool = passing_tool(judged["data"])
    tool["signoff"]["runs"]["signoff_logic"] = None
    tool["signoff"]["missing"] = ["signoff_logic"]
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 1
    assert "other checks" in result.stderr


def test_signoff_check_that_errors_fails_other_checks(judged, tmp_path):
    tool = passing_tool(judged["data"])
    tool["signoff"]["checks"]["drc"]["status"] = "error"
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 1
    assert "other checks" in result.stderr


def test_missing_section_is_an_error(judged, tmp_path):
    tool = passing_tool(judged["data"])
    del tool["flat"]
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 2
    assert "flat" in result.stderr


def test_word_in_place_of_a_figure_is_an_error(judged, tmp_path):
    tool = passing_tool(judged["data"])
    next(item for item in tool["flat"] if item["role"] == "slow")["setup"]["tns"] = "0"
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 2


def test_wrong_run_label_is_an_error(judged, tmp_path):
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), as_run(judged["data"], "base")))
    assert result.returncode == 2
    assert "expected 'tool'" in result.stderr


def test_partial_judge_is_an_error(judged, tmp_path):
    tool = passing_tool(judged["data"])
    tool["partial"] = "top-level sessions only"
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 2


def test_widened_window_in_the_tool_file_does_not_pass(judged, tmp_path):
    tool = passing_tool(judged["data"])
    tool["balance"][0]["window"] *= 10
    tool["balance"][0]["spread"] = tool["balance"][0]["window"] / 2
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 1
    assert "balance" in result.stderr


def test_widened_lag_window_in_the_tool_file_does_not_pass(judged, tmp_path):
    tool = passing_tool(judged["data"])
    tool["lag"][0]["window"] = [0, 1000]
    tool["lag"][0]["lag"] = 500
    result = run_compare(*files(tmp_path, as_run(judged["data"], "base"), tool))
    assert result.returncode == 1
    assert "lag" in result.stderr
