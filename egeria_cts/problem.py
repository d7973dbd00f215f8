# ------------------------------------------------------------------
# problem.py: problem file reader and input rules
# ------------------------------------------------------------------

import json
import math

from egeria_cts.config import MAX_DERATE
from egeria_cts.delay import Cell, Table1, Table2
from egeria_cts.errors import InputError, fmt

FORMAT = "egeria-problem/1"
MIRRORS = {"R0": "R0", "MX": "MX", "MY": "MY", "N": "R0", "FS": "MX", "FN": "MY"}
ROTATIONS = {"R90", "R180", "R270", "MXR90", "MYR90", "E", "S", "W", "FE", "FW"}
SETTING_NAMES = {
    "max_slew": ("max_slew", "trunk.max_slew"),
    "prefix": ("prefix", "trunk.prefix"),
    "hold_margin": ("hold_margin", "schedule.hold_margin"),
    "crossing_margin": ("crossing_margin", "schedule.crossing_margin"),
    "window_fraction": ("window_fraction", "fraction", "window.fraction"),
    "window_target": ("window_target", "target", "window.target"),
    "iterations": ("iterations", "refine_iterations", "refine.iterations"),
    "schedule_enable": ("schedule_enable", "enable", "schedule.enable"),
    "schedule_objective": ("schedule_objective", "objective", "schedule.objective"),
    "derate": ("derate", "timing.derate"),
    "path_slew": ("path_slew",),
}
SETTING_DEFAULTS = {"max_slew": 90.0, "prefix": "egeria_", "window_fraction": 0.05,
                    "window_target": 0.4, "iterations": 4, "schedule_enable": True, "derate": 0.0,
                    "schedule_objective": "wns",
                    "path_slew": None, "crossing_margin": None}


def per_corner(record, field, corner, where):
    """record[field][corner], or record[corner][field] as the other layout."""
    value = record.get(field)
    if isinstance(value, dict) and corner in value:
        return value[corner]
    nested = record.get(corner)
    if isinstance(nested, dict) and field in nested:
        return nested[field]
    raise InputError(f"problem: {where} has no {field} for corner {corner}")


def _number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"problem: {where} must be a number")
    return float(value)


def _rect(value, where):
    if not isinstance(value, list) or len(value) != 4:
        raise InputError(f"problem: {where} must be [x0, y0, x1, y1]")
    x0, y0, x1, y1 = (_number(v, where) for v in value)
    if x1 < x0 or y1 < y0:
        raise InputError(f"problem: {where} has x1 < x0 or y1 < y0")
    return (x0, y0, x1, y1)


def _table2(data, where):
    try:
        return Table2(data, where)
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"problem: {where} is not a valid table ({error})")


def _table1(slews, values, where):
    try:
        return Table1(slews, values, where)
    except (TypeError, ValueError) as error:
        raise InputError(f"problem: {where} is not a valid table ({error})")


class Sink:
    def __init__(self, record, corners):
        self.id = record["id"]
        self.instance = record["instance"]
        self.master = record.get("master", "")
        self.clock = record["clock"]
        self.x = _number(record["x"], f"sink {self.id} x")
        self.y = _number(record["y"], f"sink {self.id} y")
        self.layer = record.get("layer", "")
        self.cap = {}
        self.early = {}
        self.late = {}
        for corner in corners:
            where = f"sink {self.id}"
            self.cap[corner] = _number(per_corner(record, "cap", corner, where), f"{where} cap at {corner}")
            table = per_corner(record, "insertion", corner, where)
            if not isinstance(table, dict) or not all(key in table for key in ("slew", "early", "late")):
                raise InputError(f"problem: {where} has no insertion table (slew, early, late) "
                                 f"for corner {corner}")
            self.early[corner] = _table1(table["slew"], table["early"], f"{where} early insertion at {corner}")
            self.late[corner] = _table1(table["slew"], table["late"], f"{where} late insertion at {corner}")

    def insertion(self, corner, slew, analysis="late"):
        return (self.late if analysis == "late" else self.early)[corner](slew)


