# ==================================================================
# Makefile: egeria-cts tool, test chip and full-size runs
# ==================================================================

SHELL  := /bin/bash
PYTHON ?= python3
export REPO := $(CURDIR)

.PHONY: help ci test unit smoke constraints mock faults chip results

help:
	@echo "ci       everything CI runs: test, mock and faults"
	@echo "test     smoke testbench, planner unit tests and the constraints test"
	@echo "mock     the OpenROAD side on its mock top: extract, replay, refine, trunk check"
	@echo "faults   planted-fault campaign of the fault table"
	@echo "chip     one size end to end: partitions, baseline, rerun, tool run, judge, trunk checks, calibration"
	@echo "results  chip at both sizes (several hours)"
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

# ------------------------------------------------------------------
# Full-size and mini results
# ------------------------------------------------------------------
# The trunk check must fail on the baseline, whose clock nets the stock
# builder made, and pass on the tool's run.
chip:
	@test -n "$(SIZE)" || { echo "chip needs SIZE=mini or SIZE=full"; exit 2; }
	$(MAKE) parts SIZE=$(SIZE)
	$(MAKE) top-base ARR=$(or $(ARR),chip9) SIZE=$(SIZE)
	$(MAKE) top-rerun ARR=$(or $(ARR),chip9) SIZE=$(SIZE)
	$(MAKE) top-egeria ARR=$(or $(ARR),chip9) SIZE=$(SIZE)
	$(MAKE) judge-all ARR=$(or $(ARR),chip9) SIZE=$(SIZE)
	! $(MAKE) top-trunk-check ARR=$(or $(ARR),chip9) SIZE=$(SIZE) RUN=base
	$(MAKE) top-trunk-check ARR=$(or $(ARR),chip9) SIZE=$(SIZE) RUN=tool
	CALIBRATION_SIZE=$(SIZE) $(PYTHON) -m pytest tests/calibration -q

results:
	$(MAKE) chip SIZE=mini
	$(MAKE) chip SIZE=full

-include flow/partition.mk
-include flow/top.mk
-include judge/judge.mk
