# ------------------------------------------------------------------
# test_trunk_rule.py: trunk rules dropped by the global router
# ------------------------------------------------------------------

import os
import subprocess

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TCL = os.environ.get("EGERIA_TCL", os.path.join(REPO, "egeria_cts", "tcl"))

# trunk_check.tcl ends by running its check, so the test loads it
# without that last command and calls the log reader alone.
READER = r"""
set path [file join $::env(EGERIA_TCL) trunk_check.tcl]
set handle [open $path]
set text [read $handle]
close $handle
set entry [string last "egeria::util::main" $text]
if {$entry < 0} {
  error "$path has no entry command to leave out"
}
info script $path
eval [string range $text 0 [expr {$entry - 1}]]
if {[catch {egeria::trunk_check::dropped_rules $::env(GRT_LOG)} result]} {
  puts "FAILED $result"
} else {
  puts "DROPPED [join $result ,]"
}
"""

FINISHED = """[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
[INFO GRT-0303] Global routing runtime = 00:04:47
"""


def dropped(tmp_path, text):
    log = tmp_path / "5_1_grt.log"
    log.write_text(text)
    script = tmp_path / "reader.tcl"
    script.write_text(READER)
    env = dict(os.environ, EGERIA_TCL=TCL, GRT_LOG=str(log))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=120, env=env)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("DROPPED", "FAILED"))]
    assert result.returncode == 0 and len(lines) == 1, result.stdout + result.stderr
    return lines[0]


def test_each_dropped_rule_is_named(tmp_path):
    text = ("[INFO GRT-0101] Running extra iterations to remove overflow.\n"
            "[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: egeria_clk_div_net18\n"
            "[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: egeria_clk_ctrl_net7\n"
            + FINISHED)
    assert dropped(tmp_path, text) == "DROPPED egeria_clk_div_net18,egeria_clk_ctrl_net7"


def test_clean_route_drops_nothing(tmp_path):
    assert dropped(tmp_path, FINISHED) == "DROPPED "


def test_stopped_route_cannot_be_read(tmp_path):
    text = ("[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: egeria_clk_ctrl_net9\n"
            "[ERROR GRT-0183] Net net135: heap underflow during 3D maze routing.\n")
    assert dropped(tmp_path, text).startswith("FAILED global-route log")
    assert "GRT-0183" in dropped(tmp_path, text)


def test_unfinished_route_cannot_be_read(tmp_path):
    assert "no final congestion report" in dropped(tmp_path, "[INFO GRT-0101] Running extra iterations\n")


def test_unparsed_dropped_rule_line_fails(tmp_path):
    text = "[WARNING GRT-0273] Disabled NDR for egeria_clk_ctrl_net7\n" + FINISHED
    assert "unparsed GRT-0273" in dropped(tmp_path, text)


def test_missing_log_cannot_be_read(tmp_path):
    script = tmp_path / "reader.tcl"
    script.write_text(READER)
    env = dict(os.environ, EGERIA_TCL=TCL, GRT_LOG=str(tmp_path / "missing.log"))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=120, env=env)
    assert "FAILED global-route log" in result.stdout and "does not exist" in result.stdout


def test_flow_check_reads_the_run_log():
    result = subprocess.run(["make", "-n", "-f", os.path.join(REPO, "flow", "top.mk"), "top-trunk-check",
                             "ARR=chip9", "SIZE=mini", "RUN=tool"],
                            capture_output=True, text=True, timeout=60, cwd=REPO)
    assert result.returncode == 0, result.stderr
    assert "EGERIA_GRT_LOG=" + os.path.join(REPO, "build/top/mini/chip9/tool/logs/asap7/mc_chip/tool/5_1_grt.log") \
        in result.stdout
