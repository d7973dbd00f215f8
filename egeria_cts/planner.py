# ------------------------------------------------------------------
# planner.py: per-clock planning from topology to balance
# ------------------------------------------------------------------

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
        wanted, scale, smallest = {}, {}, {}
        for corner in corners:
            low, high = plan.problem.lag_range(clock.name, corner)
            middle = 0.5 * (low + high)
            scale[corner] = max(1.0, 0.5 * (high - low))
            base = plan.generated_root(clock.name, corner)
            estimates = []
            smallest[corner] = []
            for instance, sink_id, master_id in pairs:
                if sink_id not in points or plan.trouble(master_id) or self.branch_trouble(sink_id):
                    continue
                trunk_master = plan.trunk_arrival(master_id, corner)
                insertion = self.insertion(sink_id, corner)
                offset = plan.offset(sink_id, corner)
                estimates.append(middle - base + trunk_master + insertion - offset)
                lag = base + least[corner] + offset - insertion - trunk_master
                smallest[corner].append((lag, instance))
            wanted[corner] = sum(estimates) / len(estimates) if estimates else lowest[corner]
        if not self.checked:
            self.checked = True
            derate = plan.problem.settings["derate"]
            for corner in corners:
                low, high = generated.lag_window[corner]
                upper = plan.problem.lag_range(clock.name, corner)[1]
                if smallest[corner]:
                    lag, instance = max(smallest[corner], key=lambda item: (item[0], item[1]))
                    if lag > upper:
                        under = f", above {upper:.1f} ps under derate {fmt(derate)}" if derate else ""
                        raise InputError(f"clock {clock.name} lag window [{fmt(low)}, {fmt(high)}] at "
                                         f"{corner} cannot be met: smallest reachable lag {lag:.1f} ps "
                                         f"at {instance}{under}")
        slow, fast = model.slow, model.fast

        def cost(slow_grid, fast_grid):
            return LAG_PRICE * (((slow_grid - wanted[slow]) / scale[slow]) ** 2
                                + ((fast_grid - wanted[fast]) / scale[fast]) ** 2)

        ordered = list(points[s] for s in sorted(points))
        reach = (max(150.0, wanted[slow] - lowest[slow] + 80.0), max(100.0, wanted[fast] - lowest[fast] + 80.0))
        return self.cone.best(ordered, cost, reach, steps, self.allowance)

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
    def __init__(self, clock, tree, timings, targets, pair, unrouted, history):
        self.clock = clock
        self.tree = tree
        self.timings = timings
        self.targets = targets
        self.pair = pair
        self.unrouted = unrouted
        self.history = history
        self.leaves = {node.sink.id: node for node in tree.sinks()}


class Plan:
    def __init__(self, problem, model, offsets=None, corrections=None):
        self.problem = problem
        self.model = model
        self.offsets = offsets or {}
        self.corrections = corrections or {}
        self.clocks = {}
        self.measured = None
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
        other way round, and the pessimism of their common clock path is given back.
        """
        slow, fast = self.problem.slow, self.problem.fast
        launch, capture, mode = path.launch, path.capture, path.mode
        ends = (self.arrival(capture, mode, slow, "early"), self.arrival(launch, mode, slow, "late"),
                self.arrival(launch, mode, fast, "early"), self.arrival(capture, mode, fast, "late"))
        if None in ends:
            return None
        return (ends[0] - ends[1] + self.pessimism(launch, capture, mode, slow),
                ends[2] - ends[3] + self.pessimism(launch, capture, mode, fast))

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
        return ClockPlan(clock, tree, timings, targets, pair, unrouted, getattr(balancer, "history", []))


def plan(problem, model, offsets=None, corrections=None):
    return Plan(problem, model, offsets, corrections).run()
