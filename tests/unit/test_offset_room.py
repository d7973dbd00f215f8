# ------------------------------------------------------------------
# test_offset_room.py: offset range left by the planning target
# ------------------------------------------------------------------

import sys

import pytest

import support
from support import make_problems, planning_target

# Appended rather than inserted, so that a copy of the package named on
# PYTHONPATH is imported ahead of the one in the repository.
sys.path.append(str(support.REPO))

from egeria_cts import flow  # noqa: E402
from egeria_cts.model import Model  # noqa: E402
from egeria_cts.planner import Plan  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402

TOLERANCE = 0.01
MARGIN = 2.0
ANALYSES = support.ANALYSES

# case, timing.derate
CASES = {
    "loop":              ("loop", 0.0),
    "two_sinks_derated": ("two_sinks", 0.05),
    "chip_derated":      ("chip", 0.05),
}
RATIOS = (1.0, 1.6, 3.0)


# ==================================================================
# Hand figures
# ==================================================================

def interpolate(slews, values, slew):
    """Linear in slew between table points, extended from the end pairs."""
    upper = next((i for i in range(1, len(slews) - 1) if slew <= slews[i]), len(slews) - 1)
    lower = upper - 1
    share = (slew - slews[lower]) / (slews[upper] - slews[lower])
    return values[lower] + share * (values[upper] - values[lower])


def hand_insertion(data, sink_id, corner, analysis, slew):
    record = next(s for s in data["sinks"] if s["id"] == sink_id)
    table = record["insertion"][corner]
    return interpolate(table["slew"], table[analysis], slew)


def hand_spread(data, plan, clock, mode, corner, analysis):
    totals = []
    for record in data["sinks"]:
        if record["clock"] != clock:
            continue
        arrival = plan.arrival(record["id"], mode, corner, analysis)
        slew = plan.sink_slew(record["id"], corner)
        totals.append(arrival + hand_insertion(data, record["id"], corner, analysis, slew))
    return max(totals) - min(totals)


def hand_room(data, plan, clock, ratio):
    """Smallest room over mode, corner and analysis, FF rooms counted ratio times, less the margin."""
    roles = {corner["name"]: corner["role"] for corner in data["corners"]}
    rooms = []
    for mode in data["modes"]:
        if clock not in mode["periods"]:
            continue
        target = planning_target(data, clock, mode["name"])
        for corner, role in roles.items():
            scale = ratio if role == "fast" else 1.0
            for analysis in ANALYSES:
                spread = hand_spread(data, plan, clock, mode["name"], corner, analysis)
                rooms.append((target - spread) * scale)
    return max(0.0, min(rooms) - MARGIN)


def hand_ratio(data, plan, clock):
    """The clock's mean SS over FF trunk delay."""
    ratios = [plan.trunk_arrival(s["id"], "ss") / plan.trunk_arrival(s["id"], "ff")
              for s in data["sinks"] if s["clock"] == clock]
    return sum(ratios) / len(ratios)


def clock_names(data):
    return sorted({sink["clock"] for sink in data["sinks"]})


# ==================================================================
# Zero-offset plans
# ==================================================================

def case_data(name):
    builder, derate = CASES[name]
    data = make_problems.CASES[builder]()
    data["settings"]["derate"] = derate
    return data


@pytest.fixture(scope="module")
def zero_plan():
    plans = {}

    def run(name):
        if name not in plans:
            data = case_data(name)
            problem = Problem(data)
            plans[name] = (data, problem, Plan(problem, Model(problem, 1.0), None, None).run())
        return plans[name]

    return run


@pytest.mark.parametrize("ratio", RATIOS)
@pytest.mark.parametrize("name", sorted(CASES))
def test_room_matches_hand_figure(zero_plan, name, ratio):
    data, problem, plan = zero_plan(name)
    rooms = flow.offset_room(problem, plan, ratio)
    assert sorted(rooms) == clock_names(data), f"{name}: rooms for {sorted(rooms)}"
    failures = []
    for clock in clock_names(data):
        expected = hand_room(data, plan, clock, ratio)
        if abs(rooms[clock] - expected) > TOLERANCE:
            failures.append(f"{name} {clock} ratio {ratio}: room {rooms[clock]:.3f}, hand {expected:.3f}")
    assert not failures, "\n".join(failures)


def test_chip_room_binds_at_each_corner(zero_plan):
    # Under derate the chip's clk_ctrl is widest at FF late and at SS early,
    # so the ratio decides which corner leaves the room.
    data, problem, plan = zero_plan("chip_derated")
    target = planning_target(data, "clk_ctrl", "func")
    fast = max(hand_spread(data, plan, "clk_ctrl", "func", "ff", a) for a in ANALYSES)
    slow = max(hand_spread(data, plan, "clk_ctrl", "func", "ss", a) for a in ANALYSES)
    crossover = (target - slow) / (target - fast)
    assert 1.0 < crossover < 3.0, f"FF spread {fast:.2f}, SS spread {slow:.2f}, crossover {crossover:.2f}"

    for ratio in (1.0, 0.5 * (1.0 + crossover)):
        room = flow.offset_room(problem, plan, ratio)["clk_ctrl"]
        expected = ratio * (target - fast) - MARGIN
        assert abs(room - expected) <= TOLERANCE, f"ratio {ratio:.2f}: room {room:.3f}, FF gives {expected:.3f}"
    for ratio in (crossover + 0.2, 3.0):
        room = flow.offset_room(problem, plan, ratio)["clk_ctrl"]
        expected = target - slow - MARGIN
        assert abs(room - expected) <= TOLERANCE, f"ratio {ratio:.2f}: room {room:.3f}, SS gives {expected:.3f}"


