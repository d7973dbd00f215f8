# ------------------------------------------------------------------
# test_report.py: outside sinks, reason codes and report.txt
# ------------------------------------------------------------------

import pytest

from support import REASON_CODES

DEEP = "u_deep/clk"


def outside_sinks(run):
    report = run.report()
    return [s["id"] for s in run.problem["sinks"] if report.outside(s["id"])]


def test_unreachable_sink_is_listed_outside_with_reason(planned):
    run = planned("out_of_reach")
    assert run.status == 0, run.describe()
    report = run.report()
    assert report.outside(DEEP), f"{DEEP} is not listed outside"
    reasons = report.reason(DEEP)
    assert len(reasons) == 1 and reasons[0] in REASON_CODES, f"{DEEP} reasons {reasons}"


def test_unreachable_sink_alone_is_outside(planned):
    run = planned("out_of_reach")
    run.require_success()
    assert outside_sinks(run) == [DEEP]


def test_report_status_outside_when_a_sink_is_left_out(planned):
    run = planned("out_of_reach")
    run.require_success()
    assert run.report().data.get("status") == "outside"


@pytest.mark.parametrize("case", ["chip", "out_of_reach", "two_sinks"])
def test_every_outside_sink_has_one_table_reason(planned, case):
    run = planned(case)
    run.require_success()
    report = run.report()
    for sink in run.problem["sinks"]:
        reasons = report.reason(sink["id"])
        if report.outside(sink["id"]):
            assert len(reasons) == 1 and reasons[0] in REASON_CODES, f"{sink['id']}: {reasons}"
        else:
            assert not reasons, f"{sink['id']} is inside but carries {reasons}"


def test_report_text_names_outside_sink_and_reason(planned):
    run = planned("out_of_reach")
    run.require_success()
    text = run.file("report.txt").read_text()
    reasons = run.report().reason(DEEP)
    assert DEEP in text, f"{DEEP} missing from report.txt"
    assert reasons and reasons[0] in text, f"reason {reasons} missing from report.txt"


def test_report_text_covers_every_clock_and_mode(chip_run):
    text = chip_run.file("report.txt").read_text()
    names = [c["name"] for c in chip_run.problem["clocks"]]
    names += [m["name"] for m in chip_run.problem["modes"]]
    names += [s["id"] for s in chip_run.problem["sinks"]]
    missing = [name for name in names if name not in text]
    assert not missing, f"report.txt lacks {missing}"
