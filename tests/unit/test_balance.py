# ------------------------------------------------------------------
# test_balance.py: predicted totals, spreads and windows
# ------------------------------------------------------------------

import itertools

from support import ANALYSES, planning_target

# Printed figures may be rounded to a few decimals.
ROUNDING = 0.05


def clock_sinks(problem, clock):
    return [sink["id"] for sink in problem["sinks"] if sink["clock"] == clock]


def corner_names(problem):
    return [corner["name"] for corner in problem["corners"]]


def every_clock_mode_corner_analysis(problem):
    return itertools.product([c["name"] for c in problem["clocks"]],
                             [m["name"] for m in problem["modes"]],
                             corner_names(problem), ANALYSES)


# ==================================================================
# Two sinks, one root
# ==================================================================

def test_two_sinks_totals_match_within_target(planned):
    run = planned("two_sinks")
    run.require_success()
    report = run.report()
    target = planning_target(run.problem, "clk_ctrl", "func")

    for corner in corner_names(run.problem):
        slow = report.total("u_slow/clk", "func", corner)
        fast = report.total("u_fast/clk", "func", corner)
        assert abs(slow - fast) <= target + ROUNDING, \
            f"{corner}: totals {slow:.1f} and {fast:.1f} differ by more than {target} ps"


def test_shorter_insertion_gets_later_arrival(planned):
    run = planned("two_sinks")
    run.require_success()
    report = run.report()
    target = planning_target(run.problem, "clk_ctrl", "func")

    # Insertion differs by 60 ps at SS and 36 ps at FF.
    for corner, expected in (("ss", 60.0), ("ff", 36.0)):
        slow = report.arrival("u_slow/clk", "func", corner)
        fast = report.arrival("u_fast/clk", "func", corner)
        assert fast > slow, \
            f"{corner}: the 240 ps block arrives at {fast:.1f}, not after the 300 ps block ({slow:.1f})"
        assert abs((fast - slow) - expected) <= target + ROUNDING, \
            f"{corner}: arrival difference {fast - slow:.1f} ps, expected about {expected} ps"


# ==================================================================
# Chip
# ==================================================================

def test_chip_plan_exits_with_status_zero(planned):
    run = planned("chip")
    assert run.status == 0, run.describe()


def test_chip_report_status_is_ok(chip_run):
    assert chip_run.report().data.get("format") == "egeria-report/1"
    assert chip_run.report().data.get("status") == "ok"


def test_chip_spread_within_target_everywhere(chip_run):
    report = chip_run.report()
    failures = []
    for clock, mode, corner, analysis in every_clock_mode_corner_analysis(chip_run.problem):
        target = planning_target(chip_run.problem, clock, mode)
        spread = report.spread(clock, mode, corner, analysis)
        if spread > target + ROUNDING:
            failures.append(f"{clock} {mode} {corner} {analysis}: {spread:.1f} > {target:.1f}")
    assert not failures, "\n".join(failures)


def test_chip_worst_trunk_slew_under_limit_at_ss(chip_run):
    slew = chip_run.report().worst_slew("ss")
    assert 0.0 < slew <= chip_run.problem["settings"]["max_slew"], f"worst SS trunk slew {slew} ps"


# ==================================================================
# Units and modes
# ==================================================================

def test_one_spread_per_clock_mode_corner_analysis(chip_run):
    expected = set(every_clock_mode_corner_analysis(chip_run.problem))
    seen = []
    for labels, field_name, value in chip_run.report().spread_leaves():
        key = tuple(labels.get(kind) for kind in ("clock", "mode", "corner", "analysis"))
        assert None not in key, f"spread {field_name}={value} lacks a label: {labels}"
        assert isinstance(value, (int, float)) and not isinstance(value, bool), \
            f"spread for {key} is {value!r}"
        seen.append(key)
    assert len(seen) == len(set(seen)), "a spread figure is given twice"
    assert set(seen) == expected, f"missing {sorted(expected - set(seen))}, extra {sorted(set(seen) - expected)}"


def test_window_is_five_percent_of_period_per_mode(chip_run):
    report = chip_run.report()
    periods = {mode["name"]: mode["periods"] for mode in chip_run.problem["modes"]}
    for clock, mode, corner, analysis in every_clock_mode_corner_analysis(chip_run.problem):
        window = report.window(clock, mode, corner, analysis)
        assert abs(window - 0.05 * periods[mode][clock]) <= ROUNDING, \
            f"{clock} {mode} {corner} {analysis}: window {window}"
        target = report.target(clock, mode, corner, analysis)
        assert abs(target - 0.4 * window) <= ROUNDING, \
            f"{clock} {mode} {corner} {analysis}: target {target} for window {window}"


def test_total_is_arrival_plus_insertion(chip_run):
    report = chip_run.report()
    for sink in chip_run.problem["sinks"]:
        for mode in chip_run.problem["modes"]:
            for corner in corner_names(chip_run.problem):
                arrival = report.arrival(sink["id"], mode["name"], corner)
                insertion = report.insertion(sink["id"], corner)
                total = report.total(sink["id"], mode["name"], corner)
                assert abs(total - (arrival + insertion)) <= 2 * ROUNDING, \
                    f"{sink['id']} {mode['name']} {corner}: {total} != {arrival} + {insertion}"


def test_clock_spread_matches_sink_totals(chip_run):
    report = chip_run.report()
    for clock, mode, corner, analysis in every_clock_mode_corner_analysis(chip_run.problem):
        totals = [report.total(sink, mode, corner) for sink in clock_sinks(chip_run.problem, clock)]
        spread = report.spread(clock, mode, corner, analysis)

        # The early and late tables are equal here, so both analyses share one total.
        assert abs(spread - (max(totals) - min(totals))) <= 2 * ROUNDING, \
            f"{clock} {mode} {corner} {analysis}: spread {spread}, totals {totals}"
