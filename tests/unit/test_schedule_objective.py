# ------------------------------------------------------------------
# test_schedule_objective.py: endpoint TNS schedule objective
# ------------------------------------------------------------------

import itertools
import re
import sys

import pytest

import support
from support import make_problems

# Appended rather than inserted, so that a copy of the package named on
# PYTHONPATH is imported ahead of the one in the repository.
sys.path.append(str(support.REPO))

from egeria_cts import config, flow, schedule  # noqa: E402
from egeria_cts.errors import InputError  # noqa: E402
from egeria_cts.model import Model  # noqa: E402
from egeria_cts.planner import Plan  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402

from test_derate import BASE_CONFIG  # noqa: E402
from test_schedule_tns import CHANNEL, FRONT_END, set_path  # noqa: E402

ROUNDING = 0.05
OFFSET_ROUNDING = 0.01
FINEST_STEP = 0.25
RATIO = 1.7
RANGE = 30.0
MARGIN = 20.0
BUS_WIDTH = 10


# ==================================================================
# Problems and hand figures
# ==================================================================

def bus_problem(forward_hold=300.0, backward_hold=300.0):
    """Loop whose front end launches a bus of ten endpoints at -70 ps and captures one path at -80 ps."""
    data = make_problems.loop(-70.0, -80.0, forward_hold, backward_hold)
    set_path(data, FRONT_END, "func", -70.0, [-70.0] * BUS_WIDTH)
    return data


def two_mode_bus_problem(func_width=BUS_WIDTH):
    """The bus loop with the bypass bus running the other way, from the channel into the front end."""
    data = bus_problem()
    set_path(data, FRONT_END, "func", -70.0, [-70.0] * func_width)
    set_path(data, CHANNEL, "bypass", -30.0, [-30.0] * BUS_WIDTH)
    set_path(data, FRONT_END, "bypass", -40.0)
    return data


# sums of the failing endpoints at zero offsets
BUS_TNS = BUS_WIDTH * -70.0 - 80.0


def flat(path):
    return (0.0, 0.0)


def offset(offsets, sink, corner):
    return offsets.get(sink, {}).get(corner, 0.0)


def moved_terms(problem, offsets, base=flat):
    """Clock terms with the offsets added, setup at the slow corner and hold at the fast one."""
    slow, fast = problem.slow, problem.fast

    def terms(path):
        setup, hold = base(path)
        return (setup + offset(offsets, path.capture, slow) - offset(offsets, path.launch, slow),
                hold + offset(offsets, path.launch, fast) - offset(offsets, path.capture, fast))

    return terms


def launch_earlier(problem, shift, ratio=RATIO):
    """Terms of the front end moved shift ps earlier at SS."""
    return moved_terms(problem, {FRONT_END: {"ss": -shift, "ff": -shift / ratio}})


def bus_shift(offsets):
    """Capture minus launch offset of the bus at SS."""
    return offset(offsets, CHANNEL, "ss") - offset(offsets, FRONT_END, "ss")


def total_tns(slacks):
    return sum(figures["tns"] for figures in slacks.modes.values())


def clock_ratio(ratio, clock):
    return ratio[clock] if isinstance(ratio, dict) else ratio


