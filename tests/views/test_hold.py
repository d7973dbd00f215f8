# ------------------------------------------------------------------
# test_hold.py: model hold at partition inputs against flat timing
# ------------------------------------------------------------------

import pytest

import liberty_reader
from partition_timing import MASTERS, View, flat_hold_ps, interface_hold_gaps, model_hold_ps

TOLERANCE_PS = 5.0
CORNER = "fast"


def hold_pairs(view):
    """(pin, clock pin) of every input that has a hold arc in the model."""
    pairs = []
    for name, pin in liberty_reader.cell_pins(liberty_reader.read(view.library)).items():
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") == "hold_rising":
                pairs.append((name, timing.attributes["related_pin"]))
    return pairs


@pytest.mark.parametrize("master", MASTERS)
def test_model_hold_matches_flat_partition(master):
    view = View(master, CORNER)
    pairs = hold_pairs(view)
    assert pairs, f"{view.library} has no hold arc"
    flat = flat_hold_ps(view, pairs)

    compared = {}
    for pin, clock in pairs:
        model = model_hold_ps(view.library, pin, clock)
        assert (pin, clock) in flat, f"{master}: no path from {pin} to a {clock} register"
        for edge, value in model.items():
            assert edge in flat[(pin, clock)], f"{master}: {pin} {edge} has no flat path"
            # A hold constraint is the negative of the slack at zero arrival
            compared[f"{master}/{pin} {edge}"] = (-value, -flat[(pin, clock)][edge])
    gaps = interface_hold_gaps(compared, TOLERANCE_PS)
    assert not gaps, f"{len(gaps)} of {len(compared)} arcs apart: " + \
        ", ".join(f"{label} {gap:+.1f} ps" for label, gap in sorted(gaps.items())[:10])


def test_interface_hold_gaps_flags_only_pairs_outside_tolerance():
    pairs = {"u_ch0/cmd_valid": (12.0, 8.5), "u_ecc0/rd_code[3]": (3.0, -4.0)}
    assert interface_hold_gaps(pairs, TOLERANCE_PS) == {"u_ecc0/rd_code[3]": 7.0}
    with pytest.raises(ValueError):
        interface_hold_gaps({}, TOLERANCE_PS)
