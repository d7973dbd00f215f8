# ------------------------------------------------------------------
# support.py: planner runs, change-list and report readers
# ------------------------------------------------------------------

import json
import os
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "tests" / "cases" / "problems"))

import make_problems  # noqa: E402

LAUNCHER = Path(os.environ.get("EGERIA_CTS", REPO / "bin" / "egeria-cts"))
TIMEOUT = 300
ERROR_PREFIX = "egeria-cts: error:"
REASON_CODES = {"BLOCKED_CHANNEL", "DONT_TOUCH", "INSERTION_OUT_OF_REACH",
                "CORNER_RATIO", "NO_SITE"}
ANALYSES = ("late", "early")


# ==================================================================
# Planner runs
# ==================================================================

@dataclass
class Run:
    problem: dict
    problem_path: Path
    out: Path
    status: int
    stdout: str
    stderr: str
    cached: dict = field(default_factory=dict)

    def describe(self):
        tail = (self.stdout + self.stderr).strip().splitlines()[-15:]
        return f"exit {self.status}, output:\n" + "\n".join(tail)

    def file(self, name):
        path = self.out / name
        if not path.is_file():
            pytest.fail(f"{name} was not written ({self.describe()})")
        return path

    def changes(self):
        if "changes" not in self.cached:
            self.cached["changes"] = ChangeList(self.file("changes.tcl").read_text())
        return self.cached["changes"]

    def report(self):
        if "report" not in self.cached:
            text = self.file("report.json").read_text()
            try:
                self.cached["report"] = Report(json.loads(text), self.problem)
            except json.JSONDecodeError as error:
                pytest.fail(f"report.json does not parse: {error}")
        return self.cached["report"]

    def require_success(self):
        if self.status != 0:
            pytest.fail(f"plan did not succeed: {self.describe()}")

    def error_lines(self):
        return [line for line in (self.stdout + self.stderr).splitlines() if line.strip()]

    def written_files(self):
        if not self.out.exists():
            return []
        return sorted(str(path) for path in self.out.rglob("*") if path.is_file())


def run_plan(problem, folder, out_name="out"):
    if not LAUNCHER.is_file():
        pytest.fail(f"planner launcher {LAUNCHER} does not exist")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    problem_path = make_problems.write(problem, folder / "problem.json")
    out = folder / out_name
    try:
        result = subprocess.run([str(LAUNCHER), "plan", str(problem_path), "--out", str(out)],
                                capture_output=True, text=True, timeout=TIMEOUT,
                                cwd=folder)
    except subprocess.TimeoutExpired:
        pytest.fail(f"plan did not finish within {TIMEOUT} s")
    return Run(problem, problem_path, out, result.returncode, result.stdout, result.stderr)


def planning_target(problem, clock, mode):
    settings = problem["settings"]
    period = next(m["periods"][clock] for m in problem["modes"] if m["name"] == mode)
    return settings["window_target"] * settings["window_fraction"] * period


# ==================================================================
# Change list
# ==================================================================

class TclError(Exception):
    pass


def tcl_words(text, split_commands=True):
    """Splits Tcl text into commands of words, keeping braced words raw."""
    commands, words, position, line = [], [], 0, 1
    start_line = 1

    def finish():
        nonlocal words
        if words:
            commands.append((start_line, words))
        words = []

    while position < len(text):
        char = text[position]
        if text.startswith("\\\n", position):
            position += 2
            line += 1
            continue
        if char in " \t\r":
            position += 1
            continue
        if char in "\n;" and split_commands:
            finish()
            line += char == "\n"
            position += 1
            continue
        if char == "\n":
            line += 1
            position += 1
            continue
        if not words:
            start_line = line
            if char == "#" and split_commands:
                while position < len(text) and text[position] != "\n":
                    position += 2 if text[position] == "\\" else 1
                continue
        if char == "{":
            depth, cursor = 1, position + 1
            while cursor < len(text) and depth:
                if text[cursor] == "\\":
                    cursor += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[cursor], 0)
                cursor += 1
            if depth:
                raise TclError(f"line {line}: unbalanced brace")
            word = text[position + 1:cursor - 1]
            line += word.count("\n")
            position = cursor
        elif char == '"':
            cursor = position + 1
            while cursor < len(text) and text[cursor] != '"':
                cursor += 2 if text[cursor] == "\\" else 1
            if cursor >= len(text):
                raise TclError(f"line {line}: unbalanced quote")
            word = text[position + 1:cursor]
            line += word.count("\n")
            position = cursor + 1
        else:
            cursor = position
            while cursor < len(text) and text[cursor] not in " \t\r\n" + (";" if split_commands else ""):
                cursor += 1
            word = text[position:cursor]
            if split_commands and any(mark in word for mark in "[$"):
                raise TclError(f"line {line}: substitution in {word!r}")
            position = cursor
        words.append(word)
    finish()
    return commands


