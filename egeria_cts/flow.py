# ------------------------------------------------------------------
# flow.py: plan, schedule and refinement of one problem
# ------------------------------------------------------------------

import json
import os
import subprocess

from egeria_cts import emit, parasitics, schedule
from egeria_cts.errors import InputError
from egeria_cts.model import Model
from egeria_cts.planner import Plan

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(REPO, "egeria_cts", "tcl")


# ------------------------------------------------------------------
# planning with the schedule
# ------------------------------------------------------------------

def clock_totals(plan, clock_plan, mode, corner, analysis="late"):
    """Arrival plus insertion of every planned sink of one clock."""
    totals = []
    for sink in clock_plan.clock.sinks:
        arrival = plan.arrival(sink.id, mode, corner, analysis)
        if arrival is not None:
            totals.append(arrival + sink.insertion(corner, plan.sink_slew(sink.id, corner), analysis))
    return totals


def spreads(problem, plan):
    """Largest predicted spread of each clock over modes, corners and analyses."""
    out = {}
    for name, clock_plan in plan.clocks.items():
        worst = 0.0
        for mode in problem.modes:
            if problem.period(mode, name) is None:
                continue
            for corner in problem.corners:
                for analysis in ("late", "early"):
                    totals = clock_totals(plan, clock_plan, mode, corner, analysis)
                    if totals:
                        worst = max(worst, max(totals) - min(totals))
        out[name] = worst
    return out


def offset_room(problem, plan, ratio):
    """Offset range at SS that each clock's planning target leaves, corner by corner.

    An SS offset moves the FF arrival by the offset over ratio, so the FF
    spread leaves ratio times its own room.
    """
    out = {}
    for name, clock_plan in plan.clocks.items():
        room = None
        for mode in problem.modes:
            if problem.period(mode, name) is None:
                continue
            target = problem.settings["window_target"] * problem.window(mode, name)
            for corner in problem.corners:
                scale = 1.0 if corner == problem.slow else (ratio[name] if isinstance(ratio, dict) else ratio)
                for analysis in ("late", "early"):
                    totals = clock_totals(plan, clock_plan, mode, corner, analysis)
                    if totals:
                        value = (target - (max(totals) - min(totals))) * scale
                        room = value if room is None else min(room, value)
        out[name] = max(0.0, (room or 0.0) - 2.0)
    return out


def sink_ratios(problem, plan, sinks):
    """Slow-to-fast ratio of the planned trunk delay at each sink that has both."""
    ratios = []
    for sink in sinks:
        slow = plan.trunk_arrival(sink.id, problem.slow)
        fast = plan.trunk_arrival(sink.id, problem.fast)
        if slow and fast and fast > 0:
            ratios.append(slow / fast)
    return ratios


def trunk_ratio(problem, plan):
    """Mean slow-to-fast ratio of the planned trunk delay over every clock."""
    ratios = [ratio for clock_plan in plan.clocks.values()
              for ratio in sink_ratios(problem, plan, clock_plan.clock.sinks)]
    ratio = sum(ratios) / len(ratios) if ratios else 1.7
    return min(max(ratio, plan.cone.low), plan.cone.high)


def trunk_ratios(problem, plan):
    """Each clock's own mean slow-to-fast trunk ratio, used to scale its offsets."""
    overall = trunk_ratio(problem, plan)
    out = {}
    for name, clock_plan in plan.clocks.items():
        ratios = sink_ratios(problem, plan, clock_plan.clock.sinks)
        ratio = sum(ratios) / len(ratios) if ratios else overall
        out[name] = min(max(ratio, plan.cone.low), plan.cone.high)
    return out


# Shares of the way from the worst setup slack to the largest that the
# schedule tries in turn
SCHEDULE_SHARES = (1.0, 0.75, 0.5, 0.25)


class ModelTiming:
    """The problem file's paths, timed through the partition models."""

    name = "model"
    paths = None
    arguments = {}

    def terms(self, plan, base):
        return plan.clock_terms


