# ------------------------------------------------------------------
# test_flat_schedule.py: flat paths, offsets and the flat keep rule
# ------------------------------------------------------------------

import sys
from collections import namedtuple

import pytest

import support
from support import make_problems

# Appended rather than inserted, so that a copy of the package named on
# PYTHONPATH is imported ahead of the one in the repository.
sys.path.append(str(support.REPO))

from egeria_cts import config, flat_schedule, flow, schedule  # noqa: E402
from egeria_cts.errors import InputError  # noqa: E402
from egeria_cts.flat_schedule import FlatPath, SinkMap  # noqa: E402
from egeria_cts.model import Model  # noqa: E402
from egeria_cts.planner import Plan  # noqa: E402
from egeria_cts.problem import Problem  # noqa: E402

# These put the checkout first on the path, so they come after the package.
from test_crossings import REACHABLE_WINDOW, channel_problem  # noqa: E402
from test_flat_boundary import flat_config  # noqa: E402
from test_schedule_anchoring import stub_problem  # noqa: E402

EXACT = 1e-6
ROUNDING = 0.05
OFFSET_ROUNDING = 0.01
MARGIN = 20.0
CROSSING_MARGIN = 12.0
RANGE = 30.0
RATIO = 2.0
MODES = ("func", "bypass")
OBJECTIVES = ("wns", "tns")


# ==================================================================
# Records
# ==================================================================

Record = namedtuple("Record", "mode corner kind check start end start_clock end_clock slack")


def record(mode, corner, kind, check, start, end, slack, start_clock="clk_ctrl", end_clock="clk_ctrl"):
    return Record(mode, corner, kind, check, start, end, start_clock, end_clock, slack)


def sessions(records, modes=MODES, corners=("ss", "ff")):
    """One timed session per mode and corner, as boundary.time_plan returns them."""
    timed = []
    for mode in modes:
        for corner in corners:
            lines = [[r.kind, r.check, r.start, r.end, r.start_clock, r.end_clock, f"{r.slack:.3f}"]
                     for r in records if (r.mode, r.corner) == (mode, corner)]
            timed.append(({"tag": f"{mode}_{corner}", "mode": mode, "corner": corner}, {"path": lines}))
    return timed


def renamed_chip():
    """The nine-block chip with both clocks under other SDC names in bypass."""
    data = make_problems.chip()
    for clock in data["clocks"]:
        clock["sdc_names"] = {"func": clock["name"], "bypass": clock["name"] + "_byp"}
    return Problem(data)


@pytest.fixture(scope="module")
def chip():
    data = make_problems.chip()
    data["settings"]["hold_margin"] = MARGIN
    data["settings"]["crossing_margin"] = CROSSING_MARGIN
    return Problem(data)


# ==================================================================
# Sides to sinks
# ==================================================================

# mode, pin, SDC clock name, sink
MAPPED_SIDES = {
    "source_clock":             ("func", "u_ch1/rd_q_reg/CLK", "clk_ctrl", "u_ch1/clk_ctrl"),
    "source_clock_renamed":     ("bypass", "u_ch1/rd_q_reg/CLK", "clk_ctrl_byp", "u_ch1/clk_ctrl"),
    "generated_own_pin":        ("func", "u_ch1/div_q_reg/CLK", "clk_div", "u_ch1/clk_div"),
    "generated_own_pin_bypass": ("bypass", "u_ch3/div_q_reg/CLK", "clk_div_byp", "u_ch3/clk_div"),
    "generated_at_its_root":    ("func", "u_fe/div_q_reg/CLK", "clk_div", "u_fe/clk_ctrl"),
    "generated_at_root_bypass": ("bypass", "u_fe/div_q_reg/CLK", "clk_div_byp", "u_fe/clk_ctrl"),
}

# mode, pin, SDC clock name
UNMAPPED_SIDES = {
    "name_of_other_mode":   ("bypass", "u_ch1/rd_q_reg/CLK", "clk_ctrl"),
    "no_pin_of_the_clock":  ("func", "u_ecc0/syn_q_reg/CLK", "clk_div"),
    "unknown_clock":        ("func", "u_ch1/rd_q_reg/CLK", "clk_test"),
    "unknown_instance":     ("func", "u_pll/ref_q_reg/CLK", "clk_ctrl"),
}


@pytest.mark.parametrize("name", sorted(MAPPED_SIDES))
def test_partition_side_maps_by_instance_and_sdc_name(name):
    mode, pin, clock, expected = MAPPED_SIDES[name]
    found = SinkMap(renamed_chip()).sink(mode, pin, clock)
    assert found == expected, f"{name}: {pin} on {clock} in {mode} maps to {found}, expected {expected}"


@pytest.mark.parametrize("name", sorted(UNMAPPED_SIDES))
def test_side_without_sink_is_an_error(name):
    mode, pin, clock = UNMAPPED_SIDES[name]
    with pytest.raises(InputError):
        SinkMap(renamed_chip()).sink(mode, pin, clock)


@pytest.mark.parametrize("mode, clock", [("func", "clk_ctrl"), ("bypass", "clk_ctrl_byp")])
def test_port_on_source_clock_stays_fixed(mode, clock):
    assert SinkMap(renamed_chip()).port(mode, "cmd_in[3]", clock) is None


@pytest.mark.parametrize("mode, clock", [("func", "clk_div"), ("bypass", "clk_div_byp")])
def test_port_on_generated_clock_is_an_error(mode, clock):
    with pytest.raises(InputError):
        SinkMap(renamed_chip()).port(mode, "cmd_in[3]", clock)


# ==================================================================
# Records to paths
# ==================================================================

