# ------------------------------------------------------------------
# test_reference_insertion.py: model insertion in inter-partition path slack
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

import test_path_slew  # noqa: E402
from test_offset_room import hand_insertion  # noqa: E402

TOLERANCE = 0.01
DERATE = 0.05
REFERENCE = test_path_slew.REFERENCE
MODE = "func"

ECC, CHANNEL = "u_ecc0/clk_ctrl", "u_ch0/clk_ctrl"

# Insertion at the reference slew. SS is as on chip9, FF is made up.
CHIP9_INSERTION = {
    ECC:     {"ss": 181.0, "ff": 108.0},
    CHANNEL: {"ss": 144.0, "ff": 87.0},
}


# ==================================================================
# Problems
# ==================================================================

def settle(data, derate, path_slew):
    data["settings"]["derate"] = derate
    data["settings"]["schedule_enable"] = False
    if path_slew is not None:
        data["settings"]["path_slew"] = path_slew
    return data


def two_blocks(derate, path_slew):
    """The blocks of test_path_slew, with late and early tables of their own slopes."""
    data = make_problems.two_sinks()
    for sink in data["sinks"]:
        for corner, table in sink["insertion"].items():
            for analysis in support.ANALYSES:
                base = test_path_slew.AT_30PS[sink["id"]][corner][analysis]
                slope = test_path_slew.SLOPES[sink["id"]][corner][analysis]
                table[analysis] = [base + slope * (slew - 30.0) for slew in table["slew"]]
    return settle(data, derate, path_slew)


def chip9_pair(derate, path_slew):
    """An mc_ecc and an mc_channel at equal distance from the clock root."""
    build = make_problems.Builder([0.0, 0.0, 200.0, 160.0], [5.0, 5.0, 195.0, 155.0],
                                  {MODE: {"clk_ctrl": 1000.0}})
    for master, sink_id, x, orient in (("mc_ecc", ECC, 20.0, "R0"), ("mc_channel", CHANNEL, 120.0, "MY")):
        instance = sink_id.split("/")[0]
        at_30ps = {corner: value - make_problems.INSERTION_SLOPE[corner] * (REFERENCE - 30.0)
                   for corner, value in CHIP9_INSERTION[sink_id].items()}
        build.master(master, (60.0, 60.0), {"clk_ctrl": (60.0, 30.0)}, {"clk_ctrl": at_30ps})
        build.place(instance, master, x, 50.0, orient, {"clk_ctrl": "clk_ctrl"})
    build.source_clock("clk_ctrl", "u_clkmux/Y", 100.0, 8.0, {MODE: make_problems.ROOT_ARRIVAL[MODE]})
    build.path(ECC, CHANNEL, MODE, 400.0, 200.0)
    build.path(CHANNEL, ECC, MODE, 400.0, 200.0)
    return settle(build.problem(), derate, path_slew)


# case: builder and its two sinks
CASES = {
    "two_blocks": (two_blocks, ("u_slow/clk", "u_fast/clk")),
    "chip9":      (chip9_pair, (ECC, CHANNEL)),
}


@pytest.fixture(scope="module")
def plans():
    cache = {}

    def plan(case, derate, path_slew=REFERENCE):
        key = (case, derate, path_slew)
        if key not in cache:
            data = CASES[case][0](derate, path_slew)
            problem = Problem(data)
            cache[key] = (data, Plan(problem, Model(problem)).run())
        return cache[key]

    return plan


# ==================================================================
# Hand figures
# ==================================================================

def factor(data, analysis):
    derate = data["settings"]["derate"]
    return 1 + derate if analysis == "late" else 1 - derate


def slew_change(data, plan, sink_id, corner, analysis):
    reference = data["settings"].get("path_slew")
    if reference is None:
        return 0.0
    planned = hand_insertion(data, sink_id, corner, analysis, plan.sink_slew(sink_id, corner))
    return factor(data, analysis) * (planned - hand_insertion(data, sink_id, corner, analysis, reference))


def end_insertion(data, plan, sink_id, corner, analysis):
    """Insertion at the reference slew without derate, plus the derated change to the planned slew."""
    reference = data["settings"].get("path_slew")
    if reference is None:
        return hand_insertion(data, sink_id, corner, analysis, plan.sink_slew(sink_id, corner))
    return (hand_insertion(data, sink_id, corner, analysis, reference)
            + slew_change(data, plan, sink_id, corner, analysis))


def total(data, plan, sink_id, corner):
    """Arrival plus insertion at the planned slew, the arrival taken midway between late and early."""
    arrival = sum(plan.arrival(sink_id, MODE, corner, analysis) for analysis in support.ANALYSES) / 2
    return arrival + hand_insertion(data, sink_id, corner, "late", plan.sink_slew(sink_id, corner))


def terms(plan, launch, capture):
    path = Path({"launch": launch, "capture": capture, "mode": MODE, "setup": 400.0, "hold": 200.0})
    found = plan.clock_terms(path)
    assert found is not None, f"{launch} to {capture}: no clock terms"
    return found


