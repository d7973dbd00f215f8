# ------------------------------------------------------------------
# test_crossings.py: lag range under crossings inside a channel
# ------------------------------------------------------------------

import re
import sys

import pytest

import support
import test_derate
from support import make_problems

sys.path.insert(0, str(support.REPO))

from egeria_cts import config, emit, flow  # noqa: E402
from egeria_cts.errors import InputError  # noqa: E402
from egeria_cts.model import Model  # noqa: E402
from egeria_cts.planner import Plan  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402
from egeria_cts.report import Report  # noqa: E402

# Hand figures are quoted to 0.1 ps, report figures to 0.01 ps.
ROUNDING = 0.05

CHIP9_WINDOW = {"ss": [340.0, 500.0], "ff": [180.0, 280.0]}
REACHABLE_WINDOW = {"ss": [30.0, 400.0], "ff": [20.0, 250.0]}
UNCERTAINTY = {"clk_ctrl": {"setup": 25.0, "hold": 8.0},
               "clk_div": {"setup": 20.0, "hold": 5.0}}

# Root arrival of clk_ctrl, late and early. Without derate every clk_ctrl pin
# carries the root's spread, so D and C both equal it (30 ps at SS, 10 ps at FF).
ROOT_LATE = {"ss": 60.0, "ff": 35.0}
ROOT_EARLY = {"ss": 30.0, "ff": 25.0}

CHANNEL_PLACES = {"u_ch2": ("mc_channel", 150.0, 10.0), "u_ch3": ("mc_channel_x", 150.0, 105.0)}


# ==================================================================
# Problems
# ==================================================================

def crossing(check, launch, capture, corner, slack, lag=280.0, master="mc_channel"):
    return {"master": master, "corner": corner, "launch": launch, "capture": capture,
            "check": check, "slack": slack, "lag": lag}


def channel_problem(window, crossings, derate=0.0, channels=("u_ch2",)):
    """Front end generating clk_div, and channels that take both clocks."""
    build = make_problems.Builder([0.0, 0.0, 360.0, 200.0], [5.0, 5.0, 355.0, 195.0],
                                  {"func": {"clk_ctrl": 1000.0, "clk_div": 2000.0}})
    build.master("mc_frontend", (90.0, 90.0), {"clk_ctrl": (90.0, 40.0), "clk_div_o": (90.0, 50.0)},
                 {"clk_ctrl": {"ss": 212.0, "ff": 122.0}})

    # mc_channel_x differs only in a shorter clk_div insertion, so its lag is later.
    build.master("mc_channel", (90.0, 90.0), {"clk_ctrl": (0.0, 40.0), "clk_div": (0.0, 50.0)},
                 {"clk_ctrl": {"ss": 185.0, "ff": 108.0}, "clk_div": {"ss": 152.0, "ff": 90.0}})
    build.master("mc_channel_x", (90.0, 90.0), {"clk_ctrl": (0.0, 40.0), "clk_div": (0.0, 50.0)},
                 {"clk_ctrl": {"ss": 185.0, "ff": 108.0}, "clk_div": {"ss": 100.0, "ff": 60.0}})

    build.place("u_fe", "mc_frontend", 20.0, 55.0, "R0", {"clk_ctrl": "clk_ctrl"})
    for name in channels:
        master, x, y = CHANNEL_PLACES[name]
        build.place(name, master, x, y, "R0", {"clk_ctrl": "clk_ctrl", "clk_div": "clk_div"})

    build.source_clock("clk_ctrl", "u_clkmux/Y", 130.0, 8.0, {"func": dict(ROOT_LATE)})
    build.generated_clock("clk_div", "clk_ctrl", "u_fe/clk_ctrl", "u_fe", "clk_div_o",
                          {"ss": 40.0, "ff": 24.0}, window)

    problem = build.problem()
    problem["clocks"][0]["root"]["arrival_early"] = {"func": dict(ROOT_EARLY)}
    problem["modes"][0]["uncertainty"] = {clock: dict(values) for clock, values in UNCERTAINTY.items()}
    problem["crossings"] = list(crossings)
    problem["settings"]["derate"] = derate
    problem["settings"]["schedule_enable"] = False
    problem["settings"]["hold_margin"] = 20.0
    return problem