GROUPED = [
    # u_fe into u_ch0 in func, two records on d0 and one on d1
    record("func", "ss", "between", "setup", "u_fe/a0_reg/CLK", "u_ch0/d0_reg/D", -30.0),
    record("func", "ss", "between", "setup", "u_fe/a1_reg/CLK", "u_ch0/d0_reg/D", -45.0),
    record("func", "ss", "between", "setup", "u_fe/a0_reg/CLK", "u_ch0/d1_reg/D", -12.0),
    record("func", "ff", "between", "setup", "u_fe/a0_reg/CLK", "u_ch0/d0_reg/D", -200.0),
    record("func", "ff", "between", "hold", "u_fe/a0_reg/CLK", "u_ch0/d2_reg/D", 25.0),
    record("func", "ff", "between", "hold", "u_fe/a1_reg/CLK", "u_ch0/d3_reg/D", 18.0),
    record("func", "ss", "between", "hold", "u_fe/a0_reg/CLK", "u_ch0/d2_reg/D", 40.0),
    record("func", "ss", "between", "hold", "u_fe/a1_reg/CLK", "u_ch0/d3_reg/D", 33.0),

    # the same sides in bypass
    record("bypass", "ss", "between", "setup", "u_fe/a0_reg/CLK", "u_ch0/d0_reg/D", 60.0),
    record("bypass", "ff", "between", "hold", "u_fe/a0_reg/CLK", "u_ch0/d2_reg/D", 22.0),
    record("bypass", "ss", "between", "hold", "u_fe/a0_reg/CLK", "u_ch0/d2_reg/D", 50.0),

    # clk_div out of the front end, where its root is driven, and clk_ctrl beside it
    record("func", "ss", "between", "setup", "u_fe/div_reg/CLK", "u_ch1/e0_reg/D", -7.0, "clk_div", "clk_div"),
    record("func", "ff", "between", "hold", "u_fe/div_reg/CLK", "u_ch1/e0_reg/D", 9.0, "clk_div", "clk_div"),
    record("func", "ss", "between", "hold", "u_fe/div_reg/CLK", "u_ch1/e0_reg/D", 31.0, "clk_div", "clk_div"),
    record("func", "ss", "between", "setup", "u_fe/a0_reg/CLK", "u_ch1/e1_reg/D", -3.0),
    record("func", "ff", "between", "hold", "u_fe/a0_reg/CLK", "u_ch1/e1_reg/D", 11.0),
    record("func", "ss", "between", "hold", "u_fe/a0_reg/CLK", "u_ch1/e1_reg/D", 27.0),

    # chip ports on clk_ctrl
    record("func", "ss", "from_ports", "setup", "cmd_in[0]", "u_ch2/c0_reg/D", -8.0),
    record("func", "ff", "from_ports", "hold", "cmd_in[0]", "u_ch2/c0_reg/D", 12.0),
    record("func", "ss", "from_ports", "hold", "cmd_in[0]", "u_ch2/c0_reg/D", 30.0),
    record("func", "ss", "to_ports", "setup", "u_ch3/q0_reg/CLK", "rsp_out[1]", -5.0),
    record("func", "ff", "to_ports", "hold", "u_ch3/q0_reg/CLK", "rsp_out[1]", 14.0),
    record("func", "ss", "to_ports", "hold", "u_ch3/q0_reg/CLK", "rsp_out[1]", 38.0),

    # inside u_ch0, between its two clocks
    record("func", "ss", "crossing", "setup", "u_ch0/c0_reg/CLK", "u_ch0/c1_reg/D", -50.0, "clk_ctrl", "clk_div"),
    record("func", "ff", "crossing", "hold", "u_ch0/c1_reg/CLK", "u_ch0/c2_reg/D", -5.0, "clk_div", "clk_ctrl"),
    record("func", "ss", "crossing", "hold", "u_ch0/c1_reg/CLK", "u_ch0/c2_reg/D", 4.0, "clk_div", "clk_ctrl"),

    # timed at one corner only
    record("func", "ss", "between", "setup", "u_ecc0/s_reg/CLK", "u_ch0/d5_reg/D", -20.0),
    record("func", "ss", "between", "hold", "u_ecc0/s_reg/CLK", "u_ch0/d5_reg/D", 45.0),
    record("func", "ff", "between", "hold", "u_ecc1/s_reg/CLK", "u_ch2/d5_reg/D", 15.0),
    record("func", "ff", "between", "setup", "u_ecc2/s_reg/CLK", "u_ch1/d5_reg/D", -3.0),
    record("func", "ff", "between", "hold", "u_ecc2/s_reg/CLK", "u_ch1/d5_reg/D", 20.0),
]

# (mode, launch, capture): setup_ends, hold at FF, hold at SS
GROUPED_PATHS = {
    ("func", "u_fe/clk_ctrl", "u_ch0/clk_ctrl"):   ([-45.0, -12.0], 18.0, 33.0),
    ("bypass", "u_fe/clk_ctrl", "u_ch0/clk_ctrl"): ([60.0], 22.0, 50.0),
    ("func", "u_fe/clk_ctrl", "u_ch1/clk_div"):    ([-7.0], 9.0, 31.0),
    ("func", "u_fe/clk_ctrl", "u_ch1/clk_ctrl"):   ([-3.0], 11.0, 27.0),
    ("func", None, "u_ch2/clk_ctrl"):              ([-8.0], 12.0, 30.0),
    ("func", "u_ch3/clk_ctrl", None):              ([-5.0], 14.0, 38.0),
}
LEFT_OUT_SINKS = ("u_ecc0/clk_ctrl", "u_ecc1/clk_ctrl", "u_ecc2/clk_ctrl")


@pytest.fixture(scope="module")
def grouped(chip):
    paths, left_out = flat_schedule.paths_from(chip, sessions(GROUPED))
    return {(path.mode, path.launch, path.capture): path for path in paths}, left_out


def test_records_form_one_path_per_mode_and_sides(grouped):
    paths, _ = grouped
    assert sorted(paths, key=str) == sorted(GROUPED_PATHS, key=str)


def test_setup_is_worst_slow_record_with_one_entry_per_endpoint(grouped):
    paths, _ = grouped
    failures = []
    for key, (ends, _, _) in GROUPED_PATHS.items():
        path = paths[key]
        if sorted(path.setup_ends) != ends or path.setup != min(ends):
            failures.append(f"{key}: setup {path.setup}, ends {path.setup_ends}, expected {ends}")
    assert not failures, "\n".join(failures)


def test_hold_from_fast_corner_with_slow_hold_beside_it(grouped):
    paths, _ = grouped
    failures = []
    for key, (_, hold, hold_slow) in GROUPED_PATHS.items():
        path = paths[key]
        if (path.hold, path.hold_slow) != (hold, hold_slow):
            failures.append(f"{key}: hold {path.hold} at FF and {path.hold_slow} at SS, "
                            f"expected {hold} and {hold_slow}")
    assert not failures, "\n".join(failures)


def test_port_paths_keep_a_fixed_port_side(grouped):
    paths, _ = grouped
    ports = {key for key, path in paths.items() if path.port}
    assert ports == {key for key in GROUPED_PATHS if None in key[1:]}


def test_crossing_records_never_become_paths(grouped):
    paths, left_out = grouped
    inside = [key for key in paths if key[1] and key[2] and key[1].split("/")[0] == key[2].split("/")[0]]
    assert not inside, f"paths inside one instance: {inside}"
    assert not any("u_ch0/clk_div" in line for line in left_out), left_out


def test_paths_timed_at_one_corner_are_left_out_and_listed(grouped):
    paths, left_out = grouped
    assert len(left_out) == len(LEFT_OUT_SINKS), f"left out: {left_out}"
    for sink in LEFT_OUT_SINKS:
        assert not any(sink in key for key in paths), f"{sink} is in a path"
        assert any(sink in line for line in left_out), f"{sink} not listed in {left_out}"


