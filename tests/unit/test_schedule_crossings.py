# ------------------------------------------------------------------
# test_schedule_crossings.py: schedule refusal on crossings inside a channel
# ------------------------------------------------------------------

import copy
import sys
from types import SimpleNamespace

import pytest

import support

# Appended rather than inserted, and imported ahead of test_crossings, which
# puts the repository first on the path, so that a copy of the package in the
# working folder or on PYTHONPATH is the one tested.
sys.path.append(str(support.REPO))

from egeria_cts import emit, flow, schedule  # noqa: E402
from egeria_cts.model import Model  # noqa: E402
from egeria_cts.planner import Plan  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402
from egeria_cts.report import Report  # noqa: E402

from test_crossings import (CHIP9_ARRIVALS, CHIP9_SHARED, CHIP9_WINDOW, REACHABLE_WINDOW,  # noqa: E402
                            channel_problem, crossing, fixed_plan)
from test_schedule_objective import moved_terms  # noqa: E402

# Hand figures are quoted to 0.1 ps, report figures to 0.01 ps.
ROUNDING = 0.05
REPORT_ROUNDING = 0.006

FRONT_END, CHANNEL = "u_fe/clk_ctrl", "u_ch2/clk_ctrl"
CROSSING_MARGIN = 12.0
BUS_WIDTH = 8
SHARES = [1.0, 0.75, 0.5, 0.25]

# u_ch2 moved later at SS, ps
CHANNEL_SHIFT = 20.0


# ==================================================================
# Problems and plans
# ==================================================================

def channel_crossings(hold_slack):
    """The ctrl-to-div hold at FF sets the floor, and the two ahead of it stay well clear."""
    return [crossing("hold", "clk_div", "clk_ctrl", "ff", 290.0),
            crossing("setup", "clk_ctrl", "clk_div", "ss", 300.0),
            crossing("hold", "clk_ctrl", "clk_div", "ff", hold_slack)]


def scheduled_problem(hold_slack=-150.0, objective="wns"):
    """u_ch2 capturing a bus from the front end at -30 ps, so a later u_ch2 gains setup slack.

    The window fraction is doubled to leave the clk_ctrl offsets a 36 ps
    range inside the planning target.
    """
    data = channel_problem(REACHABLE_WINDOW, channel_crossings(hold_slack))
    data["settings"].update({"window_fraction": 0.1, "crossing_margin": CROSSING_MARGIN,
                             "schedule_enable": True, "schedule_objective": objective})
    data["paths"] = [{"launch": FRONT_END, "capture": CHANNEL, "mode": "func", "setup": -30.0,
                      "hold": 300.0, "setup_ends": [-30.0] * BUS_WIDTH}]
    return data


def channel_later(ratio, shift=CHANNEL_SHIFT):
    """u_ch2's clk_ctrl pin moved later by shift at SS and shift over the clock's ratio at FF."""
    scale = ratio["clk_ctrl"] if isinstance(ratio, dict) else ratio
    return {CHANNEL: {"ss": shift, "ff": round(shift / scale, 2)}}


def replan(problem, offsets):
    return Plan(problem, Model(problem, 1.0), offsets, None).run()


def moved_sinks(problem, plan):
    return [(sink, corner) for sink in problem.sinks for corner in problem.corners
            if plan.offset(sink, corner) != 0.0]


def note_reason(info):
    note = info["note"]
    assert note.startswith("rejected, ") and note.endswith("; zero offsets kept"), f"note reads {note!r}"
    return note[len("rejected, "):-len("; zero offsets kept")]


@pytest.fixture(scope="module")
def tight():
    """Zero-offset plan with the hold crossing a few ps over its margin, and u_ch2 moved later."""
    problem = Problem(scheduled_problem())
    plan0 = replan(problem, None)
    ratio = flow.trunk_ratios(problem, plan0)
    plan1 = replan(problem, channel_later(ratio))
    return SimpleNamespace(problem=problem, plan0=plan0, plan1=plan1, ratio=ratio)


@pytest.fixture(scope="module")
def given_up():
    """Hold crossing that allows 18 ps of FF lag against a window from 20 ps, and u_ch2 moved earlier."""
    problem = Problem(scheduled_problem(hold_slack=-245.0))
    plan0 = replan(problem, None)
    ratio = flow.trunk_ratios(problem, plan0)
    plan1 = replan(problem, channel_later(ratio, -30.0))
    return SimpleNamespace(problem=problem, plan0=plan0, plan1=plan1)


