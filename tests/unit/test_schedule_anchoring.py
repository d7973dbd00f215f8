# ------------------------------------------------------------------
# test_schedule_anchoring.py: anchored TNS offsets, FF hold, spreads
# ------------------------------------------------------------------

import re
import sys
from types import SimpleNamespace

import pytest

import support

# Appended rather than inserted, so that a copy of the package named on
# PYTHONPATH is imported ahead of the one in the repository.
sys.path.append(str(support.REPO))

from egeria_cts import flow, schedule  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402

from test_schedule_objective import bus_problem  # noqa: E402

EXACT = 1e-6
ROUNDING = 0.05
OFFSET_ROUNDING = 0.01
MARGIN = 20.0
RANGE = 30.0


# ==================================================================
# Stub problems and hand figures
# ==================================================================

def stub_problem(clocks, paths):
    """Problem with the fields the TNS search reads, in mode func at SS and FF.

    clocks maps a clock to its sinks, and each path is (launch, capture,
    setup endpoints, hold).
    """
    sinks = {sink: SimpleNamespace(id=sink, clock=name)
             for name, members in clocks.items() for sink in members}
    return SimpleNamespace(
        slow="ss", fast="ff", modes=["func"], settings={"hold_margin": MARGIN},
        sinks=sinks,
        clocks={name: SimpleNamespace(sinks=[sinks[sink] for sink in members])
                for name, members in clocks.items()},
        paths=[SimpleNamespace(launch=launch, capture=capture, mode="func", setup=min(ends),
                               hold=hold, setup_ends=list(ends))
               for launch, capture, ends, hold in paths])


def flat(path):
    return (0.0, 0.0)


def offset(offsets, sink, corner):
    return offsets.get(sink, {}).get(corner, 0.0)


def tns_of(problem, offsets):
    """Endpoint TNS at SS with the offsets, over every path."""
    total = 0.0
    for path in problem.paths:
        shift = offset(offsets, path.capture, "ss") - offset(offsets, path.launch, "ss")
        total += sum(min(0.0, value + shift) for value in path.setup_ends)
    return total


def hold_after(path, offsets):
    return path.hold + offset(offsets, path.launch, "ff") - offset(offsets, path.capture, "ff")


def hold_failures(problem, offsets):
    failures = []
    for path in problem.paths:
        after = hold_after(path, offsets)
        floor = min(MARGIN, path.hold)
        if after < floor - OFFSET_ROUNDING:
            failures.append(f"{path.launch} -> {path.capture}: hold {path.hold} -> {after:.2f} ps, "
                            f"floor {floor} ps")
    return failures


def ratio_failures(problem, offsets, ratio):
    failures = []
    for sink, values in offsets.items():
        own = ratio[problem.sinks[sink].clock] if isinstance(ratio, dict) else ratio
        expected = values.get("ss", 0.0) / own
        if abs(values.get("ff", 0.0) - expected) > OFFSET_ROUNDING:
            failures.append(f"{sink}: FF offset {values.get('ff')}, SS {values.get('ss')} "
                            f"over ratio {own} gives {expected:.2f}")
    return failures


# ==================================================================
# Anchoring
# ==================================================================

def crossed_clocks_problem():
    """Clocks A and B with every sink in a path: b2 into a2 at -20 ps, a1 into b1 with 21 ps hold."""
    return stub_problem({"A": ["a1", "a2"], "B": ["b1", "b2"]},
                        [("b2", "a2", [-20.0], 300.0),
                         ("a1", "b1", [100.0], 21.0)])