class Root:
    def __init__(self, clock, record, corners, modes):
        where = f"clock {clock} root"
        if not isinstance(record, dict) or "pin" not in record:
            raise InputError(f"problem: {where} has no pin")
        self.pin = record["pin"]
        self.net = record.get("net")
        self.x = _number(record.get("x"), f"{where} x")
        self.y = _number(record.get("y"), f"{where} y")
        self.driver = record.get("driver") or record.get("master")
        self.cells = {}
        self.input_slew = {}
        for corner in corners:
            slew_in = record.get("input_slew", record.get("transition"))
            if isinstance(slew_in, dict):
                slew_in = slew_in.get(corner)
            source = record.get("input") if self.driver else record.get("slew_at_root")
            if slew_in is None and isinstance(source, dict):
                # The worst slew over modes, because one trunk serves every mode
                values = []
                for item in source.values():
                    value = item.get("slew", item) if isinstance(item, dict) else None
                    value = value.get(corner) if isinstance(value, dict) else None
                    if isinstance(value, (int, float)):
                        values.append(value)
                slew_in = max(values) if values else None
            if self.driver:
                delay = per_corner(record, "delay", corner, where)
                slew = per_corner(record, "slew", corner, where)
                self.cells[corner] = Cell(self.driver, 0.0, _table2(delay, f"{where} delay at {corner}"),
                                          _table2(slew, f"{where} slew at {corner}"))
                self.input_slew[corner] = _number(slew_in, f"{where} input slew") if slew_in is not None else 20.0
            else:
                if slew_in is None:
                    slew = record.get("slew")
                    slew_in = slew.get(corner) if isinstance(slew, dict) else slew
                self.input_slew[corner] = _number(slew_in, f"{where} input transition") if slew_in is not None else 0.0
        arrival = record.get("arrival")
        if not isinstance(arrival, dict):
            raise InputError(f"problem: {where} has no arrival per mode and corner")
        self.arrival = {}
        for mode in modes:
            if mode not in arrival:
                continue
            self.arrival[mode] = {}
            for corner in corners:
                value = arrival[mode].get(corner) if isinstance(arrival[mode], dict) else None
                if isinstance(value, dict):
                    value = value.get("arrival")
                if value is None:
                    raise InputError(f"problem: {where} has no arrival in mode {mode} at corner {corner}")
                self.arrival[mode][corner] = _number(value, f"{where} arrival")

        # early arrival, the late one where the problem gives none
        early = record.get("arrival_early")
        early = early if isinstance(early, dict) else {}
        self.early = {}
        for mode, late in self.arrival.items():
            values = early.get(mode) if isinstance(early.get(mode), dict) else {}
            self.early[mode] = {corner: _number(values[corner], f"{where} early arrival") if corner in values
                                else value for corner, value in late.items()}

        # driver input arrival, optional
        self.input_arrival = {}
        inputs = record.get("input") if self.driver else None
        if isinstance(inputs, dict):
            for mode in self.arrival:
                entry = inputs.get(mode)
                values = entry.get("arrival") if isinstance(entry, dict) else None
                if isinstance(values, dict) and all(isinstance(values.get(c), (int, float)) for c in corners):
                    self.input_arrival[mode] = {c: float(values[c]) for c in corners}

    def at(self, mode, corner, analysis="late"):
        return (self.arrival if analysis == "late" else self.early).get(mode, {}).get(corner)


class Generated:
    def __init__(self, clock, record, corners, lag_override):
        where = f"clock {clock} generated"
        for key in ("master", "through", "delay"):
            if key not in record:
                raise InputError(f"problem: {where} has no {key}")
        self.master = record["master"]
        self.through = record["through"]
        self.delay = {}
        for corner in corners:
            table = record["delay"].get(corner) if isinstance(record["delay"], dict) else None
            if not isinstance(table, dict) or "slew" not in table or "value" not in table:
                raise InputError(f"problem: {where} has no delay table for corner {corner}")
            self.delay[corner] = _table1(table["slew"], table["value"], f"{where} delay at {corner}")
        windows = lag_override or record.get("lag_window")
        self.lag_window = None
        if windows:
            self.lag_window = {}
            for corner in corners:
                bounds = windows.get(corner)
                if not isinstance(bounds, list) or len(bounds) != 2 or bounds[0] > bounds[1]:
                    raise InputError(f"problem: {where} lag window for corner {corner} must be [min, max]")
                self.lag_window[corner] = (_number(bounds[0], where), _number(bounds[1], where))


