# ------------------------------------------------------------------
# test_eco.py: plan --previous after a netlist drop, merged list and report
# ------------------------------------------------------------------

import json
import math
import re

import pytest

import eco_support as eco
import support
from eco_cases import BLOCKED_BUFFER, EcoRuns

GOOD = EcoRuns.GOOD
SOURCE_CLOCK = "clk_ctrl"
GENERATED_CLOCK = "clk_div"
ECC_SINKS = {"u_ecc0/clk_ctrl", "u_ecc1/clk_ctrl", "u_ecc2/clk_ctrl", "u_ecc3/clk_ctrl"}
TOTAL_TOLERANCE = 0.05
PIN_TOLERANCE = 1.0
SITE_RADIUS = 12.0
GRID_TOLERANCE = 1.25e-4


@pytest.fixture(scope="module")
def good(ecos):
    def get(name):
        return ecos(name).require_success()
    return get


# ==================================================================
# Report lookups
# ==================================================================

def tokens(text):
    return set(re.split(r"[._\- ]+", text.lower()))


def eco_value(run, wanted, **labels):
    return run.report().find("eco", lambda t: t == set(wanted), **labels)


def eco_figure(run, wanted, **labels):
    return run.report().figure("eco", lambda t: t == set(wanted), **labels)


def level(run, clock):
    value = eco_value(run, {"clocks", "level"}, clock=clock)
    assert value in eco.LEVELS, f"{run.name}: {clock} level {value!r}"
    return value


def reasons(run, clock):
    value = eco_value(run, {"clocks", "reasons"}, clock=clock)
    assert isinstance(value, list), f"{run.name}: {clock} reasons {value!r}"
    return value


def total(run, which, sink, mode, corner):
    return eco_figure(run, {"totals", which}, sink=sink, mode=mode, corner=corner)


def clock_names(problem):
    return [clock["name"] for clock in problem["clocks"]]


def clock_sinks(problem, clock):
    return [sink["id"] for sink in problem["sinks"] if sink["clock"] == clock]


def total_spreads(run, which, clock):
    problem = run.problem
    return {(mode, corner): eco.spread([total(run, which, sink, mode, corner)
                                        for sink in clock_sinks(problem, clock)])
            for mode in eco.mode_names(problem) for corner in eco.corner_names(problem)}


def reported_changed(run):
    """planned and now insertion per changed sink and corner."""
    entries = {}
    for labels, field, value in run.report().leaves("eco"):
        words = tokens(field)
        if "changed" not in words or "sink" not in labels:
            continue
        entries.setdefault(labels["sink"], {})
        kind = "planned" if "planned" in words else "now" if "now" in words else None
        if kind and "corner" in labels:
            entries[labels["sink"]].setdefault(kind, {})[labels["corner"]] = value
    return entries


def untouched_masters(run):
    before = {sink["id"]: sink["insertion"] for sink in run.base_problem["sinks"]}
    masters = {sink["master"] for sink in run.problem["sinks"]}
    masters -= {sink["master"] for sink in run.problem["sinks"]
                if sink["insertion"] != before[sink["id"]]}
    return masters


def trunks(run):
    if "trunks" not in run.cached:
        run.cached["trunks"] = (eco.Trunk(run.previous(), run.base_problem),
                                eco.Trunk(run.merged(), run.problem))
    return run.cached["trunks"]


def clock_of_net(trunk, changes, net):
    driver = changes.nets[net][0]
    instance = driver.rpartition("/")[0]
    if instance in trunk.clock_of:
        return trunk.clock_of[instance]
    return next((c["name"] for c in trunk.problem["clocks"] if c["root"]["pin"] == driver), None)


def previous_totals(run):
    """Late totals of the previous plan's own report, by sink, mode and corner."""
    report = support.Report(json.loads(run.previous_report.read_text()), run.base_problem)
    return {(sink, mode, corner): report.figure("sinks", lambda t: "total" in t, sink=sink,
                                                mode=mode, corner=corner, analysis="late")
            for sink in [item["id"] for item in run.base_problem["sinks"]]
            for mode in eco.mode_names(run.base_problem) for corner in eco.corner_names(run.base_problem)}


# ==================================================================
# Outputs
# ==================================================================