def tcl_list(text):
    return [word for _, words in tcl_words(text, split_commands=False) for word in words]


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise TclError(f"line {line}: {word!r} is not a number") from None


@dataclass
class Buffer:
    name: str
    master: str
    x: float
    y: float
    orient: str
    line: int


class ChangeList:
    ARITY = {"egeria::begin": 2, "egeria::fingerprint": 1, "egeria::expect_trunk": 1,
             "egeria::buffer": 5, "egeria::remove": 1, "egeria::net": 3,
             "egeria::guide": 4, "egeria::planned": 2, "egeria::commit": 0}

    def __init__(self, text):
        self.commands = []
        self.buffers = []
        self.nets = {}
        self.guides = {}
        self.planned = {}
        self.fingerprint = None
        try:
            self.parse(text)
        except TclError as error:
            pytest.fail(f"changes.tcl: {error}")

    def parse(self, text):
        for line, words in tcl_words(text):
            command, arguments = words[0], words[1:]
            if command not in self.ARITY:
                raise TclError(f"line {line}: unknown command {command!r}")
            if len(arguments) != self.ARITY[command]:
                raise TclError(f"line {line}: {command} takes {self.ARITY[command]} "
                               f"arguments, got {len(arguments)}")
            self.commands.append((line, command, arguments))

            if command == "egeria::fingerprint":
                pairs = tcl_list(arguments[0])
                if len(pairs) % 2:
                    raise TclError(f"line {line}: odd fingerprint list")
                self.fingerprint = dict(zip(pairs[0::2], pairs[1::2]))
            elif command == "egeria::buffer":
                name, master, x, y, orient = arguments
                self.buffers.append(Buffer(name, master, number(x, line), number(y, line),
                                           orient, line))
            elif command == "egeria::net":
                name, driver, loads = arguments
                if name in self.nets:
                    raise TclError(f"line {line}: net {name} defined twice")
                self.nets[name] = (driver, tcl_list(loads))
            elif command == "egeria::planned":
                sink, values = arguments
                items = tcl_list(values)
                if len(items) % 4:
                    raise TclError(f"line {line}: planned values of {sink} are not CORNER INSERTION SLEW OFFSET groups")
                self.planned[sink] = {items[i]: tuple(number(item, line) for item in items[i + 1:i + 4])
                                      for i in range(0, len(items), 4)}
            elif command == "egeria::guide":
                net, horizontal, vertical, points = arguments
                coordinates = [number(word, line) for word in tcl_list(points)]
                self.guides.setdefault(net, []).append((horizontal, vertical, coordinates))

    def names(self):
        return [command for _, command, _ in self.commands]


# ==================================================================
# Report
# ==================================================================

