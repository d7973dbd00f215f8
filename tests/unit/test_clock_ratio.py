# ------------------------------------------------------------------
# test_clock_ratio.py: each clock's own SS-to-FF offset ratio
# ------------------------------------------------------------------

import sys

import pytest

import support
from support import make_problems, planning_target

# Appended rather than inserted, so that a copy of the package named on
# PYTHONPATH is imported ahead of the one in the repository.
sys.path.append(str(support.REPO))

from egeria_cts import flow, schedule  # noqa: E402
from egeria_cts.model import Model  # noqa: E402
from egeria_cts.planner import Plan  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402

ROUNDING  = 0.006
TOLERANCE = 0.01
MARGIN    = 2.0
NEAR, FAR = "clk_near", "clk_far"

# Two clocks over four equal blocks. clk_near is rooted in the channel
# crossing between the blocks, so its short trunk is mostly buffer delay
# (about 1.6 from SS to FF). clk_far is rooted at the far corner, so its
# long trunk carries more wire delay (about 1.4).
ROOTS = {
    NEAR: ("u_mux_near/Y", 130.0, 130.0),
    FAR:  ("u_mux_far/Y",  250.0, 250.0),
}

# name, x, y, orient, clock
BLOCKS = [
    ("u_n0",  20.0,  35.0, "R0", NEAR),
    ("u_n1",  20.0, 150.0, "R0", NEAR),
    ("u_f0", 150.0,  35.0, "MY", FAR),
    ("u_f1", 150.0, 150.0, "MY", FAR),
]

# launch, capture, setup, hold
PATHS = [
    ("u_n1/clk", "u_n0/clk", -60.0, 100.0),
    ("u_n0/clk", "u_n1/clk",  40.0, 100.0),
    ("u_f0/clk", "u_f1/clk", -60.0, 100.0),
    ("u_f1/clk", "u_f0/clk",  40.0, 100.0),
    ("u_n0/clk", "u_f0/clk", 300.0, 100.0),
]


def two_clock_problem(paths=PATHS):
    build = make_problems.Builder([0.0, 0.0, 260.0, 260.0], [5.0, 5.0, 255.0, 255.0],
                                  {"func": {NEAR: 1000.0, FAR: 1000.0}})
    build.master("mc_block", (90.0, 90.0), {"clk": (90.0, 45.0)},
                 {"clk": {"ss": 180.0, "ff": 105.0}})
    for name, x, y, orient, clock in BLOCKS:
        build.place(name, "mc_block", x, y, orient, {"clk": clock})
    for clock, (pin, x, y) in ROOTS.items():
        build.source_clock(clock, pin, x, y, {"func": make_problems.ROOT_ARRIVAL["func"]})
    for launch, capture, setup, hold in paths:
        build.path(launch, capture, "func", setup, hold)
    return build.problem()


# ==================================================================
# Hand figures
# ==================================================================

def clock_sinks(problem, clock):
    return sorted(sink_id for sink_id, sink in problem.sinks.items() if sink.clock == clock)


def hand_ratio(problem, plan, clock):
    """Mean over the clock's sinks of the planned SS over FF trunk delay."""
    ratios = [plan.trunk_arrival(sink_id, problem.slow) / plan.trunk_arrival(sink_id, problem.fast)
              for sink_id in clock_sinks(problem, clock)]
    return sum(ratios) / len(ratios)


def hand_ratios(problem, plan):
    return {clock: hand_ratio(problem, plan, clock) for clock in (NEAR, FAR)}


def ff_mismatches(problem, offsets, ratios, label):
    failures = []
    for sink_id, values in sorted(offsets.items()):
        ratio = ratios[problem.sinks[sink_id].clock]
        slow, fast = values[problem.slow], values[problem.fast]
        if abs(fast - slow / ratio) > ROUNDING:
            failures.append(f"{label} {sink_id}: FF {fast}, SS {slow} over {ratio:.4f} is "
                            f"{slow / ratio:.3f}")
    return failures


# ==================================================================
# Plans
# ==================================================================

@pytest.fixture(scope="module")
def zero():
    problem = Problem(two_clock_problem())
    return problem, Plan(problem, Model(problem, 1.0), None, None).run()


@pytest.fixture(scope="module")
def scheduled():
    """Schedule of the two-clock problem, with the ratio and offsets of every try."""
    problem = Problem(two_clock_problem())
    tries = []
    original = schedule.plan_offsets

    def recording(problem, clock_terms, ratio, ranges, share=1.0):
        result = original(problem, clock_terms, ratio, ranges, share)
        tries.append((ratio, result[0]))
        return result

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(schedule, "plan_offsets", recording)
        plan, info = flow.make_plan(problem)
    return problem, plan, info, tries


