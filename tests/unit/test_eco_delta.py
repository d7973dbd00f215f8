# ------------------------------------------------------------------
# test_eco_delta.py: the eco's delta list against its two full lists
# ------------------------------------------------------------------

import pytest

import eco_support as eco
from eco_cases import EcoRuns

GOOD = EcoRuns.DELTAS


@pytest.fixture(scope="module")
def good(ecos):
    def get(name):
        return ecos(name).require_success()
    return get


def given(run):
    """Buffers that the delta must give again or anew: moved, resized and added."""
    classes = eco.classify(run.previous(), run.merged())
    return classes["moved"] | classes["resized"] | classes["added"]


def required_nets(run):
    """Merged nets that the delta must restate."""
    previous, merged = run.previous(), run.merged()
    classes = eco.classify(previous, merged)
    touched = given(run) | classes["removed"]
    required = set()
    for name, (driver, loads) in merged.nets.items():
        pins = [driver] + list(loads)
        if name not in previous.nets or eco.net_form(previous, name) != eco.net_form(merged, name):
            required.add(name)
        elif any(pin.rpartition("/")[0] in touched for pin in pins):
            required.add(name)
    return required


# ==================================================================
# Form
# ==================================================================

@pytest.mark.parametrize("name", GOOD)
def test_delta_list_form(good, name):
    run = good(name)
    delta, merged = run.delta(), run.merged()
    names = delta.names()
    assert names[0] == "egeria::begin" and names[-1] == "egeria::commit"
    assert names.count("egeria::begin") == names.count("egeria::commit") == 1
    assert delta.commands[0][2] == ["delta", "2"], delta.commands[0][2]
    assert names.count("egeria::fingerprint") == 1 and names.count("egeria::expect_trunk") == 1
    assert delta.fingerprint == run.problem["fingerprint"], "the delta does not carry the eco's fingerprint"
    assert delta.planned == merged.planned, "the delta's planned lines differ from the merged list's"
    assert set(delta.planned) == {sink["id"] for sink in run.problem["sinks"]}


@pytest.mark.parametrize("name", GOOD)
def test_expect_trunk_names_every_previous_buffer(good, name):
    run = good(name)
    wanted = {b.name: (b.master, eco.place(b)) for b in run.previous().buffers}
    got = eco.expected_trunk(run.delta())
    assert got == wanted, (f"missing {sorted(set(wanted) - set(got))}, extra {sorted(set(got) - set(wanted))}, "
                           f"other {sorted(n for n in set(got) & set(wanted) if got[n] != wanted[n])}")


# ==================================================================
# Buffers
# ==================================================================

@pytest.mark.parametrize("name", GOOD)
def test_every_moved_resized_or_dropped_buffer_is_removed(good, name):
    run = good(name)
    classes = eco.classify(run.previous(), run.merged())
    removed = eco.removed_names(run.delta())
    assert len(removed) == len(set(removed)), f"a buffer is removed twice: {removed}"
    wanted = classes["moved"] | classes["resized"] | classes["removed"]
    assert set(removed) == wanted, \
        f"not removed {sorted(wanted - set(removed))}, removed but kept {sorted(set(removed) - wanted)}"


@pytest.mark.parametrize("name", GOOD)
def test_delta_buffers_are_moved_resized_or_new(good, name):
    run = good(name)
    previous = {b.name: b for b in run.previous().buffers}
    merged = {b.name: b for b in run.merged().buffers}
    lines = {b.name: b for b in run.delta().buffers}
    assert len(lines) == len(run.delta().buffers), "a buffer is given twice"
    for buffer in lines.values():
        if buffer.name in previous:
            old = previous[buffer.name]
            assert (old.master, eco.place(old)) != (buffer.master, eco.place(buffer)), \
                f"{buffer.name} is given again unchanged"
        assert buffer.name in merged, f"{buffer.name} is not in the merged list"
        same = merged[buffer.name]
        assert (same.master, eco.place(same), same.orient) == (buffer.master, eco.place(buffer), buffer.orient), \
            f"{buffer.name} differs from the merged list"
    assert set(lines) == given(run), f"buffers not given {sorted(given(run) - set(lines))}"


# ==================================================================
# Nets and names
# ==================================================================

