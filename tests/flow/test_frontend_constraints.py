# ------------------------------------------------------------------
# test_frontend_constraints.py: front end resets and clock crossings
# ------------------------------------------------------------------

import collections
import dataclasses
import glob
import os
import re
import subprocess

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
RTL = os.path.join(REPO, "tests/cases/rtl")
MASTERS = os.path.join(REPO, "flow/partition/masters.mk")

# FRONTEND_SDC names another copy of the constraints to check
SDC = os.environ.get("FRONTEND_SDC", os.path.join(REPO, "flow/partition/mc_frontend.sdc"))

# ------------------------------------------------------------------
# Clocks, resets and their bounds, in ps
# ------------------------------------------------------------------
SOURCE_PERIOD = {"clk_host": 1250, "clk_ctrl": 1000}
RESET_BOUND   = 500
RESETS        = ("rst_host_n", "rst_ctrl_n", "por_n")
DOMAINS       = ("clk_host", "clk_ctrl")
SIDE          = {"clk_host": "host", "clk_ctrl": "ctrl", "clk_div": "ctrl"}
CLOCK_OUTPUT  = "clk_div_o"

# Source latency of the propagated session, different for each clock
LATENCY       = {"clk_host": 310, "clk_ctrl": 170}
TOLERANCE     = 0.01

STANDARD_CELLS = ["asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                  "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
                  "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"]
FLIP_FLOPS     = "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
DONT_USE       = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_ASAP7*"]

# The slot array of mc_async_fifo
SLOTS         = "slots"

CLOCK_NAMES   = re.compile(r"get_clocks\s+(?:\{([^}]*)\}|([^\s\]]+))")

# ------------------------------------------------------------------
# Mini front end netlist
# ------------------------------------------------------------------
SYNTHESIS = r"""
yosys -import
foreach library $::env(LIBERTY) {
  read_liberty -lib $library
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top mc_frontend]
dict for {key value} $::env(PARAMETERS) {
  lappend slang_args -G $key=$value
}
read_slang {*}$slang_args {*}$::env(SOURCES)
setattr -unset init

synth -top mc_frontend -flatten
yosys rename -wire
opt -purge

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(FLIP_FLOPS) {*}$dont_use
opt
setundef -zero

set cells {}
foreach library $::env(STANDARD_CELLS) {
  lappend cells -liberty $library
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 1000 -constr $::env(CONSTRAINTS) {*}$cells {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
"""


def mini_parameters():
    text = open(MASTERS).read().replace("\\\n", " ")
    found = re.search(r"^PARAMS_mini_mc_frontend\s*=(.*)$", text, re.M)
    if not found or not found.group(1).split():
        pytest.fail(f"no PARAMS_mini_mc_frontend in {MASTERS}")
    return found.group(1).split()


