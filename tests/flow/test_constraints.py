# ------------------------------------------------------------------
# test_constraints.py: top-level SDC against the constraint tables
# ------------------------------------------------------------------

import collections
import dataclasses
import glob
import json
import os
import re
import subprocess

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SDC_FOLDER = os.path.join(REPO, "flow/top")

# ------------------------------------------------------------------
# Figures of the test chip specification, in ps and fF
# ------------------------------------------------------------------
# The bypass controller clock may keep the name clk_ctrl or take clk_byp,
# because the clock table and the port tables name it differently. It is
# found by its pad.
MODES = {
    "func":   {"pad": "clk_ctrl_i", "unused_pad": "clk_byp_i",  "period": 1000, "bypass_en": 0,
               "names": ("clk_ctrl",)},
    "bypass": {"pad": "clk_byp_i",  "unused_pad": "clk_ctrl_i", "period": 1250, "bypass_en": 1,
               "names": ("clk_ctrl", "clk_byp")},
}
HOST_PERIOD       = 1250
DIVIDE_BY         = 2
DIVIDER_PIN       = "u_fe/clk_div_o"
DIVIDER_SOURCE    = "u_fe/clk_ctrl"

SETUP_UNCERTAINTY = 20
HOLD_UNCERTAINTY  = 5
DERATE            = {"early": 0.95, "late": 1.05}
DRIVER_CELL       = "BUFx4_ASAP7_75t_R"
DRIVER_PIN        = "Y"
OUTPUT_LOAD       = 5
MAX_TRANSITION    = 320

OUTSIDE           = 0.3
DRAM_SETUP_CYCLES = 2
DRAM_HOLD_CYCLES  = 1

# Port groups, by base name
PORT_GROUPS = {
    "clock": {"clk_ctrl_i", "clk_byp_i", "clk_host_i"},
    "mode": {"bypass_en"},
    "host": {"host_req_valid", "host_req_ready", "host_req_op", "host_req_addr", "host_req_data",
             "host_req_tag", "host_rsp_valid", "host_rsp_ready", "host_rsp_data", "host_rsp_tag",
             "host_rsp_status"},
    "div_phase": {"div_phase"},
    "dram": {"dram_cmd", "dram_bank", "dram_addr", "dram_dq_out", "dram_dq_oe", "dram_dq_in"},
    "reset": {"por_n", "rst_ctrl_n", "rst_div_n", "rst_host_n"},
}

MASTERS = ["mc_channel", "mc_ecc", "mc_frontend"]
CLOCK_PINS = {"clk_ctrl", "clk_div", "clk_host"}
STANDARD_CELLS = ["asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"]
TOLERANCE = 1e-3


def port_group(port):
    base = port.split("[")[0]
    return next((group for group, names in PORT_GROUPS.items() if base in names), None)


def budget(mode, group, controller):
    period = MODES[mode]["period"]
    return {
        "host": ("clk_host", OUTSIDE * HOST_PERIOD),
        "div_phase": (controller, OUTSIDE * period),
        "dram": (controller, OUTSIDE * DIVIDE_BY * period),
    }.get(group)