@pytest.mark.parametrize("name", GOOD)
def test_restated_nets_follow_the_rule(good, name):
    run = good(name)
    previous, merged, delta = run.previous(), run.merged(), run.delta()
    required = required_nets(run)
    missing = sorted(required - set(delta.nets))
    assert not missing, f"nets not restated: {missing}"
    for net in delta.nets:
        assert net in merged.nets, f"{net} is restated but is not in the merged list"
        assert eco.net_form(delta, net) == eco.net_form(merged, net), f"{net} differs from the merged list"
        if net not in required:
            pytest.fail(f"{net} is restated with its driver, loads and guide unchanged")


@pytest.mark.parametrize("name", GOOD)
def test_net_names_follow_the_driver_pin(good, name):
    run = good(name)
    before = {driver: net for net, (driver, _) in run.previous().nets.items()}
    wrong = [f"{net} from {driver}, previously {before[driver]}"
             for net, (driver, _) in run.merged().nets.items()
             if driver in before and before[driver] != net]
    assert not wrong, "; ".join(wrong)


@pytest.mark.parametrize("name", GOOD)
def test_new_names_are_above_the_highest_in_use(good, name):
    run = good(name)
    previous, merged = run.previous(), run.merged()
    old_nets = {driver for driver, _ in previous.nets.values()}
    highest = {}
    for item in [b.name for b in previous.buffers] + list(previous.nets):
        stem, number = eco.name_number(item)
        if number is not None:
            highest[stem] = max(highest.get(stem, -1), number)
    for buffer in eco.classify(previous, merged)["added"]:
        stem, number = eco.name_number(buffer)
        assert buffer not in previous.nets, f"new buffer {buffer} takes a previous net's name"
        assert number is not None and number > highest.get(stem, -1), \
            f"new buffer {buffer} is not above {stem}{highest.get(stem)}"
    for net, (driver, _) in merged.nets.items():
        if driver not in old_nets:
            assert net not in previous.nets, f"net {net} from new driver {driver} reuses a previous name"
            assert net not in {b.name for b in previous.buffers}, f"net {net} takes a buffer's name"


@pytest.mark.parametrize("name", GOOD)
def test_chains_keep_their_names_in_order(good, name):
    """On an edge that both trees hold, buffer i of the chain keeps buffer i's name."""
    run = good(name)
    levels = {}
    for labels, field, value in run.report().leaves("eco"):
        if field.endswith("level") and "clock" in labels:
            levels[labels["clock"]] = value
    before = eco.Trunk(run.previous(), run.base_problem).edges()
    after = eco.Trunk(run.merged(), run.problem).edges()
    previous_names = {b.name for b in run.previous().buffers}
    for key, chain in after.items():
        if levels.get(key[0]) == "replan" or key not in before:
            continue
        old = before[key]
        for index, buffer in enumerate(chain):
            if index < len(old):
                assert buffer == old[index], \
                    f"edge to {sorted(key[1])[:3]}: buffer {index} is {buffer}, previously {old[index]}"
            else:
                assert buffer not in previous_names, \
                    f"edge to {sorted(key[1])[:3]}: extra buffer {buffer} takes a previous name"


@pytest.mark.parametrize("name", GOOD)
def test_replanned_buffer_on_a_previous_buffer_takes_its_name(good, name):
    run = good(name)
    previous = {(b.master, eco.place(b)): b.name for b in run.previous().buffers}
    wrong = [f"{b.name} lands on {previous[(b.master, eco.place(b))]}"
             for b in run.merged().buffers
             if (b.master, eco.place(b)) in previous and previous[(b.master, eco.place(b))] != b.name]
    assert not wrong, "; ".join(wrong)


# ==================================================================
# Replay
# ==================================================================

@pytest.mark.parametrize("name", GOOD)
def test_delta_on_the_previous_list_gives_the_merged_list(good, name):
    run = good(name)
    buffers, nets, guides = eco.apply_delta(run.previous(), run.delta())
    want_buffers, want_nets, want_guides = eco.list_state(run.merged())
    assert buffers == want_buffers, \
        (f"missing {sorted(set(want_buffers) - set(buffers))}, extra {sorted(set(buffers) - set(want_buffers))}, "
         f"other {sorted(n for n in set(buffers) & set(want_buffers) if buffers[n] != want_buffers[n])}")
    wrong = sorted(n for n in set(nets) | set(want_nets) if nets.get(n) != want_nets.get(n))
    assert not wrong, "nets differ: " + "; ".join(f"{n} {nets.get(n)} against {want_nets.get(n)}" for n in wrong)
    wrong = sorted(n for n in set(guides) | set(want_guides) if guides.get(n) != want_guides.get(n))
    assert not wrong, f"guides differ on {wrong}"
