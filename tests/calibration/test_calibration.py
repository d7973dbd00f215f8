# ------------------------------------------------------------------
# test_calibration.py: planned trunk stages against the routed chip
# ------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import tempfile
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
SIZE = os.environ.get("CALIBRATION_SIZE", "mini")
PLAN = Path(os.environ.get("CALIBRATION_PLAN", REPO / "build" / "top" / SIZE / "chip9" / "plan" / "out"))
OUT = Path(os.environ.get("CALIBRATION_OUT", REPO / "build" / "top" / SIZE / "chip9" / "tool" / "out"))
TOLERANCE = 0.05
CORNERS = {"ss": "slow", "ff": "fast"}

SESSION = r"""
foreach library [list %(libraries)s] {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF
read_verilog {%(netlist)s}
link_design mc_chip
read_spef {%(spef)s}
set ::clock_tree_built 1
read_sdc {%(sdc)s}
set_propagated_clock [all_clocks]

# The arrival property crashes the timer on a graph that has not been
# searched once a generated clock exists, so search first
sta::worst_slack_cmd max
foreach pin [list %(pins)s] {
  set found [get_pins -quiet $pin]
  if { $found eq "" } {
    puts "ARRIVAL $pin none"
  } else {
    puts "ARRIVAL $pin [get_property $found arrival_max_rise]"
  }
}
"""


def load(path):
    if not path.is_file():
        pytest.fail(f"{path} is missing (run make top-egeria ARR=chip9 SIZE={SIZE} first)")
    with open(path) as handle:
        return json.load(handle)


def extracted(corner, pins):
    """Rise arrival of each pin in the routed chip, this corner alone."""
    config = load(PLAN / "config.json")
    libraries = next(entry["libs"] for entry in config["corner"] if entry["name"] == corner)
    libraries = libraries + [entry["lib"][corner] for entry in config["partition"]]
    files = {"netlist": OUT / "mc_chip.v", "spef": OUT / f"mc_chip_{CORNERS[corner]}.spef",
             "sdc": OUT / "func.sdc"}
    for path in files.values():
        if not path.is_file():
            pytest.fail(f"{path} is missing")
    tool = shutil.which("sta")
    if tool is None:
        pytest.fail("sta is not on PATH")
    script = SESSION % {"libraries": " ".join(f"{{{os.path.expandvars(p)}}}" for p in libraries),
                        "pins": " ".join(pins), **files}
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        result = subprocess.run([tool, "-no_init", "-no_splash", "-exit", path],
                                capture_output=True, text=True, timeout=900)
    finally:
        os.unlink(path)
    if result.returncode != 0:
        pytest.fail(f"sta failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    arrivals = {}
    for line in result.stdout.splitlines():
        if line.startswith("ARRIVAL "):
            _, pin, value = line.split()
            if value == "none":
                pytest.fail(f"{pin} is not in the routed netlist")
            arrivals[pin] = float(value)
    missing = [pin for pin in pins if pin not in arrivals]
    if missing:
        pytest.fail(f"no arrival printed for {missing[:5]}")
    return arrivals


@pytest.mark.parametrize("corner", sorted(CORNERS))
def test_every_trunk_stage_within_tolerance(corner):
    stages = load(PLAN / "report.json")["trunk"].get("stages")
    assert stages, "the report lists no trunk stage"
    pins = sorted({pin for stage in stages for pin in (stage["from"], stage["to"])})
    arrivals = extracted(corner, pins)
    misses = []
    for stage in stages:
        planned = stage["delay"][corner]
        assert planned is not None, f"{stage['net']}: no planned delay at {corner}"
        routed = arrivals[stage["to"]] - arrivals[stage["from"]]
        if abs(planned - routed) > TOLERANCE * routed:
            misses.append(f"{stage['from']} -> {stage['to']}: planned {planned:.1f} ps, "
                          f"routed {routed:.1f} ps ({100 * (planned - routed) / routed:+.1f}%)")
    assert not misses, f"{len(misses)} of {len(stages)} stages at {corner} outside {TOLERANCE:.0%}:\n" \
                       + "\n".join(misses)
