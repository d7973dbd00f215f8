# ------------------------------------------------------------------
# schedule.py: offsets for inter-partition setup slack
# ------------------------------------------------------------------

import math


class Slacks:
    """Setup WNS and TNS at the slow corner and worst hold at the fast corner, per mode.

    Port paths count only toward hold and the port drop, the largest loss
    of a port path's setup below the lower of zero and its zero-offset
    slack. A path with a hold figure at SS counts toward the worst SS hold.
    """

    def __init__(self, problem, clock_terms, paths=None):
        self.modes = {}
        self.output_drops = {}
        self.output_paths = {}
        for mode in problem.modes:
            setups, holds, slow_holds, drops, total = [], [], [], [], 0.0
            for path in scheduled(problem, paths):
                if path.mode != mode:
                    continue
                terms = clock_terms(path)
                if terms is None:
                    continue
                if hold_bound(path, path.hold):
                    holds.append(path.hold + terms[1])
                if hold_bound(path, slow_hold(path)):
                    slow_holds.append(slow_hold(path) + terms[2])
                if is_port(path):
                    drop = min(0.0, path.setup + terms[0] - min(0.0, path.setup))
                    drops.append(drop)
                    if path.launch is not None and drop < -0.05:
                        clock = problem.sinks[path.launch].clock
                        if drop < self.output_drops.get(clock, 0.0):
                            self.output_drops[clock] = drop
                            self.output_paths[clock] = path
                    continue
                setups.append(path.setup + terms[0])
                total += sum(min(0.0, value + terms[0]) for value in path.setup_ends)
            self.modes[mode] = {
                "paths": len(setups),
                "wns": min(setups) if setups else None,
                "tns": total,
                "hold_worst": min(holds) if holds else None,
            }
            if slow_holds:
                self.modes[mode]["hold_slow_worst"] = min(slow_holds)
            if drops:
                self.modes[mode]["port_drop"] = min(drops)

    def worse_than(self, other, margin, tolerance=0.05):
        """Why these figures are worse than other's in some mode, or None.

        Setup WNS and TNS must not drop, and the worst hold must not drop
        below the margin or below where it already was.
        """
        for mode, figures, base in self._compared(other):
            if figures["wns"] < base["wns"] - tolerance:
                return f"setup WNS in mode {mode} drops from {base['wns']:.1f} to {figures['wns']:.1f} ps"
            why = (self._tns_drop(mode, figures, base, tolerance)
                   or self._hold_drop(mode, figures, base, margin, tolerance))
            if why:
                return why
        return None

    def _compared(self, other):
        """Each mode timed in both, with these figures and other's."""
        for mode, figures in self.modes.items():
            base = other.modes[mode]
            if figures["wns"] is not None and base["wns"] is not None:
                yield mode, figures, base

    @staticmethod
    def _tns_drop(mode, figures, base, tolerance):
        if figures["tns"] < base["tns"] - tolerance:
            return f"setup TNS in mode {mode} drops from {base['tns']:.1f} to {figures['tns']:.1f} ps"
        return None

    @staticmethod
    def _hold_drop(mode, figures, base, margin, tolerance):
        if figures["hold_worst"] < min(margin, base["hold_worst"]) - tolerance:
            return f"worst hold in mode {mode} drops to {figures['hold_worst']:.1f} ps"
        if "hold_slow_worst" in figures and "hold_slow_worst" in base:
            if figures["hold_slow_worst"] < min(margin, base["hold_slow_worst"]) - tolerance:
                return f"worst hold at the slow corner in mode {mode} drops to {figures['hold_slow_worst']:.1f} ps"
        if figures.get("port_drop", 0.0) < -tolerance:
            return f"a port path's setup in mode {mode} drops by {-figures['port_drop']:.1f} ps"
        return None

    def tns_worse_than(self, other, margin, tolerance=0.05):
        """Why these figures fail the TNS schedule's keep rule against other's, or None.

        TNS must rise by 0.5 ps in some mode and drop in none, and the worst
        hold must not drop below the margin or below where it already was.
        """
        gained = False
        for mode, figures, base in self._compared(other):
            why = self._tns_drop(mode, figures, base, tolerance)
            if why:
                return why
            gained = gained or figures["tns"] >= base["tns"] + 0.5
            why = self._hold_drop(mode, figures, base, margin, tolerance)
            if why:
                return why
        return None if gained else "no gain in endpoint TNS"


def sink_ratio(problem, ratio):
    """Each sink's SS-to-FF ratio, from one figure or one per clock."""
    return lambda sink_id: ratio[problem.sinks[sink_id].clock] if isinstance(ratio, dict) else ratio


def is_port(path):
    """True for a flat path from or to a chip port; a model path is always between sinks."""
    return getattr(path, "port", False)


def slow_hold(path):
    """Hold slack at SS of a flat path; a model path has none."""
    return getattr(path, "hold_slow", None)


