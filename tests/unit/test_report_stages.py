# ------------------------------------------------------------------
# test_report_stages.py: planned trunk stages in report.json
# ------------------------------------------------------------------

import copy
import statistics

import pytest

CASES = ["chip", "two_sinks", "loop"]
TOLERANCE = 0.05
PATH_DEPTH = 200


# ==================================================================
# Checkers
# ==================================================================

def stage_list(report):
    stages = report.group("trunk").get("stages")
    if not isinstance(stages, list):
        pytest.fail(f"trunk.stages is not a list: {stages!r}")
    return stages


def stage_delay(stage, corner):
    """The stage delay at a corner, keyed by the corner's name or role."""
    delay = stage.get("delay")
    if not isinstance(delay, dict):
        return None
    value = delay.get(corner["name"], delay.get(corner["role"]))
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None
    return float(value)


def buffer_driven_nets(changes, problem):
    """Net name to (driver's input pin, loads) for every net a trunk buffer drives."""
    pins = {entry["master"]: (entry["input_pin"], entry["output_pin"]) for entry in problem["buffers"]}
    masters = {buffer.name: buffer.master for buffer in changes.buffers}
    nets = {}
    for name, (driver, loads) in changes.nets.items():
        instance, _, pin = driver.rpartition("/")
        if instance in masters:
            input_pin, output_pin = pins[masters[instance]]
            if pin != output_pin:
                pytest.fail(f"net {name} is driven by {driver}, not by the buffer's {output_pin}")
            nets[name] = (f"{instance}/{input_pin}", loads)
    return nets


def stage_faults(changes, stages, problem):
    """Every way in which the stages differ from one per load of a buffer-driven net."""
    nets = buffer_driven_nets(changes, problem)
    faults = []
    seen = set()
    for number, stage in enumerate(stages):
        where = f"stage {number}"
        if not isinstance(stage, dict) or not {"net", "from", "to", "delay"} <= set(stage):
            faults.append(f"{where} lacks net, from, to or delay: {stage!r}")
            continue
        net = stage["net"]
        if net not in nets:
            faults.append(f"{where} names {net}, which no trunk buffer drives")
            continue
        driver_input, loads = nets[net]
        if stage["from"] != driver_input:
            faults.append(f"{where} on {net} starts at {stage['from']}, not at {driver_input}")
        if stage["to"] not in loads:
            faults.append(f"{where} ends at {stage['to']}, which is not a load of {net}")
        if (net, stage["to"]) in seen:
            faults.append(f"{where} repeats {net} to {stage['to']}")
        seen.add((net, stage["to"]))
        for corner in problem["corners"]:
            value = stage_delay(stage, corner)
            if value is None:
                faults.append(f"{where} has no {corner['name']} delay: {stage['delay']!r}")
            elif value <= 0.0:
                faults.append(f"{where} has a {corner['name']} delay of {value}")

    for net, (_, loads) in sorted(nets.items()):
        for load in loads:
            if (net, load) not in seen:
                faults.append(f"no stage for {net} to {load}")
    return faults


def first_buffer_inputs(changes, problem):
    """Input pins of the buffers that the clock roots drive."""
    nets = buffer_driven_nets(changes, problem)
    inputs = {driver_input for driver_input, _ in nets.values()}
    return sorted(load for name, (_, loads) in changes.nets.items() if name not in nets
                  for load in loads if load in inputs)


def sink_paths(start, stages, sinks, corners):
    """Every sink below a buffer input, with the stage delays summed along its path per corner."""
    below = {}
    for stage in stages:
        below.setdefault(stage["from"], []).append(stage)
    found = []

    def walk(pin, sums, depth):
        if depth > PATH_DEPTH:
            pytest.fail(f"stages below {start} do not end within {PATH_DEPTH} levels")
        for stage in below.get(pin, []):
            total = {corner["name"]: sums[corner["name"]] + stage_delay(stage, corner)
                     for corner in corners}
            if stage["to"] in sinks:
                found.append((stage["to"], total))
            else:
                walk(stage["to"], total, depth + 1)

    walk(start, {corner["name"]: 0.0 for corner in corners}, 0)
    return found


def additivity_faults(changes, stages, report, problem):
    """Sinks whose stage sums do not meet one common arrival at their first buffer's input.

    The report gives no arrival at a buffer input, so it is derived per
    sink as the sink's arrival minus its stage sum. Every sink's value must
    lie within the tolerance of the median over the sinks below that buffer.
    """
    sinks = {sink["id"] for sink in problem["sinks"]}
    corners = problem["corners"]
    faults = []
    for start in first_buffer_inputs(changes, problem):
        paths = sink_paths(start, stages, sinks, corners)
        for mode in problem["modes"]:
            for corner in corners:
                derived = {sink: report.arrival(sink, mode["name"], corner["name"]) - sums[corner["name"]]
                           for sink, sums in paths}
                if not derived:
                    continue
                reference = statistics.median(derived.values())
                for sink, value in sorted(derived.items()):
                    if abs(value - reference) > TOLERANCE:
                        faults.append(f"{sink} in {mode['name']} at {corner['name']}: stages below "
                                      f"{start} give its input an arrival of {value:.3f} ps, "
                                      f"against {reference:.3f} ps from the other sinks")
    return faults


def covered_sinks(changes, stages, problem):
    sinks = {sink["id"] for sink in problem["sinks"]}
    return {start: [sink for sink, _ in sink_paths(start, stages, sinks, problem["corners"])]
            for start in first_buffer_inputs(changes, problem)}