@pytest.mark.parametrize("name", GOOD)
def test_eco_writes_merged_delta_and_report(good, name):
    run = good(name)
    for file in ("changes.tcl", "changes_delta.tcl", "report.json", "report.txt"):
        run.finish().file(file)
    group = run.eco_group()
    missing = {"previous", "changed", "clocks", "delta", "totals", "scratch"} - set(group)
    assert not missing, f"eco group lacks {sorted(missing)}"
    assert run.report().data.get("status") in ("ok", "outside"), run.report().data.get("status")


# ==================================================================
# Changed sinks
# ==================================================================

@pytest.mark.parametrize("name", GOOD)
def test_changed_sinks_are_those_past_half_a_ps(good, name):
    run = good(name)
    planned = run.planned().planned
    wanted = eco.changed_sinks(run.problem, run.planned())
    reported = reported_changed(run)
    assert set(reported) == wanted, f"changed {sorted(reported)}, expected {sorted(wanted)}"

    sinks = {sink["id"]: sink for sink in run.problem["sinks"]}
    for sink, entry in reported.items():
        for corner, (insertion, slew, _) in planned[sink].items():
            now = eco.insertion_at(sinks[sink], corner, slew)
            assert abs(entry["planned"][corner] - insertion) <= eco.FIGURE_TOLERANCE, \
                f"{sink} {corner}: planned {entry['planned'][corner]}, list {insertion}"
            assert abs(entry["now"][corner] - now) <= eco.FIGURE_TOLERANCE, \
                f"{sink} {corner}: now {entry['now'][corner]}, views give {now:.3f} at {slew} ps"


@pytest.mark.parametrize("name, dropped", [("ecc10_ss", "ss"), ("ecc10_ff", "ff")])
def test_one_corner_drop_leaves_the_other_corner(good, name, dropped):
    run = good(name)
    reported = reported_changed(run)
    assert set(reported) == ECC_SINKS, f"changed {sorted(reported)}"
    for sink, entry in reported.items():
        for corner in eco.corner_names(run.problem):
            move = entry["now"][corner] - entry["planned"][corner]
            if corner == dropped:
                wanted = 0.10 * entry["planned"][corner]
                assert abs(move - wanted) <= TOTAL_TOLERANCE, \
                    f"{sink} {corner} moved {move:.2f} ps, the views {wanted:.2f} ps"
            else:
                assert abs(move) <= eco.FIGURE_TOLERANCE, f"{sink} {corner} moved {move:.2f} ps"


def test_drop_under_half_a_ps_is_not_a_change(good):
    run = good("ecc10_ss")
    assert "u_fe/clk_ctrl" not in reported_changed(run)


def test_mirrored_instance_drop(good):
    run = good("ecc2")
    instance = next(item for item in run.problem["instances"] if item["name"] == "u_ecc2")
    assert instance["orient"] in ("MY", "MX"), "u_ecc2 is not mirrored in the chip case"
    assert set(reported_changed(run)) == {"u_ecc2/clk_ctrl"}

    merged = run.merged()
    sink = next(s for s in run.problem["sinks"] if s["id"] == "u_ecc2/clk_ctrl")
    for corner, (insertion, slew, _) in merged.planned[sink["id"]].items():
        assert abs(insertion - eco.insertion_at(sink, corner, slew)) <= 0.01, \
            f"planned {insertion} at {corner} is not the new view at {slew} ps"

    # The mirrored pin lies on the east edge of its block.
    net = next(name for name, (_, loads) in merged.nets.items() if sink["id"] in loads)
    points = [eco.simplified(coordinates) for _, _, coordinates in merged.guides[net]][0]
    distance = min(math.hypot(x - sink["x"], y - sink["y"]) for x, y in points)
    assert distance <= PIN_TOLERANCE, f"{net} guide ends {distance:.2f} um from {sink['id']}"


# ==================================================================
# Levels
# ==================================================================

@pytest.mark.parametrize("name", GOOD)
def test_levels_edges_and_reasons(good, name):
    run = good(name)
    for clock in clock_names(run.problem):
        chosen = level(run, clock)
        failures = reasons(run, clock)
        edges = eco_figure(run, {"clocks", "edges"}, clock=clock)
        assert edges >= 0 and edges == int(edges), f"{clock} edges {edges}"
        if chosen == "kept":
            assert edges == 0 and not failures, f"{clock} kept with {edges} edges and {failures}"
        if chosen == "local":
            assert not failures, f"{clock} closed locally but gives {failures}"
        for lower in eco.LEVELS[1:eco.LEVELS.index(chosen)]:
            assert any(lower in reason for reason in failures), \
                f"{clock} at {chosen} gives no reason for the {lower} level: {failures}"


