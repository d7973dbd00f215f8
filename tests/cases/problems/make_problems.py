#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_problems.py: small planning problems for the unit tests
# ------------------------------------------------------------------
"""Usage: make_problems.py OUTDIR

Writes every case below as OUTDIR/NAME.json.  The tests call the case
functions directly and write into their own temporary folders.

The NLDM tables are made up.  Every buffer is 1.8 times slower at SS
than at FF, and delay and slew rise with input slew and load.  The
wire values are the calibrated ASAP7 ones for M5 and M6.
"""

import copy
import hashlib
import json
import math
import sys
from pathlib import Path

# ==================================================================
# Technology
# ==================================================================

SITE_WIDTH  = 0.054
ROW_HEIGHT  = 0.27
SS_OVER_FF  = 1.8
CORNERS     = [{"name": "ss", "role": "slow"}, {"name": "ff", "role": "fast"}]
CORNER_SCALE = {"ss": SS_OVER_FF, "ff": 1.0}

LAYERS = {
    "M5": {"dir": "V", "pitch": 0.048, "r": 19.3, "c": 0.172},
    "M6": {"dir": "H", "pitch": 0.064, "r": 11.9, "c": 0.176},
}
PAIRS = [["M6", "M5"]]

SLEW_INDEX = [5.0, 10.0, 20.0, 40.0, 80.0, 160.0, 320.0]
LOAD_INDEX = [0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16]

# FF figures: intrinsic delay, delay per fF, intrinsic slew, slew per fF
BUFFER_DRIVE = {
    "BUFx12f_ASAP7_75t_R": {"width": 0.972, "cap": 1.20, "max_cap": 60.0,
                            "delay": (7.0, 0.30), "slew": (4.0, 0.55)},
    "BUFx8_ASAP7_75t_R":   {"width": 0.648, "cap": 0.90, "max_cap": 40.0,
                            "delay": (6.5, 0.42), "slew": (4.0, 0.80)},
    "BUFx4f_ASAP7_75t_R":  {"width": 0.432, "cap": 0.60, "max_cap": 20.0,
                            "delay": (6.0, 0.75), "slew": (4.0, 1.45)},
}
ROOT_DRIVER = "BUFx12f_ASAP7_75t_R"

INSERTION_SLEWS = [10.0, 30.0, 60.0, 90.0, 120.0]
INSERTION_SLOPE = {"ss": 0.10, "ff": 0.06}


def round_ps(value):
    return round(value, 3)


def buffer_tables(name, corner):
    drive = BUFFER_DRIVE[name]
    scale = CORNER_SCALE[corner]
    delay0, delay_per_ff = drive["delay"]
    slew0, slew_per_ff = drive["slew"]
    delay = [[round_ps(scale * (delay0 + 0.08 * slew + delay_per_ff * load))
              for load in LOAD_INDEX] for slew in SLEW_INDEX]
    slew_out = [[round_ps(scale * (slew0 + 0.04 * slew + slew_per_ff * load))
                 for load in LOAD_INDEX] for slew in SLEW_INDEX]
    return ({"slew": SLEW_INDEX, "load": LOAD_INDEX, "value": delay},
            {"slew": SLEW_INDEX, "load": LOAD_INDEX, "value": slew_out})


def buffer_object(name):
    drive = BUFFER_DRIVE[name]
    entry = {
        "master": name, "width": drive["width"], "height": ROW_HEIGHT,
        "area": round(drive["width"] * ROW_HEIGHT, 6),
        "input_pin": "A", "output_pin": "Y",
        "cap": {}, "max_cap": {}, "max_slew": {}, "delay": {}, "slew": {},
    }
    for corner in CORNER_SCALE:
        delay, slew = buffer_tables(name, corner)
        entry["cap"][corner] = drive["cap"] * (0.95 if corner == "ss" else 1.0)
        entry["max_cap"][corner] = drive["max_cap"]
        entry["max_slew"][corner] = 320.0
        entry["delay"][corner] = delay
        entry["slew"][corner] = slew
    return entry


def insertion_table(late_at_30ps):
    """Per-corner clock-tree-path tables, early equal to late (mean latency)."""
    table = {}
    for corner, base in late_at_30ps.items():
        values = [round_ps(base + INSERTION_SLOPE[corner] * (slew - 30.0))
                  for slew in INSERTION_SLEWS]
        table[corner] = {"slew": INSERTION_SLEWS, "early": list(values),
                         "late": list(values)}
    return table


