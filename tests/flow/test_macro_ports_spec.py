# ------------------------------------------------------------------
# test_macro_ports_spec.py: port check cases from its specification
# ------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.environ.get("MACRO_PORTS", os.path.join(REPO, "judge", "macro_ports.py"))

# ------------------------------------------------------------------
# Models
# ------------------------------------------------------------------
# The sim_only port is left out under SYNTHESIS, so it shows up as a
# difference whenever the define is not passed.
ARBITER = """\
module arb #(
  parameter int N = 4,
  parameter int W = 2
) (
  input  logic         clk,
  input  logic [N-1:0] req,
  input  logic [N+1:2] sel,
  output logic [N-1:0] gnt,
  output logic [W-1:0] data_o,
  inout  wire          pad
`ifndef SYNTHESIS
  , output logic       sim_only
`endif
);
  assign gnt    = req & sel;
  assign data_o = '0;
endmodule
"""

LANE_PACKAGE = """\
package lane_pkg;
  localparam int LANES = 3;
endpackage
"""

LANE = """\
module lane import lane_pkg::*; #(
  parameter int N = LANES
) (
  input  logic [N-1:0] a,
  output logic [N-1:0] y
);
  for (genvar i = 0; i < N; i++) begin : g_buf
    BUFx2_ASAP7_75t_R u_buf (.A(a[i]), .Y(y[i]));
  end
endmodule
"""

BUFFER_LIBERTY = """\
library (lane_cells) {
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.087;
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
}
"""

MASTERS_MK = """\
# Macro parameters by size
PARAMS_small_arb    := N 2 W 1
PARAMS_mid_arb      ?= N 3
PARAMS_large_arb     = N 6 \\
                       W 4
PARAMS_plain_arb     =
PARAMS_large_arbiter = N 9 W 9
PARAMS_huge_other    = N 9
"""

SIZES = {
    "small": (2, 1, "N 2 W 1"),
    "mid":   (3, 2, "N 3"),
    "large": (6, 4, "N 6 W 4"),
    "plain": (4, 2, ""),
}

# ------------------------------------------------------------------
# LEF text
# ------------------------------------------------------------------
LEF_HEADER = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 4000 ;
END UNITS

