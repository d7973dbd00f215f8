# ------------------------------------------------------------------
# test_schedule.py: setup offsets between partitions
# ------------------------------------------------------------------

from support import planning_target

ROUNDING = 0.05
LAUNCH, CAPTURE = "u_fe/clk_ctrl", "u_ch0/clk_ctrl"


def modes(run):
    return [mode["name"] for mode in run.problem["modes"]]


def test_schedule_splits_setup_loop_within_target(planned):
    run = planned("loop")
    run.require_success()
    report = run.report()
    target = planning_target(run.problem, "clk_ctrl", "func")

    before = report.schedule_figure("func", "before", "wns")
    after = report.schedule_figure("func", "after", "wns")
    assert abs(before + 80.0) <= target, f"zero-offset WNS {before}, the worst path is -80 ps"
    assert after > before, f"scheduled WNS {after} is no better than {before}"

    # Best split moves the capture side later by the whole target, giving -80 + target.
    assert after >= -80.0 + target - 5.0, f"scheduled WNS {after} with a {target} ps target"


def test_schedule_delays_the_capturing_partition(planned):
    run = planned("loop")
    run.require_success()
    report = run.report()
    target = planning_target(run.problem, "clk_ctrl", "func")
    shift = report.offset(CAPTURE, "ss") - report.offset(LAUNCH, "ss")
    assert 0.0 < shift <= target + ROUNDING, f"capture minus launch offset {shift} ps"


def test_negative_cycle_still_plans_and_loses_nothing(planned):
    run = planned("loop_negative")
    run.require_success()
    report = run.report()
    for mode in modes(run):
        for measure in ("wns", "tns"):
            before = report.schedule_figure(mode, "before", measure)
            after = report.schedule_figure(mode, "after", measure)
            assert after >= before - ROUNDING, f"{mode} {measure}: {after} worse than {before}"


def test_hold_at_margin_gives_zero_offsets(planned):
    run = planned("loop_hold_bound")
    run.require_success()
    report = run.report()
    for sink in run.problem["sinks"]:
        for corner in run.problem["corners"]:
            offset = report.offset(sink["id"], corner["name"])
            assert abs(offset) <= ROUNDING, f"{sink['id']} {corner['name']}: offset {offset}"


def test_schedule_reports_kept_and_before_after_per_mode(planned):
    run = planned("loop")
    run.require_success()
    report = run.report()
    assert all(report.schedule_kept()), "an improving schedule was not kept"
    for mode in modes(run):
        for when in ("before", "after"):
            for measure in ("wns", "tns"):
                report.schedule_figure(mode, when, measure)
