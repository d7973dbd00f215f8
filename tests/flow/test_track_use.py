# ------------------------------------------------------------------
# test_track_use.py: channel track use from a global-route pass
# ------------------------------------------------------------------

import os
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Appended rather than inserted, so a copy of flow/top named on PYTHONPATH
# is loaded in its place when the test is checked against a changed reader.
sys.path.append(os.path.join(REPO, "flow", "top"))

import track_use  # noqa: E402

STEP = 570
LAYERS = ["M4", "M5"]

# Two rounds of overflow iterations, the first ended by the router
# dropping the rule of one trunk net
FLOW_PASS = """track-use: pass flow
[INFO GRT-0019] Found 3 clock nets.
[INFO GRT-0101] Running extra iterations to remove overflow.
[INFO GRT-0102] Start extra iteration 1/30
=== Overflow Iteration 2 - TotalOverflow 412 - OverflowIter 30 - OverflowIncreases 0 - MaxOverIncr 25 ===
[INFO GRT-0102] Start extra iteration 2/30
Congested NDR net: egeria_clk_net4 Edges: 2
Congested NDR net: egeria_clk_net1 Edges: 1
[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: egeria_clk_net4
[INFO GRT-0102] Start extra iteration 1/30
=== Overflow Iteration 2 - TotalOverflow 0 - OverflowIter 30 - OverflowIncreases 0 - MaxOverIncr 25 ===
track-use: flow pass 3.5 s
"""

REPORT = """[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M4                 100         {m4}            {m4}.00%             0 /  0 /  {overflow}
M5                 100         {m5}            {m5}.00%             0 /  0 /  0
---------------------------------------------------------------------------------------
"""


def initial_pass(m4=12, m5=3, overflow=0):
    return ("track-use: pass initial\n[INFO GRT-0019] Found 3 clock nets.\n"
            + REPORT.format(m4=m4, m5=m5, overflow=overflow))


def write_log(path, text):
    path.write_text(text)
    return str(path)


# ==================================================================
# Router log
# ==================================================================

def test_rounds_and_dropped_rules_are_read(tmp_path):
    log = write_log(tmp_path / "run.log", initial_pass() + FLOW_PASS + REPORT.format(m4=12, m5=3, overflow=0)
                    + "track-use: done\n")
    passes = track_use.read_log(log)
    flow = passes["flow"]
    assert flow["iterations"] == 3
    assert flow["rounds"] == [2, 1]
    assert [item["net"] for item in flow["disabled"]] == ["egeria_clk_net4"]
    assert flow["disabled"][0]["congested"] == [("egeria_clk_net4", 2), ("egeria_clk_net1", 1)]
    assert flow["overflow"] == [412, 0]
    assert flow["seconds"] == 3.5
    assert passes["initial"]["layers"]["M4"]["demand"] == 12


def test_initial_overflow_is_read_per_layer(tmp_path):
    log = write_log(tmp_path / "run.log", initial_pass(overflow=37) + FLOW_PASS
                    + REPORT.format(m4=12, m5=3, overflow=0) + "track-use: done\n")
    assert track_use.read_log(log)["initial"]["layers"]["M4"]["overflow"] == 37


def test_unfinished_run_is_an_error(tmp_path):
    log = write_log(tmp_path / "run.log", initial_pass() + FLOW_PASS)
    with pytest.raises(track_use.TrackUseError, match="did not finish"):
        track_use.read_log(log)


def test_router_error_is_kept_and_ends_the_pass(tmp_path):
    text = (initial_pass() + FLOW_PASS
            + "[ERROR GRT-0183] Net net135: heap underflow during 3D maze routing.\n")
    passes = track_use.read_log(write_log(tmp_path / "run.log", text))
    assert passes["flow"]["error"] == "GRT-0183 Net net135: heap underflow during 3D maze routing."


def test_unparsed_dropped_rule_line_is_an_error(tmp_path):
    text = (initial_pass() + FLOW_PASS.replace("for net: egeria_clk_net4", "on egeria_clk_net4")
            + REPORT.format(m4=12, m5=3, overflow=0) + "track-use: done\n")
    with pytest.raises(track_use.TrackUseError, match="unparsed GRT-0273"):
        track_use.read_log(write_log(tmp_path / "run.log", text))


# ==================================================================
# Channel demand
# ==================================================================

