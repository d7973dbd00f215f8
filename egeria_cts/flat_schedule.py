# ------------------------------------------------------------------
# flat_schedule.py: offsets planned on flat boundary timing
# ------------------------------------------------------------------

import os

from egeria_cts import boundary, emit, flow
from egeria_cts.errors import InputError
from egeria_cts.report import Report

SCHEDULED = ("between", "from_ports", "to_ports")

# Drops up to this much are not counted by the keep rule, ps
TOLERANCE = 0.05

# TNS gain that the tns objective needs in some mode, ps
TNS_GAIN = 0.5

# Paths left out that the report names
LISTED = 20


class FlatPath:
    """Flat records of one mode between two sides, a port side being None."""

    __slots__ = ("launch", "capture", "mode", "setup", "hold", "hold_slow", "setup_ends", "port", "worst_end")

    def __init__(self, launch, capture, mode, setup_ends, hold, hold_slow, worst_end=None):
        self.launch = launch
        self.capture = capture
        self.mode = mode
        self.setup_ends = sorted(setup_ends)
        self.setup = self.setup_ends[0]
        self.hold = hold
        self.hold_slow = hold_slow
        self.port = launch is None or capture is None
        self.worst_end = worst_end


def owner(pin):
    return pin.split("/", 1)[0] if "/" in pin else None


# ------------------------------------------------------------------
# Records to paths
# ------------------------------------------------------------------

class SinkMap:
    """Sink of a record's partition side, by its instance and the clock's SDC name in the mode."""

    def __init__(self, problem):
        self.problem = problem
        self.sinks = {(sink.instance, sink.clock): sink.id for sink in problem.sinks.values()}
        self.clocks = {}
        for clock in problem.clocks.values():
            for mode, name in clock.sdc_names.items():
                self.clocks.setdefault((mode, name), []).append(clock.name)

    def sink(self, mode, pin, clock_name):
        instance = owner(pin)
        names = self.clocks.get((mode, clock_name), [])
        for name in names:
            if (instance, name) in self.sinks:
                return self.sinks[(instance, name)]

        # A generated clock met inside the instance that drives its root
        # comes in through its master's pin there.
        for name in names:
            clock = self.problem.clocks[name]
            generated = clock.generated
            if generated and owner(clock.root.pin) == instance and generated.through in self.problem.sinks:
                return generated.through
        raise InputError(f"flat schedule: clock {clock_name} at {pin} in mode {mode} reaches no planned sink")

    def port(self, mode, pin, clock_name):
        """A port side stays fixed, which a generated clock's edge would not."""
        for name in self.clocks.get((mode, clock_name), []):
            if self.problem.clocks[name].generated:
                raise InputError(f"flat schedule: port {pin} is timed on generated clock {clock_name} in mode "
                                 f"{mode}, whose edge moves with the trunk; the flat schedule does not support it")
        return None


def paths_from(problem, timed):
    """Flat paths from the sessions' records, and those left out for lack of one corner.

    Setup comes from the slow corner and hold from both, and crossing
    records are not scheduled.
    """
    mapping = SinkMap(problem)
    found = {"setup": {}, "hold": {}, "hold_slow": {}}
    for job, records in timed:
        slow = job["corner"] == problem.slow
        for kind, check, start, end, start_clock, end_clock, slack in records["path"]:
            table = {("setup", True): "setup", ("hold", False): "hold", ("hold", True): "hold_slow"}.get((check, slow))
            if kind not in SCHEDULED or table is None:
                continue
            mode = job["mode"]
            launch = (mapping.port(mode, start, start_clock) if kind == "from_ports"
                      else mapping.sink(mode, start, start_clock))
            capture = (mapping.port(mode, end, end_clock) if kind == "to_ports"
                       else mapping.sink(mode, end, end_clock))
            try:
                value = float(slack)
            except ValueError:
                raise InputError(f"flat schedule: slack {slack!r} of {end} is not a number")
            ends = found[table].setdefault((mode, launch, capture), {})
            if end not in ends or value < ends[end]:
                ends[end] = value
    paths, left_out = [], []
    keys = set(found["setup"]) | set(found["hold"])
    for key in sorted(keys, key=lambda key: tuple(part or "" for part in key)):
        if key not in found["setup"] or key not in found["hold"]:
            mode, launch, capture = key
            missing = "hold at FF" if key in found["setup"] else "setup at SS"
            left_out.append(f"{mode} {launch or 'port'} -> {capture or 'port'}: no {missing}")
            continue
        mode, launch, capture = key
        slow_holds = found["hold_slow"].get(key)
        setups = found["setup"][key]
        paths.append(FlatPath(launch, capture, mode, setups.values(), min(found["hold"][key].values()),
                              min(slow_holds.values()) if slow_holds else None, min(setups, key=setups.get)))
    return paths, left_out