class FlatTiming:
    """Flat boundary paths of the zero-offset plan, whose clock terms count from that plan."""

    name = "flat"

    def __init__(self, paths):
        self.paths = paths
        self.arguments = {"paths": paths}

    def terms(self, plan, base):
        if plan is base:
            return lambda path: (0.0, 0.0, 0.0)

        def change(path):
            pick = Plan.clock_terms if path.launch is not None and path.capture is not None else Plan.port_terms
            now, then = pick(plan, path), pick(base, path)
            slow_now, slow_then = plan.slow_hold_term(path), base.slow_hold_term(path)
            if None in (now, then, slow_now, slow_then):
                return None
            return now[0] - then[0], now[1] - then[1], slow_now - slow_then
        return change


def make_plan(problem, corrections=None, slew_scale=1.0, timing=None, offsets=None):
    """Zero-offset plan, then a scheduled one if it gains setup slack without losing any.

    Fixed offsets (an empty dict for zero offsets) skip the schedule.
    """
    timing = timing or ModelTiming()
    if offsets is not None:
        return _fixed_plan(problem, corrections, slew_scale, offsets)
    plan0 = Plan(problem, Model(problem, slew_scale), None, corrections).run()
    before = schedule.Slacks(problem, timing.terms(plan0, plan0), timing.paths)
    info = {"enabled": problem.settings["schedule_enable"], "timing": timing.name, "kept": False, "offsets": 0,
            "worst_before": None, "worst_after": None, "note": ""}
    chosen, after = plan0, before
    if not info["enabled"]:
        info["note"] = "schedule disabled, zero offsets"
    elif not schedule.scheduled(problem, timing.paths):
        info["note"] = "no inter-partition paths, zero offsets"
    else:
        ratio = trunk_ratios(problem, plan0)
        spread = spreads(problem, plan0)
        ranges = offset_room(problem, plan0, ratio)
        why = None
        if problem.settings["schedule_objective"] == "tns":
            chosen, after = _schedule_tns(problem, plan0, before, ratio, spread, ranges, info,
                                          corrections, slew_scale, timing)
        shares = list(SCHEDULE_SHARES) if problem.settings["schedule_objective"] == "wns" else []
        for attempt in range(len(shares) + 1 if shares else 0):
            offsets, worst, best = schedule.plan_offsets(problem, timing.terms(plan0, plan0), ratio, ranges,
                                                         shares[0], **timing.arguments)
            if attempt == 0:
                info["worst_before"] = worst
            info["worst_after"] = best
            if not offsets or best is None or best - worst < 0.5:
                why = why or "no gain in worst setup slack"
                break
            plan1, trial, why = _replan(problem, offsets, corrections, slew_scale, timing, plan0)
            if trial is None:
                break
            why = (trial.worse_than(before, problem.settings["hold_margin"])
                   or crossings_worse(problem, plan0, plan1))

            # Offsets that reach the largest worst slack can cost more TNS on
            # the other paths than they gain, so shorter steps toward it are
            # tried before zero offsets are kept.
            if why is not None:
                shares.pop(0)
                if not shares:
                    break
                continue

            # The balance leaves more residual with offsets than without, so a clock
            # that passes its planning target gets a narrower range and one more try.
            over = over_target(problem, plan1, spread)
            if not over:
                chosen, after = plan1, trial
                info["kept"] = True
                info["offsets"] = len(offsets)
                info["note"] = f"worst setup slack {worst:.1f} -> {best:.1f} ps"
                break
            name = min(over)
            why = f"clock {name} spread passes its planning target by {over[name]:.1f} ps"
            for name, excess in over.items():
                ranges[name] = max(0.0, ranges[name] - excess - 1.0)
        if not info["kept"] and not info["note"]:
            info["worst_after"] = info["worst_before"]
            info["note"] = f"rejected, {why}; zero offsets kept"
    info["modes"] = {mode: {"before": before.modes[mode], "after": after.modes[mode]} for mode in problem.modes}
    _round_info(info)
    return chosen, info


def _round_info(info):
    for figures in info["modes"].values():
        for side in figures.values():
            for key, value in side.items():
                if isinstance(value, float):
                    side[key] = round(value, 2)
    for key in ("worst_before", "worst_after"):
        if info[key] is not None:
            info[key] = round(info[key], 2)