def test_path_without_slow_hold_is_kept(chip):
    records = [record("func", "ss", "between", "setup", "u_fe/a0_reg/CLK", "u_ch0/d0_reg/D", -30.0),
               record("func", "ff", "between", "hold", "u_fe/a0_reg/CLK", "u_ch0/d0_reg/D", 25.0)]
    paths, left_out = flat_schedule.paths_from(chip, sessions(records))
    assert [(p.launch, p.capture) for p in paths] == [("u_fe/clk_ctrl", "u_ch0/clk_ctrl")], left_out
    assert not left_out


def test_output_from_divided_register_maps_to_its_pin(chip):
    records = [record("func", "ss", "to_ports", "setup", "u_ch2/div_reg/CLK", "rsp_out[2]", -6.0, "clk_div"),
               record("func", "ff", "to_ports", "hold", "u_ch2/div_reg/CLK", "rsp_out[2]", 21.0, "clk_div")]
    paths, left_out = flat_schedule.paths_from(chip, sessions(records))
    assert [(p.launch, p.capture, p.port) for p in paths] == [("u_ch2/clk_div", None, True)], left_out


@pytest.mark.parametrize("name", ("input_on_clk_div", "output_on_clk_div", "side_without_sink"))
def test_bad_record_side_stops_paths(chip, name):
    bad = {"input_on_clk_div": record("func", "ss", "from_ports", "setup", "cmd_in[0]", "u_ch2/div_reg/D",
                                      -8.0, "clk_div", "clk_div"),
           "output_on_clk_div": record("func", "ss", "to_ports", "setup", "u_ch2/q_reg/CLK", "rsp_out[0]",
                                       -8.0, "clk_ctrl", "clk_div"),
           "side_without_sink": record("func", "ss", "between", "setup", "u_ecc0/s_reg/CLK", "u_ch2/div_reg/D",
                                       -8.0, "clk_div", "clk_div")}[name]
    with pytest.raises(InputError):
        flat_schedule.paths_from(chip, sessions(GROUPED + [bad]))


# ==================================================================
# Flat figures
# ==================================================================

FIGURED = [
    record("func", "ss", "between", "setup", "u_fe/a0_reg/CLK", "u_ch0/d0_reg/D", -30.0),
    record("func", "ss", "between", "setup", "u_ecc0/a4_reg/CLK", "u_ch0/d0_reg/D", -20.0),
    record("func", "ss", "between", "setup", "u_ecc0/a1_reg/CLK", "u_ch0/d1_reg/D", -10.0),
    record("func", "ss", "between", "setup", "u_ch0/a2_reg/CLK", "u_fe/d2_reg/D", 50.0),
    record("func", "ss", "from_ports", "setup", "cmd_in[0]", "u_ch0/d3_reg/D", -90.0),
    record("func", "ss", "crossing", "setup", "u_ch0/c0_reg/CLK", "u_ch0/c1_reg/D", -70.0, "clk_ctrl", "clk_div"),
    record("func", "ff", "between", "hold", "u_fe/a0_reg/CLK", "u_ch0/d0_reg/D", 15.0),
    record("func", "ff", "to_ports", "hold", "u_fe/a3_reg/CLK", "rsp_out[0]", 35.0),
    record("func", "ff", "crossing", "hold", "u_ch0/c1_reg/CLK", "u_ch0/c2_reg/D", 10.0, "clk_div", "clk_ctrl"),
]


def test_between_setup_counted_over_endpoints_at_worst_record(chip):
    figures = flat_schedule.figures(chip, sessions(FIGURED))["func"]
    assert figures["setup_wns"]["ss"] == pytest.approx(-30.0, abs=EXACT)
    assert figures["setup_tns"]["ss"] == pytest.approx(-40.0, abs=EXACT), \
        "TNS is not the sum over endpoints d0 (-30) and d1 (-10)"


def test_port_and_crossing_figures_apart_from_between_setup(chip):
    figures = flat_schedule.figures(chip, sessions(FIGURED))["func"]
    assert figures["port_setup"]["ss"] == pytest.approx(-90.0, abs=EXACT)
    assert figures["crossing_setup"]["ss"] == pytest.approx(-70.0, abs=EXACT)
    assert figures["hold_worst"]["ff"] == pytest.approx(15.0, abs=EXACT)
    assert figures["crossing_hold"]["ff"] == pytest.approx(10.0, abs=EXACT)


# ==================================================================
# Keep rule
# ==================================================================

# Zero-offset timing, the same in both modes: WNS -30 and TNS -40 ps between partitions at SS
# name: corner, kind, check, start, end, slack and the clocks where not clk_ctrl
BASE = {
    "setup_a":             ("ss", "between", "setup", "u_fe/a0_reg/CLK", "u_ch0/d0_reg/D", -30.0),
    "setup_a2":            ("ss", "between", "setup", "u_ecc0/a4_reg/CLK", "u_ch0/d0_reg/D", -20.0),
    "setup_b":             ("ss", "between", "setup", "u_ecc0/a1_reg/CLK", "u_ch0/d1_reg/D", -10.0),
    "setup_c":             ("ss", "between", "setup", "u_ch0/a2_reg/CLK", "u_fe/d2_reg/D", 50.0),
    "setup_fast":          ("ff", "between", "setup", "u_fe/a0_reg/CLK", "u_ch0/d0_reg/D", 80.0),
    "hold_fe":             ("ff", "between", "hold", "u_fe/a0_reg/CLK", "u_ch0/d0_reg/D", 30.0),
    "hold_ecc":            ("ff", "between", "hold", "u_ecc0/a4_reg/CLK", "u_ch0/d0_reg/D", 15.0),
    "hold_fe_div":         ("ff", "between", "hold", "u_fe/a5_reg/CLK", "u_ch0/d4_reg/D", 15.0, "clk_div"),
    "hold_fe_ctrl":        ("ff", "between", "hold", "u_fe/a6_reg/CLK", "u_ch0/d4_reg/D", 30.0),
    "hold_failing":        ("ff", "between", "hold", "u_ecc0/a8_reg/CLK", "u_ch0/d5_reg/D", -5.0),
    "hold_slow":           ("ss", "between", "hold", "u_fe/a0_reg/CLK", "u_ch0/d0_reg/D", 60.0),
    "hold_slow_ecc":       ("ss", "between", "hold", "u_ecc0/a1_reg/CLK", "u_ch0/d1_reg/D", 17.0),
    "in_setup":            ("ss", "from_ports", "setup", "cmd_in[0]", "u_ch0/d3_reg/D", 5.0),
    "in_hold":             ("ff", "from_ports", "hold", "cmd_in[0]", "u_ch0/d3_reg/D", 40.0),
    "in_hold_slow":        ("ss", "from_ports", "hold", "cmd_in[0]", "u_ch0/d3_reg/D", 45.0),
    "out_setup":           ("ss", "to_ports", "setup", "u_fe/a3_reg/CLK", "rsp_out[0]", -12.0),
    "out_setup_fast":      ("ff", "to_ports", "setup", "u_fe/a3_reg/CLK", "rsp_out[0]", 50.0),
    "out_hold":            ("ff", "to_ports", "hold", "u_fe/a3_reg/CLK", "rsp_out[0]", 35.0),
    "out_hold_failing":    ("ff", "to_ports", "hold", "u_fe/a7_reg/CLK", "rsp_out[1]", -5.0),
    "out_hold_slow":       ("ss", "to_ports", "hold", "u_fe/a7_reg/CLK", "rsp_out[1]", 30.0),
    "cross_setup":         ("ss", "crossing", "setup", "u_ch0/c0_reg/CLK", "u_ch0/c1_reg/D", 3.0,
                            "clk_ctrl", "clk_div"),
    "cross_hold":          ("ff", "crossing", "hold", "u_ch0/c1_reg/CLK", "u_ch0/c2_reg/D", 30.0,
                            "clk_div", "clk_ctrl"),
    "cross_hold_low":      ("ff", "crossing", "hold", "u_ch0/c3_reg/CLK", "u_ch0/c4_reg/D", 10.0,
                            "clk_div", "clk_ctrl"),
}


