# ------------------------------------------------------------------
# planner.py: per-clock planning from topology to balance
# ------------------------------------------------------------------

import numpy as np

from egeria_cts import dme
from egeria_cts.balance import Balancer, Cone
from egeria_cts.buffering import SiteMap
from egeria_cts.errors import InputError, fmt
from egeria_cts.graph import ChannelGraph, grid_pitch

# Price in ps of a lag one half-window away from the middle of its window
LAG_PRICE = 20.0

# Largest drop in ps of the common target that still keeps the previous one
DRIFT = 3.0

# Residual per sink, as a fraction of the planning target, that is worth no raise
ALLOWANCE = 0.1

# Price in ps of every ps that a lag target lies outside the range all instances share
OUTSIDE_PRICE = 50.0


# ------------------------------------------------------------------
# targets
# ------------------------------------------------------------------

class Targets:
    """Totals of one clock's sinks and the common target they are balanced to."""

    def __init__(self, plan, clock, cone):
        self.plan = plan
        self.clock = clock
        self.cone = cone
        self.model = plan.model
        self.excluded = None
        self.target_value = None
        self.timings = None
        periods = [p for p in (plan.problem.period(m, clock.name) for m in plan.problem.modes) if p]
        self.reach = 0.3 * min(periods) if periods else 300.0

        # Pads on a bare edge come in whole stages, so a target at the latest sink
        # leaves the sinks just below it a little early. That small residual costs
        # less than raising every sink by a stage.
        self.allowance = ALLOWANCE * (plan.problem.planning_target(clock.name) or 0.0)

    def totals(self, timings):
        self.timings = timings
        out = {}
        for sink in self.clock.sinks:
            arrival = timings[self.model.slow].sink.get(sink.id)
            if arrival is None:
                continue
            out[sink.id] = {}
            for corner in self.model.corners:
                trunk, slew = timings[corner].sink[sink.id]
                out[sink.id][corner] = (trunk + sink.insertion(corner, slew)
                                        + self.plan.correction(sink.id, corner))
        return out

    def shifted(self, lowest):
        return {s: {c: lowest[s][c] - self.plan.offset(s, c) for c in self.model.corners} for s in lowest}

    def target(self, lowest, coarse=None):
        """Common target and each sink's wanted total; a coarse sink's pad is nothing or at least its step."""
        slow, fast = self.model.slow, self.model.fast
        points = self.shifted(lowest)
        if self.excluded is None:
            self.excluded = self.out_of_reach(points)
        kept = {s: p for s, p in points.items() if s not in self.excluded}
        if not kept:
            kept = points
        order = sorted(kept)
        steps = [(coarse or {}).get(s) for s in order]
        common = self.choose(kept, kept, steps)

        # The previous target is kept while it is as good and not much later, so
        # the plans do not chase small moves of the floor from pass to pass.
        if self.target_value is not None:
            ordered = [kept[s] for s in order]
            previous = self.target_value
            before = float(self.cone.residual(ordered, previous[slow], previous[fast], steps)) - self.allowance
            after = float(self.cone.residual(ordered, common[slow], common[fast], steps)) - self.allowance
            drift = max(previous[c] - common[c] for c in (slow, fast))
            if max(before, 0.0) <= max(after, 0.0) + 0.5 and drift <= DRIFT:
                common = previous
        self.target_value = common
        wanted = {s: {c: common[c] + self.plan.offset(s, c) for c in self.model.corners} for s in kept}
        return common, wanted

    def choose(self, points, floor, steps=None):
        return self.cone.best(list(points[s] for s in sorted(points)), steps=steps, allowance=self.allowance)

    def out_of_reach(self, points):
        """Sinks whose insertion alone puts them past what every other sink can be padded to."""
        slow = self.model.slow
        order = sorted(points, key=lambda s: (-points[s][slow], s))
        excluded = set()
        for sink_id in order:
            others = [points[s][slow] for s in order if s != sink_id and s not in excluded]
            if not others or points[sink_id][slow] - max(others) <= self.reach:
                break
            excluded.add(sink_id)
        return excluded


