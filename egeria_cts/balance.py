# ------------------------------------------------------------------
# balance.py: two-corner balance of a clock's branches
# ------------------------------------------------------------------

import numpy as np

from egeria_cts import buffering
from egeria_cts.tree import evaluate

# Error in ps that one ps of raised common target is worth giving up
RAISE_PRICE = 0.02

# Passes without a new best state before the loop hands over to the polish
STALL = 5


# ------------------------------------------------------------------
# corner cone
# ------------------------------------------------------------------

class Cone:
    """Delay pairs (slow, fast) whose ratio lies between what wire and buffers give."""

    def __init__(self, slow, fast, low, high):
        self.slow, self.fast = slow, fast
        self.low, self.high = low, high

    def residual(self, points, slow_grid, fast_grid, steps=None):
        """Worst error over points that pads inside the cone leave, on a grid of targets.

        A point with a step can only be padded by whole buffer stages, so a pad
        short of one stage leaves the smaller of the pad and what the stage overshoots.
        """
        worst = np.zeros(np.broadcast(slow_grid, fast_grid).shape)
        for index, point in enumerate(points):
            u = slow_grid - point[self.slow]
            w = fast_grid - point[self.fast]
            late = np.maximum(-u, 0.0) + np.maximum(-w, 0.0)
            u, w = np.maximum(u, 0.0), np.maximum(w, 0.0)
            over = np.maximum(u - self.high * w, 0.0) / (1.0 + self.high)
            under = np.maximum(self.low * w - u, 0.0) / (1.0 + self.low)
            error = late + over + under
            step = steps[index] if steps else None
            if step is not None:
                for need, size in ((u, step[self.slow]), (w, step[self.fast])):
                    error = error + np.where(need < size, np.minimum(need, size - need), 0.0)
            worst = np.maximum(worst, error)
        return worst

    def best(self, points, cost=None, reach=(150.0, 100.0), steps=None, allowance=0.0):
        """Common target with the least residual past the allowance, plus a small price on every ps of raise."""
        slow0 = max(point[self.slow] for point in points)
        fast0 = max(point[self.fast] for point in points)
        centre = None
        for step, span in ((1.0, None), (0.1, 2.0)):
            if span is None:
                slow_axis = np.arange(slow0 - 5.0, slow0 + reach[0], step)
                fast_axis = np.arange(fast0 - 5.0, fast0 + reach[1], step)
            else:
                slow_axis = np.arange(centre[0] - span, centre[0] + span + 1e-9, step)
                fast_axis = np.arange(centre[1] - span, centre[1] + span + 1e-9, step)
            slow_grid, fast_grid = np.meshgrid(slow_axis, fast_axis, indexing="ij")
            value = np.maximum(self.residual(points, slow_grid, fast_grid, steps) - allowance, 0.0)
            value = value + RAISE_PRICE * (np.maximum(slow_grid - slow0, 0.0) + np.maximum(fast_grid - fast0, 0.0))
            if cost is not None:
                value = value + cost(slow_grid, fast_grid)
            index = np.unravel_index(int(np.argmin(value)), value.shape)
            centre = (float(slow_grid[index]), float(fast_grid[index]))
        return {self.slow: centre[0], self.fast: centre[1]}

    def shared(self, vectors):
        """Largest delay pair in the cone that leaves each vector's remainder in the cone."""
        zero = {self.slow: 0.0, self.fast: 0.0}
        top = min(v[self.fast] for v in vectors)
        if top <= 0:
            return zero
        best = (0.0, zero)
        steps = 60
        for count in range(steps + 1):
            fast_value = top * count / steps
            low = self.low * fast_value
            high = self.high * fast_value
            for v in vectors:
                room = v[self.fast] - fast_value
                low = max(low, v[self.slow] - self.high * room)
                high = min(high, v[self.slow] - self.low * room, v[self.slow])
            if low <= high + 1e-9:
                value = high + fast_value
                if value > best[0]:
                    best = (value, {self.slow: high, self.fast: fast_value})
        return best[1]


