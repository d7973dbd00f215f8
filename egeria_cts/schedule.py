# ------------------------------------------------------------------
# schedule.py: offsets for inter-partition setup slack
# ------------------------------------------------------------------

import math


class Slacks:
    """Setup WNS and TNS at the slow corner and worst hold at the fast corner, per mode."""

    def __init__(self, problem, clock_terms):
        self.modes = {}
        for mode in problem.modes:
            setups, holds, total = [], [], 0.0
            for path in problem.paths:
                if path.mode != mode:
                    continue
                terms = clock_terms(path)
                if terms is None:
                    continue
                setups.append(path.setup + terms[0])
                holds.append(path.hold + terms[1])
                total += sum(min(0.0, value + terms[0]) for value in path.setup_ends)
            self.modes[mode] = {
                "paths": len(setups),
                "wns": min(setups) if setups else None,
                "tns": total,
                "hold_worst": min(holds) if holds else None,
            }

    def worse_than(self, other, margin, tolerance=0.05):
        """Why these figures are worse than other's in some mode, or None.

        Setup WNS and TNS must not drop, and the worst hold must not drop
        below the margin or below where it already was.
        """
        for mode, figures in self.modes.items():
            base = other.modes[mode]
            if figures["wns"] is None or base["wns"] is None:
                continue
            if figures["wns"] < base["wns"] - tolerance:
                return f"setup WNS in mode {mode} drops from {base['wns']:.1f} to {figures['wns']:.1f} ps"
            if figures["tns"] < base["tns"] - tolerance:
                return f"setup TNS in mode {mode} drops from {base['tns']:.1f} to {figures['tns']:.1f} ps"
            floor = min(margin, base["hold_worst"])
            if figures["hold_worst"] < floor - tolerance:
                return f"worst hold in mode {mode} drops to {figures['hold_worst']:.1f} ps"
        return None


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


def plan_offsets(problem, clock_terms, ratio, ranges, share=1.0):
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

    def ratio_of(sink_id):
        return ratio[problem.sinks[sink_id].clock] if isinstance(ratio, dict) else ratio

    ends = sorted({end for path in problem.paths for end in (path.launch, path.capture)})
    if not ends:
        return {}, None, None
    zero = "__zero__"
    system = Constraints(ends + [zero])

    worst = math.inf
    for path in problem.paths:
        terms = clock_terms(path)
        if terms is None:
            continue
        setup = path.setup + terms[0]
        hold = path.hold + terms[1]
        worst = min(worst, setup)

        # setup: setup + o_capture - o_launch >= t
        system.add(path.capture, path.launch, setup, varying=True)

        # hold at the fast corner, never below the margin or below where it already is
        room = max(0.0, hold - margin)
        system.add(path.launch, path.capture, room * min(ratio_of(path.launch), ratio_of(path.capture)))
    if worst == math.inf:
        return {}, None, None

    # every clock's offsets inside its range, sinks outside any path held at zero
    by_clock = {}
    for name in ends:
        by_clock.setdefault(problem.sinks[name].clock, []).append(name)
    for clock, names in sorted(by_clock.items()):
        spread = ranges.get(clock, 0.0)
        for a in names:
            for b in names:
                if a != b:
                    system.add(a, b, spread)
        if len(names) < len(problem.clocks[clock].sinks):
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
        if len(names) < len(problem.clocks[clock].sinks):
            anchor = potentials[system.index[zero]]
        else:
            anchor = max(potentials[system.index[name]] for name in names)
        for name in names:
            value = round(potentials[system.index[name]] - anchor, 2)
            if abs(value) >= 0.05:
                offsets[name] = {slow: value, fast: round(value / ratio_of(name), 2)}
    return offsets, worst, best