# ==================================================================
# Floorplan
# ==================================================================

def pin_location(rect, orient, pin):
    x0, y0, x1, y1 = rect
    px, py = pin
    width, height = x1 - x0, y1 - y0
    if orient in ("MY", "R180"):
        px = width - px
    if orient in ("MX", "R180"):
        py = height - py
    return [round(x0 + px, 4), round(y0 + py, 4)]


def subtract(intervals, cut_lo, cut_hi):
    result = []
    for lo, hi in intervals:
        if cut_hi <= lo or cut_lo >= hi:
            result.append((lo, hi))
            continue
        if cut_lo > lo:
            result.append((lo, cut_lo))
        if cut_hi < hi:
            result.append((cut_hi, hi))
    return result


def free_rows(core, obstacles, min_sites=4):
    """Row intervals of the core left free by the obstacle rectangles."""
    cx0, cy0, cx1, cy1 = core
    rows = []
    count = int(math.floor((cy1 - cy0) / ROW_HEIGHT + 1e-9))
    for index in range(count):
        y = cy0 + index * ROW_HEIGHT
        intervals = [(cx0, cx1)]
        for ox0, oy0, ox1, oy1 in obstacles:
            if oy1 > y + 1e-9 and oy0 < y + ROW_HEIGHT - 1e-9:
                intervals = subtract(intervals, ox0, ox1)
        for lo, hi in intervals:
            first = math.ceil((lo - cx0) / SITE_WIDTH - 1e-9)
            last = math.floor((hi - cx0) / SITE_WIDTH + 1e-9)
            if last - first < min_sites:
                continue
            rows.append({
                "y": round(y, 4),
                "x0": round(cx0 + first * SITE_WIDTH, 4),
                "x1": round(cx0 + last * SITE_WIDTH, 4),
                "site_width": SITE_WIDTH, "height": ROW_HEIGHT,
                "orient": "R0" if index % 2 == 0 else "MX",
            })
    return rows


def expand(rect, margin):
    return [rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin]


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


# ==================================================================
# Problem assembly
# ==================================================================