# ------------------------------------------------------------------
# balance loop
# ------------------------------------------------------------------

class Balancer:
    def __init__(self, model, graph, sites, tree, cone):
        self.model = model
        self.graph = graph
        self.sites = sites
        self.tree = tree
        self.cone = cone
        self.fastest = {}
        self.history = []
        self.passes = 0
        self.settled = False
        self.first_limit()
        main = model.main
        typical = {model.slow: 0.6 * model.limit, model.fast: 0.35 * model.limit}
        self.min_pad = {c: model.cell(main, c).drive(typical[c], model.cell(main, c).cap + model.wire.c_mean * 5.0)[0]
                        for c in model.corners}

    def first_limit(self):
        """Longest first wire of each edge that its parent can drive inside the slew limit."""
        model = self.model
        slow = model.slow
        for edge in self.tree.edges:
            parent = edge.parent
            fanout = max(1, len(parent.children))
            if parent.kind == "root":
                cell = model.root_cell(self.tree.clock, slow)
                slew_in = model.root_slew(self.tree.clock, slow)
                edge.first_limit = model.reach(cell, fanout, slew_in)
            else:
                edge.first_limit = model.reach(model.cell(parent.master, slow), fanout)
            edge.first_limit = max(edge.first_limit, 2.0)

    def context(self, edge, timings):
        model = self.model
        parent, slew, other, moments = {}, {}, {}, {}
        for corner in model.corners:
            timing = timings[corner]
            if edge.parent.kind == "root":
                parent[corner] = model.root_cell(self.tree.clock, corner)
                default_slew = model.root_slew(self.tree.clock, corner)
            else:
                parent[corner] = model.cell(edge.parent.master, corner)
                default_slew = 0.6 * model.limit
            slew[corner] = timing.parent_in.get(edge.index, (0.0, default_slew))[1]
            guess = (len(edge.parent.children) - 1) * (model.cell(model.main, corner).cap + 10.0)
            other[corner] = timing.other_load.get(edge.index, guess)
            moments[corner] = timing.other_moments.get(edge.index, (other[corner], 0.0, 0.0))
        return buffering.EdgeContext(model, edge, parent, slew, other, edge.first_limit, moments)

    def start(self):
        """Fastest legal chain on every edge."""
        corners = self.model.corners
        timings = {corner: _Guess() for corner in corners}
        for edge in self.tree.edges:
            context = self.context(edge, timings)
            plan = self.quickest(edge, context)
            buffering.realize(edge, buffering.Plan(plan.masters, plan.length, plan.delay),
                              self.graph, self.sites, self.model)

    def quickest(self, edge, context):
        """Fastest legal chain for an edge at its own length as its input slew now stands.

        A stage forced by a slew repair belongs to the longer plan that needed it,
        so it is left out here and the floor stays that of the plain route.
        """
        key = (edge.index,) + tuple(
            (round(context.parent_slew[c] / 2.0), round(context.other_load[c] / 2.0)) for c in self.model.corners)
        if key not in self.fastest:
            self.fastest[key] = buffering.choose(context, {corner: 0.0 for corner in self.model.corners}, force=0)
        return self.fastest[key]

    def smallest_pad(self, context, least):
        """Least delay pair that one buffer adds to a bare edge at its own length."""
        slow = self.model.slow
        best = None
        for master in self.model.masters:
            if buffering.longest(context, (master,)) is None:
                continue
            step = {c: context.run((master,), context.base, c)[0] - least[c] for c in self.model.corners}
            if best is None or step[slow] < best[slow]:
                best = step
        return best or self.min_pad

    def run(self, wanted_total, iterations=24, tolerance=0.3):
        """Iterate plans until every sink meets its wanted total at both corners."""
        model = self.model
        corners = model.corners
        tree = self.tree
        self.start()
        history = []
        best = None
        self.settled = False
        for iteration in range(iterations + 1):
            timings = {corner: evaluate(tree, model, corner) for corner in corners}
            self.repair_slew(timings)
            totals = wanted_total.totals(timings)
            contexts = {edge.index: self.context(edge, timings) for edge in tree.edges}
            excess = {}
            least = {}
            bare = {}
            for edge in tree.edges:
                context = contexts[edge.index]
                quick = self.quickest(edge, context)
                shape = edge.plan.shape if quick.masters == edge.plan.masters else None
                least[edge.index] = {c: context.run(quick.masters, context.base, c, shape)[0] for c in corners}
                if not quick.masters:
                    bare[edge.index] = self.smallest_pad(context, least[edge.index])
                for corner in corners:
                    planned = context.run(edge.plan.masters, edge.plan.length, corner, edge.plan.shape)[0]
                    excess[(edge.index, corner)] = planned - least[edge.index][corner]
            lowest = {}
            coarse = {}
            for sink in tree.sinks():
                sink_id = sink.sink.id
                if sink_id not in totals:
                    continue
                path = tree.path_edges(sink)
                lowest[sink_id] = {corner: totals[sink_id][corner]
                                   - sum(excess[(edge.index, corner)] for edge in path) for corner in corners}
                if sink.parent_edge.index in bare:
                    coarse[sink_id] = bare[sink.parent_edge.index]
            if not lowest:
                self.settled = True
                return timings
            target, wanted = wanted_total.target(lowest, coarse)
            error = max(abs(totals[s][c] - wanted[s][c]) for s in wanted for c in corners)
            history.append(error)
            if best is None or error < best[0] - 1e-9:
                best = (error, self.snapshot())
            if error < tolerance:
                self.settled = True
                break
            if iteration == iterations:
                break

            # Stop once the best state has not improved for several passes, because
            # the plans then cycle and the polish below does the rest.
            if len(history) - 1 - history.index(best[0]) >= STALL:
                break
            needs = {s: {c: max(0.0, wanted[s][c] - lowest[s][c]) for c in corners} for s in wanted}
            shares = self.distribute(needs)

            # Siblings share their parent's load, so only the child that is furthest off
            # its aim is changed under each parent in one pass.
            chosen = {}
            for edge in tree.edges:
                share = shares.get(edge.index) or {c: 0.0 for c in corners}
                context = contexts[edge.index]
                aim = {c: least[edge.index][c] + max(0.0, share[c]) for c in corners}
                planned = {c: context.run(edge.plan.masters, edge.plan.length, c, edge.plan.shape)[0]
                           for c in corners}
                gap = max(abs(aim[c] - planned[c]) for c in corners)
                forced = edge.force_stages > len(edge.plan.masters)
                if gap < 0.3 and not forced:
                    continue
                key = id(edge.parent)
                rank = (1 if forced else 0, gap)
                if key not in chosen or rank > chosen[key][0]:
                    chosen[key] = (rank, edge, aim)
            changed = 0
            for _, edge, aim in sorted(chosen.values(), key=lambda item: item[1].index):
                plan = buffering.choose(contexts[edge.index], aim, edge.plan)
                if plan is None or (plan.same(edge.plan) and not edge.force_stages > len(edge.plan.masters)):
                    continue
                buffering.realize(edge, plan, self.graph, self.sites, model)
                changed += 1
            if changed == 0:
                self.settled = True
                break
        self.history = history
        self.passes = len(history)
        if best is not None and best[0] < history[-1] - 1e-9:
            self.restore(best[1])
        if wanted_total.target_value is not None:
            self.polish(wanted_total)
        timings = {corner: evaluate(tree, model, corner) for corner in corners}
        wanted_total.totals(timings)
        return timings

    def polish(self, wanted_total, steps=80):
        """Retune the last edge above the outermost sinks one at a time, keeping only what narrows the spread."""
        model, tree = self.model, self.tree
        corners = model.corners
        common = wanted_total.target_value
        excluded = wanted_total.excluded or set()

        def measure():
            timings = {corner: evaluate(tree, model, corner) for corner in corners}
            totals = wanted_total.totals(timings)
            errors = {s: {c: totals[s][c] - common[c] - wanted_total.plan.offset(s, c) for c in corners}
                      for s in totals if s not in excluded}
            if not errors:
                return timings, errors, 0.0, {c: 0.0 for c in corners}
            middle, spread, square = {}, 0.0, 0.0
            for c in corners:
                values = [e[c] for e in errors.values()]
                middle[c] = 0.5 * (max(values) + min(values))
                spread = max(spread, max(values) - min(values))
                mean = sum(values) / len(values)
                square += sum((v - mean) ** 2 for v in values) / len(values)
            return timings, errors, spread + 0.2 * square ** 0.5, middle

        timings, errors, spread, middle = measure()
        leaves = {node.sink.id: node.parent_edge for node in tree.sinks()}
        tried = set()
        for _ in range(steps):
            improved = False
            order = sorted(errors, key=lambda s: (-max(abs(errors[s][c] - middle[c]) for c in corners), s))
            for sink_id in order[:6]:
                edge = leaves[sink_id]
                context = self.context(edge, timings)
                planned = {c: context.run(edge.plan.masters, edge.plan.length, c, edge.plan.shape)[0]
                           for c in corners}
                aim = {c: planned[c] - (errors[sink_id][c] - middle[c]) for c in corners}
                key = (edge.index, round(aim[corners[0]], 1), round(aim[corners[1]], 1))
                if key in tried:
                    continue
                tried.add(key)
                plan = buffering.choose(context, aim, edge.plan)
                if plan is None or plan.same(edge.plan):
                    continue
                saved = self.snapshot_edge(edge)
                buffering.realize(edge, plan, self.graph, self.sites, model)
                trial = measure()
                if trial[2] < spread - 0.05:
                    timings, errors, spread, middle = trial
                    improved = True
                    break
                self.restore([saved])
            if not improved or spread < 0.5:
                break
        self.history.append(spread)

    def snapshot_edge(self, edge):
        return (edge, edge.plan, list(edge.buffers), list(edge.wires), edge.no_site)

    def snapshot(self):
        return [(edge, edge.plan, list(edge.buffers), list(edge.wires), edge.no_site) for edge in self.tree.edges]

    def restore(self, saved):
        for edge, _, _, _, _ in saved:
            self.sites.release(edge.owner)
        for edge, plan, buffers, wires, no_site in saved:
            edge.plan, edge.buffers, edge.wires, edge.no_site = plan, buffers, wires, no_site
            for placed in buffers:
                self.sites.claim(placed)

    def distribute(self, needs):
        """Excess over the fastest chain for every edge, shared as high in the tree as it stays buildable.

        A share is either zero or at least one buffer stage at both corners, because an edge
        cannot add less than that without a buffer to anchor its extra wire.
        """
        corners = self.model.corners
        least = self.min_pad
        shares = {}

        def visit(node):
            if node.kind == "sink":
                return needs.get(node.sink.id)
            below = [(edge, visit(edge.child)) for edge in node.children]
            vectors = [vector for _, vector in below if vector is not None]
            if not vectors:
                return None
            room = [{c: max(0.0, v[c] - least[c]) for c in corners} for v in vectors]
            common = self.cone.shared(room)
            if any(common[c] < least[c] for c in corners):
                common = {c: 0.0 for c in corners}
            for edge, vector in below:
                if vector is not None:
                    shares[edge.index] = {c: vector[c] - common[c] for c in corners}
            return common

        for edge in self.tree.root.children:
            top = visit(edge.child)
            if top is not None:
                shares[edge.index] = top
        return shares

    def repair_slew(self, timings):
        """Add a stage to any edge whose real slew passed the limit."""
        slow = timings[self.model.slow]
        limit = self.model.max_slew
        for edge in self.tree.edges:
            worst = 0.0
            for position in range(len(edge.buffers)):
                worst = max(worst, slow.net_slew.get(("edge", edge.index, position), 0.0))
            arrival = slow.edge_in.get(edge.index)
            if arrival is not None:
                worst = max(worst, arrival[1])
            if worst > limit:
                edge.force_stages = len(edge.plan.masters) + 1


class _Guess:
    def __init__(self):
        self.parent_in = {}
        self.other_load = {}
        self.other_moments = {}
