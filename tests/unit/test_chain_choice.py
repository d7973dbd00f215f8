# ------------------------------------------------------------------
# test_chain_choice.py: chain score, tie and keep rules, settling
# ------------------------------------------------------------------

import copy
import sys

import pytest

import support
from support import make_problems

sys.path.insert(0, str(support.REPO))

from egeria_cts import buffering  # noqa: E402
from egeria_cts.model import Model  # noqa: E402
from egeria_cts.planner import Plan  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402

X12, X8, X4 = "BUFx12f_ASAP7_75t_R", "BUFx8_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R"

# BUFx8 again under a name that sorts ahead of the original
X8_COPY = "BUFx8_ASAP7_75t_L"

# Half the area of each master in um2 (width times the 0.27 um row), as the score counts it:
# BUFx12f 0.13122, BUFx8 0.08748, BUFx4f 0.05832

# SS delay into 60 fF at 40 ps input slew, 1.8 (d0 + 0.08 x 40 + k x 60) from the made-up tables:
# BUFx12f 50.76, BUFx8 62.82, BUFx4f 97.56

# Added wire in ps per um at both corners
WIRE = 0.2

BASE = 50.0
SETTLE = 0.3
STALL = 5
PASSES = 24


# ==================================================================
# Edges with set chain delays
# ==================================================================

class SetEdge:
    """Edge whose chain delays at its own length are given per list of masters.

    Chains not listed are far too slow, and the bare wire passes the slew
    limit, so that only the listed chains can score well.
    """

    def __init__(self, model, delays):
        self.model = model
        self.delays = delays
        self.base = BASE
        self.force = 0
        self.first_limit = BASE
        self.longest = {}

    def run(self, masters, length, corner, shape=None):
        if not masters:
            return 0.0, 500.0, 500.0
        slow, fast = self.delays.get(tuple(masters), (400.0, 300.0))
        value = slow if corner == self.model.slow else fast
        return value + WIRE * (length - self.base), 30.0, 30.0


def model(order=(X12, X8, X4)):
    data = make_problems.two_sinks()
    by_name = {entry["master"]: entry for entry in data["buffers"]}
    by_name[X8_COPY] = dict(copy.deepcopy(by_name[X8]), master=X8_COPY)
    data["buffers"] = [by_name[name] for name in order]
    return Model(Problem(data))


def chosen(delays, wanted, current=None, order=(X12, X8, X4)):
    edge_model = model(order)
    edge = SetEdge(edge_model, delays)
    aim = {edge_model.slow: wanted[0], edge_model.fast: wanted[1]}
    plan = buffering.choose(edge, aim, current)
    assert plan is not None, "no chain chosen"
    return plan


def current_plan(masters, delay):
    return buffering.Plan(tuple(masters), BASE, {"ss": delay[0], "ff": delay[1]})


# ==================================================================
# Score
# ==================================================================

def test_added_wire_is_priced():
    # BUFx8   |27.5 - 27| + |19.5 - 19.5| + 0.2 + 0.08748                 = 0.78748
    # BUFx4f  5 um added to reach 27: 0 + |20 - 19.5| + 0.2 + 0.05832 + 0.1 = 0.85832
    # BUFx12f 3 + 1.5 + 0.2 + 0.13122                                     = 4.83122
    plan = chosen({(X8,): (27.5, 19.5), (X4,): (26.0, 19.0), (X12,): (30.0, 21.0)}, (27.0, 19.5))
    assert plan.masters == (X8,), f"chose {plan.masters}"
    assert abs(plan.length - BASE) <= 0.01, f"length {plan.length}"


def test_wire_is_added_to_meet_the_slow_delay():
    # BUFx4f with 5 um added: 0 + 0.5 + 0.2 + 0.05832 + 0.1 = 0.85832, the others far off
    plan = chosen({(X4,): (26.0, 19.0), (X8,): (30.0, 22.0)}, (27.0, 19.5))
    assert plan.masters == (X4,), f"chose {plan.masters}"
    assert abs(plan.length - 55.0) <= 0.01, f"length {plan.length}, expected 55.0 um"
    assert abs(plan.delay["ss"] - 27.0) <= 0.01 and abs(plan.delay["ff"] - 20.0) <= 0.01, plan.delay


def test_area_is_priced():
    # BUFx4f  0.3 + 0.2 + 0.05832  = 0.55832
    # BUFx12f 0.25 + 0.2 + 0.13122 = 0.58122
    plan = chosen({(X12,): (20.25, 12.0), (X4,): (20.3, 12.0), (X8,): (21.0, 12.0)}, (20.0, 12.0))
    assert plan.masters == (X4,), f"chose {plan.masters}"


def test_buffer_count_is_priced():
    # BUFx12f           1.0 + 0.2 + 0.13122 = 1.33122
    # BUFx4f, BUFx4f    0.9 + 0.4 + 0.11664 = 1.41664
    plan = chosen({(X12,): (41.0, 24.0), (X4, X4): (40.9, 24.0)}, (40.0, 24.0))
    assert plan.masters == (X12,), f"chose {plan.masters}"


def test_fast_corner_error_counts():
    # BUFx8  0.2 + |13 - 12| + 0.2 + 0.08748 = 1.48748
    # BUFx4f 0.5 + 0         + 0.2 + 0.05832 = 0.75832
    plan = chosen({(X8,): (20.2, 13.0), (X4,): (20.5, 12.0)}, (20.0, 12.0))
    assert plan.masters == (X4,), f"chose {plan.masters}"


