# ------------------------------------------------------------------
# partition_timing.py: timing of routed partitions in a fresh sta
# ------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import liberty_reader

REPO = Path(__file__).resolve().parents[2]
VIEWS = Path(os.environ.get("PARTITION_VIEWS", REPO / "build" / "views" / "mini"))
MASTERS = ("mc_channel", "mc_ecc", "mc_frontend")
CORNERS = ("slow", "fast")
STA_TIMEOUT_S = 900

# Data pin slews of the setup and hold tests. The models' data index
# starts above 0 ps, the slew that write_timing_model alone assumes, so
# the model is read below its index there. 60 and 200 ps must fall
# between its points.
DATA_SLEWS_PS = (0.0, 60.0, 200.0)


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
# Interface gaps
# ------------------------------------------------------------------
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


# ------------------------------------------------------------------
# Interface timing under the derate
# ------------------------------------------------------------------
def view_derate():
    """The early and late derate that the flow writes into the views (PART_DERATE)."""
    text = (REPO / "flow" / "partition.mk").read_text()
    for line in text.splitlines():
        name, _, value = line.partition("=")
        if name.strip() == "PART_DERATE":
            return float(value)
    raise ValueError("partition.mk has no PART_DERATE")


def model_arcs(library_path, kinds):
    """(pin, related pin) of every arc of the given timing types in a model."""
    pairs = []
    for name, pin in liberty_reader.cell_pins(liberty_reader.read(library_path)).items():
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") in kinds:
                pair = (name, timing.attributes["related_pin"])
                if pair not in pairs:
                    pairs.append(pair)
    return pairs


def check_arcs(library_path, kinds):
    """{(pin, related pin): {(kind, table): (variables, clock slews ps, data slews ps)}}
    for every check arc of the given timing types. A table over one variable
    has no data slews (None); a table the reader cannot take raises."""
    library = liberty_reader.read(library_path)
    scale = liberty_reader.time_scale_ps(library)
    arcs = {}
    for name, pin in liberty_reader.cell_pins(library).items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in kinds:
                continue
            tables = arcs.setdefault((name, timing.attributes["related_pin"]), {})
            found = [group for group in timing.groups
                     if group.kind in ("rise_constraint", "fall_constraint")]
            if not found:
                raise ValueError(f"{library_path}: {name} {kind} has no constraint table")
            for group in found:
                try:
                    variables, indices, rows = liberty_reader.lookup_table(library, group)
                except ValueError as error:
                    raise ValueError(f"{library_path}: {name} {kind}: {error}") from None
                scaled = [[value * scale for value in index] for index in indices]
                tables[(kind, group.kind)] = (variables, scaled[0],
                                              scaled[1] if len(scaled) == 2 else None)
    return arcs


def check_table_problems(arcs, slews, data_slews):
    """What keeps the check tables from being read between their points at
    these clock and data slews: a table over anything but clock pin slew by
    data pin slew, or a nonzero slew outside or on a point of its index."""
    problems = []
    wanted = ["related_pin_transition", "constrained_pin_transition"]
    for (pin, related), tables in arcs.items():
        for (kind, table), (variables, clock_index, data_index) in tables.items():
            where = f"{pin} {kind} {table}"
            if variables != wanted:
                problems.append(f"{where} is over {' by '.join(variables)}")
                continue
            for slew, index in [(slew, clock_index) for slew in slews] + \
                               [(slew, data_index) for slew in data_slews if slew > 0]:
                if not index[0] < slew < index[-1] or slew in index:
                    problems.append(f"{where}: {slew:g} ps is not between points of {index}")
    return problems


def model_loader(view):
    """Tcl that links the model alone under a top with the partition's ports."""
    declarations = []
    inside = False
    with open(view.netlist) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "module" and words[1].split("(")[0] == view.master
            elif words[0] in ("input", "output"):
                declarations.append(line.strip())
            elif declarations:
                break
    names = [declaration.rstrip(";").split()[-1] for declaration in declarations]
    if not names:
        raise ValueError(f"{view.netlist}: no port declarations of {view.master}")
    wrapper = Path(tempfile.mkdtemp()) / "model_top.v"
    wrapper.write_text(
        f"module model_top ({', '.join(names)});\n"
        + "".join(f"  {declaration}\n" for declaration in declarations)
        + f"  {view.master} u_model ({', '.join(f'.{name}({name})' for name in names)});\n"
        + "endmodule\n")
    return f"""
read_liberty {{{view.library}}}
set_cmd_units -time ps -capacitance fF
read_verilog {{{wrapper}}}
link_design model_top

# A generated clock inside the partition has no pin in the model, so it
# is kept as a virtual clock for the clock groups that name it
proc create_generated_clock {{ args }} {{
  create_clock -name [lindex $args [expr {{ [lsearch -exact $args -name] + 1 }}]] -period 1000
}}
"""


