# ------------------------------------------------------------------
# dme.py: deferred-merge embedding on the channel graph
# ------------------------------------------------------------------
#
# The method is deferred-merge embedding (Chao, Hsu, Ho, Boese, Kahng,
# 1992) with the Elmore delay and a fixed source. On the grid graph a
# merging segment becomes the set of nodes that lie on a shortest path
# between the two child regions and balance their delays.

import math

from egeria_cts.buffering import place_buffer
from egeria_cts.delay import elmore_uniform
from egeria_cts.graph import manhattan_link, simplify
from egeria_cts.tree import Edge, Node, Tree


class Subtree:
    def __init__(self, number, sources, delay, cap, node, children=()):
        self.number = number
        self.sources = sources
        self.delay = delay
        self.cap = cap
        self.node = node
        self.children = children
        self.dist = None
        self.place = None


class Embedding:
    """Bottom-up merge and top-down embedding of one clock on one graph."""

    def __init__(self, model, graph, clock, root, leaves):
        self.model = model
        self.graph = graph
        self.clock = clock
        self.root = root
        self.leaves = leaves
        self.span = model.segment()
        self.rate = model.stage_rate()
        self.main_cap = model.cell(model.main, model.slow).cap

    def wire_delay(self, length, cap):
        """Slow-corner delay of a branch: Elmore up to one stage, then the repeated rate."""
        if length <= self.span:
            return elmore_uniform(self.model.wire, length, cap)
        return elmore_uniform(self.model.wire, self.span, self.main_cap) + (length - self.span) * self.rate

    def far_cap(self, length, cap):
        return cap if length <= self.span else self.main_cap

    def distances(self, subtree):
        if subtree.dist is None:
            subtree.dist = self.graph.dijkstra(subtree.sources)
        return subtree.dist

    def gap(self, a, b):
        dist = self.distances(a)
        values = [dist[node] + offset for node, offset in b.sources.items() if node in dist]
        return min(values) if values else math.inf

    def merge(self, a, b, number):
        dist_a, dist_b = self.distances(a), self.distances(b)
        common = [node for node in dist_a if node in dist_b]
        total = min(dist_a[n] + dist_b[n] for n in common)
        on_path = [n for n in common if dist_a[n] + dist_b[n] <= total + 1e-6]
        scored = []
        for node in on_path:
            delay_a = a.delay + self.wire_delay(dist_a[node], a.cap)
            delay_b = b.delay + self.wire_delay(dist_b[node], b.cap)
            scored.append((abs(delay_a - delay_b), node, delay_a, delay_b))
        best = min(item[0] for item in scored)
        step = self.rate * self.graph.pitch
        region = sorted(item for item in scored if item[0] <= best + max(0.5, 0.5 * step))
        nodes = sorted(item[1] for item in region)
        later = max(max(item[2], item[3]) for item in region)
        node = nodes[0]
        load = (self.model.wire.c_mean * (min(dist_a[node], self.span) + min(dist_b[node], self.span))
                + self.far_cap(dist_a[node], a.cap) + self.far_cap(dist_b[node], b.cap))
        tap_delay, _ = self.model.cell(self.model.main, self.model.slow).drive(0.7 * self.model.limit, load)
        tap = Node("tap", *self.graph.xy(node), graph_node=node)
        tap.master = self.model.main
        merged = Subtree(number, {n: 0.0 for n in nodes}, tap_delay + later, self.main_cap, tap, (a, b))
        return merged

    def run(self):
        """Greedy pairing of the nearest regions, then the embedding from the root."""
        active = list(self.leaves)
        number = len(active)
        while len(active) > 1:
            best = None
            for i, a in enumerate(active):
                for b in active[i + 1:]:
                    cost = self.gap(a, b) + abs(a.delay - b.delay) / self.rate
                    key = (cost, a.number, b.number)
                    if best is None or key < best[0]:
                        best = (key, a, b)
            _, a, b = best
            merged = self.merge(a, b, number)
            number += 1
            active = [s for s in active if s is not a and s is not b] + [merged]
        return active[0]


def _route(graph, start, stop):
    """Shortest node path between two graph nodes."""
    dist = graph.dijkstra({start: 0.0})
    if stop not in dist:
        return None
    return graph.trace(dist, {start: 0.0}, stop)


def build(model, graph, sites, clock, root_point, sinks, downstream, owner_prefix):
    """Topology and embedding of one clock: a Tree of taps and edges with routes."""
    root_hit = graph.nearest(*root_point)
    tree = Tree(clock, Node("root", *root_point, graph_node=root_hit[0] if root_hit else None))
    tree.wire = model.wire
    tree.graph = graph
    if root_hit is None:
        for sink in sinks:
            tree.unrouted[sink.id] = "BLOCKED_CHANNEL"
        return tree
    from_root = graph.dijkstra({root_hit[0]: 0.0})

    leaves = []
    for number, sink in enumerate(sinks):
        hit = graph.nearest(sink.x, sink.y)
        if hit is None or hit[0] not in from_root:
            tree.unrouted[sink.id] = "BLOCKED_CHANNEL"
            continue
        node = Node("sink", sink.x, sink.y, graph_node=hit[0], sink=sink)
        leaves.append(Subtree(number, {hit[0]: hit[1]}, downstream[sink.id], sink.cap[model.slow], node))
    if not leaves:
        return tree

    embedding = Embedding(model, graph, clock, tree.root, leaves)
    top = embedding.run()

    # top-down: fixed root, each region entered at its node nearest the parent
    top.place = min(top.sources, key=lambda n: (from_root[n] + top.sources[n], n))
    stack = [top]
    while stack:
        subtree = stack.pop()
        for child in subtree.children:
            dist = embedding.distances(child)
            path = graph.trace(dist, child.sources, subtree.place)
            child.place = path[0]
            child.path = list(reversed(path))
            stack.append(child)

    # tap buffers on sites, top-down
    stack = [top]
    while stack:
        subtree = stack.pop()
        node = subtree.node
        if node.kind == "tap":
            x, y = graph.xy(subtree.place)
            placed = None
            for radius in (12.0, 25.0, 50.0, 100.0):
                placed = place_buffer(sites, model, node.master, (x, y), (owner_prefix, "tap", subtree.number), radius)
                if placed is not None:
                    break
            if placed is None:
                node.no_site = True
            node.buffer = placed
            node.graph_node = subtree.place
            node.x, node.y = (placed.pin if placed else (x, y))
        stack.extend(reversed(subtree.children))

    # edges with routes between actual pins
    def connect(parent_node, parent_graph, child_subtree, traced):
        child = child_subtree.node
        child_graph = child_subtree.place
        start_hit = graph.nearest(*parent_node.pin)
        stop_hit = graph.nearest(*child.pin)
        start = start_hit[0] if start_hit else parent_graph
        stop = stop_hit[0] if stop_hit and child.kind == "tap" else child_graph
        if traced and traced[0] == start and traced[-1] == stop:
            nodes = traced
        else:
            nodes = _route(graph, start, stop) or traced
        route = graph.points(nodes)
        points = simplify(manhattan_link(parent_node.pin, route[0]) + route + manhattan_link(route[-1], child.pin))
        return tree.add_edge(Edge(parent_node, child, nodes, points))

    root_nodes = graph.trace(from_root, {root_hit[0]: 0.0}, top.place)
    connect(tree.root, root_hit[0], top, root_nodes)
    stack = [top]
    while stack:
        subtree = stack.pop()
        for child in subtree.children:
            connect(subtree.node, subtree.place, child, child.path)
        stack.extend(reversed(subtree.children))
    return tree
