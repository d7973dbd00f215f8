# ------------------------------------------------------------------
# eco_support.py: eco runs, trunk trees and delta replay in Python
# ------------------------------------------------------------------

import re
import shutil
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

import pytest

import support
from support import make_problems

CHANGE_LIMIT = 0.5
FIGURE_TOLERANCE = 0.02
LEVELS = ("kept", "local", "target", "replan")
CLASSES = ("kept", "resized", "moved", "added", "removed")


# ==================================================================
# Previous lists
# ==================================================================

def without_planned(text):
    return "".join(line for line in text.splitlines(keepends=True)
                   if not line.startswith("egeria::planned "))


def with_begin(text, kind, version):
    return re.sub(r"^egeria::begin \S+ \S+", f"egeria::begin {kind} {version}", text,
                  count=1, flags=re.M)


def with_fingerprint(text, key, digest=None):
    """Sets one fingerprint key, or drops it when digest is None."""
    def edit(match):
        words = support.tcl_list(match.group(1))
        pairs = dict(zip(words[0::2], words[1::2]))
        if digest is None:
            pairs.pop(key, None)
        else:
            pairs[key] = digest
        return "egeria::fingerprint {" + " ".join(f"{k} {v}" for k, v in pairs.items()) + "}"
    return re.sub(r"^egeria::fingerprint \{([^}]*)\}", edit, text, count=1, flags=re.M)


def version_1(text):
    return with_fingerprint(with_begin(without_planned(text), "full", 1), "abstracts")


def with_master(text, buffer, master):
    return re.sub(rf"^(egeria::buffer {re.escape(buffer)}) \S+", rf"\1 {master}", text,
                  count=1, flags=re.M)


def without_load(text, load):
    """Takes a sink off the net that loads it, with its guide left as it was."""
    def edit(match):
        loads = [item for item in support.tcl_list(match.group(3)) if item != load]
        return f"{match.group(1)} {match.group(2)} {{{' '.join(loads)}}}"
    return re.sub(rf"^(egeria::net \S+) (\S+) \{{([^}}]*\b{re.escape(load)}\b[^}}]*)\}}", edit,
                  text, count=1, flags=re.M)


def without_planned_line(text, sink):
    return "".join(line for line in text.splitlines(keepends=True)
                   if not line.startswith(f"egeria::planned {sink} "))


# ==================================================================
# Eco runs
# ==================================================================

@dataclass
class Eco:
    """One plan --previous run: its folders, its process and what it wrote."""
    name: str
    problem: dict
    folder: Path
    previous_path: Path
    planned_from: Path = None
    base_problem: dict = None
    previous_report: Path = None
    process: object = None
    run: support.Run = None
    cached: dict = field(default_factory=dict)

    @property
    def out(self):
        return self.folder / "out"

    def start(self):
        if not support.LAUNCHER.is_file():
            pytest.fail(f"planner launcher {support.LAUNCHER} does not exist")
        problem_path = make_problems.write(self.problem, self.folder / "problem.json")
        command = [str(support.LAUNCHER), "plan", str(problem_path),
                   "--previous", str(self.previous_path), "--out", str(self.out)]
        self.stdout = open(self.folder / "stdout.txt", "w")
        self.stderr = open(self.folder / "stderr.txt", "w")
        self.process = subprocess.Popen(command, cwd=self.folder, stdout=self.stdout,
                                        stderr=self.stderr, text=True)
        self.problem_path = problem_path

    def finish(self):
        if self.run is not None:
            return self.run
        try:
            status = self.process.wait(timeout=support.TIMEOUT)
        except subprocess.TimeoutExpired:
            self.process.kill()
            status = "timeout"
        self.stdout.close()
        self.stderr.close()
        self.run = support.Run(self.problem, self.problem_path, self.out,
                               status if status != "timeout" else -9,
                               (self.folder / "stdout.txt").read_text(),
                               (self.folder / "stderr.txt").read_text())
        if status == "timeout":
            pytest.fail(f"eco {self.name} did not finish within {support.TIMEOUT} s")
        return self.run

    # Outputs
    def require_success(self):
        self.finish().require_success()
        return self

    def merged(self):
        if "merged" not in self.cached:
            self.cached["merged"] = self.finish().changes()
        return self.cached["merged"]

    def delta(self):
        if "delta" not in self.cached:
            self.cached["delta"] = support.ChangeList(self.finish().file("changes_delta.tcl").read_text())
        return self.cached["delta"]

    def previous(self):
        if "previous" not in self.cached:
            self.cached["previous"] = support.ChangeList(self.previous_path.read_text())
        return self.cached["previous"]

    def planned(self):
        """The full list whose planned lines the previous list stands for."""
        if "planned" not in self.cached:
            self.cached["planned"] = support.ChangeList((self.planned_from or self.previous_path).read_text())
        return self.cached["planned"]

    def report(self):
        return self.finish().report()

    def eco_group(self):
        return self.report().group("eco")


