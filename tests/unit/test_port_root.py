# ------------------------------------------------------------------
# test_port_root.py: trunk net names of port-rooted clocks
# ------------------------------------------------------------------

from collections import Counter

import pytest

import support

make_problems = support.make_problems

PORT = "clk_in"
PORT_TRANSITION = {"ss": 30.0, "ff": 20.0}


# ==================================================================
# Problems
# ==================================================================

def port_root(periods, port, x, y):
    """A root record shaped like the one extraction writes for a chip pin."""
    return {"pin": port, "net": port, "x": x, "y": y, "driver": None,
            "arrival": {mode: {corner: 0.0 for corner in make_problems.CORNER_SCALE}
                        for mode in periods},
            "slew_at_root": {mode: dict(PORT_TRANSITION) for mode in periods}}


def port_clock(build, name, port, x, y):
    build.clocks.append({"name": name, "root": port_root(build.periods, port, x, y),
                         "generated": None})


def wide_port():
    """Two blocks 400 um apart, fed from a pin on the south edge."""
    build = make_problems.Builder([0.0, 0.0, 600.0, 200.0], [5.0, 5.0, 595.0, 195.0],
                                  {"func": {"clk_core": 1000.0}})
    build.master("blk", (80.0, 80.0), {"clk": (80.0, 40.0)},
                 {"clk": {"ss": 200.0, "ff": 120.0}})
    build.place("u_west", "blk", 20.0, 60.0, "R0", {"clk": "clk_core"})
    build.place("u_east", "blk", 500.0, 60.0, "MY", {"clk": "clk_core"})
    port_clock(build, "clk_core", PORT, 300.0, 0.0)
    build.path("u_west/clk", "u_east/clk", "func", 400.0, 200.0)
    build.path("u_east/clk", "u_west/clk", "func", 400.0, 200.0)
    return build.problem()


def near_port():
    """One block whose clock pin sits 20 um above the pin."""
    build = make_problems.Builder([0.0, 0.0, 200.0, 160.0], [5.0, 5.0, 195.0, 155.0],
                                  {"func": {"clk_core": 1000.0}})
    build.master("blk", (60.0, 60.0), {"clk": (30.0, 0.0)},
                 {"clk": {"ss": 200.0, "ff": 120.0}})
    build.place("u_only", "blk", 70.0, 20.0, "R0", {"clk": "clk_core"})
    port_clock(build, "clk_core", PORT, 100.0, 0.0)
    return build.problem()


def chip_port():
    """The chip case with clk_ctrl from a pin, clk_div still from u_fe."""
    problem = make_problems.chip()
    source = next(clock for clock in problem["clocks"] if clock["name"] == "clk_ctrl")
    source["root"] = port_root(make_problems.FUNC_BYPASS, PORT, 200.0, 0.0)
    return problem


# ==================================================================
# Checks
# ==================================================================

def naming_faults(problem, nets):
    """Net names against the rule: port nets keep the port name, others get the prefix."""
    prefix = problem["settings"]["prefix"]
    ports = {clock["root"]["pin"] for clock in problem["clocks"] if clock["root"]["driver"] is None}
    faults = []

    for port in sorted(ports):
        driven = [name for name, (driver, _) in sorted(nets.items()) if driver == port]
        if len(driven) != 1:
            faults.append(f"port {port} drives {len(driven)} nets {driven}")
        elif driven[0] != port:
            faults.append(f"net {driven[0]} from port {port} is not named after the port")

    for name, (driver, _) in sorted(nets.items()):
        if driver not in ports and not name.startswith(prefix):
            faults.append(f"net {name} from {driver} does not start with {prefix!r}")
    return faults


def load_faults(problem, nets):
    counts = Counter(load for _, loads in nets.values() for load in loads)
    return [f"sink {sink['id']} is a load {counts[sink['id']]} times"
            for sink in problem["sinks"] if counts[sink["id"]] != 1]


@pytest.fixture(scope="module")
def port_runs(tmp_path_factory):
    runs = {}

    def plan(name, builder):
        if name not in runs:
            runs[name] = support.run_plan(builder(), tmp_path_factory.mktemp(name))
        runs[name].require_success()
        return runs[name]

    return plan


# ==================================================================
# Port-rooted trunks
# ==================================================================

