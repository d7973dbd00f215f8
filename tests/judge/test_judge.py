# ------------------------------------------------------------------
# test_judge.py: the judged baseline holds consistent figures
# ------------------------------------------------------------------

import os

import pytest


def test_every_section_is_filled(judged):
    data = judged["data"]
    for key in ("balance", "lag", "flat", "registers", "trunk", "placement", "area", "bars"):
        assert data[key], key
    assert os.path.isfile(judged["work"] / "judge.txt")


def test_balance_covers_both_modes_corners_and_analyses(judged):
    data = judged["data"]
    seen = {(item["mode"], item["corner"], item["analysis"]) for item in data["balance"]}
    corners = [corner["name"] for corner in data["corners"]]
    assert seen == {(mode, corner, analysis) for mode in ("func", "bypass") for corner in corners
                    for analysis in ("late", "early")}


def test_spread_and_window_follow_from_the_sinks(judged):
    for item in judged["data"]["balance"]:
        totals = [row["total"] for row in item["sinks"]]
        for row in item["sinks"]:
            assert row["total"] == pytest.approx(row["arrival"] + row["insertion"], abs=0.002)
        assert item["spread"] == pytest.approx(max(totals) - min(totals), abs=0.002)
        assert item["window"] == pytest.approx(0.05 * item["period"])
        assert item["pass"] == (item["spread"] <= item["window"])


def test_late_arrival_is_not_before_early(judged):
    late = {}
    early = {}
    for item in judged["data"]["balance"]:
        for row in item["sinks"]:
            key = (item["clock"], item["mode"], item["corner"], row["sink"])
            (late if item["analysis"] == "late" else early)[key] = row["arrival"]
    assert late.keys() == early.keys()
    for key in late:
        assert late[key] >= early[key], key


def test_lag_is_judged_against_the_corner_window(judged):
    # mini's window, test chip specification section 11.2
    windows = {"slow": [190.0, 350.0], "fast": [90.0, 190.0]}
    for item in judged["data"]["lag"]:
        assert item["window"] == windows[item["role"]]
        assert item["pass"] == (item["window"][0] <= item["lag"] <= item["window"][1])


def test_every_partition_is_timed_flat(judged):
    data = judged["data"]
    instances = set(data["area"]["partitions"])
    timed = {(item["instance"], item["mode"], item["corner"]) for item in data["registers"]}
    for item in data["flat"]:
        assert item["setup"]["endpoints"] > 0
        assert item["hold"]["endpoints"] > 0
        assert {instance for instance, mode, corner in timed
                if (mode, corner) == (item["mode"], item["corner"])} == instances


def test_chip_area_adds_up(judged):
    area = judged["data"]["area"]
    total = area["top_area"] + sum(item["area"] for item in area["partitions"].values())
    assert area["chip_area"] == pytest.approx(total, abs=0.01)
    assert area["top_cells"] > 0