# ==================================================================
# Crossing floor
# ==================================================================

def report_rows(problem, plan):
    return Report(problem, plan, emit.Netlist(problem, plan), {}).data["crossings"]


@pytest.mark.parametrize("which", ("plan0", "plan1"))
def test_floor_is_smallest_report_excess(tight, which):
    problem, plan = tight.problem, getattr(tight, which)
    rows = report_rows(problem, plan)
    assert len(rows) == 3, f"{len(rows)} crossing rows: {rows}"

    # required slack per check
    for row in rows:
        expected = CROSSING_MARGIN if row["check"] == "hold" else 0.0
        assert row["required"] == expected, f"{row['check']} required {row['required']}, expected {expected}"

    excess = {(row["check"], row["launch"], row["capture"]): row["slack"] - row["required"] for row in rows}
    floor = flow.crossing_floor(problem, plan)
    assert floor is not None, "no floor with three crossings"
    assert abs(floor - min(excess.values())) <= REPORT_ROUNDING, \
        f"{which}: floor {floor:.3f}, report excesses {excess}"


def test_floor_by_hand_on_chip9_arrivals():
    # FF late lag 1.05 * 230 ps over the master's 247.3 ps:
    # ctrl to div  -0.1 + 280 + 215.6 - (247.3 + 241.5) - 5 + 15.1 = 16.8, over 20 ps -3.2
    # div to ctrl  115.6 - 280 + (215.6 + 218.5) - 247.3 - 8 + 15.1 = 29.5, over 20 ps 9.5
    limits = [crossing("hold", "clk_div", "clk_ctrl", "ff", 115.6),
              crossing("hold", "clk_ctrl", "clk_div", "ff", -0.1)]
    arrivals = dict(CHIP9_ARRIVALS)
    arrivals[("u_ch2/clk_div", "ff", "late")] = 247.3 + 1.05 * 230.0
    arrivals[("u_ch2/clk_div", "ff", "early")] = 215.6 + 0.95 * 230.0
    parsed, plan, _ = fixed_plan(channel_problem(CHIP9_WINDOW, limits, 0.05), arrivals, CHIP9_SHARED)
    floor = flow.crossing_floor(parsed, plan)
    assert floor is not None and abs(floor - -3.2) <= ROUNDING, f"floor {floor}, expected -3.2 ps"


def test_floor_without_crossings_is_none():
    # A hold crossing at SS is not one the lag is planned against.
    for limits in ([], [crossing("hold", "clk_ctrl", "clk_div", "ss", -500.0)]):
        problem = Problem(channel_problem(REACHABLE_WINDOW, limits))
        plan = Plan(problem, Model(problem))
        assert flow.crossing_floor(problem, plan) is None, f"floor with crossings {limits}"


# ==================================================================
# Keep rule against stub plans
# ==================================================================

def stub_worse(monkeypatch, before, after, held_before=(), held_after=()):
    """crossings_worse on two stub plans with the given floors and held clocks."""
    plan0 = SimpleNamespace(held={name: ("all", "no lag meets the crossings") for name in held_before})
    plan1 = SimpleNamespace(held={name: ("all", "no lag meets the crossings") for name in held_after})
    floors = {id(plan0): before, id(plan1): after}
    monkeypatch.setattr(flow, "crossing_floor", lambda problem, plan: floors[id(plan)])
    return flow.crossings_worse(SimpleNamespace(), plan0, plan1)


# floor without offsets, floor with them, whether the offsets are refused
FLOOR_CASES = {
    "positive_stays_positive":  (8.0, 3.0, False),
    "positive_to_zero":         (8.0, 0.0, False),
    "positive_rises":           (8.0, 11.0, False),
    "positive_to_negative":     (8.0, -1.0, True),
    "positive_far_negative":    (8.0, -25.0, True),
    "zero_to_negative":         (0.0, -0.5, True),
    "negative_unchanged":       (-4.0, -4.0, False),
    "negative_rises":           (-4.0, -1.5, False),
    "negative_to_positive":     (-4.0, 2.0, False),
    "negative_drops":           (-4.0, -4.2, True),
    "negative_drops_far":       (-4.0, -30.0, True),
    "no_crossings":             (None, None, False),
}