def hold_bound(path, hold):
    """True when a hold figure binds the schedule.

    A port path that fails hold at zero offsets is left free, because the
    flow's hold repair must mend it in any case.
    """
    return hold is not None and (hold >= 0.0 or not is_port(path))


def scheduled(problem, paths):
    """The paths that the schedule plans on: the problem's, or flat ones whose port side is None."""
    return problem.paths if paths is None else paths


def path_sinks(problem, paths=None):
    """Every sink that launches or captures a scheduled path, in name order."""
    return sorted({end for path in scheduled(problem, paths) for end in (path.launch, path.capture)
                   if end is not None})


def anchored_clocks(problem, paths, ends):
    """Clocks whose offsets count from zero: a sink outside every path, or one on a port path."""
    anchored, inside = set(), set(ends)
    for name in ends:
        clock = problem.sinks[name].clock
        if any(sink.id not in inside for sink in problem.clocks[clock].sinks):
            anchored.add(clock)
    for path in scheduled(problem, paths):
        if path.launch is None or path.capture is None:
            end = path.capture if path.launch is None else path.launch
            if end is not None:
                anchored.add(problem.sinks[end].clock)
    return anchored


class Constraints:
    """Difference constraints x[j] - x[i] <= w over the offsets at the slow corner."""

    def __init__(self, names):
        self.names = list(names)
        self.index = {name: number for number, name in enumerate(self.names)}
        self.fixed = []
        self.varying = []

    def add(self, i, j, weight, varying=False):
        (self.varying if varying else self.fixed).append((self.index[i], self.index[j], weight))

    def solve(self, t):
        """Potentials meeting every constraint at trial slack t, or None on a negative cycle."""
        edges = self.fixed + [(i, j, w - t) for i, j, w in self.varying]
        dist = [0.0] * len(self.names)
        for _ in range(len(self.names) + 1):
            changed = False
            for i, j, weight in edges:
                if dist[i] + weight < dist[j] - 1e-9:
                    dist[j] = dist[i] + weight
                    changed = True
            if not changed:
                return dist
        return None


def plan_offsets(problem, clock_terms, ratio, ranges, share=1.0, paths=None):
    """Largest uniform worst setup slack and the offsets that reach it.

    clock_terms(path) gives the zero-offset plan's clock terms of a path's
    setup and hold slack, ratio scales a slow-corner offset to the fast
    corner (one figure, or one per clock), and ranges gives each clock's
    allowed spread of offsets. With
    a share below 1 the offsets aim only that share of the way from the
    worst slack to the largest.
    """
    slow, fast = problem.slow, problem.fast
    margin = problem.settings["hold_margin"]
    ratio_of = sink_ratio(problem, ratio)
    ends = path_sinks(problem, paths)
    if not ends:
        return {}, None, None
    zero = "__zero__"
    system = Constraints(ends + [zero])

    worst = math.inf
    for path in scheduled(problem, paths):
        terms = clock_terms(path)
        if terms is None:
            continue
        setup = path.setup + terms[0]
        hold = path.hold + terms[1]

        # a port side is the zero node, which never moves
        launch = zero if path.launch is None else path.launch
        capture = zero if path.capture is None else path.capture

        # setup: setup + o_capture - o_launch >= t, and a port path no lower than zero or where it is
        if is_port(path):
            system.add(capture, launch, max(0.0, setup))
        else:
            worst = min(worst, setup)
            system.add(capture, launch, setup, varying=True)

        # hold never below the margin or below where it already is, at FF and, when timed, at SS
        scale = min(ratio_of(end) for end in (path.launch, path.capture) if end is not None)
        if hold_bound(path, path.hold):
            system.add(launch, capture, max(0.0, hold - margin) * scale)
        if hold_bound(path, slow_hold(path)):
            system.add(launch, capture, max(0.0, slow_hold(path) + terms[2] - margin))
    if worst == math.inf:
        return {}, None, None

    # every clock's offsets inside its range, anchored clocks held around zero
    anchored = anchored_clocks(problem, paths, ends)
    by_clock = {}
    for name in ends:
        by_clock.setdefault(problem.sinks[name].clock, []).append(name)
    for clock, names in sorted(by_clock.items()):
        spread = ranges.get(clock, 0.0)
        for a in names:
            for b in names:
                if a != b:
                    system.add(a, b, spread)
        if clock in anchored:
            for a in names:
                system.add(zero, a, spread)
                system.add(a, zero, spread)

    low = worst
    high = worst + max(ranges.values(), default=0.0) + 1.0
    if system.solve(low) is None:
        return {}, worst, worst
    for _ in range(40):
        middle = 0.5 * (low + high)
        if system.solve(middle) is not None:
            low = middle
        else:
            high = middle
    best = math.floor((worst + share * (low - worst)) * 100.0) / 100.0
    potentials = system.solve(best)
    offsets = {}
    for clock, names in sorted(by_clock.items()):
        if clock in anchored:
            anchor = potentials[system.index[zero]]
        else:
            anchor = max(potentials[system.index[name]] for name in names)
        for name in names:
            value = round(potentials[system.index[name]] - anchor, 2)
            if abs(value) >= 0.05:
                offsets[name] = {slow: value, fast: round(value / ratio_of(name), 2)}
    return offsets, worst, best