def constraint_failures(problem, offsets, ranges, ratio):
    """Range, FF scaling, hold and held-sink failures of a set of offsets."""
    failures = []
    margin = problem.settings["hold_margin"]
    in_paths = {sink for path in problem.paths for sink in (path.launch, path.capture)}

    # range at SS over every sink of the clock
    for clock in ranges:
        values = [offset(offsets, sink, "ss") for sink, record in problem.sinks.items()
                  if record.clock == clock]
        spread = max(values) - min(values)
        if spread > ranges[clock] + 1e-6:
            failures.append(f"{clock}: SS spread {spread:.2f} ps, range {ranges[clock]} ps")

    # FF value from the clock's ratio
    for sink, values in offsets.items():
        expected = values.get("ss", 0.0) / clock_ratio(ratio, problem.sinks[sink].clock)
        if abs(values.get("ff", 0.0) - expected) > OFFSET_ROUNDING:
            failures.append(f"{sink}: FF offset {values.get('ff')}, SS over ratio gives {expected:.2f}")

    # hold at FF
    for path in problem.paths:
        after = path.hold + offset(offsets, path.launch, "ff") - offset(offsets, path.capture, "ff")
        floor = min(margin, path.hold)
        if after < floor - OFFSET_ROUNDING:
            failures.append(f"{path.launch} -> {path.capture} {path.mode}: hold {after:.2f} ps, "
                            f"floor {floor} ps")

    # sinks outside every path
    for sink in offsets:
        if sink not in in_paths and any(abs(value) > 1e-9 for value in offsets[sink].values()):
            failures.append(f"{sink} is in no path but has offsets {offsets[sink]}")
    return failures


# ==================================================================
# Objective against worst slack
# ==================================================================

def test_tns_moves_bus_launch_where_wns_moves_its_capture():
    problem = Problem(bus_problem())
    ranges = {"clk_ctrl": RANGE}
    zero = schedule.Slacks(problem, flat)

    # worst slack objective
    wns_offsets, _, _ = schedule.plan_offsets(problem, flat, RATIO, dict(ranges))
    with_wns = schedule.Slacks(problem, moved_terms(problem, wns_offsets)).modes["func"]
    assert bus_shift(wns_offsets) < 0.0, f"worst slack offsets {wns_offsets} do not favour the -80 ps path"
    assert with_wns["tns"] < zero.modes["func"]["tns"], \
        f"worst slack offsets give TNS {with_wns['tns']}, zero offsets {zero.modes['func']['tns']}"

    # endpoint TNS objective
    offsets, before, after = schedule.plan_offsets_tns(problem, flat, RATIO, dict(ranges))
    with_tns = schedule.Slacks(problem, moved_terms(problem, offsets))
    shift = bus_shift(offsets)
    assert abs(before - BUS_TNS) < 1e-6, f"zero-offset TNS {before}, the endpoints sum to {BUS_TNS}"
    assert abs(shift - RANGE) <= OFFSET_ROUNDING, f"bus capture minus launch {shift} ps, range {RANGE} ps"
    assert offset(offsets, FRONT_END, "ss") < 0.0 and offset(offsets, CHANNEL, "ss") == 0.0, \
        f"the bus launch is not the one moved earlier: {offsets}"

    expected = BUS_TNS + (BUS_WIDTH - 1) * shift
    assert abs(after - expected) <= ROUNDING, f"planned TNS {after}, hand sum {expected:.2f}"
    assert abs(total_tns(with_tns) - after) <= ROUNDING, \
        f"offsets give TNS {total_tns(with_tns)}, planned {after}"
    assert with_tns.modes["func"]["wns"] < zero.modes["func"]["wns"], \
        f"worst slack {with_tns.modes['func']['wns']} did not drop below {zero.modes['func']['wns']}"
    assert with_tns.tns_worse_than(zero, MARGIN) is None


@pytest.fixture(scope="module")
def objective_plans():
    """The bus loop planned without the objective key, with wns and with tns."""
    plans = {}
    for objective in (None, "wns", "tns"):
        data = bus_problem()
        if objective is not None:
            data["settings"]["schedule_objective"] = objective
        problem = Problem(data)
        plan, info = flow.make_plan(problem)
        plans[objective] = (problem, plan, info)
    return plans


def test_wns_objective_keeps_zero_offsets_on_bus(objective_plans):
    problem, plan, info = objective_plans["wns"]
    assert not info["kept"], f"a schedule that costs the bus TNS is kept: {info['note']}"
    assert info["note"].startswith("rejected"), info["note"]
    moved = [(sink, corner) for sink in problem.sinks for corner in problem.corners
             if plan.offset(sink, corner) != 0.0]
    assert not moved, f"offsets left in the plan: {moved}"