def fixed_plan(problem, arrivals, shared=None):
    """Planner state with the master clock's pin arrivals fixed as (sink, corner, analysis).

    shared gives the late and early arrival per corner at the last pin that
    u_ch2's clk_ctrl path shares with the path to u_fe/clk_ctrl.
    """
    parsed = Problem(problem)
    plan = Plan(parsed, Model(parsed))

    def arrival(sink_id, mode, corner, analysis="late"):
        return arrivals.get((sink_id, corner, analysis))

    def pessimism(first, second, mode, corner):
        if shared is None or {first, second} != {"u_ch2/clk_ctrl", "u_fe/clk_ctrl"}:
            return 0.0
        late, early = shared[corner]
        return late - early

    plan.arrival = arrival
    plan.pessimism = pessimism
    pair = next(pair for pair in plan.lag_pairs("clk_div") if pair[0] == "u_ch2")
    return parsed, plan, pair


def error_line(run):
    assert run.status == 2, run.describe()
    lines = run.error_lines()
    assert len(lines) == 1 and lines[0].startswith(support.ERROR_PREFIX), lines
    assert run.written_files() == [], f"files written: {run.written_files()}"
    return lines[0][len(support.ERROR_PREFIX):].strip()


def window_text(low, high):
    """The configured window as quoted in an error, whole or to 0.1 ps."""
    return [f"[{low:g}, {high:g}]", f"[{low:.1f}, {high:.1f}]"]


# ==================================================================
# Worked example: u_ch2 on chip9 at FF
# ==================================================================

# clk_ctrl at u_ch2's pin, late and early: FF from chip9's run, SS made up
CHIP9_ARRIVALS = {
    ("u_ch2/clk_ctrl", "ff", "late"): 247.3, ("u_ch2/clk_ctrl", "ff", "early"): 215.6,
    ("u_ch2/clk_ctrl", "ss", "late"): 420.0, ("u_ch2/clk_ctrl", "ss", "early"): 380.0,
}

# Shared clk_ctrl pin, late and early: C = 15.1 ps at FF as on chip9, 12.0 ps at SS made up
CHIP9_SHARED = {"ff": (132.4, 117.3), "ss": (230.0, 218.0)}


def test_chip9_hold_crossing_bounds_u_ch2_at_ff():
    problem = channel_problem(CHIP9_WINDOW, [crossing("hold", "clk_ctrl", "clk_div", "ff", -0.1)], 0.05)
    parsed, plan, pair = fixed_plan(problem, CHIP9_ARRIVALS, CHIP9_SHARED)
    kept = plan.lag_crossings(pair, "ff")
    assert len(kept) == 1, f"{len(kept)} crossings kept at ff"

    # L <= (-0.1 + 280 - 5 - 31.7 + 15.1 - 20) / 1.05 = 238.3 / 1.05, and 180 / 0.95 below
    low, high = plan.lag_limits(pair, "ff")
    assert abs(high[0] - 227.0) <= ROUNDING, f"bound {high[0]:.2f}, expected 227.0 ps"
    assert abs(1.05 * high[0] - 238.3) <= ROUNDING, f"late lag at the bound {1.05 * high[0]:.2f}"
    assert high[1] == "hold of clk_ctrl to clk_div in mode func", high[1]
    assert abs(low[0] - 189.5) <= ROUNDING, f"window end {low[0]:.2f}, expected 189.5 ps"
    assert low[1] == "the window under derate 0.05", low[1]

    # a target at the middle of 189.5 to 227.0, 36.8 ps below the run's 245.0
    middle = 0.5 * (low[0] + high[0])
    assert abs(middle - 208.2) <= ROUNDING, f"aim {middle:.2f}, expected 208.2 ps"
    assert abs((245.0 - middle) - 36.8) <= ROUNDING, f"{245.0 - middle:.2f} ps below the run's lag"

    # slack at the run's late lag of 257.2: -0.1 + 280 + 215.6 - (247.3 + 257.2) - 5 + 15.1
    generated = {("u_ch2/clk_div", "late"): 247.3 + 257.2,
                 ("u_ch2/clk_div", "early"): 215.6 + 0.95 * 257.2 / 1.05,
                 ("u_ch2/clk_ctrl", "late"): 247.3, ("u_ch2/clk_ctrl", "early"): 215.6}
    slack = plan.crossing_slack(kept[0], pair, "func", lambda sink, analysis: generated[(sink, analysis)])
    assert abs(slack - 1.1) <= ROUNDING, f"slack {slack:.2f}, expected 1.1 ps"

    # at the bound the slack is exactly the margin of 20 ps
    generated[("u_ch2/clk_div", "late")] = 247.3 + 238.3
    slack = plan.crossing_slack(kept[0], pair, "func", lambda sink, analysis: generated[(sink, analysis)])
    assert abs(slack - 20.0) <= ROUNDING, f"slack at the bound {slack:.2f}, expected 20.0 ps"