class Clock:
    def __init__(self, record, corners, modes, lag_override=None):
        self.name = record.get("name")
        if not self.name:
            raise InputError("problem: a clock has no name")
        self.root = Root(self.name, record.get("root"), corners, modes)
        generated = record.get("generated")
        self.generated = Generated(self.name, generated, corners, lag_override) if generated else None
        names = record.get("sdc_names") or {}
        self.sdc_names = {mode: names.get(mode, self.name) for mode in modes}
        self.sinks = []


class Buffer:
    def __init__(self, record, corners):
        self.master = record["master"]
        where = f"buffer {self.master}"
        self.width = _number(record.get("width"), f"{where} width")
        self.height = _number(record.get("height"), f"{where} height")
        self.area = _number(record.get("area", self.width * self.height), f"{where} area")
        self.input_pin = record.get("input_pin", "A")
        self.output_pin = record.get("output_pin", "Y")
        self.cells = {}
        for corner in corners:
            cap = _number(per_corner(record, "cap", corner, where), f"{where} cap")
            max_cap = record.get("max_cap")
            max_slew = record.get("max_slew")
            self.cells[corner] = Cell(
                self.master, cap,
                _table2(per_corner(record, "delay", corner, where), f"{where} delay at {corner}"),
                _table2(per_corner(record, "slew", corner, where), f"{where} slew at {corner}"),
                max_cap.get(corner) if isinstance(max_cap, dict) else max_cap,
                max_slew.get(corner) if isinstance(max_slew, dict) else max_slew)


class Row:
    __slots__ = ("y", "x0", "x1", "site_width", "height", "orient")

    def __init__(self, record):
        self.y = _number(record["y"], "row y")
        self.x0 = _number(record["x0"], "row x0")
        self.x1 = _number(record["x1"], "row x1")
        self.site_width = _number(record["site_width"], "row site_width")
        self.height = _number(record["height"], "row height")
        self.orient = record.get("orient", "R0")
        if self.site_width <= 0 or self.height <= 0:
            raise InputError("problem: a row has a site width or height of zero")


class Path:
    __slots__ = ("launch", "capture", "mode", "setup", "hold", "setup_ends")

    def __init__(self, record):
        self.launch = record["launch"]
        self.capture = record["capture"]
        self.mode = record["mode"]
        self.setup = _number(record["setup"], "path setup")
        self.hold = _number(record["hold"], "path hold")
        where = f"path {self.launch} -> {self.capture}"
        ends = record.get("setup_ends", [self.setup])
        if not isinstance(ends, list) or not ends:
            raise InputError(f"problem: {where} has no setup_ends list")
        self.setup_ends = sorted(_number(value, f"{where} setup_ends") for value in ends)
        if abs(self.setup_ends[0] - self.setup) > 0.01:
            raise InputError(f"problem: {where} has its lowest endpoint at {self.setup_ends[0]:.2f} ps, "
                             f"not at its setup slack {self.setup:.2f} ps")


class Crossing:
    __slots__ = ("master", "corner", "launch", "capture", "check", "slack", "lag")

    def __init__(self, record, corners):
        where = "crossing"
        for key in ("master", "corner", "launch", "capture", "check", "slack", "lag"):
            if key not in record:
                raise InputError(f"problem: a crossing has no {key}")
        self.master = record["master"]
        self.corner = record["corner"]
        self.launch = record["launch"]
        self.capture = record["capture"]
        self.check = record["check"]
        where = f"crossing {self.launch} to {self.capture} in {self.master}"
        if self.corner not in corners:
            raise InputError(f"problem: {where} names corner {self.corner}, which is not a corner")
        if self.check not in ("setup", "hold"):
            raise InputError(f"problem: {where} has check {self.check!r}, expected setup or hold")
        if self.launch == self.capture:
            raise InputError(f"problem: {where} launches and captures on one pin")
        self.slack = _number(record["slack"], f"{where} slack")
        self.lag = _number(record["lag"], f"{where} lag")


