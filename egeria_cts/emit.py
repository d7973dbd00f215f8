# ------------------------------------------------------------------
# emit.py: change list writer
# ------------------------------------------------------------------

import re

from egeria_cts import lanes

SAFE = re.compile(r"[A-Za-z0-9_./:\-]+")

# Version 2 lists carry the abstracts fingerprint and the planned lines
VERSION = 2


def word(text):
    """One Tcl word, braced when it holds anything but plain name characters."""
    text = str(text)
    if SAFE.fullmatch(text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise ValueError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def words(items):
    return "{" + " ".join(word(item) for item in items) + "}"


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def safe_name(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


class Netlist:
    """Trunk buffers and nets of every clock, named in a fixed walk order."""

    def __init__(self, problem, plan, previous=None):
        self.problem = problem
        self.buffers = []
        self.nets = []
        self.net_wires = {}
        self.planned = planned_insertion(problem, plan)

        # An eco keeps the previous list's names: a buffer carries its own,
        # a net keeps the name of the previous net from the same driver, and
        # new names start above every name in use.
        self.reserved = set(previous.buffers) | set(previous.nets) if previous is not None else set()
        self.net_names = ({entry[0]: name for name, entry in previous.nets.items()}
                          if previous is not None else {})
        self.used = set()
        prefix = problem.settings["prefix"]
        for name in problem.order:
            clock_plan = plan.clocks.get(name)
            if clock_plan is None or not clock_plan.tree.root.children:
                continue
            self._clock(clock_plan, f"{prefix}{safe_name(name)}_", clock_plan.pair)
        self._check_overlap()

        # Trunk nets of different clocks that share a grid line would share
        # the router's tracks there, which it spreads with jogs and vias.
        self.net_wires, self.lanes = lanes.spread(problem, [(name, pair) for name, _, _, _, pair in self.nets],
                                                  self.net_wires, plan.graph)
        self.nets = [(name, driver, loads, _guide(self.net_wires[name]), pair)
                     for name, driver, loads, _, pair in self.nets]

    def wired_nets(self):
        """Each net with its driver, loads, one wire per load from the driver, and layer pair."""
        for name, driver, loads, guide, pair in self.nets:
            yield name, driver, loads, self.net_wires[name], pair

    def _check_overlap(self):
        """Stop on two trunk buffers sharing a site, which replay would reject."""
        rows = {}
        for name, placed in self.buffers:
            rows.setdefault(round(placed.y, 4), []).append((placed.x, placed.x + placed.width, name))
        for cells in rows.values():
            cells.sort()
            for (_, right, first), (left, _, second) in zip(cells, cells[1:]):
                if left < right - 1e-6:
                    raise RuntimeError(f"trunk buffers {first} and {second} overlap")

    def _clock(self, clock_plan, stem, pair):
        problem = self.problem
        counters = {"buf": 0, "net": 0}

        def fresh(kind):
            while True:
                name = f"{stem}{kind}{counters[kind]}"
                counters[kind] += 1
                if name not in self.reserved and name not in self.used:
                    return name

        def new_buffer(placed):
            name = placed.name if placed.name and placed.name not in self.used else fresh("buf")
            self.used.add(name)
            self.buffers.append((name, placed))
            return name

        root = problem.clocks[clock_plan.clock.name].root

        def new_net(driver, loads, guide, wires):
            # A port keeps its own net, whose name the netlist writer and the
            # parasitics must agree on; every other trunk net gets a new name
            if driver == root.pin and not root.driver:
                name = root.pin
            elif self.net_names.get(driver) and self.net_names[driver] not in self.used:
                name = self.net_names[driver]
            else:
                name = fresh("net")
            self.used.add(name)
            self.nets.append((name, driver, loads, guide, pair))
            self.net_wires[name] = wires

        def pins(name, placed):
            master = problem.buffer(placed.master)
            return f"{name}/{master.input_pin}", f"{name}/{master.output_pin}"

        def node_input(node, names):
            if node.kind == "sink":
                return node.sink.id
            return pins(names[id(node)], node.buffer)[0]

        names = {}

        def fan_out(node, driver):
            """The net from a root or tap to the first stage of each child edge."""
            children = [edge for edge in node.children if edge.child.kind == "sink" or edge.child.buffer]
            loads, wires = [], []
            for edge in children:
                if edge.buffers:
                    first = new_buffer(edge.buffers[0])
                    names[(id(edge), 0)] = first
                    loads.append(pins(first, edge.buffers[0])[0])
                else:
                    if edge.child.kind == "tap":
                        names[id(edge.child)] = new_buffer(edge.child.buffer)
                    loads.append(node_input(edge.child, names))
                wires.append(edge.wires[0])
            if not loads:
                return
            new_net(driver, loads, _guide(wires), wires)
            for edge in children:
                run_edge(edge)

        def run_edge(edge):
            child = edge.child
            if child.kind == "tap" and child.buffer is None:
                return
            for position, placed in enumerate(edge.buffers):
                name = names[(id(edge), position)]
                if position + 1 < len(edge.buffers):
                    following = new_buffer(edge.buffers[position + 1])
                    names[(id(edge), position + 1)] = following
                    load = pins(following, edge.buffers[position + 1])[0]
                else:
                    if child.kind == "tap":
                        names[id(child)] = new_buffer(child.buffer)
                    load = node_input(child, names)
                new_net(pins(name, placed)[1], [load], edge.wires[position + 1], [edge.wires[position + 1]])
            if child.kind == "tap":
                fan_out(child, pins(names[id(child)], child.buffer)[1])

        fan_out(clock_plan.tree.root, root.pin)


def planned_insertion(problem, plan):
    """Each planned sink's late insertion, slew and offset per corner, as the list records them."""
    out = {}
    for sink_id in sorted(problem.sinks):
        sink = problem.sinks[sink_id]
        slews = {corner: plan.sink_slew(sink_id, corner) for corner in problem.corners}
        if any(slew is None for slew in slews.values()):
            continue
        out[sink_id] = {corner: (sink.insertion(corner, slews[corner]), slews[corner], plan.offset(sink_id, corner))
                        for corner in problem.corners}
    return out


def _guide(wires):
    """One polyline through a net's wires, from one load through the driver to the other."""
    if len(wires) == 2:
        return list(reversed(wires[0])) + wires[1][1:]
    return [point for wire in wires for point in wire]


def write(path, problem, netlist, kind="full", expect=(), removals=()):
    lines = [f"# egeria-cts change list ({kind})",
             f"egeria::begin {kind} {VERSION}",
             "egeria::fingerprint " + words([item for key, digest in problem.fingerprint.items()
                                              for item in (key, digest)]),
             "egeria::expect_trunk " + words([item for entry in expect for item in entry])]
    for name in removals:
        lines.append(f"egeria::remove {word(name)}")
    for name, placed in netlist.buffers:
        lines.append(f"egeria::buffer {word(name)} {word(placed.master)} {number(placed.x)} "
                     f"{number(placed.y)} {placed.orient}")
    for name, driver, loads, guide, pair in netlist.nets:
        lines.append(f"egeria::net {word(name)} {word(driver)} {words(loads)}")
    for name, driver, loads, guide, pair in netlist.nets:
        flat = [number(value) for point in _clean(guide) for value in point]
        lines.append(f"egeria::guide {word(name)} {pair[0]} {pair[1]} {{{' '.join(flat)}}}")
    for sink_id, corners in getattr(netlist, "planned", {}).items():
        values = [item for corner in problem.corners
                  for item in (corner, f"{corners[corner][0]:.3f}", f"{corners[corner][1]:.3f}",
                               f"{corners[corner][2]:.3f}")]
        lines.append(f"egeria::planned {word(sink_id)} {{{' '.join(values)}}}")
    lines.append("egeria::commit")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return text


def _clean(points, tolerance=0.05):
    """Guide corners with sub-tolerance jogs between pin and track straightened out."""
    out = []
    for point in points:
        if out and abs(point[0] - out[-1][0]) < tolerance and abs(point[1] - out[-1][1]) < tolerance:
            continue
        if out and abs(point[0] - out[-1][0]) < tolerance:
            point = (out[-1][0], point[1])
        elif out and abs(point[1] - out[-1][1]) < tolerance:
            point = (point[0], out[-1][1])
        out.append(point)
    last = points[-1]
    if len(out) > 1 and abs(last[0] - out[-1][0]) < tolerance and abs(last[1] - out[-1][1]) < tolerance:
        out[-1] = last
    elif out[-1] != last:
        out.append(last)

    # The last pin keeps its exact place, so the run into it is moved onto it.
    for axis in (0, 1):
        index = len(out) - 2
        while index >= 1 and abs(out[index][axis] - last[axis]) < tolerance:
            moved = list(out[index])
            moved[axis] = last[axis]
            out[index] = tuple(moved)
            index -= 1
    # A collinear corner is dropped only when it lies between its neighbours. A
    # fan-out guide runs out to the driver and back along the same track, and
    # that turning point is the driver pin.
    merged = []
    for point in out:
        if len(merged) >= 2:
            (ax, ay), (bx, by) = merged[-2], merged[-1]
            px, py = point
            if ((ax == bx == px and min(ay, py) <= by <= max(ay, py))
                    or (ay == by == py and min(ax, px) <= bx <= max(ax, px))):
                merged[-1] = point
                continue
        merged.append(point)
    return [(round(x, 4), round(y, 4)) for x, y in merged]
