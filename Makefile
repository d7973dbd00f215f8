# ==================================================================
# Makefile: egeria-cts tool, test chip and full-size runs
# ==================================================================

SHELL  := /bin/bash
PYTHON ?= python3
export REPO := $(CURDIR)

.PHONY: help ci test unit smoke constraints mock faults

help:
	@echo "ci       everything CI runs: test, mock and faults"
	@echo "test     smoke testbench, planner unit tests and the constraints test"
	@echo "mock     the OpenROAD side on its mock top: extract, replay, refine, trunk check"
	@echo "faults   planted-fault campaign of the fault table"
	@echo "parts, top-base, top-tool, judge: see flow/partition.mk, flow/top.mk, judge/judge.mk"

# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

ci: test mock faults

unit:
	$(PYTHON) -m pytest tests/unit -q

constraints:
	$(PYTHON) -m pytest tests/flow -q

smoke:
	bash tests/cases/tb/run.sh

test: smoke unit constraints

mock:
	$(PYTHON) tests/cases/mock/run_mock.py

faults:
	$(PYTHON) tests/faults/run.py

-include flow/partition.mk
-include flow/top.mk
-include judge/judge.mk
