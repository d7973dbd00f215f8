# ------------------------------------------------------------------
# test_lag_window_source.py: judge's lag window from masters.mk
# ------------------------------------------------------------------

import os
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "judge"))

import judge  # noqa: E402

# clk_div lag window per size, in ps (test chip, 11.2)
LAG_WINDOWS = {
    "full": {"slow": (340.0, 500.0), "fast": (180.0, 280.0)},
    "mini": {"slow": (190.0, 350.0), "fast": (90.0, 190.0)},
}


def test_judge_is_the_judge_script():
    # The repository root also holds a judge folder, which would import as an empty package.
    assert os.path.realpath(judge.__file__) == os.path.join(os.path.realpath(REPO), "judge", "judge.py")


@pytest.mark.parametrize("size", sorted(LAG_WINDOWS))
def test_window_matches_the_specification(size):
    assert judge.lag_window(size) == LAG_WINDOWS[size]


@pytest.mark.parametrize("size", sorted(LAG_WINDOWS))
def test_window_values_are_numbers_in_order(size):
    window = judge.lag_window(size)
    assert sorted(window) == ["fast", "slow"]
    for role, bounds in window.items():
        assert isinstance(bounds, tuple) and len(bounds) == 2, f"{role}: {bounds!r}"
        assert all(isinstance(value, float) for value in bounds), f"{role}: {bounds!r}"
        assert bounds[0] <= bounds[1], f"{role}: {bounds!r}"


@pytest.mark.parametrize("size", ["huge", "Mini", "", "full mini"])
def test_unknown_size_is_refused(size):
    with pytest.raises(judge.JudgeError):
        judge.lag_window(size)


@pytest.mark.parametrize("line", ["LAG_WINDOW_mini = 190 350 90",
                                  "LAG_WINDOW_mini = 350 190 90 190",
                                  "LAG_WINDOW_mini = 190 350 90 fast"])
def test_malformed_entry_is_refused(tmp_path, monkeypatch, line):
    settings = tmp_path / "flow" / "partition" / "masters.mk"
    settings.parent.mkdir(parents=True)
    settings.write_text(f"LAG_WINDOW_full = 340 500 180 280\n{line}\n")
    monkeypatch.setattr(judge, "REPO", str(tmp_path))
    assert judge.lag_window("full") == LAG_WINDOWS["full"]
    with pytest.raises(judge.JudgeError):
        judge.lag_window("mini")