def base_records():
    return {f"{mode}.{name}": record(mode, *values) for mode in MODES for name, values in BASE.items()}


NEW_ENDPOINTS = {
    "new_hold":        record("func", "ff", "between", "hold", "u_ecc1/n0_reg/CLK", "u_ch2/n0_reg/D", 0.0),
    "new_hold_slow":   record("func", "ss", "between", "hold", "u_ecc1/n0_reg/CLK", "u_ch2/n0_reg/D", 0.0),
    "new_port_setup":  record("func", "ss", "to_ports", "setup", "u_ch2/n1_reg/CLK", "rsp_out[7]", 0.0),
    "new_port_hold":   record("func", "ff", "to_ports", "hold", "u_ch2/n1_reg/CLK", "rsp_out[7]", 0.0),
    "new_cross_setup": record("func", "ss", "crossing", "setup", "u_ch2/n2_reg/CLK", "u_ch2/n3_reg/D", 0.0,
                              "clk_ctrl", "clk_div"),
    "new_cross_hold":  record("func", "ff", "crossing", "hold", "u_ch2/n3_reg/CLK", "u_ch2/n4_reg/D", 0.0,
                              "clk_div", "clk_ctrl"),
}


def judge(problem, changes, objective):
    """keep_rule on the base timing against the base with slacks changed by name."""
    before = base_records()
    after = dict(before)
    for name, slack in changes.items():
        row = after.get(name) or NEW_ENDPOINTS[name]
        after[name] = row._replace(slack=slack)
    timed0, timed1 = sessions(before.values()), sessions(after.values())
    return flat_schedule.keep_rule(problem, flat_schedule.figures(problem, timed0),
                                   flat_schedule.figures(problem, timed1),
                                   flat_schedule.endpoints(timed0), flat_schedule.endpoints(timed1),
                                   objective, MARGIN)


def require_verdict(reason, refused, name):
    if refused:
        assert isinstance(reason, str) and reason, f"{name}: accepted"
    else:
        assert reason is None, f"{name}: refused: {reason}"


# changes, whether the wns objective refuses them
WNS_CASES = {
    "wns_drop":                 ({"func.setup_a": -30.5}, True),
    "wns_drop_in_tolerance":    ({"func.setup_a": -30.04}, False),
    "wns_drop_past_tolerance":  ({"func.setup_a": -30.07}, True),
    "tns_drop_wns_rise":        ({"func.setup_a": -25.0, "func.setup_b": -16.0}, True),
    "both_rise":                ({"func.setup_a": -20.0}, False),
    "unchanged":                ({}, False),
    "other_mode_drops":         ({"func.setup_a": -20.0, "bypass.setup_b": -11.0}, True),
    "endpoint_worse_record":    ({"func.setup_a2": -25.0}, False),
    "passing_endpoint_drops":   ({"func.setup_c": 5.0}, False),
    "fast_setup_drops":         ({"func.setup_fast": -5.0}, False),
}

# changes, whether the tns objective refuses them
TNS_CASES = {
    "gain":                     ({"func.setup_b": -9.4}, False),
    "gain_short":               ({"func.setup_b": -9.6}, True),
    "unchanged":                ({}, True),
    "worst_free":               ({"func.setup_a": -33.0, "func.setup_b": 0.0}, False),
    "gain_in_other_mode":       ({"bypass.setup_b": -5.0}, False),
    "other_mode_drops":         ({"func.setup_b": 0.0, "bypass.setup_b": -10.2}, True),
    "other_mode_in_tolerance":  ({"func.setup_b": 0.0, "bypass.setup_b": -10.04}, False),
}


@pytest.mark.parametrize("name", sorted(WNS_CASES))
def test_wns_keep_rule_on_between_setup(chip, name):
    changes, refused = WNS_CASES[name]
    require_verdict(judge(chip, changes, "wns"), refused, name)


@pytest.mark.parametrize("name", sorted(TNS_CASES))
def test_tns_keep_rule_needs_gain_and_leaves_worst_free(chip, name):
    changes, refused = TNS_CASES[name]
    require_verdict(judge(chip, changes, "tns"), refused, name)