# ==================================================================
# Fixed totals
# ==================================================================

# two_sinks runs in func only, so its planning target is 20 ps. Each row
# sets the spread of the two totals per corner and analysis, then the
# ratio and the room worked out by hand.
FIXED = {
    "fast_binds":        ({"ss": (4.0, 5.0), "ff": (12.0, 10.0)}, 1.5, 10.0),
    "slow_binds":        ({"ss": (4.0, 5.0), "ff": (12.0, 10.0)}, 2.5, 13.0),
    "fast_early_binds":  ({"ss": (3.0, 3.0), "ff": (9.0, 14.0)}, 1.8, 8.8),
    "slow_late_binds":   ({"ss": (8.0, 2.0), "ff": (6.0, 6.0)}, 1.5, 10.0),
    "margin_left":       ({"ss": (17.5, 1.0), "ff": (1.0, 1.0)}, 2.0, 0.5),
}

# FF spread 12 ps and SS spread 5 ps leave 8 and 15 ps, which cross at 1.875.
SCALING = {"ss": (4.0, 5.0), "ff": (12.0, 10.0)}
FAST_RATIOS = (1.0, 1.2, 1.5, 1.8)
SLOW_RATIOS = (2.0, 2.5, 4.0)


@pytest.fixture(scope="module")
def two_sink_plan(zero_plan):
    data, problem, plan = zero_plan("two_sinks_derated")
    return problem, plan


def fixed_room(problem, plan, spreads, ratio):
    """Room with every sink at slew 30 ps and u_fast later than u_slow by the given spread."""
    def arrival(sink_id, mode, corner, analysis="late"):
        late, early = spreads[corner]
        shift = {"late": late, "early": early}[analysis] if sink_id == "u_fast/clk" else 0.0
        return 500.0 + shift - problem.sinks[sink_id].insertion(corner, 30.0, analysis)

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(plan, "arrival", arrival)
        patch.setattr(plan, "sink_slew", lambda sink_id, corner: 30.0)
        return flow.offset_room(problem, plan, ratio)["clk_ctrl"]


@pytest.mark.parametrize("name", sorted(FIXED))
def test_fixed_totals_give_hand_room(two_sink_plan, name):
    spreads, ratio, expected = FIXED[name]
    room = fixed_room(*two_sink_plan, spreads, ratio)
    assert abs(room - expected) <= TOLERANCE, f"{name}: room {room:.3f}, hand {expected}"


def test_fast_room_counts_ratio_times(two_sink_plan):
    failures = []
    for ratio in FAST_RATIOS:
        room = fixed_room(*two_sink_plan, SCALING, ratio)
        if abs(room - (8.0 * ratio - MARGIN)) > TOLERANCE:
            failures.append(f"ratio {ratio}: room {room:.3f}, FF gives {8.0 * ratio - MARGIN:.3f}")
    for ratio in SLOW_RATIOS:
        room = fixed_room(*two_sink_plan, SCALING, ratio)
        if abs(room - (15.0 - MARGIN)) > TOLERANCE:
            failures.append(f"ratio {ratio}: room {room:.3f}, SS gives {15.0 - MARGIN:.3f}")
    assert not failures, "\n".join(failures)


# SS and FF spreads, late then early, each leaving a negative room
PAST_TARGET = {
    "slow":   {"ss": (19.5, 3.0), "ff": (2.0, 2.0)},
    "fast":   {"ss": (3.0, 3.0), "ff": (20.5, 4.0)},
    "early":  {"ss": (3.0, 25.0), "ff": (4.0, 30.0)},
    "both":   {"ss": (26.0, 24.0), "ff": (31.0, 21.0)},
}


@pytest.mark.parametrize("name", sorted(PAST_TARGET))
def test_room_never_below_zero(two_sink_plan, name):
    for ratio in (0.5, 1.0, 1.7, 10.0):
        room = fixed_room(*two_sink_plan, PAST_TARGET[name], ratio)
        assert room == 0.0, f"{name} ratio {ratio}: room {room}"


# ==================================================================
# Kept offsets
# ==================================================================

@pytest.fixture(scope="module")
def scheduled():
    runs = {}

    def run(name):
        if name not in runs:
            problem = Problem(case_data(name))
            runs[name] = flow.make_plan(problem)
        return runs[name]

    return run


@pytest.mark.parametrize("name", sorted(CASES))
def test_kept_offsets_stay_inside_room(zero_plan, scheduled, name):
    data, problem, zero = zero_plan(name)
    plan, info = scheduled(name)
    assert info["kept"] and info["offsets"] > 0, f"{name}: no schedule kept: {info['note']}"

    failures = []
    for clock in clock_names(data):
        room = hand_room(data, zero, clock, hand_ratio(data, zero, clock))
        offsets = [plan.offset(s["id"], "ss") for s in data["sinks"] if s["clock"] == clock]
        spread = max(offsets) - min(offsets)
        if spread > room + TOLERANCE:
            failures.append(f"{name} {clock}: SS offsets spread {spread:.2f} ps, room {room:.2f} ps")
    assert not failures, "\n".join(failures)
