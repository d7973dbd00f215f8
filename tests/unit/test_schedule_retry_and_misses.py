# ------------------------------------------------------------------
# test_schedule_retry_and_misses.py: port retry, eco misses, kept pass
# ------------------------------------------------------------------

import sys
from types import SimpleNamespace

import pytest

import support
from support import PassPlan, make_problems

# Appended rather than inserted, so that a copy of the package named on
# PYTHONPATH is imported ahead of the one in the repository.
sys.path.append(str(support.REPO))

from egeria_cts import eco, flow, schedule  # noqa: E402
from egeria_cts.flat_schedule import FlatPath  # noqa: E402
from egeria_cts.model import Model  # noqa: E402
from egeria_cts.planner import Plan  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402
from egeria_cts.report import plan_checks  # noqa: E402

# These put the checkout first on the path, so they come after the package.
from test_crossings import REACHABLE_WINDOW, channel_problem, crossing  # noqa: E402
from test_schedule_anchoring import stub_problem  # noqa: E402

FRONT_END, CHANNEL = "u_fe/clk_ctrl", "u_ch0/clk_ctrl"
TOLERANCE = 0.05
OFFSET_ROUNDING = 0.01
RATIO = 2.0


# ==================================================================
# Output port losses in the trial plan
# ==================================================================

def loss_below_floor(setup, term):
    """Setup below the lower of zero and the zero-offset slack, as a negative figure, or 0."""
    return min(0.0, setup + term - min(0.0, setup))


def port_paths(front_end_out=None, channel_out=None):
    """Flat paths of the loop, with an output launched from either block when given."""
    paths = [FlatPath(FRONT_END, CHANNEL, "func", [-80.0, -60.0], 300.0, 300.0),
             FlatPath(CHANNEL, FRONT_END, "func", [40.0], 300.0, 300.0)]
    if front_end_out is not None:
        paths.append(FlatPath(FRONT_END, None, "func", [front_end_out], 300.0, 300.0, "rsp_out[1]"))
    if channel_out is not None:
        paths.append(FlatPath(CHANNEL, None, "func", [channel_out], 300.0, 300.0, "rsp_out[0]"))
    return paths


def loop_problem():
    data = make_problems.loop(-80.0, 40.0)
    data["settings"]["schedule_objective"] = "tns"
    return Problem(data)


def late_total(problem, plan, sink):
    slew = plan.sink_slew(sink, "ss")
    return plan.arrival(sink, "func", "ss", "late") + problem.sinks[sink].insertion("ss", slew, "late")


class Recorder:
    """make_plan on flat paths, with every search's ranges and every trial kept.

    output_term, when given, replaces the setup term of the front end's
    output path in each trial's figures.
    """

    def __init__(self, monkeypatch, problem, paths, output_term=None):
        self.problem, self.paths = problem, paths
        self.ranges, self.trials = [], []
        search, replan = schedule.plan_offsets_tns, flow._replan

        def searching(problem, clock_terms, ratio, ranges, **named):
            self.ranges.append(dict(ranges))
            return search(problem, clock_terms, ratio, ranges, **named)

        def replanning(problem, offsets, corrections, slew_scale, timing, plan0):
            plan1, trial, why = replan(problem, offsets, corrections, slew_scale, timing, plan0)
            if trial is not None and output_term is not None:
                real = timing.terms(plan1, plan0)

                def terms(path):
                    found = real(path)
                    if path.launch == FRONT_END and path.capture is None:
                        return (output_term, found[1], found[2])
                    return found
                trial = schedule.Slacks(problem, terms, timing.paths)
            self.trials.append(SimpleNamespace(offsets=offsets, plan=plan1, slacks=trial, base=plan0))
            return plan1, trial, why

        monkeypatch.setattr(schedule, "plan_offsets_tns", searching)
        monkeypatch.setattr(flow, "_replan", replanning)

    def run(self):
        return flow.make_plan(self.problem, None, 1.0, timing=flow.FlatTiming(self.paths))


def zero_offsets(problem, plan):
    return all(plan.offset(sink, corner) == 0.0 for sink in problem.sinks for corner in problem.corners)