class Builder:
    """Collects a floorplan and its clocks and writes the problem object."""

    def __init__(self, die, core, periods):
        self.die = die
        self.core = core
        self.periods = periods
        self.masters = {}
        self.instances = []
        self.sinks = []
        self.clocks = []
        self.placement_blockages = []
        self.placed_cells = []
        self.paths = []
        self.dont_touch = []
        self.row_override = None
        self.halo = 1.0
        self.settings = {"max_slew": 90.0, "prefix": "egeria_", "hold_margin": 20.0,
                         "window_fraction": 0.05, "window_target": 0.4,
                         "iterations": 4, "schedule_enable": True}

    def master(self, name, size, pins, insertion):
        """pins: {pin: (x, y)}; insertion: {pin: {corner: late at 30 ps}}."""
        self.masters[name] = {"size": size, "pins": pins, "insertion": insertion}

    def place(self, name, master, x, y, orient="R0", clocks=None):
        width, height = self.masters[master]["size"]
        rect = [x, y, x + width, y + height]
        self.instances.append({"name": name, "master": master, "orient": orient,
                               "rect": rect, "halo": self.halo})
        for pin, clock in sorted((clocks or {}).items()):
            location = pin_location(rect, orient, self.masters[master]["pins"][pin])
            self.sinks.append({
                "id": f"{name}/{pin}", "instance": name, "master": master,
                "clock": clock, "x": location[0], "y": location[1], "layer": "M5",
                "cap": {"ss": 0.85, "ff": 0.90},
                "insertion": insertion_table(self.masters[master]["insertion"][pin]),
            })

    def pin(self, instance, pin):
        for entry in self.instances:
            if entry["name"] == instance:
                master = self.masters[entry["master"]]
                return pin_location(entry["rect"], entry["orient"], master["pins"][pin])
        raise KeyError(instance)

    def source_clock(self, name, pin, x, y, arrival):
        delay = {corner: buffer_tables(ROOT_DRIVER, corner)[0] for corner in CORNER_SCALE}
        slew = {corner: buffer_tables(ROOT_DRIVER, corner)[1] for corner in CORNER_SCALE}
        self.clocks.append({
            "name": name,
            "root": {"pin": pin, "x": x, "y": y, "driver": ROOT_DRIVER,
                     "delay": delay, "slew": slew, "arrival": arrival},
            "generated": None,
        })
        self.placed_cells.append([x - 1.5, y - 1.0, x + 1.5, y + 1.0])

    def generated_clock(self, name, master_clock, through, instance, pin,
                        arc_at_30ps, lag_window):
        x, y = self.pin(instance, pin)
        arc = {}
        for corner, base in arc_at_30ps.items():
            arc[corner] = {"slew": INSERTION_SLEWS,
                           "value": [round_ps(base + INSERTION_SLOPE[corner] * (s - 30.0))
                                     for s in INSERTION_SLEWS]}
        delay = {corner: buffer_tables("BUFx4f_ASAP7_75t_R", corner)[0] for corner in CORNER_SCALE}
        slew = {corner: buffer_tables("BUFx4f_ASAP7_75t_R", corner)[1] for corner in CORNER_SCALE}

        # Arrival with no top-level trunk: the arc alone.
        arrival = {mode: {corner: round_ps(arc_at_30ps[corner]) for corner in CORNER_SCALE}
                   for mode in self.periods}
        self.clocks.append({
            "name": name,
            "root": {"pin": f"{instance}/{pin}", "x": x, "y": y,
                     "driver": self.instance_master(instance),
                     "delay": delay, "slew": slew, "arrival": arrival},
            "generated": {"master": master_clock, "through": through,
                          "delay": arc, "lag_window": lag_window},
        })

    def instance_master(self, instance):
        return next(entry["master"] for entry in self.instances if entry["name"] == instance)

    def path(self, launch, capture, mode, setup, hold):
        self.paths.append({"launch": launch, "capture": capture, "mode": mode,
                           "setup": setup, "hold": hold})

    def problem(self):
        obstacles = [expand(entry["rect"], entry["halo"]) for entry in self.instances]
        obstacles += self.placement_blockages + self.placed_cells
        rows = self.row_override if self.row_override is not None else free_rows(self.core, obstacles)

        clock_names = sorted({sink["clock"] for sink in self.sinks})
        modes = [{"name": mode, "periods": {clock: periods[clock] for clock in clock_names}}
                 for mode, periods in self.periods.items()]

        instance_text = "\n".join(f"{e['name']} {e['master']} {e['rect'][0]} {e['rect'][1]} {e['orient']}"
                                  for e in sorted(self.instances, key=lambda e: e["name"]))
        pin_text = "\n".join(f"{s['id']} {s['x']} {s['y']} {s['layer']}"
                             for s in sorted(self.sinks, key=lambda s: s["id"]))
        model_text = "\n".join(f"{name} {json.dumps(data['insertion'], sort_keys=True)}"
                               for name, data in sorted(self.masters.items()))
        site_text = json.dumps([rows, self.placement_blockages, self.placed_cells])
        abstract_text = "\n".join(f"{name} {json.dumps([data['size'], data['pins']], sort_keys=True)}"
                                   for name, data in sorted(self.masters.items()))

        return {
            "format": "egeria-problem/1",
            "units": {"time": "ps", "length": "um", "cap": "fF", "res": "ohm"},
            "die": self.die,
            "core": self.core,
            "corners": copy.deepcopy(CORNERS),
            "modes": modes,
            "clocks": self.clocks,
            "sinks": self.sinks,
            "instances": self.instances,
            "blockages": {"placement": self.placement_blockages, "routing": []},
            "rows": rows,
            "layers": copy.deepcopy(LAYERS),
            "pairs": copy.deepcopy(PAIRS),
            "buffers": [buffer_object(name) for name in BUFFER_DRIVE],
            "dont_touch": self.dont_touch,
            "paths": self.paths,
            "settings": self.settings,
            "fingerprint": {"instances": digest(instance_text), "pins": digest(pin_text),
                            "models": digest(model_text), "sites": digest(site_text),
                            "abstracts": digest(abstract_text)},
        }


# ==================================================================
# Cases
# ==================================================================

FUNC_BYPASS = {"func": {"clk_ctrl": 1000.0, "clk_div": 2000.0},
               "bypass": {"clk_ctrl": 1250.0, "clk_div": 2500.0}}
ROOT_ARRIVAL = {"func": {"ss": 60.0, "ff": 35.0}, "bypass": {"ss": 72.0, "ff": 41.0}}
LAG_WINDOW = {"ss": [80.0, 240.0], "ff": [40.0, 140.0]}

