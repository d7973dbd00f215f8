# ------------------------------------------------------------------
# tree.py: trunk tree, its stages and timing
# ------------------------------------------------------------------

from egeria_cts.delay import add_moments, degrade, elmore_path, lumped, path_moments, pin_delay, pin_moments
from egeria_cts.graph import pieces


class Placed:
    """A trunk buffer on a site: lower-left corner, orientation and pin point."""

    __slots__ = ("master", "x", "y", "orient", "width", "height", "owner", "name")

    def __init__(self, master, x, y, orient, width, height, owner, name=None):
        self.master, self.x, self.y, self.orient = master, x, y, orient
        self.width, self.height, self.owner = width, height, owner
        self.name = name

    @property
    def pin(self):
        return (self.x + 0.5 * self.width, self.y + 0.5 * self.height)


class Node:
    """Root, tap or sink of a clock's topology."""

    def __init__(self, kind, x, y, graph_node=None, sink=None):
        self.kind = kind
        self.x, self.y = x, y
        self.graph_node = graph_node
        self.sink = sink
        self.children = []
        self.parent_edge = None
        self.buffer = None
        self.master = None
        self.no_site = False

    @property
    def pin(self):
        if self.kind == "tap" and self.buffer is not None:
            return self.buffer.pin
        return (self.x, self.y)


class Edge:
    """Connection from a parent node's output to a child node's input."""

    def __init__(self, parent, child, nodes, points):
        self.parent = parent
        self.child = child
        self.nodes = nodes
        self.points = points
        self.plan = None
        self.buffers = []
        self.wires = [points]
        self.no_site = False
        self.force_stages = 0
        self.index = 0
        self.owner = None
        parent.children.append(self)
        child.parent_edge = self

    @property
    def length(self):
        return sum(piece for piece, _ in pieces(self.points))


class Tree:
    def __init__(self, clock, root):
        self.clock = clock
        self.root = root
        self.edges = []
        self.unrouted = {}
        self.wire = None
        self.graph = None

    def add_edge(self, edge):
        edge.index = len(self.edges)

        # The site map is shared by every clock, and an owner key that names the
        # clock keeps one clock's edge from releasing another's buffers.
        edge.owner = (self.clock, "edge", edge.index)
        self.edges.append(edge)
        return edge

    def walk(self):
        """Nodes from the root down, children in edge order."""
        stack = [self.root]
        while stack:
            node = stack.pop()
            yield node
            stack.extend(edge.child for edge in reversed(node.children))

    def sinks(self):
        return [node for node in self.walk() if node.kind == "sink"]

    def path_edges(self, node):
        edges = []
        while node.parent_edge is not None:
            edges.append(node.parent_edge)
            node = node.parent_edge.parent
        return edges


class Timing:
    """Arrival and slew at every point of one tree and corner, root pin at zero."""

    def __init__(self):
        self.sink = {}
        self.edge_in = {}
        self.edge_slew = {}
        self.parent_in = {}
        self.other_load = {}
        self.other_moments = {}
        self.worst_slew = 0.0
        self.worst_pin = None
        self.net_slew = {}
        self.buffer_in = {}
        self.tap_out = {}


def input_cap(model, corner, node):
    if node.kind == "sink":
        return node.sink.cap[corner]
    return model.cell(node.master, corner).cap


def first_cap(model, corner, edge):
    return model.cell(edge.buffers[0].master, corner).cap if edge.buffers else input_cap(model, corner, edge.child)