@pytest.mark.parametrize("name", GOOD)
def test_source_clock_is_kept_when_its_drop_spread_is_inside_target(good, name):
    run = good(name)
    spreads = total_spreads(run, "drop", SOURCE_CLOCK)
    over = {key: value for key, value in spreads.items()
            if value > support.planning_target(run.problem, SOURCE_CLOCK, key[0]) + 0.005}
    chosen = level(run, SOURCE_CLOCK)
    if over:
        assert chosen != "kept", f"{SOURCE_CLOCK} kept with drop spreads {over}"
    else:
        assert chosen == "kept", f"{SOURCE_CLOCK} at {chosen} with drop spreads {spreads}"


def test_drop_inside_window_over_target_is_edited(good):
    run = good("ecc10")
    spreads = total_spreads(run, "drop", SOURCE_CLOCK)
    report = run.report()
    between = [key for key, value in spreads.items()
               if support.planning_target(run.problem, SOURCE_CLOCK, key[0]) < value
               <= report.window(SOURCE_CLOCK, key[0], key[1], "late")]
    assert between, f"the case does not put the drop between target and window: {spreads}"
    assert all(value <= report.window(SOURCE_CLOCK, mode, corner, "late")
               for (mode, corner), value in spreads.items()), f"a drop spread leaves the window: {spreads}"
    assert level(run, SOURCE_CLOCK) != "kept"
    for (mode, corner), value in total_spreads(run, "after", SOURCE_CLOCK).items():
        target = support.planning_target(run.problem, SOURCE_CLOCK, mode)
        assert value <= target + 0.005, f"after spread {value:.2f} ps over {target} in {mode} at {corner}"


@pytest.mark.parametrize("name", GOOD)
def test_generated_clock_is_judged_after_its_master_is_edited(good, name):
    run = good(name)
    if level(run, SOURCE_CLOCK) != "kept":
        assert level(run, GENERATED_CLOCK) != "kept", \
            f"{SOURCE_CLOCK} was edited at {level(run, SOURCE_CLOCK)}, {GENERATED_CLOCK} reads kept"


@pytest.mark.parametrize("name", ["ecc36", "ecc10_ff"])
def test_drop_beyond_local_reach_reports_the_local_failure(good, name):
    run = good(name)
    chosen = level(run, SOURCE_CLOCK)
    assert chosen in ("target", "replan"), f"{SOURCE_CLOCK} at {chosen}"
    failures = reasons(run, SOURCE_CLOCK)
    assert any("local" in reason for reason in failures), failures
    text = run.finish().file("report.txt").read_text()
    for reason in failures:
        assert reason in text, f"reason {reason!r} is not in report.txt"


def test_local_level_edits_only_edges_of_changed_sinks(good):
    checked = 0
    for name in GOOD:
        run = good(name)
        changed = set(reported_changed(run))
        previous, merged = trunks(run)
        classes = eco.classify(run.previous(), run.merged())
        for clock in clock_names(run.problem):
            if level(run, clock) != "local":
                continue
            checked += 1
            for kind in ("moved", "resized", "removed"):
                for buffer in classes[kind]:
                    if previous.clock_of.get(buffer) == clock:
                        below = previous.below[buffer]
                        assert below <= changed, \
                            f"{name}: {buffer} {kind} at the local level, it feeds {sorted(below - changed)}"
            for buffer in classes["added"]:
                if merged.clock_of.get(buffer) == clock:
                    assert merged.below[buffer] <= changed, \
                        f"{name}: {buffer} added at the local level above {sorted(merged.below[buffer])}"
    assert checked, "no case closed a clock at the local level"


def test_kept_clock_keeps_its_trunk(good):
    checked = 0
    for name in GOOD:
        run = good(name)
        previous, merged = trunks(run)
        before, after = run.previous(), run.merged()
        classes = eco.classify(before, after)
        for clock in clock_names(run.problem):
            if level(run, clock) != "kept":
                continue
            checked += 1
            moved = [b for kind in ("moved", "resized", "removed") for b in classes[kind]
                     if previous.clock_of.get(b) == clock]
            added = [b for b in classes["added"] if merged.clock_of.get(b) == clock]
            assert not moved and not added, f"{name}: kept {clock} changed {moved} and added {added}"
            for net in before.nets:
                if clock_of_net(previous, before, net) != clock:
                    continue
                assert net in after.nets, f"{name}: kept {clock} lost net {net}"
                assert eco.net_shape(after, net) == eco.net_shape(before, net), \
                    f"{name}: kept {clock} net {net} changed shape"
    assert checked, "no case kept a clock"


