# ------------------------------------------------------------------
# test_lag_window.py: routed channel across its clk_div lag window
# ------------------------------------------------------------------

import pytest

from partition_timing import View, design_loader, lag_window, run_sta

CHECKS = ("ctrl_div_setup", "ctrl_div_hold", "div_ctrl_setup", "div_ctrl_hold")

SWEEP = r"""
set ::clock_tree_built 1
read_sdc {%(sdc)s}
foreach direction {{clk_ctrl clk_div} {clk_div clk_ctrl}} {
  lassign $direction from to
  set_clock_uncertainty -setup 0 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold  0 -from [get_clocks $from] -to [get_clocks $to]
}

proc worst { from to kind } {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
               -group_path_count 1]
  if { [llength $paths] == 0 } {
    return none
  }
  return [expr { [get_property [lindex $paths 0] slack] }]
}

foreach lag {%(lags)s} {
  set_clock_latency -source $lag [get_clocks clk_div]
  puts "LAG $lag [worst clk_ctrl clk_div max] [worst clk_ctrl clk_div min]\
    [worst clk_div clk_ctrl max] [worst clk_div clk_ctrl min]"
}
"""


def sweep(corner, lags):
    """{lag: {check: slack ps}} of the routed channel, this corner alone."""
    view = View("mc_channel", corner)
    script = design_loader(view) + SWEEP % {"sdc": view.sdc, "lags": " ".join(f"{lag:g}" for lag in lags)}
    rows = run_sta(script, "LAG")
    if len(rows) != len(lags):
        raise RuntimeError(f"sweep printed {len(rows)} rows for {len(lags)} lags")
    result = {}
    for row in rows:
        if "none" in row[1:]:
            raise RuntimeError(f"no path between clk_ctrl and clk_div at lag {row[0]}")
        result[float(row[0])] = dict(zip(CHECKS, (float(value) for value in row[1:])))
    return result


def window(corner):
    slow_min, slow_max, fast_min, fast_max = lag_window()
    return (slow_min, slow_max) if corner == "slow" else (fast_min, fast_max)


@pytest.mark.parametrize("corner", ("slow", "fast"))
def test_channel_closes_across_its_window(corner):
    low, high = window(corner)
    for lag, slacks in sweep(corner, (low, high)).items():
        for check, slack in slacks.items():
            assert slack >= 0.0, f"mc_channel {corner} at lag {lag:g} ps: {check} slack {slack:.1f} ps"


def test_sweep_sees_a_lag_beyond_the_window():
    # A lag of two fast windows past the maximum must break clk_ctrl to
    # clk_div hold at the fast corner, or the sweep times nothing
    low, high = window("fast")
    lag = high + 2 * (high - low)
    slacks = sweep("fast", (lag,))[lag]
    assert slacks["ctrl_div_hold"] < 0.0, slacks