# Wide enough without derate, empty at SS under a 5% derate (215 / 1.05 < 200 / 0.95)
NARROW_LAG_WINDOW = {"ss": [200.0, 215.0], "ff": [40.0, 140.0]}


def two_sinks():
    """Two blocks at equal distance from the root, insertion 300 and 240 ps at SS."""
    build = Builder([0.0, 0.0, 200.0, 160.0], [5.0, 5.0, 195.0, 155.0],
                    {"func": {"clk_ctrl": 1000.0}})
    build.master("blk_slow", (60.0, 60.0), {"clk": (60.0, 30.0)},
                 {"clk": {"ss": 300.0, "ff": 180.0}})
    build.master("blk_fast", (60.0, 60.0), {"clk": (60.0, 30.0)},
                 {"clk": {"ss": 240.0, "ff": 144.0}})
    build.place("u_slow", "blk_slow", 20.0, 50.0, "R0", {"clk": "clk_ctrl"})
    build.place("u_fast", "blk_fast", 120.0, 50.0, "MY", {"clk": "clk_ctrl"})
    build.source_clock("clk_ctrl", "u_clkmux/Y", 100.0, 8.0, {"func": ROOT_ARRIVAL["func"]})
    build.path("u_slow/clk", "u_fast/clk", "func", 400.0, 200.0)
    build.path("u_fast/clk", "u_slow/clk", "func", 400.0, 200.0)
    return build.problem()


CHIP_MASTERS = {
    "mc_frontend": ({"clk_ctrl": (100.0, 45.0), "clk_div_o": (100.0, 55.0)},
                    {"clk_ctrl": {"ss": 212.0, "ff": 122.0}}),
    "mc_channel":  ({"clk_ctrl": (100.0, 40.0), "clk_div": (100.0, 60.0)},
                    {"clk_ctrl": {"ss": 185.0, "ff": 108.0},
                     "clk_div": {"ss": 152.0, "ff": 90.0}}),
    "mc_ecc":      ({"clk_ctrl": (100.0, 50.0)},
                    {"clk_ctrl": {"ss": 146.0, "ff": 85.0}}),
}

# name, master, column, row, orient (east column mirrored)
CHIP_PLACEMENT = [
    ("u_ch0",  "mc_channel",  0, 0, "R0"), ("u_ecc0", "mc_ecc", 1, 0, "R0"),
    ("u_ch1",  "mc_channel",  2, 0, "MY"), ("u_ecc1", "mc_ecc", 0, 1, "R0"),
    ("u_fe",   "mc_frontend", 1, 1, "R0"), ("u_ecc2", "mc_ecc", 2, 1, "MY"),
    ("u_ch2",  "mc_channel",  0, 2, "R0"), ("u_ecc3", "mc_ecc", 1, 2, "R0"),
    ("u_ch3",  "mc_channel",  2, 2, "MY"),
]
CHANNELS = ["u_ch0", "u_ch1", "u_ch2", "u_ch3"]


def chip(lag_window=None):
    """Nine blocks on a 3x3 grid with 30 um channels, front end in the middle."""
    build = Builder([0.0, 0.0, 400.0, 400.0], [10.0, 10.0, 390.0, 390.0], FUNC_BYPASS)
    for name, (pins, insertion) in CHIP_MASTERS.items():
        build.master(name, (100.0, 100.0), pins, insertion)
    for name, master, column, row, orient in CHIP_PLACEMENT:
        clocks = {"clk_ctrl": "clk_ctrl"}
        if master == "mc_channel":
            clocks["clk_div"] = "clk_div"
        build.place(name, master, 20.0 + 130.0 * column, 20.0 + 130.0 * row, orient, clocks)
    build.placement_blockages.append([125.0, 160.0, 145.0, 240.0])

    build.source_clock("clk_ctrl", "u_clkmux/Y", 200.0, 14.0, ROOT_ARRIVAL)
    build.generated_clock("clk_div", "clk_ctrl", "u_fe/clk_ctrl", "u_fe", "clk_div_o",
                          {"ss": 40.0, "ff": 24.0}, lag_window or LAG_WINDOW)

    # Inter-partition paths, setup at SS and hold at FF
    for mode, extra in (("func", 0.0), ("bypass", 250.0)):
        for channel in CHANNELS:
            build.path("u_fe/clk_ctrl", f"{channel}/clk_ctrl", mode, -30.0 + extra, 60.0)
            build.path(f"{channel}/clk_ctrl", "u_fe/clk_ctrl", mode, 45.0 + extra, 55.0)
        for ecc, channel in (("u_ecc0", "u_ch0"), ("u_ecc1", "u_ch2"),
                             ("u_ecc2", "u_ch1"), ("u_ecc3", "u_ch3")):
            build.path(f"{channel}/clk_ctrl", f"{ecc}/clk_ctrl", mode, 20.0 + extra, 70.0)
            build.path(f"{ecc}/clk_ctrl", f"{channel}/clk_ctrl", mode, 35.0 + extra, 65.0)
    return build.problem()