@pytest.mark.parametrize("name", GOOD)
def test_eco_ends_inside_every_planning_target(good, name):
    run = good(name)
    report = run.report()
    assert report.data["status"] == "ok", report.data["status"]
    for clock in clock_names(run.problem):
        for mode in eco.mode_names(run.problem):
            target = support.planning_target(run.problem, clock, mode)
            for corner in eco.corner_names(run.problem):
                value = report.spread(clock, mode, corner, "late")
                assert value <= target + 0.005, f"{clock} {mode} {corner} spread {value} over {target}"


# ==================================================================
# Totals
# ==================================================================

@pytest.mark.parametrize("name", GOOD)
def test_after_totals_are_the_reported_totals(good, name):
    run = good(name)
    report = run.report()
    for sink in run.problem["sinks"]:
        for mode in eco.mode_names(run.problem):
            for corner in eco.corner_names(run.problem):
                for which in ("before", "drop", "scratch"):
                    total(run, which, sink["id"], mode, corner)
                after = total(run, "after", sink["id"], mode, corner)
                planned = report.figure("sinks", lambda t: "total" in t, sink=sink["id"],
                                        mode=mode, corner=corner, analysis="late")
                assert abs(after - planned) <= eco.FIGURE_TOLERANCE, \
                    f"{sink['id']} {mode} {corner}: after {after}, sinks group {planned}"
    for clock in clock_names(run.problem):
        for (mode, corner), value in total_spreads(run, "after", clock).items():
            reported = report.spread(clock, mode, corner, "late")
            assert abs(value - reported) <= TOTAL_TOLERANCE, \
                f"{clock} {mode} {corner}: after totals spread {value:.2f}, clocks group {reported}"


@pytest.mark.parametrize("name", GOOD)
def test_drop_totals_add_the_new_insertion(good, name):
    run = good(name)
    changed = reported_changed(run)
    untouched = untouched_masters(run)

    # Half a ps covers the sink's slew on the rebuilt trunk against its planned slew.
    for sink in run.problem["sinks"]:
        for mode in eco.mode_names(run.problem):
            for corner in eco.corner_names(run.problem):
                move = total(run, "drop", sink["id"], mode, corner) - total(run, "before", sink["id"], mode, corner)
                if sink["id"] in changed:
                    wanted = changed[sink["id"]]["now"][corner] - changed[sink["id"]]["planned"][corner]
                elif sink["master"] in untouched:
                    wanted = 0.0
                else:
                    continue
                assert abs(move - wanted) <= eco.CHANGE_LIMIT, \
                    f"{sink['id']} {mode} {corner}: drop adds {move:.2f} ps, the views {wanted:.2f} ps"


LANES_MISS = pytest.mark.xfail(strict=True, reason=("listed miss: the eco times the previous trunk on its guides, which carry the lane moves, "
                           "while the previous plan's own figures lack the lanes' wire (design review J3)"))


@LANES_MISS
@pytest.mark.parametrize("name", GOOD)
def test_before_totals_are_the_previous_plan_totals(good, name):
    run = good(name)
    wrong = []
    for (sink, mode, corner), value in previous_totals(run).items():
        before = total(run, "before", sink, mode, corner)
        if abs(before - value) > TOTAL_TOLERANCE:
            wrong.append(f"{sink} {mode} {corner}: before {before}, previous report {value}")
    assert not wrong, "\n".join(wrong)


@LANES_MISS
def test_unchanged_sinks_keep_their_totals(good):
    """Sinks of masters with their old views whose whole path the eco left alone."""
    checked, wrong = 0, []
    for name in GOOD:
        run = good(name)
        previous, merged = trunks(run)
        untouched = untouched_masters(run)
        for sink in run.problem["sinks"]:
            if sink["master"] not in untouched:
                continue
            before_nets = previous.path_nets(sink["id"])
            after_nets = merged.path_nets(sink["id"])
            if before_nets != after_nets or any(
                    eco.net_shape(run.previous(), net) != eco.net_shape(run.merged(), net)
                    for net in before_nets):
                continue
            if any(b not in merged.buffers or eco.place(merged.buffers[b]) != eco.place(previous.buffers[b])
                   or merged.buffers[b].master != previous.buffers[b].master
                   for b in previous.path_buffers(sink["id"])):
                continue
            checked += 1
            for mode in eco.mode_names(run.problem):
                for corner in eco.corner_names(run.problem):
                    before = total(run, "before", sink["id"], mode, corner)
                    after = total(run, "after", sink["id"], mode, corner)
                    if abs(after - before) > TOTAL_TOLERANCE:
                        wrong.append(f"{name}: {sink['id']} {mode} {corner} before {before}, after {after}")
    assert checked, "no sink of an untouched master kept its whole path"
    assert not wrong, "\n".join(wrong)