# Every case also lifts func's TNS by 1 ps, so that only the floor decides.
ENDPOINT_CASES = {
    "hold_to_margin":                ({"func.hold_fe": 20.0}, False),
    "hold_below_margin":             ({"func.hold_fe": 19.9}, True),
    "hold_in_tolerance":             ({"func.hold_fe": 19.96}, False),
    "hold_low_kept":                 ({"func.hold_ecc": 15.0}, False),
    "hold_low_drops":                ({"func.hold_ecc": 14.9}, True),
    "hold_low_in_tolerance":         ({"func.hold_ecc": 14.96}, False),
    "hold_own_launch_side":          ({"func.hold_fe": 16.0}, True),
    "hold_own_launch_clock":         ({"func.hold_fe_ctrl": 16.0}, True),
    "hold_other_mode":               ({"bypass.hold_fe": 10.0}, True),
    "hold_slow_to_margin":           ({"func.hold_slow": 20.0}, False),
    "hold_slow_below_margin":        ({"func.hold_slow": 19.9}, True),
    "hold_slow_low_drops":           ({"func.hold_slow_ecc": 16.5}, True),
    "port_hold_below_margin":        ({"func.in_hold": 19.0}, True),
    "port_hold_slow_below_margin":   ({"func.in_hold_slow": 19.0}, True),
    "out_hold_below_margin":         ({"func.out_hold": 19.0}, True),
    "port_hold_failing_free":        ({"func.out_hold_failing": -30.0}, False),
    "port_failing_other_corner":     ({"func.out_hold_slow": 19.0}, True),
    "hold_failing_drops":            ({"func.hold_failing": -5.1}, True),
    "hold_failing_in_tolerance":     ({"func.hold_failing": -5.04}, False),
    "port_setup_to_zero":            ({"func.in_setup": 0.0}, False),
    "port_setup_below_zero":         ({"func.in_setup": -0.1}, True),
    "port_setup_low_kept":           ({"func.out_setup": -12.0}, False),
    "port_setup_low_in_tolerance":   ({"func.out_setup": -12.04}, False),
    "port_setup_low_drops":          ({"func.out_setup": -12.1}, True),
    "port_setup_fast_free":          ({"func.out_setup_fast": -40.0}, False),
    "cross_setup_to_zero":           ({"func.cross_setup": 0.0}, False),
    "cross_setup_below_zero":        ({"func.cross_setup": -0.1}, True),
    "cross_hold_to_crossing_margin": ({"func.cross_hold": 12.5}, False),
    "cross_hold_below_margin":       ({"func.cross_hold": 11.9}, True),
    "cross_hold_low_drops":          ({"func.cross_hold_low": 9.9}, True),
    "cross_hold_low_in_tolerance":   ({"func.cross_hold_low": 9.96}, False),
    "new_hold_at_margin":            ({"new_hold": 20.0}, False),
    "new_hold_below_margin":         ({"new_hold": 19.9}, True),
    "new_hold_slow_below_margin":    ({"new_hold_slow": 19.9}, True),
    "new_port_setup_at_zero":        ({"new_port_setup": 0.0}, False),
    "new_port_setup_below_zero":     ({"new_port_setup": -0.1}, True),
    "new_port_hold_below_margin":    ({"new_port_hold": 19.9}, True),
    "new_cross_setup_below_zero":    ({"new_cross_setup": -0.1}, True),
    "new_cross_hold_at_margin":      ({"new_cross_hold": 12.0}, False),
    "new_cross_hold_below_margin":   ({"new_cross_hold": 11.9}, True),
}


@pytest.mark.parametrize("objective", OBJECTIVES)
@pytest.mark.parametrize("name", sorted(ENDPOINT_CASES))
def test_every_endpoint_held_at_its_own_floor(chip, name, objective):
    changes, refused = ENDPOINT_CASES[name]
    require_verdict(judge(chip, {"func.setup_b": -9.0, **changes}, objective), refused, f"{name} ({objective})")


# ==================================================================
# Offsets on flat paths
# ==================================================================

def no_terms(path):
    return (0.0, 0.0, 0.0)


def two_clocks():
    """Clocks A and B, whose a0 and b0 are on no path, so both are held at zero."""
    return stub_problem({"A": ["a0", "a1", "a2"], "B": ["b0", "b1"]}, [])


def offset(offsets, sink, corner):
    return 0.0 if sink is None else offsets.get(sink, {}).get(corner, 0.0)


def moved(path, offsets, ratio=RATIO):
    """Setup at SS, hold at FF and hold at SS of a flat path with the offsets applied."""
    launch, capture = offset(offsets, path.launch, "ss"), offset(offsets, path.capture, "ss")
    return (path.setup + capture - launch,
            path.hold + (launch - capture) / ratio,
            path.hold_slow + launch - capture)


def plan(objective, problem, paths, ranges):
    """Offsets, planned figure before and after, and the worst between setup that the offsets give."""
    if objective == "wns":
        offsets, before, after = schedule.plan_offsets(problem, no_terms, RATIO, dict(ranges), paths=paths)
    else:
        offsets, before, after = schedule.plan_offsets_tns(problem, no_terms, RATIO, dict(ranges), paths=paths)
    between = [moved(path, offsets)[0] for path in paths if not path.port]
    return offsets, before, after, min(between)


def floor_failures(paths, offsets):
    """Port setup and hold at both corners against the lower of their bound and zero-offset slack.

    A port path that fails hold at a corner at zero offsets is free there.
    """
    failures = []
    for path in paths:
        setup, hold, hold_slow = moved(path, offsets)
        checks = [("hold at FF", hold, path.hold), ("hold at SS", hold_slow, path.hold_slow)]
        checks = [(what, value, min(MARGIN, zero)) for what, value, zero in checks if zero >= 0.0 or not path.port]
        if path.port:
            checks.append(("port setup", setup, min(0.0, path.setup)))
        for what, value, floor in checks:
            if value < floor - OFFSET_ROUNDING:
                failures.append(f"{path.launch} -> {path.capture}: {what} {value:.2f} ps, floor {floor} ps")
    return failures


def test_slacks_count_between_setup_and_every_hold():
    paths = [FlatPath("b1", "a1", "func", [-60.0, -10.0, 5.0], 40.0, 50.0),
             FlatPath("a1", None, "func", [-150.0], 8.0, 45.0),
             FlatPath(None, "a2", "func", [-3.0], 35.0, 12.0)]
    figures = schedule.Slacks(two_clocks(), no_terms, paths).modes["func"]
    assert figures["wns"] == pytest.approx(-60.0, abs=EXACT), figures
    assert figures["tns"] == pytest.approx(-70.0, abs=EXACT), figures
    assert figures["hold_worst"] == pytest.approx(8.0, abs=EXACT), figures
    assert figures["hold_slow_worst"] == pytest.approx(12.0, abs=EXACT), figures


def test_slacks_hold_worst_leaves_out_a_failing_port_path():
    paths = [FlatPath("b1", "a1", "func", [-60.0], 40.0, 50.0),
             FlatPath(None, "a2", "func", [30.0], -5.0, -7.0)]
    figures = schedule.Slacks(two_clocks(), no_terms, paths).modes["func"]
    assert figures["hold_worst"] == pytest.approx(40.0, abs=EXACT), figures
    assert figures.get("hold_slow_worst") == pytest.approx(50.0, abs=EXACT), figures


def test_slacks_hold_worst_keeps_a_passing_port_path():
    paths = [FlatPath("b1", "a1", "func", [-60.0], 40.0, 50.0),
             FlatPath(None, "a2", "func", [30.0], 5.0, 7.0)]
    figures = schedule.Slacks(two_clocks(), no_terms, paths).modes["func"]
    assert figures["hold_worst"] == pytest.approx(5.0, abs=EXACT), figures
    assert figures.get("hold_slow_worst") == pytest.approx(7.0, abs=EXACT), figures


def test_slacks_report_port_setup_drop():
    paths = [FlatPath("b1", "a1", "func", [-60.0], 40.0, 50.0),
             FlatPath("a1", None, "func", [5.0], 40.0, 50.0)]
    figures = schedule.Slacks(two_clocks(), lambda path: (-8.0, 0.0, 0.0), paths).modes["func"]
    assert abs(figures["port_drop"]) == pytest.approx(3.0, abs=EXACT), figures


