# ------------------------------------------------------------------
# test_path_slew.py: path slack change from the reference slew
# ------------------------------------------------------------------

import sys

import pytest

import support
from support import make_problems

# Appended rather than inserted, so that a copy of the package named on
# PYTHONPATH is imported ahead of the one in the repository.
sys.path.append(str(support.REPO))

from egeria_cts.model import Model  # noqa: E402
from egeria_cts.planner import Plan  # noqa: E402
from egeria_cts.problem import Path, Problem  # noqa: E402

DERATE = 0.05
REFERENCE = 90.0

# Insertion per ps of clock pin slew, each block and corner, late and early.
# Late and early differ so that a swapped table shows.
SLOPES = {
    "u_slow/clk": {"ss": {"late": 0.10, "early": 0.08}, "ff": {"late": 0.06, "early": 0.05}},
    "u_fast/clk": {"ss": {"late": 0.20, "early": 0.16}, "ff": {"late": 0.12, "early": 0.10}},
}
AT_30PS = {
    "u_slow/clk": {"ss": {"late": 300.0, "early": 290.0}, "ff": {"late": 180.0, "early": 175.0}},
    "u_fast/clk": {"ss": {"late": 240.0, "early": 232.0}, "ff": {"late": 144.0, "early": 140.0}},
}


def two_blocks(path_slew):
    problem = make_problems.two_sinks()
    for sink in problem["sinks"]:
        for corner, table in sink["insertion"].items():
            for analysis in ("late", "early"):
                base = AT_30PS[sink["id"]][corner][analysis]
                slope = SLOPES[sink["id"]][corner][analysis]
                table[analysis] = [base + slope * (slew - 30.0) for slew in table["slew"]]
    problem["settings"]["derate"] = DERATE
    problem["settings"]["schedule_enable"] = False
    if path_slew is not None:
        problem["settings"]["path_slew"] = path_slew
    return Problem(problem)


@pytest.fixture(scope="module")
def plans():
    out = {}
    for name, path_slew in (("reference", REFERENCE), ("none", None)):
        problem = two_blocks(path_slew)
        out[name] = Plan(problem, Model(problem)).run()
    return out


def insertion(sink, corner, analysis, slew):
    return AT_30PS[sink][corner][analysis] + SLOPES[sink][corner][analysis] * (slew - 30.0)


def clock_side(plan, sink, corner, analysis, reference):
    """Insertion that a path's clock term takes at one end, from the tables above."""
    slew = plan.sink_slew(sink, corner)
    if reference is None:
        return insertion(sink, corner, analysis, slew)
    factor = 1 + DERATE if analysis == "late" else 1 - DERATE
    at_reference = insertion(sink, corner, analysis, reference)
    return at_reference + factor * (insertion(sink, corner, analysis, slew) - at_reference)


def moved(plan, sink, corner, analysis):
    """Change of one end's insertion term when the problem gains the reference slew."""
    return clock_side(plan, sink, corner, analysis, REFERENCE) - clock_side(plan, sink, corner, analysis, None)


@pytest.mark.parametrize("launch,capture", [("u_slow/clk", "u_fast/clk"), ("u_fast/clk", "u_slow/clk")])
def test_slew_change_signs_at_launch_and_capture(plans, launch, capture):
    with_reference, without = plans["reference"], plans["none"]
    for sink in SLOPES:
        for corner in ("ss", "ff"):
            assert with_reference.sink_slew(sink, corner) == without.sink_slew(sink, corner), \
                f"{sink} {corner}: the reference slew changed the plan"

    # Arrivals and pessimism are the same in both plans, so only the insertion terms move.
    path = Path({"launch": launch, "capture": capture, "mode": "func", "setup": 400.0, "hold": 200.0})
    setup, hold = with_reference.clock_terms(path)
    setup0, hold0 = without.clock_terms(path)

    # setup at SS gains the capture's early term and loses the launch's late one
    expected = moved(with_reference, capture, "ss", "early") - moved(with_reference, launch, "ss", "late")
    assert abs((setup - setup0) - expected) <= 0.01, \
        f"{launch} to {capture}: setup moves {setup - setup0:.3f} ps, expected {expected:.3f}"

    # hold at FF loses the capture's late term and gains the launch's early one
    expected = moved(with_reference, launch, "ff", "early") - moved(with_reference, capture, "ff", "late")
    assert abs((hold - hold0) - expected) <= 0.01, \
        f"{launch} to {capture}: hold moves {hold - hold0:.3f} ps, expected {expected:.3f}"


def test_planned_slews_sit_below_reference(plans):
    # The check above would pass on a zero change, so every planned slew must differ from 90 ps.
    for sink in SLOPES:
        for corner in ("ss", "ff"):
            slew = plans["reference"].sink_slew(sink, corner)
            assert slew < REFERENCE - 10.0, f"{sink} {corner}: planned slew {slew:.1f} ps"