@pytest.mark.parametrize("name", GOOD)
def test_scratch_plan_figures(good, name):
    run = good(name)
    assert eco_value(run, {"scratch", "status"}) in ("ok", "outside", "bound")
    buffers = eco_figure(run, {"scratch", "buffers"})
    kept = eco_figure(run, {"scratch", "kept"})
    assert 0 <= kept <= min(buffers, len(run.previous().buffers)), f"scratch keeps {kept} of {buffers}"
    for clock in clock_names(run.problem):
        worst = max(total_spreads(run, "scratch", clock).values())
        value = eco_figure(run, {"scratch", "spread"}, clock=clock)
        assert abs(value - worst) <= TOTAL_TOLERANCE, \
            f"{clock}: scratch spread {value}, its totals spread up to {worst:.2f}"


# ==================================================================
# Merged list
# ==================================================================

@pytest.mark.parametrize("name", GOOD)
def test_merged_list_is_a_full_version_2_list(good, name):
    run = good(name)
    merged = run.merged()
    names = merged.names()
    assert names[0] == "egeria::begin" and names[-1] == "egeria::commit"
    assert merged.commands[0][2] == ["full", "2"], merged.commands[0][2]
    assert "egeria::remove" not in names
    assert eco.expected_trunk(merged) == {}, "the merged list expects a trunk"
    assert merged.fingerprint == run.problem["fingerprint"]
    prefix = run.problem["settings"]["prefix"]
    buffers = [buffer.name for buffer in merged.buffers]
    assert len(buffers) == len(set(buffers)), "a buffer name is used twice"
    assert all(name.startswith(prefix) for name in buffers + list(merged.nets))


@pytest.mark.parametrize("name", GOOD)
def test_merged_list_keeps_offsets_and_plans_the_new_views(good, name):
    run = good(name)
    previous, merged = run.planned().planned, run.merged().planned
    sinks = {sink["id"]: sink for sink in run.problem["sinks"]}
    assert set(merged) == set(sinks), f"planned lines for {sorted(set(merged) ^ set(sinks))}"
    for sink, corners in merged.items():
        assert set(corners) == set(eco.corner_names(run.problem)), f"{sink}: corners {sorted(corners)}"
        for corner, (insertion, slew, offset) in corners.items():
            assert abs(offset - previous[sink][corner][2]) <= 0.001, \
                f"{sink} {corner}: offset {offset}, previous {previous[sink][corner][2]}"
            now = eco.insertion_at(sinks[sink], corner, slew)
            assert abs(insertion - now) <= 0.01, f"{sink} {corner}: planned {insertion}, views {now:.3f}"


@pytest.mark.parametrize("name", GOOD)
def test_merged_list_reaches_every_sink_with_configured_buffers(good, name):
    run = good(name)
    _, merged = trunks(run)
    masters = eco.buffer_masters(run.problem)
    unknown = [(b.name, b.master) for b in run.merged().buffers if b.master not in masters]
    assert not unknown, f"buffers of unconfigured masters {unknown}"
    for clock in run.problem["clocks"]:
        reached = sorted(merged.walk(clock["name"], clock["root"]["pin"]))
        assert reached == sorted(clock_sinks(run.problem, clock["name"])), \
            f"{clock['name']} reaches {reached}"
    assert set(merged.clock_of) == set(merged.buffers), \
        f"buffers off every tree {sorted(set(merged.buffers) - set(merged.clock_of))}"


@pytest.mark.parametrize("name", GOOD)
def test_merged_list_has_one_guide_per_net(good, name):
    run = good(name)
    merged = run.merged()
    pairs = {tuple(pair) for pair in run.problem["pairs"]}
    assert set(merged.guides) == set(merged.nets), sorted(set(merged.guides) ^ set(merged.nets))
    for net, guides in merged.guides.items():
        assert len(guides) == 1 and (guides[0][0], guides[0][1]) in pairs, f"{net}: {guides}"


# ==================================================================
# Previous list and delta classes in the report
# ==================================================================

