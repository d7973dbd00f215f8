# ------------------------------------------------------------------
# test_insertion.py: model insertion delay against the routed partition
# ------------------------------------------------------------------

import pytest

from partition_timing import (CORNERS, MASTERS, View, measured_generated, measured_insertion,
                              model_generated, model_insertion)

TOLERANCE_PS = 1.0
GROUPS = ("min_clock_tree_path", "max_clock_tree_path")
TABLES = {"cell_rise": "rise", "cell_fall": "fall"}


@pytest.mark.parametrize("corner", CORNERS)
@pytest.mark.parametrize("master", MASTERS)
def test_model_insertion_matches_routed_partition(master, corner):
    view = View(master, corner)
    model = model_insertion(view)
    assert model, f"{view.library} has no clock pin"

    # Both ends of each pin's slew table, measured in a fresh sta on the
    # routed netlist and this corner's SPEF
    slews = set()
    for pin, tables in model.items():
        for group in GROUPS:
            for table in TABLES:
                assert (group, table) in tables, f"{master} {corner} {pin}: no {group} {table}"
                index = tables[(group, table)][0]
                slews.update((index[0], index[-1]))
    measured = {(port, round(slew, 3), edge): figures
                for (port, slew, edge), figures in measured_insertion(view, sorted(slews)).items()}

    for pin, tables in model.items():
        expected = view.figures["pins"][pin]
        for (group, table), (index, values) in tables.items():
            for slew, value in ((index[0], values[0]), (index[-1], values[-1])):
                key = (pin, round(slew, 3), TABLES[table])
                assert key in measured, f"{master} {corner}: {pin} was not measured at {slew} ps"
                sinks, mean = measured[key]
                assert sinks == expected["registers"] + expected["sram_pins"], \
                    f"{master} {corner} {pin}: {sinks} sinks measured"
                assert abs(mean - value) <= TOLERANCE_PS, \
                    f"{master} {corner} {pin} {group} {table} at {slew} ps: " \
                    f"model {value:.2f} ps, routed partition {mean:.2f} ps"


@pytest.mark.parametrize("corner", CORNERS)
def test_divided_clock_arc_matches_routed_partition(corner):
    view = View("mc_frontend", corner)
    related, slews, loads, tables = model_generated(view, "clk_div_o")
    assert related == "clk_ctrl"
    load = loads[1]
    measured = measured_generated(view, "clk_div_o", related, load, (slews[0], slews[-1]))
    for slew, row in ((slews[0], 0), (slews[-1], -1)):
        rise, fall = measured[slew]
        for table, value in (("cell_rise", rise), ("cell_fall", fall)):
            expected = tables[table][row][1]
            assert abs(value - expected) <= TOLERANCE_PS, \
                f"mc_frontend {corner} clk_div_o {table} at {slew} ps and {load} fF: " \
                f"model {expected:.2f} ps, routed partition {value:.2f} ps"