def test_output_drop_through_the_balance_is_retried_narrower(monkeypatch):
    # The search moves the front end earlier, which the balance can only
    # give by raising the target, so the channel's output comes later.
    problem = loop_problem()
    bench = Recorder(monkeypatch, problem, port_paths(channel_out=5.0))
    plan, info = bench.run()
    assert len(bench.trials) >= 2, f"one trial only: {info['note']}"

    # first trial loses the channel's output setup
    first = bench.trials[0]
    term = -(late_total(problem, first.plan, CHANNEL) - late_total(problem, first.base, CHANNEL))
    loss = loss_below_floor(5.0, term)
    assert loss < -TOLERANCE, f"the first trial keeps the output at {5.0 + term:.2f} ps"
    first_range = flow.offset_room(problem, first.base, flow.trunk_ratios(problem, first.base))["clk_ctrl"]
    assert bench.ranges[0]["clk_ctrl"] == pytest.approx(first_range, abs=OFFSET_ROUNDING)

    # second search narrowed by the loss and 1 ps, and its trial kept
    assert bench.ranges[1]["clk_ctrl"] == pytest.approx(first_range + loss - 1.0, abs=OFFSET_ROUNDING), \
        f"range {bench.ranges[1]['clk_ctrl']:.2f} ps after a {-loss:.2f} ps loss from {first_range:.2f} ps"
    second = bench.trials[1]
    term = -(late_total(problem, second.plan, CHANNEL) - late_total(problem, second.base, CHANNEL))
    assert loss_below_floor(5.0, term) >= -TOLERANCE, f"the kept trial still loses {term:.2f} ps"
    assert len(bench.trials) == 2 and info["kept"], info["note"]
    assert plan is second.plan and info["offsets"] == len(second.offsets)


def test_output_without_loss_keeps_the_first_try(monkeypatch):
    problem = loop_problem()
    bench = Recorder(monkeypatch, problem, port_paths(channel_out=30.0))
    plan, info = bench.run()
    assert len(bench.ranges) == 1 and len(bench.trials) == 1, f"{len(bench.trials)} trials: {info['note']}"
    assert info["kept"] and plan is bench.trials[0].plan, info["note"]
    assert bench.trials[0].slacks.output_drops == {}
    assert not zero_offsets(problem, plan)


# zero-offset setup of the front end's output and its trial setup term,
# and the loss that the retry narrows by (None: kept at the first try)
FLOOR_CASES = {
    "clears_zero":          (2.0, -1.5, None),
    "below_zero":           (5.0, -8.0, -3.0),
    "failing_holds_floor":  (-10.0, 0.0, None),
    "failing_drops":        (-10.0, -3.0, -3.0),
    "failing_gains":        (-10.0, 4.0, None),
    "inside_tolerance":     (0.0, -0.04, None),
    "past_tolerance":       (0.0, -0.06, -0.06),
}


@pytest.mark.parametrize("name", sorted(FLOOR_CASES))
def test_output_loss_counts_from_the_lower_of_zero_and_its_slack(monkeypatch, name):
    setup, term, loss = FLOOR_CASES[name]
    problem = loop_problem()
    bench = Recorder(monkeypatch, problem, port_paths(front_end_out=setup), output_term=term)
    _, info = bench.run()
    if loss is None:
        assert len(bench.trials) == 1 and info["kept"], f"{name}: {len(bench.trials)} trials, {info['note']}"
        return
    assert len(bench.ranges) >= 2, f"{name}: not retried, {info['note']}"
    narrowed = bench.ranges[0]["clk_ctrl"] + loss - 1.0
    assert bench.ranges[1]["clk_ctrl"] == pytest.approx(narrowed, abs=OFFSET_ROUNDING), \
        f"{name}: range {bench.ranges[0]['clk_ctrl']:.2f} -> {bench.ranges[1]['clk_ctrl']:.2f} ps"


def test_every_try_losing_an_output_keeps_zero_offsets(monkeypatch):
    # A loss at every try is hard to build through the balance, so each
    # trial reads the front end's output 3 ps below zero.
    problem = loop_problem()
    bench = Recorder(monkeypatch, problem, port_paths(front_end_out=0.0), output_term=-3.0)
    plan, info = bench.run()
    ranges = [values["clk_ctrl"] for values in bench.ranges]
    assert len(bench.trials) == 3, f"{len(bench.trials)} trials with ranges {ranges}"
    for before, after in zip(ranges, ranges[1:]):
        assert after == pytest.approx(before - 4.0, abs=OFFSET_ROUNDING), f"ranges {ranges}"
    assert not info["kept"] and info["offsets"] == 0, info["note"]
    assert zero_offsets(problem, plan)
    assert "clk_ctrl" in info["note"] and "zero offsets" in info["note"], info["note"]
    for mode, figures in info["modes"].items():
        assert figures["after"] == figures["before"], f"{mode}: {figures}"


