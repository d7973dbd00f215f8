# ------------------------------------------------------------------
# test_bad_input.py: rejected problems and their error line
# ------------------------------------------------------------------

import pytest

import support
from support import make_problems


def rotated_r90(problem):
    return make_problems.rotated(problem, "R90")


def rotated_r180(problem):
    return make_problems.rotated(problem, "R180")


def no_fast_corner(problem):
    return make_problems.without_fast_corner(problem), "fast"


BAD_INPUTS = {
    "instance_r90": rotated_r90,
    "instance_r180": rotated_r180,
    "no_fast_corner": no_fast_corner,
    "sink_clock_unknown": make_problems.unknown_sink_clock,
    "sink_missing_ff_insertion": make_problems.missing_insertion,
    "dont_touch_root_net": make_problems.dont_touch_root,
}


@pytest.fixture(scope="module")
def rejected(tmp_path_factory):
    runs = {}

    def plan(name):
        if name not in runs:
            problem, culprit = BAD_INPUTS[name](make_problems.two_sinks())
            runs[name] = (support.run_plan(problem, tmp_path_factory.mktemp(name)), culprit)
        return runs[name]

    return plan


@pytest.mark.parametrize("name", sorted(BAD_INPUTS))
def test_bad_input_exits_2_with_one_error_line_and_no_file(rejected, name):
    run, _ = rejected(name)
    assert run.status == 2, run.describe()
    lines = run.error_lines()
    assert len(lines) == 1, f"expected one line, got {lines}"
    assert lines[0].startswith(support.ERROR_PREFIX), lines[0]
    assert run.written_files() == [], f"files written: {run.written_files()}"


@pytest.mark.parametrize("name", sorted(BAD_INPUTS))
def test_bad_input_error_names_the_culprit(rejected, name):
    run, culprit = rejected(name)
    text = " ".join(run.error_lines())
    if name == "no_fast_corner":
        assert culprit in text.lower(), f"the missing {culprit} corner is not named in {text!r}"
    elif name == "sink_missing_ff_insertion":
        instance = culprit.split("/")[0]
        assert culprit in text or instance in text, f"{culprit} not named in {text!r}"
    else:
        assert culprit in text, f"{culprit} not named in {text!r}"
