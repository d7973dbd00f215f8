# ------------------------------------------------------------------
# test_hold.py: model hold at partition inputs against flat timing
# ------------------------------------------------------------------

import pytest

from partition_timing import MASTERS, View, compare_interface, interface_hold_gaps, model_arcs

TOLERANCE_PS = 5.0
CORNER = "fast"

# Clock pin slews at FF: 30 ps lies inside the 23 to 66 ps that the
# tool's trunk delivers on chip9, and 110 ps inside the 31 to 215 ps of
# the stock tree, both between points of the views' slew index.
SLEWS_PS = (30.0, 110.0)


@pytest.mark.parametrize("master", MASTERS)
def test_model_hold_matches_flat_partition(master):
    view = View(master, CORNER)
    inputs = model_arcs(view.library, ("hold_rising", "hold_falling"))
    assert inputs, f"{view.library} has no hold arc"

    compared, missing = compare_interface(view, "min", SLEWS_PS, inputs)
    assert not missing, f"{len(missing)} arcs timed on one side only: " + ", ".join(missing[:10])
    gaps = interface_hold_gaps(compared, TOLERANCE_PS)
    worst = max(compared, key=lambda label: abs(compared[label][0] - compared[label][1]))
    print(f"{master}: {len(compared)} slacks, worst {worst} "
          f"{compared[worst][0] - compared[worst][1]:+.2f} ps")
    assert not gaps, f"{len(gaps)} of {len(compared)} slacks apart: " + \
        ", ".join(f"{label} {gap:+.1f} ps" for label, gap in
                  sorted(gaps.items(), key=lambda item: -abs(item[1]))[:10])


def test_interface_hold_gaps_flags_only_pairs_outside_tolerance():
    pairs = {"u_ch0/cmd_valid": (12.0, 8.5), "u_ecc0/rd_code[3]": (3.0, -4.0)}
    assert interface_hold_gaps(pairs, TOLERANCE_PS) == {"u_ecc0/rd_code[3]": 7.0}
    with pytest.raises(ValueError):
        interface_hold_gaps({}, TOLERANCE_PS)