# ==================================================================
# Output drops on stub problems
# ==================================================================

def stub_trial(offsets, later=None):
    """Clock terms of SS offsets, with each named sink's outputs read later by the given ps."""
    later = later or {}

    def shift(sink):
        return 0.0 if sink is None else offsets.get(sink, {}).get("ss", 0.0)

    def terms(path):
        moved = shift(path.capture) - shift(path.launch)
        if path.capture is None:
            moved -= later.get(path.launch, 0.0)
        return (moved, -moved / RATIO, -moved)
    return terms


def stub_clocks(clocks, masters=None):
    """stub_problem with each generated clock's master named, from masters."""
    problem = stub_problem(clocks, [])
    for name, clock in problem.clocks.items():
        master = (masters or {}).get(name)
        clock.generated = None if master is None else SimpleNamespace(master=master)
    return problem


def two_clock_paths(outputs):
    paths = [FlatPath("b1", "a1", "func", [-20.0, -10.0], 300.0, 300.0),
             FlatPath("a1", "b1", "func", [60.0], 300.0, 300.0)]
    paths += [FlatPath(sink, None, "func", [setup], 300.0, 300.0) for sink, setup in outputs.items()]
    return paths


def test_output_drops_keep_the_worst_loss_per_clock():
    problem = stub_clocks({"A": ["a1", "a2", "a3"], "B": ["b1", "b2"]})
    paths = two_clock_paths({"a2": 5.0, "a3": -10.0, "b2": 0.0})
    paths.append(FlatPath(None, "b1", "func", [0.0], 300.0, 300.0))
    later = {"a2": 8.0, "a3": 1.0, "b2": 0.04}

    # the input into b1 loses 5 ps, which is no output's loss
    slacks = schedule.Slacks(problem, stub_trial({"b1": {"ss": -5.0}}, later), paths)
    assert set(slacks.output_drops) == {"A"}, slacks.output_drops
    assert slacks.output_drops["A"] == pytest.approx(-3.0, abs=1e-9)


def run_stub_schedule(monkeypatch, problem, paths, losses):
    """_schedule_tns on a stub problem, each trial's outputs read later as losses gives per try."""
    ranges, trials = [], []
    search = schedule.plan_offsets_tns

    def searching(problem, clock_terms, ratio, allowed, **named):
        ranges.append(dict(allowed))
        return search(problem, clock_terms, ratio, allowed, **named)

    def replanning(problem, offsets, corrections, slew_scale, timing, plan0):
        later = losses[len(trials)] if len(trials) < len(losses) else {}
        plan1 = SimpleNamespace(held={}, clocks={}, crossing_cases=lambda: iter(()), offsets=offsets)
        trials.append(plan1)
        return plan1, schedule.Slacks(problem, stub_trial(offsets, later), timing.paths), None

    monkeypatch.setattr(schedule, "plan_offsets_tns", searching)
    monkeypatch.setattr(flow, "_replan", replanning)
    timing = flow.FlatTiming(paths)
    plan0 = SimpleNamespace(held={}, clocks={}, crossing_cases=lambda: iter(()))
    before = schedule.Slacks(problem, timing.terms(plan0, plan0), paths)
    info = {"kept": False, "offsets": 0, "note": ""}
    start = {name: 20.0 for name in problem.clocks}
    plan, _ = flow._schedule_tns(problem, plan0, before, RATIO, {}, start, info, None, 1.0, timing)
    return plan, info, ranges, trials