def test_tns_objective_keeps_earlier_bus_launch(objective_plans):
    problem, plan, info = objective_plans["tns"]
    assert info["kept"], f"no schedule kept: {info['note']}"

    # note figures
    found = re.fullmatch(r"endpoint TNS (-?\d+(?:\.\d+)?) -> (-?\d+(?:\.\d+)?) ps", info["note"])
    assert found, f"note reads {info['note']!r}"
    planned_before, planned_after = float(found.group(1)), float(found.group(2))
    before = sum(figures["before"]["tns"] for figures in info["modes"].values())
    assert abs(planned_before - before) <= ROUNDING + OFFSET_ROUNDING, \
        f"note starts at {planned_before}, zero offsets sum to {before}"
    assert planned_after - planned_before >= 0.5, info["note"]

    # TNS up, worst slack down
    func = info["modes"]["func"]
    assert func["after"]["tns"] >= func["before"]["tns"] + 0.5, func
    assert func["after"]["wns"] < func["before"]["wns"], f"worst slack did not drop: {func}"
    assert info["worst_after"] < info["worst_before"], info
    bypass = info["modes"]["bypass"]
    assert bypass["after"]["tns"] >= bypass["before"]["tns"] - ROUNDING, bypass

    # launch earlier, largest offset zero, FF from the trunk ratio
    zero_plan = Plan(problem, Model(problem, 1.0), None, None).run()
    ratio = flow.trunk_ratios(problem, zero_plan)["clk_ctrl"]
    launch = plan.offset(FRONT_END, "ss")
    assert launch < 0.0 and plan.offset(CHANNEL, "ss") == 0.0, \
        f"front end {launch} ps, channel {plan.offset(CHANNEL, 'ss')} ps at SS"
    assert abs(plan.offset(FRONT_END, "ff") - launch / ratio) <= OFFSET_ROUNDING, \
        f"FF offset {plan.offset(FRONT_END, 'ff')}, SS {launch} over ratio {ratio:.3f}"


def test_problem_without_objective_plans_as_wns(objective_plans):
    info = objective_plans[None][2]
    wns_info = objective_plans["wns"][2]
    assert info == wns_info, f"without the key: {info}\nwith wns: {wns_info}"
    assert info != objective_plans["tns"][2]


# ==================================================================
# Range and hold
# ==================================================================

@pytest.mark.parametrize("limit", (0.0, 7.3, RANGE))
def test_offsets_stay_inside_range(limit):
    problem = Problem(bus_problem())
    ranges = {"clk_ctrl": limit}
    offsets, _, after = schedule.plan_offsets_tns(problem, flat, RATIO, dict(ranges))
    failures = constraint_failures(problem, offsets, ranges, RATIO)
    assert not failures, "\n".join(failures)

    # bus gains on every step, so the search ends within one step of the range
    shift = bus_shift(offsets)
    assert limit - FINEST_STEP - 1e-6 <= shift <= limit + 1e-6, f"range {limit}: bus shift {shift}"
    largest = max(offset(offsets, sink, "ss") for sink in problem.sinks)
    assert abs(largest) <= 1e-9, f"largest offset {largest}, every sink is in a path"
    expected = BUS_TNS + (BUS_WIDTH - 1) * shift
    assert abs(after - expected) <= ROUNDING, f"range {limit}: TNS {after}, hand sum {expected:.2f}"


# forward hold at FF, ratio, and the SS shift that brings that hold to the margin
HOLD_BOUNDS = {
    "one_ratio":    (26.0, RATIO, (26.0 - MARGIN) * RATIO),
    "clock_ratio":  (22.0, {"clk_ctrl": 2.0}, (22.0 - MARGIN) * 2.0),
}