# ------------------------------------------------------------------
# endpoint TNS objective
# ------------------------------------------------------------------

# Steps of the TNS search, ps at SS
TNS_STEPS = (16.0, 8.0, 4.0, 2.0, 1.0, 0.5, 0.25)


def plan_offsets_tns(problem, clock_terms, ratio, ranges, paths=None):
    """Offsets that raise the endpoint TNS at SS summed over modes, and the TNS before and after.

    Hold at FF and each clock's range bind as in plan_offsets, and the
    worst slack is free. Each round takes the best move of one offset, or
    two in opposite directions, at the largest step that gains; it is a
    local search, not proven to reach the largest TNS. Every trial is
    judged on the offsets as they will be returned, each clock anchored
    and each FF offset the SS one over its clock's ratio, so that the
    figures returned are the figures planned.
    """
    slow, fast = problem.slow, problem.fast
    margin = problem.settings["hold_margin"]
    ratio_of = sink_ratio(problem, ratio)
    ends = path_sinks(problem, paths)
    if not ends:
        return {}, None, None

    # a port side takes the last place, which never moves
    index = {name: number for number, name in enumerate(ends)}
    index[None] = len(ends)
    scale = [1.0 / ratio_of(name) for name in ends] + [1.0]
    endpoints, holds, slow_rooms, bounds = [], [], [], []
    for path in scheduled(problem, paths):
        terms = clock_terms(path)
        if terms is None:
            continue
        launch, capture = index[path.launch], index[path.capture]
        if hold_bound(path, path.hold):
            holds.append((launch, capture, max(0.0, path.hold + terms[1] - margin)))

        # SS rooms: x_capture - x_launch for hold, x_launch - x_capture for a port path's setup
        if hold_bound(path, slow_hold(path)):
            slow_rooms.append((launch, capture, max(0.0, slow_hold(path) + terms[2] - margin)))
        if is_port(path):
            slow_rooms.append((capture, launch, max(0.0, path.setup + terms[0])))
            continue
        for value in path.setup_ends or [path.setup]:
            endpoints.append((launch, capture, value + terms[0]))
    if not endpoints:
        return {}, None, None

    # every clock's offsets inside its range, anchored clocks held around zero
    held = anchored_clocks(problem, paths, ends)
    by_clock, anchored = {}, {}
    for name in ends:
        by_clock.setdefault(problem.sinks[name].clock, []).append(index[name])
    for clock, members in sorted(by_clock.items()):
        spread = ranges.get(clock, 0.0)
        bounds += [(a, b, spread) for a in members for b in members if a != b]
        anchored[clock] = clock in held

    def anchor(x):
        out = list(x)
        for clock, members in by_clock.items():
            shift = 0.0 if anchored[clock] else max(x[member] for member in members)
            for member in members:
                out[member] = x[member] - shift
        return out

    def feasible(x):
        if any(x[j] - x[i] > w + 1e-9 for i, j, w in bounds):
            return False
        if any(anchored[clock] and abs(x[member]) > ranges.get(clock, 0.0) + 1e-9
               for clock, members in by_clock.items() for member in members):
            return False
        if any(x[c] - x[l] > room + 1e-9 for l, c, room in slow_rooms):
            return False
        return all(x[c] * scale[c] - x[l] * scale[l] <= room + 1e-9 for l, c, room in holds)

    def total(x):
        return sum(min(0.0, value + x[c] - x[l]) for l, c, value in endpoints)

    x = [0.0] * (len(ends) + 1)
    before = current = total(x)
    movable = list(range(len(ends)))
    moves = [(i, None) for i in movable] + [(i, j) for i in movable for j in movable if i != j]
    improved = True
    while improved:
        improved = False
        for step in TNS_STEPS:
            best, best_x = current, None
            for i, j in moves:
                for sign in (1.0, -1.0):
                    trial = list(x)
                    trial[i] += sign * step
                    if j is not None:
                        trial[j] -= sign * step
                    trial = anchor(trial)
                    if not feasible(trial):
                        continue
                    value = total(trial)
                    if value > best + 1e-6:
                        best, best_x = value, trial
            if best_x is not None:
                x, current = best_x, best
                improved = True
                break

    offsets = {}
    for name in ends:
        value = round(x[index[name]], 2)
        if abs(value) >= 0.05:
            offsets[name] = {slow: value, fast: round(value / ratio_of(name), 2)}
    return offsets, before, current
