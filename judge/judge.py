#!/usr/bin/env python3
# ------------------------------------------------------------------
# judge.py: measures one top-level run against the bars
# ------------------------------------------------------------------
"""Usage: judge.py --size SIZE --arr ARR --run RUN [options]

Writes judge.json and judge.txt to build/judge/SIZE/ARR/RUN/. Exits 0
when every figure was measured (bars may still fail), and 2 with the
reason when an input or a session fails.
"""

import argparse
import concurrent.futures
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

JUDGE_DIR = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(JUDGE_DIR)

MODES = ("func", "bypass")
WINDOW_FRACTION = 0.05
DERATE = {"early": 0.95, "late": 1.05}
TRUNK_PREFIX = "egeria_"

# Kit Liberty files as the platform lists them, by group and date
KIT_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
ROLE_NAMES = {"slow": ("ss", "slow", "wc"), "fast": ("ff", "fast", "bc")}


class JudgeError(Exception):
    pass


def fail(message):
    raise JudgeError(message)


def lag_window(size):
    """The clk_div lag window of one size, from the partition settings."""
    path = os.path.join(REPO, "flow/partition/masters.mk")
    need(path, "partition settings")
    with open(path) as stream:
        match = re.search(rf"^LAG_WINDOW_{re.escape(size)}\s*=\s*(.*)$", stream.read(), re.M)
    if not match:
        fail(f"{path}: no LAG_WINDOW_{size}")
    try:
        values = [float(value) for value in match.group(1).split()]
    except ValueError:
        fail(f"{path}: LAG_WINDOW_{size} is not four numbers: {match.group(1)}")
    if len(values) != 4 or values[0] > values[1] or values[2] > values[3]:
        fail(f"{path}: LAG_WINDOW_{size} is not two ranges: {match.group(1)}")
    return {"slow": tuple(values[:2]), "fast": tuple(values[2:])}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def one(pattern, what):
    matches = sorted(glob.glob(pattern))
    if len(matches) != 1:
        fail(f"{what}: expected one file matching {pattern}, found {len(matches)}")
    return matches[0]


def need(path, what):
    if not os.path.isfile(path):
        fail(f"{what} is missing: {path}")
    if os.path.getsize(path) == 0:
        fail(f"{what} is empty: {path}")
    return path


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0",
            "supply1", "tri", "parameter", "localparam", "logic"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)


