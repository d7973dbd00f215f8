# ------------------------------------------------------------------
# test_schedule_tns.py: endpoint TNS and shorter schedule steps
# ------------------------------------------------------------------

import sys

import pytest

import support
from support import make_problems

# Appended rather than inserted, so that a copy of the package named on
# PYTHONPATH is imported ahead of the one in the repository.
sys.path.append(str(support.REPO))

from egeria_cts import flow, schedule  # noqa: E402
from egeria_cts.errors import InputError  # noqa: E402
from egeria_cts.model import Model  # noqa: E402
from egeria_cts.planner import Plan  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402

ROUNDING = 0.05
FRONT_END, CHANNEL = "u_fe/clk_ctrl", "u_ch0/clk_ctrl"
MODES = ("func", "bypass")


def set_path(data, launch, mode, setup, ends=None):
    """Sets the setup slack of the loop path launched at launch in mode, and its endpoints when given."""
    path = next(p for p in data["paths"] if p["launch"] == launch and p["mode"] == mode)
    path["setup"] = setup
    if ends is not None:
        path["setup_ends"] = ends
    return path


# ==================================================================
# Endpoint lists on input
# ==================================================================

# endpoints of the front end to channel path in func, whose setup is -80 ps
ACCEPTED_ENDS = {
    "absent":      None,
    "setup_alone": [-80.0],
    "ascending":   [-80.0, -64.5, -12.0, 30.0],
}

REFUSED_ENDS = {
    "empty":       [],
    "number":      -80.0,
    "text":        "-80.0",
    "object":      {"u_ch0/rd_data[3]": -80.0},
    "below_setup": [-85.0, -80.0, -20.0],
    "all_below":   [-95.0, -90.0],
}


@pytest.mark.parametrize("name", sorted(ACCEPTED_ENDS))
def test_endpoint_list_is_accepted(name):
    data = make_problems.loop(-80.0, 40.0)
    set_path(data, FRONT_END, "func", -80.0, ACCEPTED_ENDS[name])
    try:
        Problem(data)
    except InputError as error:
        pytest.fail(f"{name}: refused: {error}")


@pytest.mark.parametrize("name", sorted(REFUSED_ENDS))
def test_bad_endpoint_list_is_refused_naming_the_path(name):
    data = make_problems.loop(-80.0, 40.0)
    set_path(data, FRONT_END, "func", -80.0, REFUSED_ENDS[name])
    with pytest.raises(InputError) as caught:
        Problem(data)
    message = str(caught.value)
    assert FRONT_END in message and CHANNEL in message, f"{name}: path not named: {message}"


# ==================================================================
# TNS over endpoints
# ==================================================================

def endpoint_problem():
    """Loop with several endpoints on both func paths and on the front end's bypass path."""
    data = make_problems.loop(-80.0, -20.0)
    set_path(data, FRONT_END, "func", -80.0, [-80.0, -50.0, -20.0, 10.0])
    set_path(data, CHANNEL, "func", -20.0, [-20.0, -5.0, 30.0])
    set_path(data, FRONT_END, "bypass", -25.0, [-25.0, -22.0, -18.0])
    set_path(data, CHANNEL, "bypass", -4.0)
    return data


def path_problem():
    """The same loop without endpoint lists."""
    data = make_problems.loop(-80.0, -20.0)
    set_path(data, FRONT_END, "bypass", -25.0)
    set_path(data, CHANNEL, "bypass", -4.0)
    return data


# The channel captures 15 ps later than the front end at SS.
def shifted_terms(path):
    return (15.0, 0.0) if path.launch == FRONT_END else (-15.0, 0.0)


# hand sums of endpoint plus clock term, negative ones only
ENDPOINT_TNS = {
    "func":   (-80 + 15) + (-50 + 15) + (-20 + 15) + (-20 - 15) + (-5 - 15),
    "bypass": (-25 + 15) + (-22 + 15) + (-18 + 15) + (-4 - 15),
}
ENDPOINT_WNS = {"func": -80 + 15, "bypass": -4 - 15}

# one setup slack per path
PATH_TNS = {"func": (-80 + 15) + (-20 - 15), "bypass": (-25 + 15) + (-4 - 15)}