# ------------------------------------------------------------------
# Netlist and write-back
# ------------------------------------------------------------------
def build_design(folder, channels):
    """Mini chip netlist with the partitions as stub cells, built from the RTL."""
    platform = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
    cells = [os.path.join(platform, name) for name in STANDARD_CELLS]
    rtl = sorted(glob.glob(os.path.join(REPO, "tests/cases/rtl/*.sv")))
    rtl = [path for path in rtl if path.endswith("mc_pkg.sv")] + \
          [path for path in rtl if not path.endswith("mc_pkg.sv")]
    # The SRAM macros must be known to the reader even inside black boxes
    macros = sorted(glob.glob(os.path.join(platform, "fakeram7_*.lib")))
    environment = dict(os.environ, LIB_FILES=" ".join(cells + macros), DESIGN_NAME="mc_chip",
                       TOP_MASTERS=" ".join(MASTERS), VERILOG_TOP_PARAMS=f"NCH {channels} MINI 1",
                       VERILOG_FILES=" ".join(rtl), TOP_GEN_DIR=str(folder), TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-c", os.path.join(REPO, "flow/top/netlist.tcl")],
                            env=environment, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        pytest.fail(f"yosys failed:\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
    netlist = folder / "mc_chip.v"
    result = subprocess.run(["python3", os.path.join(REPO, "flow/top/netlist.py"),
                             str(folder / "mc_chip.json"), "mc_chip", str(netlist)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail(f"netlist.py failed: {result.stderr}")

    # Stub models: pins and directions only, which is all the SDC needs
    modules = json.load(open(folder / "mc_chip.json"))["modules"]
    cells_used = {cell["type"] for cell in modules["mc_chip"]["cells"].values()}
    stub = ["library (partition_stubs) {", "  time_unit : \"1ps\";", "  capacitive_load_unit (1, ff);"]
    for master in MASTERS:
        if master not in cells_used:
            pytest.fail(f"{master} is not instantiated in mc_chip")
        stub.append(f"  cell ({master}) {{")
        for name, entry in modules[master]["ports"].items():
            direction = {"input": "input", "output": "output"}[entry["direction"]]
            width = len(entry["bits"])
            names = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            for pin in names:
                clock = "      clock : true;" if name in CLOCK_PINS else ""
                stub.append(f"    pin (\"{pin}\") {{ direction : {direction}; {clock} }}")
        stub.append("  }")
    stub.append("}")
    (folder / "stubs.lib").write_text("\n".join(stub) + "\n")
    return {"netlist": str(netlist), "libs": cells + [str(folder / "stubs.lib")]}


@pytest.fixture(scope="module")
def design(tmp_path_factory):
    return build_design(tmp_path_factory.mktemp("constraints"), 4)


# chip11's netlist, with the fifth channel and ECC pair
@pytest.fixture(scope="module")
def design_five(tmp_path_factory):
    return build_design(tmp_path_factory.mktemp("constraints_five"), 5)


@dataclasses.dataclass
class Written:
    text: str
    clock_periods: dict
    inputs: list
    outputs: list
    messages: list


def write_back(design, sdc, folder):
    """Reads one SDC in OpenSTA and returns what write_sdc makes of it."""
    folder.mkdir(parents=True, exist_ok=True)
    output = folder / "written.sdc"
    clocks = folder / "clocks.rpt"
    ports = folder / "ports.txt"
    script = folder / "write_back.tcl"
    reads = "\n".join(f"read_liberty {path}" for path in design["libs"])
    script.write_text(f"""{reads}
read_verilog {design['netlist']}
link_design mc_chip
puts "reading sdc"
read_sdc {sdc}
report_clock_properties > {clocks}
write_sdc -no_timestamp {output}
set stream [open {ports} w]
foreach port [all_inputs] {{ puts $stream "input [get_full_name $port]" }}
foreach port [all_outputs] {{ puts $stream "output [get_full_name $port]" }}
close $stream
puts "sdc written"
""")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=300)
    log = result.stdout + result.stderr

    # sta leaves a script at its first error and still exits with 0
    if result.returncode != 0 or "sdc written" not in log or not output.exists():
        pytest.fail(f"sta failed on {sdc}:\n{log[-3000:]}")

    after_read = log[log.index("reading sdc"):].splitlines()
    messages = [line for line in after_read if line.startswith(("Warning", "Error"))]
    periods = {}
    for line in clocks.read_text().splitlines():
        row = re.match(r"(\S+)\s+(-?[\d.]+)\s+-?[\d.]+\s+-?[\d.]+", line)
        if row:
            periods[row.group(1)] = float(row.group(2))
    directions = collections.defaultdict(list)
    for line in ports.read_text().splitlines():
        direction, name = line.split()
        directions[direction].append(name)
    if not directions["input"] or not directions["output"]:
        pytest.fail(f"sta found no ports in the netlist for {sdc}")
    return Written(output.read_text(), periods, directions["input"], directions["output"], messages)


@pytest.fixture(scope="module")
def repository(design, tmp_path_factory):
    folder = tmp_path_factory.mktemp("repository")
    return {mode: write_back(design, os.path.join(SDC_FOLDER, f"{mode}.sdc"), folder / mode)
            for mode in MODES}


# ------------------------------------------------------------------
# Reader for write_sdc output
# ------------------------------------------------------------------
PATH_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                "-rise_through", "-fall_through"}

# Options that take a value, and options that stand alone
COMMAND_OPTIONS = {
    "current_design": (set(), set()),
    "create_clock": ({"-name", "-period", "-waveform"}, {"-add"}),
    "create_generated_clock": ({"-name", "-source", "-divide_by", "-multiply_by", "-master_clock",
                                "-edges", "-edge_shift", "-duty_cycle"},
                               {"-add", "-invert", "-combinational"}),
    "set_clock_uncertainty": ({"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
                              {"-setup", "-hold", "-rise", "-fall"}),
    "set_clock_groups": ({"-name", "-group"},
                         {"-asynchronous", "-logically_exclusive", "-physically_exclusive",
                          "-allow_paths"}),
    "set_case_analysis": (set(), set()),
    "set_timing_derate": (set(), {"-early", "-late", "-cell_delay", "-cell_check", "-net_delay",
                                  "-clock", "-data", "-rise", "-fall"}),
    "set_driving_cell": ({"-lib_cell", "-library", "-pin", "-from_pin", "-input_transition_rise",
                          "-input_transition_fall", "-multiply_by"},
                         {"-rise", "-fall", "-min", "-max", "-dont_scale", "-no_design_rule"}),
    "set_load": (set(), {"-pin_load", "-wire_load", "-subtract_pin_load", "-min", "-max",
                         "-rise", "-fall"}),
    "set_max_transition": (set(), {"-clock_path", "-data_path", "-rise", "-fall"}),
    "set_input_delay": ({"-clock", "-reference_pin"},
                        {"-clock_fall", "-level_sensitive", "-rise", "-fall", "-max", "-min",
                         "-add_delay", "-source_latency_included", "-network_latency_included"}),
    "set_multicycle_path": (PATH_OPTIONS, {"-setup", "-hold", "-start", "-end", "-rise", "-fall"}),
    "set_max_delay": (PATH_OPTIONS, {"-ignore_clock_latency", "-rise", "-fall"}),
    "set_false_path": (PATH_OPTIONS, {"-setup", "-hold", "-rise", "-fall"}),
}
COMMAND_OPTIONS["set_output_delay"] = COMMAND_OPTIONS["set_input_delay"]

OBJECT = re.compile(r"\[get_(\w+)\s+(?:\{([^{}]*)\}|([^\s\[\]{}]+))\]")
LIST = re.compile(r"\[list((?:\s*\x00\d+\x00)*)\s*\]")
HOLDER = re.compile(r"\x00(\d+)\x00")
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE]-?\d+)?$")


class Objects(list):
    """Design objects of one argument, as (kind, name) pairs."""

    def named(self, kind):
        return [name for object_kind, name in self if object_kind == kind]

    def kinds(self):
        return {kind for kind, _ in self}


@dataclasses.dataclass
class Command:
    name: str
    line: str
    flags: set = dataclasses.field(default_factory=set)
    options: dict = dataclasses.field(default_factory=dict)
    arguments: list = dataclasses.field(default_factory=list)

    def option(self, flag):
        values = self.options.get(flag, [])
        return values[-1] if values else None

    def number(self):
        numbers = [float(word) for word in self.arguments if isinstance(word, str) and NUMBER.match(word)]
        return numbers[0] if len(numbers) == 1 else None

    def objects(self):
        found = Objects()
        for argument in self.arguments:
            if isinstance(argument, Objects):
                found.extend(argument)
            elif not NUMBER.match(argument):
                found.append(("word", argument))
        return found


def parse_sdc(text):
    """Returns the commands of a written SDC and the lines that could not be read."""
    commands, unparsed = [], []
    for line in text.replace("\\\n", " ").splitlines():
        line = " ".join(line.split())
        if not line or line.startswith("#"):
            continue
        holders = []

        def hold(objects):
            holders.append(objects)
            return f" \x00{len(holders) - 1}\x00 "

        body = line.replace("[current_design]", "[get_design {current}]")
        body = OBJECT.sub(lambda match: hold(Objects(
            (match.group(1), name) for name in (match.group(2) or match.group(3)).split())), body)
        body = LIST.sub(lambda match: hold(Objects(
            pair for index in HOLDER.findall(match.group(1)) for pair in holders[int(index)])), body)
        words = re.findall(r"\{[^{}]*\}|\S+", body)
        if any("[" in word or "]" in word for word in words) or not words:
            unparsed.append(line)
            continue

        def value(word):
            held = HOLDER.fullmatch(word)
            return holders[int(held.group(1))] if held else word.strip("{}")

        command = Command(words[0], line)
        if command.name not in COMMAND_OPTIONS:
            command.arguments = [value(word) for word in words[1:]]
            commands.append(command)
            continue
        takes_value, stands_alone = COMMAND_OPTIONS[command.name]
        position = 1
        try:
            while position < len(words):
                word = words[position]
                if word.startswith("-") and not NUMBER.match(word):
                    if word in takes_value:
                        command.options.setdefault(word, []).append(value(words[position + 1]))
                        position += 1
                    elif word in stands_alone:
                        command.flags.add(word)
                    else:
                        raise ValueError(word)
                else:
                    command.arguments.append(value(word))
                position += 1
        except (ValueError, IndexError):
            unparsed.append(line)
            continue
        commands.append(command)
    return commands, unparsed


# ------------------------------------------------------------------
# Checks, each returning a list of problems
# ------------------------------------------------------------------
def close(value, expected):
    return value is not None and expected is not None and abs(value - expected) < TOLERANCE


def collapse(by_port):
    """One problem per distinct complaint, naming the first port and the count."""
    ports = collections.defaultdict(list)
    for port, complaint in by_port.items():
        ports[complaint].append(port)
    return [f"{names[0]}" + (f" and {len(names) - 1} more ports" if len(names) > 1 else "") +
            f": {complaint}" for complaint, names in ports.items()]


def clock_names(objects):
    return objects.named("clocks") + objects.named("word")


class Review:
    def __init__(self, mode, written):
        self.mode = mode
        self.figures = MODES[mode]
        self.written = written
        self.commands, self.unparsed = parse_sdc(written.text)
        self.inputs = set(written.inputs)
        self.outputs = set(written.outputs)
        self.controller = next((command.option("-name") for command in self.all("create_clock")
                                if self.figures["pad"] in command.objects().named("ports")),
                               "clk_ctrl")

    def all(self, name):
        return [command for command in self.commands if command.name == name]

    # Clocks, case analysis and groups
    def clocks(self):
        problems = []
        pad, unused_pad, period = self.figures["pad"], self.figures["unused_pad"], self.figures["period"]
        created = {}
        for command in self.all("create_clock"):
            created[command.option("-name")] = (float(command.option("-period") or "nan"),
                                                command.objects().named("ports"))
        on_pad = [name for name, (_, ports) in created.items() if pad in ports]
        if len(on_pad) != 1:
            problems.append(f"{pad} carries {len(on_pad)} clocks, not one")
        elif on_pad[0] not in self.figures["names"]:
            problems.append(f"{pad} carries {on_pad[0]}, not {' or '.join(self.figures['names'])}")
        for name, (clock_period, ports) in created.items():
            if unused_pad in ports:
                problems.append(f"{name} is defined on {unused_pad}, which carries no clock in {self.mode}")
        expected = {self.controller: (period, [pad]), "clk_host": (HOST_PERIOD, ["clk_host_i"])}
        for name, (clock_period, ports) in expected.items():
            if name not in created:
                problems.append(f"clock {name} is not defined")
            elif not close(created[name][0], clock_period) or created[name][1] != ports:
                problems.append(f"{name} has period {created[name][0]:g} at {created[name][1]}, "
                                f"not {clock_period} at {ports}")
        for name in set(created) - set(expected):
            problems.append(f"clock {name} is not in the specification")

        # Divided clock
        generated = self.all("create_generated_clock")
        divided = [command for command in generated if command.option("-name") == "clk_div"]
        for command in generated:
            if command.option("-name") != "clk_div":
                problems.append(f"generated clock {command.option('-name')} is not in the specification")
        if len(divided) != 1:
            problems.append(f"clk_div is defined {len(divided)} times")
        else:
            command = divided[0]
            source = command.option("-source")
            sources = source.named("pins") + source.named("ports") if isinstance(source, Objects) else []
            if command.objects().named("pins") != [DIVIDER_PIN]:
                problems.append(f"clk_div is not on {DIVIDER_PIN}: {command.line}")
            if command.option("-divide_by") != str(DIVIDE_BY) or command.flags & {"-invert", "-combinational"} \
                    or set(command.options) - {"-name", "-source", "-divide_by"}:
                problems.append(f"clk_div is not a plain divide-by-{DIVIDE_BY}: {command.line}")
            if sources not in ([DIVIDER_SOURCE], [pad]):
                problems.append(f"clk_div has source {sources}, not {DIVIDER_SOURCE}")
        divided_period = self.written.clock_periods.get("clk_div")
        if not close(divided_period, DIVIDE_BY * period):
            problems.append(f"clk_div has period {divided_period}, not {DIVIDE_BY * period}")

        # Case analysis
        cases = [(command.arguments[0], command.objects().named("ports"))
                 for command in self.all("set_case_analysis")]
        wanted = (str(self.figures["bypass_en"]), ["bypass_en"])
        if cases != [wanted]:
            problems.append(f"case analysis is {cases}, not bypass_en at {self.figures['bypass_en']}")

        # Asynchronous groups
        groups = []
        for command in self.all("set_clock_groups"):
            if command.flags != {"-asynchronous"}:
                problems.append(f"clock groups are not asynchronous: {command.line}")
            groups.append(sorted(frozenset(clock_names(group)) for group in command.options.get("-group", [])))
        wanted = [sorted([frozenset({"clk_host"}), frozenset({self.controller, "clk_div"})])]
        if groups != wanted:
            problems.append(f"asynchronous groups are {groups}, not clk_host apart from "
                            f"{self.controller} and clk_div")
        return problems

    # Uncertainty and derate
    def uncertainty(self):
        problems = []
        found = collections.defaultdict(dict)
        for command in self.all("set_clock_uncertainty"):
            objects = command.objects()
            if command.options or command.flags & {"-rise", "-fall"} or objects.kinds() - {"clocks", "word"}:
                problems.append(f"uncertainty not in the specification: {command.line}")
                continue
            checks = [check for check in ("setup", "hold") if f"-{check}" in command.flags] or ["setup", "hold"]
            for clock in clock_names(objects):
                for check in checks:
                    found[clock][check] = command.number()
        for clock in (self.controller, "clk_host", "clk_div"):
            for check, value in (("setup", SETUP_UNCERTAINTY), ("hold", HOLD_UNCERTAINTY)):
                if not close(found[clock].get(check), value):
                    problems.append(f"{clock} has {check} uncertainty {found[clock].get(check)}, not {value}")
        for clock in set(found) - {self.controller, "clk_host", "clk_div"}:
            problems.append(f"uncertainty on {clock}, which is not a clock of the specification")
        return problems

    def derate(self):
        problems = []
        keys = [(corner, kind, path, edge) for corner in ("early", "late")
                for kind in ("cell_delay", "net_delay") for path in ("clock", "data")
                for edge in ("rise", "fall")]
        derate = dict.fromkeys(keys, 1.0)
        for command in self.all("set_timing_derate"):
            if command.objects() or "-cell_check" in command.flags:
                problems.append(f"derate not in the specification: {command.line}")
                continue

            def chosen(options):
                return [option for option in options if f"-{option}" in command.flags] or list(options)

            for key in keys:
                if key[0] in chosen(("early", "late")) and key[1] in chosen(("cell_delay", "net_delay")) \
                        and key[2] in chosen(("clock", "data")) and key[3] in chosen(("rise", "fall")):
                    derate[key] = command.number()
        for key, value in derate.items():
            if not close(value, DERATE[key[0]]):
                problems.append(f"{key[0]} derate on {key[1]} {key[2]} {key[3]} is {value}, "
                                f"not {DERATE[key[0]]}")
        return problems

    # Drivers, loads and transition limit
    def electrical(self):
        problems = []
        drivers = {}
        for command in self.all("set_driving_cell"):
            cell = (command.option("-lib_cell"), command.option("-pin"))
            for port in command.objects().named("ports"):
                drivers[port] = cell
            if command.objects().kinds() != {"ports"}:
                problems.append(f"driving cell not on ports: {command.line}")
        by_port = {}
        for port in sorted(self.inputs):
            if drivers.get(port) != (DRIVER_CELL, DRIVER_PIN):
                by_port[port] = f"driven by {drivers.get(port)}, not {DRIVER_CELL} pin {DRIVER_PIN}"
        for port in set(drivers) - self.inputs:
            by_port[port] = "driving cell on a port that is not an input"

        loads = {}
        for command in self.all("set_load"):
            if command.flags != {"-pin_load"} or command.objects().kinds() != {"ports"}:
                problems.append(f"load not in the specification: {command.line}")
                continue
            for port in command.objects().named("ports"):
                loads[port] = command.number()
        for port in sorted(self.outputs):
            if not close(loads.get(port), OUTPUT_LOAD):
                by_port[port] = f"load {loads.get(port)}, not {OUTPUT_LOAD} fF"
        for port in set(loads) - self.outputs:
            by_port[port] = "load on a port that is not an output"
        problems += collapse(by_port)

        limits = [(command.number(), sorted(command.objects()), sorted(command.flags))
                  for command in self.all("set_max_transition")]
        if limits != [(float(MAX_TRANSITION), [("design", "current")], [])]:
            problems.append(f"transition limits are {limits}, not {MAX_TRANSITION} on the design")
        return problems

    # Port groups and budgets
    def budgets(self):
        problems = []
        delays = collections.defaultdict(dict)
        for name in ("set_input_delay", "set_output_delay"):
            for command in self.all(name):
                clock = command.option("-clock")
                clock = clock_names(clock)[0] if isinstance(clock, Objects) and clock_names(clock) else clock
                if command.flags & {"-level_sensitive", "-source_latency_included", "-network_latency_included"} \
                        or "-reference_pin" in command.options or command.objects().kinds() != {"ports"}:
                    problems.append(f"delay not in the specification: {command.line}")
                limits = [limit for limit in ("max", "min") if f"-{limit}" in command.flags] or ["max", "min"]
                edges = [edge for edge in ("rise", "fall") if f"-{edge}" in command.flags] or ["rise", "fall"]
                for port in command.objects().named("ports"):
                    for limit in limits:
                        for edge in edges:
                            key = (name, clock, "-clock_fall" in command.flags, limit, edge)
                            delays[port][key] = command.number()

        by_port = {}
        for group in PORT_GROUPS:
            if not any(port_group(port) == group for port in self.inputs | self.outputs):
                problems.append(f"no port of the {group} group in the netlist")
        for port in sorted(self.inputs | self.outputs):
            group = port_group(port)
            if group is None:
                by_port[port] = "belongs to no port group"
                continue
            expected = {}
            if budget(self.mode, group, self.controller):
                clock, maximum = budget(self.mode, group, self.controller)
                name = "set_input_delay" if port in self.inputs else "set_output_delay"
                for edge in ("rise", "fall"):
                    expected[(name, clock, False, "max", edge)] = maximum
                    expected[(name, clock, False, "min", edge)] = 0.0
            found = delays.pop(port, {})
            if found.keys() != expected.keys() or \
                    not all(close(found[key], value) for key, value in expected.items()):
                by_port[port] = f"{self.describe(found)} instead of {self.describe(expected)}"
        for port in delays:
            by_port[port] = f"delay on a pin that is not a port: {self.describe(delays[port])}"
        return problems + collapse(by_port)

    @staticmethod
    def describe(delays):
        if not delays:
            return "no delay"
        parts = sorted({f"{name[4:-6]} {limit} {value:g} against {clock}" + (" fall" if clock_fall else "")
                        for (name, clock, clock_fall, limit, _), value in delays.items()})
        return ", ".join(parts)

    # Multicycles and reset bounds
    def exceptions(self):
        problems = []
        multicycles = collections.defaultdict(dict)
        for command in self.all("set_multicycle_path"):
            starts = command.option("-from")
            ends = command.option("-to")
            if set(command.options) - {"-from", "-to"} or (starts is None) == (ends is None) \
                    or command.flags & {"-rise", "-fall"}:
                problems.append(f"multicycle not in the specification: {command.line}")
                continue
            side = starts if starts is not None else ends
            if side.kinds() != {"ports"}:
                problems.append(f"multicycle not on ports: {command.line}")
            checks = [check for check in ("setup", "hold") if f"-{check}" in command.flags] or ["setup", "hold"]
            for check in checks:
                # write_sdc leaves out the default reference, which is the end for setup and the start for hold
                if check == "setup":
                    reference = "start" if "-start" in command.flags else "end"
                else:
                    reference = "end" if "-end" in command.flags else "start"
                for port in side.named("ports"):
                    multicycles[("from" if starts is not None else "to", port)][(check, reference)] = \
                        command.number()

        by_port = {}
        for port in sorted(self.inputs | self.outputs):
            expected = {}
            if port_group(port) == "dram":
                direction = "from" if port in self.inputs else "to"
                reference = "start" if direction == "from" else "end"
                expected = {(direction, port): {("setup", reference): DRAM_SETUP_CYCLES,
                                                ("hold", reference): DRAM_HOLD_CYCLES}}
            for key in {(direction, port) for direction in ("from", "to")}:
                found = multicycles.pop(key, {})
                wanted = expected.get(key, {})
                if found.keys() != wanted.keys() or not all(close(found[item], value)
                                                            for item, value in wanted.items()):
                    by_port[port] = f"multicycles {key[0]} the port are {self.multicycle_text(found)}, " \
                                    f"not {self.multicycle_text(wanted)}"
        for direction, port in multicycles:
            by_port[port] = f"multicycle {direction} an object that is not a port"

        # Reset bound and its hold exception
        bounds, holds = {}, {}
        for command in self.all("set_max_delay"):
            starts = command.option("-from")
            if set(command.options) != {"-from"} or command.flags != {"-ignore_clock_latency"}:
                problems.append(f"max delay not in the specification: {command.line}")
                continue
            for port in starts.named("ports"):
                bounds[port] = command.number()
        for command in self.all("set_false_path"):
            starts = command.option("-from")
            if set(command.options) != {"-from"} or command.flags != {"-hold"}:
                problems.append(f"false path not in the specification: {command.line}")
                continue
            for port in starts.named("ports"):
                holds[port] = True
        period = self.figures["period"]
        for port in sorted(self.inputs | self.outputs):
            if port_group(port) == "reset":
                bound, hold_cut = bounds.pop(port, None), holds.pop(port, False)
                if not close(bound, period):
                    by_port[port] = f"no max delay of {period} with clock latency ignored"
                elif not hold_cut:
                    by_port[port] = "keeps its hold check"
        for port in set(bounds) | set(holds):
            by_port[port] = "reset exception on a port that is not a reset"
        return problems + collapse(by_port)

    @staticmethod
    def multicycle_text(multicycles):
        if not multicycles:
            return "none"
        return ", ".join(f"{check} {value:g} {reference}"
                         for (check, reference), value in sorted(multicycles.items()))

    # Anything else
    def remainder(self):
        handled = set(COMMAND_OPTIONS)
        problems = [f"unparsed line: {line}" for line in self.unparsed]
        problems += [f"tool message: {line}" for line in self.written.messages]
        problems += [f"not in the specification: {command.line}" for command in self.commands
                     if command.name not in handled]
        return problems

    def everything(self):
        return self.remainder() + self.clocks() + self.uncertainty() + self.derate() + \
            self.electrical() + self.budgets() + self.exceptions()


def report(problems):
    return "\n".join(problems[:30]) + (f"\n... {len(problems) - 30} more" if len(problems) > 30 else "")


# ------------------------------------------------------------------
# Repository SDCs
# ------------------------------------------------------------------
@pytest.mark.parametrize("mode", list(MODES))
def test_sdc_reads_cleanly(repository, mode):
    problems = Review(mode, repository[mode]).remainder()
    assert not problems, report(problems)


@pytest.mark.parametrize("mode", list(MODES))
def test_clocks_case_analysis_and_groups(repository, mode):
    problems = Review(mode, repository[mode]).clocks()
    assert not problems, report(problems)


@pytest.mark.parametrize("mode", list(MODES))
def test_uncertainty_and_derate(repository, mode):
    review = Review(mode, repository[mode])
    problems = review.uncertainty() + review.derate()
    assert not problems, report(problems)


@pytest.mark.parametrize("mode", list(MODES))
def test_drivers_loads_and_transition(repository, mode):
    problems = Review(mode, repository[mode]).electrical()
    assert not problems, report(problems)


@pytest.mark.parametrize("mode", list(MODES))
def test_port_budgets(repository, mode):
    problems = Review(mode, repository[mode]).budgets()
    assert not problems, report(problems)


@pytest.mark.parametrize("mode", list(MODES))
def test_multicycles_and_reset_bounds(repository, mode):
    problems = Review(mode, repository[mode]).exceptions()
    assert not problems, report(problems)


@pytest.mark.parametrize("mode", list(MODES))
def test_five_channels_are_constrained(design_five, tmp_path, mode):
    written = write_back(design_five, os.path.join(SDC_FOLDER, f"{mode}.sdc"), tmp_path / mode)
    problems = Review(mode, written).everything()
    assert not problems, report(problems)


# ------------------------------------------------------------------
# Faulty copies
# ------------------------------------------------------------------
# Each case changes one line of a copy and names a word of the problem
# that the review must report.
FAULTS = [
    ("func", "set ctrl_period 1000", "set ctrl_period 1100", "clk_ctrl has period 1100"),
    ("bypass", "[get_ports clk_byp_i]", "[get_ports clk_ctrl_i]", "which carries no clock in bypass"),
    ("func", "-divide_by 2", "-divide_by 4", "clk_div has period 4000"),
    ("bypass", "set host_period 1250", "set host_period 1000", "clk_host has period 1000"),
    ("func", "set_case_analysis 0", "set_case_analysis 1", "case analysis"),
    ("bypass", "set_case_analysis 1", "set_case_analysis 0", "case analysis"),
    ("func", "-group {clk_host} -group {clk_ctrl clk_div}", "-group {clk_host clk_div} -group {clk_ctrl}",
     "asynchronous groups"),
    ("func", "-setup 20 [all_clocks]", "-setup 25 [all_clocks]", "setup uncertainty 25"),
    ("bypass", "-hold  5  [all_clocks]", "-hold  5  [get_clocks {clk_ctrl clk_div}]",
     "clk_host has hold uncertainty None"),
    ("func", "-early 0.95", "-early 0.97", "early derate"),
    ("bypass", "set_timing_derate -late  1.05", "set_timing_derate -late -net_delay 1.05",
     "late derate on cell_delay"),
    ("func", "-pin Y [all_inputs]", "-pin Y [get_ports {host_* dram_* div_* rst_* por_n bypass_en}]",
     "driven by None"),
    ("bypass", "BUFx4_ASAP7_75t_R -pin Y", "BUFx2_ASAP7_75t_R -pin Y", "BUFx2_ASAP7_75t_R"),
    ("func", "set_load 5 [all_outputs]", "set_load 4 [all_outputs]", "load 4.0, not 5"),
    ("func", "set_max_transition 320", "set_max_transition 350", "transition limits"),
    ("func", "-max [expr { $outside * $div_period }] $dram_inputs",
     "-max [expr { $outside * $ctrl_period }] $dram_inputs", "max 300 against clk_ctrl"),
    ("bypass", "-min 0                                  $host_outputs",
     "-min 10                                 $host_outputs", "min 10 against clk_host"),
    ("func", "-min 0                                  $ctrl_outputs",
     "-min 1                                  $ctrl_outputs", "output min 1 against clk_ctrl"),
    ("func", "set_input_delay  -clock clk_ctrl -max [expr { $outside * $div_period }] $dram_inputs\n"
     "set_input_delay  -clock clk_ctrl -min",
     "set_input_delay  -clock clk_div -max [expr { $outside * $div_period }] $dram_inputs\n"
     "set_input_delay  -clock clk_div -min", "input max 600 against clk_div"),
    ("bypass", "set_output_delay -clock clk_host -max [expr { $outside * $host_period }] $host_outputs", "",
     "host_req_ready"),
    ("func", "set_multicycle_path 2 -setup -end   -to   $dram_outputs", "", "multicycles to the port"),
    ("bypass", "set_multicycle_path 1 -hold  -start -from $dram_inputs",
     "set_multicycle_path 1 -hold  -end   -from $dram_inputs", "hold 1 end"),
    ("func", "set_multicycle_path 2 -setup -start", "set_multicycle_path 3 -setup -start", "setup 3 start"),
    ("func", "set_false_path -hold -from $resets", "", "keeps its hold check"),
    ("bypass", "set_false_path -hold -from $resets", "set_false_path -from $resets", "false path not in"),
    ("func", "set_max_delay $ctrl_period", "set_max_delay $div_period", "no max delay of 1000"),
    ("bypass", "set_max_delay $ctrl_period -ignore_clock_latency", "set_max_delay $ctrl_period",
     "max delay not in"),
    ("func", "set resets [get_ports {rst_ctrl_n por_n rst_div_n rst_host_n}]",
     "set resets [get_ports {rst_ctrl_n por_n rst_div_n rst_host_n}]\n"
     "set_input_delay -clock clk_ctrl 0 $resets", "instead of no delay"),
    ("func", "set_max_transition 320 [current_design]",
     "set_max_transition 320 [current_design]\nset_clock_latency -source 50 [get_clocks clk_ctrl]",
     "not in the specification: set_clock_latency"),
]


@pytest.mark.parametrize("mode, before, after, complaint", FAULTS,
                         ids=[f"{fault[0]}-{index}" for index, fault in enumerate(FAULTS)])
def test_faulty_copy_is_reported(design, tmp_path, mode, before, after, complaint):
    original = open(os.path.join(SDC_FOLDER, f"{mode}.sdc")).read()
    assert original.count(before) == 1, f"{before!r} is not exactly once in {mode}.sdc"
    faulty = tmp_path / f"{mode}.sdc"
    faulty.write_text(original.replace(before, after))

    problems = Review(mode, write_back(design, faulty, tmp_path / "sta")).everything()
    assert any(complaint in problem for problem in problems), \
        f"{complaint!r} not reported; the review found:\n{report(problems)}"


def test_port_outside_every_group_is_reported(repository):
    written = dataclasses.replace(repository["func"], inputs=repository["func"].inputs + ["scan_en"])
    problems = Review("func", written).budgets()
    assert "scan_en: belongs to no port group" in problems, report(problems)


def test_unreadable_line_is_reported(repository):
    line = "set_input_delay 5.0000 -clock [get_clocks {clk_host}] -bogus [get_ports {host_req_valid}]"
    written = dataclasses.replace(repository["func"], text=repository["func"].text + line + "\n")
    problems = Review("func", written).remainder()
    assert f"unparsed line: {line}" in problems, report(problems)