@pytest.mark.parametrize("objective", OBJECTIVES)
def test_failing_port_path_is_not_the_objective(objective):
    # Moving a1 earlier would lift the four -150 ps outputs, at the cost of the between path.
    paths = [FlatPath("b1", "a1", "func", [-60.0], 300.0, 300.0),
             FlatPath("a1", None, "func", [-150.0] * 4, 300.0, 300.0)]
    offsets, before, after, between = plan(objective, two_clocks(), paths, {"A": RANGE, "B": 0.0})
    assert before == pytest.approx(-60.0, abs=EXACT), f"planned from {before}, the between path is at -60 ps"
    assert between >= -60.0 - ROUNDING, f"between setup {between:.2f} ps with {offsets}"
    failures = floor_failures(paths, offsets)
    assert not failures, "\n".join(failures)


# port setup at zero offsets, between setup that the offsets reach
PORT_BOUNDS = {
    "output_above_zero":   ("output", 5.0, -15.0),
    "output_below_zero":   ("output", -3.0, -20.0),
    "input_above_zero":    ("input", 5.0, -15.0),
    "input_below_zero":    ("input", -3.0, -20.0),
}


@pytest.mark.parametrize("objective", OBJECTIVES)
@pytest.mark.parametrize("name", sorted(PORT_BOUNDS))
def test_port_setup_binds_at_lower_of_zero_and_its_slack(objective, name):
    # b1 into a1 gains with a1 later, which the output launched by a1 pays for;
    # a1 into b1 gains with a1 earlier, which the input captured by a1 pays for.
    side, port_setup, reached = PORT_BOUNDS[name]
    if side == "output":
        paths = [FlatPath("b1", "a1", "func", [-20.0], 300.0, 300.0),
                 FlatPath("a1", None, "func", [port_setup], 300.0, 300.0)]
    else:
        paths = [FlatPath("a1", "b1", "func", [-20.0], 300.0, 300.0),
                 FlatPath(None, "a1", "func", [port_setup], 300.0, 300.0)]
    offsets, _, _, between = plan(objective, two_clocks(), paths, {"A": RANGE, "B": 0.0})
    assert between == pytest.approx(reached, abs=ROUNDING), f"{name}: between setup {between:.2f} ps with {offsets}"
    failures = floor_failures(paths, offsets)
    assert not failures, f"{name}: " + "\n".join(failures)


# hold at FF and at SS of b1 into a1, between setup that the offsets reach
HOLD_BOUNDS = {
    "fast_above_margin": (25.0, 300.0, -20.0 + 5.0 * RATIO),
    "fast_below_margin": (15.0, 300.0, -20.0),
    "slow_above_margin": (300.0, 25.0, -15.0),
    "slow_below_margin": (300.0, 15.0, -20.0),
    "fast_failing":      (-5.0, 300.0, -20.0),
    "slow_failing":      (300.0, -5.0, -20.0),
}


@pytest.mark.parametrize("objective", OBJECTIVES)
@pytest.mark.parametrize("name", sorted(HOLD_BOUNDS))
def test_hold_binds_at_both_corners(objective, name):
    hold, hold_slow, reached = HOLD_BOUNDS[name]
    paths = [FlatPath("b1", "a1", "func", [-20.0], hold, hold_slow)]
    offsets, _, _, between = plan(objective, two_clocks(), paths, {"A": RANGE, "B": 0.0})
    assert between == pytest.approx(reached, abs=ROUNDING), f"{name}: between setup {between:.2f} ps with {offsets}"
    failures = floor_failures(paths, offsets)
    assert not failures, f"{name}: " + "\n".join(failures)


@pytest.mark.parametrize("objective", OBJECTIVES)
@pytest.mark.parametrize("corner", ("ff", "ss"))
def test_hold_of_port_path_binds(objective, corner):
    # The input captured by a1 loses hold as a1 moves later.
    hold, hold_slow = (25.0, 300.0) if corner == "ff" else (300.0, 25.0)
    paths = [FlatPath("b1", "a1", "func", [-20.0], 300.0, 300.0),
             FlatPath(None, "a1", "func", [100.0], hold, hold_slow)]
    reached = -20.0 + (5.0 * RATIO if corner == "ff" else 5.0)
    offsets, _, _, between = plan(objective, two_clocks(), paths, {"A": RANGE, "B": 0.0})
    assert between == pytest.approx(reached, abs=ROUNDING), f"between setup {between:.2f} ps with {offsets}"
    failures = floor_failures(paths, offsets)
    assert not failures, "\n".join(failures)


# hold at FF and at SS of the input captured by a1, between setup that the
# offsets reach (None where it only has to clear zero)
FAILING_PORT_HOLDS = {
    "fast_failing":          (-5.0, 300.0, None),
    "slow_failing":          (300.0, -5.0, None),
    "fast_failing_slow_low": (-5.0, 25.0, -15.0),
    "slow_failing_fast_low": (25.0, -5.0, -20.0 + 5.0 * RATIO),
}


@pytest.mark.parametrize("objective", OBJECTIVES)
@pytest.mark.parametrize("name", sorted(FAILING_PORT_HOLDS))
def test_port_path_failing_hold_is_free_at_that_corner(objective, name):
    hold, hold_slow, reached = FAILING_PORT_HOLDS[name]
    paths = [FlatPath("b1", "a1", "func", [-20.0], 300.0, 300.0),
             FlatPath(None, "a1", "func", [100.0], hold, hold_slow)]
    offsets, _, _, between = plan(objective, two_clocks(), paths, {"A": RANGE, "B": 0.0})
    if reached is None:
        assert between >= -ROUNDING, f"{name}: between setup {between:.2f} ps with {offsets}"
    else:
        assert between == pytest.approx(reached, abs=ROUNDING), f"{name}: between setup {between:.2f} ps with {offsets}"
    failures = floor_failures(paths, offsets)
    assert not failures, f"{name}: " + "\n".join(failures)


@pytest.mark.parametrize("objective", OBJECTIVES)
def test_clock_with_port_path_is_anchored(objective):
    # Every sink of A is on a path, and a1 launches an output with 25 ps
    # of hold. Counted from its latest sink, A would move a1 30 ps earlier
    # rather than a2 later and take that hold below the margin.
    problem = stub_problem({"A": ["a1", "a2"], "B": ["b0", "b1"]}, [])
    paths = [FlatPath("b1", "a2", "func", [-20.0], 300.0, 300.0),
             FlatPath("a1", "b1", "func", [100.0], 300.0, 300.0),
             FlatPath("a1", None, "func", [100.0], 25.0, 25.0)]
    offsets, before, after, between = plan(objective, problem, paths, {"A": RANGE, "B": 0.0})
    assert between > before + 1.0, f"no gain: {before} -> {between:.2f} ps with {offsets}"
    assert offset(offsets, "a1", "ss") >= -5.0 - OFFSET_ROUNDING, f"a1 moved: {offsets}"
    failures = floor_failures(paths, offsets)
    assert not failures, "\n".join(failures)
    if objective == "wns":
        assert between == pytest.approx(after, abs=ROUNDING), f"planned {after}, offsets give {between:.2f}"


