# ------------------------------------------------------------------
# config.py: configuration file reader and path resolver
# ------------------------------------------------------------------

import gzip
import math
import os
import re
import tomllib

from egeria_cts.errors import InputError, fmt

VARIABLE = re.compile(r"\$(\w+)|\$\{(\w+)\}")

SECTIONS = {
    "design": {"odb", "lefs", "sdc", "def"},
    "trunk": {"buffers", "max_slew", "layers", "prefix"},
    "schedule": {"hold_margin", "crossing_margin", "enable", "objective", "timing"},
    "window": {"fraction", "target", "eco_target"},
    "refine": {"iterations"},
    "timing": {"derate", "signal_wire", "flat", "repair"},
    "via": {"bend", "pin"},
}
TABLE_LISTS = {
    "corner": {"name", "role", "libs"},
    "partition": {"master", "lef", "lib", "spef", "crossings", "netlist"},
    "clock": {"name", "lag_window"},
}
DEFAULTS = {
    ("trunk", "max_slew"): 90.0,
    ("trunk", "prefix"): "egeria_",
    ("schedule", "enable"): True,
    ("schedule", "objective"): "wns",
    ("schedule", "timing"): "model",
    ("window", "fraction"): 0.05,
    ("window", "target"): 0.4,
    ("refine", "iterations"): 4,
    ("timing", "derate"): 0.0,
    ("via", "bend"): 0.0,
    ("via", "pin"): 0.0,
    ("timing", "flat"): False,
}

# Schedule objectives, and the timing that the schedule plans on
OBJECTIVES = ("wns", "tns")
SCHEDULE_TIMINGS = ("model", "flat")

# Derates at or above this fraction are refused
MAX_DERATE = 0.2


class Config:
    def __init__(self, path, data):
        self.path = path
        self.folder = os.path.dirname(path)
        self.data = data

    def __getitem__(self, key):
        return self.data[key]


def _where(path, *keys):
    return f"{os.path.basename(path)}: " + ".".join(str(key) for key in keys)


def _expand(path, text, where):
    if not isinstance(text, str) or not text:
        raise InputError(f"{where} must be a non-empty path string")

    def replace(match):
        name = match.group(1) or match.group(2)
        if name not in os.environ:
            raise InputError(f"{where} uses ${name}, which is not set in the environment")
        return os.environ[name]

    expanded = os.path.expanduser(VARIABLE.sub(replace, text))
    if not os.path.isabs(expanded):
        expanded = os.path.join(os.path.dirname(path), expanded)
    return os.path.normpath(expanded)


def _number(value, where, low=None):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise InputError(f"{where} must be a number")
    if low is not None and value < low:
        raise InputError(f"{where} must be at least {low}")
    return float(value)


def _rc(values, where, positive=False):
    if not isinstance(values, dict) or set(values) != {"r", "c"}:
        raise InputError(f"{where} must hold exactly r and c")
    out = {}
    for key in ("r", "c"):
        out[key] = _number(values[key], f"{where}.{key}", None if positive else 0)
        if positive and out[key] <= 0:
            raise InputError(f"{where}.{key} must be above 0")
    return out


def _require(table, key, path, section):
    if key not in table:
        raise InputError(f"{_where(path, section, key)} is required")
    return table[key]