def _fixed_plan(problem, corrections, slew_scale, offsets):
    """The plan with offsets chosen elsewhere, with the model paths' figures for the report."""
    plan = Plan(problem, Model(problem, slew_scale), offsets or None, corrections).run()
    slacks = schedule.Slacks(problem, plan.clock_terms)
    info = {"enabled": problem.settings["schedule_enable"], "timing": "flat", "kept": bool(offsets),
            "offsets": len(offsets), "worst_before": None, "worst_after": None,
            "note": "offsets of the flat schedule" if offsets else "zero offsets for the flat schedule",
            "modes": {mode: {"before": dict(slacks.modes[mode]), "after": dict(slacks.modes[mode])}
                      for mode in problem.modes}}
    _round_info(info)
    return plan, info


def crossing_floor(problem, plan):
    """Smallest planned excess of a crossing inside a partition over its required slack."""
    worst = None
    for _, pair, crossing, mode in plan.crossing_cases():
        def arrival(sink_id, analysis, mode=mode, corner=crossing.corner):
            return plan.arrival(sink_id, mode, corner, analysis)

        slack = plan.crossing_slack(crossing, pair, mode, arrival)
        if slack is not None:
            excess = slack - plan.crossing_required(crossing)
            worst = excess if worst is None else min(worst, excess)
    return worst


def crossings_worse(problem, plan0, plan1, tolerance=0.05):
    """Why offsets hurt the crossings inside the partitions, or None.

    A clock may not be newly held, and the smallest excess of a crossing
    over its requirement may not drop below zero or below where it was.
    """
    for name in sorted(set(plan1.held) - set(plan0.held)):
        return f"clock {name} crossings would be held"
    before, after = crossing_floor(problem, plan0), crossing_floor(problem, plan1)
    if before is not None and after is not None and after < min(0.0, before) - tolerance:
        return f"a crossing inside a partition drops to {after:.1f} ps over its requirement"
    return None


def _replan(problem, offsets, corrections, slew_scale, timing, plan0):
    """The plan with offsets and its slacks, or no slacks and the reason."""
    try:
        plan1 = Plan(problem, Model(problem, slew_scale), offsets, corrections).run()
    except InputError as error:
        return None, None, f"offsets break a lag window ({error})"
    return plan1, schedule.Slacks(problem, timing.terms(plan1, plan0), timing.paths), None


def over_target(problem, plan, spread):
    """Excess over its planning target of each clock whose spread the offsets pushed past it."""
    over = {}
    for name, value in spreads(problem, plan).items():
        target = problem.planning_target(name) or 0.0
        if value > target and value > spread.get(name, 0.0):
            over[name] = value - target
    return over


