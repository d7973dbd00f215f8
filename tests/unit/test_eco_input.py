# ------------------------------------------------------------------
# test_eco_input.py: previous lists that plan --previous must refuse
# ------------------------------------------------------------------

import pytest

import support
from eco_cases import DROPPED_LOAD, UNKNOWN_BUFFER, EcoRuns

FULL_BUILD = {"v1_no_report", "v2_no_planned", "instances", "pins", "abstracts", "unreached_sink"}

# What each error line must name besides the rule
CULPRITS = {
    "delta_kind": "delta",
    "real_delta": "delta",
    "planned_missing": DROPPED_LOAD,
    "instances": "instances",
    "pins": "pins",
    "abstracts": "abstracts",
    "unknown_master": UNKNOWN_BUFFER,
    "unreached_sink": DROPPED_LOAD,
}


@pytest.mark.parametrize("name", EcoRuns.BAD)
def test_bad_previous_list_exits_2_with_one_error_and_no_file(ecos, name):
    run = ecos(name).finish()
    assert run.status == 2, run.describe()
    lines = run.error_lines()
    assert len(lines) == 1 and lines[0].startswith(support.ERROR_PREFIX), lines
    assert run.written_files() == [], f"files written: {run.written_files()}"


@pytest.mark.parametrize("name", sorted(FULL_BUILD))
def test_error_asks_for_a_full_build(ecos, name):
    text = " ".join(ecos(name).finish().error_lines()).lower()
    assert "full build" in text, f"{name}: {text!r}"


@pytest.mark.parametrize("name", sorted(CULPRITS))
def test_error_names_the_culprit(ecos, name):
    text = " ".join(ecos(name).finish().error_lines())
    assert CULPRITS[name].lower() in text.lower(), f"{CULPRITS[name]} not named in {text!r}"