def load(path):
    path = os.path.abspath(path)
    try:
        with open(path, "rb") as handle:
            raw = tomllib.load(handle)
    except OSError as error:
        raise InputError(f"cannot read configuration {path}: {error.strerror or error}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"configuration {path} is not valid TOML: {error}")

    known = set(SECTIONS) | set(TABLE_LISTS) | {"wire"}
    for key in raw:
        if key not in known:
            raise InputError(f"{_where(path, key)} is an unknown key")
    for section, keys in SECTIONS.items():
        table = raw.get(section, {})
        if not isinstance(table, dict):
            raise InputError(f"{_where(path, section)} must be a table")
        for key in table:
            if key not in keys:
                raise InputError(f"{_where(path, section, key)} is an unknown key")
    for section, keys in TABLE_LISTS.items():
        entries = raw.get(section, [])
        if not isinstance(entries, list) or not all(isinstance(entry, dict) for entry in entries):
            raise InputError(f"{_where(path, section)} must be an array of tables ([[{section}]])")
        for number, entry in enumerate(entries):
            for key in entry:
                if key not in keys:
                    raise InputError(f"{_where(path, section, number, key)} is an unknown key")

    data = {}

    # design
    design = raw.get("design")
    if design is None:
        raise InputError(f"{_where(path, 'design')} is required")
    odb = _expand(path, _require(design, "odb", path, "design"), _where(path, "design", "odb"))
    lefs = _require(design, "lefs", path, "design")
    if not isinstance(lefs, list) or not lefs:
        raise InputError(f"{_where(path, 'design', 'lefs')} must be a non-empty list")
    sdc = _require(design, "sdc", path, "design")
    if not isinstance(sdc, dict) or not sdc:
        raise InputError(f"{_where(path, 'design', 'sdc')} must be a table of mode = path")
    data["design"] = {
        "odb": odb,
        "lefs": [_expand(path, item, _where(path, "design", "lefs")) for item in lefs],
        "sdc": {mode: _expand(path, item, _where(path, "design", "sdc", mode))
                for mode, item in sdc.items()},
    }
    if "def" in design:
        data["design"]["def"] = _expand(path, design["def"], _where(path, "design", "def"))

    # corners
    corners = raw.get("corner", [])
    roles = {}
    data["corner"] = []
    for number, corner in enumerate(corners):
        name = _require(corner, "name", path, f"corner.{number}")
        role = _require(corner, "role", path, f"corner.{number}")
        if role not in ("slow", "fast"):
            raise InputError(f"{_where(path, 'corner', name, 'role')} must be slow or fast, not {role}")
        if role in roles:
            raise InputError(f"{_where(path, 'corner')} has two corners of role {role} "
                             f"({roles[role]} and {name}); exactly one slow and one fast are needed")
        roles[role] = name
        libs = _require(corner, "libs", path, f"corner.{number}")
        if not isinstance(libs, list) or not libs:
            raise InputError(f"{_where(path, 'corner', name, 'libs')} must be a non-empty list")
        data["corner"].append({"name": name, "role": role,
                               "libs": [_expand(path, item, _where(path, "corner", name, "libs"))
                                        for item in libs]})
    if set(roles) != {"slow", "fast"}:
        missing = "slow" if "slow" not in roles else "fast"
        raise InputError(f"{_where(path, 'corner')} has no corner of role {missing}; "
                         f"exactly one slow and one fast are needed")
    corner_names = [corner["name"] for corner in data["corner"]]

    # partitions
    partitions = raw.get("partition", [])
    if not partitions:
        raise InputError(f"{_where(path, 'partition')} is required")
    data["partition"] = []
    masters = set()
    for number, entry in enumerate(partitions):
        master = _require(entry, "master", path, f"partition.{number}")
        if master in masters:
            raise InputError(f"{_where(path, 'partition', master)} is given twice")
        masters.add(master)
        item = {"master": master,
                "lef": _expand(path, _require(entry, "lef", path, f"partition.{master}"),
                               _where(path, "partition", master, "lef"))}
        if "netlist" in entry:
            item["netlist"] = _expand(path, entry["netlist"], _where(path, "partition", master, "netlist"))
        for key in ("lib", "spef", "crossings"):
            if key not in entry:
                if key == "lib":
                    raise InputError(f"{_where(path, 'partition', master, 'lib')} is required")
                continue
            table = entry[key]
            if not isinstance(table, dict):
                raise InputError(f"{_where(path, 'partition', master, key)} must be a table of corner = path")
            for corner in table:
                if corner not in corner_names:
                    raise InputError(f"{_where(path, 'partition', master, key, corner)} names an unknown corner")
            for corner in corner_names:
                if corner not in table:
                    if key == "lib":
                        raise InputError(f"{_where(path, 'partition', master, 'lib')} has no model for corner {corner}")
                    if key == "crossings":
                        raise InputError(f"{_where(path, 'partition', master, 'crossings')} has no file "
                                         f"for corner {corner}")
            item[key] = {corner: _expand(path, table[corner], _where(path, "partition", master, key, corner))
                         for corner in corner_names if corner in table}
        data["partition"].append(item)

    # clocks
    data["clock"] = []
    for number, entry in enumerate(raw.get("clock", [])):
        name = _require(entry, "name", path, f"clock.{number}")
        item = {"name": name}
        if "lag_window" in entry:
            window = entry["lag_window"]
            if not isinstance(window, dict):
                raise InputError(f"{_where(path, 'clock', name, 'lag_window')} must be a table of corner = [min, max]")
            item["lag_window"] = {}
            for corner in corner_names:
                bounds = window.get(corner)
                if (not isinstance(bounds, list) or len(bounds) != 2
                        or not all(isinstance(v, (int, float)) and not isinstance(v, bool) for v in bounds)
                        or bounds[0] > bounds[1]):
                    raise InputError(f"{_where(path, 'clock', name, 'lag_window', corner)} "
                                     f"must be [min, max] with min <= max")
                item["lag_window"][corner] = [float(bounds[0]), float(bounds[1])]
            for corner in window:
                if corner not in corner_names:
                    raise InputError(f"{_where(path, 'clock', name, 'lag_window', corner)} names an unknown corner")
        data["clock"].append(item)

    # trunk
    trunk = raw.get("trunk")
    if trunk is None:
        raise InputError(f"{_where(path, 'trunk')} is required")
    buffers = _require(trunk, "buffers", path, "trunk")
    if not isinstance(buffers, list) or not buffers or not all(isinstance(b, str) for b in buffers):
        raise InputError(f"{_where(path, 'trunk', 'buffers')} must be a non-empty list of masters")
    layers = _require(trunk, "layers", path, "trunk")
    if (not isinstance(layers, list) or not layers
            or not all(isinstance(pair, list) and len(pair) == 2 and all(isinstance(l, str) for l in pair)
                       for pair in layers)):
        raise InputError(f"{_where(path, 'trunk', 'layers')} must be a list of [horizontal, vertical] layer pairs")
    prefix = trunk.get("prefix", DEFAULTS[("trunk", "prefix")])
    if not isinstance(prefix, str) or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", prefix):
        raise InputError(f"{_where(path, 'trunk', 'prefix')} must be a plain identifier")
    data["trunk"] = {
        "buffers": buffers,
        "max_slew": _number(trunk.get("max_slew", DEFAULTS[("trunk", "max_slew")]),
                            _where(path, "trunk", "max_slew"), 1),
        "layers": layers,
        "prefix": prefix,
    }

    # wire
    wire = raw.get("wire")
    if not isinstance(wire, dict):
        raise InputError(f"{_where(path, 'wire')} is required")
    data["wire"] = {layer: _rc(values, _where(path, "wire", layer)) for layer, values in wire.items()}
    for pair in layers:
        for layer in pair:
            if layer not in data["wire"]:
                raise InputError(f"{_where(path, 'wire', layer)} is required for trunk layer {layer}")

    # vias
    via = raw.get("via", {})
    data["via"] = {}
    for key in ("bend", "pin"):
        where = _where(path, "via", key)
        value = _number(via.get(key, DEFAULTS[("via", key)]), where, 0)
        if not math.isfinite(value):
            raise InputError(f"{where} must be a finite number of ohm")
        data["via"][key] = value

    # schedule, window, refine
    schedule = raw.get("schedule")
    if schedule is None:
        raise InputError(f"{_where(path, 'schedule')} is required")
    enable = schedule.get("enable", True)
    if not isinstance(enable, bool):
        raise InputError(f"{_where(path, 'schedule', 'enable')} must be true or false")
    hold_margin = _number(_require(schedule, "hold_margin", path, "schedule"),
                          _where(path, "schedule", "hold_margin"), 0)
    objective = schedule.get("objective", DEFAULTS[("schedule", "objective")])
    if objective not in OBJECTIVES:
        raise InputError(f"{_where(path, 'schedule', 'objective')} must be one of {', '.join(OBJECTIVES)}, "
                         f"not {objective!r}")
    schedule_timing = schedule.get("timing", DEFAULTS[("schedule", "timing")])
    if schedule_timing not in SCHEDULE_TIMINGS:
        raise InputError(f"{_where(path, 'schedule', 'timing')} must be one of {', '.join(SCHEDULE_TIMINGS)}, "
                         f"not {schedule_timing!r}")
    data["schedule"] = {
        "hold_margin": hold_margin,
        "objective": objective,
        "timing": schedule_timing,
        "crossing_margin": _number(schedule.get("crossing_margin", hold_margin),
                                   _where(path, "schedule", "crossing_margin"), 0),
        "enable": enable,
    }
    window = raw.get("window", {})
    data["window"] = {
        "fraction": _number(window.get("fraction", 0.05), _where(path, "window", "fraction"), 0),
        "target": _number(window.get("target", 0.4), _where(path, "window", "target"), 0),
    }
    if not 0 < data["window"]["fraction"] < 1 or not 0 < data["window"]["target"] <= 1:
        raise InputError(f"{_where(path, 'window')} fraction must lie in (0, 1) and target in (0, 1]")
    data["window"]["eco_target"] = _number(window.get("eco_target", data["window"]["target"]),
                                           _where(path, "window", "eco_target"), 0)
    if not data["window"]["target"] <= data["window"]["eco_target"] <= 1:
        raise InputError(f"{_where(path, 'window', 'eco_target')} must lie between window.target and 1")
    iterations = raw.get("refine", {}).get("iterations", 4)
    if isinstance(iterations, bool) or not isinstance(iterations, int) or iterations < 0:
        raise InputError(f"{_where(path, 'refine', 'iterations')} must be a whole number, at least 0")
    data["refine"] = {"iterations": iterations}

    # timing
    timing = raw.get("timing", {})
    where = _where(path, "timing", "derate")
    derate = _number(timing.get("derate", DEFAULTS[("timing", "derate")]), where)
    if not 0 <= derate < MAX_DERATE:
        raise InputError(f"{where} must lie in [0, {fmt(MAX_DERATE)}), not {fmt(derate)}")
    flat = timing.get("flat", DEFAULTS[("timing", "flat")])
    if not isinstance(flat, bool):
        raise InputError(f"{_where(path, 'timing', 'flat')} must be true or false")
    data["timing"] = {"derate": derate, "flat": flat}
    if "signal_wire" in timing:
        data["timing"]["signal_wire"] = _rc(timing["signal_wire"], _where(path, "timing", "signal_wire"), True)

    if data["schedule"]["timing"] == "flat" and not flat:
        raise InputError(f"{_where(path, 'schedule', 'timing')} = \"flat\" needs timing.flat = true")

    # Preview of the flow's setup repair in one mode
    if "repair" in timing:
        repair = timing["repair"]
        where = _where(path, "timing", "repair")
        if not isinstance(repair, str) or repair not in data["design"]["sdc"]:
            modes = ", ".join(sorted(data["design"]["sdc"]))
            raise InputError(f"{where} must name a mode of design.sdc ({modes}), not {repair!r}")
        if not flat:
            raise InputError(f"{where} needs timing.flat = true")
        data["timing"]["repair"] = repair

    # Flat boundary timing reads every partition's netlist and SPEF
    if flat:
        for entry in data["partition"]:
            master = entry["master"]
            if "netlist" not in entry:
                raise InputError(f"{_where(path, 'partition', master, 'netlist')} is required "
                                 f"with timing.flat = true")
            for corner in corner_names:
                if corner not in entry.get("spef", {}):
                    raise InputError(f"{_where(path, 'partition', master, 'spef')} has no file for corner "
                                     f"{corner}, which timing.flat = true needs")

    return Config(path, data)


def input_files(config):
    """Every file the configuration names, as (key, path), for the existence check."""
    data = config.data
    files = [("design.odb", data["design"]["odb"])]
    files += [("design.lefs", item) for item in data["design"]["lefs"]]
    files += [(f"design.sdc.{mode}", item) for mode, item in sorted(data["design"]["sdc"].items())]
    for corner in data["corner"]:
        files += [(f"corner.{corner['name']}.libs", item) for item in corner["libs"]]
    for entry in data["partition"]:
        files.append((f"partition.{entry['master']}.lef", entry["lef"]))
        files += [(f"partition.{entry['master']}.lib.{corner}", item)
                  for corner, item in sorted(entry["lib"].items())]
        files += [(f"partition.{entry['master']}.crossings.{corner}", item)
                  for corner, item in sorted(entry.get("crossings", {}).items())]
        if data["timing"].get("flat"):
            files.append((f"partition.{entry['master']}.netlist", entry["netlist"]))
            files += [(f"partition.{entry['master']}.spef.{corner}", item)
                      for corner, item in sorted(entry["spef"].items())]
    return files


def check_files(config):
    for key, path in input_files(config):
        if not os.path.isfile(path):
            raise InputError(f"{_where(config.path, key)}: file {path} does not exist")


# ------------------------------------------------------------------
# Cells of the partition netlists
# ------------------------------------------------------------------
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\\?\"?([^\s\"()]+)\"?\s*\)", re.M)
VERILOG_MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
VERILOG_INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                              re.M | re.S)
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
                 "supply1", "tri", "wand", "wor", "parameter", "localparam", "always", "initial"}


