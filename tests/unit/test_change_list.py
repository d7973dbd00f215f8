# ------------------------------------------------------------------
# test_change_list.py: legality and structure of changes.tcl
# ------------------------------------------------------------------

import math
import shutil

import pytest

import support

# Half a database unit at 4000 per um
GRID_TOLERANCE = 1.25e-4
PIN_TOLERANCE = 1.0
ROW_ORIENTS = {"R0": {"R0", "MY"}, "MX": {"MX", "R180"}}


def masters(problem):
    return {entry["master"]: entry for entry in problem["buffers"]}


def buffer_rect(buffer, problem):
    master = masters(problem)[buffer.master]
    return (buffer.x, buffer.y, buffer.x + master["width"], buffer.y + master["height"])


def hosting_row(buffer, problem):
    width = masters(problem)[buffer.master]["width"]
    for row in problem["rows"]:
        if abs(row["y"] - buffer.y) > GRID_TOLERANCE:
            continue
        if row["x0"] - GRID_TOLERANCE <= buffer.x and buffer.x + width <= row["x1"] + GRID_TOLERANCE:
            return row
    return None


# ==================================================================
# Form
# ==================================================================

def test_change_list_is_one_full_list(chip_run):
    changes = chip_run.changes()
    names = changes.names()
    assert names and names[0] == "egeria::begin", f"first command is {names[:1]}"
    assert names[-1] == "egeria::commit", f"last command is {names[-1:]}"
    assert names.count("egeria::begin") == 1 and names.count("egeria::commit") == 1
    assert changes.commands[0][2][0] == "full", f"begin kind {changes.commands[0][2][0]!r}"
    assert "egeria::remove" not in names, "a full list removes a buffer"
    for line, command, arguments in changes.commands:
        if command == "egeria::expect_trunk":
            assert support.tcl_list(arguments[0]) == [], f"line {line}: full list expects a trunk"


def test_fingerprint_copies_problem_fingerprint(chip_run):
    changes = chip_run.changes()
    assert changes.names().count("egeria::fingerprint") == 1
    assert changes.fingerprint == chip_run.problem["fingerprint"]


def test_names_carry_prefix(chip_run):
    prefix = chip_run.problem["settings"]["prefix"]
    changes = chip_run.changes()
    assert changes.buffers, "the chip trunk has no buffer"
    bad = [b.name for b in changes.buffers if not b.name.startswith(prefix)]
    bad += [name for name in changes.nets if not name.startswith(prefix)]
    assert not bad, f"names without {prefix!r}: {bad}"
    names = [b.name for b in changes.buffers]
    assert len(names) == len(set(names)), "a buffer name is used twice"
    assert not set(names) & set(changes.nets), "a buffer and a net share a name"


def test_buffer_masters_are_configured(chip_run):
    known = masters(chip_run.problem)
    bad = [(b.name, b.master) for b in chip_run.changes().buffers if b.master not in known]
    assert not bad, f"unconfigured masters: {bad}"


# ==================================================================
# Placement legality
# ==================================================================

def test_buffers_on_free_row_sites(chip_run):
    problem = chip_run.problem
    failures = []
    for buffer in chip_run.changes().buffers:
        row = hosting_row(buffer, problem)
        if row is None:
            failures.append(f"{buffer.name} at ({buffer.x}, {buffer.y}) lies in no free row interval")
            continue
        steps = (buffer.x - row["x0"]) / row["site_width"]
        if abs(steps - round(steps)) * row["site_width"] > GRID_TOLERANCE:
            failures.append(f"{buffer.name} at x {buffer.x} is off the site grid of row y {row['y']}")
    assert not failures, "\n".join(failures)


def test_buffer_orientation_fits_row(chip_run):
    failures = []
    for buffer in chip_run.changes().buffers:
        row = hosting_row(buffer, chip_run.problem)
        if row is None:
            failures.append(f"{buffer.name} lies in no row")
        elif buffer.orient not in ROW_ORIENTS[row["orient"]]:
            failures.append(f"{buffer.name} is {buffer.orient} in a {row['orient']} row")
    assert not failures, "\n".join(failures)


def test_buffers_do_not_overlap(chip_run):
    rects = sorted((buffer_rect(b, chip_run.problem), b.name) for b in chip_run.changes().buffers)
    overlaps = []
    for index, (rect, name) in enumerate(rects):
        for other, other_name in rects[index + 1:]:
            if other[0] >= rect[2] - GRID_TOLERANCE:
                break
            if min(rect[3], other[3]) - max(rect[1], other[1]) > GRID_TOLERANCE:
                overlaps.append(f"{name} and {other_name}")
    assert not overlaps, f"overlapping buffers: {overlaps}"


# ==================================================================
# Connectivity
# ==================================================================