"""


def lef_pin(name, direction, use="SIGNAL"):
    lines = [f"  PIN {name}"]
    if direction:
        lines.append(f"    DIRECTION {direction} ;")
    if use:
        lines.append(f"    USE {use} ;")
    lines += ["    PORT",
              "      LAYER M4 ;",
              "        RECT 0.000 1.000 0.024 1.048 ;",
              "    END",
              f"  END {name}"]
    return "\n".join(lines) + "\n"


def lef_macro(name, pins):
    body = "".join(lef_pin(*pin) for pin in pins)
    return (f"MACRO {name}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN {name} 0 0 ;\n"
            f"  SIZE 20.16 BY 20.16 ;\n  SYMMETRY X Y ;\n{body}"
            f"  OBS\n    LAYER M1 ;\n      RECT 0 0 20.16 20.16 ;\n  END\nEND {name}\n\n")


def lef_text(*macros):
    return LEF_HEADER + "".join(macros) + "END LIBRARY\n"


def arbiter_pins(n=4, width=2):
    pins = [("clk", "INPUT", "CLOCK")]
    pins += [(f"req[{index}]", "INPUT") for index in range(n)]
    pins += [(f"sel[{index}]", "INPUT") for index in range(2, n + 2)]
    pins += [(f"gnt[{index}]", "OUTPUT") for index in range(n)]
    pins += [(f"data_o[{index}]", "OUTPUT", None) for index in range(width)]
    pins += [("pad", "INOUT")]
    return pins


def changed(pins, drop=(), add=(), directions=None):
    directions = directions or {}
    result = []
    for pin in pins:
        if pin[0] in drop:
            continue
        if pin[0] in directions:
            pin = (pin[0], directions[pin[0]]) + tuple(pin[2:])
        result.append(pin)
    return result + list(add)


POWER_PINS = [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]

# ------------------------------------------------------------------
# Running the check
# ------------------------------------------------------------------


def write(path, text):
    path.write_text(text)
    return str(path)


def run(*arguments, env=None):
    command = [sys.executable, SCRIPT, *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60, env=env)


def run_arbiter(tmp_path, pins, params="", extra=(), env=None):
    lef = write(tmp_path / "arb.lef", lef_text(lef_macro("arb", pins)))
    rtl = write(tmp_path / "arb.sv", ARBITER)
    options = [] if params is None else ["--params", params]
    return run("--lef", lef, "--top", "arb", *options, "--rtl", rtl, *extra, env=env)


def shown(result):
    return f"status {result.returncode}\nstdout:\n{result.stdout}\nstderr:\n{result.stderr}"


def header(result):
    lines = result.stdout.splitlines()
    return lines[0] if lines else ""


def title(tmp_path, params):
    return f"macro ports: arb from {tmp_path / 'arb.lef'} against its RTL with parameters {params}"


def assert_agree(result, pins):
    lines = result.stdout.splitlines()
    assert result.returncode == 0, shown(result)
    assert len(lines) == 2, shown(result)
    assert lines[-1] == f"macro ports: agree ({pins} pins)", shown(result)


# A count of one may be written in the singular.
def assert_differ(result, expected, lef_pins, port_bits):
    lines = result.stdout.splitlines()
    assert result.returncode == 1, shown(result)
    assert len(lines) >= 2, shown(result)
    summary = rf"macro ports: {len(expected)} differences? \({lef_pins} LEF pins, {port_bits} port bits\)"
    assert re.fullmatch(summary, lines[-1]), shown(result)
    body = lines[1:-1]
    assert all(line[:1].isspace() for line in body), shown(result)
    assert sorted(line.strip() for line in body) == sorted(expected), shown(result)


def assert_cannot_run(result):
    lines = result.stdout.splitlines()
    assert result.returncode == 2, shown(result)
    assert lines, shown(result)
    assert re.fullmatch(r"macro ports: cannot run: \S.*", lines[-1]), shown(result)


# ==================================================================
# Agreement
# ==================================================================

def test_default_parameters_agree(tmp_path):
    result = run_arbiter(tmp_path, arbiter_pins())
    assert_agree(result, 16)
    assert header(result).startswith(title(tmp_path, "(defaults)")), shown(result)


def test_parameter_overrides_agree(tmp_path):
    result = run_arbiter(tmp_path, arbiter_pins(6, 4), "N 6 W 4")
    assert_agree(result, 24)
    assert header(result).startswith(title(tmp_path, "N 6 W 4")), shown(result)


def test_parameters_split_on_any_white_space(tmp_path):
    assert_agree(run_arbiter(tmp_path, arbiter_pins(6, 4), "  N\t6   W 4 "), 24)


def test_overrides_change_the_model(tmp_path):
    expected = [f"the LEF lacks {name} (input)" for name in ("req[4]", "req[5]", "sel[6]", "sel[7]")]
    expected += [f"the LEF lacks {name} (output)" for name in ("gnt[4]", "gnt[5]")]
    assert_differ(run_arbiter(tmp_path, arbiter_pins(), "N 6"), expected, 16, 22)


def test_power_and_ground_pins_are_ignored(tmp_path):
    assert_agree(run_arbiter(tmp_path, POWER_PINS + arbiter_pins() + [("VDDR", "INPUT", "POWER")]), 16)


def test_other_macros_in_the_lef_are_ignored(tmp_path):
    cell = lef_macro("BUFx2_ASAP7_75t_R", [("A", "INPUT"), ("Y", "OUTPUT")])
    spare = lef_macro("arb_spare", arbiter_pins() + [("irq", "OUTPUT")])
    lef = write(tmp_path / "arb.lef", lef_text(cell, spare, lef_macro("arb", arbiter_pins())))
    rtl = write(tmp_path / "arb.sv", ARBITER)
    assert_agree(run("--lef", lef, "--top", "arb", "--params", "", "--rtl", rtl), 16)


def test_library_cells_and_several_sources(tmp_path):
    package = write(tmp_path / "lane_pkg.sv", LANE_PACKAGE)
    rtl = write(tmp_path / "lane.sv", LANE)
    liberty = write(tmp_path / "lane_cells.lib", BUFFER_LIBERTY)
    pins = [(f"a[{index}]", "INPUT") for index in range(3)] + [(f"y[{index}]", "OUTPUT") for index in range(3)]
    lef = write(tmp_path / "lane.lef", lef_text(lef_macro("lane", pins)))
    result = run("--lef", lef, "--top", "lane", "--params", "", "--rtl", package, rtl, "--lib", liberty)
    assert_agree(result, 6)


# ==================================================================
# Differences
# ==================================================================

def test_lef_lacks_port_bits(tmp_path):
    pins = changed(arbiter_pins(), drop={"data_o[1]", "pad"})
    expected = ["the LEF lacks data_o[1] (output)", "the LEF lacks pad (inout)"]
    assert_differ(run_arbiter(tmp_path, pins), expected, 14, 16)


def test_model_lacks_lef_pins(tmp_path):
    pins = changed(arbiter_pins(), add=[("irq", "OUTPUT"), ("test_en", "INPUT"), ("spare", "INOUT")])
    expected = ["the model lacks irq (output)", "the model lacks test_en (input)",
                "the model lacks spare (inout)"]
    assert_differ(run_arbiter(tmp_path, pins), expected, 19, 16)


def test_directions_differ(tmp_path):
    pins = changed(arbiter_pins(), directions={"gnt[1]": "INPUT", "req[0]": "OUTPUT"})
    expected = ["gnt[1] is input in the LEF and output in the model",
                "req[0] is output in the LEF and input in the model"]
    assert_differ(run_arbiter(tmp_path, pins), expected, 16, 16)


def test_every_kind_is_counted(tmp_path):
    pins = changed(arbiter_pins(), drop={"data_o[1]"}, add=[("irq", "OUTPUT")],
                   directions={"gnt[0]": "INPUT"})
    expected = ["the LEF lacks data_o[1] (output)", "the model lacks irq (output)",
                "gnt[0] is input in the LEF and output in the model"]
    assert_differ(run_arbiter(tmp_path, pins), expected, 16, 16)


def test_without_synthesis_define_port_is_absent(tmp_path):
    pins = arbiter_pins() + [("sim_only", "OUTPUT")]
    assert_differ(run_arbiter(tmp_path, pins), ["the model lacks sim_only (output)"], 17, 16)


# ==================================================================
# INOUT pins
# ==================================================================

def test_inout_lef_pin_matches_any_direction(tmp_path):
    inout = {name: "INOUT" for name, *_ in arbiter_pins() if name.startswith(("clk", "req", "gnt", "data_o"))}
    assert_agree(run_arbiter(tmp_path, changed(arbiter_pins(), directions=inout)), 16)


def test_inout_model_port_needs_inout_pin(tmp_path):
    pins = changed(arbiter_pins(), directions={"pad": "INPUT", "clk": "OUTPUT"})
    expected = ["pad is input in the LEF and inout in the model",
                "clk is output in the LEF and input in the model"]
    assert_differ(run_arbiter(tmp_path, pins), expected, 16, 16)


# ==================================================================
# Bus indices
# ==================================================================

def test_bus_with_nonzero_lowest_index_agrees(tmp_path):
    pins = arbiter_pins(6, 2)
    assert [name for name, *_ in pins if name.startswith("sel")] == [f"sel[{index}]" for index in range(2, 8)]
    assert_agree(run_arbiter(tmp_path, pins, "N 6"), 22)


def test_bus_counted_from_zero_differs(tmp_path):
    pins = changed(arbiter_pins(), drop={"sel[4]", "sel[5]"}, add=[("sel[0]", "INPUT"), ("sel[1]", "INPUT")])
    expected = ["the LEF lacks sel[4] (input)", "the LEF lacks sel[5] (input)",
                "the model lacks sel[0] (input)", "the model lacks sel[1] (input)"]
    assert_differ(run_arbiter(tmp_path, pins), expected, 16, 16)


def test_one_bit_ports_with_or_without_index(tmp_path):
    pins = [("clk[0]", "INPUT"), ("req", "INPUT"), ("sel[2]", "INPUT"), ("gnt[0]", "OUTPUT"),
            ("data_o", "OUTPUT"), ("pad[3]", "INOUT")]
    assert_agree(run_arbiter(tmp_path, pins, "N 1 W 1"), 6)


def test_one_bit_port_given_two_bits_differs(tmp_path):
    pins = changed(arbiter_pins(), drop={"clk"}, add=[("clk[0]", "INPUT"), ("clk[1]", "INPUT")])
    result = run_arbiter(tmp_path, pins)
    assert result.returncode == 1, shown(result)
    summary = result.stdout.splitlines()[-1]
    assert re.fullmatch(r"macro ports: [1-9]\d* differences? \(17 LEF pins, 16 port bits\)", summary), shown(result)


# ==================================================================
# Masters file
# ==================================================================

@pytest.mark.parametrize("size", sorted(SIZES))
def test_masters_file_sets_parameters(tmp_path, size):
    n, width, params = SIZES[size]
    masters = write(tmp_path / "masters.mk", MASTERS_MK)
    result = run_arbiter(tmp_path, arbiter_pins(n, width), None, ["--masters-mk", masters, "--size", size])
    assert_agree(result, 3 * n + width + 2)
    prefix = title(tmp_path, "")
    assert header(result).startswith(prefix), shown(result)
    shown_params = header(result)[len(prefix):]
    if params:
        assert shown_params.split()[:len(params.split())] == params.split(), shown(result)
    else:
        assert shown_params.startswith("(defaults)"), shown(result)


def test_masters_file_parameters_reach_the_model(tmp_path):
    masters = write(tmp_path / "masters.mk", MASTERS_MK)
    result = run_arbiter(tmp_path, arbiter_pins(), None, ["--masters-mk", masters, "--size", "large"])
    expected = [f"the LEF lacks {name} (input)" for name in ("req[4]", "req[5]", "sel[6]", "sel[7]")]
    expected += [f"the LEF lacks {name} (output)" for name in ("gnt[4]", "gnt[5]", "data_o[2]", "data_o[3]")]
    assert_differ(result, expected, 16, 24)


def test_masters_file_without_the_variable(tmp_path):
    masters = write(tmp_path / "masters.mk", MASTERS_MK)
    assert_cannot_run(run_arbiter(tmp_path, arbiter_pins(), None, ["--masters-mk", masters, "--size", "huge"]))


def test_masters_file_without_size(tmp_path):
    masters = write(tmp_path / "masters.mk", MASTERS_MK)
    assert_cannot_run(run_arbiter(tmp_path, arbiter_pins(), None, ["--masters-mk", masters]))


def test_size_without_masters_file(tmp_path):
    assert_cannot_run(run_arbiter(tmp_path, arbiter_pins(), None, ["--size", "large"]))


def test_no_parameter_source(tmp_path):
    assert_cannot_run(run_arbiter(tmp_path, arbiter_pins(), None))


# ==================================================================
# Report file
# ==================================================================

def test_out_file_holds_the_printed_text(tmp_path):
    out = tmp_path / "reports" / "macro_ports.txt"
    out.parent.mkdir()
    pins = changed(arbiter_pins(), drop={"pad"})
    result = run_arbiter(tmp_path, pins, extra=["--out", out])
    assert_differ(result, ["the LEF lacks pad (inout)"], 15, 16)
    assert out.read_text() == result.stdout


def test_out_file_holds_a_refusal(tmp_path):
    out = tmp_path / "macro_ports.txt"
    lef = write(tmp_path / "arb.lef", lef_text(lef_macro("arb", arbiter_pins())))
    result = run("--lef", lef, "--top", "arb", "--params", "", "--rtl", tmp_path / "absent.sv", "--out", out)
    assert_cannot_run(result)
    assert out.read_text() == result.stdout


# ==================================================================
# Cannot run
# ==================================================================

def test_missing_lef(tmp_path):
    rtl = write(tmp_path / "arb.sv", ARBITER)
    assert_cannot_run(run("--lef", tmp_path / "absent.lef", "--top", "arb", "--params", "", "--rtl", rtl))


def test_missing_rtl(tmp_path):
    lef = write(tmp_path / "arb.lef", lef_text(lef_macro("arb", arbiter_pins())))
    rtl = write(tmp_path / "arb.sv", ARBITER)
    assert_cannot_run(run("--lef", lef, "--top", "arb", "--params", "", "--rtl", rtl, tmp_path / "absent.sv"))


def test_missing_liberty(tmp_path):
    assert_cannot_run(run_arbiter(tmp_path, arbiter_pins(), extra=["--lib", tmp_path / "absent.lib"]))


def test_lef_without_the_macro(tmp_path):
    lef = write(tmp_path / "arb.lef", lef_text(lef_macro("arb_spare", arbiter_pins())))
    rtl = write(tmp_path / "arb.sv", ARBITER)
    assert_cannot_run(run("--lef", lef, "--top", "arb", "--params", "", "--rtl", rtl))


def test_lef_with_only_supply_pins(tmp_path):
    assert_cannot_run(run_arbiter(tmp_path, POWER_PINS))


def test_signal_pin_without_direction(tmp_path):
    assert_cannot_run(run_arbiter(tmp_path, changed(arbiter_pins(), directions={"gnt[2]": None})))


@pytest.mark.parametrize("params", ["N 6 W", "N", "6N 4", "N-1 4", "W[0] 4"])
def test_malformed_parameter_string(tmp_path, params):
    assert_cannot_run(run_arbiter(tmp_path, arbiter_pins(), params))


def test_yosys_not_found(tmp_path):
    search = os.environ.get("PATH", "").split(os.pathsep)
    env = dict(os.environ, PATH=os.pathsep.join(folder for folder in search
                                                if folder and not shutil.which("yosys", path=folder)))
    env.pop("YOSYS", None)
    assert_cannot_run(run_arbiter(tmp_path, arbiter_pins(), env=env))


def test_rtl_that_does_not_elaborate(tmp_path):
    lef = write(tmp_path / "arb.lef", lef_text(lef_macro("arb", arbiter_pins())))
    rtl = write(tmp_path / "arb.sv", ARBITER.replace("assign gnt", "asign gnt"))
    assert_cannot_run(run("--lef", lef, "--top", "arb", "--params", "", "--rtl", rtl))


def test_library_cell_not_given(tmp_path):
    package = write(tmp_path / "lane_pkg.sv", LANE_PACKAGE)
    rtl = write(tmp_path / "lane.sv", LANE)
    pins = [(f"a[{index}]", "INPUT") for index in range(3)] + [(f"y[{index}]", "OUTPUT") for index in range(3)]
    lef = write(tmp_path / "lane.lef", lef_text(lef_macro("lane", pins)))
    assert_cannot_run(run("--lef", lef, "--top", "lane", "--params", "", "--rtl", package, rtl))


def test_top_not_in_the_design(tmp_path):
    lef = write(tmp_path / "ghost.lef", lef_text(lef_macro("ghost", [("clk", "INPUT")])))
    rtl = write(tmp_path / "arb.sv", ARBITER)
    assert_cannot_run(run("--lef", lef, "--top", "ghost", "--params", "", "--rtl", rtl))