def _open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def liberty_cells(path):
    return set(LIBERTY_CELL.findall(_open_text(path)))


def netlist_cells(path):
    """(modules defined, cells instantiated) of a structural Verilog file."""
    text = _open_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = set(VERILOG_MODULE.findall(text))
    cells = {cell for cell, _ in VERILOG_INSTANCE.findall(text) if cell not in VERILOG_WORDS}
    return modules, cells


def check_flat(config):
    """Every cell of the partition netlists must have a Liberty view among each corner's libs.

    The partition models stand in for the partitions everywhere else, so
    a macro's Liberty (fakeram7) is easily left out of the corners.
    """
    data = config.data
    if not data["timing"].get("flat"):
        return
    needed = {}
    for entry in data["partition"]:
        try:
            modules, cells = netlist_cells(entry["netlist"])
        except OSError as error:
            raise InputError(f"{_where(config.path, 'partition', entry['master'], 'netlist')}: "
                             f"cannot read {entry['netlist']}: {error.strerror or error}")
        if entry["master"] not in modules:
            raise InputError(f"{_where(config.path, 'partition', entry['master'], 'netlist')}: "
                             f"{entry['netlist']} defines no module {entry['master']}")
        for cell in cells - modules:
            needed.setdefault(cell, entry["master"])
    for corner in data["corner"]:
        known = set()
        for lib in corner["libs"]:
            try:
                known |= liberty_cells(lib)
            except OSError as error:
                raise InputError(f"{_where(config.path, 'corner', corner['name'], 'libs')}: "
                                 f"cannot read {lib}: {error.strerror or error}")
        missing = sorted(set(needed) - known)
        if missing:
            more = f" and {len(missing) - 1} more" if len(missing) > 1 else ""
            raise InputError(f"{_where(config.path, 'corner', corner['name'], 'libs')} has no Liberty "
                             f"of cell {missing[0]}{more}, which partition {needed[missing[0]]}'s netlist "
                             f"instantiates and timing.flat = true needs")
