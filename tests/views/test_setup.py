# ------------------------------------------------------------------
# test_setup.py: model setup at partition pins against flat timing
# ------------------------------------------------------------------

import pytest

from partition_timing import (DATA_SLEWS_PS, MASTERS, View, check_arcs, check_table_problems,
                              compare_interface, describe, interface_hold_gaps, model_arcs,
                              worst_by_data_slew)

TOLERANCE_PS = 5.0
CORNER = "slow"

# Clock pin slews at SS: 45 ps lies inside the 33 to 72 ps that the
# tool's trunk delivers on chip9, and 130 ps inside the 40 to 219 ps of
# the stock tree. Neither is a point of the views' slew index, so the
# model is also read between its points.
SLEWS_PS = (45.0, 130.0)


@pytest.mark.parametrize("master", MASTERS)
def test_model_setup_matches_flat_partition(master):
    view = View(master, CORNER)
    arcs = check_arcs(view.library, ("setup_rising", "setup_falling"))
    inputs = list(arcs)
    outputs = [pair for pair in model_arcs(view.library, ("rising_edge", "falling_edge"))
               if pair[0] not in view.figures.get("generated", {})]
    assert inputs, f"{view.library} has no setup arc"
    assert outputs, f"{view.library} has no clock-to-output arc"

    compared, missing = compare_interface(view, "max", SLEWS_PS, DATA_SLEWS_PS, inputs, outputs)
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
