# ------------------------------------------------------------------
# test_flat_schedule_run.py: flat schedule steps on stub sessions
# ------------------------------------------------------------------

import inspect
import sys

import pytest

import support
from support import make_problems

# Appended rather than inserted, so that a copy of the package named on
# PYTHONPATH is imported ahead of the one in the repository.
sys.path.append(str(support.REPO))

from egeria_cts import boundary, flat_schedule, flow, schedule  # noqa: E402
from egeria_cts.model import Model  # noqa: E402
from egeria_cts.planner import Plan  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402

from test_flat_schedule import record, sessions  # noqa: E402

FRONT_END = "u_fe/clk_ctrl"
MODES = ("func", "bypass")
OFFSET_ROUNDING = 0.01

# zero-offset corrections and slew scale that the refinement stub hands on
CORRECTIONS = {FRONT_END: {"ss": 0.0, "ff": 0.0}}
SLEW_SCALE = 1.02


# ==================================================================
# Stub sessions and refinement
# ==================================================================

def loop_records(forward=-80.0, backward=40.0, hold=300.0, extra=()):
    """Front end into u_ch0 and back in both modes, setup at both corners and hold at both."""
    rows = []
    for mode in MODES:
        for start, end, setup in (("u_fe/tx_reg/CLK", "u_ch0/rx_reg/D", forward),
                                  ("u_ch0/tx_reg/CLK", "u_fe/rx_reg/D", backward)):
            rows += [record(mode, "ss", "between", "setup", start, end, setup),
                     record(mode, "ff", "between", "setup", start, end, setup + 120.0),
                     record(mode, "ff", "between", "hold", start, end, hold),
                     record(mode, "ss", "between", "hold", start, end, hold)]
    return sessions(rows + list(extra))


class Bench:
    """Runs flat_schedule.run with the sessions and refinement replaced.

    Each flat timing returns the next entry of timings, and bounds gives
    whether each refinement with offsets reached its bound.
    """

    def __init__(self, monkeypatch, timings, objective="wns", bounds=None, zero_bound=False):
        data = make_problems.loop(-80.0, 40.0)
        data["settings"]["schedule_objective"] = objective
        self.problem = Problem(data)
        self.timings = list(timings)
        self.bounds = list(bounds or [])
        self.zero_bound = zero_bound
        self.timed_plans, self.data, self.refined, self.fixed, self.scheduled = [], [], [], [], []
        self.trial = None
        monkeypatch.setattr(boundary, "time_plan", self.time_plan)
        monkeypatch.setattr(flow, "refine", self.refine)
        original = flow.make_plan

        def make_plan(problem, corrections=None, slew_scale=1.0, timing=None, offsets=None):
            if offsets is not None:
                self.fixed.append(offsets)
                return original(problem, corrections, slew_scale, timing, offsets)
            self.scheduled.append((corrections, slew_scale))
            self.trial = original(problem, corrections, slew_scale, timing, offsets)
            return self.trial

        monkeypatch.setattr(flow, "make_plan", make_plan)

    def time_plan(self, config, config_json, problem, plan, folder, *rest, **named):
        self.timed_plans.append(plan)
        data = {"note": f"flat timing {len(self.data) + 1}"}
        self.data.append(data)
        return data, self.timings[len(self.data) - 1]

    def refine(self, problem, config_json, folder, iterations, offsets=None, start=None):
        self.refined.append((iterations, offsets, start))
        corrections, slew_scale = start if start is not None else (None, 1.0)
        plan, info = flow.make_plan(problem, corrections, slew_scale, offsets=offsets)
        bound = self.bounds.pop(0) if offsets else self.zero_bound
        return plan, info, [], bound, (CORRECTIONS, SLEW_SCALE)

    def run(self, folder, iterations=0):
        plan, info, _, bound, data, _ = flat_schedule.run(None, "egeria.json", self.problem,
                                                         str(folder), iterations)
        return plan, info, bound, data

    def trials(self):
        return [offsets for offsets in self.fixed if offsets]


def zero_offsets(problem, plan):
    return all(plan.offset(sink, corner) == 0.0 for sink in problem.sinks for corner in problem.corners)


def halved(full, half):
    failures = []
    for sink in sorted(set(full) | set(half)):
        for corner in ("ss", "ff"):
            wanted = full.get(sink, {}).get(corner, 0.0) / 2
            found = half.get(sink, {}).get(corner, 0.0)
            if abs(found - wanted) > OFFSET_ROUNDING:
                failures.append(f"{sink} at {corner}: {found} ps, half of {full.get(sink)} is {wanted:.2f}")
    return failures


GAINED = loop_records(forward=-70.0)
HOLD_LOST = loop_records(forward=-70.0, hold=10.0)


# ==================================================================
# Steps
# ==================================================================