@pytest.mark.parametrize("name", GOOD)
def test_report_counts_the_previous_list(good, name):
    run = good(name)
    assert eco_figure(run, {"previous", "buffers"}) == len(run.previous().buffers)
    assert eco_figure(run, {"previous", "nets"}) == len(run.previous().nets)
    assert eco_figure(run, {"previous", "moved", "to", "free", "sites"}) == 0


@pytest.mark.parametrize("name", GOOD)
def test_report_delta_classes_match_the_two_lists(good, name):
    run = good(name)
    classes = eco.classify(run.previous(), run.merged())
    for kind in eco.CLASSES:
        value = eco_value(run, {"delta", kind})
        assert isinstance(value, list), f"delta {kind} is {value!r}"
        assert sorted(value) == sorted(classes[kind]), \
            f"delta {kind}: report {sorted(value)}, lists {sorted(classes[kind])}"


@pytest.mark.parametrize("name", GOOD)
def test_report_delta_nets_are_the_restated_nets(good, name):
    run = good(name)
    value = eco_value(run, {"delta", "nets"})
    assert sorted(value) == sorted(run.delta().nets), \
        f"report {sorted(value)}, delta list {sorted(run.delta().nets)}"


@pytest.mark.parametrize("name", GOOD)
def test_report_wire_of_a_kept_clock_is_unchanged(good, name):
    run = good(name)
    for clock in clock_names(run.problem):
        before = eco_figure(run, {"delta", "wire", "before"}, clock=clock)
        after = eco_figure(run, {"delta", "wire", "after"}, clock=clock)
        assert before > 0 and after > 0, f"{clock} wire {before} and {after}"
        if level(run, clock) == "kept":
            assert abs(after - before) <= 0.1, f"kept {clock} wire {before} -> {after}"


@pytest.mark.parametrize("name", GOOD)
def test_report_text_gives_levels_and_changed_sinks(good, name):
    run = good(name)
    lines = run.finish().file("report.txt").read_text().splitlines()
    for clock in clock_names(run.problem):
        chosen = level(run, clock)
        assert any(clock in line.split() and chosen in line.split() for line in lines), \
            f"no line of report.txt gives {clock} at {chosen}"
    text = "\n".join(lines)
    for sink in reported_changed(run):
        assert sink in text, f"changed sink {sink} is not in report.txt"


# ==================================================================
# Previous list versions and a second drop
# ==================================================================

def test_version_1_list_with_report_is_accepted(good):
    first, second = good("ecc10"), good("v1")
    assert second.previous().planned == {}, "the version 1 list carries planned lines"
    assert set(reported_changed(second)) == set(reported_changed(first)) == ECC_SINKS
    assert eco.expected_trunk(second.delta()) == eco.expected_trunk(first.delta())


def test_second_drop_on_a_merged_list(good):
    first, second = good("ecc10"), good("twice")
    assert set(reported_changed(second)) == {"u_fe/clk_ctrl"}
    wanted = {b.name: (b.master, eco.place(b)) for b in first.merged().buffers}
    assert eco.expected_trunk(second.delta()) == wanted


def test_buffer_on_a_placed_cell_moves_to_a_free_site_nearby(good):
    run = good("blocked")
    assert eco_figure(run, {"previous", "moved", "to", "free", "sites"}) == 1
    old = next(b for b in run.previous().buffers if b.name == BLOCKED_BUFFER)
    new = next((b for b in run.merged().buffers if b.name == BLOCKED_BUFFER), None)
    assert new is not None, f"{BLOCKED_BUFFER} lost its name"
    assert BLOCKED_BUFFER in eco_value(run, {"delta", "moved"})
    distance = math.hypot(new.x - old.x, new.y - old.y)
    assert 0 < distance <= SITE_RADIUS, f"{BLOCKED_BUFFER} moved {distance:.2f} um"

    width = eco.buffer_masters(run.problem)[new.master]["width"]
    hosts = [row for row in run.problem["rows"]
             if abs(row["y"] - new.y) <= GRID_TOLERANCE
             and row["x0"] - GRID_TOLERANCE <= new.x and new.x + width <= row["x1"] + GRID_TOLERANCE]
    assert hosts, f"{BLOCKED_BUFFER} at ({new.x}, {new.y}) lies in no free row interval"
    steps = (new.x - hosts[0]["x0"]) / hosts[0]["site_width"]
    assert abs(steps - round(steps)) * hosts[0]["site_width"] <= GRID_TOLERANCE, f"{BLOCKED_BUFFER} is off the site grid"