def evaluate(tree, model, corner):
    """Propagate arrival and slew from the root pin through every stage."""
    timing = Timing()
    wire = tree.wire

    def note(slew, where):
        if slew > timing.worst_slew:
            timing.worst_slew, timing.worst_pin = slew, where

    def drive(cell, arrival, slew, loads, owner):
        """One net: the driver's stage delay and each load's wire."""
        elmores, branches = [], []
        for points, load in loads:
            elmore, _ = elmore_path(wire, pieces(points), load)
            elmores.append(elmore)
            branches.append(path_moments(wire, pieces(points), load))
        total = lumped(0.0)
        for branch in branches:
            total = add_moments(total, branch)
        if wire.pin:
            access = pin_delay(wire, total[0])
            elmores = [elmore + access for elmore in elmores]
        if cell is None:
            out_arrival, out_slew = arrival, slew
        else:
            delay, out_slew = cell.drive_net(slew, pin_moments(wire, total))
            out_arrival = arrival + delay
        results = [(out_arrival + elmore, degrade(out_slew, elmore)) for elmore in elmores]
        timing.net_slew[owner] = max([out_slew] + [s for _, s in results])
        others = [tuple(t - b for t, b in zip(total, branch)) for branch in branches]
        return out_arrival, out_slew, results, others

    def run_edge(edge, arrival, slew):
        for position, placed in enumerate(edge.buffers):
            note(slew, f"{placed.master} in edge {edge.index}")
            timing.buffer_in[id(placed)] = (arrival, slew)
            cell = model.cell(placed.master, corner)
            if position + 1 < len(edge.buffers):
                load = model.cell(edge.buffers[position + 1].master, corner).cap
            else:
                load = input_cap(model, corner, edge.child)
            _, _, results, _ = drive(cell, arrival, slew, [(edge.wires[position + 1], load)],
                                     ("edge", edge.index, position))
            arrival, slew = results[0]
        timing.edge_in[edge.index] = (arrival, slew)
        visit(edge.child, arrival, slew)

    def fan(node, cell, arrival, slew, owner):
        loads = [(edge.wires[0], first_cap(model, corner, edge)) for edge in node.children]
        out_arrival, start_slew, results, others = drive(cell, arrival, slew, loads, owner)
        timing.tap_out[id(node)] = out_arrival
        for edge, (edge_arrival, edge_slew), other in zip(node.children, results, others):
            timing.edge_slew[edge.index] = start_slew
            timing.parent_in[edge.index] = (arrival, slew)
            timing.other_load[edge.index] = other[0]
            timing.other_moments[edge.index] = other
            run_edge(edge, edge_arrival, edge_slew)

    def visit(node, arrival, slew):
        note(slew, node.sink.id if node.kind == "sink" else f"tap {node.master}")
        if node.kind == "sink":
            timing.sink[node.sink.id] = (arrival, slew)
            return
        owner = ("tap", node.parent_edge.index if node.parent_edge else -1)
        if node.buffer is not None:
            timing.buffer_in[id(node.buffer)] = (arrival, slew)
        fan(node, model.cell(node.master, corner), arrival, slew, owner)

    root = tree.root
    if root.children:
        cell = model.root_cell(tree.clock, corner)
        slew_in = model.root_slew(tree.clock, corner)
        if cell is not None:
            # The extracted root arrival holds the driver's delay at the old clock
            # net, so that delay is taken out again and the trunk's own added.
            # Without the driver's input arrival the old delay is not known, and
            # the driver is then timed as if its load had not changed.
            old = model.root_delay(tree.clock, corner)
            if old is None:
                total = lumped(0.0)
                for edge in root.children:
                    total = add_moments(total, path_moments(wire, pieces(edge.wires[0]),
                                                            first_cap(model, corner, edge)))
                old = cell.drive_net(slew_in, pin_moments(wire, total))[0]
            fan(root, _Offset(cell, old), 0.0, slew_in, ("root",))
        else:
            fan(root, None, 0.0, slew_in, ("root",))
    return timing


class _Offset:
    """A root driver whose delay is already in the root arrival."""

    def __init__(self, cell, delay):
        self.cell = cell
        self.offset = delay
        self.cap = cell.cap

    def drive_net(self, slew, moments):
        delay, out = self.cell.drive_net(slew, moments)
        return delay - self.offset, out