# ==================================================================
# Ties
# ==================================================================

def test_tie_goes_to_fewer_buffers():
    # BUFx12f         1.0     + 0.2 + 0.13122 = 1.33122
    # BUFx4f, BUFx4f  0.81458 + 0.4 + 0.11664 = 1.33122
    plan = chosen({(X12,): (41.0, 24.0), (X4, X4): (40.81458, 24.0)}, (40.0, 24.0))
    assert plan.masters == (X12,), f"chose {plan.masters}"


@pytest.mark.parametrize("order", [(X12, X8, X4), (X4, X8, X12)], ids=["strongest_first", "weakest_first"])
def test_tie_goes_to_stronger_master(order):
    # BUFx12f 0.25   + 0.2 + 0.13122 = 0.58122
    # BUFx4f  0.3229 + 0.2 + 0.05832 = 0.58122
    plan = chosen({(X12,): (20.25, 12.0), (X4,): (20.3229, 12.0)}, (20.0, 12.0), order=order)
    assert plan.masters == (X12,), f"buffer list {order}: chose {plan.masters}, expected {X12}"


@pytest.mark.parametrize("order", [(X12, X8, X8_COPY, X4), (X12, X8_COPY, X8, X4)], ids=["copy_last", "copy_first"])
def test_tie_of_equal_masters_goes_by_name(order):
    # Both BUFx8 tables give 0.3 + 0.2 + 0.08748 = 0.58748 and the same strength.
    delays = {(X8,): (20.3, 12.0), (X8_COPY,): (20.3, 12.0)}
    plan = chosen(delays, (20.0, 12.0), order=order)
    assert plan.masters == (X8_COPY,), f"buffer list {order}: chose {plan.masters}, expected {X8_COPY}"


# ==================================================================
# Keep rule
# ==================================================================

def test_current_chain_kept_within_keep_margin():
    # BUFx4f 0.5 + 0.2 + 0.05832 = 0.75832, best
    # BUFx8  0.7 + 0.2 + 0.08748 = 0.98748, 0.22916 above, kept
    delays = {(X4,): (20.5, 12.0), (X8,): (20.7, 12.0), (X12,): (25.0, 15.0)}
    plan = chosen(delays, (20.0, 12.0))
    assert plan.masters == (X4,), f"without a current chain chose {plan.masters}"

    plan = chosen(delays, (20.0, 12.0), current_plan((X8,), (20.7, 12.0)))
    assert plan.masters == (X8,), f"current BUFx8 within 0.23 of the best, chose {plan.masters}"


def test_current_chain_replaced_past_keep_margin():
    # BUFx4f 0.5 + 0.2 + 0.05832 = 0.75832, best
    # BUFx8  0.8 + 0.2 + 0.08748 = 1.08748, 0.32916 above, replaced
    delays = {(X4,): (20.5, 12.0), (X8,): (20.8, 12.0), (X12,): (25.0, 15.0)}
    plan = chosen(delays, (20.0, 12.0), current_plan((X8,), (20.8, 12.0)))
    assert plan.masters == (X4,), f"current BUFx8 0.33 above the best, chose {plan.masters}"


def test_current_chain_kept_when_best():
    delays = {(X4,): (20.5, 12.0), (X8,): (20.1, 12.0), (X12,): (25.0, 15.0)}
    plan = chosen(delays, (20.0, 12.0), current_plan((X8,), (20.1, 12.0)))
    assert plan.masters == (X8,), f"current BUFx8 is best, chose {plan.masters}"


# ==================================================================
# Balance loop
# ==================================================================

@pytest.fixture(scope="module")
def balanced():
    plans = {}
    for name in ("two_sinks", "loop", "out_of_reach"):
        problem = Problem(make_problems.CASES[name]())
        plans[name] = Plan(problem, Model(problem)).run()
    return plans


def loop_failures(name, clock, clock_plan):
    passes = clock_plan.passes
    errors = clock_plan.history[:passes]
    label = f"{name} {clock}: passes {passes}, errors {[round(value, 3) for value in errors]}"
    if not 1 <= passes <= PASSES + 1:
        return [f"{label}: pass count outside 1 to {PASSES + 1}"]

    failures = []
    if any(value < SETTLE for value in errors[:-1]):
        failures.append(f"{label}: went on after every total was within {SETTLE} ps")
    for index in range(passes - 1):
        lowest = errors.index(min(errors[:index + 1]))
        if index - lowest >= STALL:
            failures.append(f"{label}: went on at pass {index + 1} after {STALL} passes without a new lowest")
            break
    if errors[-1] < SETTLE and not clock_plan.settled:
        failures.append(f"{label}: every total within {SETTLE} ps, yet not settled")
    if not clock_plan.settled:
        lowest = errors.index(min(errors))
        if passes != PASSES + 1 and passes - 1 - lowest != STALL:
            failures.append(f"{label}: stopped unsettled, neither at the bound nor {STALL} passes after the lowest")
    return failures


def test_balance_loop_stops_by_its_rules(balanced):
    failures = []
    for name, plan in balanced.items():
        for clock, clock_plan in plan.clocks.items():
            failures += loop_failures(name, clock, clock_plan)
    assert not failures, "\n".join(failures)


def test_balance_loop_reports_settling(balanced):
    # The loop case's one pass changes no edge, and two_sinks trades two chains until it stalls.
    assert balanced["loop"].clocks["clk_ctrl"].settled, "loop did not settle"
    assert not balanced["two_sinks"].clocks["clk_ctrl"].settled, "two_sinks settled"
