# ------------------------------------------------------------------
# test_derate.py: lag under the timing derate, timing keys
# ------------------------------------------------------------------

import re
import subprocess
import sys

import pytest

import support
from support import ANALYSES, planning_target

sys.path.insert(0, str(support.REPO))

from egeria_cts import config  # noqa: E402
from egeria_cts.errors import InputError  # noqa: E402

# Both rows are rounded, so the scaling is held to half a picosecond.
SCALE_TOLERANCE = 0.5


# ==================================================================
# Lag rows
# ==================================================================

def generated_clock(problem):
    return next(clock for clock in problem["clocks"] if clock["generated"])


def lag_instances(problem, clock):
    return sorted({s["instance"] for s in problem["sinks"] if s["clock"] == clock})


def lag_rows(report, clock):
    rows = {}
    for labels, name, value in report.leaves("lag"):
        if "lag" not in re.split(r"[._\- ]+", name.lower()):
            continue
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            continue
        if labels.get("clock") != clock:
            continue
        key = (labels.get("instance"), labels.get("mode"), labels.get("corner"),
               labels.get("analysis"))
        rows.setdefault(key, []).append(float(value))
    return rows


def derated_lags(run):
    """Late and early lag per instance, mode and corner, each from exactly one row."""
    problem = run.problem
    clock = generated_clock(problem)
    instances = lag_instances(problem, clock["name"])
    assert instances, f"{clock['name']} has no sink instance"

    rows = lag_rows(run.report(), clock["name"])
    lags, failures = {}, []
    for instance in instances:
        for mode in problem["modes"]:
            for corner in clock["generated"]["lag_window"]:
                place = (instance, mode["name"], corner)
                pair = {}
                for analysis in ANALYSES:
                    values = rows.get(place + (analysis,), [])
                    if len(values) == 1:
                        pair[analysis] = values[0]
                    else:
                        failures.append(f"{' '.join(place)} {analysis}: {len(values)} lag rows")
                lags[place] = pair

    unlabelled = sorted(str(key) for key in rows if None in key)
    failures += [f"lag row without instance, mode, corner or analysis: {key}" for key in unlabelled]
    assert not failures, "\n".join(failures)
    return lags


# ==================================================================
# Lag under derate
# ==================================================================

def test_derated_lag_scales_and_stays_in_window(planned):
    # A planner that ignores the derate gives one lag row per corner, or equal late and early lags.
    run = planned("chip_derate")
    run.require_success()
    problem = run.problem
    derate = problem["settings"]["derate"]
    window = generated_clock(problem)["generated"]["lag_window"]

    failures = []
    for (instance, mode, corner), lag in sorted(derated_lags(run).items()):
        low, high = window[corner]
        undelayed = (lag["late"] + lag["early"]) / 2
        for analysis, factor in (("late", 1 + derate), ("early", 1 - derate)):
            label = f"{instance} {mode} {corner} {analysis}: lag {lag[analysis]:.2f}"
            expected = factor * undelayed
            if abs(lag[analysis] - expected) > SCALE_TOLERANCE:
                failures.append(f"{label}, {factor:g} times {undelayed:.2f} is {expected:.2f}")
            if not low <= lag[analysis] <= high:
                failures.append(f"{label} outside [{low}, {high}]")
    assert not failures, "\n".join(failures)


def test_planned_lag_sits_mid_derated_window(planned):
    # A planner that ignores the derate gives no early row, so no planned lag can be rebuilt.
    run = planned("chip_derate")
    run.require_success()
    problem = run.problem
    derate = problem["settings"]["derate"]
    clock = generated_clock(problem)
    master = clock["generated"]["master"]

    failures = []
    for (instance, mode, corner), lag in sorted(derated_lags(run).items()):
        low, high = clock["generated"]["lag_window"][corner]
        middle = (low / (1 - derate) + high / (1 + derate)) / 2

        # Either clock's spread may move one pin's lag, so twice the master's target is allowed.
        allowance = 2 * planning_target(problem, master, mode)
        undelayed = (lag["late"] + lag["early"]) / 2
        if abs(undelayed - middle) > allowance:
            failures.append(f"{instance} {mode} {corner}: planned lag {undelayed:.1f} is more "
                            f"than {allowance} ps from {middle:.1f}")
    assert not failures, "\n".join(failures)