# check, launch, capture, corner, S, expected range, L, expected slack at L
# D is 40 ps at SS and 31.7 ps at FF, C is 12.0 ps at SS and 15.1 ps at FF.
SIDES = {
    # early side: L >= (280 + 90 + 20 + 40 - 12 + 0) / 0.95 = 440.0, high 500 / 1.05 = 476.2
    # slack -90 - 280 + (380 + 0.95 * 450) - 420 - 20 + 12 = 9.5
    "setup_to_generated": ("setup", "clk_ctrl", "clk_div", "ss", -90.0, (440.0, 476.2), 450.0, 9.5),

    # late side: L <= (256 + 280 - 25 - 40 + 12 - 0) / 1.05 = 460.0, low 340 / 0.95 = 357.9
    # slack 256 + 280 + 380 - (420 + 1.05 * 450) - 25 + 12 = 10.5
    "setup_from_generated": ("setup", "clk_div", "clk_ctrl", "ss", 256.0, (357.9, 460.0), 450.0, 10.5),

    # early side: L >= (280 - 115.6 + 8 + 31.7 - 15.1 + 20) / 0.95 = 220.0, high 280 / 1.05 = 266.7
    # slack 115.6 - 280 + (215.6 + 0.95 * 230) - 247.3 - 8 + 15.1 = 29.5
    "hold_from_generated": ("hold", "clk_div", "clk_ctrl", "ff", 115.6, (220.0, 266.7), 230.0, 29.5),
}


@pytest.mark.parametrize("name", sorted(SIDES))
def test_crossing_side_sets_bound_and_slack(name):
    check, launch, capture, corner, slack_ps, expected, lag, expected_slack = SIDES[name]
    problem = channel_problem(CHIP9_WINDOW, [crossing(check, launch, capture, corner, slack_ps)], 0.05)
    parsed, plan, pair = fixed_plan(problem, CHIP9_ARRIVALS, CHIP9_SHARED)
    kept = plan.lag_crossings(pair, corner)
    assert len(kept) == 1, f"{len(kept)} crossings kept at {corner}"

    low, high = plan.lag_limits(pair, corner)
    assert abs(low[0] - expected[0]) <= ROUNDING and abs(high[0] - expected[1]) <= ROUNDING, \
        f"{name}: range {low[0]:.2f} to {high[0]:.2f}, expected {expected[0]} to {expected[1]}"

    master = {analysis: CHIP9_ARRIVALS[("u_ch2/clk_ctrl", corner, analysis)] for analysis in ("late", "early")}
    arrivals = {("u_ch2/clk_ctrl", analysis): master[analysis] for analysis in master}
    arrivals[("u_ch2/clk_div", "late")] = master["late"] + 1.05 * lag
    arrivals[("u_ch2/clk_div", "early")] = master["early"] + 0.95 * lag
    slack = plan.crossing_slack(kept[0], pair, "func", lambda sink, analysis: arrivals[(sink, analysis)])
    assert abs(slack - expected_slack) <= ROUNDING, \
        f"{name}: slack {slack:.2f} at a lag of {lag}, expected {expected_slack}"


def test_unused_crossings_are_not_kept():
    # A hold crossing at SS and a setup crossing at FF would empty the range if they were used.
    problem = channel_problem(CHIP9_WINDOW, [crossing("hold", "clk_ctrl", "clk_div", "ss", -500.0),
                                             crossing("setup", "clk_ctrl", "clk_div", "ff", -500.0)], 0.05)
    parsed, plan, pair = fixed_plan(problem, CHIP9_ARRIVALS)
    for corner, expected in (("ss", (357.9, 476.2)), ("ff", (189.5, 266.7))):
        assert plan.lag_crossings(pair, corner) == [], f"a crossing is kept at {corner}"
        low, high = plan.lag_limits(pair, corner)
        assert abs(low[0] - expected[0]) <= ROUNDING and abs(high[0] - expected[1]) <= ROUNDING, \
            f"{corner}: range {low[0]:.2f} to {high[0]:.2f}, expected the window's {expected}"


# ==================================================================
# Crossings given up
# ==================================================================

def held_note(report, clock="clk_div"):
    """The held entry of a clock as one text, or None when it has none."""
    words = [value for labels, _, value in report.leaves("held")
             if labels.get("clock") == clock and isinstance(value, str) and value != clock]
    return " ".join(words) if words else None


def given_up(report, message, clock="clk_div"):
    """What the held entry gives up, once the error it quotes is taken out."""
    note = held_note(report, clock)
    assert note is not None, f"no held entry for {clock}: {report.data.get('held')}"
    assert message in note, f"held entry does not quote the error\nentry: {note}\nerror: {message}"
    return note.replace(message, " ").lower()