# ==================================================================
# Clock terms from the plans
# ==================================================================

FRONT_END, CHANNEL, DIVIDED = "u_fe/clk_ctrl", "u_ch2/clk_ctrl", "u_ch2/clk_div"


@pytest.fixture(scope="module")
def channel_plans():
    """Zero-offset plan of the front end and u_ch2, and one with only u_fe/clk_ctrl 10 ps later."""
    problem = Problem(channel_problem(REACHABLE_WINDOW, []))
    plan0 = Plan(problem, Model(problem, 1.0), None, None).run()
    ratio = flow.trunk_ratios(problem, plan0)["clk_ctrl"]
    plan1 = Plan(problem, Model(problem, 1.0), {FRONT_END: {"ss": 10.0, "ff": round(10.0 / ratio, 2)}}, None).run()
    return problem, plan0, plan1


def flat_paths():
    return {"between": FlatPath(FRONT_END, DIVIDED, "func", [0.0], 0.0, 0.0),
            "back": FlatPath(CHANNEL, FRONT_END, "func", [0.0], 0.0, 0.0),
            "from_port": FlatPath(None, DIVIDED, "func", [0.0], 0.0, 0.0),
            "to_port": FlatPath(FRONT_END, None, "func", [0.0], 0.0, 0.0),
            "into_front_end": FlatPath(None, FRONT_END, "func", [0.0], 0.0, 0.0),
            "out_of_channel": FlatPath(CHANNEL, None, "func", [0.0], 0.0, 0.0)}


def test_terms_are_zero_on_the_zero_offset_plan(channel_plans):
    _, plan0, _ = channel_plans
    paths = flat_paths()
    terms = flow.FlatTiming(list(paths.values())).terms(plan0, plan0)
    for name, path in paths.items():
        assert tuple(terms(path)) == (0.0, 0.0, 0.0), f"{name}: {terms(path)}"


def change(plan0, plan1, sink, corner, analysis):
    """Change of a sink's arrival plus its insertion at the planned slew, which the problem takes without path_slew."""
    def term(plan):
        insertion = plan.problem.sinks[sink].insertion(corner, plan.sink_slew(sink, corner), analysis)
        return plan.arrival(sink, "func", corner, analysis) + insertion
    return term(plan1) - term(plan0)


def test_port_terms_follow_the_moved_arrivals(channel_plans):
    _, plan0, plan1 = channel_plans
    paths = flat_paths()
    terms = flow.FlatTiming(list(paths.values())).terms(plan1, plan0)
    expected = {}
    for name, sink in (("from_port", DIVIDED), ("into_front_end", FRONT_END)):
        expected[name] = (change(plan0, plan1, sink, "ss", "early"),
                          -change(plan0, plan1, sink, "ff", "late"),
                          -change(plan0, plan1, sink, "ss", "late"))
    for name, sink in (("to_port", FRONT_END), ("out_of_channel", CHANNEL)):
        expected[name] = (-change(plan0, plan1, sink, "ss", "late"),
                          change(plan0, plan1, sink, "ff", "early"),
                          change(plan0, plan1, sink, "ss", "early"))
    for name, values in expected.items():
        found = terms(paths[name])
        assert found is not None, name
        for label, value, wanted in zip(("setup", "hold at FF", "hold at SS"), found, values):
            assert value == pytest.approx(wanted, abs=OFFSET_ROUNDING), \
                f"{name} {label}: term {value:.2f} ps, arrivals moved {wanted:.2f} ps"


def test_front_end_offset_moves_divided_sink(channel_plans):
    # clk_div's root is driven from u_fe's clk_ctrl pin, so u_ch2's clk_div pin moves with it.
    _, plan0, plan1 = channel_plans
    paths = flat_paths()
    moved_by = change(plan0, plan1, DIVIDED, "ss", "early")
    assert moved_by > 2.0, f"u_ch2/clk_div moved {moved_by:.2f} ps with u_fe/clk_ctrl 10 ps later"
    setup = flow.FlatTiming(list(paths.values())).terms(plan1, plan0)(paths["from_port"])[0]
    assert setup == pytest.approx(moved_by, abs=OFFSET_ROUNDING), f"input into u_ch2/clk_div: setup term {setup:.2f}"


def test_between_terms_are_the_two_port_terms(channel_plans):
    # Without derate the common path gives back the same pessimism in both plans.
    _, plan0, plan1 = channel_plans
    paths = flat_paths()
    terms = flow.FlatTiming(list(paths.values())).terms(plan1, plan0)
    for name, into, out in (("between", "from_port", "to_port"), ("back", "into_front_end", "out_of_channel")):
        between, from_port, to_port = terms(paths[name]), terms(paths[into]), terms(paths[out])
        for index, label in enumerate(("setup", "hold at FF", "hold at SS")):
            assert between[index] == pytest.approx(from_port[index] + to_port[index], abs=OFFSET_ROUNDING), \
                f"{name} {label}: between {between[index]:.3f}, ports {from_port[index]:.3f} + {to_port[index]:.3f}"


def test_between_terms_are_the_model_terms(channel_plans):
    _, plan0, plan1 = channel_plans
    paths = flat_paths()
    terms = flow.FlatTiming(list(paths.values())).terms(plan1, plan0)
    for name in ("between", "back"):
        path = paths[name]
        now, then = plan1.clock_terms(path), plan0.clock_terms(path)
        found = terms(path)
        assert found[0] == pytest.approx(now[0] - then[0], abs=EXACT), f"{name} setup"
        assert found[1] == pytest.approx(now[1] - then[1], abs=EXACT), f"{name} hold at FF"


# ==================================================================
# Configuration
# ==================================================================

def schedule_timing(folder, timing=None, flat="true"):
    path = flat_config(folder, flat=flat)
    if timing is not None:
        text = path.read_text().replace("hold_margin = 20\n", f'hold_margin = 20\ntiming = "{timing}"\n')
        path.write_text(text)
    return str(path)


def test_schedule_timing_defaults_to_model(tmp_path):
    assert config.load(schedule_timing(tmp_path)).data["schedule"]["timing"] == "model"


def test_flat_schedule_timing_is_read(tmp_path):
    assert config.load(schedule_timing(tmp_path, "flat")).data["schedule"]["timing"] == "flat"