def _schedule_tns(problem, plan0, before, ratio, spread, ranges, info, corrections, slew_scale, timing):
    """The endpoint TNS schedule: offsets kept when TNS rises in some mode and drops in none.

    The worst slack is free, because a single path that the schedule
    slows is one that the flow's repair after the tree can still buffer,
    while a bus of endpoints is not.
    """
    worst = lambda slacks: min((figures["wns"] for figures in slacks.modes.values()
                                if figures["wns"] is not None), default=None)
    info["worst_before"] = info["worst_after"] = worst(before)
    why = None
    for attempt in range(3):
        offsets, total0, total1 = schedule.plan_offsets_tns(problem, timing.terms(plan0, plan0), ratio, ranges,
                                                            **timing.arguments)
        if not offsets or total1 is None or total1 - total0 < 0.5:
            why = why or "no gain in endpoint TNS"
            break
        plan1, trial, why = _replan(problem, offsets, corrections, slew_scale, timing, plan0)
        if trial is None:
            break

        # An offset that the balance gives only by raising its clock's target
        # makes that clock's output ports later, which the search did not see.
        # A generated clock moves with its master's offsets, so both narrow.
        if trial.output_drops:
            name = min(trial.output_drops, key=lambda clock: (trial.output_drops[clock], clock))
            path = getattr(trial, "output_paths", {}).get(name)
            where = f" ({path.launch} to {getattr(path, 'worst_end', None) or 'a port'})" if path else ""
            why = f"an output port path of clock {name}{where} drops by {-trial.output_drops[name]:.1f} ps"
            for name, drop in trial.output_drops.items():
                generated = problem.clocks[name].generated
                for clock in {name, generated.master if generated else name}:
                    if clock in ranges:
                        ranges[clock] = max(0.0, ranges[clock] + drop - 1.0)
            continue
        why = (trial.tns_worse_than(before, problem.settings["hold_margin"])
               or crossings_worse(problem, plan0, plan1))
        if why is not None:
            break

        # a clock that passes its planning target gets a range narrowed by the excess
        over = over_target(problem, plan1, spread)
        if not over:
            info["kept"] = True
            info["offsets"] = len(offsets)
            info["worst_after"] = worst(trial)
            info["note"] = (f"endpoint TNS {sum(f['tns'] for f in before.modes.values()):.1f} -> "
                            f"{sum(f['tns'] for f in trial.modes.values()):.1f} ps")
            return plan1, trial
        name = min(over)
        why = f"clock {name} spread passes its planning target by {over[name]:.1f} ps"
        for name, excess in over.items():
            ranges[name] = max(0.0, ranges[name] - excess - 1.0)
    info["note"] = f"rejected, {why}; zero offsets kept"
    return plan0, before


# ------------------------------------------------------------------
# OpenROAD steps
# ------------------------------------------------------------------

def openroad(script, env_extra, what):
    """Run one Tcl script in OpenROAD; pass its error line on as bad input."""
    env = dict(os.environ)
    env.update(env_extra)
    command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(TCL, script)]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True)
    except FileNotFoundError:
        raise InputError(f"{what}: openroad is not on PATH")
    if result.returncode != 0:
        for line in (result.stdout + "\n" + result.stderr).splitlines():
            if line.startswith("egeria-cts: error:"):
                raise InputError(line[len("egeria-cts: error:"):].strip())
        tail = (result.stderr or result.stdout).strip().splitlines()[-1:] or ["no output"]
        raise InputError(f"{what} failed with status {result.returncode}: {tail[0]}")
    return result


def extract(config_json, problem_path):
    openroad("extract.tcl", {"EGERIA_CONFIG": config_json, "EGERIA_PROBLEM": problem_path}, "extractor")
    if not os.path.isfile(problem_path):
        raise InputError(f"extractor wrote no problem file {problem_path}")


def measure(config_json, changes, timing_path, spef):
    openroad("refine.tcl", {"EGERIA_CONFIG": config_json, "EGERIA_CHANGES": changes,
                            "EGERIA_TIMING": timing_path, "EGERIA_SPEF": spef}, "refinement timer")
    try:
        with open(timing_path) as handle:
            timing = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"refinement timer wrote no readable timing file {timing_path}: {error}")
    if timing.get("format") != "egeria-timing/1" or not isinstance(timing.get("sinks"), dict):
        raise InputError(f"timing file {timing_path} is not egeria-timing/1")
    return timing


# ------------------------------------------------------------------
# refinement
# ------------------------------------------------------------------

def measured_spreads(problem, timing):
    """Spread per clock, mode and corner from measured arrival and slew, with model insertion."""
    out = {}
    for name, clock in problem.clocks.items():
        for mode in problem.modes:
            if problem.period(mode, name) is None:
                continue
            for corner in problem.corners:
                totals = []
                for sink in clock.sinks:
                    point = timing["sinks"].get(sink.id, {}).get(mode, {}).get(corner)
                    if point is None:
                        continue
                    totals.append(point["arrival"] + sink.insertion(corner, point["slew"]))
                if len(totals) > 1:
                    out[f"{name}/{mode}/{corner}"] = max(totals) - min(totals)
    return out