def prepare(name, folder, problem, previous_text, report_path=None):
    """Writes the previous list, with report.json beside it when given, and the problem."""
    folder = Path(folder)
    previous = folder / "previous"
    previous.mkdir(parents=True, exist_ok=True)
    path = previous / "changes.tcl"
    path.write_text(previous_text)
    if report_path is not None:
        shutil.copy(report_path, previous / "report.json")
    return Eco(name, problem, folder, path)


def run_all(ecos):
    for eco in ecos:
        eco.start()
    for eco in ecos:
        eco.finish()


# ==================================================================
# Planned figures
# ==================================================================

def interpolate(xs, ys, x):
    """Linear in the table, extended along the end segments."""
    index = 1
    while index < len(xs) - 1 and x > xs[index]:
        index += 1
    x0, x1, y0, y1 = xs[index - 1], xs[index], ys[index - 1], ys[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def insertion_at(sink, corner, slew):
    table = sink["insertion"][corner]
    return interpolate(table["slew"], table["late"], slew)


def changed_sinks(problem, previous):
    """Sinks whose present insertion at the planned slew moved by more than 0.5 ps."""
    changed = set()
    for sink in problem["sinks"]:
        planned = previous.planned[sink["id"]]
        for corner, (insertion, slew, _) in planned.items():
            if abs(insertion_at(sink, corner, slew) - insertion) > CHANGE_LIMIT:
                changed.add(sink["id"])
    return changed


def corner_names(problem):
    return [corner["name"] for corner in problem["corners"]]


def mode_names(problem):
    return [mode["name"] for mode in problem["modes"]]


def spread(values):
    return max(values) - min(values)


# ==================================================================
# Trunk trees
# ==================================================================

def buffer_masters(problem):
    return {entry["master"]: entry for entry in problem["buffers"]}


class Trunk:
    """The trees of a change list: each buffer's driver, its loads and the sinks below it."""

    def __init__(self, changes, problem):
        self.changes = changes
        self.problem = problem
        self.buffers = {buffer.name: buffer for buffer in changes.buffers}
        self.sinks = {sink["id"]: sink for sink in problem["sinks"]}
        self.net_of_load = {}
        self.net_of_driver = {}
        for name, (driver, loads) in changes.nets.items():
            self.net_of_driver[driver] = name
            for load in loads:
                self.net_of_load[load] = name
        self.input_pin = {name: buffer_masters(problem)[buffer.master]["input_pin"]
                          for name, buffer in self.buffers.items()
                          if buffer.master in buffer_masters(problem)}
        self.output_pin = {name: buffer_masters(problem)[buffer.master]["output_pin"]
                           for name, buffer in self.buffers.items()
                           if buffer.master in buffer_masters(problem)}
        self.clock_of = {}
        self.below = {}
        for clock in problem["clocks"]:
            self.walk(clock["name"], clock["root"]["pin"])

    def loads_of(self, pin):
        net = self.net_of_driver.get(pin)
        return self.changes.nets[net][1] if net else []

    def walk(self, clock, pin):
        """Sinks below a driver pin, filling clock_of and below for every buffer passed."""
        reached = []
        for load in self.loads_of(pin):
            instance = load.rpartition("/")[0]
            if instance in self.buffers:
                self.clock_of[instance] = clock
                sinks = self.walk(clock, f"{instance}/{self.output_pin.get(instance, 'Y')}")
                self.below[instance] = frozenset(sinks)
                reached += sinks
            else:
                reached.append(load)
        return reached

    def driver_instance(self, pin):
        net = self.net_of_load.get(pin)
        if net is None:
            return None
        return self.changes.nets[net][0].rpartition("/")[0]

    def path_nets(self, pin):
        """Nets from the clock root down to the pin, the master clock's way in included."""
        nets = []
        while pin in self.net_of_load:
            net = self.net_of_load[pin]
            nets.append(net)
            driver = self.changes.nets[net][0]
            instance = driver.rpartition("/")[0]
            if instance in self.buffers:
                pin = f"{instance}/{self.input_pin.get(instance, 'A')}"
            else:
                clock = next((c for c in self.problem["clocks"] if c["root"]["pin"] == driver), None)
                if clock is None or not clock["generated"]:
                    break
                pin = clock["generated"]["through"]
        return list(reversed(nets))

    def path_buffers(self, pin):
        return [self.changes.nets[net][0].rpartition("/")[0] for net in self.path_nets(pin)
                if self.changes.nets[net][0].rpartition("/")[0] in self.buffers]

    def is_tap(self, instance):
        return len(self.loads_of(f"{instance}/{self.output_pin.get(instance, 'Y')}")) > 1

    def edges(self):
        """Chains keyed by clock and the sinks below the edge's lower end, top buffer first.

        Taps end edges and belong to no chain.
        """
        chains = {}
        for name in self.buffers:
            if name not in self.below or self.is_tap(name):
                continue
            end = name
            while not self.is_tap(end):
                loads = self.loads_of(f"{end}/{self.output_pin[end]}")
                instance = loads[0].rpartition("/")[0] if loads else None
                if instance not in self.buffers:
                    break
                end = instance
            key = (self.clock_of[name], self.below[end])
            chains.setdefault(key, []).append(name)

        # Top-down order by depth
        depth = {name: len(self.path_nets(f"{name}/{self.input_pin[name]}")) for name in self.below}
        for key in chains:
            chains[key].sort(key=lambda name: depth[name])
        for name in self.below:
            if self.is_tap(name):
                chains.setdefault((self.clock_of[name], self.below[name]), [])
        for sink in self.sinks:
            chains.setdefault((self.sinks[sink]["clock"], frozenset([sink])), [])
        return chains


def place(buffer):
    return (round(buffer.x, 4), round(buffer.y, 4))


def classify(previous, merged):
    """kept, resized, moved, added and removed buffer names by name, master and place."""
    before = {buffer.name: buffer for buffer in previous.buffers}
    after = {buffer.name: buffer for buffer in merged.buffers}
    classes = {name: set() for name in CLASSES}
    for name, buffer in before.items():
        if name not in after:
            classes["removed"].add(name)
        elif place(after[name]) != place(buffer):
            classes["moved"].add(name)
        elif after[name].master != buffer.master:
            classes["resized"].add(name)
        else:
            classes["kept"].add(name)
    classes["added"] = set(after) - set(before)
    return classes


def simplified(coordinates):
    """Guide points with repeated points and points inside a straight run taken out."""
    points = []
    for point in zip(coordinates[0::2], coordinates[1::2]):
        point = (round(point[0], 4), round(point[1], 4))
        if points and points[-1] == point:
            continue
        if len(points) >= 2:
            (ax, ay), (bx, by) = points[-2], points[-1]
            if (ax == bx == point[0]) or (ay == by == point[1]):
                points[-1] = point
                continue
        points.append(point)
    return points


def net_form(changes, name):
    driver, loads = changes.nets[name]
    guides = [(horizontal, vertical, tuple(coordinates))
              for horizontal, vertical, coordinates in changes.guides.get(name, [])]
    return driver, tuple(loads), tuple(guides)


def net_shape(changes, name):
    driver, loads = changes.nets[name]
    guides = [(horizontal, vertical, tuple(simplified(coordinates)))
              for horizontal, vertical, coordinates in changes.guides.get(name, [])]
    return driver, tuple(sorted(loads)), tuple(guides)


# ==================================================================
# Delta replay
# ==================================================================

def apply_delta(previous, delta):
    """Buffers, nets and guides after the delta's removes, buffers and nets, as commit edits them."""
    buffers = {buffer.name: (buffer.master, place(buffer), buffer.orient) for buffer in previous.buffers}
    nets = {name: [driver, list(loads)] for name, (driver, loads) in previous.nets.items()}
    guides = {name: list(entries) for name, entries in previous.guides.items()}

    def drop_pins(instance):
        for entry in nets.values():
            if entry[0] and entry[0].rpartition("/")[0] == instance:
                entry[0] = None
            entry[1] = [load for load in entry[1] if load.rpartition("/")[0] != instance]

    for _, command, arguments in delta.commands:
        if command == "egeria::remove":
            buffers.pop(arguments[0], None)
            drop_pins(arguments[0])
    for buffer in delta.buffers:
        buffers[buffer.name] = (buffer.master, place(buffer), buffer.orient)
    for name, (driver, loads) in delta.nets.items():
        for other, entry in nets.items():
            if other == name:
                continue
            if entry[0] == driver:
                entry[0] = None
            entry[1] = [load for load in entry[1] if load not in loads]
        nets[name] = [driver, list(loads)]
        guides[name] = list(delta.guides.get(name, []))
    for name in [name for name, (driver, loads) in nets.items() if driver is None and not loads]:
        del nets[name]
        guides.pop(name, None)
    return buffers, {name: (driver, loads) for name, (driver, loads) in nets.items()}, guides


def list_state(changes):
    buffers = {buffer.name: (buffer.master, place(buffer), buffer.orient) for buffer in changes.buffers}
    nets = {name: (driver, list(loads)) for name, (driver, loads) in changes.nets.items()}
    guides = {name: list(entries) for name, entries in changes.guides.items()}
    return buffers, nets, guides


def expected_trunk(changes):
    words = []
    for _, command, arguments in changes.commands:
        if command == "egeria::expect_trunk":
            words += support.tcl_list(arguments[0])
    if len(words) % 4:
        pytest.fail(f"expect_trunk has {len(words)} words, not NAME MASTER X Y groups")
    return {words[i]: (words[i + 1], (round(float(words[i + 2]), 4), round(float(words[i + 3]), 4)))
            for i in range(0, len(words), 4)}


def removed_names(changes):
    return [arguments[0] for _, command, arguments in changes.commands if command == "egeria::remove"]


def name_number(name):
    match = re.fullmatch(r"(.*?)(\d+)", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)