def test_only_the_losing_clock_is_narrowed(monkeypatch):
    # The plans are stubs, so spread and crossings never refuse a try.
    problem = stub_clocks({"A": ["a1", "a2"], "B": ["b1", "b2"]})
    paths = two_clock_paths({"a2": 2.0, "b2": 30.0})
    plan, info, ranges, trials = run_stub_schedule(monkeypatch, problem, paths, [{"a2": 6.5}])
    assert len(ranges) == 2, f"searches with ranges {ranges}: {info['note']}"
    assert ranges[1]["A"] == pytest.approx(20.0 - 4.5 - 1.0, abs=1e-9), ranges
    assert ranges[1]["B"] == pytest.approx(20.0, abs=1e-9), ranges
    assert info["kept"] and plan is trials[1], info["note"]


def test_each_losing_clock_is_narrowed_by_its_own_loss(monkeypatch):
    problem = stub_clocks({"A": ["a1", "a2"], "B": ["b1", "b2"]})
    paths = two_clock_paths({"a2": 2.0, "b2": -4.0})
    plan, info, ranges, _ = run_stub_schedule(monkeypatch, problem, paths, [{"a2": 6.5, "b2": 2.0}])
    assert len(ranges) == 2, f"searches with ranges {ranges}: {info['note']}"
    assert ranges[1]["A"] == pytest.approx(20.0 - 4.5 - 1.0, abs=1e-9), ranges
    assert ranges[1]["B"] == pytest.approx(20.0 - 2.0 - 1.0, abs=1e-9), ranges
    assert info["kept"], info["note"]


def test_generated_clock_narrows_its_master_too(monkeypatch):
    # G is generated from A, and B stands apart.
    problem = stub_clocks({"A": ["a1", "a2"], "B": ["b1", "b2"], "G": ["g1", "g2"]}, {"G": "A"})
    paths = two_clock_paths({"g2": 1.0, "b2": 30.0})
    plan, info, ranges, trials = run_stub_schedule(monkeypatch, problem, paths, [{"g2": 3.5}])
    assert len(ranges) == 2, f"searches with ranges {ranges}: {info['note']}"
    assert ranges[1] == pytest.approx({"A": 20.0 - 2.5 - 1.0, "B": 20.0, "G": 20.0 - 2.5 - 1.0}, abs=1e-9)
    assert info["kept"] and plan is trials[1], info["note"]


def output_paths(outputs):
    """two_clock_paths with each output given as sink: (setup, endpoint)."""
    paths = two_clock_paths({})
    paths += [FlatPath(sink, None, "func", [setup], 300.0, 300.0, end) for sink, (setup, end) in outputs.items()]
    return paths


def test_given_up_note_names_the_clock_with_the_largest_loss(monkeypatch):
    # clk_ctrl comes first in name order but loses only 2 ps at every try.
    problem = stub_clocks({"clk_ctrl": ["a1", "a2"], "clk_div": ["b1", "b2"]})
    paths = output_paths({"a2": (2.0, "rsp_out[1]"), "b2": (1.0, "dram_cmd[0]")})
    later = {"a2": 4.0, "b2": 7.84}
    plan, info, ranges, trials = run_stub_schedule(monkeypatch, problem, paths, [later] * 5)
    assert len(trials) >= 2 and not info["kept"], f"{len(trials)} tries: {info['note']}"
    assert info["offsets"] == 0 and all(plan is not trial for trial in trials), info["note"]

    note = info["note"]
    assert "clock clk_div (b2 to dram_cmd[0])" in note, note
    assert "drops by 6.8 ps" in note, note
    assert "clk_ctrl" not in note and "rsp_out[1]" not in note, note


def test_given_up_note_takes_the_loss_below_the_floor(monkeypatch):
    # clk_ctrl's output reads 11.5 ps later but had 8 ps to spare, so it
    # loses 3.5 ps. b3 reads later than b2, but b2 was failing already and
    # loses 5.2 ps below its own slack.
    problem = stub_clocks({"clk_ctrl": ["a1", "a2"], "clk_div": ["b1", "b2", "b3"]})
    paths = output_paths({"a2": (8.0, "rsp_out[1]"), "b2": (-6.0, "dram_cmd[0]"), "b3": (3.0, "dram_cmd[1]")})
    later = {"a2": 11.5, "b2": 5.2, "b3": 7.0}
    plan, info, ranges, trials = run_stub_schedule(monkeypatch, problem, paths, [later] * 5)
    assert len(trials) >= 2 and not info["kept"], f"{len(trials)} tries: {info['note']}"
    assert info["offsets"] == 0 and all(plan is not trial for trial in trials), info["note"]

    note = info["note"]
    assert "clock clk_div (b2 to dram_cmd[0])" in note, note
    assert "drops by 5.2 ps" in note, note
    assert "clk_ctrl" not in note and "b3" not in note, note