class Report:
    """Report figures looked up by clock, mode, corner, analysis, sink or instance.

    The report format leaves the key layout of each group open, so every
    leaf is collected with the labels met on its way down (keys and string
    fields that name something in the problem).  The other keys on the
    way make up the leaf's field name.
    """

    def __init__(self, data, problem):
        self.data = data
        corners = {c["name"]: c["name"] for c in problem["corners"]}
        corners.update({c["role"]: c["name"] for c in problem["corners"]})
        self.labels = {
            "clock": {c["name"]: c["name"] for c in problem["clocks"]},
            "mode": {m["name"]: m["name"] for m in problem["modes"]},
            "corner": corners,
            "analysis": {a: a for a in ANALYSES},
            "sink": {s["id"]: s["id"] for s in problem["sinks"]},
            "instance": {s["instance"]: s["instance"] for s in problem["sinks"]},
        }

    def group(self, name):
        if not isinstance(self.data, dict) or name not in self.data:
            pytest.fail(f"report.json has no {name!r} group")
        return self.data[name]

    def classify(self, token):
        for kind, names in self.labels.items():
            if isinstance(token, str) and token in names:
                return kind, names[token]
        return None

    def leaves(self, name):
        found = []

        def walk(node, labels, path):
            if isinstance(node, dict):
                labels = dict(labels)
                for key, value in node.items():
                    label = self.classify(value) if isinstance(value, str) else None
                    if label and label[0] not in labels:
                        labels[label[0]] = label[1]
                for key, value in node.items():
                    label = self.classify(key)
                    if label:
                        walk(value, {**labels, label[0]: label[1]}, path)
                    else:
                        walk(value, labels, path + [key])
            elif isinstance(node, list) and node and all(isinstance(v, (dict, list)) for v in node) \
                    and any(isinstance(v, dict) for v in node):
                for value in node:
                    walk(value, labels, path)
            else:
                found.append((labels, ".".join(path), node))

        walk(self.group(name), {}, [])
        return found

    def find(self, group, field_test, numeric=False, **labels):
        """The one value whose field passes field_test and whose labels fit best."""
        best, best_score = [], -1
        for leaf_labels, field_name, value in self.leaves(group):
            tokens = set(re.split(r"[._\- ]+", field_name.lower()))
            if not field_test(tokens):
                continue
            if numeric and (isinstance(value, bool) or not isinstance(value, (int, float))):
                continue
            if any(leaf_labels.get(kind, wanted) != wanted for kind, wanted in labels.items()):
                continue
            score = sum(kind in leaf_labels for kind in labels)
            if score > best_score:
                best, best_score = [(field_name, value)], score
            elif score == best_score:
                best.append((field_name, value))
        values = {json.dumps(value, sort_keys=True) for _, value in best}
        if not best:
            pytest.fail(f"report group {group!r} has no matching figure for {labels}")
        if len(values) > 1:
            pytest.fail(f"report group {group!r} is ambiguous for {labels}: {best}")
        return best[0][1]

    def figure(self, group, field_test, **labels):
        value = self.find(group, field_test, numeric=True, **labels)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            pytest.fail(f"report group {group!r} gives {value!r} for {labels}, not a number")
        return float(value)

    # Clocks
    def spread(self, clock, mode, corner, analysis):
        return self.figure("clocks", lambda t: "spread" in t,
                           clock=clock, mode=mode, corner=corner, analysis=analysis)

    def window(self, clock, mode, corner, analysis):
        return self.figure("clocks", lambda t: "window" in t,
                           clock=clock, mode=mode, corner=corner, analysis=analysis)

    def target(self, clock, mode, corner, analysis):
        return self.figure("clocks", lambda t: "target" in t,
                           clock=clock, mode=mode, corner=corner, analysis=analysis)

    def spread_leaves(self):
        return [leaf for leaf in self.leaves("clocks")
                if "spread" in re.split(r"[._\- ]+", leaf[1].lower())]

    # Sinks
    def arrival(self, sink, mode, corner):
        return self.figure("sinks", lambda t: "arrival" in t, sink=sink, mode=mode, corner=corner)

    def total(self, sink, mode, corner):
        return self.figure("sinks", lambda t: "total" in t, sink=sink, mode=mode, corner=corner)

    def insertion(self, sink, corner):
        return self.figure("sinks", lambda t: "insertion" in t, sink=sink, corner=corner)

    def offset(self, sink, corner):
        return self.figure("sinks", lambda t: "offset" in t, sink=sink, corner=corner)

    def outside(self, sink):
        """Whether the sink is outside the window, from an inside, outside or status field."""
        for leaf_labels, field_name, value in self.leaves("sinks"):
            if leaf_labels.get("sink") != sink:
                continue
            key = field_name.split(".")[-1].lower()
            if key == "inside" and isinstance(value, bool):
                return not value
            if key == "outside" and isinstance(value, bool):
                return value
            if key == "status" and value in ("inside", "outside"):
                return value == "outside"
        pytest.fail(f"report gives no inside or outside state for sink {sink}")

    def reason(self, sink):
        reasons = [value for leaf_labels, field_name, value in self.leaves("sinks")
                   if leaf_labels.get("sink") == sink
                   and ("reason" in field_name.lower() or field_name.lower().endswith("code"))
                   and value not in (None, "")]
        return reasons

    # Lag
    def lag(self, clock, instance, mode, corner):
        return self.figure("lag", lambda t: "lag" in t or "predicted" in t,
                           clock=clock, instance=instance, mode=mode, corner=corner)

    def lag_window(self, clock, instance, mode, corner):
        value = self.find("lag", lambda t: "window" in t,
                          clock=clock, instance=instance, mode=mode, corner=corner)
        if not (isinstance(value, list) and len(value) == 2):
            pytest.fail(f"lag window for {clock} {instance} {mode} {corner} is {value!r}")
        return [float(v) for v in value]

    # Schedule
    def schedule_figure(self, mode, when, measure):
        names = {"wns": {"wns", "worst"}, "tns": {"tns", "total"}}[measure]
        return self.figure("schedule", lambda t: when in t and bool(t & names) and "hold" not in t,
                           mode=mode)

    def schedule_kept(self):
        flags = [value for _, field_name, value in self.leaves("schedule")
                 if "kept" in re.split(r"[._\- ]+", field_name.lower())]
        if not flags or not all(isinstance(flag, bool) for flag in flags):
            pytest.fail(f"schedule group gives no kept flag: {self.group('schedule')}")
        return flags

    # Trunk
    def worst_slew(self, corner):
        return self.figure("trunk", lambda t: "slew" in t, corner=corner)

    def buffer_count(self):
        return self.figure("trunk", lambda t: "count" in t or t in ({"buffers"}, {"buffer"}))

    def buffer_area(self):
        return self.figure("trunk", lambda t: "area" in t)


