# ------------------------------------------------------------------
# test_constraints.py: top-level SDC against the clock and I/O tables
# ------------------------------------------------------------------

import glob
import json
import os
import re
import subprocess

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Clock table of the specification, in ps
CLOCKS = {
    "func": {"clk_ctrl": (1000, "clk_ctrl_i"), "clk_host": (1250, "clk_host_i"), "clk_div": (2000, None)},
    "bypass": {"clk_ctrl": (1250, "clk_byp_i"), "clk_host": (1250, "clk_host_i"), "clk_div": (2500, None)},
}
BYPASS_EN = {"func": "0", "bypass": "1"}

# Pins and their clock, and the share of the period taken outside the chip
OUTSIDE = 0.3
PIN_CLOCKS = [
    (r"host_\w+|rst_host_n", "clk_host"),
    (r"rst_ctrl_n|por_n|div_phase", "clk_ctrl"),
    (r"dram_\w+|rst_div_n", "clk_div"),
]


MASTERS = ["mc_channel", "mc_ecc", "mc_frontend"]
CLOCK_PINS = {"clk_ctrl", "clk_div", "clk_host"}
STANDARD_CELLS = ["asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"]


@pytest.fixture(scope="module")
def design(tmp_path_factory):
    """Mini chip netlist with the partitions as stub cells, built from the RTL."""
    folder = tmp_path_factory.mktemp("constraints")
    platform = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
    cells = [os.path.join(platform, name) for name in STANDARD_CELLS]
    rtl = sorted(glob.glob(os.path.join(REPO, "tests/cases/rtl/*.sv")))
    rtl = [path for path in rtl if path.endswith("mc_pkg.sv")] + \
          [path for path in rtl if not path.endswith("mc_pkg.sv")]
    # The SRAM macros must be known to the reader even inside black boxes
    macros = sorted(glob.glob(os.path.join(platform, "fakeram7_*.lib")))
    environment = dict(os.environ, LIB_FILES=" ".join(cells + macros), DESIGN_NAME="mc_chip",
                       TOP_MASTERS=" ".join(MASTERS), VERILOG_TOP_PARAMS="MINI 1",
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


def written_sdc(design, mode, tmp_path):
    output = tmp_path / f"{mode}.sdc"
    script = tmp_path / f"{mode}.tcl"
    reads = "\n".join(f"read_liberty {path}" for path in design["libs"])
    script.write_text(f"""{reads}
read_verilog {design['netlist']}
link_design mc_chip
read_sdc {os.path.join(REPO, 'flow/top', mode + '.sdc')}
write_sdc -no_timestamp {output}
exit
""")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not output.exists():
        pytest.fail(f"sta failed on {mode}.sdc:\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
    return output.read_text().replace("\\\n", " ")


def delays(text, command):
    found = []
    for line in text.split("\n"):
        if not line.startswith(command):
            continue
        value = re.match(rf"{command}\s+(-?[\d.]+)\s", line)
        clock = re.search(r"-clock \[get_clocks \{?(\w+)\}?\]", line)
        ports = re.findall(r"\{([^{}]+)\}", line[line.index("[get_ports"):])
        if not value or not clock or not ports:
            raise AssertionError(f"unparsed line: {line}")
        kind = "max" if "-max" in line else "min" if "-min" in line else "both"
        for port in " ".join(ports).split():
            found.append((port, clock.group(1), kind, float(value.group(1))))
    return found


@pytest.mark.parametrize("mode", ["func", "bypass"])
def test_clocks_match_table(design, mode, tmp_path):
    text = written_sdc(design, mode, tmp_path)
    for name, (period, port) in CLOCKS[mode].items():
        pattern = rf"create(_generated)?_clock -name {name} .*"
        line = re.search(pattern, text)
        assert line, f"{mode}: clock {name} is not defined"
        line = line.group(0)
        if port:
            assert re.search(rf"-period {period:g}(\.0+)?\s", line + " "), f"{mode}: {name} period: {line}"
            assert port in line, f"{mode}: {name} is not on {port}: {line}"
        else:
            assert "-divide_by 2" in line and "clk_div_o" in line, f"{mode}: {name}: {line}"
    assert re.search(rf"set_case_analysis {BYPASS_EN[mode]} \[get_ports \{{?bypass_en\}}?\]", text), \
        f"{mode}: bypass_en case analysis is not {BYPASS_EN[mode]}"
    groups = re.search(r"set_clock_groups .*-asynchronous.*", text)
    assert groups and "clk_host" in groups.group(0), f"{mode}: clk_host is not asynchronous"


@pytest.mark.parametrize("mode", ["func", "bypass"])
def test_io_delays_match_budget(design, mode, tmp_path):
    text = written_sdc(design, mode, tmp_path)
    periods = {name: period for name, (period, _) in CLOCKS[mode].items()}
    checked = 0
    for command in ("set_input_delay", "set_output_delay"):
        entries = delays(text, command)
        assert entries, f"{mode}: no {command}"
        for port, clock, kind, value in entries:
            expected_clock = next((clock_name for pattern, clock_name in PIN_CLOCKS
                                   if re.fullmatch(pattern, port.split("[")[0])), None)
            assert expected_clock, f"{mode}: {port} belongs to no pin group"
            assert clock == expected_clock, f"{mode}: {port} is timed against {clock}"
            limit = OUTSIDE * periods[clock] if kind in ("max", "both") else 0.0
            assert abs(value - limit) < 0.01, f"{mode}: {command} {kind} on {port} is {value}, not {limit}"
            checked += 1
    assert checked > 50, f"{mode}: only {checked} port delays found"