# ==================================================================
# Measured misses of an eco pass
# ==================================================================

SETUP_CHECK, HOLD_CHECK = "setup", "hold"
GENERATED = "u_ch2/clk_div"


@pytest.fixture(scope="module")
def crossed():
    """u_ch2 with a setup crossing at SS and a hold crossing at FF, both met as planned."""
    data = channel_problem(REACHABLE_WINDOW, [crossing("setup", "clk_ctrl", "clk_div", "ss", 60.0),
                                              crossing("hold", "clk_ctrl", "clk_div", "ff", -80.0)])
    data["settings"]["crossing_margin"] = 20.0
    problem = Problem(data)
    plan = Plan(problem, Model(problem, 1.0), None, None).run()
    checks = plan_checks(problem, plan)
    assert not plan.held, plan.held
    assert {row["check"] for row in checks["crossings"]} == {SETUP_CHECK, HOLD_CHECK}
    assert all(row["met"] for row in checks["crossings"]), checks["crossings"]
    assert all(row["inside"] for row in checks["lag"] + checks["sinks"])
    return problem, plan, checks


def measured(problem, plan, shifts=()):
    """Timing that reads every planned arrival, moved by (sink, corner, key, ps) for each shift."""
    sinks = {}
    for sink in problem.sinks:
        sinks[sink] = {mode: {corner: {"arrival": plan.arrival(sink, mode, corner, "late"),
                                       "early": plan.arrival(sink, mode, corner, "early"),
                                       "slew": plan.sink_slew(sink, corner)}
                              for corner in problem.corners}
                       for mode in problem.modes}
    for sink, corner, key, value in shifts:
        for mode in problem.modes:
            sinks[sink][mode][corner][key] += value
    return {"format": "egeria-timing/1", "sinks": sinks, "nets": {}}


def crossing_row(checks, check):
    return next(row for row in checks["crossings"] if row["check"] == check)


def short_crossing(checks, check):
    """Shift of clk_div at u_ch2 that leaves the crossing 5 ps short.

    The setup crossing runs from the master into clk_div, so it reads
    clk_div's early arrival, and the hold crossing its late arrival.
    """
    row = crossing_row(checks, check)
    short = row["slack"] - row["required"] + 5.0
    if check == SETUP_CHECK:
        return (GENERATED, "ss", "early", -short)
    return (GENERATED, "ff", "arrival", short)


def lag_outside(checks):
    """Shift of clk_div's late arrival at SS that puts its lag 10 ps past the window."""
    row = next(row for row in checks["lag"] if (row["corner"], row["analysis"]) == ("ss", "late"))
    return (GENERATED, "ss", "arrival", row["window"][1] - row["lag"] + 10.0)


def misses_of(crossed, shifts, held=None):
    problem, plan, _ = crossed
    trial = Plan.__new__(Plan)
    trial.__dict__.update(plan.__dict__)
    trial.measured = measured(problem, plan, shifts)
    trial.held = dict(held or {})
    return eco.measured_misses(problem, trial)


def test_plan_as_measured_has_no_miss(crossed):
    assert misses_of(crossed, []) == 0


@pytest.mark.parametrize("check", (SETUP_CHECK, HOLD_CHECK))
def test_short_crossing_is_a_miss(crossed, check):
    _, _, checks = crossed
    assert misses_of(crossed, [short_crossing(checks, check)]) == 1


# check made short, level given up, whether it still counts
GIVEN_UP = {
    "setup_under_setup": (SETUP_CHECK, "setup", False),
    "setup_under_all":   (SETUP_CHECK, "all", False),
    "hold_under_setup":  (HOLD_CHECK, "setup", True),
    "hold_under_all":    (HOLD_CHECK, "all", False),
}


@pytest.mark.parametrize("name", sorted(GIVEN_UP))
def test_crossing_given_up_is_not_a_miss(crossed, name):
    check, level, counted = GIVEN_UP[name]
    _, _, checks = crossed
    held = {"clk_div": (level, "no lag meets the crossings")}
    found = misses_of(crossed, [short_crossing(checks, check)], held)
    assert found == (1 if counted else 0), f"{name}: {found} misses"