def no_lag_message(window, corner, allows, needs):
    return (f"clock clk_div at u_ch2: no lag at {corner} meets both the lag window {window} and the "
            f"crossings inside mc_channel: {allows[0]} allows at most {allows[1]:.1f} ps and {needs[0]} "
            f"needs at least {needs[1]:.1f} ps of lag without derate")


def crossing_rows(report, instance="u_ch2"):
    return {(row["check"], row["launch"], row["capture"], row["corner"]): row
            for row in report.group("crossings") if row["instance"] == instance}


def lag_rows(report, instance="u_ch2"):
    return {(row["corner"], row["analysis"]): row for row in report.group("lag")
            if row["instance"] == instance and row["mode"] == "func"}


# SS needs L >= 280 + 200 + 20 + 30 - 30 = 500 ps from the setup crossing, above the window's 400.
# FF allows L <= -105 + 280 - 5 - 10 + 10 - 12 = 158 ps from the hold crossing with M = 12.
SETUP_SHORT = crossing("setup", "clk_ctrl", "clk_div", "ss", -200.0)
HOLD_KEPT = crossing("hold", "clk_ctrl", "clk_div", "ff", -105.0)


@pytest.fixture(scope="module")
def setup_held_run(tmp_path_factory):
    problem = channel_problem(REACHABLE_WINDOW, [SETUP_SHORT, HOLD_KEPT])
    problem["settings"]["crossing_margin"] = 12.0
    run = support.run_plan(problem, tmp_path_factory.mktemp("setup_held"))
    run.require_success()
    return run


def test_setup_crossing_given_up_is_named_with_its_error(setup_held_run):
    report = setup_held_run.report()
    message = no_lag_message("[30, 400]", "ss", ("the window", 400.0),
                             ("setup of clk_ctrl to clk_div in mode func", 500.0))
    rest = given_up(report, message)
    assert "setup" in rest, f"held entry does not say the setup crossings were given up: {held_note(report)}"
    assert "low" not in rest, f"held entry says the lag was aimed low: {held_note(report)}"


def test_lag_planned_from_window_and_hold_crossing(setup_held_run):
    report = setup_held_run.report()
    rows = lag_rows(report)
    expected = {"ss": [30.0, 400.0], "ff": [20.0, 158.0]}
    assert len(rows) == 4, f"{len(rows)} lag rows for u_ch2"
    for (corner, analysis), row in rows.items():
        assert row["range"] == pytest.approx(expected[corner], abs=0.01), \
            f"{corner} {analysis}: range {row['range']}, expected {expected[corner]}"
        low, high = expected[corner]
        assert low <= row["lag"] <= high, f"{corner} {analysis}: lag {row['lag']} outside {low} to {high}"
        assert row["inside"], f"{corner} {analysis}: lag {row['lag']} marked outside its window"


def test_short_setup_crossing_listed_and_status_outside(setup_held_run):
    report = setup_held_run.report()
    rows = crossing_rows(report)
    setup, hold = rows[("setup", "clk_ctrl", "clk_div", "ss")], rows[("hold", "clk_ctrl", "clk_div", "ff")]
    lags = lag_rows(report)

    # early side at SS: -200 - 280 - 20 - 30 + 30 + L, late side at FF: -105 + 280 - 5 - 10 + 10 - L
    assert abs(setup["slack"] - (lags[("ss", "early")]["lag"] - 500.0)) <= 0.02, f"setup row {setup}"
    assert abs(hold["slack"] - (170.0 - lags[("ff", "late")]["lag"])) <= 0.02, f"hold row {hold}"
    assert setup["required"] == 0.0 and not setup["met"], f"setup row {setup}"
    assert hold["required"] == 12.0 and hold["met"], f"hold row {hold}"

    assert all(sink["inside"] for sink in report.group("sinks")), \
        "a sink is outside, so the status does not show the crossing"
    assert report.data["status"] == "outside", f"status {report.data['status']} with {setup}"


def test_window_alone_out_of_reach_stands(tmp_path):
    # Neither crossing binds (L >= -100 ps at SS, L <= 455 ps at FF), and the trunk
    # gives at least about 20 ps of lag at either corner.
    window = {"ss": [1.0, 3.0], "ff": [1.0, 2.0]}
    limits = [crossing("setup", "clk_ctrl", "clk_div", "ss", 400.0),
              crossing("hold", "clk_ctrl", "clk_div", "ff", 200.0)]
    line = error_line(support.run_plan(channel_problem(window, limits), tmp_path))
    pattern = (r"clock clk_div lag window \[1(\.0)?, 3(\.0)?\] at ss cannot be met: "
               r"smallest reachable lag \d+\.\d ps at u_ch2")
    assert re.fullmatch(pattern, line), f"message: {line}"


