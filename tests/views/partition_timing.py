# ------------------------------------------------------------------
# partition_timing.py: timing of routed partitions in a fresh sta
# ------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import tempfile
from pathlib import Path

import liberty_reader

REPO = Path(__file__).resolve().parents[2]
VIEWS = Path(os.environ.get("PARTITION_VIEWS", REPO / "build" / "views" / "mini"))
MASTERS = ("mc_channel", "mc_ecc", "mc_frontend")
CORNERS = ("slow", "fast")
STA_TIMEOUT_S = 900


def lag_window(size=VIEWS.name):
    """clk_div lag window of one size: (slow min, slow max, fast min, fast max) in ps."""
    text = (REPO / "flow" / "partition" / "masters.mk").read_text()
    for line in text.splitlines():
        name, _, value = line.partition("=")
        if name.strip() == f"LAG_WINDOW_{size}":
            values = [float(item) for item in value.split()]
            if len(values) != 4:
                raise ValueError(f"LAG_WINDOW_{size} is not four numbers: {value}")
            return values
    raise ValueError(f"masters.mk has no LAG_WINDOW_{size}")


class View:
    """The files that the flow wrote for one master at one corner."""

    def __init__(self, master, corner, views=VIEWS):
        self.master = master
        self.corner = corner
        self.folder = Path(views) / master
        self.library = self.folder / f"{master}_{corner}.lib"
        self.netlist = self.folder / f"{master}.v"
        self.spef = self.folder / f"{master}_{corner}.spef"
        self.insertion = self.folder / f"{master}_{corner}.insertion.json"
        for path in (self.library, self.netlist, self.spef, self.insertion):
            if not path.is_file():
                raise FileNotFoundError(f"{path} is missing")
        with open(self.insertion) as handle:
            self.figures = json.load(handle)
        self.liberty_files = self.figures["liberty"]
        self.sdc = REPO / "flow" / "partition" / f"{master}.sdc"


def run_sta(script, prefix):
    """Runs a Tcl script in a fresh sta and returns the lines that start with prefix."""
    tool = shutil.which("sta")
    if tool is None:
        raise RuntimeError("sta is not on PATH")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        # The channel's SDC reads its lag window from the environment
        env = dict(os.environ, CLK_DIV_LAG_WINDOW=" ".join(f"{value:g}" for value in lag_window()))
        result = subprocess.run([tool, "-no_init", "-no_splash", "-exit", path],
                                capture_output=True, text=True, timeout=STA_TIMEOUT_S, env=env)
    finally:
        os.unlink(path)
    if result.returncode != 0 or "Error" in result.stdout:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        raise RuntimeError(f"sta failed ({result.returncode}):\n{tail}")
    return [line.split()[1:] for line in result.stdout.splitlines() if line.startswith(prefix + " ")]


def design_loader(view):
    libraries = " ".join(f"{{{path}}}" for path in view.liberty_files)
    return f"""
foreach library [list {libraries}] {{
  read_liberty $library
}}
set_cmd_units -time ps -capacitance fF
read_verilog {{{view.netlist}}}
link_design {view.master}
read_spef {{{view.spef}}}
"""


# ------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------
MEASURE = r"""
set ::clock_tree_built 1
read_sdc {%(sdc)s}
set_clock_latency -source 0 [all_clocks]

set generators {}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    foreach cell [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells] {
      lappend generators [get_full_name $cell]
    }
  }
}

foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    continue
  }
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [get_full_name [$pin instance]] ni $generators } {
      lappend sinks $pin
    }
  }
  foreach slew {%(slews)s} {
    set_input_transition $slew [get_ports $port]
    foreach edge {rise fall} {
      set edge_time [expr { [[sta::find_clock [get_name $clock]] time $edge] * 1e12 }]
      set total 0.0
      foreach pin $sinks {
        set early [get_property $pin arrival_min_$edge]
        set late  [get_property $pin arrival_max_$edge]
        set total [expr { $total + ($early + $late) / 2 - $edge_time }]
      }
      puts "LATENCY $port $slew $edge [llength $sinks] [expr { $total / [llength $sinks] }]"
    }
  }
}
"""


def measured_insertion(view, slews):
    """{(port, slew, edge): (sinks, mean ps)} measured on the netlist and SPEF."""
    script = design_loader(view) + MEASURE % {
        "sdc": view.sdc, "slews": " ".join(f"{slew:g}" for slew in slews)}
    found = {}
    for port, slew, edge, sinks, mean in run_sta(script, "LATENCY"):
        found[(port, float(slew), edge)] = (int(sinks), float(mean))
    return found


def model_insertion(view):
    """{port: {(kind, table): (slews ps, values ps)}} from the model's clock pins."""
    library = liberty_reader.read(view.library)
    scale = liberty_reader.time_scale_ps(library)
    tables = {}
    for name, pin in liberty_reader.cell_pins(library).items():
        if pin.attributes.get("clock") != "true" or pin.attributes.get("direction") != "input":
            continue
        found = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for table in ("cell_rise", "cell_fall"):
                group = timing.children(table)
                if len(group) != 1 or "index_1" not in group[0].complex:
                    raise ValueError(f"{view.library}: {name} {kind} has no {table} slew table")
                slews = [value * scale for value in liberty_reader.floats(group[0].complex["index_1"][0])]
                values = [value * scale for value in liberty_reader.floats(group[0].complex["values"][0])]
                if len(slews) != len(values):
                    raise ValueError(f"{view.library}: {name} {kind} {table} is ragged")
                found[(kind, table)] = (slews, values)
        tables[name] = found
    return tables