# ------------------------------------------------------------------
# Figures and keep rule
# ------------------------------------------------------------------

def endpoint_key(kind, check, start, end, start_clock, end_clock):
    """One endpoint's paths of a kind from one launch side, stable across runs."""
    return (kind, check, owner(start) or "port", start_clock, end)


def endpoints(timed):
    """Worst slack per mode, corner and endpoint key, over every record."""
    out = {}
    for job, records in timed:
        for record in records["path"]:
            key = (job["mode"], job["corner"]) + endpoint_key(*record[:6])
            value = float(record[6])
            out[key] = min(value, out.get(key, value))
    return out


def figures(problem, timed):
    """Per mode and corner, the between paths' setup WNS and TNS over endpoints, and the worst of each check."""
    out = {mode: {name: {} for name in ("setup_wns", "setup_tns", "hold_worst", "port_setup", "crossing_setup",
                                         "crossing_hold")} for mode in problem.modes}
    for job, records in timed:
        setups, worst = {}, {"hold": None, "port": None, "crossing_setup": None, "crossing_hold": None}
        for kind, check, _, end, _, _, slack in records["path"]:
            value = float(slack)
            if kind == "between" and check == "setup":
                setups[end] = min(value, setups.get(end, value))
                continue
            name = (f"crossing_{check}" if kind == "crossing" else "hold" if check == "hold"
                    else "port" if kind in SCHEDULED else None)
            if name is not None:
                worst[name] = value if worst[name] is None else min(worst[name], value)
        side, corner = out[job["mode"]], job["corner"]
        side["setup_wns"][corner] = round(min(setups.values()), 3) if setups else None
        side["setup_tns"][corner] = round(sum(value for value in setups.values() if value < 0), 3)
        side["hold_worst"][corner] = worst["hold"]
        side["port_setup"][corner] = worst["port"]
        side["crossing_setup"][corner] = worst["crossing_setup"]
        side["crossing_hold"][corner] = worst["crossing_hold"]
    return out


def _floor(problem, key, margin):
    """The slack that an endpoint may not drop below, given its zero-offset slack, or None when free."""
    mode, corner, kind, check = key[:4]
    if kind == "crossing":
        if check == "hold" and corner == problem.fast:
            return problem.settings["crossing_margin"]
        return 0.0 if check == "setup" and corner == problem.slow else None
    if check == "hold":
        return margin
    return 0.0 if kind != "between" and corner == problem.slow else None


def keep_rule(problem, before, after, zero_ends, timed_ends, objective, margin):
    """Why the timed figures with offsets fail against zero offsets, or None."""
    slow = problem.slow
    gained = False
    for mode in problem.modes:
        zero, timed = before[mode]["setup_wns"][slow], after[mode]["setup_wns"][slow]
        if objective == "wns" and zero is not None and timed is not None and timed < zero - TOLERANCE:
            return f"flat setup WNS between partitions in mode {mode} drops from {zero:.1f} to {timed:.1f} ps"
        zero, timed = before[mode]["setup_tns"][slow], after[mode]["setup_tns"][slow]
        if timed < zero - TOLERANCE:
            return f"flat setup TNS between partitions in mode {mode} drops from {zero:.1f} to {timed:.1f} ps"
        gained = gained or timed >= zero + TNS_GAIN
    for key in sorted(timed_ends):
        floor = _floor(problem, key, margin)
        if floor is None:
            continue
        value, start = timed_ends[key], zero_ends.get(key, float("inf"))
        if key[2] in ("from_ports", "to_ports") and key[3] == "hold" and start < 0.0:
            continue
        if value < min(floor, start) - TOLERANCE:
            mode, corner, kind, check, _, _, end = key
            return (f"flat {check} of {kind} endpoint {end} in mode {mode} at {corner} drops to {value:.1f} ps "
                    f"(zero offsets {start:.1f}, floor {floor:g})")
    if objective == "tns" and not gained:
        return "no gain in flat endpoint TNS between partitions"
    return None