def directions(case):
    first, second = CASES[case][1]
    return [(first, second), (second, first)]


# ==================================================================
# Clock terms
# ==================================================================

@pytest.mark.parametrize("path_slew", [REFERENCE, None], ids=["reference", "no_reference"])
@pytest.mark.parametrize("derate", [0.0, DERATE])
@pytest.mark.parametrize("case", sorted(CASES))
def test_setup_term_at_slow_corner(plans, case, derate, path_slew):
    data, plan = plans(case, derate, path_slew)
    for launch, capture in directions(case):
        setup, _ = terms(plan, launch, capture)
        expected = (plan.arrival(capture, MODE, "ss", "early") - plan.arrival(launch, MODE, "ss", "late")
                    + end_insertion(data, plan, capture, "ss", "early")
                    - end_insertion(data, plan, launch, "ss", "late")
                    + plan.pessimism(launch, capture, MODE, "ss"))
        assert abs(setup - expected) <= TOLERANCE, \
            f"{launch} to {capture}: setup term {setup:.3f} ps, expected {expected:.3f}"


@pytest.mark.parametrize("path_slew", [REFERENCE, None], ids=["reference", "no_reference"])
@pytest.mark.parametrize("derate", [0.0, DERATE])
@pytest.mark.parametrize("case", sorted(CASES))
def test_hold_term_at_fast_corner(plans, case, derate, path_slew):
    data, plan = plans(case, derate, path_slew)
    for launch, capture in directions(case):
        _, hold = terms(plan, launch, capture)
        expected = (plan.arrival(launch, MODE, "ff", "early") - plan.arrival(capture, MODE, "ff", "late")
                    + end_insertion(data, plan, launch, "ff", "early")
                    - end_insertion(data, plan, capture, "ff", "late")
                    + plan.pessimism(launch, capture, MODE, "ff"))
        assert abs(hold - expected) <= TOLERANCE, \
            f"{launch} to {capture}: hold term {hold:.3f} ps, expected {expected:.3f}"


@pytest.mark.parametrize("derate", [0.0, DERATE])
def test_reference_insertion_takes_no_derate(plans, derate):
    data, plan = plans("chip9", derate)
    for launch, capture in directions("chip9"):
        setup, hold = terms(plan, launch, capture)

        # setup at SS
        rest = (setup - plan.arrival(capture, MODE, "ss", "early") + plan.arrival(launch, MODE, "ss", "late")
                - plan.pessimism(launch, capture, MODE, "ss")
                - slew_change(data, plan, capture, "ss", "early") + slew_change(data, plan, launch, "ss", "late"))
        expected = CHIP9_INSERTION[capture]["ss"] - CHIP9_INSERTION[launch]["ss"]
        assert abs(rest - expected) <= TOLERANCE, \
            f"derate {derate}, {launch} to {capture}: setup counts {rest:.3f} ps of insertion, expected {expected:.1f}"

        # hold at FF
        rest = (hold - plan.arrival(launch, MODE, "ff", "early") + plan.arrival(capture, MODE, "ff", "late")
                - plan.pessimism(launch, capture, MODE, "ff")
                - slew_change(data, plan, launch, "ff", "early") + slew_change(data, plan, capture, "ff", "late"))
        expected = CHIP9_INSERTION[launch]["ff"] - CHIP9_INSERTION[capture]["ff"]
        assert abs(rest - expected) <= TOLERANCE, \
            f"derate {derate}, {launch} to {capture}: hold counts {rest:.3f} ps of insertion, expected {expected:.1f}"


@pytest.mark.parametrize("derate", [0.0, DERATE])
def test_balanced_totals_favour_neither_direction(plans, derate):
    # The planned totals differ by a picosecond or so, so each direction's total difference is
    # taken out before the two are compared. Late and early arrivals are averaged, because the
    # derate that parts them cancels between the two directions.
    data, plan = plans("chip9", derate)
    totals = {corner: {sink_id: total(data, plan, sink_id, corner) for sink_id in (ECC, CHANNEL)}
              for corner in ("ss", "ff")}
    setup = {}
    hold = {}
    for launch, capture in directions("chip9"):
        setup_term, hold_term = terms(plan, launch, capture)
        setup[launch] = setup_term - (totals["ss"][capture] - totals["ss"][launch])
        hold[launch] = hold_term - (totals["ff"][launch] - totals["ff"][capture])

    assert abs(setup[ECC] - setup[CHANNEL]) <= TOLERANCE, \
        (f"derate {derate}: at equal totals the setup term is {setup[ECC]:.3f} ps from mc_ecc to "
         f"mc_channel and {setup[CHANNEL]:.3f} ps back")
    assert abs(hold[ECC] - hold[CHANNEL]) <= TOLERANCE, \
        (f"derate {derate}: at equal totals the hold term is {hold[ECC]:.3f} ps from mc_ecc to "
         f"mc_channel and {hold[CHANNEL]:.3f} ps back")
