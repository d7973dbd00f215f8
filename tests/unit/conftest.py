# ------------------------------------------------------------------
# conftest.py: shared planner runs for the unit tests
# ------------------------------------------------------------------

import pytest

import eco_cases
import support


@pytest.fixture(scope="session")
def planned(tmp_path_factory):
    """Plans a named case of make_problems once per session."""
    runs = {}

    def plan(name):
        if name not in runs:
            problem = support.make_problems.CASES[name]()
            runs[name] = support.run_plan(problem, tmp_path_factory.mktemp(name))
        return runs[name]

    return plan


@pytest.fixture(scope="session")
def chip_run(planned):
    run = planned("chip")
    run.require_success()
    return run


@pytest.fixture(scope="session")
def ecos(chip_run, tmp_path_factory):
    """Eco runs on the chip's list, started together once per session."""
    return eco_cases.EcoRuns(chip_run, tmp_path_factory)