@pytest.mark.parametrize("level", (None, "all"))
def test_lag_outside_is_a_miss_whatever_was_given_up(crossed, level):
    _, _, checks = crossed
    held = {"clk_div": (level, "no lag meets the crossings")} if level else None
    assert misses_of(crossed, [lag_outside(checks)], held) == 1


def test_misses_add_up(crossed):
    _, _, checks = crossed
    shifts = [short_crossing(checks, SETUP_CHECK), short_crossing(checks, HOLD_CHECK), lag_outside(checks)]
    assert misses_of(crossed, shifts) == 3
    assert misses_of(crossed, shifts, {"clk_div": ("setup", "setup crossings short")}) == 2


def test_sink_outside_its_window_is_a_miss():
    # u_deep's insertion lies 250 ps past the others, and no site near it is free.
    problem = Problem(make_problems.out_of_reach())
    plan = Plan(problem, Model(problem, 1.0), None, None).run()
    plan.measured = measured(problem, plan)
    outside = [row["id"] for row in plan_checks(problem, plan)["sinks"] if not row["inside"]]
    assert outside == ["u_deep/clk"], outside
    assert eco.measured_misses(problem, plan) == 1


@pytest.mark.xfail(strict=True, reason="U1: sinks are judged on their planned totals, not the measured ones")
def test_sink_measured_outside_its_window_is_a_miss(crossed):
    # u_fe's clk_ctrl pin measured 100 ps late leaves the 50 ps window.
    assert misses_of(crossed, [("u_fe/clk_ctrl", "ss", "arrival", 100.0)]) == 1


# ==================================================================
# Pass kept at the bound
# ==================================================================

ITERATIONS = 4
SHARE = 0.82
SLEW = 30.0
BASE_TOTAL = 500.0
INSIDE = 30.0


class Passes:
    """flow.refine with a fake make and timer, each pass with its own spread, slew and misses."""

    def __init__(self, problem, folder, spreads, slews=None, misses=None):
        self.problem, self.folder = problem, folder
        self.spreads, self.slews, self.misses = spreads, slews, misses
        self.plans, self.asked = [], []

    def make(self, corrections, slew_scale):
        self.plans.append(PassPlan(len(self.plans) + 1))
        return self.plans[-1], {"pass": len(self.plans)}

    def measure(self, config_json, changes, timing_path, spef):
        number = len(self.plans) - 1
        wide = next(iter(sorted(self.problem.sinks)))
        sinks = {}
        for sink in self.problem.sinks.values():
            total = BASE_TOTAL + (self.spreads[number] if sink.id == wide else 0.0)
            sinks[sink.id] = {mode: {corner: {"arrival": total - sink.insertion(corner, SLEW), "slew": SLEW}
                                     for corner in self.problem.corners}
                              for mode in self.problem.modes}
        nets = {}
        if self.slews is not None:
            nets["egeria_net_0"] = {self.problem.slow: {"max_slew": self.slews[number]}}
        return {"format": "egeria-timing/1", "sinks": sinks, "nets": nets}

    def count(self, plan):
        self.asked.append(plan.number)
        return self.misses[plan.number - 1]

    def run(self):
        misses = None if self.misses is None else self.count
        share = None if self.misses is None else SHARE
        return flow.refine(self.problem, "config.json", str(self.folder), ITERATIONS, make=self.make,
                           previous=None, share=share, misses=misses)


@pytest.fixture(scope="module")
def window_problem():
    return Problem(make_problems.loop(-80.0, 40.0))


@pytest.fixture
def passes(window_problem, tmp_path, monkeypatch):
    monkeypatch.setattr(flow.emit, "Netlist", lambda *arguments, **keywords: None)
    monkeypatch.setattr(flow.emit, "write", lambda *arguments, **keywords: None)
    monkeypatch.setattr(flow.parasitics, "write_spef", lambda *arguments, **keywords: None)

    def start(spreads, slews=None, misses=None):
        bench = Passes(window_problem, tmp_path, spreads, slews, misses)
        monkeypatch.setattr(flow, "measure", bench.measure)
        return bench
    return start


def limit(window_problem):
    return window_problem.settings["max_slew"]


