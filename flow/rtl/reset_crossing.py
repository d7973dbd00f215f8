#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_crossing.py: registers hit by another domain's reset
# ------------------------------------------------------------------

import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict, deque

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

POINTS = {
    "mini":      ["-GMINI=1", "-GNCH=4"],
    "full":      ["-GMINI=0", "-GNCH=4"],
    "mini-nch5": ["-GMINI=1", "-GNCH=5"],
    "full-nch5": ["-GMINI=0", "-GNCH=5"],
    "default":   [],
}
CHIP_POINTS = ["mini", "full", "mini-nch5", "full-nch5"]

KIT_LIBERTY = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "fakeram7_*.lib",
]

# cell models
BITWISE = {"$and", "$or", "$xor", "$xnor", "$bweqx"}
UNARY = {"$not", "$pos", "$buf"}
WHOLE = {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub",
    "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$lut", "$sop", "$alu",
    "$lcu", "$fa", "$macc", "$macc_v2", "$tribuf", "$concat", "$slice",
}
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
         "$aldff", "$aldffe", "$dffsr", "$dffsre"}
DATA_PINS = ("D", "EN", "SRST")
ASYNC_PINS = ("ARST", "ALOAD", "AD", "SET", "CLR")
READ_PORTS = {"$memrd", "$memrd_v2"}
MEMORY_PORTS = {"$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}


class Undecided(Exception):
    pass


class Register:
    __slots__ = ("name", "q", "inputs", "asyncs", "copies")

    def __init__(self, name, q, inputs, asyncs, copies):
        self.name = name
        self.q = q
        self.inputs = inputs
        self.asyncs = asyncs
        self.copies = copies


class Graph:
    def __init__(self):
        self.forward = defaultdict(list)
        self.backward = defaultdict(list)
        self.hubs = 0
        self.checked = []
        self.async_of = defaultdict(list)
        self.plain_registers = 0
        self.plain_bits = 0
        self.memories = set()
        self.flop_q = set()

    def link(self, source, target):
        if isinstance(source, int) and isinstance(target, int):
            self.forward[source].append(target)
            self.backward[target].append(source)

    def fan(self, sources, targets):
        sources = [bit for bit in sources if isinstance(bit, int)]
        targets = [bit for bit in targets if isinstance(bit, int)]
        if not sources or not targets:
            return
        if len(sources) == 1 or len(targets) == 1:
            for source in sources:
                for target in targets:
                    self.link(source, target)
            return
        # A node of its own keeps a wide cell at inputs plus outputs edges.
        self.hubs -= 1
        for source in sources:
            self.link(source, self.hubs)
        for target in targets:
            self.link(self.hubs, target)


# ------------------------------------------------------------------
# Sources and kit views
# ------------------------------------------------------------------
def source_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(glob.glob(os.path.join(path, "*.sv")))
            if not found:
                raise Undecided(f"no .sv files in {path}")
            files += [name for name in found if name.endswith("_pkg.sv")]
            files += [name for name in found if not name.endswith("_pkg.sv")]
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise Undecided(f"missing RTL {path}")
    for name in files:
        if re.search(r"\s", name):
            raise Undecided(f"white space in file name {name}")
    return [os.path.abspath(name) for name in files]


def kit_liberty(work, given):
    if given:
        patterns = given
    else:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Undecided("FLOW_HOME is not set and no --liberty is given")
        folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
        patterns = [os.path.join(folder, name) for name in KIT_LIBERTY]
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise Undecided(f"missing Liberty file {pattern}")
        paths += found

    # Yosys reads plain Liberty only, so gzipped views are unpacked once.
    unpacked = os.path.join(work, "liberty")
    os.makedirs(unpacked, exist_ok=True)
    plain = []
    for path in paths:
        if not path.endswith(".gz"):
            plain.append(os.path.abspath(path))
            continue
        copy = os.path.join(unpacked, os.path.basename(path)[:-3])
        if not os.path.exists(copy) or os.path.getmtime(copy) < os.path.getmtime(path):
            with gzip.open(path, "rb") as packed, open(copy + ".part", "wb") as handle:
                shutil.copyfileobj(packed, handle)
            os.replace(copy + ".part", copy)
        plain.append(copy)
    return plain


def kit_kinds(liberty, wanted):
    kinds = {}
    for path in liberty:
        if not wanted - kinds.keys():
            break
        with open(path, errors="replace") as handle:
            text = handle.read()
        for name in sorted(wanted - kinds.keys()):
            start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
            if not start:
                continue
            depth, end = 1, start.end()
            for brace in re.finditer(r"[{}]", text[start.end():]):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    end = start.end() + brace.start()
                    break
            body = text[start.end():end]
            if re.search(r"\bmemory\s*\(", body):
                kinds[name] = "macro"
            elif re.search(r"\b(ff|ff_bank|latch|latch_bank|statetable)\s*\(", body):
                kinds[name] = "sequential"
            else:
                kinds[name] = "logic"
    return kinds


# ------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------
def elaborate(files, liberty, top, point, folder, timeout):
    if not shutil.which("yosys"):
        raise Undecided("yosys is not on PATH")
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "netlist.json")
    log = os.path.join(folder, "elaborate.log")
    script = os.path.join(folder, "elaborate.ys")
    for stale in (netlist, log, os.path.join(folder, "reset_crossing.rpt")):
        if os.path.exists(stale):
            os.remove(stale)
    lines = [f"read_liberty -lib {path}" for path in liberty]
    lines += [
        " ".join(["read_slang", "--top", top] + POINTS[point] + files),
        f"hierarchy -top {top} -purge_lib",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Undecided(f"yosys ran past {timeout} s (log {log})")
    if result.returncode != 0 or not os.path.exists(netlist):
        text = result.stdout
        if os.path.exists(log):
            with open(log, errors="replace") as handle:
                text = handle.read() + text
        errors = [line.strip() for line in text.splitlines()
                  if re.match(r"\s*(ERROR|error)\b", line) or ": error:" in line]
        reason = errors[0] if errors else f"exit status {result.returncode}"
        raise Undecided(f"yosys failed: {reason} (log {log})")
    try:
        with open(netlist) as handle:
            modules = json.load(handle).get("modules", {})
    except (OSError, ValueError) as error:
        raise Undecided(f"unreadable netlist {netlist}: {error}")
    if top not in modules:
        raise Undecided(f"netlist {netlist} has no module {top}")
    return modules[top]


# ------------------------------------------------------------------
# Netlist graph
# ------------------------------------------------------------------
def number(cell, name):
    value = str(cell.get("parameters", {}).get(name, "0"))
    return int(value, 2) if value and set(value) <= {"0", "1"} else 0


def outputs_of(cell):
    directions = cell.get("port_directions", {})
    return [port for port, way in directions.items() if way in ("output", "inout")]


def register_name(cell_name, q, names):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    known = names.get(q[0]) if q and isinstance(q[0], int) else None
    if known:
        return known
    return cell_name.lstrip("\\")


def net_names(module):
    ranked = {}
    for name, net in module.get("netnames", {}).items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if width == 1 else f"{name}[{index}]"
            # The declaring instance is the deepest one holding the net.
            rank = (-name.count("."), len(name))
            if bit not in ranked or rank < ranked[bit][0]:
                ranked[bit] = (rank, label)
    return {bit: label for bit, (_, label) in ranked.items()}


def build(module, liberty):
    graph = Graph()
    cells = module.get("cells", {})
    kit_types = {cell["type"] for cell in cells.values() if not cell["type"].startswith("$")}
    kinds = kit_kinds(liberty, kit_types) if kit_types else {}
    names = None

    for cell_name, cell in sorted(cells.items()):
        kind = cell["type"]
        pins = cell.get("connections", {})

        if kind in MEMORY_PORTS:
            graph.memories.add(cell["parameters"].get("MEMID", cell_name))
            continue
        if "port_directions" not in cell:
            raise Undecided(f"cell {cell_name} of type {kind} has no port directions")
        if not outputs_of(cell):
            continue

        if kind in BITWISE or kind in UNARY:
            for port in ("A", "B") if kind in BITWISE else ("A",):
                side = pins[port]
                signed = number(cell, port + "_SIGNED")
                for index, target in enumerate(pins["Y"]):
                    if index < len(side):
                        graph.link(side[index], target)
                    elif signed and side:
                        graph.link(side[-1], target)
        elif kind == "$mux":
            for index, target in enumerate(pins["Y"]):
                graph.link(pins["A"][index], target)
                graph.link(pins["B"][index], target)
            graph.fan(pins["S"], pins["Y"])
        elif kind == "$bwmux":
            for index, target in enumerate(pins["Y"]):
                for port in ("A", "B", "S"):
                    graph.link(pins[port][index], target)
        elif kind in ("$pmux", "$bmux"):
            width = len(pins["Y"])
            choices = pins["B"] if kind == "$pmux" else pins["A"]
            for index, target in enumerate(pins["Y"]):
                if kind == "$pmux":
                    graph.link(pins["A"][index], target)
                for choice in range(index, len(choices), width):
                    graph.link(choices[choice], target)
            graph.fan(pins["S"], pins["Y"])
        elif kind == "$demux":
            width = len(pins["A"])
            for index, target in enumerate(pins["Y"]):
                graph.link(pins["A"][index % width], target)
            graph.fan(pins["S"], pins["Y"])
        elif kind in WHOLE or kinds.get(kind) == "logic":
            directions = cell["port_directions"]
            inputs = [bit for port, way in directions.items() if way == "input"
                      for bit in pins.get(port, [])]
            outputs = [bit for port in outputs_of(cell) for bit in pins.get(port, [])]
            graph.fan(inputs, outputs)
        elif kind in READ_PORTS:
            graph.memories.add(cell["parameters"].get("MEMID", cell_name))
            if number(cell, "CLK_ENABLE") == 0:
                graph.fan(pins.get("ADDR", []) + pins.get("EN", []), pins["DATA"])
            elif any(isinstance(bit, int) for bit in pins.get("ARST", [])):
                raise Undecided(f"memory read port {cell_name} has an asynchronous reset")
        elif kind in FLOPS:
            q = pins["Q"]
            inputs = {bit for port in DATA_PINS for bit in pins.get(port, []) if isinstance(bit, int)}
            asyncs = {bit for port in ASYNC_PINS for bit in pins.get(port, []) if isinstance(bit, int)}
            graph.flop_q.update(bit for bit in q if isinstance(bit, int))
            if not asyncs:
                graph.plain_registers += 1
                graph.plain_bits += len(q)
                continue
            if names is None:
                names = net_names(module)
            copies = (kind == "$adff" or
                      (kind == "$aldff" and not any(isinstance(bit, int) for bit in pins["AD"])))
            copies = copies and all(isinstance(bit, int) for bit in pins["D"])
            register = Register(register_name(cell_name, q, names),
                                [bit for bit in q if isinstance(bit, int)], inputs, asyncs, copies)
            graph.checked.append(register)
            for bit in asyncs:
                graph.async_of[bit].append(len(graph.checked) - 1)
        elif kinds.get(kind) == "macro":
            graph.memories.add(cell_name)
        elif kinds.get(kind) == "sequential":
            raise Undecided(f"kit cell {kind} ({cell_name}) is sequential and is not modelled")
        else:
            raise Undecided(f"cell type {kind} ({cell_name}) is not modelled")

    if not graph.checked and not graph.plain_registers and not graph.memories:
        raise Undecided("the netlist holds no registers")
    return graph


# ------------------------------------------------------------------
# Reset events
# ------------------------------------------------------------------
def reach(graph, starts):
    seen = set(starts)
    queue = deque(seen)
    forward = graph.forward
    while queue:
        for target in forward.get(queue.popleft(), ()):
            if target not in seen:
                seen.add(target)
                queue.append(target)
    return seen


def cleared_by(graph, port_reach):
    cleared = set()
    seen = set(port_reach)
    queue = deque(seen)
    while queue:
        node = queue.popleft()
        for index in graph.async_of.get(node, ()):
            if index in cleared:
                continue
            cleared.add(index)
            for bit in graph.checked[index].q:
                if bit not in seen:
                    seen.add(bit)
                    queue.append(bit)
        for target in graph.forward.get(node, ()):
            if target not in seen:
                seen.add(target)
                queue.append(target)
    return cleared


def nearest_source(graph, starts, allowed, owner):
    seen = {bit for bit in starts if bit in allowed}
    queue = deque(sorted(seen))
    while queue:
        node = queue.popleft()
        if node in owner:
            return graph.checked[owner[node]].name
        for source in graph.backward.get(node, ()):
            if source in allowed and source not in seen:
                seen.add(source)
                queue.append(source)
    return "?"


def analyse(module, graph):
    pads = []
    for port, info in sorted(module.get("ports", {}).items()):
        if info.get("direction") not in ("input", "inout"):
            continue
        width = len(info["bits"])
        for index, bit in enumerate(info["bits"]):
            if not isinstance(bit, int):
                continue
            port_reach = reach(graph, [bit])
            if any(node in graph.async_of for node in port_reach):
                pads.append((port if width == 1 else f"{port}[{index}]", bit, port_reach))
    if not pads:
        raise Undecided("no pad reaches an asynchronous clear or set")

    # A register that copies other registers' outputs or pad bits, bit
    # for bit and with no enable, is a synchronizer stage. Whether the
    # copied bits may change together is the crossing's own concern.
    pad_bits = {bit for _, bit, _ in pads}
    copy_sources = graph.flop_q | pad_bits
    synchronizers = {index for index, register in enumerate(graph.checked)
                     if register.copies and register.inputs <= copy_sources}

    cleared = {}
    violations = []
    stages = []
    for pad, bit, port_reach in pads:
        cleared[pad] = cleared_by(graph, port_reach)
        owner = {q: index for index in cleared[pad] for q in graph.checked[index].q}
        register_reach = reach(graph, list(owner))
        for index, register in enumerate(graph.checked):
            if index in cleared[pad]:
                continue
            if not register.inputs.isdisjoint(register_reach):
                if index in synchronizers:
                    stages.append((register.name, pad))
                else:
                    source = nearest_source(graph, register.inputs, register_reach, owner)
                    violations.append((register.name, pad, source))
            elif not register.inputs.isdisjoint(port_reach):
                stages.append((register.name, pad))
    return pads, cleared, sorted(violations), sorted(stages)


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def table(rows, heading):
    widths = [max(len(str(row[column])) for row in [heading] + rows)
              for column in range(len(heading))]
    lines = []
    for row in [heading] + rows:
        cells = [str(value).ljust(width) for value, width in zip(row, widths)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def report(top, point, files, graph, pads, cleared, violations, stages):
    flags = " ".join(POINTS[point]) or "own parameter values"
    folders = sorted({os.path.dirname(name) for name in files})
    lines = [f"Reset crossings of {top}, point {point} ({flags})",
             f"RTL: {len(files)} files in {', '.join(folders)}",
             f"Registers with an asynchronous clear or set: {len(graph.checked)}",
             ""]

    rows = []
    for pad, _, _ in pads:
        bits = sum(len(graph.checked[index].q) for index in cleared[pad])
        hits = sum(1 for violation in violations if violation[1] == pad)
        rows.append((pad, len(cleared[pad]), bits, hits))
    lines.append(f"Pads: {len(pads)}")
    lines += table(rows, ("pad", "registers cleared", "bits", "violations"))
    lines.append("")

    lines.append(f"Violations: {len(violations)}")
    if violations:
        lines += table(violations, ("register", "pad", "source"))
    lines.append("")

    lines.append(f"Synchronizer first stages: {len(stages)}")
    if stages:
        lines += table(stages, ("register", "pad"))
    lines.append("")

    lines.append(f"Not checked: {graph.plain_registers} registers ({graph.plain_bits} bits) "
                 f"and {len(graph.memories)} memories without an asynchronous clear or set")
    lines.append(f"Result: {'FAIL' if violations else 'PASS'} (violations: {len(violations)})")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description="Elaborate the RTL and list registers whose data or enable can be hit "
                    "by an asynchronous reset that does not clear them.",
        epilog="Exit status 0 when no register is hit, 1 on violations, 2 when the check "
               "cannot be decided.")
    parser.add_argument("--rtl", action="append", metavar="PATH",
                        help="RTL folder (every .sv file in it) or file, repeatable "
                             "(default tests/cases/rtl)")
    parser.add_argument("--top", default="mc_chip")
    parser.add_argument("--point", action="append", choices=list(POINTS),
                        help="parameter point, repeatable (default the four mc_chip points); "
                             "'default' keeps the top's own values")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "rtl", "reset_crossing"))
    parser.add_argument("--liberty", action="append", metavar="FILE",
                        help="Liberty file or pattern, repeatable (default the ASAP7 RVT TT "
                             "views and fakeram7 macros under $FLOW_HOME)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per elaboration")
    options = parser.parse_args()

    points = options.point or CHIP_POINTS
    failed = 0
    try:
        files = source_files(options.rtl or [os.path.join(REPO, "tests", "cases", "rtl")])
        os.makedirs(options.work, exist_ok=True)
        liberty = kit_liberty(options.work, options.liberty)
        for point in points:
            started = time.monotonic()
            folder = os.path.join(options.work, point)
            try:
                module = elaborate(files, liberty, options.top, point, folder, options.timeout)
                graph = build(module, liberty)
                pads, cleared, violations, stages = analyse(module, graph)
            except Undecided as error:
                raise Undecided(f"{point}: {error}")
            text = report(options.top, point, files, graph, pads, cleared, violations, stages)
            path = os.path.join(folder, "reset_crossing.rpt")
            with open(path, "w") as handle:
                handle.write(text)
            seconds = time.monotonic() - started
            print(f"{point}: violations {len(violations)}, synchronizer stages {len(stages)}, "
                  f"pads {len(pads)}, {seconds:.1f} s, report {path}")
            failed += bool(violations)
    except Undecided as error:
        print(f"reset_crossing.py: {error}", file=sys.stderr)
        return 2
    except Exception as error:
        print(f"reset_crossing.py: internal error: {type(error).__name__}: {error}", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