def hand_tns(data, problem, clock_terms, mode):
    """TNS summed over the endpoints as written in the problem, with the plan's clock terms."""
    parsed = {(p.launch, p.capture, p.mode): p for p in problem.paths}
    total = 0.0
    for record in data["paths"]:
        if record["mode"] != mode:
            continue
        terms = clock_terms(parsed[(record["launch"], record["capture"], mode)])
        for end in record.get("setup_ends", [record["setup"]]):
            total += min(0.0, end + terms[0])
    return total


@pytest.fixture(scope="module")
def endpoint_plans():
    data = endpoint_problem()
    problem = Problem(data)
    zero = Plan(problem, Model(problem, 1.0), None, None).run()
    plan, info = flow.make_plan(problem)
    assert info["kept"], f"the endpoint loop keeps no schedule: {info['note']}"
    return data, problem, {"before": zero, "after": plan}, info


@pytest.mark.parametrize("mode", MODES)
def test_tns_sums_every_endpoint(mode):
    figures = schedule.Slacks(Problem(endpoint_problem()), shifted_terms).modes[mode]
    assert abs(figures["tns"] - ENDPOINT_TNS[mode]) < 1e-6, \
        f"{mode}: TNS {figures['tns']}, the endpoints sum to {ENDPOINT_TNS[mode]}"
    assert abs(figures["wns"] - ENDPOINT_WNS[mode]) < 1e-6, f"{mode}: WNS {figures['wns']}"


@pytest.mark.parametrize("mode", MODES)
def test_path_without_endpoints_counts_its_setup(mode):
    figures = schedule.Slacks(Problem(path_problem()), shifted_terms).modes[mode]
    assert abs(figures["tns"] - PATH_TNS[mode]) < 1e-6, \
        f"{mode}: TNS {figures['tns']}, the path setups sum to {PATH_TNS[mode]}"


@pytest.mark.parametrize("when", ("before", "after"))
@pytest.mark.parametrize("mode", MODES)
def test_schedule_tns_sums_every_endpoint(endpoint_plans, mode, when):
    data, problem, plans, info = endpoint_plans
    expected = hand_tns(data, problem, plans[when].clock_terms, mode)

    slacks = schedule.Slacks(problem, plans[when].clock_terms).modes[mode]["tns"]
    assert abs(slacks - expected) < 1e-6, f"{mode} {when}: Slacks TNS {slacks}, hand sum {expected}"

    reported = info["modes"][mode][when]["tns"]
    assert abs(reported - expected) <= 0.01, f"{mode} {when}: schedule TNS {reported}, hand sum {expected}"


def test_report_schedule_tns_sums_every_endpoint(endpoint_plans, tmp_path):
    data, problem, plans, _ = endpoint_plans
    run = support.run_plan(data, tmp_path)
    run.require_success()
    report = run.report()
    failures = []
    for mode in MODES:
        for when, plan in plans.items():
            expected = hand_tns(data, problem, plan.clock_terms, mode)
            reported = report.schedule_figure(mode, when, "tns")
            if abs(reported - expected) > 0.01:
                failures.append(f"{mode} {when}: report TNS {reported}, hand sum {expected:.2f}")
    assert not failures, "\n".join(failures)


# ==================================================================
# Shorter steps
# ==================================================================

# Endpoints of the channel to front end path in the mode that loses TNS.
# The largest worst slack moves the channel about 18 ps later, which
# three endpoints at 7 ps pay for beyond a shift of about 10 ps, so the
# full and 0.75 steps lose TNS and the half step gains.  Six endpoints
# at 1 ps lose more than the worst path gains at every step.
STEP_ENDS = {
    "partial": [7.0, 7.0, 7.0],
    "refused": [1.0] * 6,
}


def step_problem(mode, ends, with_ends=True):
    data = make_problems.loop(-80.0, 40.0)

    # bypass worst path gains, so only its TNS can refuse a step
    if mode == "bypass":
        set_path(data, FRONT_END, "bypass", -30.0)
    set_path(data, CHANNEL, mode, ends[0], ends if with_ends else None)
    return data


def scheduled(data):
    """Plan with the schedule, recording the share of each try."""
    problem = Problem(data)
    shares = []
    original = schedule.plan_offsets

    def recording(problem, clock_terms, ratio, ranges, share=1.0):
        shares.append(share)
        return original(problem, clock_terms, ratio, ranges, share)

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(schedule, "plan_offsets", recording)
        plan, info = flow.make_plan(problem)
    return problem, plan, info, shares


