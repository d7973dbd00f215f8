# ------------------------------------------------------------------
# test_hold.py: model hold at partition inputs against flat timing
# ------------------------------------------------------------------

import pytest

from partition_timing import (DATA_SLEWS_PS, MASTERS, View, check_arcs, check_table_problems,
                              compare_interface, describe, interface_hold_gaps,
                              worst_by_data_slew)

TOLERANCE_PS = 5.0
CORNER = "fast"

# Clock pin slews at FF: 30 ps lies inside the 23 to 66 ps that the
# tool's trunk delivers on chip9, and 110 ps inside the 31 to 215 ps of
# the stock tree, both between points of the views' slew index.
SLEWS_PS = (30.0, 110.0)


@pytest.mark.parametrize("master", MASTERS)
def test_model_hold_matches_flat_partition(master):
    view = View(master, CORNER)
    arcs = check_arcs(view.library, ("hold_rising", "hold_falling"))
    inputs = list(arcs)
    assert inputs, f"{view.library} has no hold arc"

    compared, missing = compare_interface(view, "min", SLEWS_PS, DATA_SLEWS_PS, inputs)
    assert not missing, f"{len(missing)} arcs timed on one side only: " + ", ".join(missing[:10])
    gaps = interface_hold_gaps(compared, TOLERANCE_PS)
    for key in worst_by_data_slew(compared).values():
        print(f"{master}: {len(compared)} slacks, worst {describe(master, key)} "
              f"{compared[key][0] - compared[key][1]:+.2f} ps")
    assert not gaps, f"{len(gaps)} of {len(compared)} slacks apart: " + \
        ", ".join(f"{describe(master, key)} {gap:+.1f} ps" for key, gap in
                  sorted(gaps.items(), key=lambda item: -abs(item[1]))[:10])

    # Tables over clock slew alone are rejected only after the timing, so
    # that the failure still shows how far such a model's checks are off
    problems = check_table_problems(arcs, SLEWS_PS, DATA_SLEWS_PS)
    assert not problems, f"{len(problems)} check tables: " + ", ".join(problems[:10])


def test_interface_hold_gaps_flags_only_pairs_outside_tolerance():
    pairs = {"u_ch0/cmd_valid": (12.0, 8.5), "u_ecc0/rd_code[3]": (3.0, -4.0)}
    assert interface_hold_gaps(pairs, TOLERANCE_PS) == {"u_ecc0/rd_code[3]": 7.0}
    with pytest.raises(ValueError):
        interface_hold_gaps({}, TOLERANCE_PS)
