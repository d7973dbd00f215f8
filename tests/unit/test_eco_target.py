# ------------------------------------------------------------------
# test_eco_target.py: eco target of the levels and the refinement
# ------------------------------------------------------------------

import copy
import json
import math
import sys
from fractions import Fraction

import pytest

import support
from test_vias import BASE_CONFIG  # noqa: E402
from support import PassPlan, make_problems

# Appended so that a copy of the package on PYTHONPATH is the one tested.
sys.path.append(str(support.REPO))
sys.path.append(str(support.REPO / "flow" / "top"))

import egeria_config  # noqa: E402
from egeria_cts import cli, config, eco, emit, flow  # noqa: E402
from egeria_cts.errors import InputError  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402
from egeria_cts.report import plan_checks  # noqa: E402

# The test chip's planning and eco targets (bars, section 9.1)
PLANNING_TARGET = 0.80
ECO_TARGET = 0.82

SOURCE_CLOCK = "clk_ctrl"
GENERATED_CLOCK = "clk_div"
DROPPED_MASTER = "mc_ecc"

# Drops on mc_ecc against the chip's scheduled list. On the previous
# trunk the +4% drop reads 40.2 ps in the 50 ps window, and the local
# level of the +19% drop leaves 40.7 ps. The +10% drop reads 48.9 ps,
# the hand case of E1.
BETWEEN_DROP = 1.04
LOCAL_DROP = 1.19
E1_DROP = 1.10

WHOLE_WINDOW = 1.0


# ==================================================================
# Chip and previous list
# ==================================================================

@pytest.fixture(scope="module")
def chip(tmp_path_factory):
    """The chip at the test chip's planning target, and its planned full list."""
    base = make_problems.chip()
    base["settings"]["window_target"] = PLANNING_TARGET
    problem = Problem(copy.deepcopy(base))
    plan, _ = flow.make_plan(problem)
    path = tmp_path_factory.mktemp("eco_target") / "changes.tcl"
    emit.write(str(path), problem, emit.Netlist(problem, plan))
    return base, path


def dropped(base, factor):
    return make_problems.netlist_drop(base, factor, [DROPPED_MASTER])


def edited(base, path, factor, share):
    problem = Problem(dropped(base, factor))
    previous = eco.read(str(path))
    plan, info = eco.make(problem, previous, None, 1.0, share)
    return problem, previous, plan, info


def worst_share(problem, plan, clock):
    """Largest planned spread of the clock as a share of its window, over modes, corners and analyses."""
    return max(row["spread"] / row["window"] for row in plan_checks(problem, plan)["clocks"]
               if row["clock"] == clock and row["spread"] is not None)


def level(info, clock):
    return info["clocks"][clock]["level"]


@pytest.fixture(scope="module")
def between(chip):
    base, path = chip
    return edited(base, path, BETWEEN_DROP, ECO_TARGET)


# ==================================================================
# Levels
# ==================================================================

def test_spread_between_the_targets_is_kept(between):
    problem, _, plan, info = between
    share = worst_share(problem, plan, SOURCE_CLOCK)
    assert PLANNING_TARGET < share <= ECO_TARGET, f"the drop reads {share:.4f} of the window"
    assert level(info, SOURCE_CLOCK) == "kept", info["clocks"][SOURCE_CLOCK]
    assert info["clocks"][SOURCE_CLOCK]["edges"] == 0

    # The master was not edited, so the generated clock is judged alone.
    assert level(info, GENERATED_CLOCK) == "kept", info["clocks"][GENERATED_CLOCK]


def test_planning_target_as_eco_target_edits_the_same_drop(chip):
    base, path = chip
    problem, _, plan, info = edited(base, path, BETWEEN_DROP, PLANNING_TARGET)
    assert info["target"] == PLANNING_TARGET
    assert level(info, SOURCE_CLOCK) != "kept"
    assert worst_share(problem, plan, SOURCE_CLOCK) <= PLANNING_TARGET + 1e-6
    assert level(info, GENERATED_CLOCK) != "kept", f"{SOURCE_CLOCK} was edited, {GENERATED_CLOCK} kept"


def test_level_inside_the_eco_target_is_kept(chip):
    base, path = chip
    problem, _, plan, info = edited(base, path, LOCAL_DROP, ECO_TARGET)
    entry = info["clocks"][SOURCE_CLOCK]
    assert entry["level"] == "local" and not entry["reasons"], entry
    share = worst_share(problem, plan, SOURCE_CLOCK)
    assert PLANNING_TARGET < share <= ECO_TARGET, f"the local level leaves {share:.4f} of the window"


def test_level_over_the_planning_target_goes_on(chip):
    base, path = chip
    problem, _, plan, info = edited(base, path, LOCAL_DROP, PLANNING_TARGET)
    entry = info["clocks"][SOURCE_CLOCK]
    assert entry["level"] in ("target", "replan"), entry
    assert any(reason.startswith("local") for reason in entry["reasons"]), entry["reasons"]
    assert worst_share(problem, plan, SOURCE_CLOCK) <= PLANNING_TARGET + 1e-6