def test_window_and_crossing_give_every_crossing_up(tmp_path):
    # D = C = 10 ps, so the bound is -95 + 280 - 5 - 10 + 10 - 20 = 160.0 ps, below the window's 180.
    problem = channel_problem(CHIP9_WINDOW, [crossing("hold", "clk_ctrl", "clk_div", "ff", -95.0)])
    run = support.run_plan(problem, tmp_path)
    run.require_success()
    report = run.report()
    note = held_note(report) or ""
    expected = [no_lag_message(window, "ff", ("hold of clk_ctrl to clk_div in mode func", 160.0),
                               ("the window", 180.0)) for window in window_text(180.0, 280.0)]
    message = next((text for text in expected if text in note), None)
    assert message, f"held entry: {note}\nexpected: {expected[0]}"
    rest = given_up(report, message)
    assert "setup" not in rest and "low" in rest, f"held entry: {note}"
    assert report.data["status"] == "outside", report.data["status"]


def test_lag_aimed_low_when_hold_crossing_leaves_none(tmp_path):
    # The bound is -245 + 280 - 5 - 10 + 10 - 20 = 10.0 ps at FF, below the window's 20.
    # The window's low end then sets the aim, or the trunk's smallest lag where that is higher.
    reach = error_line(support.run_plan(channel_problem({"ss": [30.0, 400.0], "ff": [1.0, 2.0]}, []),
                                        tmp_path / "reach"))
    match = re.search(r"smallest reachable lag (\d+\.\d) ps at u_ch2", reach)
    assert match, f"message: {reach}"
    aim = max(REACHABLE_WINDOW["ff"][0], float(match.group(1)))

    problem = channel_problem(REACHABLE_WINDOW, [crossing("hold", "clk_ctrl", "clk_div", "ff", -245.0)])
    run = support.run_plan(problem, tmp_path / "run")
    run.require_success()
    report = run.report()
    message = no_lag_message("[20, 250]", "ff", ("hold of clk_ctrl to clk_div in mode func", 10.0),
                             ("the window", 20.0))
    rest = given_up(report, message)
    assert "setup" not in rest and "low" in rest, f"held entry: {held_note(report)}"

    lag = report.lag("clk_div", "u_ch2", "func", "ff")
    assert abs(lag - aim) <= 5.0, f"FF lag {lag}, more than 5 ps from the aim at {aim} ps"
    assert not crossing_rows(report)[("hold", "clk_ctrl", "clk_div", "ff")]["met"], "hold crossing met"
    assert report.data["status"] == "outside", report.data["status"]


def spread_at(report, sink, corner="ff"):
    """Late minus early arrival of a clk_ctrl pin, from its late arrival under derate 0.05."""
    late = report.arrival(sink, "func", corner)
    trunk = (late - ROOT_LATE[corner]) / 1.05
    return late - (ROOT_EARLY[corner] + 0.95 * trunk)


def test_two_crossings_under_derate_give_every_crossing_up(tmp_path):
    # Without derate these leave 120 to 125 ps, and the derate closes that range.
    limits = [crossing("hold", "clk_ctrl", "clk_div", "ff", -130.0),
              crossing("hold", "clk_div", "clk_ctrl", "ff", 188.0)]

    # clk_ctrl is planned ahead of the crossings, so a run without them gives its arrivals.
    control = support.run_plan(channel_problem(REACHABLE_WINDOW, [], 0.05), tmp_path / "control")
    control.require_success()
    spread = spread_at(control.report(), "u_ch2/clk_ctrl")
    widest = spread_at(control.report(), "u_fe/clk_ctrl")

    # The shared pin lies on the way to u_fe/clk_ctrl, so C is at least the root's 10 ps
    # and at most the spread at that pin. The range is checked empty at both ends.
    # (-130 + 280 - 5 - D + C - 20) / 1.05 above and (280 - 188 + 8 + D - C + 20) / 0.95 below
    for credit in (10.0, widest):
        allows = (125.0 - spread + credit) / 1.05
        needs = (120.0 + spread - credit) / 0.95
        assert allows < needs, f"the case leaves a range at C = {credit:.2f}: {needs:.1f} to {allows:.1f} ps"

    run = support.run_plan(channel_problem(REACHABLE_WINDOW, limits, 0.05), tmp_path / "run")
    run.require_success()
    report = run.report()
    note = held_note(report) or ""
    pattern = (r"clock clk_div at u_ch2: no lag at ff meets both the lag window \[20(\.0)?, 250(\.0)?\] "
               r"and the crossings inside mc_channel: hold of clk_ctrl to clk_div in mode func allows at "
               r"most (-?\d+\.\d) ps and hold of clk_div to clk_ctrl in mode func needs at least "
               r"(-?\d+\.\d) ps of lag without derate")
    match = re.search(pattern, note)
    assert match, f"held entry: {note}"
    rest = given_up(report, match.group(0))
    assert "setup" not in rest and "low" in rest, f"held entry: {note}"
    printed = float(match.group(3)), float(match.group(4))

    # Each printed bound gives C back, and both must give the same C inside its limits.
    credits = 1.05 * printed[0] - 125.0 + spread, 120.0 + spread - 0.95 * printed[1]
    assert abs(credits[0] - credits[1]) <= 0.11, \
        f"printed {printed} give C = {credits[0]:.2f} and {credits[1]:.2f} ps with D = {spread:.2f} ps"
    assert all(10.0 - 0.06 <= credit <= widest + 0.06 for credit in credits), \
        f"printed {printed} give C = {credits[0]:.2f} ps, outside 10 to {widest:.2f} ps"
    assert report.data["status"] == "outside", report.data["status"]