def test_empty_derated_lag_window_is_an_error(planned):
    # A planner that ignores the derate plans this window and writes its files.
    control = planned("chip_lag_narrow")
    assert control.status == 0, f"the window does not plan without derate: {control.describe()}"

    run = planned("chip_derate_narrow")
    derate = run.problem["settings"]["derate"]
    low, high = generated_clock(run.problem)["generated"]["lag_window"]["ss"]
    assert high / (1 + derate) < low / (1 - derate), "the case's derated range is not empty"

    assert run.status == 2, run.describe()
    lines = run.error_lines()
    assert len(lines) == 1 and lines[0].startswith(support.ERROR_PREFIX), lines
    line = lines[0]
    assert "clk_div" in line, f"clock not named: {line}"
    assert re.search(r"\bss\b|\bslow\b", line), f"corner not named: {line}"
    assert re.search(r"(?<![\d.])0?\.05(?!\d)|(?<![\d.])5(\.0+)?\s*%", line), \
        f"derate {derate} not named: {line}"
    assert run.written_files() == [], f"files written: {run.written_files()}"


# ==================================================================
# Timing keys
# ==================================================================

# Input files are left absent so that check can never reach OpenROAD.
BASE_CONFIG = """\
[design]
odb  = "top.odb"
lefs = ["tech.lef", "cells.lef"]
sdc  = { func = "func.sdc" }

[[corner]]
name = "ss"
role = "slow"
libs = ["cells_ss.lib"]

[[corner]]
name = "ff"
role = "fast"
libs = ["cells_ff.lib"]

[[partition]]
master = "mc_channel"
lef    = "mc_channel.lef"
lib    = { ss = "mc_channel_ss.lib", ff = "mc_channel_ff.lib" }

[trunk]
buffers = ["BUFx12f_ASAP7_75t_R", "BUFx8_ASAP7_75t_R"]
layers  = [["M6", "M5"]]

[wire]
M5 = { r = 19.3, c = 0.172 }
M6 = { r = 11.9, c = 0.176 }

[schedule]
hold_margin = 20
"""

VALID_TIMING = ["derate      = 0.05", "signal_wire = { r = 32.3, c = 0.173 }"]

BAD_TIMING = {
    "derate_0.3":             ("derate = 0.3", "timing.derate"),
    "derate_negative":        ("derate = -0.05", "timing.derate"),
    "signal_wire_r_zero":     ("signal_wire = { r = 0.0, c = 0.173 }", "timing.signal_wire"),
    "signal_wire_r_negative": ("signal_wire = { r = -32.3, c = 0.173 }", "timing.signal_wire"),
    "signal_wire_c_zero":     ("signal_wire = { r = 32.3, c = 0.0 }", "timing.signal_wire"),
    "signal_wire_c_negative": ("signal_wire = { r = 32.3, c = -0.173 }", "timing.signal_wire"),
}


def write_config(folder, timing):
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "egeria.toml"
    path.write_text(BASE_CONFIG + "\n[timing]\n" + "\n".join(timing) + "\n")
    return path


def check(path):
    try:
        result = subprocess.run([str(support.LAUNCHER), "check", str(path)], capture_output=True,
                                text=True, timeout=support.TIMEOUT, cwd=path.parent)
    except subprocess.TimeoutExpired:
        pytest.fail(f"check did not finish within {support.TIMEOUT} s")
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    return result.returncode, lines


def files_in(folder):
    return sorted(str(path) for path in folder.rglob("*") if path.is_file())


@pytest.mark.parametrize("name", sorted(BAD_TIMING))
def test_bad_timing_value_is_rejected(tmp_path, name):
    # A planner without the timing keys refuses [timing] as unknown or stops at the absent database.
    line, key = BAD_TIMING[name]
    path = write_config(tmp_path, [line])
    status, lines = check(path)
    assert status == 2, f"exit {status}: {lines}"
    assert len(lines) == 1 and lines[0].startswith(support.ERROR_PREFIX), lines
    assert key in lines[0], f"{key} not named: {lines[0]}"
    assert "unknown" not in lines[0].lower(), f"{key} is taken as unknown: {lines[0]}"
    assert files_in(tmp_path) == [str(path)], f"files written: {files_in(tmp_path)}"


def test_unknown_timing_key_is_rejected(tmp_path):
    # A planner that skips [timing] passes the stray key and stops at the absent database instead.
    valid = write_config(tmp_path / "valid", VALID_TIMING)
    try:
        config.load(str(valid))
    except InputError as error:
        pytest.fail(f"a valid [timing] table is refused: {error}")

    path = write_config(tmp_path / "stray", VALID_TIMING + ["guard_band = 10"])
    status, lines = check(path)
    assert status == 2, f"exit {status}: {lines}"
    assert len(lines) == 1 and lines[0].startswith(support.ERROR_PREFIX), lines
    assert "guard_band" in lines[0], f"unknown key not named: {lines[0]}"
    assert files_in(path.parent) == [str(path)], f"files written: {files_in(path.parent)}"