def loop(forward_setup, backward_setup, forward_hold=300.0, backward_hold=300.0):
    """Front end and channel in a setup loop, equal insertion delays."""
    build = Builder([0.0, 0.0, 260.0, 160.0], [5.0, 5.0, 255.0, 155.0],
                    {"func": {"clk_ctrl": 1000.0}, "bypass": {"clk_ctrl": 1250.0}})
    build.master("mc_frontend", (90.0, 90.0), {"clk_ctrl": (90.0, 45.0)},
                 {"clk_ctrl": {"ss": 180.0, "ff": 105.0}})
    build.master("mc_channel", (90.0, 90.0), {"clk_ctrl": (90.0, 45.0)},
                 {"clk_ctrl": {"ss": 180.0, "ff": 105.0}})
    build.place("u_fe", "mc_frontend", 20.0, 35.0, "R0", {"clk_ctrl": "clk_ctrl"})
    build.place("u_ch0", "mc_channel", 150.0, 35.0, "MY", {"clk_ctrl": "clk_ctrl"})
    build.source_clock("clk_ctrl", "u_clkmux/Y", 130.0, 8.0, ROOT_ARRIVAL)
    build.path("u_fe/clk_ctrl", "u_ch0/clk_ctrl", "func", forward_setup, forward_hold)
    build.path("u_ch0/clk_ctrl", "u_fe/clk_ctrl", "func", backward_setup, backward_hold)
    build.path("u_fe/clk_ctrl", "u_ch0/clk_ctrl", "bypass", forward_setup + 250.0, forward_hold)
    build.path("u_ch0/clk_ctrl", "u_fe/clk_ctrl", "bypass", backward_setup + 250.0, backward_hold)
    return build.problem()


def out_of_reach(extra=250.0):
    """Four blocks near the root, one with a far longer insertion, rows only far away."""
    build = Builder([0.0, 0.0, 240.0, 240.0], [5.0, 5.0, 235.0, 235.0],
                    {"func": {"clk_ctrl": 1000.0}})
    build.master("blk", (50.0, 50.0), {"clk": (50.0, 5.0)},
                 {"clk": {"ss": 150.0, "ff": 90.0}})
    build.master("blk_deep", (50.0, 50.0), {"clk": (50.0, 5.0)},
                 {"clk": {"ss": 150.0 + extra, "ff": 90.0 + extra / SS_OVER_FF}})
    build.place("u_a", "blk", 40.0, 20.0, "R0", {"clk": "clk_ctrl"})
    build.place("u_b", "blk", 150.0, 20.0, "MY", {"clk": "clk_ctrl"})
    build.place("u_deep", "blk_deep", 40.0, 80.0, "R0", {"clk": "clk_ctrl"})
    build.place("u_c", "blk", 150.0, 80.0, "MY", {"clk": "clk_ctrl"})
    build.source_clock("clk_ctrl", "u_clkmux/Y", 120.0, 8.0, {"func": ROOT_ARRIVAL["func"]})

    # Only the top strip of the core keeps free sites.
    top = [row for row in build.problem()["rows"] if row["y"] >= 225.0]
    build.row_override = top
    return build.problem()


def netlist_drop(problem, factor, matches, corners=("ss", "ff")):
    """Scales the insertion tables of the sinks whose master, instance or id is in matches."""
    dropped = copy.deepcopy(problem)
    for sink in dropped["sinks"]:
        if not {sink["master"], sink["instance"], sink["id"]} & set(matches):
            continue
        for corner in corners:
            table = sink["insertion"][corner]
            for analysis in ("early", "late"):
                table[analysis] = [round_ps(value * factor) for value in table[analysis]]

    # New views give the models key a new digest, which an eco accepts.
    model_text = json.dumps([sink["insertion"] for sink in dropped["sinks"]], sort_keys=True)
    dropped["fingerprint"]["models"] = digest(model_text)
    return dropped