def test_buffered_port_trunk_names(port_runs):
    run = port_runs("wide_port", wide_port)
    changes = run.changes()
    assert changes.buffers, "the 400 um trunk was planned without a buffer"

    from_port = [name for name, (driver, _) in changes.nets.items() if driver == PORT]
    assert from_port == [PORT], f"nets driven by port {PORT}: {from_port}"
    faults = naming_faults(run.problem, changes.nets) + load_faults(run.problem, changes.nets)
    assert not faults, "\n".join(faults)
    assert set(changes.guides) == set(changes.nets), \
        f"guides {sorted(changes.guides)}, nets {sorted(changes.nets)}"


def test_unbuffered_port_trunk_is_the_port_net(port_runs):
    run = port_runs("near_port", near_port)
    changes = run.changes()
    assert not changes.buffers, f"a 20 um trunk got buffers {[b.name for b in changes.buffers]}"
    assert changes.nets == {PORT: (PORT, ["u_only/clk"])}, f"nets {changes.nets}"
    faults = naming_faults(run.problem, changes.nets)
    assert not faults, "\n".join(faults)


# ==================================================================
# Cell-rooted trunks
# ==================================================================

def test_mux_rooted_trunk_names(chip_run):
    roots = {clock["name"]: clock["root"]["driver"] for clock in chip_run.problem["clocks"]}
    assert all(roots.values()), f"chip clock drivers {roots}"
    changes = chip_run.changes()
    prefix = chip_run.problem["settings"]["prefix"]
    bare = [name for name in changes.nets if not name.startswith(prefix)]
    assert not bare, f"nets without {prefix!r}: {bare}"
    faults = naming_faults(chip_run.problem, changes.nets)
    assert not faults, "\n".join(faults)


def test_generated_clock_beside_port_clock(port_runs):
    run = port_runs("chip_port", chip_port)
    changes = run.changes()
    prefix = run.problem["settings"]["prefix"]

    # clk_div is rooted at u_fe/clk_div_o, so it gets no exemption
    divided = [name for name, (driver, _) in changes.nets.items() if driver == "u_fe/clk_div_o"]
    assert len(divided) == 1 and divided[0].startswith(prefix), f"nets from u_fe/clk_div_o: {divided}"
    faults = naming_faults(run.problem, changes.nets) + load_faults(run.problem, changes.nets)
    assert not faults, "\n".join(faults)


# ==================================================================
# Checker on hand-made lists
# ==================================================================

GOOD_LIST = """\
egeria::begin full 1
egeria::buffer egeria_clk_core_buf0 BUFx12f_ASAP7_75t_R 282.018 39.83 MX
egeria::net clk_in clk_in {egeria_clk_core_buf0/A}
egeria::net egeria_clk_core_net0 egeria_clk_core_buf0/Y {u_west/clk u_east/clk}
egeria::commit
"""

PREFIXED_PORT_LIST = """\
egeria::begin full 1
egeria::buffer egeria_clk_core_buf0 BUFx12f_ASAP7_75t_R 282.018 39.83 MX
egeria::net egeria_clk_core_net0 clk_in {egeria_clk_core_buf0/A}
egeria::net egeria_clk_core_net1 egeria_clk_core_buf0/Y {u_west/clk u_east/clk}
egeria::commit
"""

BARE_MUX_LIST = """\
egeria::begin full 1
egeria::net clk_ctrl u_clkmux/Y {u_fe/clk_ctrl}
egeria::commit
"""


def test_checker_accepts_port_named_list():
    assert naming_faults(wide_port(), support.ChangeList(GOOD_LIST).nets) == []


def test_checker_rejects_prefixed_port_net():
    faults = naming_faults(wide_port(), support.ChangeList(PREFIXED_PORT_LIST).nets)
    assert faults == ["net egeria_clk_core_net0 from port clk_in is not named after the port"]


def test_checker_rejects_bare_mux_net():
    problem = make_problems.chip()
    faults = naming_faults(problem, support.ChangeList(BARE_MUX_LIST).nets)
    assert faults == ["net clk_ctrl from u_clkmux/Y does not start with 'egeria_'"]


def test_checker_rejects_port_name_on_buffer_net():
    problem = wide_port()
    nets = dict(support.ChangeList(GOOD_LIST).nets)
    nets["clk_in"], nets["egeria_clk_core_net0"] = nets["egeria_clk_core_net0"], nets["clk_in"]
    faults = naming_faults(problem, nets)
    assert any("from port clk_in is not named" in fault for fault in faults), faults
    assert any("net clk_in from egeria_clk_core_buf0/Y" in fault for fault in faults), faults