@pytest.mark.parametrize("name", sorted(HOLD_BOUNDS))
def test_hold_room_limits_the_move(name):
    hold, ratio, bound = HOLD_BOUNDS[name]
    problem = Problem(bus_problem(forward_hold=hold))
    ranges = {"clk_ctrl": RANGE}
    offsets, _, _ = schedule.plan_offsets_tns(problem, flat, ratio, dict(ranges))
    failures = constraint_failures(problem, offsets, ranges, ratio)
    assert not failures, "\n".join(failures)

    shift = bus_shift(offsets)
    assert bound - FINEST_STEP - 1e-6 <= shift <= bound + 1e-6, \
        f"{name}: bus shift {shift} ps, the hold margin allows {bound:.2f} ps"
    holds = schedule.Slacks(problem, moved_terms(problem, offsets))
    for mode, figures in holds.modes.items():
        assert figures["hold_worst"] >= MARGIN - OFFSET_ROUNDING, \
            f"{name} {mode}: hold {figures['hold_worst']} below the {MARGIN} ps margin"


def test_hold_below_margin_is_not_made_worse():
    problem = Problem(bus_problem(forward_hold=12.0))
    ranges = {"clk_ctrl": RANGE}
    offsets, before, after = schedule.plan_offsets_tns(problem, flat, RATIO, dict(ranges))
    failures = constraint_failures(problem, offsets, ranges, RATIO)
    assert not failures, "\n".join(failures)
    assert bus_shift(offsets) <= OFFSET_ROUNDING, f"bus launch moved earlier: {offsets}"
    assert abs(after - before) <= ROUNDING, f"TNS {before} -> {after} with the bus held"


# ==================================================================
# Keep rule
# ==================================================================

# problem, front end shift at SS in ps, whether the offsets are kept
KEEP_CASES = {
    "gain_lower_wns":        (bus_problem, 10.0, True),
    "hold_above_margin":     (lambda: bus_problem(forward_hold=26.0), 10.0, True),
    "hold_up_below_margin":  (lambda: bus_problem(backward_hold=12.0), 10.0, True),
    "drop_in_other_mode":    (two_mode_bus_problem, 2.0, False),
    "no_change":             (bus_problem, 0.0, False),
    "gain_below_half_ps":    (bus_problem, 0.03, False),
    "hold_below_margin":     (lambda: bus_problem(forward_hold=26.0), 12.0, False),
    "hold_below_start":      (lambda: bus_problem(forward_hold=12.0), 10.0, False),
}


@pytest.mark.parametrize("name", sorted(KEEP_CASES))
def test_tns_keep_rule(name):
    build, shift, kept = KEEP_CASES[name]
    problem = Problem(build())
    before = schedule.Slacks(problem, flat)
    after = schedule.Slacks(problem, launch_earlier(problem, shift))
    reason = after.tns_worse_than(before, MARGIN)
    if kept:
        assert reason is None, f"{name}: refused: {reason}"
    else:
        assert isinstance(reason, str) and reason, f"{name}: accepted, reason {reason!r}"


def test_kept_offsets_may_lower_worst_slack():
    problem = Problem(bus_problem())
    before = schedule.Slacks(problem, flat).modes["func"]
    after = schedule.Slacks(problem, launch_earlier(problem, 10.0)).modes["func"]
    assert after["wns"] < before["wns"] and after["tns"] > before["tns"], f"{before} -> {after}"


def test_tns_drop_in_one_mode_keeps_zero_offsets():
    # The wider func bus wins the sum over modes, so the search moves the
    # front end earlier and the bypass bus loses.
    data = two_mode_bus_problem(func_width=2 * BUS_WIDTH)
    data["settings"]["schedule_objective"] = "tns"
    problem = Problem(data)
    plan, info = flow.make_plan(problem)
    assert not info["kept"], f"offsets kept with the bypass bus losing: {info['modes']['bypass']}"
    assert info["note"].startswith("rejected, ") and info["note"].endswith("; zero offsets kept"), \
        f"note reads {info['note']!r}"
    moved = [sink for sink in problem.sinks if plan.offset(sink, problem.slow) != 0.0]
    assert not moved, f"offsets left in the plan: {moved}"
    for mode, figures in info["modes"].items():
        assert figures["after"] == figures["before"], f"{mode}: {figures}"