def rtl_files():
    files = sorted(glob.glob(os.path.join(RTL, "*.sv")))
    package = os.path.join(RTL, "mc_pkg.sv")
    if package not in files:
        pytest.fail(f"no mc_pkg.sv in {RTL}")
    return [package] + [path for path in files if os.path.basename(path) not in ("mc_pkg.sv", "mc_chip.sv")]


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    folder = tmp_path_factory.mktemp("frontend")
    cells = [os.path.join(NLDM, name) for name in STANDARD_CELLS]
    macros = sorted(glob.glob(os.path.join(NLDM, "fakeram7_*.lib")))
    missing = [path for path in cells + macros[:1] if not os.path.exists(path)]
    if missing or not macros:
        pytest.fail(f"Liberty files missing: {missing or 'fakeram7_*.lib'}")
    (folder / "abc.constr").write_text("set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n")
    script = folder / "synthesis.tcl"
    script.write_text(SYNTHESIS)
    output = folder / "mc_frontend.v"
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, LIBERTY=" ".join(cells + macros),
                       STANDARD_CELLS=" ".join(cells), FLIP_FLOPS=os.path.join(NLDM, FLIP_FLOPS),
                       DONT_USE=" ".join(DONT_USE), PARAMETERS=" ".join(mini_parameters()),
                       SOURCES=" ".join(rtl_files()), CONSTRAINTS=str(folder / "abc.constr"),
                       NETLIST=str(output))
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-c", str(script)],
                                env=environment, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        pytest.fail(f"yosys did not finish: {error}")
    if result.returncode != 0 or not output.exists():
        pytest.fail(f"yosys failed:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return {"netlist": str(output), "libs": cells + macros, "folder": folder}


# ------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------
# reference: the clocks and port budgets of the SDC without its
#   exceptions, which times every path as an ordinary one
# ideal:     the SDC as the flow reads it before the tree
# latency:   the SDC as read once the tree is built, with propagated
#   clocks and a different source latency on each clock
SESSION = r"""
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design mc_frontend

set session $::env(SESSION)
if { $session eq "reference" } {
  foreach command {set_clock_groups set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command {}
    proc $command { args } {}
  }
}
if { $session eq "latency" } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if { $session eq "latency" } {
  foreach {clock latency} $::env(LATENCY) {
    set_clock_latency -source $latency [get_clocks $clock]
  }
}
write_sdc -no_timestamp $::env(WRITTEN)

proc ps { seconds } {
  return [format %.3f [expr { $seconds * 1e12 }]]
}

proc clock_name { clock } {
  if { $clock eq "" || $clock eq "NULL" } {
    return -
  }
  return [get_name $clock]
}

proc kind { end } {
  if { [$end is_unconstrained] } { return unconstrained }
  if { [$end is_path_delay] } { return path_delay }
  if { [$end is_output_delay] } { return output_delay }
  if { [$end is_check] } { return check }
  return other
}

foreach clock [all_clocks] {
  foreach register [all_registers -clock [get_name $clock] -edge_triggered] {
    puts "@register\t[get_full_name $register]\t[get_name $clock]"
  }
}

# Worst path from every startpoint to every endpoint it reaches
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set sources [all_registers -edge_triggered]
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend sources $port
  }
}
foreach side $::env(SIDES) {
  foreach source $sources {
    foreach end [find_timing_paths -from $source -unconstrained -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set type [kind $end]
      set bound -
      set slack -
      if { $type ne "unconstrained" } {
        set slack [ps [$end slack]]
      }
      if { $type eq "path_delay" } {
        set sign [expr { $side eq "max" ? 1 : -1 }]
        set bound [ps [expr { [$end data_required_time] + $sign * [$end margin] }]]
      }
      puts [join [list @path $side [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]] \
                    [clock_name [get_property $end startpoint_clock]] \
                    [clock_name [get_property $end endpoint_clock]] $type $bound $slack] "\t"]
    }
  }
}
puts "@done"
"""


@dataclasses.dataclass(frozen=True)
class Path:
    side: str
    start: str
    end: str
    launch: str
    capture: str
    kind: str
    bound: float
    slack: float

    @property
    def start_instance(self):
        return self.start.rsplit("/", 1)[0] if "/" in self.start else self.start

    @property
    def end_instance(self):
        return self.end.rsplit("/", 1)[0] if "/" in self.end else self.end

    def crosses(self):
        return self.launch in SIDE and self.capture in SIDE and SIDE[self.launch] != SIDE[self.capture]


@dataclasses.dataclass
class Session:
    registers: dict
    paths: dict
    written: str

    def pairs(self, side):
        return {key: path for key, path in self.paths.items() if key[0] == side}


def number(word):
    return None if word == "-" else float(word)


def run_session(design, name, sides):
    folder = design["folder"] / name
    folder.mkdir(exist_ok=True)
    script = folder / "session.tcl"
    script.write_text(SESSION)
    written = folder / "written.sdc"
    environment = dict(os.environ, LIBERTY=" ".join(design["libs"]), NETLIST=design["netlist"], SDC=SDC,
                       SESSION=name, SIDES=" ".join(sides), WRITTEN=str(written),
                       LATENCY=" ".join(f"{clock} {value}" for clock, value in LATENCY.items()))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        pytest.fail(f"sta did not finish the {name} session: {error}")
    log = result.stdout + result.stderr
    (folder / "session.log").write_text(log)

    # sta leaves a script at its first error and still exits with 0
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or "@done" not in log.splitlines():
        pytest.fail(f"sta failed in the {name} session on {SDC}:\n" + "\n".join(errors or log.splitlines()[-40:]))

    registers, paths = {}, {}
    for line in result.stdout.splitlines():
        if not line.startswith("@") or line == "@done":
            continue
        fields = line.split("\t")
        if fields[0] == "@register" and len(fields) == 3:
            registers.setdefault(fields[1], set()).add(fields[2])
        elif fields[0] == "@path" and len(fields) == 9:
            path = Path(fields[1], fields[2], fields[3], fields[4], fields[5], fields[6],
                        number(fields[7]), number(fields[8]))
            paths[(path.side, path.start, path.end)] = path
        else:
            pytest.fail(f"unparsed line from the {name} session: {line}")
    if not paths or not registers or not written.exists():
        pytest.fail(f"the {name} session found no paths or no registers, or wrote no SDC")
    return Session(registers, paths, written.read_text())


@pytest.fixture(scope="module")
def sessions(netlist):
    return {"reference": run_session(netlist, "reference", ("max", "min")),
            "ideal": run_session(netlist, "ideal", ("max", "min")),
            "latency": run_session(netlist, "latency", ("max",))}


# ------------------------------------------------------------------
# Crossing registers, from the RTL
# ------------------------------------------------------------------
def instances(module):
    """(module, instance) of every module of the RTL folder that the module instantiates."""
    known = {os.path.basename(path)[:-3] for path in glob.glob(os.path.join(RTL, "*.sv"))}
    text = re.sub(r"//[^\n]*", "", open(os.path.join(RTL, module + ".sv")).read())
    found = []
    for match in re.finditer(r"^[ \t]*(\w+)[ \t]*(#?)", text, re.M):
        if match.group(1) not in known or match.group(1) == module:
            continue
        position = match.end()
        if match.group(2):
            position = text.index("(", position)
            depth = 0
            while True:
                depth += {"(": 1, ")": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
        name = re.match(r"\s*(\w+)\s*\(", text[position:])
        if name:
            found.append((match.group(1), name.group(1)))
    return found


def synchronizers(module):
    """Hierarchical names of the mc_bit_sync instances below a module."""
    names = []
    for child, instance in instances(module):
        if child == "mc_bit_sync":
            names.append(instance)
        else:
            names += [f"{instance}.{name}" for name in synchronizers(child)]
    return names


@pytest.fixture(scope="module")
def crossings():
    fifos = [instance for child, instance in instances("mc_frontend") if child == "mc_async_fifo"]
    stages = {fifo: [f"{fifo}.{name}." for name in synchronizers("mc_async_fifo")] for fifo in fifos}
    if not fifos or not all(stages.values()):
        pytest.fail(f"no mc_async_fifo in mc_frontend.sv or no mc_bit_sync in mc_async_fifo: {stages}")
    return stages


def classify(path, crossings):
    """slot: a FIFO's slot to whatever reads it on the other side.
    pointer: another register of the FIFO to the D pin of one of its
    synchronizers, which makes that register the first stage."""
    for fifo, stages in crossings.items():
        slot = f"{fifo}.{SLOTS}"
        if path.start_instance == slot or path.start_instance.startswith((slot + "[", slot + "$")):
            return "slot"
        if path.start_instance.startswith(fifo + ".") and path.end.endswith("/D") \
                and any(path.end_instance.startswith(stage) for stage in stages) \
                and not any(path.start_instance.startswith(stage) for stage in stages):
            return "pointer"
    return "other"


def clock_options(line):
    """Clock names of each -from, -to and -group argument of a written SDC line."""
    found = collections.defaultdict(list)
    parts = re.split(r"\s-(\w+)(?=\s|$)", line)
    for option, argument in zip(parts[1::2], parts[2::2]):
        names = set()
        for braced, bare in CLOCK_NAMES.findall(argument):
            names |= set((braced or bare).split())
        if names:
            found[option].append(names)
    return found


def group_name(pin):
    """A register's name without its bit, mapping suffix and pin."""
    instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return re.sub(r"(\[\d+\])?(\$_\w+)?$", "", instance)


def listing(paths):
    return "\n".join(f"  {path.start} -> {path.end} ({path.launch} to {path.capture}, {path.kind})"
                     for path in sorted(paths, key=lambda path: (path.end, path.start))[:40]) + \
        (f"\n  and {len(paths) - 40} more" if len(paths) > 40 else "")


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------
def test_resets_bounded_into_both_domains(sessions):
    reference, ideal, latency = sessions["reference"], sessions["ideal"], sessions["latency"]
    problems, table = [], []
    for port in RESETS:
        reached = [path for path in reference.pairs("max").values() if path.start == port]
        domains = collections.defaultdict(list)
        for path in reached:
            for clock in reference.registers.get(path.end_instance, {"-"}):
                domains[clock].append(path)
        for domain in DOMAINS:
            if not domains[domain]:
                problems.append(f"{port} reaches no {domain} register")
        for domain, paths in sorted(domains.items()):
            slacks = []
            for path in paths:
                bounded = ideal.paths.get(("max", port, path.end))
                moved = latency.paths.get(("max", port, path.end))
                if bounded is None or bounded.kind != "path_delay" or bounded.bound is None \
                        or abs(bounded.bound - RESET_BOUND) > TOLERANCE:
                    problems.append(f"{port} -> {path.end} ({domain}) is not bounded at {RESET_BOUND} ps: "
                                    f"{bounded.kind + ' ' + str(bounded.bound) if bounded else 'unconstrained or cut'}")
                    continue
                if moved is None or moved.slack is None or abs(moved.slack - bounded.slack) > TOLERANCE:
                    problems.append(f"{port} -> {path.end} ({domain}) depends on clock latency: slack "
                                    f"{bounded.slack} ps ideal, {moved.slack if moved else None} ps propagated")
                slacks.append(bounded.slack)
            table.append(f"  {port:11} {domain:9} {len(paths):3} endpoints, {len(slacks):3} bounded"
                         + (f", worst slack {min(slacks):8.2f} ps" if slacks else ""))
    print("\nReset paths (max delay, slow corner, mini netlist)\n" + "\n".join(table))
    assert not problems, "\n".join(problems[:60])


def test_crossings_bounded_by_source_period(sessions, crossings):
    reference, ideal, latency = sessions["reference"], sessions["ideal"], sessions["latency"]
    crossing = {key: path for key, path in reference.pairs("max").items() if path.crosses()}
    assert crossing, "the reference session finds no path between clk_host and clk_ctrl"
    problems, others = [], []
    groups = collections.defaultdict(lambda: {"bits": set(), "sources": set(), "slacks": [], "bound": set()})
    for key, path in crossing.items():
        kind = classify(path, crossings)
        if kind == "other":
            others.append(path)
        bounded = ideal.paths.get(key)
        expected = SOURCE_PERIOD.get(path.launch)
        if bounded is None or bounded.kind != "path_delay" or expected is None or bounded.bound is None \
                or abs(bounded.bound - expected) > TOLERANCE:
            problems.append(f"{path.start} -> {path.end} ({path.launch} to {path.capture}) is not bounded at "
                            f"{expected} ps: {bounded.kind + ' ' + str(bounded.bound) if bounded else 'unconstrained or cut'}")
            continue
        moved = latency.paths.get(key)
        if moved is None or moved.kind != "path_delay" or moved.slack is None \
                or abs(moved.slack - bounded.slack) > TOLERANCE:
            problems.append(f"{path.start} -> {path.end} depends on clock latency: slack {bounded.slack} ps ideal, "
                            f"{moved.slack if moved else None} ps propagated")
        group = groups[(path.launch, path.capture, kind, group_name(path.end))]
        group["bits"].add(path.end)
        group["sources"].add(path.start)
        group["slacks"].append(bounded.slack)
        group["bound"].add(bounded.bound)

    for path in ideal.paths.values():
        if path.side == "min" and path.crosses() and path.kind != "unconstrained":
            problems.append(f"{path.start} -> {path.end} keeps a hold check across the clocks")

    # clk_div stays synchronous to clk_ctrl
    for line in ideal.written.replace("\\\n", " ").splitlines():
        clocks = clock_options(line)
        if line.startswith("set_clock_groups"):
            if len([group for group in clocks["group"] if group & {"clk_ctrl", "clk_div"}]) > 1:
                problems.append(f"clk_ctrl and clk_div are in different clock groups: {line}")
        elif any(("clk_ctrl" in source and "clk_div" in target) or ("clk_div" in source and "clk_ctrl" in target)
                 for source in clocks["from"] for target in clocks["to"]):
            problems.append(f"an exception lies between clk_ctrl and clk_div: {line}")

    table = []
    for (launch, capture, kind, name), group in sorted(groups.items()):
        table.append(f"  {launch:8} -> {capture:8} {kind:7} {name:42} {len(group['bits']):3} bits "
                     f"{len(group['sources']):4} sources  bound {'/'.join(f'{b:g}' for b in sorted(group['bound']))} ps"
                     f"  worst slack {min(group['slacks']):8.2f} ps")
    print("\nPaths between clk_host and clk_ctrl (max delay, slow corner, mini netlist)\n" +
          ("\n".join(table) or "  none bounded"))
    if others:
        print("Paths that are neither pointer nor slot paths\n" + listing(others))
    problems += [f"{path.start} -> {path.end} ({path.launch} to {path.capture}) is no pointer or slot path"
                 for path in others]
    assert not problems, "\n".join(problems[:60]) + (f"\n... {len(problems)} problems" if len(problems) > 60 else "")


def test_nothing_left_unbounded(sessions):
    reference, ideal = sessions["reference"], sessions["ideal"]
    problems = []

    # Every path that the clocks and port budgets time keeps a bound
    for key, path in reference.paths.items():
        if path.kind == "unconstrained" or path.launch == "-":
            continue
        if path.side == "min" and (path.crosses() or path.start in RESETS):
            continue
        kept = ideal.paths.get(key)
        if kept is None or kept.kind == "unconstrained":
            lost = "is left unbounded" if path.side == "max" else "lost its hold check"
            problems.append(f"{path.side} {path.start} -> {path.end} ({path.launch} to {path.capture}) {lost}")
        elif not path.crosses() and path.start not in RESETS and kept.kind != path.kind:
            problems.append(f"{path.side} {path.start} -> {path.end} became a {kept.kind}, not a {path.kind}")
        elif not path.crosses() and path.start not in RESETS and abs(kept.slack - path.slack) > TOLERANCE:
            problems.append(f"{path.side} {path.start} -> {path.end} moved from {path.slack} to {kept.slack} ps")

    # The divided clock's output alone carries no budget
    for path in ideal.pairs("max").values():
        if path.kind == "unconstrained" and path.end != CLOCK_OUTPUT:
            problems.append(f"{path.side} {path.start} -> {path.end} is unconstrained")
    print(f"\n{len(reference.paths)} reference paths, {len(ideal.paths)} paths with the SDC, "
          f"{len(problems)} problems")
    assert not problems, "\n".join(problems[:60]) + (f"\n... {len(problems)} problems" if len(problems) > 60 else "")