INTERFACE = r"""
# Port budgets stay out, as in the views session
set ::clock_tree_built 1
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay { args } {}
proc set_output_delay { args } {}
read_sdc {%(sdc)s}
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay

set clock_of [dict create]
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] && ![get_property $clock is_virtual] } {
    set_clock_latency -source 0 $clock
    dict set clock_of [get_full_name [lindex [get_property $clock sources] 0]] $clock
  }
}
set_propagated_clock [all_clocks]
set_timing_derate -early %(early)s
set_timing_derate -late %(late)s

# The outputs carry no set_load, because OpenSTA then drops the
# parasitics of the port's own net in the flat partition
set inputs {%(inputs)s}
set outputs {%(outputs)s}
set data_ports {}
foreach {pin clock_pin} $inputs {
  lappend data_ports {*}[get_ports $pin]
}
foreach {pin clock_pin} $outputs {
  set_output_delay 0 -clock [dict get $clock_of $clock_pin] -add_delay [get_ports $pin]
}

proc worst_slack { paths clock } {
  set worst none
  foreach end $paths {
    if { [get_name [$end target_clk]] == [get_name $clock] } {
      set slack [expr { [$end slack] * 1e12 }]
      if { $worst == "none" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

foreach slew {%(slews)s} {
  set_input_transition $slew [get_ports [dict keys $clock_of]]

  # Inputs at each data slew
  foreach data_slew {%(data_slews)s} {
    set_input_transition $data_slew $data_ports
    foreach {pin clock_pin} $inputs {
      set clock [dict get $clock_of $clock_pin]
      set_input_delay 0 -clock $clock [get_ports $pin]
      foreach edge {rise fall} {
        # A model pin is one endpoint for all its clocks, so keep a few
        # paths per endpoint
        set paths [find_timing_paths -${edge}_from [get_ports $pin] -path_delay %(kind)s \
                     -group_path_count 20 -endpoint_path_count 4]
        puts "SLACK input $slew $data_slew $pin $clock_pin $edge [worst_slack $paths $clock]"
      }
      unset_input_delay -clock $clock [get_ports $pin]
    }
  }
  set_input_transition 0 $data_ports

  # Outputs
  foreach {pin clock_pin} $outputs {
    set clock [dict get $clock_of $clock_pin]
    foreach edge {rise fall} {
      set paths [find_timing_paths -from $clock -${edge}_to [get_ports $pin] -path_delay %(kind)s \
                   -group_path_count 1 -endpoint_path_count 1]
      puts "SLACK output $slew - $pin $clock_pin $edge [worst_slack $paths $clock]"
    }
  }
}
"""

def interface_slacks(view, loader, kind, slews, data_slews, inputs, outputs=()):
    """{(side, slew, data slew, pin, clock pin, edge): slack ps} at each input
    (zero arrival against its clock, at each data slew) and output (zero output
    delay, no external load, data slew None), with the views' derate set and the
    clock pins at each slew. loader links either the flat partition
    (design_loader) or the model alone (model_loader); kind is max for setup and
    min for hold. A pin that no path reaches gives None. Each clock slew is
    timed in a session of its own, and the sessions run side by side."""
    derate = view_derate()
    design = loader(view)
    scripts = [design + INTERFACE % {
        "sdc": view.sdc, "early": f"{1 - derate:g}", "late": f"{1 + derate:g}",
        "kind": kind,
        "slews": f"{slew:g}",
        "data_slews": " ".join(f"{data:g}" for data in data_slews),
        "inputs": " ".join(f"{{{pin}}} {clock}" for pin, clock in inputs),
        "outputs": " ".join(f"{{{pin}}} {clock}" for pin, clock in outputs)} for slew in slews]
    with ThreadPoolExecutor(len(scripts)) as pool:
        sessions = list(pool.map(lambda script: run_sta(script, "SLACK"), scripts))

    found = {}
    for rows in sessions:
        for side, slew, data_slew, pin, clock, edge, slack in rows:
            key = (side, float(slew), None if data_slew == "-" else float(data_slew), pin, clock, edge)
            found[key] = None if slack == "none" else float(slack)
    return found


def describe(master, key):
    side, slew, data_slew, pin, clock, edge = key
    text = f"{master}/{pin} {side} {edge} at {slew:g} ps"
    return text if data_slew is None else f"{text}, data {data_slew:g} ps"


def compare_interface(view, kind, slews, data_slews, inputs, outputs=()):
    """(compared, missing): {key: (model slack, flat slack)} keyed as in
    interface_slacks, and a line for every pin timed on one side only."""
    flat = interface_slacks(view, design_loader, kind, slews, data_slews, inputs, outputs)
    model = interface_slacks(view, model_loader, kind, slews, data_slews, inputs, outputs)
    expected = len(slews) * 2 * (len(data_slews) * len(inputs) + len(outputs))
    if len(flat) != expected or len(model) != expected or flat.keys() != model.keys():
        raise RuntimeError(f"{view.master}: {len(flat)} flat and {len(model)} model slacks "
                           f"for {expected} arcs")
    pairs = {}
    missing = []
    for key, flat_slack in flat.items():
        model_slack = model[key]
        if (flat_slack is None) != (model_slack is None):
            missing.append(f"{describe(view.master, key)}: model {model_slack}, flat {flat_slack}")
        elif flat_slack is not None:
            pairs[key] = (model_slack, flat_slack)
    return pairs, missing


def worst_by_data_slew(compared):
    """{data slew: key of the largest model-to-flat gap}, outputs under None."""
    worst = {}
    for key, (model, flat) in compared.items():
        held = worst.get(key[2])
        if held is None or abs(model - flat) > abs(compared[held][0] - compared[held][1]):
            worst[key[2]] = key
    return worst
