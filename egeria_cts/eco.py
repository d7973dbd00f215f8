# ------------------------------------------------------------------
# eco.py: edits of a previous trunk after new partition views
# ------------------------------------------------------------------

import json
import os

from egeria_cts import buffering, emit, schedule
from egeria_cts.buffering import KEEP, SITE_RADIUS, Plan as Chain, cut, patterns, place_buffer
from egeria_cts.dme import _route
from egeria_cts.errors import InputError
from egeria_cts.graph import manhattan_link, pieces, simplify
from egeria_cts.model import Model
from egeria_cts.planner import ClockPlan, LagTargets, Plan, Targets
from egeria_cts.report import plan_checks
from egeria_cts.tree import Edge, Node, Placed, Tree, evaluate

# Insertion change in ps that makes a sink changed
CHANGED = 0.5

# Largest gap in um between a guide's end and its pin
PIN_GAP = 0.5

# Balance passes of one edit level, and the total error in ps that ends them
PASSES = 24
TOLERANCE = 0.3

LEVELS = ("local", "target", "replan")

# Price of each ps of planned spread over the planning target in the polish
SPREAD_PRICE = 50.0

FULL_BUILD = "a full build is needed"


# ------------------------------------------------------------------
# previous list
# ------------------------------------------------------------------

def tcl_words(text):
    """Words of one Tcl command line or list, braces stripped one level."""
    out, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth, start = 0, index
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise ValueError("unbalanced braces")
            out.append(text[start + 1:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            out.append(text[start:index])
    return out


class Previous:
    """The previous full list: fingerprint, buffers, nets, guides and planned insertion."""

    def __init__(self, path):
        self.path = path
        self.kind = None
        self.fingerprint = {}
        self.buffers = {}
        self.nets = {}
        self.guides = {}
        self.planned = {}
        self.version = 0
        self.from_report = None


def read(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read previous change list {path}: {error.strerror or error}")
    previous = Previous(path)
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            words = tcl_words(line)
            command, arguments = words[0], words[1:]
            if command == "egeria::begin":
                previous.kind, previous.version = arguments[0], int(arguments[1])
            elif command == "egeria::fingerprint":
                items = tcl_words(arguments[0])
                previous.fingerprint = dict(zip(items[0::2], items[1::2]))
            elif command == "egeria::buffer":
                name, master, x, y, orient = arguments
                previous.buffers[name] = (master, float(x), float(y), orient)
            elif command == "egeria::net":
                name, driver, loads = arguments
                previous.nets[name] = (driver, tcl_words(loads))
            elif command == "egeria::guide":
                name, horizontal, vertical, values = arguments
                numbers = [float(value) for value in tcl_words(values)]
                previous.guides[name] = ((horizontal, vertical), list(zip(numbers[0::2], numbers[1::2])))
            elif command == "egeria::planned":
                sink, values = arguments
                items = tcl_words(values)
                if len(items) % 4:
                    raise ValueError("planned values are not CORNER INSERTION SLEW OFFSET groups")
                previous.planned[sink] = {items[i]: (float(items[i + 1]), float(items[i + 2]), float(items[i + 3]))
                                          for i in range(0, len(items), 4)}
            elif command in ("egeria::expect_trunk", "egeria::commit", "egeria::remove"):
                pass
            else:
                raise ValueError(f"unknown command {command}")
        except (ValueError, IndexError) as error:
            raise InputError(f"previous change list {path} line {number}: cannot read '{line[:60]}' ({error})")
    if previous.kind != "full":
        raise InputError(f"previous change list {path} is not a full list (egeria::begin full)")
    if previous.version < 2 and not previous.planned:
        _planned_from_report(previous)
    return previous


def _planned_from_report(previous):
    """A version 1 list carries no planned lines, so they come from the report written beside it."""
    path = os.path.join(os.path.dirname(os.path.abspath(previous.path)), "report.json")
    try:
        with open(path) as handle:
            data = json.load(handle)
        for row in data["sinks"]:
            previous.planned[row["id"]] = {corner: (float(row["insertion"][corner]), float(row["slew"][corner]),
                                                    float(row["offset"][corner]))
                                           for corner in row["insertion"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"previous change list {previous.path} is version {previous.version} without planned "
                         f"lines, and its report {path} gives no planned insertion ({error}); {FULL_BUILD}")
    previous.from_report = path


def check(previous, problem):
    """Stop unless the previous list was planned on this floorplan and carries every sink's insertion."""
    for key in ("instances", "pins", "abstracts"):
        planned, actual = previous.fingerprint.get(key), problem.fingerprint.get(key)
        if planned is None and key == "abstracts" and previous.version < 2:
            continue
        if planned is None:
            raise InputError(f"previous change list {previous.path} has no {key} fingerprint; {FULL_BUILD}")
        if planned != actual:
            what = {"instances": "the partition instances moved or changed master",
                    "pins": "a partition clock pin moved",
                    "abstracts": "a partition abstract changed"}[key]
            raise InputError(f"{what} since the previous change list (fingerprint {key} differs); {FULL_BUILD}")
    missing = sorted(s for s in problem.sinks if s not in previous.planned)
    if missing:
        raise InputError(f"previous change list {previous.path} has no planned insertion for "
                         f"{', '.join(missing[:3])}{' and more' if len(missing) > 3 else ''}; {FULL_BUILD}")
    for sink_id, corners in previous.planned.items():
        if sink_id in problem.sinks and set(corners) != set(problem.corners):
            raise InputError(f"previous change list {previous.path} plans {sink_id} at corners "
                             f"{', '.join(sorted(corners))}, not {', '.join(problem.corners)}; {FULL_BUILD}")


def lef_macro(path, master):
    """Size and pin boxes of one macro of a LEF file."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read partition LEF {path}: {error.strerror or error}")
    size, pins, inside, pin = None, {}, False, None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == master
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == master:
            break
        if words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "RECT" and pin is not None:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            box = pins.get(pin)
            pins[pin] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)) if box is None else (
                min(box[0], x0, x1), min(box[1], y0, y1), max(box[2], x0, x1), max(box[3], y0, y1))
    if size is None:
        raise InputError(f"partition LEF {path} has no macro {master} with a SIZE")
    return size, pins


def check_abstracts(config, problem, tolerance=0.01):
    """Stop when a configured partition LEF no longer matches the placed master's outline or clock pins.

    The database keeps the abstracts it was placed with, so a drop that
    brings a new LEF for the same placement is caught here.
    """
    lefs = {entry["master"]: entry["lef"] for entry in config["partition"]}
    for instance in problem.instances:
        master = instance["master"]
        if master not in lefs:
            continue
        size, pins = lef_macro(lefs[master], master)
        x0, y0, x1, y1 = instance["rect"]
        if abs((x1 - x0) - size[0]) > tolerance or abs((y1 - y0) - size[1]) > tolerance:
            raise InputError(f"partition LEF {lefs[master]} gives {master} a size of {size[0]:g} by {size[1]:g} um, "
                             f"but {instance['name']} is placed at {x1 - x0:g} by {y1 - y0:g} um; {FULL_BUILD}")
        for sink in problem.sinks.values():
            if sink.instance != instance["name"]:
                continue
            pin = sink.id.rsplit("/", 1)[1]
            if pin not in pins:
                raise InputError(f"partition LEF {lefs[master]} has no pin {pin} on {master}; {FULL_BUILD}")
            px, py = 0.5 * (pins[pin][0] + pins[pin][2]), 0.5 * (pins[pin][1] + pins[pin][3])
            orient = instance["orient"]
            x = x1 - px if orient in ("MY", "R180") else x0 + px
            y = y1 - py if orient in ("MX", "R180") else y0 + py
            if abs(x - sink.x) > tolerance or abs(y - sink.y) > tolerance:
                raise InputError(f"partition LEF {lefs[master]} puts {sink.id} at ({x:.3f}, {y:.3f}), but the "
                                 f"database has it at ({sink.x:.3f}, {sink.y:.3f}); {FULL_BUILD}")


# ------------------------------------------------------------------
# trunk rebuilt from the list
# ------------------------------------------------------------------

def _gap(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def _length(points):
    return sum(length for length, _ in pieces(points))


def _nearest_arc(points, target):
    """Arc length along a polyline of its point nearest to target."""
    best, travelled = None, 0.0
    for a, b in zip(points, points[1:]):
        step = _gap(a, b)
        if step > 0:
            u = 0.0
            if abs(b[0] - a[0]) > 1e-9:
                u = (target[0] - a[0]) / (b[0] - a[0])
            elif abs(b[1] - a[1]) > 1e-9:
                u = (target[1] - a[1]) / (b[1] - a[1])
            u = min(max(u, 0.0), 1.0)
            point = (a[0] + (b[0] - a[0]) * u, a[1] + (b[1] - a[1]) * u)
            key = (_gap(point, target), travelled + u * step)
            if best is None or key < best:
                best = key
        travelled += step
    return best[1] if best else 0.0


def _pinned(points, start, stop):
    """A wire from start to stop along points, with links where the guide stops short of a pin."""
    out = list(points)
    if _gap(out[0], start) > 1e-6:
        out = manhattan_link(start, out[0]) + out[1:]
    if _gap(out[-1], stop) > 1e-6:
        out = out[:-1] + manhattan_link(out[-1], stop)
    return simplify(out)


def split_guide(guide, driver, loads):
    """One wire per load from the driver, cut from a net's guide."""
    if not guide:
        return [[driver, load] for load in loads]
    if len(loads) == 1:
        points = guide if _gap(guide[0], driver) <= _gap(guide[-1], driver) else list(reversed(guide))
        return [_pinned(points, driver, loads[0])]
    if len(loads) == 2:
        total = _length(guide)
        middle = _nearest_arc(guide, driver)
        first = list(reversed(cut(guide, 0.0, middle)))
        second = cut(guide, middle, total)
        if _gap(first[-1], loads[0]) + _gap(second[-1], loads[1]) > _gap(first[-1], loads[1]) + _gap(second[-1], loads[0]):
            first, second = second, first
        return [_pinned(first, driver, loads[0]), _pinned(second, driver, loads[1])]
    starts = [index for index, point in enumerate(guide) if _gap(point, driver) < 0.06] + [len(guide)]
    wires = [guide[a:b] for a, b in zip(starts, starts[1:]) if b - a >= 1]
    out = []
    for load in loads:
        best = min(wires, key=lambda wire: _gap(wire[-1], load)) if wires else [driver, load]
        out.append(_pinned(best, driver, load))
    return out


class Rebuilt:
    """One clock's tree as the previous list built it, with its layer pair."""

    def __init__(self, tree, pair):
        self.tree = tree
        self.pair = pair


def rebuild(problem, model, previous, plan):
    """Trees of every clock from the previous list; buffers registered on the plan's site map."""
    drivers = {}
    for name, (driver, loads) in previous.nets.items():
        if driver in drivers:
            raise InputError(f"previous change list drives {driver} onto two nets; {FULL_BUILD}")
        drivers[driver] = name
    placed = {}
    known = {buffer.master for buffer in problem.buffers}
    for name, (master, x, y, orient) in previous.buffers.items():
        if master not in known:
            raise InputError(f"previous buffer {name} uses {master}, which is not a trunk buffer now; {FULL_BUILD}")
        buffer = problem.buffer(master)
        placed[name] = Placed(master, x, y, orient, buffer.width, buffer.height, None, name)
    inputs = {}
    for name, item in placed.items():
        inputs[f"{name}/{problem.buffer(item.master).input_pin}"] = name

    seen = set()
    trees = {}
    for clock_name in problem.order:
        clock = problem.clocks[clock_name]
        if not clock.sinks:
            continue
        root = clock.root
        if root.pin not in drivers:
            raise InputError(f"previous change list has no net from clock {clock_name}'s root {root.pin}; {FULL_BUILD}")
        root_net = drivers[root.pin]
        if root_net not in previous.guides:
            raise InputError(f"previous change list has no guide for {root_net}; {FULL_BUILD}")
        pair = tuple(previous.guides[root_net][0])
        if pair not in problem.pairs:
            raise InputError(f"previous layer pair {pair[0]}/{pair[1]} of {clock_name} is not a trunk pair; {FULL_BUILD}")
        model.use_wire(pair)
        graph = plan.graph(pair)
        tree = Tree(clock_name, Node("root", root.x, root.y, graph_node=_hit(graph, (root.x, root.y))))
        tree.wire = model.wire
        tree.graph = graph
        sink_ids = {sink.id for sink in clock.sinks}
        taps = [0]

        def load_point(load):
            if load in inputs:
                return placed[inputs[load]].pin
            return (problem.sinks[load].x, problem.sinks[load].y)

        def net_wires(net_name, driver_point):
            driver, loads = previous.nets[net_name]
            for load in loads:
                if load not in inputs and load not in problem.sinks:
                    raise InputError(f"previous net {net_name} drives {load}, which is neither a sink nor a "
                                     f"trunk buffer; {FULL_BUILD}")
                if load in problem.sinks and load not in sink_ids:
                    raise InputError(f"previous net {net_name} of clock {clock_name} reaches {load}, a sink "
                                     f"of clock {problem.sinks[load].clock}; {FULL_BUILD}")
            guide = previous.guides.get(net_name, (pair, []))[1]
            return loads, split_guide(guide, driver_point, [load_point(load) for load in loads])

        def fan_out(node, net_name):
            if net_name in seen:
                raise InputError(f"previous net {net_name} is reached twice; {FULL_BUILD}")
            seen.add(net_name)
            loads, wires = net_wires(net_name, node.pin)
            for load, wire in zip(loads, wires):
                chain, chain_wires = [], [wire]
                current = load
                child = None
                while current in inputs:
                    name = inputs[current]
                    buffer = placed[name]
                    output = f"{name}/{problem.buffer(buffer.master).output_pin}"
                    if output not in drivers:
                        raise InputError(f"previous trunk buffer {name} drives no net; {FULL_BUILD}")
                    out_net = drivers[output]
                    out_loads = previous.nets[out_net][1]
                    if len(out_loads) == 1:
                        if out_net in seen:
                            raise InputError(f"previous net {out_net} is reached twice; {FULL_BUILD}")
                        seen.add(out_net)
                        _, (next_wire,) = net_wires(out_net, buffer.pin)
                        chain.append(buffer)
                        chain_wires.append(next_wire)
                        current = out_loads[0]
                        continue
                    child = Node("tap", *buffer.pin, graph_node=_hit(graph, buffer.pin))
                    child.buffer, child.master = buffer, buffer.master
                    buffer.owner = (clock_name, "tap", taps[0])
                    taps[0] += 1
                    break
                if child is None:
                    sink = problem.sinks[current]
                    child = Node("sink", sink.x, sink.y, graph_node=_hit(graph, (sink.x, sink.y)), sink=sink)
                points = simplify([point for part in chain_wires for point in part])
                nodes = [n for n in (_hit(graph, node.pin), child.graph_node) if n is not None]
                edge = tree.add_edge(Edge(node, child, nodes, points))
                edge.buffers, edge.wires = chain, chain_wires
                for buffer in chain:
                    buffer.owner = edge.owner
                edge.plan = Chain(tuple(b.master for b in chain), _length(points), None)
                buffering._shape(edge, edge.plan, model)
                if child.kind == "tap":
                    fan_out(child, drivers[f"{child.buffer.name}/{problem.buffer(child.master).output_pin}"])

        fan_out(tree.root, root_net)
        reached = {node.sink.id for node in tree.sinks()}
        missing = sorted(sink_ids - reached)
        if missing:
            raise InputError(f"previous change list does not reach {', '.join(missing[:3])} of clock "
                             f"{clock_name}; {FULL_BUILD}")
        trees[clock_name] = Rebuilt(tree, pair)
    extra = sorted(set(previous.nets) - seen)
    if extra:
        raise InputError(f"previous nets {', '.join(extra[:3])} belong to no clock of the problem; {FULL_BUILD}")
    return trees


def _hit(graph, point):
    hit = graph.nearest(*point)
    return hit[0] if hit else None


def claim_sites(plan, trees, model):
    """Register every rebuilt buffer; those that no longer fit move to the nearest free site."""
    movers = []
    for rebuilt in trees.values():
        for placed in _buffers(rebuilt.tree):
            try:
                plan.sites.claim(placed)
            except RuntimeError:
                movers.append(placed)
    homeless = set()
    moves = {}
    for placed in movers:
        spot = place_buffer(plan.sites, model, placed.master, placed.pin, placed.owner, SITE_RADIUS)
        if spot is None:
            homeless.add(placed.owner[0])
            continue
        moves[id(placed)] = (placed.pin, spot)
    for rebuilt in trees.values():
        _apply_moves(rebuilt.tree, moves, model)
    return homeless, len(moves)


def _buffers(tree):
    for edge in tree.edges:
        yield from edge.buffers
        if edge.child.kind == "tap" and edge.child.buffer is not None:
            yield edge.child.buffer


def _apply_moves(tree, moves, model):
    """Move buffers to their new sites and stretch the wires at their pins."""
    for edge in tree.edges:
        changed = False
        for position, placed in enumerate(edge.buffers):
            if id(placed) in moves:
                old, spot = moves[id(placed)]
                placed.x, placed.y, placed.orient = spot.x, spot.y, spot.orient
                edge.wires[position] = _pinned(edge.wires[position], edge.wires[position][0], placed.pin)
                edge.wires[position + 1] = _pinned(edge.wires[position + 1], placed.pin, edge.wires[position + 1][-1])
                changed = True
        child = edge.child
        if child.kind == "tap" and id(child.buffer) in moves:
            old, spot = moves[id(child.buffer)]
            child.buffer.x, child.buffer.y, child.buffer.orient = spot.x, spot.y, spot.orient
            child.x, child.y = child.buffer.pin
            edge.wires[-1] = _pinned(edge.wires[-1], edge.wires[-1][0], child.buffer.pin)
            for below in child.children:
                below.wires[0] = _pinned(below.wires[0], child.buffer.pin, below.wires[0][-1])
                below.points = simplify([p for part in below.wires for p in part])
                buffering._shape(below, below.plan, model)
            changed = True
        if changed:
            edge.points = simplify([p for part in edge.wires for p in part])
            buffering._shape(edge, edge.plan, model)


# ------------------------------------------------------------------
# edit levels
# ------------------------------------------------------------------

def _snapshot(tree):
    return [_edge_state(edge) for edge in tree.edges]


def _edge_state(edge):
    return (edge, edge.plan, list(edge.buffers), list(edge.wires), edge.points, edge.nodes, edge.no_site,
            [(b.master, b.x, b.y, b.orient, b.width, b.height) for b in edge.buffers])


def _restore_edge(saved, sites):
    edge, plan, buffers, wires, points, nodes, no_site, shapes = saved
    sites.release(edge.owner)
    edge.plan, edge.buffers, edge.wires, edge.points, edge.nodes, edge.no_site = (
        plan, buffers, wires, points, nodes, no_site)
    for placed, (master, x, y, orient, width, height) in zip(buffers, shapes):
        placed.master, placed.x, placed.y, placed.orient, placed.width, placed.height = (
            master, x, y, orient, width, height)
        sites.claim(placed)


def _restore(tree, saved, sites):
    for edge in tree.edges:
        sites.release(edge.owner)
    for state in saved:
        _restore_edge(state, sites)


class EcoEdit:
    """Incremental balance of one clock: each sink's total moved to its wanted total by edits on allowed edges."""

    def __init__(self, plan, clock_plan, editable, share=None):
        self.plan = plan
        self.share = share
        self.model = plan.model
        self.clock_plan = clock_plan
        self.tree = clock_plan.tree
        self.graph = self.tree.graph
        self.sites = plan.sites
        self.balancer = clock_plan.balancer
        self.editable = editable
        self.edited = set()
        self.resized = set()
        self.saved_routes = None

    def sinks_below(self):
        below = {}

        def visit(node):
            if node.kind == "sink":
                return {node.sink.id}
            found = set()
            for edge in node.children:
                ids = visit(edge.child)
                below[edge.index] = ids
                found |= ids
            return found

        visit(self.tree.root)
        return below

    def timings(self):
        self.model.use_wire(self.clock_plan.pair)
        return {corner: evaluate(self.tree, self.model, corner) for corner in self.model.corners}

    def present(self, context, edge, corner):
        return context.run(edge.plan.masters, edge.plan.length, corner, edge.plan.shape)[0]

    def shares(self, deltas, below):
        """Each allowed edge's part of the sinks' deltas, pushed as high as every sink below agrees."""
        corners = self.model.corners
        out = {}

        def common(vectors):
            part = {}
            for corner in corners:
                values = [v[corner] for v in vectors]
                if all(v > 0 for v in values):
                    part[corner] = min(values)
                elif all(v < 0 for v in values):
                    part[corner] = max(values)
                else:
                    part[corner] = 0.0
            return part

        # Top-down: an edge takes what every sink below it still shares.
        order = sorted(self.tree.edges, key=lambda e: (self._depth(e), e.index))
        remaining = {sink_id: dict(value) for sink_id, value in deltas.items()}
        for edge in order:
            if edge.index not in self.editable:
                continue
            ids = [s for s in below[edge.index] if s in remaining]
            if not ids:
                continue
            part = common([remaining[s] for s in ids])
            if all(abs(part[c]) < 1e-9 for c in corners):
                continue
            out[edge.index] = part
            for sink_id in ids:
                for corner in corners:
                    remaining[sink_id][corner] -= part[corner]
        return out

    def _depth(self, edge):
        depth = 0
        node = edge.parent
        while node.parent_edge is not None:
            depth += 1
            node = node.parent_edge.parent
        return depth

    def resize(self, edge, context, aim):
        """Best chain of the present count at the present places and wires, with its score."""
        model = self.model
        count = len(edge.plan.masters)
        best = None
        for masters in patterns(model, count):
            delay = {c: context.run(masters, edge.plan.length, c, edge.plan.shape) for c in model.corners}
            if delay[model.slow][2] > model.limit:
                continue
            error = sum(abs(delay[c][0] - aim[c]) for c in model.corners)
            area = sum(model.buffers[m].area for m in masters)
            score = error + 0.2 * count + 0.5 * area
            if best is None or score < best[0] - 1e-9:
                best = (score, masters, {c: delay[c][0] for c in model.corners})
        return best

    def score(self, plan, aim, base):
        model = self.model
        error = sum(abs(plan.delay[c] - aim[c]) for c in model.corners)
        area = sum(model.buffers[m].area for m in plan.masters)
        return error + 0.2 * len(plan.masters) + 0.5 * area + 0.02 * (plan.length - base)

    def apply_resize(self, edge, masters):
        model = self.model
        names = [b.name for b in edge.buffers]
        self.sites.release(edge.owner)
        placed = []
        for position, (buffer, master) in enumerate(zip(edge.buffers, masters)):
            if master == buffer.master:
                self.sites.claim(buffer)
                placed.append(buffer)
                continue
            spot = place_buffer(self.sites, model, master, buffer.pin, edge.owner, SITE_RADIUS)
            if spot is None:
                self.sites.claim(buffer)
                placed.append(buffer)
                continue
            spot.name = names[position]
            edge.wires[position] = _pinned(edge.wires[position], edge.wires[position][0], spot.pin)
            edge.wires[position + 1] = _pinned(edge.wires[position + 1], spot.pin, edge.wires[position + 1][-1])
            placed.append(spot)
        edge.buffers = placed
        edge.plan = Chain(tuple(b.master for b in placed), edge.plan.length, None)
        buffering._shape(edge, edge.plan, model)
        self.resized.add(edge.index)

    def replace(self, edge, plan):
        """Chain chosen again along the edge's shortest route, keeping its buffers' names in order."""
        names = [b.name for b in edge.buffers]
        buffering.realize(edge, plan, self.graph, self.sites, self.model)
        for placed, name in zip(edge.buffers, names):
            placed.name = name

    def shortest(self, edge):
        """The edge's route set to the shortest channel path between its pins."""
        start, stop = _hit(self.graph, edge.parent.pin), _hit(self.graph, edge.child.pin)
        if start is None or stop is None:
            return
        nodes = _route(self.graph, start, stop)
        if not nodes:
            return
        route = self.graph.points(nodes)
        edge.nodes = nodes
        edge.points = simplify(manhattan_link(edge.parent.pin, route[0]) + route
                               + manhattan_link(route[-1], edge.child.pin))
        edge.to_child = None

    def prepare(self):
        """Allowed edges measured against their shortest route, so that a detour can be given back."""
        if self.saved_routes is not None:
            return
        self.saved_routes = {}
        for edge in self.tree.edges:
            if edge.index in self.editable:
                self.saved_routes[edge.index] = (edge.points, edge.nodes)
                self.shortest(edge)

    def edit(self, edge, context, aim):
        """Resize in place where that scores within KEEP of a new chain, else place a new chain."""
        plan = buffering.choose(context, aim, edge.plan)
        sized = self.resize(edge, context, aim) if edge.plan.masters else None
        if sized is not None and (plan is None or sized[0] <= self.score(plan, aim, context.base) + KEEP):
            if tuple(sized[1]) == tuple(edge.plan.masters):
                return False
            self.apply_resize(edge, sized[1])
        elif plan is not None and not plan.same(edge.plan):
            self.replace(edge, plan)
        else:
            return False
        self.edited.add(edge.index)
        return True

    def errors(self, wanted_of):
        """Each sink's total less its wanted total, with the worst and a small term for their scatter."""
        corners = self.model.corners
        timings = self.timings()
        totals = self.clock_plan.targets.totals(timings)
        wanted = wanted_of(totals)
        errors = {s: {c: totals[s][c] - wanted[s][c] for c in corners} for s in totals if s in wanted}
        values = [e[c] for e in errors.values() for c in corners]
        if not values:
            return timings, errors, 0.0
        square = sum(v * v for v in values) / len(values)

        # A spread over the eco target costs more than any error, so a
        # sink gives up its wanted total before the clock leaves its target.
        self.clock_plan.timings = timings
        excess = spread_excess(self.plan.problem, self.plan, self.clock_plan.clock, self.share)
        return timings, errors, max(abs(v) for v in values) + 0.2 * square ** 0.5 + SPREAD_PRICE * max(0.0, excess)

    def shared_error(self, edge, errors, below):
        """The error that every sink below an edge shares, per corner (zero where their signs differ)."""
        out = {}
        for corner in self.model.corners:
            values = [errors[s][corner] for s in below[edge.index] if s in errors]
            if values and all(v > 0 for v in values):
                out[corner] = min(values)
            elif values and all(v < 0 for v in values):
                out[corner] = max(values)
            else:
                out[corner] = 0.0
        return out

    def group_edges(self, leaf, errors, below):
        """The leaf edge and each edge above it whose sinks all err the same way, highest first."""
        edges = [leaf]
        edge = leaf
        while edge.parent.parent_edge is not None:
            edge = edge.parent.parent_edge
            shared = self.shared_error(edge, errors, below)
            if all(abs(value) < TOLERANCE for value in shared.values()):
                break
            edges.append(edge)
        return list(reversed(edges))

    def polish(self, wanted_of, steps=60):
        """The allowed edge above each sink furthest off its wanted total retuned in turn, kept where it helps."""
        corners = self.model.corners
        leaves = {node.sink.id: node.parent_edge for node in self.tree.sinks()}
        below = self.sinks_below()
        timings, errors, score = self.errors(wanted_of)
        tried = set()
        for _ in range(steps):
            improved = False
            order = sorted(errors, key=lambda s: (-max(abs(errors[s][c]) for c in corners), s))
            candidates = []
            for sink_id in order[:6]:
                candidates += [(edge, sink_id) for edge in self.group_edges(leaves[sink_id], errors, below)]
            for edge, sink_id in candidates:
                if edge.index not in self.editable:
                    continue
                context = self.balancer.context(edge, timings)
                now = {c: self.present(context, edge, c) for c in corners}
                shared = self.shared_error(edge, errors, below)
                aim = {c: now[c] - shared[c] for c in corners}
                key = (edge.index, round(aim[corners[0]], 1), round(aim[corners[1]], 1))
                if key in tried:
                    continue
                tried.add(key)
                saved = _edge_state(edge)
                was_edited, was_resized = edge.index in self.edited, edge.index in self.resized
                if not self.edit(edge, context, aim):
                    continue
                trial = self.errors(wanted_of)
                if trial[2] < score - 0.05:
                    timings, errors, score = trial
                    improved = True
                    break
                _restore_edge(saved, self.sites)
                if not was_edited:
                    self.edited.discard(edge.index)
                if not was_resized:
                    self.resized.discard(edge.index)
                timings = self.timings()
            if not improved or score < 0.5:
                break

    def run(self, wanted_of):
        """Passes of shares and edits until every wanted total is met, keeping the best state."""
        model, tree = self.model, self.tree
        corners = model.corners
        targets = self.clock_plan.targets
        below = self.sinks_below()
        self.prepare()
        best = None
        timings = None
        for _ in range(PASSES):
            timings = self.timings()
            totals = targets.totals(timings)
            wanted = wanted_of(totals)
            deltas = {s: {c: wanted[s][c] - totals[s][c] for c in corners} for s in wanted if s in totals}
            error = max((abs(d[c]) for d in deltas.values() for c in corners), default=0.0)
            if best is None or error < best[0] - 1e-9:
                best = (error, _snapshot(tree), set(self.edited), set(self.resized))
            if error < TOLERANCE:
                break
            shares = self.shares(deltas, below)
            chosen = {}
            for edge in tree.edges:
                share = shares.get(edge.index)
                if share is None or max(abs(share[c]) for c in corners) < TOLERANCE:
                    continue
                rank = max(abs(share[c]) for c in corners)
                key = id(edge.parent)
                if key not in chosen or rank > chosen[key][0]:
                    chosen[key] = (rank, edge, share)
            changed = 0
            for _, edge, share in sorted(chosen.values(), key=lambda item: item[1].index):
                context = self.balancer.context(edge, timings)
                now = {c: self.present(context, edge, c) for c in corners}
                aim = {c: now[c] + share[c] for c in corners}
                if self.edit(edge, context, aim):
                    changed += 1
            if changed == 0:
                break
        timings = self.timings()
        totals = targets.totals(timings)
        wanted = wanted_of(totals)
        error = max((abs(wanted[s][c] - totals[s][c]) for s in wanted if s in totals for c in corners), default=0.0)
        if best is not None and best[0] < error - 1e-9:
            _restore(tree, best[1], self.sites)
            self.edited, self.resized = best[2], best[3]
        self.polish(wanted_of)
        for edge in tree.edges:
            if edge.index in self.saved_routes and edge.index not in self.edited:
                edge.points, edge.nodes = self.saved_routes[edge.index]
        self.clock_plan.timings = self.timings()
        return self.clock_plan.timings


# ------------------------------------------------------------------
# eco plan
# ------------------------------------------------------------------

def spread_excess(problem, plan, clock, share=None):
    """Largest planned spread of a clock over its target, derated, in every mode, corner and analysis.

    The target is share of the window, by default the planning target.
    """
    share = problem.settings["window_target"] if share is None else share
    worst = None
    for mode in problem.modes:
        window = problem.window(mode, clock.name)
        if window is None:
            continue
        target = share * window
        for corner in problem.corners:
            for analysis in ("late", "early"):
                values = []
                for sink in clock.sinks:
                    arrival = plan.arrival(sink.id, mode, corner, analysis)
                    slew = plan.sink_slew(sink.id, corner)
                    if arrival is not None and slew is not None:
                        values.append(arrival + sink.insertion(corner, slew, analysis))
                if len(values) > 1:
                    excess = max(values) - min(values) - target
                    worst = excess if worst is None else max(worst, excess)
    return worst or 0.0


def _clock_failures(problem, plan, name, share):
    """Why a clock needs an edit: a spread over its eco target, a lag outside its window or a short crossing."""
    data = plan_checks(problem, plan)
    reasons = []
    for row in data["clocks"]:
        if row["clock"] != name or row["spread"] is None:
            continue
        limit = share * row["window"]
        if row["spread"] > limit + 1e-6:
            reasons.append(f"spread {row['spread']:.1f} ps over {limit:.1f} ps in {row['mode']} at "
                           f"{row['corner']} ({row['analysis']})")
    for row in data["lag"]:
        if row["clock"] == name and not row["inside"]:
            lag = "none" if row["lag"] is None else f"{row['lag']:.1f} ps"
            reasons.append(f"lag {lag} at {row['instance']} outside {row['window']} in {row['mode']} "
                           f"at {row['corner']}")
    for row in data["crossings"]:
        if row["clock"] == name and not row["met"]:
            slack = "none" if row["slack"] is None else f"{row['slack']:.1f} ps"
            reasons.append(f"{row['check']} crossing at {row['instance']} {slack} against {row['required']} ps "
                           f"in {row['mode']} at {row['corner']}")
    return reasons


def measured_misses(problem, plan):
    """Sinks outside their windows, lags outside and crossings short, less the crossings given up."""
    data = plan_checks(problem, plan)
    count = sum(1 for sink in data["sinks"] if not sink["inside"])
    count += sum(1 for row in data["lag"] if not row["inside"])
    for row in data["crossings"]:
        level = plan.held_level(row["clock"])
        if not row["met"] and not (level == "all" or (level == "setup" and row["check"] == "setup")):
            count += 1
    return count


def _excess(problem, plan, name, share):
    """Rank of a failed level: its lags and crossings first, then its spread over the eco target."""
    data = plan_checks(problem, plan)
    misses = sum(1 for row in data["lag"] if row["clock"] == name and not row["inside"])
    misses += sum(1 for row in data["crossings"] if row["clock"] == name and not row["met"])
    worst = 0.0
    for row in data["clocks"]:
        if row["clock"] == name and row["spread"] is not None:
            worst = max(worst, row["spread"] - share * row["window"])
    return (misses, worst)


def _targets(plan, clock):
    if clock.generated and clock.generated.master in plan.clocks:
        return LagTargets(plan, clock, plan.cone, plan.clocks[clock.generated.master])
    return Targets(plan, clock, plan.cone)


def make(problem, previous, corrections=None, slew_scale=1.0, share=None):
    """The previous trunk edited for the new views, and the eco's figures for the report.

    share is the eco target as a share of each window, by default the
    planning target. A replan still plans to the planning target.
    """
    share = problem.settings["window_target"] if share is None else share
    check(previous, problem)
    model = Model(problem, slew_scale)
    plan = Plan(problem, model, None, corrections)
    trees = rebuild(problem, model, previous, plan)
    homeless, moved = claim_sites(plan, trees, model)
    corners = problem.corners

    # previous totals and the offsets that keep them
    changed = {}
    for sink_id, sink in problem.sinks.items():
        planned = previous.planned[sink_id]
        now = {c: sink.insertion(c, planned[c][1]) for c in corners}
        if any(abs(now[c] - planned[c][0]) > CHANGED for c in corners):
            changed[sink_id] = {"planned": {c: round(planned[c][0], 2) for c in corners},
                                "now": {c: round(now[c], 2) for c in corners}}
    # The list's own offsets are kept. Each clock's common target is the
    # mean of its sinks' previous totals less their offsets, so a sink's
    # residual is not taken for an offset.
    plan.offsets = {sink_id: {c: previous.planned[sink_id][c][2] for c in corners} for sink_id in problem.sinks}
    commons = {}
    previous_totals = {}
    for name, rebuilt in trees.items():
        clock = problem.clocks[name]
        model.use_wire(rebuilt.pair)
        timings = {c: evaluate(rebuilt.tree, model, c) for c in corners}
        totals = {s.id: {c: timings[c].sink[s.id][0] + previous.planned[s.id][c][0] + plan.correction(s.id, c)
                         for c in corners} for s in clock.sinks}
        previous_totals.update(totals)
        commons[name] = {c: sum(total[c] - plan.offset(s, c) for s, total in totals.items()) / len(totals)
                         for c in corners}

    for name, rebuilt in trees.items():
        clock = problem.clocks[name]
        model.use_wire(rebuilt.pair)
        targets = _targets(plan, clock)
        balancer = buffering_balancer(model, plan, rebuilt)
        targets.tree = rebuilt.tree
        targets.leaves = {node.sink.id: node for node in rebuilt.tree.sinks()}
        timings = {c: evaluate(rebuilt.tree, model, c) for c in corners}
        targets.totals(timings)
        plan.clocks[name] = ClockPlan(clock, rebuilt.tree, timings, targets, rebuilt.pair, {}, balancer)
        plan.clocks[name].balancer = balancer

    before = _arrivals(problem, plan)
    wire_before = {name: _wire(rebuilt.tree) for name, rebuilt in trees.items()}
    clocks = {}
    edited_clocks = set()
    for name in problem.order:
        if name not in trees:
            continue
        clock = problem.clocks[name]
        clock_plan = plan.clocks[name]
        master_edited = clock.generated is not None and clock.generated.master in edited_clocks
        reasons = _clock_failures(problem, plan, name, share)
        if not reasons and not master_edited and name not in homeless:
            clocks[name] = {"level": "kept", "reasons": [], "edges": 0}
            continue
        entry = {"level": None, "reasons": [], "edges": 0}
        tries = [("local", "local")] + [("target", "target")]
        if clock.generated is not None:
            tries.append(("target", "lag"))
        best = None
        if name in homeless:
            entry["reasons"].append("local and target: a previous buffer has no free site within 12 um")
        else:
            edited = set()
            for level, aim in tries:
                result = _edit_level(problem, plan, name, aim, changed, commons, before, previous_totals, share)
                edited |= result.edited
                failures = _clock_failures(problem, plan, name, share)
                rank = _excess(problem, plan, name, share)
                if best is None or rank < best[0]:
                    best = (rank, level, _snapshot(clock_plan.tree), len(edited), dict(clock_plan.targets.target_value))
                if not failures:
                    entry["level"] = level
                    entry["edges"] = len(edited)
                    break
                entry["reasons"].append(f"{level}{' (lag)' if aim == 'lag' else ''}: {failures[0]}")
        if entry["level"] is None:
            fresh = _replan(plan, clock, previous)
            failures = _clock_failures(problem, plan, name, share)
            if best is None or not failures or _excess(problem, plan, name, share) < best[0]:
                entry["level"] = "replan"
                entry["edges"] = len(fresh.tree.edges)
                if failures:
                    entry["reasons"].append(f"replan: {failures[0]}")
            else:
                entry["reasons"].append(f"replan: {failures[0]}")
                plan.clocks[name] = clock_plan
                _release_tree(plan, fresh.tree)
                _reclaim_tree(plan, clock_plan.tree, best[2])
                model.use_wire(clock_plan.pair)
                clock_plan.timings = {c: evaluate(clock_plan.tree, model, c) for c in corners}
                clock_plan.targets.target_value = best[4]
                entry["level"] = best[1]
                entry["edges"] = best[3]
        clocks[name] = entry
        edited_clocks.add(name)

    after_wire = {name: _wire(plan.clocks[name].tree) for name in trees}
    info = {"target": share,
            "previous": {"buffers": len(previous.buffers), "nets": len(previous.nets), "moved_to_free_sites": moved},
            "changed": [dict(id=sink_id, **values) for sink_id, values in sorted(changed.items())],
            "clocks": clocks,
            "wire": {name: {"before": round(wire_before[name], 1), "after": round(after_wire[name], 1)}
                     for name in trees},
            "before": before}
    return plan, info


def buffering_balancer(model, plan, rebuilt):
    from egeria_cts.balance import Balancer

    balancer = Balancer.__new__(Balancer)
    balancer.model, balancer.graph, balancer.sites = model, rebuilt.tree.graph, plan.sites
    balancer.tree, balancer.cone = rebuilt.tree, plan.cone
    balancer.fastest, balancer.history, balancer.passes, balancer.settled = {}, [], 0, True
    balancer.first_limit()
    return balancer


def _edit_level(problem, plan, name, level, changed, commons, before, previous_totals, share=None):
    clock_plan = plan.clocks[name]
    clock = clock_plan.clock
    tree = clock_plan.tree
    model = plan.model
    corners = problem.corners
    model.use_wire(clock_plan.pair)
    if level == "local":
        editable = set()
        below = EcoEdit(plan, clock_plan, set()).sinks_below()
        for edge in tree.edges:
            if below[edge.index] and all(s in changed for s in below[edge.index]):
                editable.add(edge.index)
    else:
        editable = {edge.index for edge in tree.edges}
    edit = EcoEdit(plan, clock_plan, editable, share)
    common = dict(commons[name])

    lowest = {}
    if level in ("target", "lag"):
        # The target moves only as far as the edges can reach. A generated
        # clock follows its master's move at its lag pins, so its lags stay,
        # or else takes the lag target of section 6.1.
        edit.prepare()
        timings = edit.timings()
        totals = clock_plan.targets.totals(timings)
        context_least = {}
        for edge in tree.edges:
            context = clock_plan.balancer.context(edge, timings)
            quick = clock_plan.balancer.quickest(edge, context)
            context_least[edge.index] = {c: edit.present(context, edge, c) - context.run(quick.masters, context.base, c)[0]
                                         for c in corners}
        for sink in tree.sinks():
            sink_id = sink.sink.id
            if sink_id not in totals:
                continue
            lowest[sink_id] = {c: totals[sink_id][c] - sum(max(0.0, context_least[e.index][c])
                                                           for e in tree.path_edges(sink)) for c in corners}
            for c in corners:
                common[c] = max(common[c], lowest[sink_id][c] - plan.offset(sink_id, c))
        if level == "lag":
            clock_plan.targets.target_value = None
            clock_plan.targets.excluded = None
            common, _ = clock_plan.targets.target(lowest)
            common = dict(common)
        elif clock.generated is not None:
            pairs = plan.lag_pairs(name)
            shifts = {c: [] for c in corners}
            for _, _, master_id in pairs:
                for c in corners:
                    mode = problem.modes[0]
                    now = plan.arrival(master_id, mode, c)
                    then = before.get(master_id, {}).get(mode, {}).get(c)
                    if now is not None and then is not None:
                        shifts[c].append(now - then)
            for c in corners:
                if shifts[c]:
                    common[c] = max(common[c], commons[name][c] + sum(shifts[c]) / len(shifts[c]))

    # A changed sink is aimed at the target and its offset. An unchanged
    # one keeps its previous total and moves only with the target.
    def wanted_of(totals):
        wanted = {}
        for s in totals:
            if s in changed or level == "lag":
                wanted[s] = {c: common[c] + plan.offset(s, c) for c in corners}
            else:
                wanted[s] = {c: previous_totals[s][c] + common[c] - commons[name][c] for c in corners}
        return wanted

    edit.run(wanted_of)
    clock_plan.targets.target_value = common
    return edit


def _release_tree(plan, tree):
    for edge in tree.edges:
        plan.sites.release(edge.owner)
    for node in tree.walk():
        if node.kind == "tap" and node.buffer is not None:
            plan.sites.release(node.buffer.owner)


def _reclaim_tree(plan, tree, saved):
    _restore(tree, saved, plan.sites)
    for node in tree.walk():
        if node.kind == "tap" and node.buffer is not None:
            plan.sites.claim(node.buffer)


def _replan(plan, clock, previous):
    """The clock planned from scratch on the sites its rebuilt tree held.

    A new buffer that lands exactly on a previous buffer of the same
    master takes its name, so it counts as kept.
    """
    _release_tree(plan, plan.clocks[clock.name].tree)
    fresh = plan.plan_clock(clock)
    plan.clocks[clock.name] = fresh
    places = {(value[0], round(value[1], 4), round(value[2], 4)): name for name, value in previous.buffers.items()}
    for placed in _buffers(fresh.tree):
        placed.name = places.get((placed.master, round(placed.x, 4), round(placed.y, 4)))
    return fresh


def _arrivals(problem, plan):
    out = {}
    for sink_id in problem.sinks:
        out[sink_id] = {mode: {c: plan.arrival(sink_id, mode, c) for c in problem.corners}
                        for mode in problem.modes if problem.period(mode, problem.sinks[sink_id].clock)}
    return out


def _wire(tree):
    return sum(_length(wire) for edge in tree.edges for wire in edge.wires)


def schedule_info(problem, plan, config_timing):
    slacks = schedule.Slacks(problem, plan.clock_terms)
    kept = sum(1 for values in plan.offsets.values() if any(abs(v) > 0.05 for v in values.values()))
    info = {"enabled": problem.settings["schedule_enable"], "timing": config_timing, "kept": bool(kept),
            "offsets": kept, "worst_before": None, "worst_after": None,
            "note": "offsets of the previous list kept, no schedule planned",
            "modes": {mode: {"before": dict(slacks.modes[mode]), "after": dict(slacks.modes[mode])}
                      for mode in problem.modes}}
    for figures in info["modes"].values():
        for side in figures.values():
            for key, value in side.items():
                if isinstance(value, float):
                    side[key] = round(value, 2)
    return info


# ------------------------------------------------------------------
# delta against the previous list
# ------------------------------------------------------------------

def _totals_table(problem, plan, previous, info, scratch):
    rows = {}
    for sink_id in sorted(problem.sinks):
        sink = problem.sinks[sink_id]
        row = {}
        for mode in problem.modes:
            if problem.period(mode, sink.clock) is None:
                continue
            row[mode] = {}
            for corner in problem.corners:
                arrival = info["before"].get(sink_id, {}).get(mode, {}).get(corner)
                planned = previous.planned[sink_id][corner]
                entry = {"before": None, "drop": None, "after": None, "scratch": None}
                if arrival is not None:
                    entry["before"] = round(arrival + planned[0], 2)
                    entry["drop"] = round(arrival + sink.insertion(corner, planned[1]), 2)
                for key, source in (("after", plan), ("scratch", scratch)):
                    value = source.arrival(sink_id, mode, corner) if source is not None else None
                    slew = source.sink_slew(sink_id, corner) if source is not None else None
                    if value is not None and slew is not None:
                        entry[key] = round(value + sink.insertion(corner, slew), 2)
                row[mode][corner] = entry
        rows[sink_id] = row
    return rows


def classify(previous, netlist):
    """Buffers kept, resized, moved, added and removed, and the nets that must be restated."""
    old = {name: (value[0], round(value[1], 4), round(value[2], 4)) for name, value in previous.buffers.items()}
    new = {name: (placed.master, round(placed.x, 4), round(placed.y, 4)) for name, placed in netlist.buffers}
    out = {"kept": [], "resized": [], "moved": [], "added": [], "removed": []}
    for name in sorted(set(old) | set(new)):
        if name not in new:
            out["removed"].append(name)
        elif name not in old:
            out["added"].append(name)
        elif old[name] == new[name]:
            out["kept"].append(name)
        elif old[name][1:] == new[name][1:]:
            out["resized"].append(name)
        else:
            out["moved"].append(name)
    touched = set(out["resized"]) | set(out["moved"]) | set(out["added"]) | set(out["removed"])
    restated = []
    for name, driver, loads, guide, pair in netlist.nets:
        flat = [emit.number(v) for point in emit._clean(guide) for v in point]
        previous_guide = previous.guides.get(name)
        same_guide = (previous_guide is not None and tuple(previous_guide[0]) == tuple(pair)
                      and [emit.number(v) for point in previous_guide[1] for v in point] == flat)
        pins = [driver] + list(loads)
        touches = any(pin.rsplit("/", 1)[0] in touched for pin in pins)
        if previous.nets.get(name) != (driver, list(loads)) or not same_guide or touches:
            restated.append(name)
    out["nets"] = restated
    return out


def write_delta(path, problem, netlist, previous, delta):
    """The delta list: expected trunk, removals, changed and new buffers, restated nets."""
    changed = set(delta["resized"]) | set(delta["moved"]) | set(delta["added"])
    restated = set(delta["nets"])
    part = emit.Netlist.__new__(emit.Netlist)
    part.problem = problem
    part.buffers = [(name, placed) for name, placed in netlist.buffers if name in changed]
    part.nets = [entry for entry in netlist.nets if entry[0] in restated]
    part.planned = netlist.planned
    expect = [(name, value[0], emit.number(value[1]), emit.number(value[2]))
              for name, value in sorted(previous.buffers.items())]
    removals = sorted(set(delta["resized"]) | set(delta["moved"]) | set(delta["removed"]))
    return emit.write(path, problem, part, kind="delta", expect=expect, removals=removals)


def scratch_summary(problem, previous, scratch, checks_of):
    """The from-scratch plan's size, what it keeps of the previous list, its spreads and status."""
    netlist = emit.Netlist(problem, scratch)
    old = {(value[0], round(value[1], 4), round(value[2], 4)) for value in previous.buffers.values()}
    kept = sum(1 for _, placed in netlist.buffers if (placed.master, round(placed.x, 4), round(placed.y, 4)) in old)
    data = checks_of(scratch, netlist)
    spread = {}
    for row in data["clocks"]:
        if row["spread"] is not None:
            spread[row["clock"]] = max(spread.get(row["clock"], 0.0), row["spread"])
    return {"buffers": len(netlist.buffers), "kept": kept, "spread": {k: round(v, 2) for k, v in spread.items()},
            "status": data["status"]}


def report_group(problem, plan, previous, info, netlist, scratch, scratch_info):
    delta = classify(previous, netlist)
    group = {"target": info["target"], "previous": info["previous"], "changed": info["changed"], "clocks": info["clocks"],
             "delta": dict(delta, wire=info["wire"]),
             "totals": _totals_table(problem, plan, previous, info, scratch),
             "scratch": scratch_info}
    return group, delta