def test_no_gain_skips_refinement_and_timing_of_offsets(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, [loop_records(forward=40.0)])
    plan, info, _, data = bench.run(tmp_path)
    assert len(bench.timed_plans) == 1, f"{len(bench.timed_plans)} flat timings"
    assert bench.trials() == [], f"plans with offsets: {bench.trials()}"
    assert not info["kept"] and info["offsets"] == 0, info["note"]
    assert zero_offsets(bench.problem, plan)
    assert data is bench.data[0]
    for mode in MODES:
        assert "after" not in info["flat"][mode], f"{mode}: flat figures after offsets that were never timed"


def test_offsets_kept_with_their_plan_and_flat_data(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, [loop_records(), GAINED])
    plan, info, _, data = bench.run(tmp_path)
    assert info["kept"] and info["offsets"] > 0, info["note"]
    assert len(bench.trials()) == 1, f"offsets tried {bench.trials()}"
    assert plan is bench.timed_plans[1] and data is bench.data[1]
    assert not zero_offsets(bench.problem, plan)
    for mode in MODES:
        assert info["flat"][mode]["after"]["setup_wns"]["ss"] == pytest.approx(-70.0), mode


def test_failed_keep_is_retried_once_at_half_the_offsets(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, [loop_records(), HOLD_LOST, GAINED])
    plan, info, _, data = bench.run(tmp_path)
    trials = bench.trials()
    assert len(trials) == 2, f"offsets tried {trials}"
    failures = halved(trials[0], trials[1])
    assert not failures, "\n".join(failures)
    assert info["kept"], info["note"]
    assert plan is bench.timed_plans[2] and data is bench.data[2]


def test_second_failure_returns_zero_offset_plan_and_its_flat_data(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, [loop_records(), HOLD_LOST, HOLD_LOST, GAINED])
    plan, info, _, data = bench.run(tmp_path)
    assert len(bench.trials()) == 2, f"offsets tried {bench.trials()}"
    assert len(bench.timed_plans) == 3, f"{len(bench.timed_plans)} flat timings"
    assert not info["kept"] and info["offsets"] == 0, info["note"]
    assert plan is bench.timed_plans[0] and data is bench.data[0]
    assert zero_offsets(bench.problem, plan)
    assert info["worst_after"] == info["worst_before"], info


@pytest.mark.parametrize("objective, kept", [("wns", True), ("tns", False)])
def test_objective_sets_the_keep_rule(monkeypatch, tmp_path, objective, kept):
    # 0.4 ps of TNS lifts the worst slack, short of the tns objective's gain.
    small = loop_records(forward=-79.6)
    bench = Bench(monkeypatch, [loop_records(), small, small], objective)
    _, info, _, _ = bench.run(tmp_path)
    assert info["kept"] is kept, info["note"]


# ==================================================================
# Refinement and status
# ==================================================================

def test_worse_status_is_refused(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, [loop_records(), GAINED, GAINED], bounds=[True, True])
    plan, info, bound, data = bench.run(tmp_path, iterations=1)
    assert not info["kept"], f"offsets kept although their refinement reached its bound: {info['note']}"
    assert not bound
    assert plan is bench.timed_plans[0] and data is bench.data[0]


def test_worse_status_is_retried_at_half_the_offsets(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, [loop_records(), GAINED, GAINED], bounds=[True, False])
    plan, info, bound, _ = bench.run(tmp_path, iterations=1)
    trials = bench.trials()
    assert len(trials) == 2, f"offsets tried {trials}"
    failures = halved(trials[0], trials[1])
    assert not failures, "\n".join(failures)
    assert info["kept"] and not bound, info["note"]
    assert not zero_offsets(bench.problem, plan)


@pytest.mark.parametrize("zero_bound, offsets_bound", [(True, True), (True, False)])
def test_bound_follows_the_kept_run(monkeypatch, tmp_path, zero_bound, offsets_bound):
    bench = Bench(monkeypatch, [loop_records(), GAINED], bounds=[offsets_bound], zero_bound=zero_bound)
    plan, info, bound, _ = bench.run(tmp_path, iterations=1)
    assert info["kept"], info["note"]
    assert plan is bench.timed_plans[1] and bound is offsets_bound


def test_offsets_refined_from_zero_offset_corrections(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, [loop_records(), HOLD_LOST, HOLD_LOST], bounds=[False, False])
    bench.run(tmp_path, iterations=3)
    assert len(bench.refined) == 3, f"{len(bench.refined)} refinements"
    iterations, offsets, _ = bench.refined[0]
    assert iterations == 3 and offsets == {}, f"zero-offset refinement {bench.refined[0]}"
    for iterations, offsets, start in bench.refined[1:]:
        assert iterations == 3, f"refinement bound {iterations}"
        assert offsets and start == (CORRECTIONS, SLEW_SCALE), f"offsets {offsets} refined from {start}"


