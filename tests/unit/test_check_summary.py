# ------------------------------------------------------------------
# test_check_summary.py: schedule margins and held summary lines
# ------------------------------------------------------------------

import re
import subprocess
import sys

import pytest

import support

# Appended rather than inserted, so that a copy of the package named on
# PYTHONPATH is imported ahead of the one in the repository.
sys.path.append(str(support.REPO))

from egeria_cts import config, flow  # noqa: E402
from egeria_cts.cli import summary  # noqa: E402
from egeria_cts.errors import InputError  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402

import test_crossings  # noqa: E402
import test_derate  # noqa: E402
from test_crossings import CHIP9_WINDOW, REACHABLE_WINDOW, channel_problem, crossing  # noqa: E402


# ==================================================================
# Schedule margins
# ==================================================================

# schedule lines, then the margins as loaded
ACCEPTED = {
    "hold_margin_zero":     (["hold_margin = 0"], {"hold_margin": 0.0, "crossing_margin": 0.0}),
    "crossing_margin_zero": (["hold_margin = 20", "crossing_margin = 0"],
                             {"hold_margin": 20.0, "crossing_margin": 0.0}),
}

# schedule lines, then the key that the error must name
REFUSED = {
    "hold_margin_negative":           (["hold_margin = -1"], "schedule.hold_margin"),
    "hold_margin_negative_crossing":  (["hold_margin = -1", "crossing_margin = 5"], "schedule.hold_margin"),
    "crossing_margin_negative":       (["hold_margin = 20", "crossing_margin = -0.5"],
                                       "schedule.crossing_margin"),
    "crossing_margin_negative_zero":  (["hold_margin = 0", "crossing_margin = -0.5"],
                                       "schedule.crossing_margin"),
}


def write_schedule(folder, lines):
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "egeria.toml"
    base = test_derate.BASE_CONFIG.rsplit("[schedule]", 1)[0]
    path.write_text(base + "[schedule]\n" + "\n".join(lines) + "\n")
    return path


def build(path):
    try:
        result = subprocess.run([str(support.LAUNCHER), "build", str(path)], capture_output=True,
                                text=True, timeout=support.TIMEOUT, cwd=path.parent)
    except subprocess.TimeoutExpired:
        pytest.fail(f"build did not finish within {support.TIMEOUT} s")
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    return result.returncode, lines


@pytest.mark.parametrize("name", sorted(ACCEPTED))
def test_zero_margin_is_accepted(tmp_path, name):
    lines, expected = ACCEPTED[name]
    path = write_schedule(tmp_path, lines)
    try:
        loaded = config.load(str(path))
    except InputError as error:
        pytest.fail(f"{name}: refused on load: {error}")
    found = {key: loaded["schedule"][key] for key in expected}
    assert found == expected, f"{name}: margins {found}, expected {expected}"

    # The database is absent, so check stops on it, but never on a schedule key.
    status, output = test_derate.check(path)
    assert status in (0, 2), f"{name}: exit {status}: {output}"
    assert not any("schedule." in line for line in output), f"{name}: schedule refused: {output}"


@pytest.mark.parametrize("name", sorted(REFUSED))
def test_negative_margin_is_refused_on_load(tmp_path, name):
    lines, key = REFUSED[name]
    path = write_schedule(tmp_path, lines)
    with pytest.raises(InputError) as caught:
        config.load(str(path))
    assert key in str(caught.value), f"{name}: {key} not named: {caught.value}"
    assert test_derate.files_in(tmp_path) == [str(path)], f"files written: {test_derate.files_in(tmp_path)}"


@pytest.mark.parametrize("command", ["check", "build"])
@pytest.mark.parametrize("name", sorted(REFUSED))
def test_negative_margin_stops_command(tmp_path, name, command):
    lines, key = REFUSED[name]
    path = write_schedule(tmp_path, lines)
    status, output = test_derate.check(path) if command == "check" else build(path)
    assert status == 2, f"{name}: {command} exit {status}: {output}"
    assert len(output) == 1 and output[0].startswith(support.ERROR_PREFIX), output
    assert key in output[0], f"{name}: {key} not named: {output[0]}"
    assert "unknown" not in output[0].lower(), f"{name}: {key} taken as unknown: {output[0]}"
    assert test_derate.files_in(tmp_path) == [str(path)], f"files written: {test_derate.files_in(tmp_path)}"


# ==================================================================
# Held lines
# ==================================================================

def planned_summary(problem):
    parsed = Problem(problem)
    plan, _ = flow.make_plan(parsed)
    return plan, summary(parsed, plan)


def held_lines(text):
    return [line for line in text.splitlines() if line.split()[:1] == ["held"]]


def setup_held_problem():
    # the case of test_crossings' setup_held_run
    problem = channel_problem(REACHABLE_WINDOW, [test_crossings.SETUP_SHORT, test_crossings.HOLD_KEPT])
    problem["settings"]["crossing_margin"] = 12.0
    return problem


def all_held_problem():
    # hold bound 160 ps at FF, below the window's 180
    return channel_problem(CHIP9_WINDOW, [crossing("hold", "clk_ctrl", "clk_div", "ff", -95.0)])


def narrow_range_problem():
    # FF range 130 to 150 ps, which the lag reaches
    return channel_problem(REACHABLE_WINDOW, [crossing("hold", "clk_ctrl", "clk_div", "ff", -105.0),
                                              crossing("hold", "clk_div", "clk_ctrl", "ff", 178.0)])


def no_crossing_problem():
    return channel_problem(REACHABLE_WINDOW, [])


HELD = {"setup": setup_held_problem, "all": all_held_problem}
NOT_HELD = {"narrow_range": narrow_range_problem, "no_crossing": no_crossing_problem}


@pytest.mark.parametrize("level", sorted(HELD))
def test_held_clock_has_summary_line(level):
    plan, text = planned_summary(HELD[level]())
    assert set(plan.held) == {"clk_div"} and plan.held["clk_div"][0] == level, \
        f"the case does not give {level} crossings up: {plan.held}"
    message = plan.held["clk_div"][1]

    lines = held_lines(text)
    assert len(lines) == 1, f"{len(lines)} held lines, expected one\n{text}"
    assert message in lines[0], f"held line does not give the error\nline:  {lines[0]}\nerror: {message}"

    # The error names the clock and crossings of its own, so only the rest of the line is read.
    rest = lines[0].replace(message, " ").lower()
    assert re.search(r"\bclk_div\b", rest), f"clock not named outside the error: {lines[0]}"
    if level == "setup":
        assert "setup" in rest, f"held line does not say the setup crossings were given up: {lines[0]}"
    else:
        assert "setup" not in rest, f"held line says only the setup crossings were given up: {lines[0]}"


@pytest.mark.parametrize("name", sorted(NOT_HELD))
def test_plan_without_held_clock_has_no_held_line(name):
    plan, text = planned_summary(NOT_HELD[name]())
    assert plan.held == {}, f"{name}: crossings given up: {plan.held}"
    assert any(line.split()[:2] == ["clock", "clk_div"] for line in text.splitlines()), \
        f"{name}: summary does not list clk_div\n{text}"
    assert held_lines(text) == [], f"{name}: held line without a held clock\n{text}"