def test_trial_offsets_are_anchored():
    # Moving b2 20 ps earlier clears the failing endpoint and leaves a1 into
    # b1 alone. Moving a2 later instead is, once clock A is anchored, a1
    # earlier, which takes the 21 ps hold below the margin.
    problem = crossed_clocks_problem()
    ranges = {"A": RANGE, "B": RANGE}
    offsets, before, after = schedule.plan_offsets_tns(problem, flat, 1.0, dict(ranges))
    assert before == -20.0, f"zero-offset TNS {before}, the endpoint is at -20 ps"
    assert abs(after - 0.0) <= EXACT, f"planned TNS {after}, b2 earlier by 20 ps gives 0 ps"

    # planned figure is the figure of the returned offsets
    reached = tns_of(problem, offsets)
    assert abs(reached - after) <= EXACT, f"offsets {offsets} give TNS {reached}, planned {after}"

    # anchored at each clock's latest sink, inside the range
    for clock, members in (("A", ("a1", "a2")), ("B", ("b1", "b2"))):
        values = [offset(offsets, sink, "ss") for sink in members]
        assert max(values) == 0.0, f"clock {clock}: largest offset {max(values)} ps in {offsets}"
        assert max(values) - min(values) <= RANGE + EXACT, f"clock {clock}: {offsets}"

    failures = ratio_failures(problem, offsets, 1.0) + hold_failures(problem, offsets)
    assert not failures, "\n".join(failures)
    for path in problem.paths:
        assert hold_after(path, offsets) >= MARGIN - OFFSET_ROUNDING, \
            f"{path.launch} -> {path.capture}: hold {hold_after(path, offsets):.2f} ps with {offsets}"


def test_whole_clock_shift_gains_nothing():
    problem = stub_problem({"A": ["a1"], "B": ["b1"]},
                           [("a1", "b1", [-50.0] * 10, 300.0)])
    ranges = {"A": RANGE, "B": RANGE}
    offsets, before, after = schedule.plan_offsets_tns(problem, flat, 1.0, dict(ranges))
    assert before == -500.0, f"zero-offset TNS {before}, ten endpoints at -50 ps"
    assert offsets == {}, f"a single-sink clock is given offsets {offsets}"
    assert after == before, f"TNS {before} -> {after} with no offsets"


# ==================================================================
# Hold on FF offsets
# ==================================================================

BUS_WIDTH = 5


def mixed_ratio_problem():
    """a1 into b1 with 21 ps hold, each captured from clock C by a bus of five endpoints at -40 ps.

    a0 and b0 are in no path, so A and B are held at zero and their
    path sinks stay within plus or minus the range. C has range 0.
    """
    return stub_problem({"A": ["a0", "a1"], "B": ["b0", "b1"], "C": ["x", "y"]},
                        [("a1", "b1", [100.0], 21.0),
                         ("x", "a1", [-40.0] * BUS_WIDTH, 300.0),
                         ("y", "b1", [-40.0] * BUS_WIDTH, 300.0)])


# Ratios of A and B, then a1 and b1 at SS where the TNS is largest.
# Both buses gain 5 ps per ps of capture delay up to the 30 ps range, and
# hold on a1 into b1 is 21 + a1 / ratio A - b1 / ratio B.
MIXED_RATIOS = {
    "launch_ratio_2":  ({"A": 2.0, "B": 1.0, "C": 1.0}, 30.0, 16.0),
    "capture_ratio_2": ({"A": 1.0, "B": 2.0, "C": 1.0}, 30.0, 30.0),
}


@pytest.mark.parametrize("name", sorted(MIXED_RATIOS))
def test_hold_checked_on_own_ff_offsets(name):
    ratio, launch, capture = MIXED_RATIOS[name]
    problem = mixed_ratio_problem()
    ranges = {"A": RANGE, "B": RANGE, "C": 0.0}
    offsets, before, after = schedule.plan_offsets_tns(problem, flat, dict(ratio), dict(ranges))

    expected = BUS_WIDTH * (min(0.0, -40.0 + launch) + min(0.0, -40.0 + capture))
    assert before == -400.0, f"{name}: zero-offset TNS {before}, ten endpoints at -40 ps"
    assert after >= before + 0.5, f"{name}: TNS {before} -> {after}"
    assert abs(after - expected) <= ROUNDING, \
        f"{name}: planned TNS {after}, a1 at {launch} and b1 at {capture} ps give {expected}"
    reached = tns_of(problem, offsets)
    assert abs(reached - after) <= ROUNDING, f"{name}: offsets {offsets} give TNS {reached}, planned {after}"

    # FF offsets from each clock's own ratio
    failures = ratio_failures(problem, offsets, ratio) + hold_failures(problem, offsets)
    assert not failures, f"{name}: " + "\n".join(failures)
    crossing = problem.paths[0]
    assert hold_after(crossing, offsets) >= MARGIN - OFFSET_ROUNDING, \
        f"{name}: hold on a1 -> b1 is {hold_after(crossing, offsets):.2f} ps with {offsets}"

    # held sinks and range
    moved = [sink for sink in ("a0", "b0", "x", "y") if sink in offsets]
    assert not moved, f"{name}: offsets on {moved}: {offsets}"
    for sink in ("a1", "b1"):
        assert abs(offset(offsets, sink, "ss")) <= RANGE + EXACT, f"{name}: {offsets}"