# spread past the planning target, ps
EXCESS = 5.0


@pytest.mark.parametrize("passing_tries", (1, 3))
def test_spread_past_target_narrows_range(passing_tries):
    data = bus_problem()
    data["settings"]["schedule_objective"] = "tns"
    problem = Problem(data)
    tried = []
    original_plan, original_spreads = schedule.plan_offsets_tns, flow.spreads

    def recording(problem, clock_terms, ratio, ranges):
        tried.append(ranges["clk_ctrl"])
        return original_plan(problem, clock_terms, ratio, ranges)

    # Every scheduled plan after the first passing_tries is left alone.
    def over_target(problem, plan):
        spreads = original_spreads(problem, plan)
        scheduled = any(plan.offset(sink, problem.slow) for sink in problem.sinks)
        if not scheduled or len(tried) > passing_tries:
            return spreads
        return {name: (problem.planning_target(name) or 0.0) + EXCESS for name in spreads}

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(schedule, "plan_offsets_tns", recording)
        patch.setattr(flow, "spreads", over_target)
        plan, info = flow.make_plan(problem)

    narrowed = all(later <= earlier - EXCESS + 1e-6 for earlier, later in zip(tried, tried[1:]))
    assert narrowed, f"ranges of the tries {tried} are not narrowed by {EXCESS} ps"
    if passing_tries < 3:
        assert len(tried) == passing_tries + 1 and info["kept"], f"tries {tried}, note {info['note']}"
        return
    assert len(tried) == 3, f"tries {tried}, expected three"
    assert not info["kept"], info["note"]
    assert info["note"].startswith("rejected, ") and info["note"].endswith("; zero offsets kept"), \
        f"note reads {info['note']!r}"
    moved = [sink for sink in problem.sinks if plan.offset(sink, problem.slow) != 0.0]
    assert not moved, f"offsets left in the plan: {moved}"


# ==================================================================
# Ridge
# ==================================================================

RIDGE = ("u_fe/clk_ctrl", "u_ch0/clk_ctrl", "u_ch1/clk_ctrl", "u_ch2/clk_ctrl")
SIDE_LAUNCH, SIDE_CAPTURE = "u_ch3/clk_ctrl", "u_ecc0/clk_ctrl"
RIDGE_RANGE = 12.0


def ridge_problem():
    """Chip floorplan with a ridge on four front end and channel sinks and a bus beside it.

    The paths at 0 ps fence each move of one offset, or of two in
    opposite directions, while moving the first two sinks earlier and the
    third later gains 1 ps per ps.
    """
    first, second, third, fourth = RIDGE
    data = make_problems.chip()

    def path(launch, capture, ends):
        return {"launch": launch, "capture": capture, "mode": "func", "setup": min(ends),
                "hold": 300.0, "setup_ends": ends}

    data["paths"] = [
        path(fourth, second, [-100.0]),
        path(first, third, [-100.0] * 3),
        path(third, fourth, [0.0] * 4),
        path(second, first, [0.0] * 4),
        path(SIDE_LAUNCH, SIDE_CAPTURE, [-100.0] * 5),
        path(SIDE_CAPTURE, SIDE_LAUNCH, [-100.0]),
    ]
    return data


def ridge_gain(problem, moves):
    """TNS gain of moving ridge sinks by the given ps at SS, FF scaled by RATIO."""
    offsets = {sink: {"ss": value, "ff": value / RATIO} for sink, value in moves.items()}
    zero = total_tns(schedule.Slacks(problem, flat))
    return total_tns(schedule.Slacks(problem, moved_terms(problem, offsets))) - zero