class Problem:
    def __init__(self, data, source="problem", lag_windows=None):
        if not isinstance(data, dict):
            raise InputError(f"problem: {source} does not hold a JSON object")
        if data.get("format") != FORMAT:
            raise InputError(f"problem: format must be {FORMAT}, not {data.get('format')!r}")
        try:
            self._read(data, lag_windows or {})
        except KeyError as error:
            raise InputError(f"problem: a required field {error} is missing")
        self._check()

    def _read(self, data, lag_windows):
        self.die = _rect(data["die"], "die")
        self.core = _rect(data.get("core", data["die"]), "core")

        # corners and modes
        corners = data["corners"]
        slow = [c["name"] for c in corners if c.get("role") == "slow"]
        fast = [c["name"] for c in corners if c.get("role") == "fast"]
        if len(slow) != 1 or len(fast) != 1 or len(corners) != 2:
            raise InputError("problem: corners must hold exactly one slow and one fast corner, "
                             f"not {[(c.get('name'), c.get('role')) for c in corners]}")
        self.slow, self.fast = slow[0], fast[0]
        self.corners = [self.slow, self.fast]
        self.modes = []
        self.periods = {}
        self.uncertainties = {}
        for mode in data["modes"]:
            name = mode["name"]
            self.modes.append(name)
            self.periods[name] = {}
            for clock, period in mode.get("periods", {}).items():
                if _number(period, f"mode {name} period of {clock}") <= 0:
                    raise InputError(f"problem: mode {name} gives clock {clock} a period of {fmt(period)}")
                self.periods[name][clock] = float(period)
            self.uncertainties[name] = {}
            for clock, values in (mode.get("uncertainty") or {}).items():
                where = f"mode {name} uncertainty of {clock}"
                if not isinstance(values, dict) or set(values) != {"setup", "hold"}:
                    raise InputError(f"problem: {where} must hold exactly setup and hold")
                self.uncertainties[name][clock] = {check: _number(values[check], f"{where} {check}")
                                                   for check in ("setup", "hold")}
        if not self.modes:
            raise InputError("problem: no modes")

        # clocks and sinks
        self.clocks = {}
        for record in data["clocks"]:
            clock = Clock(record, self.corners, self.modes, lag_windows.get(record.get("name")))
            if clock.name in self.clocks:
                raise InputError(f"problem: clock {clock.name} is given twice")
            self.clocks[clock.name] = clock
        self.sinks = {}
        for record in data["sinks"]:
            if record.get("clock") not in self.clocks:
                raise InputError(f"problem: sink {record.get('id')} has clock {record.get('clock')!r}, "
                                 f"which is not among the clocks")
            sink = Sink(record, self.corners)
            if sink.id in self.sinks:
                raise InputError(f"problem: sink {sink.id} is given twice")
            self.sinks[sink.id] = sink
        for sink_id in sorted(self.sinks):
            self.clocks[self.sinks[sink_id].clock].sinks.append(self.sinks[sink_id])

        # instances and blockages
        self.instances = []
        for record in data.get("instances", []):
            halo = record.get("halo", 0.0)
            if isinstance(halo, (int, float)):
                halo = [halo] * 4
            self.instances.append({
                "name": record["name"], "master": record.get("master", ""), "kind": record.get("kind"),
                "orient": record.get("orient", "R0"),
                "rect": _rect(record["rect"], f"instance {record['name']} rect"),
                "halo": tuple(_number(v, f"instance {record['name']} halo") for v in halo)})
        blockages = data.get("blockages", {})
        self.placement_blockages = [_rect(r, "placement blockage") for r in blockages.get("placement", [])]
        self.routing_blockages = [(set(b.get("layers", [])), _rect(b["rect"], "routing blockage"))
                                  for b in blockages.get("routing", [])]
        self.rows = [Row(record) for record in data.get("rows", [])]

        # layers, pairs and buffers
        self.layers = {}
        for name, record in data["layers"].items():
            direction = str(record.get("dir", record.get("direction", ""))).upper()[:1]
            self.layers[name] = {"dir": direction,
                                 "pitch": float(record.get("pitch", 0.0) or 0.0),
                                 "r": _number(record["r"], f"layer {name} r"),
                                 "c": _number(record["c"], f"layer {name} c")}
        self.pairs = []
        for pair in data["pairs"]:
            if len(pair) != 2 or any(layer not in self.layers for layer in pair):
                raise InputError(f"problem: layer pair {pair} names a layer missing from layers")
            horizontal, vertical = pair
            if self.layers[horizontal]["dir"] == "V" and self.layers[vertical]["dir"] == "H":
                horizontal, vertical = vertical, horizontal
            self.pairs.append((horizontal, vertical))
        if not self.pairs:
            raise InputError("problem: no layer pairs")

        # vias, 0 in problems written without them
        vias = data.get("vias", {})
        if not isinstance(vias, dict):
            raise InputError("problem: vias must be an object of bend and pin")
        self.vias = {}
        for key in ("bend", "pin"):
            self.vias[key] = _number(vias.get(key, 0.0), f"vias {key}")
            if self.vias[key] < 0:
                raise InputError(f"problem: vias {key} must be at least 0, not {fmt(self.vias[key])}")
        self.buffers = [Buffer(record, self.corners) for record in data["buffers"]]
        if not self.buffers:
            raise InputError("problem: no trunk buffers")
        self.dont_touch = []
        for record in data.get("dont_touch", []):
            self.dont_touch.append({"name": record["name"],
                                    "pins": [tuple(_number(v, "dont_touch pin") for v in p)
                                             for p in record.get("pins", [])],
                                    "bbox": _rect(record["bbox"], f"dont_touch net {record['name']} bbox")})
        self.paths = [Path(record) for record in data.get("paths", [])]
        self.crossings = [Crossing(record, self.corners) for record in data.get("crossings") or []]

        # settings
        settings = data.get("settings", {})
        flat = dict(settings)
        for group, values in settings.items():
            if isinstance(values, dict):
                for key, value in values.items():
                    flat[f"{group}.{key}"] = value
        self.settings = {}
        for key, names in SETTING_NAMES.items():
            found = next((flat[name] for name in names if name in flat), None)
            if found is None:
                if key not in SETTING_DEFAULTS:
                    raise InputError(f"problem: settings has no {key}")
                found = SETTING_DEFAULTS[key]
            self.settings[key] = found
        if self.settings["crossing_margin"] is None:
            self.settings["crossing_margin"] = self.settings["hold_margin"]
        for key in ("max_slew", "hold_margin", "crossing_margin", "window_fraction", "window_target", "derate"):
            self.settings[key] = _number(self.settings[key], f"settings {key}")
        if self.settings["path_slew"] is not None:
            self.settings["path_slew"] = _number(self.settings["path_slew"], "settings path_slew")
            if self.settings["path_slew"] <= 0:
                raise InputError("problem: settings path_slew must be above 0")
        if not 0 <= self.settings["derate"] < MAX_DERATE:
            raise InputError(f"problem: settings derate must lie in [0, {fmt(MAX_DERATE)}), "
                             f"not {fmt(self.settings['derate'])}")
        self.settings["iterations"] = int(self.settings["iterations"])
        self.settings["schedule_enable"] = bool(self.settings["schedule_enable"])
        if self.settings["schedule_objective"] not in ("wns", "tns"):
            raise InputError(f"problem: settings schedule_objective must be wns or tns, "
                             f"not {self.settings['schedule_objective']!r}")
        self.fingerprint = data.get("fingerprint", {})
        if not isinstance(self.fingerprint, dict):
            raise InputError("problem: fingerprint must be an object of key and digest")

    def _check(self):
        # orientation of partition instances
        partition_names = {sink.instance for sink in self.sinks.values()}
        partition_masters = {sink.master for sink in self.sinks.values() if sink.master}
        for instance in self.instances:
            if (instance["name"] not in partition_names and instance["master"] not in partition_masters
                    and instance.get("kind") != "partition"):
                continue
            orient = instance["orient"]
            if orient not in MIRRORS:
                kind = "rotated" if orient in ROTATIONS else "of unknown orientation"
                raise InputError(f"problem: partition instance {instance['name']} is {kind} ({orient}); "
                                 f"partitions may only be placed R0, MX or MY")
            instance["orient"] = MIRRORS[orient]

        # generated clocks
        for clock in self.clocks.values():
            generated = clock.generated
            if generated is None:
                continue
            if generated.master not in self.clocks:
                raise InputError(f"problem: generated clock {clock.name} has master {generated.master}, "
                                 f"which is not among the clocks")
            through = self.sinks.get(generated.through)
            if through is None or through.clock != generated.master:
                raise InputError(f"problem: generated clock {clock.name} goes through {generated.through}, "
                                 f"which is not a sink of clock {generated.master}")
            for corner in self.corners if generated.lag_window else ():
                low, high = self.lag_range(clock.name, corner)
                if low > high:
                    window = ", ".join(fmt(bound) for bound in generated.lag_window[corner])
                    raise InputError(f"problem: clock {clock.name} lag window [{window}] at {corner} holds no "
                                     f"lag under derate {fmt(self.settings['derate'])}: the late lag needs at "
                                     f"most {high:.1f} ps and the early lag at least {low:.1f} ps without derate")
        self.order = self._clock_order()

        # paths
        for path in self.paths:
            for end in (path.launch, path.capture):
                if end not in self.sinks:
                    raise InputError(f"problem: path in mode {path.mode} names sink {end}, which is not a sink")
            if path.mode not in self.periods:
                raise InputError(f"problem: path from {path.launch} names mode {path.mode}, which is not a mode")

        # crossings inside partitions
        pins_of = {}
        for sink in self.sinks.values():
            pins_of.setdefault(sink.master, set()).add(sink.id.rsplit("/", 1)[-1])
        for crossing in self.crossings:
            if crossing.master not in pins_of:
                raise InputError(f"problem: a crossing names master {crossing.master}, which has no sink")
            for pin in (crossing.launch, crossing.capture):
                if pin not in pins_of[crossing.master]:
                    raise InputError(f"problem: a crossing in {crossing.master} names pin {pin}, "
                                     f"which is not a clock pin of its sinks")

        # root arrivals
        for clock in self.clocks.values():
            for mode in self.modes:
                if clock.name in self.periods[mode] and mode not in clock.root.arrival and not clock.generated:
                    raise InputError(f"problem: clock {clock.name} root has no arrival in mode {mode}")

        # dont-touch nets that the trunk must edit
        for net in self.dont_touch:
            for clock in self.clocks.values():
                root = clock.root
                if root.net is not None and root.net == net["name"]:
                    raise InputError(f"problem: dont-touch net {net['name']} is the root net of clock "
                                     f"{clock.name}, which the trunk must edit")
                touched = [(root.x, root.y, root.pin)] + [(s.x, s.y, s.id) for s in clock.sinks]
                for x, y, pin in touched:
                    if any(abs(x - px) < 1e-3 and abs(y - py) < 1e-3 for px, py in net["pins"]):
                        raise InputError(f"problem: dont-touch net {net['name']} connects {pin} of clock "
                                         f"{clock.name}, so the trunk would have to edit it")

    def _clock_order(self):
        order, state = [], {}

        def visit(name):
            if state.get(name) == "done":
                return
            if state.get(name) == "open":
                raise InputError(f"problem: generated clock {name} depends on itself through its masters")
            state[name] = "open"
            generated = self.clocks[name].generated
            if generated:
                visit(generated.master)
            state[name] = "done"
            order.append(name)

        for name in sorted(self.clocks):
            visit(name)
        return order

    def buffer(self, master):
        return next(b for b in self.buffers if b.master == master)

    def period(self, mode, clock):
        return self.periods[mode].get(clock)

    def window(self, mode, clock):
        period = self.period(mode, clock)
        return None if period is None else self.settings["window_fraction"] * period

    def factor(self, analysis):
        """Derate factor of a delay in the late or the early analysis."""
        derate = self.settings["derate"]
        return 1 + derate if analysis == "late" else 1 - derate

    def lag_range(self, clock, corner):
        """Lag without derate that keeps both the late and the early lag inside the window."""
        low, high = self.clocks[clock].generated.lag_window[corner]
        return low / self.factor("early"), high / self.factor("late")

    def uncertainty(self, mode, clock, check):
        return self.uncertainties.get(mode, {}).get(clock, {}).get(check, 0.0)

    def planning_target(self, clock):
        """Smallest planning target of a clock over the modes it runs in."""
        values = [self.settings["window_target"] * self.window(mode, clock)
                  for mode in self.modes if self.period(mode, clock)]
        return min(values) if values else None


def load(path, lag_windows=None):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read problem file {path}: {error.strerror or error}")
    except json.JSONDecodeError as error:
        raise InputError(f"problem file {path} is not valid JSON: {error}")
    return Problem(data, path, lag_windows)