def test_flat_schedule_timing_needs_flat_timing(tmp_path):
    with pytest.raises(InputError) as error:
        config.load(schedule_timing(tmp_path, "flat", flat="false"))
    for word in ("schedule.timing", "timing.flat"):
        assert word in str(error.value), f"{word!r} not named in {error.value}"


def test_unknown_schedule_timing_is_refused(tmp_path):
    with pytest.raises(InputError) as error:
        config.load(schedule_timing(tmp_path, "ideal"))
    assert "schedule.timing" in str(error.value), str(error.value)


# ==================================================================
# Unfixable port paths
# ==================================================================

# Port setup slacks at SS, placed against the offset ranges of the
# channel plan (about 17 ps on clk_ctrl and 38 ps on clk_div)
BEYOND_BOTH = -45.26
BETWEEN_RANGES = -27.46
WITHIN_BOTH = -9.04
PASSING = 60.0


@pytest.fixture(scope="module")
def port_ranges(channel_plans):
    problem, plan0, _ = channel_plans
    ranges = flow.offset_room(problem, plan0, flow.trunk_ratios(problem, plan0))
    low, high = ranges["clk_ctrl"], ranges["clk_div"]
    assert -WITHIN_BOTH < low < -BETWEEN_RANGES - 1.0, f"clk_ctrl range {low:.2f} ps"
    assert -BETWEEN_RANGES + 1.0 < high < -BEYOND_BOTH, f"clk_div range {high:.2f} ps"
    return problem, plan0, ranges


def unfixable(port_ranges, paths):
    problem, plan0, _ = port_ranges
    return flat_schedule.unfixable_ports(problem, plan0, paths)


def lines_naming(lines, sink):
    return [line for line in lines if sink in line]


# path, its clock, worst endpoint
UNFIXABLE_CASES = {
    "output_past_its_range": (FlatPath(FRONT_END, None, "func", [BETWEEN_RANGES, -4.0], 30.0, 40.0,
                                       "rsp_out[3]"), "clk_ctrl", "rsp_out[3]"),
    "input_past_its_range":  (FlatPath(None, DIVIDED, "func", [BEYOND_BOTH, -12.0, 6.0], 30.0, 40.0,
                                       "u_ch2/rx_reg[4]/D"), "clk_div", "u_ch2/rx_reg[4]/D"),
}


@pytest.mark.parametrize("name", sorted(UNFIXABLE_CASES))
def test_unfixable_port_path_is_listed_with_its_figures(port_ranges, name):
    path, clock, worst = UNFIXABLE_CASES[name]
    _, _, ranges = port_ranges
    lines = unfixable(port_ranges, [path])
    assert len(lines) == 1, f"{name}: {lines}"
    sink = path.launch or path.capture
    for word in ("func", sink, worst, f"{path.setup:.1f}", f"{ranges[clock]:.1f}"):
        assert word in lines[0], f"{name}: {word!r} not in {lines[0]!r}"


@pytest.mark.parametrize("side", ("input", "output"))
def test_unfixable_port_path_within_its_range_is_not_listed(port_ranges, side):
    paths = [FlatPath(None, FRONT_END, "func", [WITHIN_BOTH], 30.0, 40.0, "u_fe/cmd_reg[0]/D"),
             FlatPath(None, DIVIDED, "func", [BETWEEN_RANGES], 30.0, 40.0, "u_ch2/rx_reg[1]/D")]
    if side == "output":
        paths = [FlatPath(CHANNEL, None, "func", [WITHIN_BOTH], 30.0, 40.0, "rsp_out[0]"),
                 FlatPath(FRONT_END, None, "func", [-4.0, WITHIN_BOTH], 30.0, 40.0, "rsp_out[1]")]
    lines = unfixable(port_ranges, paths)
    assert not lines, f"{side} paths inside their range listed: {lines}"


def test_unfixable_passing_port_and_between_paths_are_never_listed(port_ranges):
    # The between slacks are far past either range, which must not matter.
    paths = [FlatPath(None, DIVIDED, "func", [PASSING], 30.0, 40.0, "u_ch2/rx_reg[2]/D"),
             FlatPath(FRONT_END, None, "func", [PASSING, 75.0], -5.0, 40.0, "rsp_out[2]"),
             FlatPath(None, FRONT_END, "func", [0.0], 30.0, 40.0, "u_fe/cmd_reg[1]/D"),
             FlatPath(FRONT_END, DIVIDED, "func", [BEYOND_BOTH * 4], 30.0, 40.0, "u_ch2/e0_reg/D"),
             FlatPath(CHANNEL, FRONT_END, "func", [BEYOND_BOTH * 4], 30.0, 40.0, "u_fe/d0_reg/D")]
    lines = unfixable(port_ranges, paths)
    assert not lines, f"passing or between paths listed: {lines}"


def test_unfixable_port_path_takes_its_own_clock_range(port_ranges):
    # Both paths fall short by more than clk_ctrl's range and less than
    # clk_div's, so only the one on clk_ctrl is beyond its own range.
    _, _, ranges = port_ranges
    paths = [FlatPath(None, DIVIDED, "func", [BETWEEN_RANGES], 30.0, 40.0, "u_ch2/rx_reg[5]/D"),
             FlatPath(FRONT_END, None, "func", [BETWEEN_RANGES], 30.0, 40.0, "rsp_out[5]")]
    lines = unfixable(port_ranges, paths)
    assert not lines_naming(lines, DIVIDED), f"clk_div path listed against clk_ctrl's range: {lines}"
    listed = lines_naming(lines, FRONT_END)
    assert len(listed) == 1, f"clk_ctrl path not listed once: {lines}"
    assert f"{ranges['clk_ctrl']:.1f}" in listed[0], listed[0]
    assert f"{ranges['clk_div']:.1f}" not in listed[0], listed[0]


def test_unfixable_list_picks_out_the_paths_past_their_range(port_ranges):
    paths = [path for path, _, _ in UNFIXABLE_CASES.values()]
    paths += [FlatPath(None, FRONT_END, "func", [WITHIN_BOTH], 30.0, 40.0, "u_fe/cmd_reg[2]/D"),
              FlatPath(None, DIVIDED, "func", [BETWEEN_RANGES], 30.0, 40.0, "u_ch2/rx_reg[6]/D"),
              FlatPath(CHANNEL, None, "func", [PASSING], 30.0, 40.0, "rsp_out[6]"),
              FlatPath(FRONT_END, DIVIDED, "func", [BEYOND_BOTH], 30.0, 40.0, "u_ch2/e1_reg/D")]
    lines = unfixable(port_ranges, paths)
    assert len(lines) == 2, f"expected the two paths past their range: {lines}"
    for _, _, worst in UNFIXABLE_CASES.values():
        assert len([line for line in lines if worst in line]) == 1, f"{worst} not listed once: {lines}"