class LagTargets(Targets):
    """Target of a generated clock, placed so its lag sits mid-window at both corners."""

    def __init__(self, plan, clock, cone, master_plan):
        super().__init__(plan, clock, cone)
        self.master_plan = master_plan
        self.checked = False

    def choose(self, points, floor, steps=None):
        plan, clock, model = self.plan, self.clock, self.model
        generated = clock.generated
        corners = model.corners
        lowest = self.cone.best(list(floor[s] for s in sorted(floor)), steps=steps, allowance=self.allowance)

        # Each corner on its own gives a bound that no common target can beat.
        least = {corner: max(point[corner] for point in floor.values()) for corner in corners}
        pairs = plan.lag_pairs(clock.name)
        if not pairs or generated.lag_window is None:
            return lowest

        wanted, scale, shared, limits = self.ranges(points, lowest, least, pairs,
                                                    aim_low=plan.held_level(clock.name) == "all")
        if not self.checked:
            self.checked = True
            try:
                self.check_limits(limits)
            except InputError as error:
                # Hold inside a channel cannot be repaired at the top, while a
                # short setup crossing only lowers the channel's speed, so
                # where no lag meets both the setup crossings are given up
                # first. Where the hold crossings alone still ask for less lag
                # than the trunk can reach, the lag is aimed as low as it goes.
                crossings = [crossing for pair in pairs for crossing in plan.lag_crossings(pair)]
                if not crossings or clock.name in plan.held:
                    raise
                if any(crossing.check == "setup" for crossing in crossings):
                    plan.held[clock.name] = ("setup", str(error))
                    wanted, scale, shared, limits = self.ranges(points, lowest, least, pairs)
                    try:
                        self.check_limits(limits)
                        error = None
                    except InputError as second:
                        error = second
                if error is not None:
                    plan.held[clock.name] = ("all", plan.held.get(clock.name, ("all", str(error)))[1])
                    wanted, scale, shared, limits = self.ranges(points, lowest, least, pairs, aim_low=True)
                    self.check_limits(limits)
        slow, fast = model.slow, model.fast

        def cost(slow_grid, fast_grid):
            value = LAG_PRICE * (((slow_grid - wanted[slow]) / scale[slow]) ** 2
                                 + ((fast_grid - wanted[fast]) / scale[fast]) ** 2)
            for corner, grid in ((slow, slow_grid), (fast, fast_grid)):
                if corner in shared:
                    bottom, top = shared[corner]
                    value = value + OUTSIDE_PRICE * (np.maximum(grid - top, 0.0) + np.maximum(bottom - grid, 0.0))
            return value

        ordered = list(points[s] for s in sorted(points))
        reach = (max(150.0, wanted[slow] - lowest[slow] + 80.0), max(100.0, wanted[fast] - lowest[fast] + 80.0))
        return self.cone.best(ordered, cost, reach, steps, self.allowance)

    def ranges(self, points, lowest, least, pairs, aim_low=False):
        """Wanted target, its scale, the shared range and each instance's limits, per corner.

        Each instance's lag is its shift plus the common target, so every
        instance's range of lag gives a range of target. The target is aimed
        at the middle of the range that all of them share.
        """
        plan, clock, corners = self.plan, self.clock, self.model.corners
        wanted, scale, shared, limits = {}, {}, {}, {}
        for corner in corners:
            base = plan.generated_root(clock.name, corner)
            bottoms, tops, widths = [], [], []
            for pair in pairs:
                instance, sink_id, master_id = pair
                if sink_id not in points or plan.trouble(master_id) or self.branch_trouble(sink_id):
                    continue
                shift = (base + plan.offset(sink_id, corner) - self.insertion(sink_id, corner)
                         - plan.trunk_arrival(master_id, corner))
                low, high = plan.lag_limits(pair, corner)
                limits[(instance, corner)] = (shift + least[corner], low, high, plan.problem.sinks[sink_id].master)
                bottoms.append(low[0] - shift)
                tops.append(high[0] - shift)
                widths.append(high[0] - low[0])
            if not bottoms:
                wanted[corner] = lowest[corner]
                low, high = plan.problem.lag_range(clock.name, corner)
                scale[corner] = max(1.0, 0.5 * (high - low))
                continue
            bottom, top = max(bottoms), min(tops)
            wanted[corner] = bottom if aim_low else 0.5 * (bottom + top)
            scale[corner] = max(1.0, 0.5 * min(widths))
            shared[corner] = (min(bottom, wanted[corner]), max(top, wanted[corner]))
        return wanted, scale, shared, limits

    def check_limits(self, limits):
        """Stops on lag limits that no trunk can meet, from each instance's smallest reachable lag.

        Every pad of the common target adds to all instances alike, at the slow
        corner between cone.low and cone.high times what it adds at the fast one.
        """
        clock = self.clock
        plan, model, cone = self.plan, self.model, self.cone
        windows = clock.generated.lag_window
        derate = plan.problem.settings["derate"]

        def window(corner):
            return "[" + ", ".join(fmt(bound) for bound in windows[corner]) + "]"

        for (instance, corner), (_, low, high, master) in sorted(limits.items()):
            if low[0] > high[0]:
                raise InputError(f"clock {clock.name} at {instance}: no lag at {corner} meets both the lag "
                                 f"window {window(corner)} and the crossings inside {master}: {high[1]} allows at "
                                 f"most {high[0]:.1f} ps and {low[1]} needs at least {low[0]:.1f} ps of lag "
                                 f"without derate")

        # pad needed and pad allowed per corner, with the instances that set them
        need, room = {}, {}
        for corner in model.corners:
            entries = [(instance, smallest, low, high) for (instance, where), (smallest, low, high, _)
                       in sorted(limits.items()) if where == corner]
            if not entries:
                return
            need[corner] = max(((low[0] - smallest, instance, low) for instance, smallest, low, _ in entries),
                               key=lambda item: item[0])
            room[corner] = min(((high[0] - smallest, instance, high) for instance, smallest, _, high in entries),
                               key=lambda item: item[0])
            if room[corner][0] < 0:
                _, instance, high = room[corner]
                smallest = next(item[1] for item in entries if item[0] == instance)
                if high[1].startswith("the window"):
                    under = f", above {high[0]:.1f} ps under derate {fmt(derate)}" if derate else ""
                else:
                    under = f", above {high[0]:.1f} ps allowed by {high[1]}"
                raise InputError(f"clock {clock.name} lag window {window(corner)} at {corner} cannot be met: "
                                 f"smallest reachable lag {smallest:.1f} ps at {instance}{under}")
            if need[corner][0] > room[corner][0]:
                _, first, low = need[corner]
                _, second, high = room[corner]
                raise InputError(f"clock {clock.name} lag window {window(corner)} at {corner} cannot be met at "
                                 f"every instance: {first} needs at least {low[0]:.1f} ps ({low[1]}) and {second} "
                                 f"allows at most {high[0]:.1f} ps ({high[1]}) of lag without derate, and no "
                                 f"common target gives both")

        # pad at the fast corner that both corners leave
        slow, fast = model.slow, model.fast
        lower = max([(max(0.0, need[fast][0]), fast, need[fast]),
                     (max(0.0, need[slow][0]) / cone.high, slow, need[slow])], key=lambda item: item[0])
        upper = min([(room[fast][0], fast, room[fast]), (room[slow][0] / cone.low, slow, room[slow])],
                    key=lambda item: item[0])
        if lower[0] > upper[0] + 1e-9:
            (_, first_corner, (pad, first, low)), (_, second_corner, (allowed, second, high)) = lower, upper
            ratio = cone.high if first_corner == slow else cone.low
            implied = pad / ratio if first_corner == slow else pad * ratio
            raise InputError(f"clock {clock.name}: no lag meets its limits at both corners: {first} needs at "
                             f"least {low[0]:.1f} ps at {first_corner} ({low[1]}), a pad of {pad:.1f} ps there "
                             f"that adds at least {implied:.1f} ps at {second_corner}, where {second} allows at "
                             f"most {high[0]:.1f} ps ({high[1]}) and so {allowed:.1f} ps of pad")

    def branch_trouble(self, sink_id):
        for edge in self.tree.path_edges(self.leaves[sink_id]) if sink_id in self.leaves else []:
            if edge.no_site or edge.parent.no_site:
                return True
        return False

    def insertion(self, sink_id, corner):
        sink = self.plan.problem.sinks[sink_id]
        trunk, slew = self.timings[corner].sink[sink_id]
        return sink.insertion(corner, slew)