GENERATED = r"""
set ::clock_tree_built 1
read_sdc {%(sdc)s}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    delete_generated_clock $clock
  } else {
    set_clock_latency -source 0 $clock
  }
}
set_load %(load)s [get_ports {%(port)s}]
foreach slew {%(slews)s} {
  set_input_transition $slew [get_ports {%(related)s}]
  set pin [sta::find_pin {%(port)s}]
  puts "GENERATED $slew [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]"
}
"""


def measured_generated(view, port, related_pin, load, slews):
    """{slew: (rise ps, fall ps)}: delay from the master clock pin to a generated
    clock output, timed as data on the netlist and SPEF."""
    script = design_loader(view) + GENERATED % {
        "sdc": view.sdc, "port": port, "related": related_pin, "load": f"{load:g}",
        "slews": " ".join(f"{slew:g}" for slew in slews)}
    return {float(slew): (float(rise), float(fall))
            for slew, rise, fall in run_sta(script, "GENERATED")}


def model_generated(view, port):
    """(related pin, slews ps, loads, {table: rows}) of the rising_edge arc on port."""
    library = liberty_reader.read(view.library)
    scale = liberty_reader.time_scale_ps(library)
    pin = liberty_reader.cell_pins(library).get(port)
    if pin is None:
        raise ValueError(f"{view.library}: no pin {port}")
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") != "rising_edge":
            continue
        tables = {}
        for table in ("cell_rise", "cell_fall"):
            group = timing.children(table)
            if len(group) != 1:
                raise ValueError(f"{view.library}: {port} has no {table}")
            template = library.find("lu_table_template", group[0].names[0])
            rows = [[value * scale for value in liberty_reader.floats(row)]
                    for row in group[0].complex["values"]]
            tables[table] = rows
        slews = [value * scale for value in liberty_reader.floats(template.complex["index_1"][0])]
        loads = liberty_reader.floats(template.complex["index_2"][0])
        return timing.attributes["related_pin"], slews, loads, tables
    raise ValueError(f"{view.library}: {port} has no rising_edge arc")


# ------------------------------------------------------------------
# Hold at partition inputs
# ------------------------------------------------------------------
def model_hold_ps(library_path, pin, clock_pin):
    """{'rise': ps, 'fall': ps}: the model's hold_rising constraint of pin against clock_pin."""
    library = liberty_reader.read(library_path)
    scale = liberty_reader.time_scale_ps(library)
    group = liberty_reader.cell_pins(library).get(pin)
    if group is None:
        raise ValueError(f"{library_path}: no pin {pin}")
    for timing in group.children("timing"):
        if (timing.attributes.get("timing_type") == "hold_rising"
                and timing.attributes.get("related_pin") == clock_pin):
            constraint = {}
            for edge in ("rise", "fall"):
                table = timing.children(f"{edge}_constraint")
                if table:
                    constraint[edge] = max(liberty_reader.floats(table[0].complex["values"][0])) * scale
            return constraint
    return {}


FLAT_HOLD = r"""
foreach clock_pin {%(clocks)s} {
  create_clock -name $clock_pin -period 10000 [get_ports $clock_pin]
}
set_propagated_clock [all_clocks]

# Each input arrives at its clock edge, with no driver and no slew, as
# write_timing_model times it. All clock edges are at zero, so a pin
# that reaches two clocks arrives at the same time from either.
set pairs {%(pairs)s}
foreach {pin clock_pin} $pairs {
  set_input_delay 0 -clock $clock_pin -add_delay [get_ports $pin]
}
foreach {pin clock_pin} $pairs {
  set ends [all_registers -clock $clock_pin -data_pins]
  foreach edge {rise fall} {
    set path [find_timing_paths -path_delay min -${edge}_from [get_ports $pin] -to $ends \
                -group_path_count 1 -endpoint_path_count 1]
    if { [llength $path] } {
      puts "HOLD $pin $clock_pin $edge [expr { -[get_property $path slack] }]"
    }
  }
}
"""


def flat_hold_ps(view, pairs):
    """{(pin, clock pin): {'rise': ps, 'fall': ps}}: hold needed at each of the pairs,
    timed on the partition's own netlist and SPEF."""
    clocks = sorted({clock for _, clock in pairs})
    script = design_loader(view) + FLAT_HOLD % {
        "clocks": " ".join(clocks),
        "pairs": " ".join(f"{{{pin}}} {clock}" for pin, clock in pairs)}
    found = {}
    for pin, clock, edge, value in run_sta(script, "HOLD"):
        found.setdefault((pin, clock), {})[edge] = float(value)
    return found


def interface_hold_gaps(pairs, tolerance_ps=5.0):
    """Checks the chip's interface hold against the models.

    pairs maps a label (instance/pin) to (model hold slack ps, flat hold slack ps),
    the first from the top timed with the partition models and the second from
    the top netlist with every partition's netlist and SPEF, one corner per
    session. Returns {label: model minus flat} for every pair further apart
    than tolerance_ps; an empty mapping is an error, not a pass.
    """
    if not pairs:
        raise ValueError("no interface pins to compare")
    return {label: model - flat for label, (model, flat) in pairs.items()
            if abs(model - flat) > tolerance_ps}