def test_change_list_forms_one_tree_per_clock(chip_run):
    problem, changes = chip_run.problem, chip_run.changes()
    buffers = {b.name: masters(problem)[b.master] for b in changes.buffers}

    net_of_driver = {}
    for name, (driver, loads) in sorted(changes.nets.items()):
        assert driver not in net_of_driver, f"{driver} drives {net_of_driver[driver]} and {name}"
        assert loads, f"net {name} has no load"
        net_of_driver[driver] = name

    # Every buffer input is driven by exactly one net
    drive_count = {}
    for name, (driver, loads) in changes.nets.items():
        for load in loads:
            drive_count.setdefault(load, []).append(name)
    for buffer, master in buffers.items():
        pin = f"{buffer}/{master['input_pin']}"
        assert len(drive_count.get(pin, [])) == 1, f"{pin} is driven by {drive_count.get(pin, [])}"

    visited_buffers, visited_nets = set(), set()
    for clock in problem["clocks"]:
        wanted = {s["id"] for s in problem["sinks"] if s["clock"] == clock["name"]}
        reached = []
        pending = [clock["root"]["pin"]]
        assert pending[0] in net_of_driver, f"no trunk net leaves root {pending[0]}"
        while pending:
            driver = pending.pop()
            if driver not in net_of_driver:
                pytest.fail(f"{driver} drives no net, so its buffer is a dead end")
            net = net_of_driver[driver]
            visited_nets.add(net)
            for load in changes.nets[net][1]:
                instance, _, pin = load.rpartition("/")
                if instance in buffers:
                    assert pin == buffers[instance]["input_pin"], f"{net} loads {load}, not an input"
                    assert instance not in visited_buffers, f"{instance} is reached twice: a loop"
                    visited_buffers.add(instance)
                    pending.append(f"{instance}/{buffers[instance]['output_pin']}")
                elif load in wanted:
                    reached.append(load)
                else:
                    pytest.fail(f"{net} of {clock['name']} loads {load}, neither a trunk buffer "
                                f"nor a sink of the clock")
        assert sorted(reached) == sorted(wanted), \
            f"{clock['name']}: reached {sorted(reached)}, sinks {sorted(wanted)}"

    assert visited_buffers == set(buffers), f"unreached buffers {sorted(set(buffers) - visited_buffers)}"
    assert visited_nets == set(changes.nets), f"unreached nets {sorted(set(changes.nets) - visited_nets)}"


# ==================================================================
# Guides
# ==================================================================

def segment_distance(point, start, end):
    (px, py), (ax, ay), (bx, by) = point, start, end
    dx, dy = bx - ax, by - ay
    length = dx * dx + dy * dy
    share = 0.0 if length == 0 else max(0.0, min(1.0, ((px - ax) * dx + (py - ay) * dy) / length))
    return math.hypot(px - ax - share * dx, py - ay - share * dy)


def polyline_distance(point, coordinates):
    points = list(zip(coordinates[0::2], coordinates[1::2]))
    if len(points) == 1:
        points.append(points[0])
    return min(segment_distance(point, a, b) for a, b in zip(points, points[1:]))


def test_every_net_has_one_guide_on_a_configured_pair(chip_run):
    changes = chip_run.changes()
    pairs = {tuple(pair) for pair in chip_run.problem["pairs"]}
    assert set(changes.guides) <= set(changes.nets), \
        f"guides for unknown nets {sorted(set(changes.guides) - set(changes.nets))}"
    for net in changes.nets:
        guides = changes.guides.get(net, [])
        assert len(guides) == 1, f"net {net} has {len(guides)} guides"
        horizontal, vertical, coordinates = guides[0]
        assert (horizontal, vertical) in pairs, f"net {net} guide on {horizontal} {vertical}"
        assert len(coordinates) >= 4 and len(coordinates) % 2 == 0, f"net {net} guide {coordinates}"


def test_guides_pass_through_net_pins(chip_run):
    problem, changes = chip_run.problem, chip_run.changes()
    fixed = {s["id"]: (s["x"], s["y"]) for s in problem["sinks"]}
    fixed.update({c["root"]["pin"]: (c["root"]["x"], c["root"]["y"]) for c in problem["clocks"]})
    rects = {b.name: buffer_rect(b, problem) for b in changes.buffers}

    failures = []
    for net, (driver, loads) in sorted(changes.nets.items()):
        guides = changes.guides.get(net)
        if not guides:
            failures.append(f"{net} has no guide")
            continue
        coordinates = guides[0][2]
        for pin in [driver] + loads:
            instance = pin.rpartition("/")[0]
            if pin in fixed:
                distance = polyline_distance(fixed[pin], coordinates)
            elif instance in rects:
                x0, y0, x1, y1 = rects[instance]
                centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                distance = max(0.0, polyline_distance(centre, coordinates) - math.hypot(x1 - x0, y1 - y0) / 2)
            else:
                failures.append(f"{net}: pin {pin} is unknown")
                continue
            if distance > PIN_TOLERANCE:
                failures.append(f"{net}: guide passes {distance:.2f} um from {pin}")
    assert not failures, "\n".join(failures)


# ==================================================================
# Trunk figures and determinism
# ==================================================================

def test_trunk_buffer_count_and_area_match_change_list(chip_run):
    report, changes = chip_run.report(), chip_run.changes()
    area = sum(masters(chip_run.problem)[b.master]["area"] for b in changes.buffers)
    assert report.buffer_count() == len(changes.buffers)
    assert abs(report.buffer_area() - area) <= max(1e-3, 1e-3 * area), \
        f"report area {report.buffer_area()}, change list area {area:.4f}"


def test_two_runs_give_identical_files(tmp_path):
    problem = support.make_problems.chip()
    first = support.run_plan(problem, tmp_path)
    first.require_success()
    kept = {name: first.file(name).read_bytes() for name in ("changes.tcl", "report.json")}

    # Same problem file and output folder, emptied in between
    shutil.rmtree(first.out)
    second = support.run_plan(problem, tmp_path)
    second.require_success()
    for name, content in kept.items():
        assert second.file(name).read_bytes() == content, f"{name} differs between runs"