@pytest.fixture
def run_folder(tmp_path):
    """A 10 by 4 gcell die with one channel over columns 2 to 5."""
    (tmp_path / "channels.txt").write_text(
        "# channel x0 y0 x1 y1 (um), partitions\n"
        f"V1 {2 * STEP / 1000:.3f} 0.000 {6 * STEP / 1000:.3f} {4 * STEP / 1000:.3f}\n"
        f"partition u_a 0.000 0.000 {2 * STEP / 1000:.3f} {4 * STEP / 1000:.3f}\n")
    (tmp_path / "nets.txt").write_text(
        "# net rule recorded type cost per layer (M4 M5)\n"
        "egeria_clk_net1 egeria_trunk - CLOCK 1 2\n"
        "clk_root - egeria_trunk CLOCK 1 1\n"
        "clknet_0_clk CTS_NDR_0 - CLOCK 2 2\n"
        "data0 - - SIGNAL 1 1\n")
    centre = STEP // 2
    # The trunk runs up column 3 on M5 over three gcell edges, at two
    # tracks each, and the signal along row 1 on M4 over eight edges,
    # of which four start inside the channel. The via is not a wire.
    (tmp_path / "flow.segments").write_text(
        "egeria_clk_net1\n(\n"
        f"{3 * STEP + centre} {centre} M5 {3 * STEP + centre} {3 * STEP + centre} M5\n"
        f"{3 * STEP + centre} {centre} M4 {3 * STEP + centre} {centre} M5\n)\n"
        "data0\n(\n"
        f"{centre} {STEP + centre} M4 {8 * STEP + centre} {STEP + centre} M4\n)\n")
    grid = ["grid 10 4 0 0 570"]
    for layer, die_free, channel_free in (("M4", 60, 20), ("M5", 54, 26)):
        grid.append(f"{layer} die 0 9 0 3 40 {die_free} 0 0")
        grid.append(f"{layer} V1 2 5 0 3 16 {channel_free} 0 0")
    (tmp_path / "flow.grid").write_text("\n".join(grid) + "\n")
    (tmp_path / "initial.grid").write_text("\n".join(grid) + "\n")
    (tmp_path / "initial.segments").write_text((tmp_path / "flow.segments").read_text())
    log = initial_pass(m4=8, m5=6) + FLOW_PASS + REPORT.format(m4=8, m5=6, overflow=0) + "track-use: done\n"
    (tmp_path / "run.log").write_text(log)
    return tmp_path


def test_rule_wire_counts_its_tracks(run_folder):
    layers, nets = track_use.read_nets(str(run_folder / "nets.txt"))
    grid, _ = track_use.read_grid(str(run_folder / "flow.grid"))
    demand = track_use.edge_demand(track_use.read_segments(str(run_folder / "flow.segments")), nets, grid)
    assert sum(value["trunk"] for (layer, _, _), value in demand.items() if layer == "M5") == 6
    assert sum(value["signal"] for (layer, _, _), value in demand.items() if layer == "M4") == 8
    assert ("M5", 3, 0) in demand and ("M5", 3, 3) not in demand


def test_trunk_is_told_by_prefix_or_rule(run_folder):
    _, nets = track_use.read_nets(str(run_folder / "nets.txt"))
    assert {name: group for name, (group, _) in nets.items()} == {
        "egeria_clk_net1": "trunk", "clk_root": "trunk", "clknet_0_clk": "clock", "data0": "signal"}


def test_channel_use_takes_free_tracks_and_demand(run_folder):
    result = track_use.summarize(str(run_folder), str(run_folder / "run.log"), "test")
    channel = result["passes"]["flow"]["channels"]
    # M5 in V1: 6 trunk tracks used, 26 free, so 6 of 32
    assert channel["V1/M5"]["use"] == pytest.approx(100.0 * 6 / 32)
    assert channel["V1/M5"]["trunk_use"] == pytest.approx(100.0 * 6 / 32)
    # M4 in V1: columns 2 to 5 of the signal's row, 4 used and 20 free
    assert channel["V1/M4"]["use"] == pytest.approx(100.0 * 4 / 24)
    assert channel["die/M4"]["used"]["signal"] == 8


def test_demand_against_the_router_must_agree(run_folder):
    log = run_folder / "run.log"
    log.write_text(log.read_text().replace("M5                 100         6 ", "M5                 100         9 "))
    with pytest.raises(track_use.TrackUseError, match="tracks counted on M5"):
        track_use.summarize(str(run_folder), str(log), "test")


def test_missing_segments_without_an_error_fail(run_folder):
    os.remove(run_folder / "flow.segments")
    with pytest.raises(track_use.TrackUseError, match="missing"):
        track_use.summarize(str(run_folder), str(run_folder / "run.log"), "test")


def test_command_line_exits_two_on_a_bad_folder(tmp_path, capsys):
    assert track_use.main([str(tmp_path), str(tmp_path / "none.log")]) == 2
    assert "no log" in capsys.readouterr().err