def test_no_common_target_gives_every_crossing_up(tmp_path):
    # Both channels allow 100 to -135 + 280 - 5 - 10 + 10 - 20 = 120 ps at FF, and u_ch3's
    # lag sits about 30 ps later than u_ch2's.
    window = {"ss": [100.0, 400.0], "ff": [100.0, 250.0]}
    limits = {name: crossing("hold", "clk_ctrl", "clk_div", "ff", -135.0, master=CHANNEL_PLACES[name][0])
              for name in CHANNEL_PLACES}

    for name in CHANNEL_PLACES:
        alone = support.run_plan(channel_problem(window, [limits[name]], channels=(name,)), tmp_path / name)
        assert alone.status == 0, f"{name} alone does not plan: {alone.describe()}"
        assert held_note(alone.report()) is None, f"{name} alone gives crossings up: {held_note(alone.report())}"

    run = support.run_plan(channel_problem(window, list(limits.values()), channels=tuple(CHANNEL_PLACES)),
                           tmp_path / "both")
    run.require_success()
    report = run.report()
    note = held_note(report) or ""
    expected = [f"clock clk_div lag window {text} at ff cannot be met at every instance: u_ch2 needs at "
                f"least 100.0 ps (the window) and u_ch3 allows at most 120.0 ps (hold of clk_ctrl to "
                f"clk_div in mode func) of lag without derate, and no common target gives both"
                for text in window_text(100.0, 250.0)]
    message = next((text for text in expected if text in note), None)
    assert message, f"held entry: {note}\nexpected: {expected[0]}"
    rest = given_up(report, message)
    assert "setup" not in rest and "low" in rest, f"held entry: {note}"
    assert report.data["status"] == "outside", report.data["status"]


# ==================================================================
# Report
# ==================================================================

# check, launch, capture, corner: S, u, R, D, C, side (+1 late, -1 early)
REPORTED = {
    ("setup", "clk_ctrl", "clk_div", "ss"): (140.0, 20.0, 0.0, 30.0, 30.0, -1),
    ("hold", "clk_ctrl", "clk_div", "ff"): (-185.0, 5.0, 20.0, 10.0, 10.0, +1),
    ("hold", "clk_div", "clk_ctrl", "ff"): (330.0, 8.0, 20.0, 10.0, 10.0, -1),
    ("setup", "clk_div", "clk_ctrl", "ss"): (375.0, 25.0, 0.0, 30.0, 30.0, +1),
}


@pytest.fixture(scope="module")
def short_run(tmp_path_factory):
    # SS needs L >= 280 - 140 + 20 + 30 - 30 = 160 ps,
    # FF allows L <= -185 + 280 - 5 - 10 + 10 - 20 = 70 ps.
    # Each range is reachable, but the trunk cannot pad SS that much more than FF.
    limits = [crossing(check, launch, capture, corner, figures[0])
              for (check, launch, capture, corner), figures in REPORTED.items()]
    limits += [crossing("hold", "clk_ctrl", "clk_div", "ss", -500.0),
               crossing("setup", "clk_ctrl", "clk_div", "ff", -500.0)]
    run = support.run_plan(channel_problem(REACHABLE_WINDOW, limits), tmp_path_factory.mktemp("short"))
    run.require_success()
    return run