def corrections_from(problem, plan, timing, previous):
    """Per-sink late arrival error of the model without derate, averaged over modes, added to earlier ones."""
    out = {sink: dict(values) for sink, values in (previous or {}).items()}
    for sink_id in sorted(problem.sinks):
        for corner in problem.corners:
            errors = []
            for mode in problem.modes:
                point = timing["sinks"].get(sink_id, {}).get(mode, {}).get(corner)
                predicted = plan.arrival(sink_id, mode, corner)
                if point is None or predicted is None:
                    continue
                errors.append((point["arrival"] - predicted) / problem.factor("late"))
            if errors:
                out.setdefault(sink_id, {})
                out[sink_id][corner] = out[sink_id].get(corner, 0.0) + sum(errors) / len(errors)
    return out


def worst_trunk_slew(problem, timing):
    values = [corners.get(problem.slow, {}).get("max_slew") for corners in timing.get("nets", {}).values()]
    values = [v for v in values if isinstance(v, (int, float))]
    return max(values) if values else None


def refine(problem, config_json, folder, iterations, offsets=None, start=None, make=None, previous=None,
           share=None, misses=None):
    """Plan, time on a scratch database, correct and plan again, up to the bound.

    Fixed offsets skip the schedule, and start gives the corrections and
    slew scale of an earlier run to begin from. make, when given, plans
    from the corrections and slew scale instead (eco, with the previous
    list's names), share replaces the planning target in the test of the
    measured spread, and misses(plan), when given, counts the measured
    plan's misses, which must be none for the loop to end; at the bound
    the pass with the fewest misses and then the smallest excess is kept.
    Returns the plan, its schedule figures, the passes, whether the bound
    was reached, and the state to start another run from.
    """
    if make is None:
        def make(corrections, slew_scale):
            return make_plan(problem, corrections, slew_scale, offsets=offsets)
    corrections, slew_scale = start if start is not None else (None, 1.0)
    steps = []
    plan, info = make(corrections, slew_scale)
    inside = done = False
    best = None
    for iteration in range(1, iterations + 1):
        netlist = emit.Netlist(problem, plan, previous)
        changes = os.path.join(folder, f"refine_{iteration}.tcl")
        emit.write(changes, problem, netlist)
        spef = os.path.join(folder, f"refine_{iteration}.spef")
        parasitics.write_spef(spef, problem, netlist, "egeria_trunk")
        timing = measure(config_json, changes, os.path.join(folder, f"timing_{iteration}.json"), spef)
        plan.measured = timing
        spread = measured_spreads(problem, timing)
        targets = {}
        for key in spread:
            name, mode, _ = key.split("/")
            targets[key] = (share or problem.settings["window_target"]) * problem.window(mode, name)
        inside = all(spread[key] <= targets[key] + 1e-6 for key in spread)
        worst = worst_trunk_slew(problem, timing)
        steps.append({"iteration": iteration, "spread": {k: round(v, 2) for k, v in spread.items()},
                      "inside_target": inside, "worst_slew": worst})
        slew_ok = worst is None or worst <= problem.settings["max_slew"]
        done = inside and slew_ok
        if misses is not None:
            count = misses(plan)
            steps[-1]["settled"] = count == 0
            done = done and count == 0
            rank = (count, max(0.0, max((spread[key] - targets[key] for key in spread), default=0.0)),
                    max(0.0, (worst or 0.0) - problem.settings["max_slew"]))
            if best is None or rank < best[0]:
                best = (rank, iteration, plan, info, (corrections, slew_scale))
        if done:
            break
        if iteration == iterations:
            break
        corrections = corrections_from(problem, plan, timing, corrections)
        if not slew_ok:
            slew_scale *= problem.settings["max_slew"] / worst * 0.98
        plan, info = make(corrections, slew_scale)
    kept, state = len(steps), (corrections, slew_scale)
    if misses is None:
        note = ("measured spread inside the planning target" if done
                else "bound reached with the measured spread or slew outside its limit")
    elif done:
        note = "measured spread inside the eco target, with every sink, lag and crossing met"
    else:
        _, kept, plan, info, state = best
        note = (f"bound reached with the measured spread, slew, a sink, a lag or a crossing outside its "
                f"limit; pass {kept} kept, with the fewest misses")
    return plan, info, {"iterations": steps, "kept": kept, "note": note}, not done, state