# misses, spreads and slew over the limit per pass, and the pass kept
BOUND_CASES = {
    "fewest_misses":              ([2, 1, 3, 1], [INSIDE] * 4, None, 2),
    "fewest_misses_last":         ([3, 2, 2, 1], [INSIDE] * 4, None, 4),
    "misses_before_spread":       ([2, 1, 2, 2], [INSIDE, 48.0, INSIDE, INSIDE], None, 2),
    "spread_excess_breaks_tie":   ([1] * 4, [45.0, 43.0, 42.0, 42.0], None, 3),
    "spread_inside_is_no_excess": ([1] * 4, [40.0, 20.0, 35.0, 25.0], None, 1),
    "slew_excess_breaks_tie":     ([1] * 4, [INSIDE] * 4, [6.0, 2.0, 4.0, 2.0], 2),
    "slew_inside_is_no_excess":   ([1] * 4, [INSIDE] * 4, [-5.0, -20.0, -1.0, -9.0], 1),
    "spread_before_slew":         ([1] * 4, [43.0, 42.0, 42.0, 43.0], [1.0, 9.0, 3.0, 0.0], 3),
    "every_pass_equal":           ([1] * 4, [44.0] * 4, [3.0] * 4, 1),
}


@pytest.mark.parametrize("name", sorted(BOUND_CASES))
def test_bound_keeps_the_earliest_best_pass(passes, window_problem, name):
    misses, spreads, over, kept = BOUND_CASES[name]

    # func's 50 ps window takes 41 ps, over which the spreads are counted
    assert SHARE * window_problem.window("func", "clk_ctrl") == pytest.approx(41.0)
    slews = None if over is None else [limit(window_problem) + value for value in over]
    bench = passes(spreads, slews, misses)
    plan, info, refinement, bound, _ = bench.run()
    steps = refinement["iterations"]
    assert bound and len(steps) == ITERATIONS, f"{name}: {len(steps)} passes, bound {bound}"
    assert bench.asked == [1, 2, 3, 4], f"{name}: misses asked of passes {bench.asked}"
    assert [step["settled"] for step in steps] == [False] * ITERATIONS
    assert refinement["kept"] == kept, f"{name}: pass {refinement['kept']} kept, expected {kept}"
    assert plan is bench.plans[kept - 1] and info == {"pass": kept}, f"{name}: plan of pass {plan.number}"


# misses, spreads and slew over the limit per pass, and the pass that ends the loop
SETTLE_CASES = {
    "misses_left":   ([1, 0], [INSIDE] * 2, None, 2),
    "spread_over":   ([0, 0], [44.0, INSIDE], None, 2),
    "slew_over":     ([0, 0], [INSIDE] * 2, [3.0, -3.0], 2),
    "first_settles": ([0], [INSIDE], [-3.0], 1),
}


@pytest.mark.parametrize("name", sorted(SETTLE_CASES))
def test_eco_loop_ends_when_spread_slew_and_misses_all_pass(passes, window_problem, name):
    misses, spreads, over, last = SETTLE_CASES[name]
    slews = None if over is None else [limit(window_problem) + value for value in over]
    bench = passes(spreads + [INSIDE] * 4, (slews or [SLEW] * 2) + [SLEW] * 4, misses + [0] * 4)
    plan, _, refinement, bound, _ = bench.run()
    steps = refinement["iterations"]
    assert not bound and len(steps) == last, f"{name}: {len(steps)} passes, bound {bound}"
    assert refinement["kept"] == last and plan is bench.plans[-1]
    assert steps[-1]["settled"] and steps[-1]["inside_target"]


# The build's planning target is 20 ps of func's window.
@pytest.mark.parametrize("spreads, count", [([15.0] * 4, 1), ([45.0, 44.0, 60.0, 55.0], ITERATIONS)],
                         ids=["inside", "bound"])
def test_build_keeps_its_last_pass(passes, spreads, count):
    # An eco would keep pass 2 of the bound case, the one with the least excess.
    bench = passes(spreads)
    plan, info, refinement, bound, _ = bench.run()
    steps = refinement["iterations"]
    assert len(steps) == count and bound is (count == ITERATIONS)
    assert refinement["kept"] == count, f"build kept pass {refinement['kept']} of {count}"
    assert plan is bench.plans[-1] and info == {"pass": count}
    assert all("settled" not in step for step in steps)