def unfixable_ports(problem, plan, paths):
    """Port paths failing setup at SS by more than their clock's offset range, with the reason."""
    ranges = flow.offset_room(problem, plan, flow.trunk_ratios(problem, plan))
    out = []
    for path in paths:
        if not path.port or path.setup >= 0.0:
            continue
        sink = path.capture if path.launch is None else path.launch
        room = ranges.get(problem.sinks[sink].clock, 0.0)
        if path.setup + room < 0.0:
            route = f"port to {sink}" if path.launch is None else f"{sink} to port"
            out.append(f"{path.mode} {route} (worst at {path.worst_end}): setup {path.setup:.1f} ps at zero "
                       f"offsets, more than the clock's offset range of {room:.1f} ps can close")
    return out


STATUS_ORDER = ("ok", "outside", "bound")


def status_of(problem, plan, bound):
    """The report status that a plan would have."""
    return Report(problem, plan, emit.Netlist(problem, plan), {}, None, bound).data["status"]


# ------------------------------------------------------------------
# Step
# ------------------------------------------------------------------

def _planned(problem, config_json, folder, iterations, offsets, start):
    """Plan with fixed offsets, refined when iterations allow; None stands for the folder and state."""
    if iterations > 0:
        os.makedirs(folder)
        return flow.refine(problem, config_json, folder, iterations, offsets, start)
    plan, info = flow.make_plan(problem, offsets=offsets)
    return plan, info, None, False, (None, 1.0)


def run(config, config_json, problem, staging, iterations):
    """The plan kept by the flat schedule, its figures, refinement, bound, flat data and refinement folder."""
    objective = problem.settings["schedule_objective"]
    margin = problem.settings["hold_margin"]
    zero_folder = os.path.join(staging, "refine")
    plan0, _, refinement0, bound0, state = _planned(problem, config_json, zero_folder, iterations, {}, None)
    data0, timed0 = boundary.time_plan(config, config_json, problem, plan0, os.path.join(staging, "flat", "zero"),
                                       boundary.FLAT_NOTE)
    paths, left_out = paths_from(problem, timed0)
    before, zero_ends = figures(problem, timed0), endpoints(timed0)
    corrections, slew_scale = state
    plan1, info = flow.make_plan(problem, corrections, slew_scale, timing=flow.FlatTiming(paths))
    info["left_out"] = len(left_out)
    info["left_out_paths"] = left_out[:LISTED]
    info["unfixable_ports"] = unfixable_ports(problem, plan0, paths)
    info["flat"] = {mode: {"before": before[mode]} for mode in problem.modes}
    zero = (plan0, info, refinement0, bound0, data0, zero_folder)
    if not info["kept"]:
        return zero
    zero_status = STATUS_ORDER.index(status_of(problem, plan0, bound0))

    # The offsets refined and timed, and once more at half their size when they fail
    offsets = dict(plan1.offsets)
    tries = []
    for attempt, share in enumerate((1.0, 0.5)):
        trial = {name: {corner: round(value * share, 2) for corner, value in values.items()}
                 for name, values in offsets.items()}
        folder = os.path.join(staging, f"refine_offsets_{attempt + 1}")
        try:
            plan2, _, refinement1, bound1, _ = _planned(problem, config_json, folder, iterations, trial, state)
        except InputError as error:
            tries.append((share, f"the refined offsets break a lag window ({error})"))
            continue
        if STATUS_ORDER.index(status_of(problem, plan2, bound1)) > zero_status:
            tries.append((share, f"the plan with the offsets ends {status_of(problem, plan2, bound1)}"))
            continue
        data1, timed1 = boundary.time_plan(config, config_json, problem, plan2,
                                           os.path.join(staging, "flat", f"offsets_{attempt + 1}"), boundary.FLAT_NOTE)
        after = figures(problem, timed1)
        for mode in problem.modes:
            info["flat"][mode]["after"] = after[mode]
        why = keep_rule(problem, before, after, zero_ends, endpoints(timed1), objective, margin)
        if why is None:
            info["offsets"] = sum(1 for values in trial.values() if any(abs(value) >= 0.05 for value in values.values()))
            share_note = "" if share == 1.0 else f" {_size(share)}"
            info["note"] += f"; kept on the flat timing{share_note}"
            return plan2, info, refinement1, bound1, data1, folder
        tries.append((share, why))
    _reject(info, ", and ".join(f"{_size(share)} {why}" for share, why in tries))
    return zero


def _size(share):
    return "at full size" if share == 1.0 else f"at {share:g} of their size"


def _reject(info, why):
    info["note"] = f"{info['note']}; rejected on the flat timing, {why}; zero offsets kept"
    info["kept"] = False
    info["offsets"] = 0
    info["worst_after"] = info["worst_before"]
    for figures in info["modes"].values():
        figures["after"] = dict(figures["before"])