@pytest.fixture(scope="module")
def step_runs():
    runs = {}

    def run(mode, name, with_ends=True):
        key = (mode, name, with_ends)
        if key not in runs:
            runs[key] = scheduled(step_problem(mode, STEP_ENDS[name], with_ends))
        return runs[key]

    return run


@pytest.mark.parametrize("mode", MODES)
def test_shorter_step_is_kept_when_full_step_loses_tns(step_runs, mode):
    _, _, full, full_shares = step_runs(mode, "partial", with_ends=False)
    assert full["kept"] and full_shares == [1.0], \
        f"without endpoints the full step is not kept: {full['note']}, tries {full_shares}"
    largest = full["worst_after"]

    _, _, info, shares = step_runs(mode, "partial")
    assert info["kept"] and info["offsets"] > 0, f"no schedule kept: {info['note']}"
    assert shares == [1.0, 0.75, 0.5], f"tries {shares}, expected 1, 0.75, then the half step kept"

    before = info["worst_before"]
    assert before < info["worst_after"] < largest, \
        f"worst setup slack {info['worst_after']} not between {before} and {largest}"
    halfway = before + 0.5 * (largest - before)
    assert abs(info["worst_after"] - halfway) <= ROUNDING, \
        f"worst setup slack {info['worst_after']}, the half step aims at {halfway:.2f}"

    func = info["modes"]["func"]["after"]["wns"]
    assert before < func < largest, f"func WNS after {func} not between {before} and {largest}"
    for name, figures in info["modes"].items():
        for measure in ("wns", "tns"):
            assert figures["after"][measure] >= figures["before"][measure] - ROUNDING, \
                f"{name} {measure}: kept schedule gives {figures['after'][measure]}, " \
                f"zero offsets {figures['before'][measure]}"


@pytest.mark.parametrize("mode", MODES)
def test_zero_offsets_kept_when_every_step_fails(step_runs, mode):
    problem, plan, info, shares = step_runs(mode, "refused")
    assert shares == [1.0, 0.75, 0.5, 0.25], f"tries {shares}"
    assert not info["kept"] and info["offsets"] == 0, f"kept {info['kept']}, offsets {info['offsets']}"
    assert "rejected" in info["note"].lower(), f"note does not say rejected: {info['note']}"
    assert info["worst_after"] == info["worst_before"], info

    moved = [(sink, corner, plan.offset(sink, corner)) for sink in problem.sinks for corner in problem.corners
             if plan.offset(sink, corner) != 0.0]
    assert not moved, f"offsets left in the plan: {moved}"
    for name, figures in info["modes"].items():
        assert figures["after"] == figures["before"], f"{name}: {figures}"


# ==================================================================
# Share of the way to the largest worst slack
# ==================================================================

# With the plan's clock terms at zero, the loop's worst path (-80 ps)
# gains the whole 18 ps range of the front end to channel shift.
SHARE_RANGE = 18.0
SHARE_RATIO = 1.7


@pytest.mark.parametrize("share", (1.0, 0.75, 0.5, 0.25))
def test_plan_offsets_aims_share_of_the_way(share):
    problem = Problem(make_problems.loop(-80.0, 40.0))
    offsets, worst, best = schedule.plan_offsets(problem, lambda path: (0.0, 0.0), SHARE_RATIO,
                                                 {"clk_ctrl": SHARE_RANGE}, share)
    aim = -80.0 + share * SHARE_RANGE
    assert worst == -80.0, f"zero-offset worst {worst}"
    assert abs(best - aim) <= ROUNDING, f"share {share}: worst slack aimed at {best}, expected {aim}"

    def shift(corner):
        return offsets.get(CHANNEL, {}).get(corner, 0.0) - offsets.get(FRONT_END, {}).get(corner, 0.0)

    assert abs(shift("ss") - (best - worst)) <= ROUNDING, f"share {share}: SS shift {shift('ss')}"
    assert abs(shift("ff") - shift("ss") / SHARE_RATIO) <= ROUNDING, f"share {share}: FF shift {shift('ff')}"