def test_report_lag_range_from_crossings(short_run):
    report = short_run.report()
    expected = {"ss": [160.0, 400.0], "ff": [20.0, 70.0]}
    rows = [row for row in report.group("lag") if row["instance"] == "u_ch2"]
    assert len(rows) == 4, f"{len(rows)} lag rows for u_ch2"
    for row in rows:
        assert row["range"] == pytest.approx(expected[row["corner"]], abs=0.01), \
            f"{row['corner']} {row['analysis']}: range {row['range']}, expected {expected[row['corner']]}"


def test_report_crossings_slack_required_met(short_run):
    report = short_run.report()
    lags = {(row["corner"], row["analysis"]): row["lag"] for row in report.group("lag")
            if row["instance"] == "u_ch2" and row["mode"] == "func"}
    rows = report.group("crossings")
    seen = {(row["check"], row["launch"], row["capture"], row["corner"]): row for row in rows}
    assert len(rows) == len(seen), f"a crossing is listed twice: {rows}"
    assert set(seen) == set(REPORTED), f"crossings listed {sorted(seen)}, expected {sorted(REPORTED)}"

    failures = []
    for key, (slack_ps, uncertainty, required, spread, credit, side) in REPORTED.items():
        row = seen[key]
        corner = key[3]
        lag = lags[(corner, "late" if side > 0 else "early")]
        expected = slack_ps + side * 280.0 - uncertainty - spread + credit - side * lag
        label = " ".join(key)
        if (row["clock"], row["instance"], row["mode"]) != ("clk_div", "u_ch2", "func"):
            failures.append(f"{label}: labelled {row['clock']} {row['instance']} {row['mode']}")
        if abs(row["slack"] - expected) > 0.02:
            failures.append(f"{label}: slack {row['slack']}, expected {expected:.2f} at a lag of {lag}")
        if row["required"] != required:
            failures.append(f"{label}: required {row['required']}, expected {required}")
        if row["met"] != (round(row["slack"], 2) >= required):
            failures.append(f"{label}: met {row['met']} with slack {row['slack']} against {required}")
    assert not failures, "\n".join(failures)


def test_short_crossing_makes_status_outside(short_run):
    report = short_run.report()
    short = [row for row in report.group("crossings") if not row["met"]]
    assert short, "no crossing is short, so the case does not reach the rule"
    assert all(sink["inside"] for sink in report.group("sinks")), \
        "a sink is outside, so the status does not show the crossing"
    assert report.data["status"] == "outside", f"status {report.data['status']} with {short}"


def test_lag_aims_at_middle_of_narrow_range(tmp_path):
    # FF range 280 - 178 + 8 + 20 = 130 to -105 + 280 - 5 - 20 = 150 ps with D = C,
    # middle 140, and SS left wide.
    limits = [crossing("hold", "clk_ctrl", "clk_div", "ff", -105.0),
              crossing("hold", "clk_div", "clk_ctrl", "ff", 178.0)]
    run = support.run_plan(channel_problem(REACHABLE_WINDOW, limits), tmp_path)
    run.require_success()
    report = run.report()
    ranges = [row["range"] for row in report.group("lag") if row["instance"] == "u_ch2" and row["corner"] == "ff"]
    assert ranges and all(value == pytest.approx([130.0, 150.0], abs=0.01) for value in ranges), \
        f"FF ranges {ranges}, expected 130 to 150 ps"
    lag = report.lag("clk_div", "u_ch2", "func", "ff")
    assert 130.0 <= lag <= 150.0, f"FF lag {lag} outside 130 to 150 ps"

    # A quarter of the range is left for the balance residual.
    assert abs(lag - 140.0) <= 5.0, f"FF lag {lag}, more than 5 ps from the middle at 140 ps"
    assert held_note(report) is None, f"crossings given up: {held_note(report)}"
    assert report.data["status"] == "ok", report.data["status"]


def test_lag_outside_window_makes_status_outside():
    # Refinement's measured arrivals are set so that only the FF late lag leaves its window.
    problem = Problem(channel_problem(REACHABLE_WINDOW, []))
    plan, schedule = flow.make_plan(problem)
    netlist = emit.Netlist(problem, plan)
    planned = Report(problem, plan, netlist, schedule).data
    assert planned["status"] == "ok", f"status {planned['status']} before the lag is moved"

    master = plan.arrival("u_ch2/clk_ctrl", "func", "ff")
    plan.measured = {"sinks": {"u_ch2/clk_ctrl": {"func": {"ff": {"arrival": master}}},
                               "u_ch2/clk_div": {"func": {"ff": {"arrival": master + 300.0}}}}}
    data = Report(problem, plan, netlist, schedule).data

    outside = [row for row in data["lag"] if not row["inside"]]
    assert [(row["corner"], row["analysis"], row["lag"]) for row in outside] == [("ff", "late", 300.0)], \
        f"lag rows outside: {outside}"
    assert all(sink["inside"] for sink in data["sinks"]), "a sink is outside, so the status does not show the lag"
    assert data["crossings"] == [], f"crossings listed: {data['crossings']}"
    assert data["status"] == "outside", f"status {data['status']} with a lag of 300 ps against [20, 250]"