# ==================================================================
# Ratio of each clock
# ==================================================================

def test_each_clock_takes_mean_of_its_own_sinks(zero):
    problem, plan = zero
    ratios = flow.trunk_ratios(problem, plan)
    expected = hand_ratios(problem, plan)
    assert sorted(ratios) == sorted(expected), f"ratios for {sorted(ratios)}"

    # the case needs distinct ratios that the clamp leaves alone
    assert abs(expected[NEAR] - expected[FAR]) > 0.15, f"hand ratios {expected}"
    for clock, value in expected.items():
        assert plan.cone.low < value < plan.cone.high, \
            f"{clock}: hand ratio {value:.4f} outside [{plan.cone.low:.4f}, {plan.cone.high:.4f}]"

    failures = [f"{clock}: ratio {ratios[clock]:.4f}, mean of its sinks {value:.4f}"
                for clock, value in expected.items() if abs(ratios[clock] - value) > 1e-6]
    assert not failures, "\n".join(failures)


# SS and FF trunk delay of every sink of a clock, one ratio far above the
# cone and one far below
CLAMPED = {NEAR: (120.0, 30.0), FAR: (42.0, 40.0)}


def test_ratio_is_held_inside_the_cone(zero):
    problem, plan = zero
    low, high = plan.cone.low, plan.cone.high
    assert CLAMPED[NEAR][0] / CLAMPED[NEAR][1] > high and CLAMPED[FAR][0] / CLAMPED[FAR][1] < low

    def trunk_arrival(sink_id, corner):
        slow, fast = CLAMPED[problem.sinks[sink_id].clock]
        return slow if corner == problem.slow else fast

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(plan, "trunk_arrival", trunk_arrival)
        ratios = flow.trunk_ratios(problem, plan)
    assert abs(ratios[NEAR] - high) < 1e-9, f"{NEAR}: ratio {ratios[NEAR]}, cone high {high}"
    assert abs(ratios[FAR] - low) < 1e-9, f"{FAR}: ratio {ratios[FAR]}, cone low {low}"


# ==================================================================
# FF offsets
# ==================================================================

def test_proposed_offsets_use_their_own_clock_ratio(zero, scheduled):
    expected = hand_ratios(*zero)
    problem, _, _, tries = scheduled
    assert tries, "make_plan proposed no offsets"

    failures = []
    clocks = set()
    for number, (ratio, offsets) in enumerate(tries, 1):
        given = ratio if isinstance(ratio, dict) else {clock: ratio for clock in expected}
        failures += [f"try {number}: {clock} ratio {given.get(clock)}, hand {value:.4f}"
                     for clock, value in expected.items() if abs(given.get(clock, 0.0) - value) > 1e-6]
        failures += ff_mismatches(problem, offsets, expected, f"try {number}")
        clocks |= {problem.sinks[sink_id].clock for sink_id in offsets}
    assert not failures, "\n".join(failures)
    assert clocks == {NEAR, FAR}, f"offsets proposed only on {sorted(clocks)}"


def test_kept_offsets_use_their_own_clock_ratio(zero, scheduled):
    expected = hand_ratios(*zero)
    problem, plan, info, _ = scheduled
    assert info["kept"] and info["offsets"] > 0, f"no schedule kept: {info['note']}"

    offsets = {}
    for sink_id in problem.sinks:
        slow = plan.offset(sink_id, problem.slow)
        if slow != 0.0:
            offsets[sink_id] = {problem.slow: slow, problem.fast: plan.offset(sink_id, problem.fast)}
    clocks = {problem.sinks[sink_id].clock for sink_id in offsets}
    assert clocks == {NEAR, FAR}, f"offsets kept only on {sorted(clocks)}"

    # one shared ratio must miss by more than the rounding
    for sink_id, values in offsets.items():
        slow = values[problem.slow]
        assert abs(slow / expected[NEAR] - slow / expected[FAR]) > 0.1, f"{sink_id}: SS offset {slow} too small"

    failures = ff_mismatches(problem, offsets, expected, "kept")
    assert not failures, "\n".join(failures)


# ==================================================================
# Offset room
# ==================================================================

