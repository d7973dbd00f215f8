# ==================================================================
# Makefile: egeria-cts tool, test chip and full-size runs
# ==================================================================

SHELL  := /bin/bash
PYTHON ?= python3
export REPO := $(CURDIR)

.PHONY: help test unit smoke mini chip9 faults

help:
	@echo "test     unit tests, smoke testbench and view tests (CI)"
	@echo "mini     mini chip end to end: partitions, baseline, tool, judge (CI)"
	@echo "chip9    nine-instance chip at full size: baseline, rerun, tool, judge"
	@echo "faults   planted-fault campaign of the fault table (CI)"

# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

unit:
	$(PYTHON) -m pytest tests/unit -q

smoke:
	bash tests/cases/tb/run.sh

test: unit smoke

-include flow/partition.mk
-include flow/top.mk
-include judge/judge.mk