@pytest.mark.parametrize("name", sorted(FLOOR_CASES))
def test_floor_keep_rule(monkeypatch, name):
    before, after, refused = FLOOR_CASES[name]
    reason = stub_worse(monkeypatch, before, after)
    if refused:
        assert isinstance(reason, str) and reason, f"{name}: {before} -> {after} accepted, reason {reason!r}"
    else:
        assert reason is None, f"{name}: {before} -> {after} refused: {reason}"


# held without offsets, held with them, whether the offsets are refused
HELD_CASES = {
    "newly_held":           ((), ("clk_div",), True),
    "held_in_both":         (("clk_div",), ("clk_div",), False),
    "released":             (("clk_div",), (), False),
    "second_clock_held":    (("clk_div",), ("clk_div", "clk_aux"), True),
}


@pytest.mark.parametrize("name", sorted(HELD_CASES))
def test_held_keep_rule(monkeypatch, name):
    held_before, held_after, refused = HELD_CASES[name]

    # equal floors, so only the held clocks decide
    reason = stub_worse(monkeypatch, 5.0, 5.0, held_before, held_after)
    if refused:
        assert isinstance(reason, str) and reason, f"{name}: accepted, reason {reason!r}"
    else:
        assert reason is None, f"{name}: refused: {reason}"


# ==================================================================
# Keep rule on planned problems
# ==================================================================

def test_floor_dropping_below_zero_is_refused(tight):
    problem = tight.problem
    before, after = flow.crossing_floor(problem, tight.plan0), flow.crossing_floor(problem, tight.plan1)
    assert not tight.plan0.held and not tight.plan1.held, f"held {tight.plan0.held} {tight.plan1.held}"
    assert before >= 0.0 and after < -ROUNDING, f"floor {before:.2f} -> {after:.2f} ps, not across zero"

    reason = flow.crossings_worse(problem, tight.plan0, tight.plan1)
    assert isinstance(reason, str) and reason, f"floor {before:.2f} -> {after:.2f} ps accepted"
    assert flow.crossings_worse(problem, tight.plan0, tight.plan0) is None
    assert flow.crossings_worse(problem, tight.plan1, tight.plan0) is None, "a rising floor is refused"


def test_floor_dropping_further_while_held_is_refused(given_up):
    problem = given_up.problem
    assert "clk_div" in given_up.plan0.held and "clk_div" in given_up.plan1.held, \
        f"held {given_up.plan0.held} and {given_up.plan1.held}"
    before = flow.crossing_floor(problem, given_up.plan0)
    after = flow.crossing_floor(problem, given_up.plan1)
    assert before < 0.0 and after < before - 1.0, f"floor {before:.2f} -> {after:.2f} ps"

    reason = flow.crossings_worse(problem, given_up.plan0, given_up.plan1)
    assert isinstance(reason, str) and reason, f"floor {before:.2f} -> {after:.2f} ps accepted"

    # held in both and no lower
    assert flow.crossings_worse(problem, given_up.plan0, given_up.plan0) is None
    assert flow.crossings_worse(problem, given_up.plan1, given_up.plan0) is None, "a rising floor is refused"


def test_newly_held_clock_is_refused(tight):
    # The same plan with clk_div marked held keeps every floor, so only the held rule can refuse it.
    problem, plan0 = tight.problem, tight.plan0
    marked = copy.copy(plan0)
    marked.held = {"clk_div": ("all", "no lag meets the crossings")}
    assert flow.crossing_floor(problem, marked) == flow.crossing_floor(problem, plan0)

    reason = flow.crossings_worse(problem, plan0, marked)
    assert isinstance(reason, str) and reason, "a newly held clock is accepted"
    assert flow.crossings_worse(problem, marked, marked) is None, "a clock held in both is refused"
    assert flow.crossings_worse(problem, marked, plan0) is None, "a released clock is refused"


# ==================================================================
# Schedule through make_plan
# ==================================================================

def recorded_make_plan(problem, monkeypatch, search=None):
    """make_plan with every replanned try recorded, and the TNS search replaced when given."""
    tries = []
    original = flow._replan

    def recording(problem, offsets, corrections, slew_scale, *timing):
        plan1, trial, why = original(problem, offsets, corrections, slew_scale, *timing)
        tries.append(SimpleNamespace(offsets=offsets, plan=plan1, slacks=trial))
        return plan1, trial, why

    monkeypatch.setattr(flow, "_replan", recording)
    if search is not None:
        monkeypatch.setattr(schedule, "plan_offsets_tns", search)
    plan, info = flow.make_plan(problem)
    return plan, info, tries