def read_netlist(path):
    """(modules defined, {instance: cell} of the whole file)."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = MODULE.findall(text)
    if not modules:
        fail(f"{path} defines no module")
    instances = {}
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        instances[name.strip()] = cell
    return modules, instances


def kit_libraries(cells, role):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    tags = set()
    macros = set()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if match:
            tags.add(match.group(1))
        elif cell.startswith("fakeram"):
            macros.add(cell)
    if not tags:
        fail("no ASAP7 standard cell found in the netlists")
    paths = []
    corner = CORNER_TAGS[role]
    for tag in sorted(tags):
        for group, date in KIT_GROUPS.items():
            stem = f"asap7sc7p5t_{group}_{tag}VT_{corner}_nldm_{date}"
            matches = glob.glob(os.path.join(lib_dir, stem + ".lib*"))
            if len(matches) != 1:
                fail(f"kit Liberty {stem} not found in {lib_dir}")
            paths.append(matches[0])
    for macro in sorted(macros):
        paths.append(need(os.path.join(lib_dir, macro + ".lib"), f"Liberty of {macro}"))
    return paths


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
def corner_role(name):
    found = [role for role, names in ROLE_NAMES.items()
             if any(re.search(rf"(^|[_-]){word}($|[_-])", name.lower()) for word in names)]
    if len(found) != 1:
        fail(f"corner '{name}' names neither a slow nor a fast corner")
    return found[0]


def spef_role(path):
    words = re.split(r"[_.-]", os.path.basename(path).lower())
    found = {role for role, names in ROLE_NAMES.items() if set(names) & set(words)}
    return found.pop() if len(found) == 1 else None


def gather(args):
    out_dir = os.path.abspath(args.out_dir or os.path.join(REPO, "build/top", args.size, args.arr, args.run, "out"))
    views = os.path.abspath(args.views or os.path.join(REPO, "build/views", args.size))
    if not os.path.isdir(out_dir):
        fail(f"run folder is missing: {out_dir}")
    if not os.path.isdir(views):
        fail(f"views folder is missing: {views}")

    inputs = {"out_dir": out_dir, "views": views}
    inputs["netlist"] = need(os.path.abspath(args.netlist) if args.netlist else one(os.path.join(out_dir, "*.v"), "top netlist"), "top netlist")
    inputs["odb"] = need(os.path.abspath(args.odb) if args.odb else one(os.path.join(out_dir, "*.odb"), "top database"), "top database")
    inputs["sdc"] = {mode: need(os.path.join(out_dir, f"{mode}.sdc"), f"SDC of mode {mode}") for mode in MODES}

    modules, top_instances = read_netlist(inputs["netlist"])
    instantiated = set(top_instances.values())
    tops = [module for module in modules if module not in instantiated]
    if len(tops) != 1:
        fail(f"{inputs['netlist']}: cannot tell the top module among {modules}")
    inputs["design"] = tops[0]

    masters = sorted({cell for cell in instantiated if os.path.isdir(os.path.join(views, cell))})
    if not masters:
        fail(f"no instance of the top netlist has a views folder under {views}")
    inputs["masters"] = masters
    inputs["instances"] = {name: cell for name, cell in top_instances.items() if cell in masters}

    corner_sets = []
    for master in masters:
        names = set()
        for path in glob.glob(os.path.join(views, master, f"{master}_*.lib")):
            name = os.path.basename(path)[len(master) + 1:-len(".lib")]
            if "." not in name:
                names.add(name)
        corner_sets.append(names)
    corners = sorted(set.intersection(*corner_sets))
    roles = {name: corner_role(name) for name in corners}
    if sorted(roles.values()) != ["fast", "slow"]:
        fail(f"views need exactly one slow and one fast corner, found {roles}")
    inputs["corners"] = [{"name": name, "role": roles[name]} for name in sorted(corners, key=lambda c: roles[c] != "slow")]

    # The top's SPEF files are matched by corner role, since the top and
    # the views may name their corners differently (slow and ss).
    inputs["spef"] = {}
    spefs = sorted(glob.glob(os.path.join(out_dir, "*.spef")))
    for corner in corners:
        what = f"top SPEF of corner {corner}"
        if args.spef and corner in args.spef:
            inputs["spef"][corner] = need(os.path.abspath(args.spef[corner]), what)
            continue
        matches = [path for path in spefs if spef_role(path) == roles[corner]]
        if len(matches) != 1:
            fail(f"{what}: expected one {roles[corner]} SPEF in {out_dir}, found {len(matches)}")
        inputs["spef"][corner] = need(matches[0], what)

    inputs["views_of"] = {}
    cells = set(instantiated) - set(masters)
    for master in masters:
        folder = os.path.join(views, master)
        entry = {"netlist": need(os.path.join(folder, f"{master}.v"), f"netlist of {master}")}
        for corner in corners:
            entry[corner] = {
                "lib": need(os.path.join(folder, f"{master}_{corner}.lib"), f"model of {master} at {corner}"),
                "spef": need(os.path.join(folder, f"{master}_{corner}.spef"), f"SPEF of {master} at {corner}"),
                "insertion": need(os.path.join(folder, f"{master}_{corner}.insertion.json"),
                                  f"insertion of {master} at {corner}"),
            }
        inputs["views_of"][master] = entry
        _, inner = read_netlist(entry["netlist"])
        cells |= set(inner.values())
    inputs["libraries"] = {c["name"]: kit_libraries(cells, c["role"]) for c in inputs["corners"]}
    return inputs


# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------
def tcl_word(value):
    value = str(value)
    if re.search(r'[{}\\"\[\]$;]', value):
        fail(f"cannot pass '{value}' to Tcl")
    return "{" + value + "}"


def tcl_list(values):
    return "{" + " ".join(tcl_word(value) for value in values) + "}"


class Session:
    def __init__(self, name, step, tool, settings, work):
        self.name = name
        self.step = step
        self.tool = tool
        self.settings = settings
        self.work = work
        self.seconds = None
        self.records = os.path.join(work, f"{name}.records")
        self.log = os.path.join(work, f"{name}.log")
        self.settings["records"] = self.records
        self.settings["step"] = step

    def write_inputs(self):
        path = os.path.join(self.work, f"{self.name}.inputs.tcl")
        with open(path, "w") as handle:
            for key, value in self.settings.items():
                word = tcl_list(value) if isinstance(value, (list, tuple)) else tcl_word(value)
                handle.write(f"set judge({key}) {word}\n")
        return path

    def run(self, timeout):
        if os.path.exists(self.records):
            os.remove(self.records)
        environment = dict(os.environ, JUDGE_INPUTS=self.write_inputs())
        command = [self.tool, "-no_init", "-no_splash", "-threads", "1", "-exit",
                   os.path.join(JUDGE_DIR, "run.tcl")]
        start = time.time()
        with open(self.log, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        env=environment, timeout=timeout, cwd=self.work)
            except subprocess.TimeoutExpired:
                return f"{self.name}: timed out after {timeout} s (log {self.log})"
            except OSError as error:
                return f"{self.name}: cannot start {self.tool}: {error}"
        self.seconds = time.time() - start
        if result.returncode != 0:
            reason = ""
            with open(self.log) as log:
                for line in log:
                    if line.startswith("judge-error:"):
                        reason = line[len("judge-error:"):].strip()
                        break
                    if line.startswith("Error") and not reason:
                        reason = line.strip()
            return f"{self.name}: {self.tool} exited {result.returncode}: {reason or 'see ' + self.log}"
        if not os.path.isfile(self.records):
            return f"{self.name}: wrote no records (log {self.log})"
        return None


def run_sessions(sessions, jobs, timeout):
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(session.run, timeout): session for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            error = future.result()
            if error:
                errors.append(error)
    if errors:
        fail("; ".join(sorted(errors)))


# ------------------------------------------------------------------
# Records
# ------------------------------------------------------------------
RECORD_FIELDS = {
    "annotation": "s i i i",
    "clock": "s f i s",
    "instance": "s s",
    "unconnected": "s s",
    "unclocked": "s s",
    "sink": "s s s f f f f",
    "trunk": "s s s i f s",
    "area": "s s i f",
    "registers": "s s i f f f f",
    "setup": "s s s s s s f",
    "hold": "s s s s s s f",
    "crossing_setup": "s s s s s s f",
    "crossing_hold": "s s s s s s f",
    "searched": "s s i",
    "crossed": "s s s s i",
    "placement": "i i s",
    "warning": "s s",
}


def read_records(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    while lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        fail(f"{path}: records end early (no end line)")
    records = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in RECORD_FIELDS:
            fail(f"{path}:{number}: unknown record '{kind}'")
        types = RECORD_FIELDS[kind].split()
        if len(fields) - 1 != len(types):
            fail(f"{path}:{number}: {kind} has {len(fields) - 1} fields, expected {len(types)}")
        values = []
        for kind_of, text in zip(types, fields[1:]):
            try:
                values.append(float(text) if kind_of == "f" else int(text) if kind_of == "i" else text)
            except ValueError:
                fail(f"{path}:{number}: '{text}' is not a number in {kind}")
        records.setdefault(kind, []).append(values)
    for tag, whole, partial, loaded in records.get("annotation", []):
        if loaded or partial:
            fail(f"{path}: {loaded} driver(s) with loads and {partial} partly annotated driver(s) "
                 f"have no parasitics ({tag})")
    warnings = records.get("warning", [])
    if warnings:
        shown = "; ".join(f"{kind}: {text}" for kind, text in warnings[:3])
        fail(f"{path}: {len(warnings)} warning(s) from the constraints, the parasitics or the search ({shown})")
    return records


CHECK_ROW = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def read_trunk_checks(path, nets):
    """{net: {"slew": [...], "cap": [...]}} with rows (pin, limit, value, slack), for nets {name: driver kind}."""
    checks = {}
    net = section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("net "):
                net = line[4:]
                checks[net] = {"slew": [], "cap": []}
                section = None
                continue
            stripped = line.strip()
            if stripped == "max slew":
                section = "slew"
                continue
            if stripped == "max capacitance":
                section = "cap"
                continue
            if not stripped or stripped.startswith("---") or stripped.startswith("Pin "):
                continue
            match = CHECK_ROW.match(stripped)
            if not match or net is None or section is None:
                fail(f"{path}:{number}: cannot read '{stripped}'")
            pin, limit, value, slack, _ = match.groups()
            checks[net][section].append((pin, float(limit), float(value), float(slack)))
    missing = sorted(set(nets) - set(checks))
    if missing:
        fail(f"{path}: no check report for trunk net(s) {', '.join(missing[:5])}")

    # A kit cell's output always has a slew limit, so a net that it
    # drives and that shows none was not checked.
    for name, driven_by in nets.items():
        if driven_by == "cell" and not checks[name]["slew"]:
            fail(f"{path}: trunk net {name} is driven by a cell but shows no slew limit")
    return checks


# ------------------------------------------------------------------
# Insertion tables
# ------------------------------------------------------------------
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    for lower in range(len(index) - 1):
        if x <= index[lower + 1] or lower == len(index) - 2:
            break
    x0, x1 = index[lower], index[lower + 1]
    return values[lower] + (values[lower + 1] - values[lower]) * (x - x0) / (x1 - x0)


def read_insertion(path):
    """{pin: {"slew", "mean", "earliest", "latest", "registers"}} of the rising edge, in ps."""
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")

    def numbers(values, what):
        if not isinstance(values, list) or not values or \
                not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in values):
            fail(f"{path}: {what} is not a list of numbers")
        return [float(value) for value in values]

    if not isinstance(data, dict) or not isinstance(data.get("pins"), dict) or not data["pins"]:
        fail(f"{path}: no clock pins")
    slews = numbers(data.get("slews_ps"), "slews_ps")
    found = {}
    for pin, entry in data["pins"].items():
        if not isinstance(entry, dict):
            fail(f"{path}: pin {pin} is not an object")
        table = {"slew": slews}
        for key in ("mean", "earliest", "latest"):
            table[key] = numbers(entry.get(f"rise_{key}_ps"), f"pin {pin} rise_{key}_ps")
            if len(table[key]) != len(slews):
                fail(f"{path}: pin {pin} rise_{key}_ps has {len(table[key])} values for {len(slews)} slews")
        registers = entry.get("registers")
        if not isinstance(registers, int) or registers <= 0:
            fail(f"{path}: pin {pin} counts no registers")
        table["registers"] = registers + entry.get("sram_pins", 0)
        found[pin] = table
    return found


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------
def clocks_of(records, where):
    clocks = {}
    for name, period, generated, master in records.get("clock", []):
        if period <= 0:
            fail(f"{where}: clock {name} has period {period}")
        clocks[name] = {"period": period, "generated": bool(generated), "master": None if master == "-" else master}
    if not clocks:
        fail(f"{where}: no clock")
    return clocks


def balance_and_lag(inputs, top, flat, models, insertion, windows):
    balance = []
    lag = []
    for corner in inputs["corners"]:
        corner_name, role = corner["name"], corner["role"]
        for mode in MODES:
            records = top[(mode, corner_name)]
            where = f"top {mode} {corner_name}"
            clocks = clocks_of(records, where)
            registers = {(owner, clock): values for owner, clock, *values in flat[(mode, corner_name)]["registers"]}
            instances = dict(records.get("instance", []))
            if set(instances) != set(inputs["instances"]):
                fail(f"{where}: partition instances differ from the netlist's")
            for kind in ("unconnected", "unclocked"):
                pins = [f"{instance}/{pin}" for instance, pin in records.get(kind, [])]
                if pins:
                    fail(f"{where}: partition clock pin(s) {kind}: {', '.join(pins[:5])}")

            sinks = {}
            for instance, pin, clock, late, early, late_slew, early_slew in records.get("sink", []):
                if clock not in clocks:
                    fail(f"{where}: sink {instance}/{pin} carries unknown clock {clock}")
                master = instances[instance]
                tables = models[(master, corner_name)].get(pin)
                if tables is None:
                    fail(f"model of {master} at {corner_name}: pin {pin} has no clock-tree-path groups")
                if pin not in insertion[(master, corner_name)]:
                    fail(f"insertion of {master} at {corner_name}: no entry for pin {pin}")
                spread_table = insertion[(master, corner_name)][pin]
                for analysis, arrival, slew, side in (("late", late, late_slew, "max"),
                                                      ("early", early, early_slew, "min")):
                    table = tables[side]
                    inserted = table.at(slew)
                    flat_entry = registers.get((instance, clock))
                    row = {
                        "sink": f"{instance}/{pin}", "instance": instance, "master": master, "pin": pin,
                        "arrival": round(arrival, 3), "slew": round(slew, 3),
                        "insertion": round(inserted, 3), "total": round(arrival + inserted, 3),
                        "slew_in_index": table.covers(slew),
                        "flat_mean_register": None if flat_entry is None else
                            round(flat_entry[1] if analysis == "late" else flat_entry[2], 3),
                        "master_earliest": round(interpolate(spread_table["slew"], spread_table["earliest"], slew), 3),
                        "master_latest": round(interpolate(spread_table["slew"], spread_table["latest"], slew), 3),
                    }
                    sinks.setdefault((clock, analysis), []).append(row)

            for clock in sorted(clocks):
                for analysis in ("late", "early"):
                    rows = sinks.get((clock, analysis), [])
                    if not rows:
                        continue
                    totals = [row["total"] for row in rows]
                    window = WINDOW_FRACTION * clocks[clock]["period"]
                    spread = max(totals) - min(totals)
                    balance.append({
                        "clock": clock, "mode": mode, "corner": corner_name, "analysis": analysis,
                        "period": clocks[clock]["period"], "window": round(window, 3),
                        "spread": round(spread, 3), "pass": spread <= window, "sinks": rows,
                    })

            for clock, entry in sorted(clocks.items()):
                master_clock = entry["master"]
                if not entry["generated"]:
                    continue
                if master_clock not in clocks:
                    fail(f"{where}: generated clock {clock} has unknown master {master_clock}")
                low, high = windows[role]
                for analysis in ("late", "early"):
                    divided = {row["instance"]: row for row in sinks.get((clock, analysis), [])}
                    controller = {row["instance"]: row for row in sinks.get((master_clock, analysis), [])}
                    shared = sorted(set(divided) & set(controller))
                    if not shared:
                        fail(f"{where}: no instance receives both {clock} and {master_clock}")
                    for instance in shared:
                        pin_lag = divided[instance]["arrival"] - controller[instance]["arrival"]
                        register_lag = pin_lag + divided[instance]["insertion"] - controller[instance]["insertion"]
                        lag.append({
                            "clock": clock, "master": master_clock, "instance": instance, "mode": mode,
                            "corner": corner_name, "role": role, "analysis": analysis,
                            "lag": round(pin_lag, 3), "register_lag": round(register_lag, 3),
                            "window": [low, high], "pass": low <= pin_lag <= high,
                        })
    if not balance:
        fail("no sink was measured")
    return balance, lag


def flat_timing(inputs, flat):
    results = []
    for corner in inputs["corners"]:
        for mode in MODES:
            records = flat[(mode, corner["name"])]
            where = f"flat {mode} {corner['name']}"
            searched = records.get("searched", [])
            if len(searched) < 2:
                fail(f"{where}: the inter-partition searches did not run")
            entry = {"mode": mode, "corner": corner["name"], "role": corner["role"]}
            for kind in ("setup", "hold"):
                worst = {}
                for start_owner, end_owner, start, end, start_clock, end_clock, slack in records.get(kind, []):
                    if end not in worst or slack < worst[end]["slack"]:
                        worst[end] = {"slack": slack, "start": start, "from": start_owner, "to": end_owner,
                                      "clocks": f"{start_clock}>{end_clock}"}
                if not worst:
                    fail(f"{where}: no inter-partition {kind} path was found")
                slacks = [item["slack"] for item in worst.values()]
                violations = sorted(((item["slack"], end, item) for end, item in worst.items()
                                     if item["slack"] < 0), key=lambda row: row[0])
                entry[kind] = {
                    "endpoints": len(worst), "wns": round(min(slacks), 3),
                    "tns": round(sum(slack for slack in slacks if slack < 0), 3),
                    "violations": len(violations),
                    "worst": [{"endpoint": end, "startpoint": item["start"], "slack": slack,
                               "clocks": item["clocks"]} for slack, end, item in violations[:10]]
                                or [min(({"endpoint": end, "startpoint": item["start"], "slack": item["slack"],
                                          "clocks": item["clocks"]} for end, item in worst.items()),
                                        key=lambda row: row["slack"])],
                }

            crossings = []
            clocks = clocks_of(records, where)
            counted = {(owner, source, target, delay): count
                       for owner, source, target, delay, count in records.get("crossed", [])}
            for clock, item in clocks.items():
                if not item["generated"]:
                    continue
                owners = sorted({key[0] for key in counted if key[1:3] == (item["master"], clock)})
                if not owners:
                    fail(f"{where}: no partition holds registers of both {item['master']} and {clock}")
                for owner in owners:
                    for source, target in ((item["master"], clock), (clock, item["master"])):
                        found = {}
                        for delay, kind in (("max", "setup"), ("min", "hold")):
                            rows = [row for row in records.get(f"crossing_{kind}", [])
                                    if row[0] == owner and row[4] == source and row[5] == target]
                            if counted.get((owner, source, target, delay)) != len(rows):
                                fail(f"{where}: crossing count of {owner} {source}>{target} {kind} disagrees")
                            if source == item["master"] and not rows:
                                fail(f"{where}: no {source} to {target} {kind} path inside {owner}")
                            slacks = [row[6] for row in rows]
                            found[kind] = {"endpoints": len(rows),
                                           "wns": round(min(slacks), 3) if slacks else None,
                                           "violations": sum(1 for slack in slacks if slack < 0)}
                        crossings.append({"instance": owner, "from": source, "to": target,
                                          "setup": found["setup"], "hold": found["hold"]})
            entry["crossings"] = crossings
            for kind in ("setup", "hold"):
                worst = {}
                for row in records.get(f"crossing_{kind}", []):
                    if row[3] not in worst or row[6] < worst[row[3]]:
                        worst[row[3]] = row[6]
                slacks = list(worst.values())
                entry[f"crossing_{kind}"] = {
                    "endpoints": len(slacks), "wns": round(min(slacks), 3),
                    "tns": round(sum(slack for slack in slacks if slack < 0), 3),
                    "violations": sum(1 for slack in slacks if slack < 0),
                }
            annotation = records.get("annotation", [])
            entry["unannotated_drivers"] = annotation[0][1] if annotation else None
            results.append(entry)
    return results


def register_table(inputs, flat):
    table = []
    for corner in inputs["corners"]:
        for mode in MODES:
            for owner, clock, count, late, early, earliest, latest in flat[(mode, corner["name"])].get("registers", []):
                table.append({"instance": owner, "clock": clock, "mode": mode, "corner": corner["name"],
                              "registers": count, "mean_late": late, "mean_early": early,
                              "earliest": earliest, "latest": latest})
    return table


def trunk_figures(inputs, top, checks):
    results = []
    for corner in inputs["corners"]:
        for mode in MODES:
            records = top[(mode, corner["name"])]
            where = f"top {mode} {corner['name']}"
            nets = records.get("trunk", [])
            if not nets:
                fail(f"{where}: no trunk net was found")
            if inputs.get("prefix") and not any("named" in origin for _, origin, *_ in nets):
                fail(f"{where}: no trunk net carries the prefix {inputs['prefix']}")
            report = checks[(mode, corner["name"])]
            violations = []
            no_limit = {"slew": [], "cap": []}
            for net, origin, driven_by, pins, worst, worst_pin in nets:
                for kind in ("slew", "cap"):
                    for pin, limit, value, slack in report[net][kind]:
                        if slack < 0:
                            violations.append({"net": net, "pin": pin, "kind": kind, "limit": limit,
                                               "value": value, "slack": slack})
                    if not report[net][kind]:
                        no_limit[kind].append(net)
            if len(no_limit["slew"]) == len(nets):
                fail(f"{where}: no trunk net shows a slew limit")
            worst = max(nets, key=lambda row: row[4])
            results.append({
                "mode": mode, "corner": corner["name"], "role": corner["role"], "nets": len(nets),
                "net_names": sorted(row[0] for row in nets),
                "named": sum(1 for row in nets if "named" in row[1]),
                "untraced_named": sorted(row[0] for row in nets if row[1] == "named"),
                "worst_slew": worst[4], "worst_pin": worst[5],
                "violations": violations, "no_slew_limit": no_limit["slew"],
                "no_capacitance_limit": no_limit["cap"],
                "unannotated_top_drivers": records["annotation"][0][1] if records.get("annotation") else None,
            })
    return results


def area_figures(inputs, flat):
    tables = []
    for key, records in sorted(flat.items()):
        table = {}
        for owner, kind, count, area in records.get("area", []):
            table[(owner, kind)] = (count, area)
        tables.append(table)
    if any(table != tables[0] for table in tables[1:]):
        fail("flat sessions disagree on cell areas")
    table = tables[0]
    partitions = {}
    for instance, master in inputs["instances"].items():
        if (instance, "standard") not in table:
            fail(f"no standard cells counted in {instance}")
        partitions[instance] = {"master": master, "cells": table[(instance, "standard")][0],
                                "area": round(table[(instance, "standard")][1], 4),
                                "macros": table.get((instance, "macro"), (0, 0.0))[0]}
    top_cells, top_area = table.get(("top", "standard"), (0, 0.0))
    if top_cells == 0:
        fail("no standard cell counted at the top level")
    chip_area = top_area + sum(item["area"] for item in partitions.values())
    chip_cells = top_cells + sum(item["cells"] for item in partitions.values())
    return {"chip_area": round(chip_area, 4), "chip_cells": chip_cells,
            "top_area": round(top_area, 4), "top_cells": top_cells,
            "physical_cells": sum(count for (owner, kind), (count, _) in table.items() if kind == "physical"),
            "partitions": partitions}


def placement_figures(records):
    rows = records.get("placement", [])
    if len(rows) != 1:
        fail("placement session gave no result")
    failed, unplaced, message = rows[0]
    return {"legal": not failed and unplaced == 0, "unplaced": unplaced, "message": message}


SIGNOFF_RUNS = ("signoff", "signoff_logic")


def signoff_figures(work, run_key):
    """Per-check status and failing item count of the signoff runs in the judge's folder, if any was made."""
    runs = {}
    checks = {}
    for name in SIGNOFF_RUNS:
        path = os.path.join(work, name, "report.json")
        if not os.path.isfile(path):
            runs[name] = None
            continue
        try:
            with open(path) as handle:
                report = json.load(handle)
        except ValueError as error:
            fail(f"{path}: {error}")
        if not isinstance(report.get("checks"), dict) or "verdict" not in report or not report.get("inputs"):
            fail(f"{path}: not a signoff report")

        # A report on other files than the run's own is of no use. signoff
        # takes its digests at the end of a run and writes its mark file at
        # the start, so a file that is newer than the mark was rewritten
        # while the checks ran.
        mark = os.path.join(work, name, ".signoff")
        started = os.path.getmtime(mark) if os.path.isfile(mark) else None
        for relative, expected in sorted(report["inputs"].items()):
            current = os.path.join(REPO, relative)
            if not os.path.isfile(current) or digest(current) != expected:
                fail(f"{path} is stale: {relative} has changed since that signoff run")
            if started is None or os.path.getmtime(current) > started:
                fail(f"{path} is stale: {relative} was rewritten during that signoff run")
        if f"build/top/{'/'.join(run_key)}/out" not in "".join(report["inputs"]):
            fail(f"{path} did not judge build/top/{'/'.join(run_key)}")
        runs[name] = {"verdict": report["verdict"], "figures": report.get("figures", {})}
        for check, entry in report["checks"].items():
            if check in checks:
                fail(f"{path}: check {check} was also run in another signoff run")
            items = entry.get("items", [])
            checks[check] = {"status": entry.get("status"), "items": len(items),
                             "failed_items": sum(1 for item in items if item.get("status") != "pass")}
    if not any(runs.values()):
        return None
    return {"runs": runs, "missing": [name for name, run in runs.items() if run is None], "checks": checks}


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def table_lines(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if isinstance(cell, (int, float)) else
                               str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def verdict(ok):
    return "pass" if ok else "FAIL"


def write_text(result, path):
    lines = [f"Judge of {result['run']['size']}/{result['run']['arrangement']}/{result['run']['run']}",
             f"Run folder {result['run']['out_dir']}", ""]

    lines += ["1 Balance", "========="]
    summary = [(item["clock"], item["mode"], item["corner"], item["analysis"], item["spread"],
                item["window"], verdict(item["pass"])) for item in result["balance"]]
    lines += table_lines(("Clock", "Mode", "Corner", "Analysis", "Spread", "Window", "Bar"), summary)
    for item in result["balance"]:
        lines += ["", f"{item['clock']} {item['mode']} {item['corner']} {item['analysis']}: "
                      f"spread {item['spread']} ps, window {item['window']} ps"]
        rows = [(row["sink"], row["arrival"], row["slew"], row["insertion"], row["total"],
                 "-" if row["flat_mean_register"] is None else row["flat_mean_register"],
                 row["master_earliest"], row["master_latest"]) for row in item["sinks"]]
        lines += table_lines(("Sink", "Arrival", "Slew", "Insertion", "Total", "Flat mean",
                              "Master earliest", "Master latest"), rows)

    lines += ["", "2 Lag", "====="]
    rows = [(item["instance"], item["mode"], item["corner"], item["analysis"], item["lag"],
             f"{item['window'][0]:g}..{item['window'][1]:g}", item["register_lag"], verdict(item["pass"]))
            for item in result["lag"]]
    lines += table_lines(("Instance", "Mode", "Corner", "Analysis", "Pin lag", "Window", "Register lag", "Bar"), rows)

    if "flat" not in result:
        lines += ["", "Flat timing, trunk checks and area were not run."]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return

    lines += ["", "3 Flat timing", "============="]
    rows = []
    for item in result["flat"]:
        for name, key in (("between partitions", ""), ("crossings inside", "crossing_")):
            rows.append((item["mode"], item["corner"], name, item[f"{key}setup"]["wns"], item[f"{key}setup"]["tns"],
                         item[f"{key}setup"]["violations"], item[f"{key}hold"]["wns"],
                         item[f"{key}hold"]["violations"]))
    lines += table_lines(("Mode", "Corner", "Paths", "Setup WNS", "Setup TNS", "Setup fails", "Hold WNS",
                          "Hold fails"), rows)
    rows = [(item["mode"], item["corner"], crossing["instance"], f"{crossing['from']}>{crossing['to']}",
             crossing["setup"]["endpoints"], "-" if crossing["setup"]["wns"] is None else crossing["setup"]["wns"],
             crossing["hold"]["endpoints"], "-" if crossing["hold"]["wns"] is None else crossing["hold"]["wns"],
             crossing["hold"]["violations"])
            for item in result["flat"] for crossing in item["crossings"]]
    lines += ["", "Crossings inside partitions"]
    lines += table_lines(("Mode", "Corner", "Instance", "Clocks", "Setup ends", "Setup WNS", "Hold ends",
                          "Hold WNS", "Hold fails"), rows)
    rows = [(item["instance"], item["clock"], item["mode"], item["corner"], item["registers"],
             item["mean_late"], item["mean_early"], item["earliest"], item["latest"])
            for item in result["registers"]]
    lines += [""] + table_lines(("Instance", "Clock", "Mode", "Corner", "Registers", "Mean late",
                                 "Mean early", "Earliest", "Latest"), rows)

    lines += ["", "4 Trunk", "======="]
    rows = [(item["mode"], item["corner"], item["nets"], item["worst_slew"], item["worst_pin"],
             len(item["violations"])) for item in result["trunk"]]
    lines += table_lines(("Mode", "Corner", "Nets", "Worst slew", "At pin", "Violations"), rows)
    for item in result["trunk"]:
        for violation in item["violations"]:
            lines.append(f"  {item['mode']} {item['corner']} {violation['kind']} {violation['pin']} "
                         f"{violation['value']} > {violation['limit']}")
        for kind, key in (("slew", "no_slew_limit"), ("capacitance", "no_capacitance_limit")):
            if item[key]:
                lines.append(f"  {item['mode']} {item['corner']} no {kind} limit on {', '.join(item[key])}")
    placement = result["placement"]
    lines.append(f"Placement {'legal' if placement['legal'] else 'NOT legal'} "
                 f"({placement['unplaced']} unplaced) {placement['message']}".rstrip())

    lines += ["", "5 Area", "======"]
    area = result["area"]
    rows = [(name, item["master"], item["cells"], item["area"]) for name, item in sorted(area["partitions"].items())]
    rows.append(("top", "-", area["top_cells"], area["top_area"]))
    rows.append(("chip", "-", area["chip_cells"], area["chip_area"]))
    lines += table_lines(("Instance", "Master", "Cells", "Area um2"), rows)

    lines += ["", "6 Other checks", "=============="]
    signoff = result.get("signoff")
    if signoff is None:
        lines.append("No signoff run was found in the judge's folder.")
    else:
        if signoff["missing"]:
            lines.append(f"Missing signoff runs: {', '.join(signoff['missing'])}")
        rows = [(name, item["status"], item["items"], item["failed_items"])
                for name, item in sorted(signoff["checks"].items())]
        lines += table_lines(("Check", "Status", "Items", "Failing"), rows)

    lines += ["", "7 Bars", "======"]
    lines += table_lines(("Bar", "Result"), [(name, value) for name, value in result["bars"].items()])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def parse_args(argv):
    parser = argparse.ArgumentParser(description="Measure one top-level run against the bars.")
    parser.add_argument("--size", required=True)
    parser.add_argument("--arr", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out-dir", help="run folder with the final files (default build/top/...)")
    parser.add_argument("--views", help="partition views (default build/views/SIZE)")
    parser.add_argument("--netlist")
    parser.add_argument("--odb")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--work", help="output folder (default build/judge/SIZE/ARR/RUN)")
    parser.add_argument("--only", choices=("top",), help="run the top-level sessions alone")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args(argv)
    spefs = {}
    for item in args.spef:
        if "=" not in item:
            parser.error(f"--spef takes CORNER=PATH, not {item}")
        corner, path = item.split("=", 1)
        spefs[corner] = path
    args.spef = spefs
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs must lie between 1 and 4")
    return args


def work_folder(args):
    return os.path.abspath(args.work or os.path.join(REPO, "build/judge", args.size, args.arr, args.run))


def judge(args):
    windows = lag_window(args.size)
    work = work_folder(args)
    os.makedirs(work, exist_ok=True)
    for name in ("judge.json", "judge.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    sessions_dir = os.path.join(work, "sessions")
    os.makedirs(sessions_dir, exist_ok=True)

    inputs = gather(args)
    inputs["prefix"] = TRUNK_PREFIX if args.run == "tool" else ""
    models = {}
    insertion = {}
    for master in inputs["masters"]:
        for corner in inputs["corners"]:
            views = inputs["views_of"][master][corner["name"]]
            try:
                tables = liberty.clock_tree_tables(views["lib"], master)
            except liberty.LibertyError as error:
                fail(str(error))
            if not tables:
                fail(f"{views['lib']}: no pin of {master} carries the clock-tree-path groups")
            models[(master, corner["name"])] = tables
            insertion[(master, corner["name"])] = read_insertion(views["insertion"])
            missing = sorted(set(tables) - set(insertion[(master, corner["name"])]))
            if missing:
                fail(f"{views['insertion']}: no insertion entry for clock pin(s) {', '.join(missing)}")

    sessions = []
    top_sessions = {}
    flat_sessions = {}
    for corner in inputs["corners"]:
        name = corner["name"]
        model_libs = [inputs["views_of"][master][name]["lib"] for master in inputs["masters"]]
        for mode in MODES:
            settings = {
                "libraries": inputs["libraries"][name] + model_libs,
                "netlists": [inputs["netlist"]],
                "design": inputs["design"], "spef": inputs["spef"][name], "sdc": inputs["sdc"][mode],
                "masters": inputs["masters"], "prefix": inputs["prefix"],
                "checks": os.path.join(sessions_dir, f"top_{mode}_{name}.checks"),
            }
            session = Session(f"top_{mode}_{name}", "top", "sta", settings, sessions_dir)
            top_sessions[(mode, name)] = session
            sessions.append(session)
            if args.only == "top":
                continue
            instance_spefs = []
            for instance, master in sorted(inputs["instances"].items()):
                instance_spefs += [instance, inputs["views_of"][master][name]["spef"]]
            settings = {
                "libraries": inputs["libraries"][name],
                "netlists": [inputs["views_of"][master]["netlist"] for master in inputs["masters"]]
                            + [inputs["netlist"]],
                "design": inputs["design"], "spef": inputs["spef"][name], "instance_spefs": instance_spefs,
                "sdc": inputs["sdc"][mode], "masters": inputs["masters"],
            }
            session = Session(f"flat_{mode}_{name}", "flat", "sta", settings, sessions_dir)
            flat_sessions[(mode, name)] = session
            sessions.append(session)
    placement_session = None
    if args.only != "top":
        placement_session = Session("placement", "place", "openroad",
                                    {"odb": inputs["odb"], "report": os.path.join(sessions_dir, "placement.rpt")},
                                    sessions_dir)
        sessions.append(placement_session)

    # Flat sessions first, because they take longest
    sessions.sort(key=lambda session: session.step != "flat")
    run_sessions(sessions, args.jobs, args.timeout)

    top = {key: read_records(session.records) for key, session in top_sessions.items()}
    checks = {}
    for key, session in top_sessions.items():
        nets = {row[0]: row[2] for row in top[key].get("trunk", [])}
        checks[key] = read_trunk_checks(session.settings["checks"], nets)

    result = {
        "format": "egeria-judge/1",
        "run": {"size": args.size, "arrangement": args.arr, "run": args.run, "out_dir": inputs["out_dir"],
                "views": inputs["views"], "design": inputs["design"]},
        "corners": inputs["corners"], "modes": list(MODES),
        "settings": {"window_fraction": WINDOW_FRACTION, "lag_window": windows, "derate": DERATE},
        "seconds": {session.name: round(session.seconds, 1) for session in sessions},
        "inputs": {os.path.relpath(path, REPO): digest(path) for path in
                   [inputs["netlist"], inputs["odb"]] + list(inputs["spef"].values()) + list(inputs["sdc"].values())},
    }
    if args.only == "top":
        flat = {key: {"registers": []} for key in top}
        result["balance"], result["lag"] = balance_and_lag(inputs, top, flat, models, insertion, windows)
        result["trunk"] = trunk_figures(inputs, top, checks)
        result["partial"] = "top-level sessions only"
    else:
        flat = {key: read_records(session.records) for key, session in flat_sessions.items()}
        result["balance"], result["lag"] = balance_and_lag(inputs, top, flat, models, insertion, windows)
        result["flat"] = flat_timing(inputs, flat)
        result["registers"] = register_table(inputs, flat)
        result["trunk"] = trunk_figures(inputs, top, checks)
        result["placement"] = placement_figures(read_records(placement_session.records))
        result["area"] = area_figures(inputs, flat)
        result["signoff"] = signoff_figures(work, (args.size, args.arr, args.run))

    bars = {
        "balance": verdict(all(item["pass"] for item in result["balance"])),
        "lag": verdict(all(item["pass"] for item in result["lag"])),
        "trunk": verdict(all(not item["violations"] for item in result["trunk"])
                         and (args.only == "top" or result["placement"]["legal"])),
    }
    if args.only != "top":
        bars["hold"] = verdict(all(item["hold"]["violations"] == 0 and
                                   all(crossing["hold"]["violations"] == 0 for crossing in item["crossings"])
                                   for item in result["flat"]))
        slow = [item for item in result["flat"] if item["role"] == "slow"]
        bars["setup"] = "; ".join(f"{item['mode']} WNS {item['setup']['wns']} TNS {item['setup']['tns']}, "
                                  f"crossings WNS {item['crossing_setup']['wns']} TNS {item['crossing_setup']['tns']}"
                                  for item in slow)
        bars["area"] = f"{result['area']['chip_area']} um2"
    result["bars"] = bars

    with open(os.path.join(work, "judge.json.part"), "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=False)
    write_text(result, os.path.join(work, "judge.txt"))
    os.replace(os.path.join(work, "judge.json.part"), os.path.join(work, "judge.json"))
    return result


def main(argv):
    args = parse_args(argv)
    try:
        result = judge(args)
    except JudgeError as error:
        print(f"judge: error: {error}", file=sys.stderr)
        return 2
    work = work_folder(args)
    print(f"judge: wrote {os.path.join(work, 'judge.txt')}")
    for name, value in result["bars"].items():
        print(f"  {name:8} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