def test_ridge_stops_without_losing():
    problem = Problem(ridge_problem())

    # the problem is a ridge
    first, second, third, _ = RIDGE
    assert ridge_gain(problem, {first: -1.0, second: -1.0, third: 1.0}) > 0.5
    for sink in RIDGE:
        for sign in (1.0, -1.0):
            assert ridge_gain(problem, {sink: sign}) < 0.0, f"{sink} {sign:+} ps gains"
    for up, down in itertools.permutations(RIDGE, 2):
        assert ridge_gain(problem, {up: 1.0, down: -1.0}) < 0.0, f"{up} later, {down} earlier gains"

    ranges = {"clk_ctrl": RIDGE_RANGE, "clk_div": RIDGE_RANGE}
    offsets, before, after = schedule.plan_offsets_tns(problem, flat, RATIO, dict(ranges))
    failures = constraint_failures(problem, offsets, ranges, RATIO)
    assert not failures, "\n".join(failures)

    hand = total_tns(schedule.Slacks(problem, flat))
    reached = total_tns(schedule.Slacks(problem, moved_terms(problem, offsets)))
    assert abs(before - hand) < 1e-6, f"zero-offset TNS {before}, the endpoints sum to {hand}"
    assert after >= before, f"TNS {before} -> {after}"
    assert abs(reached - after) <= ROUNDING, f"offsets give TNS {reached}, planned {after}"

    # side bus gains 4 ps per ps up to the range
    side = 4.0 * (RIDGE_RANGE - FINEST_STEP)
    assert after >= before + side - ROUNDING, f"TNS {before} -> {after}, the side bus alone gives {side}"


# ==================================================================
# Readers
# ==================================================================

def write_schedule(folder, lines):
    path = folder / "egeria.toml"
    path.write_text(BASE_CONFIG + "\n".join(lines) + "\n")
    return path


CONFIG_ACCEPTED = {
    "absent": ([], "wns"),
    "wns":    (['objective = "wns"'], "wns"),
    "tns":    (['objective = "tns"'], "tns"),
}

CONFIG_REFUSED = {
    "other_word": 'objective = "max"',
    "upper_case": 'objective = "TNS"',
    "empty":      'objective = ""',
    "number":     "objective = 1",
    "boolean":    "objective = true",
    "list":       'objective = ["tns"]',
}


@pytest.mark.parametrize("name", sorted(CONFIG_ACCEPTED))
def test_configuration_objective_is_read(tmp_path, name):
    lines, expected = CONFIG_ACCEPTED[name]
    path = write_schedule(tmp_path, lines)
    try:
        loaded = config.load(str(path))
    except InputError as error:
        pytest.fail(f"{name}: refused: {error}")
    assert loaded["schedule"]["objective"] == expected, f"{name}: {loaded['schedule']}"


@pytest.mark.parametrize("name", sorted(CONFIG_REFUSED))
def test_configuration_objective_is_refused(tmp_path, name):
    path = write_schedule(tmp_path, [CONFIG_REFUSED[name]])
    with pytest.raises(InputError) as caught:
        config.load(str(path))
    assert "objective" in str(caught.value), f"{name}: key not named: {caught.value}"


@pytest.mark.parametrize("value", ("wns", "tns"))
def test_problem_objective_is_read(value):
    data = bus_problem()
    data["settings"]["schedule_objective"] = value
    try:
        Problem(data)
    except InputError as error:
        pytest.fail(f"{value}: refused: {error}")


@pytest.mark.parametrize("value", ("max", "TNS", "", 1))
def test_problem_objective_is_refused(value):
    data = bus_problem()
    data["settings"]["schedule_objective"] = value
    with pytest.raises(InputError) as caught:
        Problem(data)
    assert "objective" in str(caught.value), f"{value!r}: key not named: {caught.value}"