def test_offsets_planned_on_the_refined_zero_offset_plan(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, [loop_records(), GAINED], bounds=[False])
    bench.run(tmp_path, iterations=2)
    assert bench.scheduled == [(CORRECTIONS, SLEW_SCALE)], f"schedules planned from {bench.scheduled}"


def test_planned_figures_come_from_the_trial_plan(monkeypatch, tmp_path):
    zero = loop_records()
    bench = Bench(monkeypatch, [zero, GAINED])
    bench.run(tmp_path)
    trial, info = bench.trial
    assert info["kept"], info["note"]
    plan0 = Plan(bench.problem, Model(bench.problem, 1.0), None, None).run()
    paths, _ = flat_schedule.paths_from(bench.problem, zero)
    slacks = schedule.Slacks(bench.problem, flow.FlatTiming(paths).terms(trial, plan0), paths)
    for mode in MODES:
        for key in ("wns", "tns", "hold_worst"):
            assert info["modes"][mode]["after"][key] == pytest.approx(slacks.modes[mode][key], abs=OFFSET_ROUNDING), \
                f"{mode} {key}: planned {info['modes'][mode]['after'][key]}, trial plan gives {slacks.modes[mode][key]}"


def test_model_schedule_does_not_run(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, [loop_records(), GAINED])
    searched = []
    for name in ("plan_offsets", "plan_offsets_tns"):
        original = getattr(schedule, name)

        def recording(*arguments, original=original, **named):
            searched.append(inspect.signature(original).bind(*arguments, **named).arguments.get("paths"))
            return original(*arguments, **named)

        monkeypatch.setattr(schedule, name, recording)
    bench.run(tmp_path)
    assert searched, "no offsets planned"
    assert all(paths for paths in searched), "offsets planned on the problem file's paths"


# ==================================================================
# Schedule figures
# ==================================================================

def test_schedule_figures_name_flat_timing_and_left_out_paths(monkeypatch, tmp_path):
    # The input into u_ch0 has setup at SS alone.
    extra = [record(mode, "ss", "from_ports", "setup", "cmd_in[0]", "u_ch0/rx_reg/D", -3.0) for mode in MODES]
    zero = loop_records(extra=extra)
    bench = Bench(monkeypatch, [zero, GAINED])
    _, info, _, _ = bench.run(tmp_path)
    assert info["timing"] == "flat"
    assert info["left_out"] == len(MODES), f"left out {info['left_out']}"
    for mode in MODES:
        before = info["flat"][mode]["before"]
        assert before["setup_wns"]["ss"] == pytest.approx(-80.0), f"{mode}: {before}"
        assert before["setup_tns"]["ss"] == pytest.approx(-80.0), f"{mode}: {before}"
        planned = info["modes"][mode]["before"]
        assert planned["wns"] == pytest.approx(-80.0, abs=0.01), f"{mode}: {planned}"
        for key in ("paths", "tns", "hold_worst", "hold_slow_worst"):
            assert key in planned, f"{mode}: no {key} in {planned}"


# ==================================================================
# Report note
# ==================================================================

def dram_outputs(*failing):
    """Setup at SS of two DRAM address outputs from u_ch0, those named failing at -5 ps."""
    return [record("func", "ss", "to_ports", "setup", "u_ch0/tx_reg/CLK", end, -5.0 if end in failing else 10.0)
            for end in ("dram_addr[0]", "dram_addr[1]")]


def test_note_gives_each_refusal_full_size_first(monkeypatch, tmp_path):
    full = loop_records(forward=-70.0, extra=dram_outputs("dram_addr[0]"))
    half = loop_records(forward=-70.0, extra=dram_outputs("dram_addr[1]"))
    bench = Bench(monkeypatch, [loop_records(extra=dram_outputs()), full, half])
    _, info, _, _ = bench.run(tmp_path)
    note = info["note"]
    assert not info["kept"] and info["offsets"] == 0, note
    assert note.endswith("zero offsets kept"), note
    positions = [note.find(text) for text in ("at full size", "dram_addr[0]", "at 0.5 of their size", "dram_addr[1]")]
    assert -1 not in positions and positions == sorted(positions), note


def test_note_of_offsets_kept_at_half_size(monkeypatch, tmp_path):
    full = loop_records(forward=-70.0, extra=dram_outputs("dram_addr[0]"))
    half = loop_records(forward=-70.0, extra=dram_outputs())
    bench = Bench(monkeypatch, [loop_records(extra=dram_outputs()), full, half])
    _, info, _, _ = bench.run(tmp_path)
    note = info["note"]
    assert info["kept"], note
    assert note.endswith("kept on the flat timing at 0.5 of their size"), note
    assert "rejected" not in note and "dram_addr" not in note, note