# SS and FF spread of each clock's totals, late and early alike. In
# both_fast the FF room binds for both clocks, in near_fast for clk_near only.
ROOM_SPREADS = {
    "both_fast": {NEAR: {"ss": 3.0, "ff": 11.0}, FAR: {"ss": 2.0, "ff": 9.0}},
    "near_fast": {NEAR: {"ss": 1.0, "ff": 12.0}, FAR: {"ss": 6.0, "ff": 6.0}},
}


@pytest.mark.parametrize("name", sorted(ROOM_SPREADS))
def test_fast_room_counts_own_clock_ratio(zero, name):
    problem, plan = zero
    spreads = ROOM_SPREADS[name]
    ratios = hand_ratios(problem, plan)
    later = {clock_sinks(problem, clock)[-1] for clock in (NEAR, FAR)}

    # Every sink gets a total of 500 ps at slew 30 ps, and the last sink of
    # each clock is later by that clock's spread.
    def arrival(sink_id, mode, corner, analysis="late"):
        sink = problem.sinks[sink_id]
        shift = spreads[sink.clock][corner] if sink_id in later else 0.0
        return 500.0 + shift - sink.insertion(corner, 30.0, analysis)

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(plan, "arrival", arrival)
        patch.setattr(plan, "sink_slew", lambda sink_id, corner: 30.0)
        rooms = flow.offset_room(problem, plan, ratios)

    data = two_clock_problem()
    failures = []
    for clock in (NEAR, FAR):
        target = planning_target(data, clock, "func")
        slow = target - spreads[clock][problem.slow]
        fast = (target - spreads[clock][problem.fast]) * ratios[clock]
        expected = max(0.0, min(slow, fast) - MARGIN)
        if abs(rooms[clock] - expected) > TOLERANCE:
            failures.append(f"{name} {clock}: room {rooms[clock]:.3f}, hand {expected:.3f} "
                            f"(SS {slow:.3f}, FF {fast:.3f} at ratio {ratios[clock]:.4f})")
    assert not failures, "\n".join(failures)


# ==================================================================
# Hold between two clocks
# ==================================================================

# One path from u_n0 to u_f0 or back, with the clock terms at zero. Its
# hold is 10 ps above the 20 ps margin at FF, so the SS shift is held to
# 10 ps times the smaller ratio, 13 ps, and the hold lands on the margin.
# The larger ratio would allow 26 ps, which the clock at 1.3 carries to FF
# as 20 ps and leaves the hold at 10 ps. Only the sink of clk_far can
# move, because clk_near gets no range.
HOLD_RATIOS = {NEAR: 2.6, FAR: 1.3}
HOLD_RANGES = {NEAR: 0.0, FAR: 60.0}
HOLD_SETUP  = -80.0
HOLD        = 30.0

# launch, capture
HOLD_CASES = {
    "launch_moves":  ("u_f0/clk", "u_n0/clk"),
    "capture_moves": ("u_n0/clk", "u_f0/clk"),
}


@pytest.mark.parametrize("name", sorted(HOLD_CASES))
def test_cross_clock_hold_uses_smaller_ratio(name):
    launch, capture = HOLD_CASES[name]
    problem = Problem(two_clock_problem([(launch, capture, HOLD_SETUP, HOLD)]))
    margin = problem.settings["hold_margin"]

    room = HOLD - margin
    low, high = min(HOLD_RATIOS.values()), max(HOLD_RATIOS.values())
    assert HOLD - room * high / low < margin - 5.0, "the larger ratio must break the hold margin"

    offsets, worst, best = schedule.plan_offsets(problem, lambda path: (0.0, 0.0), HOLD_RATIOS,
                                                 HOLD_RANGES, 1.0)
    assert worst == HOLD_SETUP, f"zero-offset worst {worst}"

    def offset(sink_id, corner):
        return offsets.get(sink_id, {}).get(corner, 0.0)

    hold_fast = HOLD + offset(launch, problem.fast) - offset(capture, problem.fast)
    assert hold_fast >= margin - 0.05, f"{name}: FF hold {hold_fast:.2f} below the {margin} ps margin"

    shift = offset(capture, problem.slow) - offset(launch, problem.slow)
    assert abs(shift - room * low) <= 0.05, f"{name}: SS shift {shift}, hand {room * low}"
    assert abs(best - (HOLD_SETUP + room * low)) <= 0.05, \
        f"{name}: worst slack aimed at {best}, the smaller ratio allows {HOLD_SETUP + room * low}"

    failures = ff_mismatches(problem, offsets, HOLD_RATIOS, name)
    assert not failures, "\n".join(failures)
