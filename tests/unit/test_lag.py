# ------------------------------------------------------------------
# test_lag.py: generated clock lag against its window
# ------------------------------------------------------------------

import re

import support
from support import planning_target

ROUNDING = 0.05


def lag_instances(problem, clock):
    return sorted({s["instance"] for s in problem["sinks"] if s["clock"] == clock})


def test_unreachable_lag_window_is_an_error(planned):
    run = planned("chip_lag_unmet")
    assert run.status == 2, run.describe()
    lines = run.error_lines()
    assert len(lines) == 1 and lines[0].startswith(support.ERROR_PREFIX), lines
    assert "clk_div" in lines[0], f"clock not named: {lines[0]}"

    numbers = {float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", lines[0])}
    window = run.problem["clocks"][1]["generated"]["lag_window"]
    assert any(set(bounds) <= numbers for bounds in window.values()), \
        f"no corner's window {window} is named in {lines[0]}"
    assert run.written_files() == [], f"files written: {run.written_files()}"


def test_lag_sits_mid_window_at_both_corners(chip_run):
    problem, report = chip_run.problem, chip_run.report()
    clock = next(c for c in problem["clocks"] if c["generated"])
    master = clock["generated"]["master"]
    failures = []
    for instance in lag_instances(problem, clock["name"]):
        for mode in problem["modes"]:
            # Each clock's own spread may move one pin either way.
            allowance = 2 * planning_target(problem, master, mode["name"])
            for corner, (low, high) in clock["generated"]["lag_window"].items():
                lag = report.lag(clock["name"], instance, mode["name"], corner)
                middle = (low + high) / 2
                label = f"{instance} {mode['name']} {corner}: lag {lag:.1f}"
                if not low <= lag <= high:
                    failures.append(f"{label} outside [{low}, {high}]")
                elif abs(lag - middle) > allowance:
                    failures.append(f"{label} more than {allowance} ps from {middle}")
                reported = report.lag_window(clock["name"], instance, mode["name"], corner)
                if max(abs(reported[0] - low), abs(reported[1] - high)) > ROUNDING:
                    failures.append(f"{label}: report window {reported}, problem [{low}, {high}]")
    assert not failures, "\n".join(failures)


def test_lag_is_pin_arrival_difference(chip_run):
    problem, report = chip_run.problem, chip_run.report()
    clock = next(c for c in problem["clocks"] if c["generated"])
    master = clock["generated"]["master"]
    for instance in lag_instances(problem, clock["name"]):
        for mode in problem["modes"]:
            for corner in clock["generated"]["lag_window"]:
                expected = (report.arrival(f"{instance}/{clock['name']}", mode["name"], corner)
                            - report.arrival(f"{instance}/{master}", mode["name"], corner))
                lag = report.lag(clock["name"], instance, mode["name"], corner)
                assert abs(lag - expected) <= 3 * ROUNDING, \
                    f"{instance} {mode['name']} {corner}: lag {lag}, pin arrivals give {expected}"