# ==================================================================
# Spreads
# ==================================================================

# Totals in ps by clock, corner and analysis. The early totals of
# clk_ctrl at FF spread the most, and clk_div spreads most late at SS.
TOTALS = {
    ("clk_ctrl", "ss", "late"):  [180.0, 184.0],
    ("clk_ctrl", "ff", "late"):  [105.0, 107.0],
    ("clk_ctrl", "ss", "early"): [170.0, 176.0],
    ("clk_ctrl", "ff", "early"): [100.0, 109.0],
    ("clk_div", "ss", "late"):   [150.0, 157.0],
    ("clk_div", "ff", "late"):   [90.0, 92.0],
    ("clk_div", "ss", "early"):  [140.0, 143.0],
    ("clk_div", "ff", "early"):  [85.0, 86.0],
}
SPREADS = {"clk_ctrl": 9.0, "clk_div": 7.0}


def test_spreads_include_early_analysis(monkeypatch):
    problem = SimpleNamespace(modes=["func"], corners=["ss", "ff"], slow="ss", fast="ff",
                              period=lambda mode, clock: 1000.0)
    plan = SimpleNamespace(clocks={name: SimpleNamespace(name=name) for name in SPREADS})

    def totals(plan, clock_plan, mode, corner, analysis="late"):
        return list(TOTALS[(clock_plan.name, corner, analysis)])

    monkeypatch.setattr(flow, "clock_totals", totals)
    found = flow.spreads(problem, plan)
    assert set(found) == set(SPREADS), f"spreads for {sorted(found)}"
    for name, expected in SPREADS.items():
        assert abs(found[name] - expected) <= EXACT, f"{name}: spread {found[name]} ps, expected {expected}"


# ==================================================================
# Schedule note
# ==================================================================

NOTE = re.compile(r"endpoint TNS (-?\d+(?:\.\d+)?) -> (-?\d+(?:\.\d+)?) ps")


# The search's own figure comes from the zero-offset trunk and can differ
# from the replanned one. Overstating it shows which of the two the note
# reads.
@pytest.mark.parametrize("overstated", (0.0, 3.0), ids=("as_searched", "search_overstated"))
def test_note_reads_kept_plan_tns(overstated):
    data = bus_problem()
    data["settings"]["schedule_objective"] = "tns"
    problem = Problem(data)
    original = schedule.plan_offsets_tns

    def searched(problem, clock_terms, ratio, ranges):
        offsets, before, after = original(problem, clock_terms, ratio, ranges)
        return offsets, before, (after + overstated if after is not None else None)

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(schedule, "plan_offsets_tns", searched)
        _, info = flow.make_plan(problem)
    assert info["kept"], f"no schedule kept: {info['note']}"

    found = NOTE.fullmatch(info["note"])
    assert found, f"note reads {info['note']!r}"
    noted_before, noted_after = float(found.group(1)), float(found.group(2))
    before = sum(figures["before"]["tns"] for figures in info["modes"].values())
    after = sum(figures["after"]["tns"] for figures in info["modes"].values())
    tolerance = ROUNDING + OFFSET_ROUNDING * len(info["modes"])
    assert abs(noted_before - before) <= tolerance, f"note starts at {noted_before}, zero offsets sum to {before}"
    assert abs(noted_after - after) <= tolerance, f"note ends at {noted_after}, the kept plan sums to {after}"