# ------------------------------------------------------------------
# plan
# ------------------------------------------------------------------

class ClockPlan:
    def __init__(self, clock, tree, timings, targets, pair, unrouted, balancer):
        self.clock = clock
        self.tree = tree
        self.timings = timings
        self.targets = targets
        self.pair = pair
        self.unrouted = unrouted
        self.history = balancer.history
        self.passes = balancer.passes
        self.settled = balancer.settled
        self.leaves = {node.sink.id: node for node in tree.sinks()}


class Plan:
    def __init__(self, problem, model, offsets=None, corrections=None):
        self.problem = problem
        self.model = model
        self.offsets = offsets or {}
        self.corrections = corrections or {}
        self.clocks = {}
        self.measured = None
        self.held = {}
        self.sites = SiteMap(problem.rows)
        self.pitch = grid_pitch(problem)
        self.graphs = {}
        low, high = model.corner_ratios()
        # Adding a buffer to a long wire raises slow delay and can lower fast
        # delay, so the high end of the ratio is left well open.
        self.cone = Cone(model.slow, model.fast, low * 1.01, max(high, 3.0))

    def offset(self, sink_id, corner):
        return self.offsets.get(sink_id, {}).get(corner, 0.0)

    def correction(self, sink_id, corner):
        return self.corrections.get(sink_id, {}).get(corner, 0.0)

    def graph(self, pair, avoid_dont_touch=True):
        key = (pair, avoid_dont_touch)
        if key not in self.graphs:
            self.graphs[key] = ChannelGraph(self.problem, pair, self.pitch, avoid_dont_touch)
        return self.graphs[key]

    # ------------------------------------------------------------------
    # arrivals
    # ------------------------------------------------------------------

    def trunk_arrival(self, sink_id, corner):
        """Arrival from the clock's root pin, refinement correction included."""
        sink = self.problem.sinks[sink_id]
        clock_plan = self.clocks.get(sink.clock)
        if clock_plan is None or sink_id not in clock_plan.timings[corner].sink:
            return None
        return clock_plan.timings[corner].sink[sink_id][0] + self.correction(sink_id, corner)

    def sink_slew(self, sink_id, corner):
        sink = self.problem.sinks[sink_id]
        clock_plan = self.clocks.get(sink.clock)
        if clock_plan is None or sink_id not in clock_plan.timings[corner].sink:
            return None
        return clock_plan.timings[corner].sink[sink_id][1]

    def generated_root(self, clock_name, corner, mode=None, analysis="late"):
        """Root arrival of a generated clock relative to its master's root (or absolute in a mode)."""
        generated = self.problem.clocks[clock_name].generated
        through = generated.through
        trunk = self.trunk_arrival(through, corner)
        slew = self.sink_slew(through, corner)
        if trunk is None:
            return 0.0
        value = trunk + generated.delay[corner](slew)
        if mode is not None:
            value = (self.problem.factor(analysis) * value
                     + (self.root_arrival(generated.master, mode, corner, analysis) or 0.0))
        return value

    def root_arrival(self, clock_name, mode, corner, analysis="late"):
        clock = self.problem.clocks[clock_name]
        if clock.generated and self.clocks.get(clock.generated.master) is not None:
            return self.generated_root(clock_name, corner, mode, analysis)
        return clock.root.at(mode, corner, analysis)

    def arrival(self, sink_id, mode, corner, analysis="late"):
        """Arrival at a sink, with the trunk's delay derated for the analysis."""
        sink = self.problem.sinks[sink_id]
        trunk = self.trunk_arrival(sink_id, corner)
        root = self.root_arrival(sink.clock, mode, corner, analysis)
        if trunk is None or root is None:
            return None
        return root + self.problem.factor(analysis) * trunk

    def clock_path(self, sink_id, corner):
        """Source clock and the branch points from its root to a sink, each with its trunk arrival."""
        sink = self.problem.sinks[sink_id]
        clock_plan = self.clocks.get(sink.clock)
        node = clock_plan.leaves.get(sink_id) if clock_plan else None
        if node is None:
            return None
        generated = clock_plan.clock.generated
        if generated and generated.master in self.clocks:
            head = self.clock_path(generated.through, corner)
            if head is None:
                return None
            source, points = head
            base = self.generated_root(sink.clock, corner)
        else:
            source, points, base = sink.clock, [], 0.0
        timing = clock_plan.timings[corner]
        branches = [edge.parent for edge in reversed(clock_plan.tree.path_edges(node))]
        return source, points + [(id(branch), base + timing.tap_out[id(branch)]) for branch in branches]

    def pessimism(self, first, second, mode, corner):
        """Late minus early arrival at the last pin that two sinks' clock paths share."""
        paths = [self.clock_path(sink_id, corner) for sink_id in (first, second)]
        if None in paths or paths[0][0] != paths[1][0]:
            return 0.0
        common = None
        for (key, arrival), (other, _) in zip(paths[0][1], paths[1][1]):
            if key != other:
                break
            common = arrival
        late = self.root_arrival(paths[0][0], mode, corner, "late")
        early = self.root_arrival(paths[0][0], mode, corner, "early")
        if common is None or late is None or early is None:
            return 0.0
        return late - early + (self.problem.factor("late") - self.problem.factor("early")) * common

    def clock_terms(self, path):
        """Clock terms added to a path's setup slack at the slow corner and hold slack at the fast one.

        Setup takes the capture's early and the launch's late arrival, hold the
        other way round, each with the insertion that the ideal-clock timing of
        the paths left out, and the pessimism of their common clock path is
        given back.
        """
        slow, fast = self.problem.slow, self.problem.fast
        launch, capture, mode = path.launch, path.capture, path.mode
        sides = ((capture, slow, "early"), (launch, slow, "late"), (launch, fast, "early"), (capture, fast, "late"))
        ends = [self.end_term(sink_id, mode, corner, analysis) for sink_id, corner, analysis in sides]
        if None in ends:
            return None
        return (ends[0] - ends[1] + self.pessimism(launch, capture, mode, slow),
                ends[2] - ends[3] + self.pessimism(launch, capture, mode, fast))

    def port_terms(self, path):
        """Clock terms of a path from or to a chip port, whose port side is None."""
        slow, fast, mode = self.problem.slow, self.problem.fast, path.mode
        if path.launch is None:
            setup = self.end_term(path.capture, mode, slow, "early")
            hold = self.end_term(path.capture, mode, fast, "late")
            return None if setup is None or hold is None else (setup, -hold)
        setup = self.end_term(path.launch, mode, slow, "late")
        hold = self.end_term(path.launch, mode, fast, "early")
        return None if setup is None or hold is None else (-setup, hold)

    def slow_hold_term(self, path):
        """Clock term of a path's hold slack at the slow corner, a port side being None."""
        slow, mode = self.problem.slow, path.mode
        launch = 0.0 if path.launch is None else self.end_term(path.launch, mode, slow, "early")
        capture = 0.0 if path.capture is None else self.end_term(path.capture, mode, slow, "late")
        if launch is None or capture is None:
            return None
        common = 0.0
        if path.launch is not None and path.capture is not None:
            common = self.pessimism(path.launch, path.capture, mode, slow)
        return launch - capture + common

    def end_term(self, sink_id, mode, corner, analysis):
        """Arrival at a sink with its insertion at the reference slew and the change to its planned slew."""
        arrival = self.arrival(sink_id, mode, corner, analysis)
        if arrival is None:
            return None
        side = (sink_id, corner, analysis)
        return arrival + self.reference_insertion(*side) + self.slew_change(*side)

    def reference_insertion(self, sink_id, corner, analysis):
        """A sink's insertion at the paths' reference slew, which the path slacks lack.

        With ideal clocks OpenSTA takes a model's clock tree path delay off
        both its clock-to-output and its check arcs, without derate, so a path
        between two masters reads their insertion difference too well or too
        badly.
        """
        reference = self.problem.settings["path_slew"]
        sink = self.problem.sinks[sink_id]
        if reference is None:
            reference = self.sink_slew(sink_id, corner)
            if reference is None:
                return 0.0
        return sink.insertion(corner, reference, analysis)

    def slew_change(self, sink_id, corner, analysis):
        """Derated change of a sink's insertion from the paths' reference slew to its planned slew."""
        reference = self.problem.settings["path_slew"]
        slew = self.sink_slew(sink_id, corner)
        if reference is None or slew is None:
            return 0.0
        sink = self.problem.sinks[sink_id]
        return self.problem.factor(analysis) * (sink.insertion(corner, slew, analysis)
                                                - sink.insertion(corner, reference, analysis))

    def trouble(self, sink_id):
        """BLOCKED_CHANNEL, DONT_TOUCH or NO_SITE when a sink's branch could not be built, else None."""
        sink = self.problem.sinks[sink_id]
        clock_plan = self.clocks.get(sink.clock)
        if clock_plan is None:
            return None
        if sink_id in clock_plan.unrouted:
            return clock_plan.unrouted[sink_id]
        node = clock_plan.leaves.get(sink_id)
        if node is not None:
            for edge in clock_plan.tree.path_edges(node):
                if edge.no_site or edge.parent.no_site:
                    return "NO_SITE"
        return None

    def lag_pairs(self, clock_name):
        """(instance, generated sink, master sink) for each instance with both clocks."""
        clock = self.problem.clocks[clock_name]
        master = clock.generated.master
        pairs = []
        for sink in clock.sinks:
            partner = next((s for s in self.problem.clocks[master].sinks if s.instance == sink.instance), None)
            if partner is not None:
                pairs.append((sink.instance, sink.id, partner.id))
        return pairs

    # ------------------------------------------------------------------
    # crossings inside a partition
    # ------------------------------------------------------------------

    def lag_crossings(self, pair, corner=None):
        """Crossings between the two clocks of a lag pair: hold at the fast corner, setup at the slow one."""
        problem = self.problem
        _, sink_id, master_id = pair
        pins = {sink_id.rsplit("/", 1)[-1], master_id.rsplit("/", 1)[-1]}
        master = problem.sinks[sink_id].master
        out = []
        for crossing in problem.crossings:
            kept = problem.fast if crossing.check == "hold" else problem.slow
            if (crossing.master == master and {crossing.launch, crossing.capture} == pins
                    and crossing.corner == kept and corner in (None, kept)):
                out.append(crossing)
        return out

    def crossing_cases(self):
        """(clock, lag pair, crossing, mode) for every crossing inside a partition that is planned."""
        for name in self.problem.order:
            clock = self.problem.clocks[name]
            if clock.generated is None or not clock.sinks:
                continue
            for pair in self.lag_pairs(name):
                for crossing in self.lag_crossings(pair):
                    for mode in self.crossing_modes(pair):
                        yield name, pair, crossing, mode

    def crossing_modes(self, pair):
        problem = self.problem
        clocks = [problem.sinks[sink_id].clock for sink_id in pair[1:]]
        return [mode for mode in problem.modes if all(problem.period(mode, clock) for clock in clocks)]

    def generated_late(self, crossing, pair):
        """True when the generated clock takes the late side of the check: capture for hold, launch for setup."""
        generated_pin = pair[1].rsplit("/", 1)[-1]
        return (crossing.capture == generated_pin) == (crossing.check == "hold")

    def crossing_required(self, crossing):
        return self.problem.settings["crossing_margin"] if crossing.check == "hold" else 0.0

    def crossing_uncertainty(self, crossing, pair, mode):
        capture = f"{pair[0]}/{crossing.capture}"
        return self.problem.uncertainty(mode, self.problem.sinks[capture].clock, crossing.check)

    def crossing_name(self, crossing, pair, mode):
        clock = {pin_id.rsplit("/", 1)[-1]: self.problem.sinks[pin_id].clock for pin_id in pair[1:]}
        return f"{crossing.check} of {clock[crossing.launch]} to {clock[crossing.capture]} in mode {mode}"

    def held_level(self, clock_name):
        """Which crossings of a generated clock were given up: "", "setup" or "all"."""
        return self.held.get(clock_name, ("", ""))[0]

    def crossing_credit(self, pair, mode, corner):
        """Pessimism of the path that the master clock shares with the generated clock's source.

        Both clocks of a crossing come through the master's trunk up to the
        point where the branch to the instance leaves the branch to the
        generating pin, and the timer gives that part's derate back.
        """
        _, sink_id, master_id = pair
        generated = self.problem.clocks[self.problem.sinks[sink_id].clock].generated
        if generated is None:
            return 0.0
        return self.pessimism(master_id, generated.through, mode, corner)

    def crossing_slack(self, crossing, pair, mode, arrival):
        """Slack at the top from arrival(sink, analysis), late side against early side."""
        _, sink_id, master_id = pair
        if self.generated_late(crossing, pair):
            early, late, lag = arrival(master_id, "early"), arrival(sink_id, "late"), crossing.lag
        else:
            early, late, lag = arrival(sink_id, "early"), arrival(master_id, "late"), -crossing.lag
        if early is None or late is None:
            return None
        return (crossing.slack + lag + early - late - self.crossing_uncertainty(crossing, pair, mode)
                + self.crossing_credit(pair, mode, crossing.corner))

    def lag_limits(self, pair, corner):
        """Lowest and highest lag without derate at one instance, each with what sets it.

        The master clock's late and early arrival at the instance are fixed once
        it is planned, so each crossing bounds the lag on one side.
        """
        problem = self.problem
        _, sink_id, master_id = pair
        derate = problem.settings["derate"]
        low, high = problem.lag_range(problem.sinks[sink_id].clock, corner)
        window = f"the window under derate {fmt(derate)}" if derate else "the window"
        low, high = (low, window), (high, window)
        held = self.held_level(problem.sinks[sink_id].clock)
        for crossing in self.lag_crossings(pair, corner):
            if held == "all" or (held == "setup" and crossing.check == "setup"):
                continue
            for mode in self.crossing_modes(pair):
                late = self.arrival(master_id, mode, corner, "late")
                early = self.arrival(master_id, mode, corner, "early")
                if late is None or early is None:
                    continue
                credit = self.crossing_credit(pair, mode, corner)
                room = (crossing.slack - self.crossing_uncertainty(crossing, pair, mode)
                        - (late - early - credit) - self.crossing_required(crossing))
                name = self.crossing_name(crossing, pair, mode)
                if self.generated_late(crossing, pair):
                    bound = (room + crossing.lag) / problem.factor("late")
                    if bound < high[0]:
                        high = (bound, name)
                else:
                    bound = (crossing.lag - room) / problem.factor("early")
                    if bound > low[0]:
                        low = (bound, name)
        return low, high

    # ------------------------------------------------------------------
    # planning
    # ------------------------------------------------------------------

    def run(self):
        for name in self.problem.order:
            clock = self.problem.clocks[name]
            if clock.sinks:
                self.clocks[name] = self.plan_clock(clock)
        return self

    def choose_pair(self, clock):
        """First layer pair on which every sink reaches the root, else the one reaching most."""
        best = None
        root = clock.root
        for pair in self.problem.pairs:
            graph = self.graph(pair)
            hit = graph.nearest(root.x, root.y)
            reached = set()
            if hit is not None:
                dist = graph.dijkstra({hit[0]: 0.0})
                for sink in clock.sinks:
                    sink_hit = graph.nearest(sink.x, sink.y)
                    if sink_hit is not None and sink_hit[0] in dist:
                        reached.add(sink.id)
            if best is None or len(reached) > len(best[1]):
                best = (pair, reached)
            if len(reached) == len(clock.sinks):
                break
        pair, reached = best
        unrouted = {}
        open_graph = self.graph(pair, avoid_dont_touch=False)
        hit = open_graph.nearest(root.x, root.y)
        dist = open_graph.dijkstra({hit[0]: 0.0}) if hit else {}
        for sink in clock.sinks:
            if sink.id in reached:
                continue
            sink_hit = open_graph.nearest(sink.x, sink.y)
            blocked_by_net = self.problem.dont_touch and sink_hit is not None and sink_hit[0] in dist
            unrouted[sink.id] = "DONT_TOUCH" if blocked_by_net else "BLOCKED_CHANNEL"
        return pair, unrouted

    def plan_clock(self, clock):
        model = self.model
        pair, unrouted = self.choose_pair(clock)
        model.use_wire(pair)
        graph = self.graph(pair)
        nominal = 0.7 * model.limit
        downstream = {}
        for sink in clock.sinks:
            downstream[sink.id] = (sink.insertion(model.slow, nominal) - self.offset(sink.id, model.slow)
                                   + self.correction(sink.id, model.slow))
        routed = [s for s in clock.sinks if s.id not in unrouted]
        tree = dme.build(model, graph, self.sites, clock.name, (clock.root.x, clock.root.y),
                         routed, downstream, clock.name)
        unrouted.update(tree.unrouted)
        if clock.generated and clock.generated.master in self.clocks:
            targets = LagTargets(self, clock, self.cone, self.clocks[clock.generated.master])
        else:
            targets = Targets(self, clock, self.cone)
        balancer = Balancer(model, graph, self.sites, tree, self.cone)
        targets.tree = tree
        targets.leaves = {node.sink.id: node for node in tree.sinks()}
        timings = balancer.run(targets)
        return ClockPlan(clock, tree, timings, targets, pair, unrouted, balancer)


def plan(problem, model, offsets=None, corrections=None):
    return Plan(problem, model, offsets, corrections).run()