# ==================================================================
# Crossing margin
# ==================================================================

# chip9's u_ch2 at FF with M moved from 20 to 8 ps and the schedule's margin left at 20:
# late side  L <= (-0.1 + 280 - 5 - 31.7 + 15.1 - 8) / 1.05 = 250.3 / 1.05 = 238.4 ps
# early side L >= (280 - 115.6 + 8 + 31.7 - 15.1 + 8) / 0.95 = 197.0 / 0.95 = 207.4 ps
# Each lag at its bound moves by exactly the 12 ps of margin.
MARGIN_CASES = {
    "hold_to_generated": (("hold", "clk_ctrl", "clk_div", "ff", -0.1), 1, 1.05, {20.0: 227.0, 8.0: 238.4}),
    "hold_from_generated": (("hold", "clk_div", "clk_ctrl", "ff", 115.6), 0, 0.95, {20.0: 220.0, 8.0: 207.4}),
}


def margin_limits(limit, corner, crossing_margin=None, hold_margin=20.0):
    problem = channel_problem(CHIP9_WINDOW, [crossing(*limit)], 0.05)
    problem["settings"]["hold_margin"] = hold_margin
    if crossing_margin is not None:
        problem["settings"]["crossing_margin"] = crossing_margin
    parsed, plan, pair = fixed_plan(problem, CHIP9_ARRIVALS, CHIP9_SHARED)
    return plan.lag_limits(pair, corner)


@pytest.mark.parametrize("name", sorted(MARGIN_CASES))
def test_crossing_margin_moves_hold_bound(name):
    limit, end, factor, expected = MARGIN_CASES[name]
    bounds = {margin: margin_limits(limit, "ff", margin)[end][0] for margin in expected}
    for margin, bound in bounds.items():
        assert abs(bound - expected[margin]) <= ROUNDING, \
            f"{name}: bound {bound:.2f} at M = {margin}, expected {expected[margin]}"
    moved = factor * (bounds[8.0] - bounds[20.0])
    assert abs(abs(moved) - 12.0) <= 1e-6, f"{name}: lag at the bound moves {moved:.4f} ps for 12 ps of margin"


def test_crossing_margin_defaults_to_hold_margin():
    limit, end, _, expected = MARGIN_CASES["hold_to_generated"]
    cases = {"unset, hold margin 8": (None, 8.0, expected[8.0]),
             "unset, hold margin 20": (None, 20.0, expected[20.0]),
             "20, hold margin 8": (20.0, 8.0, expected[20.0])}
    failures = []
    for label, (crossing_margin, hold_margin, bound) in cases.items():
        found = margin_limits(limit, "ff", crossing_margin, hold_margin)[end][0]
        if abs(found - bound) > ROUNDING:
            failures.append(f"{label}: bound {found:.2f}, expected {bound}")
    assert not failures, "\n".join(failures)


def test_crossing_margin_leaves_setup_bound():
    # (280 + 90 + 20 + 40 - 12) / 0.95 = 440.0 ps whatever M is
    for margin in (0.0, 20.0, 45.0):
        low, _ = margin_limits(("setup", "clk_ctrl", "clk_div", "ss", -90.0), "ss", margin)
        assert abs(low[0] - 440.0) <= ROUNDING, f"setup bound {low[0]:.2f} at M = {margin}, expected 440.0"


def test_crossing_margin_key_in_configuration(tmp_path):
    # An absent key takes schedule.hold_margin.
    schedule = test_derate.BASE_CONFIG.rsplit("[schedule]", 1)[0] + "[schedule]\nhold_margin = 20\n"
    expected = {"": 20.0, "crossing_margin = 7.5\n": 7.5}
    for number, (extra, margin) in enumerate(expected.items()):
        path = tmp_path / f"egeria_{number}.toml"
        path.write_text(schedule + extra)
        try:
            loaded = config.load(str(path))
        except InputError as error:
            pytest.fail(f"schedule {extra.strip() or 'without crossing_margin'} is refused: {error}")
        assert loaded["schedule"]["crossing_margin"] == margin, \
            f"crossing_margin {loaded['schedule']['crossing_margin']}, expected {margin}"
        assert loaded["schedule"]["hold_margin"] == 20.0, loaded["schedule"]
