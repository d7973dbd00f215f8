# ------------------------------------------------------------------
# test_constraints.py: top-level SDC against the clock and I/O tables
# ------------------------------------------------------------------

import glob
import os
import re
import subprocess

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.environ.get("EGERIA_SHARED_BUILD", os.path.join(REPO, "build"))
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


def top_netlist():
    path = os.path.join(BUILD, "top/mini/chip9/base/results/asap7/mc_chip/base/1_2_yosys.v")
    if not os.path.exists(path):
        pytest.fail(f"top netlist {path} is missing: build mini first")
    return path


def partition_libs():
    libs = sorted(glob.glob(os.path.join(BUILD, "views/mini/*/*_slow.lib")))
    if len(libs) != 3:
        pytest.fail(f"expected three slow partition models, found {libs}")
    return libs


def written_sdc(mode, tmp_path):
    platform = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
    cells = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")]
    output = tmp_path / f"{mode}.sdc"
    script = tmp_path / f"{mode}.tcl"
    reads = "\n".join(f"read_liberty {path}" for path in cells + partition_libs())
    script.write_text(f"""{reads}
read_verilog {top_netlist()}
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
def test_clocks_match_table(mode, tmp_path):
    text = written_sdc(mode, tmp_path)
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
def test_io_delays_match_budget(mode, tmp_path):
    text = written_sdc(mode, tmp_path)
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