def test_e1_drop_is_edited_under_the_eco_target(chip):
    base, path = chip
    problem, _, plan, info = edited(base, path, E1_DROP, WHOLE_WINDOW)
    assert level(info, SOURCE_CLOCK) == "kept"
    drop = worst_share(problem, plan, SOURCE_CLOCK)
    assert ECO_TARGET < drop <= WHOLE_WINDOW, f"the drop reads {drop:.4f} of the window"

    problem, _, plan, info = edited(base, path, E1_DROP, ECO_TARGET)
    assert level(info, SOURCE_CLOCK) != "kept", f"kept at {drop:.4f} of the window"
    assert worst_share(problem, plan, SOURCE_CLOCK) <= ECO_TARGET + 1e-6


# ==================================================================
# Report and plan --previous
# ==================================================================

def test_report_gives_the_eco_target_beside_the_planning_target(between):
    problem, previous, plan, info = between
    netlist = emit.Netlist(problem, plan, previous)
    group, _ = eco.report_group(problem, plan, previous, info, netlist, plan, {})
    assert group["target"] == ECO_TARGET

    # The clocks group stays on the planning target.
    for row in plan_checks(problem, plan)["clocks"]:
        assert row["target"] == pytest.approx(PLANNING_TARGET * row["window"], abs=0.01), row


def test_plan_with_previous_uses_the_planning_target(chip, tmp_path):
    base, path = chip
    problem_path = make_problems.write(dropped(base, BETWEEN_DROP), tmp_path / "problem.json")
    out = tmp_path / "out"
    status = cli.main(["plan", str(problem_path), "--previous", str(path), "--out", str(out)])
    assert status == 0, f"plan --previous exited {status}"
    group = json.loads((out / "report.json").read_text())["eco"]
    assert group["target"] == PLANNING_TARGET
    assert group["clocks"][SOURCE_CLOCK]["level"] != "kept", group["clocks"][SOURCE_CLOCK]


# ==================================================================
# Configuration
# ==================================================================



def load_window(folder, lines):
    path = folder / "egeria.toml"
    text = BASE_CONFIG
    if lines is not None:
        text += "\n[window]\n" + "".join(line + "\n" for line in lines)
    path.write_text(text)
    return config.load(str(path))["window"]


@pytest.mark.parametrize("lines, wanted", [
    (None, 0.4),
    (["target = 0.8"], 0.8),
    (["fraction = 0.05"], 0.4),
], ids=["no_table", "target_only", "fraction_only"])
def test_eco_target_defaults_to_the_planning_target(tmp_path, lines, wanted):
    window = load_window(tmp_path, lines)
    assert window["target"] == pytest.approx(wanted)
    assert window["eco_target"] == pytest.approx(wanted)


@pytest.mark.parametrize("lines, wanted", [
    (["target = 0.8", "eco_target = 0.8"], 0.8),
    (["target = 0.8", "eco_target = 0.82"], 0.82),
    (["target = 0.8", "eco_target = 1"], 1.0),
    (["eco_target = 0.4"], 0.4),
], ids=["equal", "test_chip", "whole_window", "default_target"])
def test_eco_target_inside_its_range(tmp_path, lines, wanted):
    assert load_window(tmp_path, lines)["eco_target"] == pytest.approx(wanted)


@pytest.mark.parametrize("lines", [
    ["target = 0.8", "eco_target = 0.79"],
    ["target = 0.8", "eco_target = 1.01"],
    ["eco_target = 0.39"],
    ["target = 0.8", "eco_target = 0"],
    ["target = 0.8", "eco_target = nan"],
    ["target = 0.8", "eco_target = inf"],
], ids=["below_target", "above_one", "below_default_target", "zero", "nan", "infinite"])
def test_eco_target_outside_its_range_is_refused(tmp_path, lines):
    with pytest.raises(InputError) as caught:
        load_window(tmp_path, lines)
    message = str(caught.value)
    assert "window.eco_target" in message, message
    assert "window.target" in message and "1" in message, f"the rule is not named: {message}"


@pytest.mark.parametrize("line", ['eco_target = "0.82"', "eco_target = true", "eco_target = -0.1"],
                         ids=["string", "boolean", "negative"])
def test_bad_eco_target_is_refused(tmp_path, line):
    with pytest.raises(InputError) as caught:
        load_window(tmp_path, ["target = 0.8", line])
    assert "window.eco_target" in str(caught.value), str(caught.value)


# Functional-mode window and largest growth over runs D and E, in ps
# (bars, section 9.1)
WINDOWS = {"clk_ctrl": 50.0, "clk_div": 100.0}
GROWTH = {"clk_ctrl": 3.6, "clk_div": 8.4}
RESERVE = 5.0
HUNDREDTHS = 100


def test_chip_eco_target_follows_the_measured_growth():
    shares = [(Fraction(str(window)) - Fraction(str(GROWTH[clock])) - Fraction(str(RESERVE))) / Fraction(str(window))
              for clock, window in WINDOWS.items()]
    derived = math.floor(min(shares) * HUNDREDTHS) / HUNDREDTHS
    assert egeria_config.ECO_TARGET == derived == ECO_TARGET
    assert egeria_config.WINDOW_TARGET <= egeria_config.ECO_TARGET <= 1
    for clock, window in WINDOWS.items():
        room = window - egeria_config.ECO_TARGET * window - GROWTH[clock]
        assert room >= RESERVE, f"{clock}: {room:.2f} ps left for the reserve"


