# ------------------------------------------------------------------
# test_reset_crossing.py: reset crossing check on cases and chip
# ------------------------------------------------------------------

import os
import shutil
import stat
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(REPO, "flow", "rtl", "reset_crossing.py")
CASES = os.path.join(REPO, "tests", "cases", "rdc")
CHIP_RTL = os.path.join(REPO, "tests", "cases", "rtl")
CHIP_POINTS = ["mini", "full", "mini-nch5", "full-nch5"]
CHIP_PADS = ["por_n", "rst_ctrl_n", "rst_div_n", "rst_host_n"]


def check(work, *arguments, env=None):
    return subprocess.run([sys.executable, SCRIPT, "--work", str(work), *arguments],
                          capture_output=True, text=True, timeout=1800, env=env)


def check_case(work, top):
    return check(work, "--rtl", CASES, "--top", top, "--point", "default")


def section(text, title):
    lines = text.splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith(title + ":"))
    rows = []
    for line in lines[start + 2:]:
        if not line.strip():
            break
        rows.append(tuple(line.split()))
    return rows


def report(work, point="default"):
    with open(os.path.join(work, point, "reset_crossing.rpt")) as handle:
        return handle.read()


def refused(result):
    return result.returncode == 2 and len(result.stderr.strip().splitlines()) == 1


# ------------------------------------------------------------------
# Small cases
# ------------------------------------------------------------------
def test_reset_synchronizer_enables_other_domain(tmp_path):
    result = check_case(tmp_path, "rdc_sync_enable")
    assert result.returncode == 1, result.stdout + result.stderr
    assert section(report(tmp_path), "Violations") == [("hold_b", "rst_a_n", "u_a_sync.rst_out_n")]


def test_cleared_registers_through_logic_into_synchronizer(tmp_path):
    result = check_case(tmp_path, "rdc_cleared_data")
    assert result.returncode == 1, result.stdout + result.stderr
    rows = section(report(tmp_path), "Violations")
    assert [row[:2] for row in rows] == [("sync_b", "rst_a_n")]
    assert rows[0][2] in ("toggle_a", "armed_a")


def test_cleared_register_copied_by_synchronizer(tmp_path):
    result = check_case(tmp_path, "rdc_copy_sync")
    assert result.returncode == 0, result.stdout + result.stderr
    assert section(report(tmp_path), "Synchronizer first stages") == [("sync_b", "rst_a_n")]


def test_reset_merged_in_kit_gate(tmp_path):
    result = check_case(tmp_path, "rdc_kit_cells")
    assert result.returncode == 1, result.stdout + result.stderr
    text = report(tmp_path)
    assert section(text, "Violations") == [("hold_b", "rst_a_n", "valid_ab")]
    assert ("rst_a_n", "3", "3", "1") in section(text, "Pads")


def test_matching_clears_and_pad_synchronizer_pass(tmp_path):
    result = check_case(tmp_path, "rdc_matched")
    assert result.returncode == 0, result.stdout + result.stderr
    text = report(tmp_path)
    assert "Violations: 0" in text
    assert section(text, "Synchronizer first stages") == [("a_up_sync_b", "rst_a_n")]


# ------------------------------------------------------------------
# Chip at its four parameter points
# ------------------------------------------------------------------
@pytest.fixture(scope="module")
def chip(tmp_path_factory):
    work = tmp_path_factory.mktemp("chip")
    return check(work, "--rtl", CHIP_RTL), work


def test_chip_has_no_reset_crossing(chip):
    result, _ = chip
    assert result.returncode == 0, result.stdout + result.stderr


def test_chip_pads_at_every_point(chip):
    _, work = chip
    for point in CHIP_POINTS:
        pads = [row[0] for row in section(report(work, point), "Pads")]
        assert pads == CHIP_PADS, point


# ------------------------------------------------------------------
# Checks that cannot be decided
# ------------------------------------------------------------------
def test_missing_rtl_file(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(CHIP_RTL, rtl)
    (rtl / "mc_pkg.sv").unlink()
    result = check(tmp_path / "work", "--rtl", str(rtl), "--point", "mini")
    assert refused(result), result.stdout + result.stderr
    assert "yosys failed" in result.stderr


def test_missing_rtl_folder(tmp_path):
    result = check(tmp_path, "--rtl", str(tmp_path / "none"), "--point", "mini")
    assert refused(result), result.stdout + result.stderr
    assert "missing RTL" in result.stderr


def test_broken_source(tmp_path):
    source = tmp_path / "broken.sv"
    source.write_text("module broken (input logic clk, input logic rst_n, output logic q);\n"
                      "  always_ff @(posedge clk or negedge rst_n) q <= \nendmodule\n")
    result = check(tmp_path / "work", "--rtl", str(source), "--top", "broken", "--point", "default")
    assert refused(result), result.stdout + result.stderr


def test_broken_netlist(tmp_path):
    tools = tmp_path / "bin"
    tools.mkdir()
    fake = tools / "yosys"
    fake.write_text("#!/bin/sh\n"
                    "netlist=$(sed -n 's/^write_json //p' \"$5\")\n"
                    "echo '{\"modules\": {\"rdc_matched\": ' > \"$netlist\"\n")
    fake.chmod(fake.stat().st_mode | stat.S_IEXEC)
    env = dict(os.environ, PATH=f"{tools}{os.pathsep}{os.environ.get('PATH', '')}")
    result = check(tmp_path / "work", "--rtl", CASES, "--top", "rdc_matched",
                   "--point", "default", env=env)
    assert refused(result), result.stdout + result.stderr
    assert "unreadable netlist" in result.stderr


def test_kit_flip_flop_is_not_modelled(tmp_path):
    result = check_case(tmp_path, "rdc_kit_flop")
    assert refused(result), result.stdout + result.stderr
    assert "DFFHQNx1_ASAP7_75t_R" in result.stderr


def test_design_without_pads(tmp_path):
    result = check_case(tmp_path, "rdc_no_reset")
    assert refused(result), result.stdout + result.stderr
    assert "no pad" in result.stderr
