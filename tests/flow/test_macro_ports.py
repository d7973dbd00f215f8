# ------------------------------------------------------------------
# test_macro_ports.py: the partition port check on small cases
# ------------------------------------------------------------------
# judge/macro_ports.py stands in for signoff's macros check where a
# master was hardened with parameters other than its defaults. These
# cases write a tiny parameterized module and its LEF, and check that
# the script agrees under the right parameters, lists the differences
# under the defaults, and fails when it cannot run.

import os
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(REPO, "judge/macro_ports.py")

RTL = """
module part #(parameter int NCH = 2) (
  input  logic           clk,
  input  logic [NCH-1:0] req,
  output logic [NCH*2-1:0] grant,
  output logic           busy
);
  always_ff @(posedge clk) grant <= {req, req};
  assign busy = |req;
endmodule
"""


def lef(pins, broken=False):
    body = []
    for name, way in pins:
        direction = "" if broken and name == "busy" else f"    DIRECTION {way} ;\n"
        body.append(f"  PIN {name}\n{direction}    USE SIGNAL ;\n  END {name}\n")
    body.append("  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\n")
    return "MACRO part\n" + "".join(body) + "END part\n"


def pins_for(nch):
    pins = [("clk", "INPUT"), ("busy", "OUTPUT")]
    pins += [(f"req[{i}]", "INPUT") for i in range(nch)]
    pins += [(f"grant[{i}]", "OUTPUT") for i in range(2 * nch)]
    return pins


def run(tmp_path, lef_text, *flags):
    rtl = tmp_path / "part.sv"
    rtl.write_text(RTL)
    path = tmp_path / "part.lef"
    path.write_text(lef_text)
    result = subprocess.run([sys.executable, SCRIPT, "--lef", str(path), "--top", "part", *flags,
                             "--rtl", str(rtl)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_agrees_under_hardening_parameters(tmp_path):
    code, text = run(tmp_path, lef(pins_for(3)), "--params", "NCH 3")
    assert code == 0, text
    assert "agree (11 pins)" in text


def test_defaults_differ(tmp_path):
    code, text = run(tmp_path, lef(pins_for(3)), "--params", "")
    assert code == 1, text
    assert "the model lacks req[2] (input)" in text
    assert "the model lacks grant[5] (output)" in text
    assert "3 differences" in text


def test_direction_differs(tmp_path):
    pins = [(name, "INPUT" if name == "busy" else way) for name, way in pins_for(2)]
    code, text = run(tmp_path, lef(pins), "--params", "NCH 2")
    assert code == 1, text
    assert "busy is input in the LEF and output in the model" in text


def test_one_bit_bus_matches_scalar(tmp_path):
    pins = [(name if name != "busy" else "busy[0]", way) for name, way in pins_for(2)]
    code, text = run(tmp_path, lef(pins), "--params", "NCH 2")
    assert code == 0, text


@pytest.mark.parametrize("case", ["no direction", "odd parameters", "no parameters given", "bad module"])
def test_cannot_run(tmp_path, case):
    if case == "no direction":
        code, text = run(tmp_path, lef(pins_for(2), broken=True), "--params", "NCH 2")
    elif case == "odd parameters":
        code, text = run(tmp_path, lef(pins_for(2)), "--params", "NCH")
    elif case == "no parameters given":
        code, text = run(tmp_path, lef(pins_for(2)))
    else:
        code, text = run(tmp_path, lef(pins_for(2)).replace("MACRO part", "MACRO other"), "--params", "NCH 2")
    assert code == 2, text
    assert "cannot run" in text


def test_masters_file(tmp_path):
    masters = tmp_path / "masters.mk"
    masters.write_text("PARAMS_mini_part = NCH 1 \\\n  \n")
    code, text = run(tmp_path, lef(pins_for(1)), "--masters-mk", str(masters), "--size", "mini")
    assert code == 0, text
    assert "parameters NCH 1" in text