# ==================================================================
# Refinement
# ==================================================================

# Every total of a fake pass sits at this figure, one clk_ctrl sink
# apart by the pass's spread.
BASE_TOTAL = 500.0
SLEW = 30.0
ITERATIONS = 4


@pytest.fixture(scope="module")
def refined_problem():
    base = make_problems.chip()
    base["settings"]["window_target"] = PLANNING_TARGET
    return Problem(base)


def timing_with_spread(problem, spread):
    wide = next(sink.id for sink in problem.sinks.values() if sink.clock == SOURCE_CLOCK)
    sinks = {}
    for sink in problem.sinks.values():
        sinks[sink.id] = {}
        for mode in problem.modes:
            sinks[sink.id][mode] = {}
            for corner in problem.corners:
                total = BASE_TOTAL + (spread if sink.id == wide else 0.0)
                sinks[sink.id][mode][corner] = {"arrival": total - sink.insertion(corner, SLEW), "slew": SLEW}
    return {"format": "egeria-timing/1", "sinks": sinks, "nets": {}}


class Bench:
    """flow.refine with a fake make and a fake timer, without OpenROAD."""

    def __init__(self, problem, folder, spread):
        self.problem = problem
        self.folder = folder
        self.spread = spread
        self.plans = []
        self.timings = []

    def make(self, corrections, slew_scale):
        self.plans.append(PassPlan(len(self.plans) + 1))
        return self.plans[-1], {"pass": self.plans[-1].number}

    def measure(self, config_json, changes, timing_path, spef):
        self.timings.append(timing_with_spread(self.problem, self.spread))
        return self.timings[-1]

    def run(self, share, settled):
        misses = None if settled is None else (lambda plan: 0 if settled(plan) else 1)
        return flow.refine(self.problem, "config.json", str(self.folder), ITERATIONS, make=self.make,
                           previous=None, share=share, misses=misses)


@pytest.fixture
def bench(refined_problem, tmp_path, monkeypatch):
    monkeypatch.setattr(flow.emit, "Netlist", lambda *arguments, **keywords: None)
    monkeypatch.setattr(flow.emit, "write", lambda *arguments, **keywords: None)
    monkeypatch.setattr(flow.parasitics, "write_spef", lambda *arguments, **keywords: None)

    def start(spread):
        loop = Bench(refined_problem, tmp_path, spread)
        monkeypatch.setattr(flow, "measure", loop.measure)
        return loop
    return start


def test_refinement_ends_inside_the_eco_target(bench):
    # 40.5 ps lies over 40 ps and inside 41 ps of the 50 ps window.
    loop = bench(40.5)
    plan, info, refinement, bound, _ = loop.run(ECO_TARGET, lambda plan: True)
    steps = refinement["iterations"]
    assert not bound and len(steps) == 1, steps
    assert steps[0]["inside_target"] and steps[0]["settled"]
    assert plan is loop.plans[0] and info == {"pass": 1}

    loop = bench(40.5)
    _, _, refinement, bound, _ = loop.run(PLANNING_TARGET, lambda plan: True)
    assert bound and len(refinement["iterations"]) == ITERATIONS
    assert not any(step["inside_target"] for step in refinement["iterations"])


def test_refinement_goes_on_until_settled(bench):
    loop = bench(30.0)
    answers = iter([False, False, True, True])
    plan, _, refinement, bound, _ = loop.run(ECO_TARGET, lambda plan: next(answers))
    steps = refinement["iterations"]
    assert not bound
    assert [step["settled"] for step in steps] == [False, False, True]
    assert all(step["inside_target"] for step in steps)
    assert plan is loop.plans[2] and len(loop.plans) == 3


def test_refinement_that_never_settles_reaches_its_bound(bench):
    loop = bench(30.0)
    plan, _, refinement, bound, _ = loop.run(ECO_TARGET, lambda plan: False)
    steps = refinement["iterations"]
    assert bound and len(steps) == ITERATIONS
    assert all(step["inside_target"] and not step["settled"] for step in steps)
    assert plan is loop.plans[0] and refinement["kept"] == 1


def test_settled_is_asked_of_the_measured_plan(bench):
    loop = bench(30.0)
    asked = []

    def settled(plan):
        asked.append((plan, plan.measured))
        return len(asked) == 2

    loop.run(ECO_TARGET, settled)
    assert len(asked) == 2
    for number, (plan, measured) in enumerate(asked):
        assert plan is loop.plans[number]
        assert measured is loop.timings[number], f"pass {number + 1} was asked before its timing"


def test_build_refinement_has_no_settled_test(bench):
    loop = bench(30.0)
    _, _, refinement, bound, _ = loop.run(None, None)
    steps = refinement["iterations"]
    assert not bound and len(steps) == 1
    assert "settled" not in steps[0]