# ==================================================================
# Planned runs
# ==================================================================

@pytest.mark.parametrize("case", CASES)
def test_one_stage_per_load_of_every_buffer_driven_net(planned, case):
    run = planned(case)
    run.require_success()
    changes = run.changes()
    stages = stage_list(run.report())
    assert buffer_driven_nets(changes, run.problem), f"{case} plans no buffer-driven net"
    faults = stage_faults(changes, stages, run.problem)
    assert not faults, "\n".join(faults)


@pytest.mark.parametrize("case", CASES)
def test_stage_count_matches_the_loads(planned, case):
    run = planned(case)
    run.require_success()
    nets = buffer_driven_nets(run.changes(), run.problem)
    loads = sum(len(net_loads) for _, net_loads in nets.values())
    assert len(stage_list(run.report())) == loads


@pytest.mark.parametrize("case", CASES)
def test_stage_delays_add_up_to_sink_arrivals(planned, case):
    run = planned(case)
    run.require_success()
    changes = run.changes()
    stages = stage_list(run.report())

    # Coverage, so that the sum check is not vacuous
    coverage = covered_sinks(changes, stages, run.problem)
    assert any(len(sinks) >= 2 for sinks in coverage.values()), \
        f"no first trunk buffer has two sinks below it: {coverage}"

    faults = additivity_faults(changes, stages, run.report(), run.problem)
    assert not faults, "\n".join(faults)


def test_every_buffered_sink_is_reached_once(chip_run):
    changes = chip_run.changes()
    stages = stage_list(chip_run.report())
    reached = [sink for sinks in covered_sinks(changes, stages, chip_run.problem).values()
               for sink in sinks]
    buffered = {load for _, loads in buffer_driven_nets(changes, chip_run.problem).values()
                for load in loads} & {sink["id"] for sink in chip_run.problem["sinks"]}
    assert sorted(reached) == sorted(buffered)


def test_first_buffer_input_follows_the_root(chip_run):
    """For a source clock, the derived arrival at the first buffer lies after the root's."""
    problem = chip_run.problem
    changes = chip_run.changes()
    stages = stage_list(chip_run.report())
    report = chip_run.report()
    sinks = {sink["id"]: sink["clock"] for sink in problem["sinks"]}

    # Generated clocks are left out because their root arrival is planned, not given.
    roots = {clock["name"]: clock["root"]["arrival"] for clock in problem["clocks"]
             if clock["generated"] is None}
    checked = 0
    for start in first_buffer_inputs(changes, problem):
        for sink, sums in sink_paths(start, stages, set(sinks), problem["corners"]):
            if sinks[sink] not in roots:
                continue
            for mode in problem["modes"]:
                for corner in problem["corners"]:
                    name = corner["name"]
                    derived = report.arrival(sink, mode["name"], name) - sums[name]
                    root = roots[sinks[sink]][mode["name"]][name]
                    assert derived > root, \
                        f"{sink} {mode['name']} {name}: {start} at {derived:.2f} ps, root at {root} ps"
                    checked += 1
    assert checked, "no source-clock sink lies below a trunk buffer"


# ==================================================================
# Bad stage lists
# ==================================================================

def load_not_on_net(stages, changes):
    bad = copy.deepcopy(stages)
    other = next(stage["to"] for stage in bad if stage["net"] != bad[0]["net"])
    bad[0]["to"] = other
    return bad


def wrong_driver_pin(stages, changes):
    bad = copy.deepcopy(stages)
    bad[0]["from"] = bad[0]["from"].rpartition("/")[0] + "/Y"
    return bad


def missing_fast_delay(stages, changes):
    bad = copy.deepcopy(stages)
    del bad[0]["delay"]["ff"]
    return bad


def zero_delay(stages, changes):
    bad = copy.deepcopy(stages)
    bad[0]["delay"]["ss"] = 0.0
    return bad


def dropped_stage(stages, changes):
    return copy.deepcopy(stages)[1:]


def repeated_stage(stages, changes):
    bad = copy.deepcopy(stages)
    return bad + [copy.deepcopy(bad[0])]


def root_net_stage(stages, changes):
    bad = copy.deepcopy(stages)
    buffers = {buffer.name for buffer in changes.buffers}
    bad[0]["net"] = next(name for name, (driver, _) in changes.nets.items()
                         if driver.rpartition("/")[0] not in buffers)
    return bad


@pytest.mark.parametrize("damage", [load_not_on_net, wrong_driver_pin, missing_fast_delay,
                                    zero_delay, dropped_stage, repeated_stage, root_net_stage])
def test_checker_rejects_a_bad_stage_list(chip_run, damage):
    changes = chip_run.changes()
    stages = stage_list(chip_run.report())
    assert not stage_faults(changes, stages, chip_run.problem), "the planned list must pass first"
    faults = stage_faults(changes, damage(stages, changes), chip_run.problem)
    assert faults, f"{damage.__name__} was accepted"


def test_checker_rejects_a_stage_delay_two_tenths_out(chip_run):
    changes = chip_run.changes()
    report = chip_run.report()
    stages = copy.deepcopy(stage_list(report))
    sinks = {sink["id"] for sink in chip_run.problem["sinks"]}

    # A last stage changes one sink's sum alone.
    last = next(stage for stage in stages if stage["to"] in sinks)
    last["delay"]["ss"] += 0.2
    faults = additivity_faults(changes, stages, report, chip_run.problem)
    assert any(last["to"] in fault for fault in faults), f"0.2 ps on {last['to']} was accepted"