# ==================================================================
# RC trees read from SPEF
# ==================================================================

class RcTree:
    """Walks over a net's resistors, each (node, node, ohm), with its caps by node."""

    def neighbours(self):
        adjacency = {}
        for first, second, ohms in self.resistors:
            adjacency.setdefault(first, []).append((second, ohms))
            adjacency.setdefault(second, []).append((first, ohms))
        return adjacency

    def rooted(self, root):
        """Parent of every node reached from root, with the resistor to it, and the order reached."""
        adjacency = self.neighbours()
        parent = {root: (None, 0.0)}
        order = [root]
        for node in order:
            for other, ohms in adjacency.get(node, []):
                if other not in parent:
                    parent[other] = (node, ohms)
                    order.append(other)
        return parent, order

    def path(self, source, sink):
        """(node, ohm of the resistor into it) from source to sink, source left out."""
        parent, _ = self.rooted(source)
        assert sink in parent, f"net {self.name}: {sink} is not connected to {source}"
        steps = []
        node = sink
        while node != source:
            up, ohms = parent[node]
            steps.append((node, ohms))
            node = up
        return list(reversed(steps))

    def elmore(self, source, sink, pin_caps=None):
        """Elmore delay in ohm fF, each resistor times the cap beyond it, pin caps added."""
        pin_caps = pin_caps or {}
        parent, order = self.rooted(source)
        downstream = {node: self.caps.get(node, 0.0) + pin_caps.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        return sum(ohms * downstream[node] for node, ohms in self.path(source, sink))


class PassPlan:
    """A plan that a fake make hands to the refinement loop, numbered by pass."""

    def __init__(self, number):
        self.number = number
        self.measured = None

    def arrival(self, *arguments, **keywords):
        return None