def derated(problem, derate):
    """Sets settings.derate as build copies it from timing.derate."""
    problem["settings"]["derate"] = derate
    return problem


# Worst slack inside mc_channel between its two clocks at a reference lag
# of 140 ps: launch pin, capture pin, check, corner, slack
CHANNEL_CROSSINGS = [
    ("clk_ctrl", "clk_div", "hold", "ff", 32.0),
    ("clk_div", "clk_ctrl", "hold", "ff", 150.0),
    ("clk_ctrl", "clk_div", "setup", "ss", 18.0),
    ("clk_div", "clk_ctrl", "setup", "ss", 100.0),
    ("clk_ctrl", "clk_div", "setup", "ff", 400.0),
    ("clk_ctrl", "clk_div", "hold", "ss", 200.0),
]
CROSSING_LAG = 140.0

# Top-level uncertainty of every clock in both modes
UNCERTAINTY = {"setup": 20.0, "hold": 5.0}


def with_crossings(problem, hold_slack=None):
    """Adds the channel's crossings and the clocks' uncertainty; hold_slack replaces the ctrl-to-div hold figure."""
    problem["crossings"] = []
    for launch, capture, check, corner, slack in CHANNEL_CROSSINGS:
        if (launch, capture, check, corner) == ("clk_ctrl", "clk_div", "hold", "ff") and hold_slack is not None:
            slack = hold_slack
        problem["crossings"].append({"master": "mc_channel", "corner": corner, "launch": launch,
                                     "capture": capture, "check": check, "slack": slack,
                                     "lag": CROSSING_LAG})
    for mode in problem["modes"]:
        mode["uncertainty"] = {clock: dict(UNCERTAINTY) for clock in mode["periods"]}
    return problem


# ==================================================================
# Bad inputs
# ==================================================================

def rotated(problem, orient):
    bad = copy.deepcopy(problem)
    bad["instances"][0]["orient"] = orient
    return bad, bad["instances"][0]["name"]


def without_fast_corner(problem):
    def strip(node):
        if isinstance(node, dict):
            return {key: strip(value) for key, value in node.items() if key != "ff"}
        if isinstance(node, list):
            return [strip(value) for value in node]
        return node
    bad = strip(copy.deepcopy(problem))
    bad["corners"] = [corner for corner in problem["corners"] if corner["role"] != "fast"]
    return bad


def unknown_sink_clock(problem):
    bad = copy.deepcopy(problem)
    bad["sinks"][0]["clock"] = "clk_nope"
    return bad, "clk_nope"


def missing_insertion(problem):
    bad = copy.deepcopy(problem)
    del bad["sinks"][0]["insertion"]["ff"]
    return bad, bad["sinks"][0]["id"]


def dont_touch_root(problem):
    bad = copy.deepcopy(problem)
    root = bad["clocks"][0]["root"]
    sink = next(s for s in bad["sinks"] if s["clock"] == bad["clocks"][0]["name"])
    xs, ys = [root["x"], sink["x"]], [root["y"], sink["y"]]
    bad["dont_touch"].append({"name": "clk_ctrl_root", "pins": [[root["x"], root["y"]],
                                                               [sink["x"], sink["y"]]],
                              "bbox": [min(xs), min(ys), max(xs), max(ys)]})
    return bad, "clk_ctrl_root"


CASES = {
    "two_sinks": two_sinks,
    "chip": chip,
    "chip_lag_unmet": lambda: chip({"ss": [5.0, 25.0], "ff": [3.0, 12.0]}),
    "loop": lambda: loop(-80.0, 40.0),
    "loop_negative": lambda: loop(-80.0, -20.0),
    "loop_hold_bound": lambda: loop(-80.0, 40.0, 20.0, 20.0),
    "out_of_reach": out_of_reach,
    "chip_derate": lambda: derated(chip(), 0.05),
    "chip_lag_narrow": lambda: chip(NARROW_LAG_WINDOW),
    "chip_derate_narrow": lambda: derated(chip(NARROW_LAG_WINDOW), 0.05),
    "chip_crossings": lambda: with_crossings(derated(chip(), 0.05)),
    "chip_crossings_unmet": lambda: with_crossings(derated(chip(), 0.05), -60.0),
}


def write(problem, path):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(problem, indent=1, sort_keys=True) + "\n")
    return path


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[0], file=sys.stderr)
        return 2
    for name, case in CASES.items():
        write(case(), Path(argv[1]) / f"{name}.json")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