def test_tns_offset_on_channel_pin_is_rejected(monkeypatch):
    problem = Problem(scheduled_problem(objective="tns"))
    searches = []

    def channel_search(problem, clock_terms, ratio, ranges):
        offsets = channel_later(ratio)
        searches.append(offsets)
        total = lambda terms: sum(f["tns"] for f in schedule.Slacks(problem, terms).modes.values())
        return offsets, total(clock_terms), total(moved_terms(problem, offsets, clock_terms))

    plan, info, tries = recorded_make_plan(problem, monkeypatch, channel_search)
    assert len(searches) == 1 and len(tries) == 1, f"{len(searches)} searches, {len(tries)} replans"
    assert not info["kept"], f"offsets kept: {info['note']}"
    trial = tries[0]
    before = schedule.Slacks(problem, plan.clock_terms)

    # the offsets pass every other rule
    assert trial.slacks.tns_worse_than(before, problem.settings["hold_margin"]) is None
    assert not flow.over_target(problem, trial.plan, flow.spreads(problem, plan))
    assert not trial.plan.held, f"held {trial.plan.held}"
    floor0, floor1 = flow.crossing_floor(problem, plan), flow.crossing_floor(problem, trial.plan)
    assert floor0 >= 0.0 and floor1 < -ROUNDING, f"hold crossing {floor0:.2f} -> {floor1:.2f} ps over margin"

    reason = flow.crossings_worse(problem, plan, trial.plan)
    assert reason is not None and note_reason(info) == reason, f"note {info['note']!r}, crossings {reason!r}"
    assert not moved_sinks(problem, plan), f"offsets left in the plan: {moved_sinks(problem, plan)}"
    for mode, figures in info["modes"].items():
        assert figures["after"] == figures["before"], f"{mode}: {figures}"


def test_tns_search_hurting_crossings_is_rejected(monkeypatch):
    problem = Problem(scheduled_problem(objective="tns"))
    plan, info, tries = recorded_make_plan(problem, monkeypatch)
    assert len(tries) == 1, f"{len(tries)} replans"
    assert not info["kept"], f"offsets kept: {info['note']}"
    reason = flow.crossings_worse(problem, plan, tries[0].plan)
    assert reason is not None and note_reason(info) == reason, f"note {info['note']!r}, crossings {reason!r}"
    assert not moved_sinks(problem, plan), f"offsets left in the plan: {moved_sinks(problem, plan)}"


def test_wns_shares_hurting_crossings_keep_zero_offsets(monkeypatch):
    problem = Problem(scheduled_problem(objective="wns"))
    shares = []
    original = schedule.plan_offsets

    def recording(problem, clock_terms, ratio, ranges, share=1.0):
        shares.append(share)
        return original(problem, clock_terms, ratio, ranges, share)

    monkeypatch.setattr(schedule, "plan_offsets", recording)
    plan, info, tries = recorded_make_plan(problem, monkeypatch)
    assert shares == SHARES, f"shares tried {shares}, expected {SHARES}"
    assert len(tries) == len(SHARES), f"{len(tries)} replans for {len(shares)} shares"
    assert not info["kept"], f"offsets kept: {info['note']}"

    # every try passes the slack rule and fails the crossings
    before = schedule.Slacks(problem, plan.clock_terms)
    floor0 = flow.crossing_floor(problem, plan)
    for share, trial in zip(shares, tries):
        assert trial.slacks.worse_than(before, problem.settings["hold_margin"]) is None, f"share {share}"
        reason = flow.crossings_worse(problem, plan, trial.plan)
        floor1 = flow.crossing_floor(problem, trial.plan)
        assert reason is not None, f"share {share}: floor {floor0:.2f} -> {floor1:.2f} ps accepted"

    assert note_reason(info) == flow.crossings_worse(problem, plan, tries[-1].plan), info["note"]
    assert not moved_sinks(problem, plan), f"offsets left in the plan: {moved_sinks(problem, plan)}"
    assert info["worst_after"] == info["worst_before"], info
