# ==================================================================
# Makefile: egeria-cts tool, test chip and full-size runs
# ==================================================================

SHELL  := /bin/bash
PYTHON ?= python3
export REPO := $(CURDIR)

.PHONY: help ci checks test unit smoke constraints mock faults mini-ci chip chip-tools chip-variant chip11 release results

help:
	@echo "ci       everything CI runs: test, mock and faults beside mini end to end"
	@echo "mini-ci  mini end to end: partitions, baseline, tool run, judge of both, comparison"
	@echo "test     smoke testbench, planner unit tests and the constraints test"
	@echo "mock     the OpenROAD side on its mock top: extract, replay, refine, trunk check"
	@echo "faults   planted-fault campaign of the fault table"
	@echo "chip     one size end to end: partitions, baseline, rerun, tool run, judge, trunk checks, calibration"
	@echo "results  chip at both sizes (several hours)"
	@echo "chip-variant SIZE=.. VARIANT=ecc2  a re-hardened master: its views, top, baseline and eco run"
	@echo "chip11   SIZE=..  the eleven-partition top: nch5 front end, baseline, rerun and tool run, judged"
	@echo "release  chip9, chip9-ecc2 and chip11 at full size (RELEASE_SIZE=full), an estimated eight to nine hours"
	@echo "parts, top-base, top-tool, judge: see flow/partition.mk, flow/top.mk, judge/judge.mk"

# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

# The quick checks run beside mini, and make prints each one's output
# when it ends.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target checks mini-ci

checks: test mock faults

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
# compare.py exits 1 when a bar fails and 2 when it cannot compare; make
# would turn both into 2, so it is called directly. The trunk check must
# fail on the baseline, whose clock nets the stock
# builder made. On the tool's run it and the calibration test are listed
# misses, so their failure is printed and the run goes on to the end.
# Once the top is placed, the baseline, the rerun and the tool's run
# share the machine, and so do their judges.
CHIP_ARR    = $(or $(ARR),chip9)
CHIP_CORES ?= 15
CHIP_THIRD  = $(shell echo $$(( $(CHIP_CORES) / 3 )))
CHIP_HALF   = $(shell echo $$(( $(CHIP_CORES) / 2 )))
# The frozen chip9 baseline was placed on 14 cores.
CHIP_PLACE_CORES ?= 14

# The full-size targets stop when a tool or module they use is missing.
CHIP_TOOLS = openroad yosys sta klayout signoff verilator

chip-tools:
	@for tool in $(CHIP_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 2; }; done
	@test -n "$$FLOW_HOME" -a -d "$$FLOW_HOME/platforms/asap7" || { echo "FLOW_HOME does not hold the asap7 platform"; exit 2; }
	@$(PYTHON) -c "import pytest" 2> /dev/null || { echo "$(PYTHON) has no pytest module (pip install pytest)"; exit 2; }

# A trunk check or calibration test that fails is a listed miss, so the
# run goes on; one that crashes or writes no verdict stops it.
CHIP_TRUNK_VERDICT = grep -q "trunk check: \(trunk matches\|[0-9]* mismatches\)"

chip: chip-tools
	@test -n "$(SIZE)" || { echo "chip needs SIZE=mini or SIZE=full"; exit 2; }
	$(MAKE) parts SIZE=$(SIZE)
	$(MAKE) top-place ARR=$(CHIP_ARR) SIZE=$(SIZE) TOP_CORES=$(CHIP_PLACE_CORES)
	$(MAKE) -j3 chip-top-base chip-top-rerun chip-top-egeria SIZE=$(SIZE)
	$(MAKE) -j3 chip-judge-base chip-judge-rerun chip-judge-tool SIZE=$(SIZE)
	$(PYTHON) judge/compare.py --base build/judge/$(SIZE)/$(CHIP_ARR)/base/judge.json \
	    --rerun build/judge/$(SIZE)/$(CHIP_ARR)/rerun/judge.json --tool build/judge/$(SIZE)/$(CHIP_ARR)/tool/judge.json \
	    --text build/judge/$(SIZE)/$(CHIP_ARR)/compare.txt; test $$? -le 1
	! $(MAKE) top-trunk-check ARR=$(CHIP_ARR) SIZE=$(SIZE) RUN=base
	$(CHIP_TRUNK_VERDICT) build/top/$(SIZE)/$(CHIP_ARR)/base/trunk_check.log
	-$(MAKE) top-trunk-check ARR=$(CHIP_ARR) SIZE=$(SIZE) RUN=tool
	$(CHIP_TRUNK_VERDICT) build/top/$(SIZE)/$(CHIP_ARR)/tool/trunk_check.log
	CALIBRATION_SIZE=$(SIZE) $(PYTHON) -m pytest tests/calibration -q; test $$? -le 1

CHIP_LOG    = build/chip-$(SIZE)$(if $(filter-out chip9,$(CHIP_ARR)),-$(CHIP_ARR))$(if $(VARIANT),-$(VARIANT))

chip-top-%:
	$(MAKE) top-$* ARR=$(CHIP_ARR) SIZE=$(SIZE) TOP_CORES=$(CHIP_THIRD) > $(CHIP_LOG)-top-$*.log 2>&1 \
	  || { tail -30 $(CHIP_LOG)-top-$*.log; exit 1; }

# A full-size top's signoff run holds about 7 GB, so at most
# JUDGE_SLOTS judges run at once on the machine, whichever block they
# belong to. The judge reads signoff's reports, so the two goals run in
# order (-j1): under the parent's job server they ran side by side, and
# the judge found no signoff run.
JUDGE_SLOTS ?= 4

chip-judge-%:
	$(PYTHON) judge/slot.py --slots $(JUDGE_SLOTS) --dir build/judge-slots -- \
	  $(MAKE) -j1 -f judge/judge.mk judge-signoff judge ARR=$(CHIP_ARR) SIZE=$(SIZE) RUN=$* \
	  > $(CHIP_LOG)-judge-$*.log 2>&1 || { tail -30 $(CHIP_LOG)-judge-$*.log; exit 1; }

# A netlist drop of the second release: one master re-hardened
# (VARIANT=ecc2, flow/partition.mk), the top placed again from the new
# views, the stock baseline and its rerun, and the tool's eco against
# the trunk that it planned on the arrangement's own views, all three
# judged and compared.
CHIP_VARIANT_DIR = $(CHIP_ARR)-$(VARIANT)

chip-variant: chip-tools
	@test -n "$(SIZE)" -a -n "$(VARIANT)" || { echo "chip-variant needs SIZE and VARIANT"; exit 2; }
	$(MAKE) parts SIZE=$(SIZE) VARIANT=
	$(MAKE) top-plan ARR=$(CHIP_ARR) SIZE=$(SIZE) VARIANT= TOP_CORES=$(CHIP_PLACE_CORES)
	$(MAKE) part-variant SIZE=$(SIZE) VARIANT=$(VARIANT)
	$(MAKE) top-place ARR=$(CHIP_ARR) SIZE=$(SIZE) VARIANT=$(VARIANT) TOP_CORES=$(CHIP_PLACE_CORES)
	$(MAKE) -j3 chip-top-base chip-top-rerun chip-top-egeria SIZE=$(SIZE) VARIANT=$(VARIANT) \
	  PREVIOUS=$(REPO)/build/top/$(SIZE)/$(CHIP_ARR)/plan/out/changes.tcl
	$(MAKE) -j3 chip-judge-base chip-judge-rerun chip-judge-tool SIZE=$(SIZE) VARIANT=$(VARIANT)
	$(PYTHON) judge/compare.py --base build/judge/$(SIZE)/$(CHIP_VARIANT_DIR)/base/judge.json \
	    --rerun build/judge/$(SIZE)/$(CHIP_VARIANT_DIR)/rerun/judge.json \
	    --tool build/judge/$(SIZE)/$(CHIP_VARIANT_DIR)/tool/judge.json \
	    --text build/judge/$(SIZE)/$(CHIP_VARIANT_DIR)/compare.txt; test $$? -le 1
	! $(MAKE) top-trunk-check ARR=$(CHIP_ARR) SIZE=$(SIZE) VARIANT=$(VARIANT) RUN=base
	$(CHIP_TRUNK_VERDICT) build/top/$(SIZE)/$(CHIP_VARIANT_DIR)/base/trunk_check.log
	-$(MAKE) top-trunk-check ARR=$(CHIP_ARR) SIZE=$(SIZE) VARIANT=$(VARIANT) RUN=tool
	$(CHIP_TRUNK_VERDICT) build/top/$(SIZE)/$(CHIP_VARIANT_DIR)/tool/trunk_check.log

# chip11: the front end with a fifth channel port (VARIANT=nch5), the
# top placed from its views, and the stock baseline, its rerun and the
# tool's run side by side, all three judged and compared, with the
# floorplan condition read on the baseline.
chip11: chip-tools
	@test -n "$(SIZE)" || { echo "chip11 needs SIZE=mini or SIZE=full"; exit 2; }
	$(MAKE) parts SIZE=$(SIZE)
	$(MAKE) part-variant SIZE=$(SIZE) VARIANT=nch5
	$(MAKE) top-place ARR=chip11 SIZE=$(SIZE) TOP_CORES=$(CHIP_PLACE_CORES)
	$(MAKE) -j3 chip-top-base chip-top-rerun chip-top-egeria ARR=chip11 SIZE=$(SIZE)
	$(MAKE) -j3 chip-judge-base chip-judge-rerun chip-judge-tool ARR=chip11 SIZE=$(SIZE)
	$(PYTHON) judge/condition.py --run build/top/$(SIZE)/chip11/base/out --views build/views/$(SIZE)-nch5 \
	    --work build/judge/$(SIZE)/chip11/condition
	$(PYTHON) judge/compare.py --base build/judge/$(SIZE)/chip11/base/judge.json \
	    --rerun build/judge/$(SIZE)/chip11/rerun/judge.json --tool build/judge/$(SIZE)/chip11/tool/judge.json \
	    --text build/judge/$(SIZE)/chip11/compare.txt; test $$? -le 1
	! $(MAKE) top-trunk-check ARR=chip11 SIZE=$(SIZE) RUN=base
	$(CHIP_TRUNK_VERDICT) build/top/$(SIZE)/chip11/base/trunk_check.log
	-$(MAKE) top-trunk-check ARR=chip11 SIZE=$(SIZE) RUN=tool
	$(CHIP_TRUNK_VERDICT) build/top/$(SIZE)/chip11/tool/trunk_check.log

# Release: the five masters hardened side by side, then the three
# tops placed and chip9's plan made once, so that no two blocks build
# the same stage, then the nine top runs routed side by side; then
# chip9, chip9-ecc2 and chip11 side by side, each with its steps as in
# its own target and its log in build/. A listed
# miss lets a block reach its end; a block that stops leaves the other
# two running (-k), and the release then fails. Each step's start and
# end go to build/release-times.txt.
RELEASE_SIZE  ?= full
RELEASE_TIMES  = build/release-times.txt
RELEASE_STAMP  = echo "$$(date -u +%FT%TZ) $(1)" >> $(RELEASE_TIMES)

release: chip-tools
	@mkdir -p build && $(call RELEASE_STAMP,release start $$(git rev-parse --short=12 HEAD))
	$(MAKE) -j3 release-parts-base release-parts-ecc2 release-parts-nch5 SIZE=$(RELEASE_SIZE)
	$(MAKE) part-variant SIZE=$(RELEASE_SIZE) VARIANT=ecc2
	$(MAKE) part-variant SIZE=$(RELEASE_SIZE) VARIANT=nch5
	@$(call RELEASE_STAMP,partitions done)
	$(MAKE) -j3 release-place-chip9 release-place-chip9-ecc2 release-place-chip11 SIZE=$(RELEASE_SIZE)
	@$(call RELEASE_STAMP,tops placed and chip9 planned)
	-$(MAKE) -k -j3 release-flow-chip9 release-flow-chip9-ecc2 release-flow-chip11 SIZE=$(RELEASE_SIZE)
	@$(call RELEASE_STAMP,tops routed)
	$(MAKE) -k -j3 release-chip release-chip-variant release-chip11 SIZE=$(RELEASE_SIZE)
	@$(call RELEASE_STAMP,release end)

release-place-chip9:
	$(MAKE) top-plan ARR=chip9 SIZE=$(SIZE) TOP_CORES=$(CHIP_PLACE_CORES) > build/release-place-chip9.log 2>&1 \
	  || { tail -30 build/release-place-chip9.log; exit 1; }

release-place-chip9-ecc2:
	$(MAKE) top-place ARR=chip9 SIZE=$(SIZE) VARIANT=ecc2 TOP_CORES=$(CHIP_PLACE_CORES) \
	  > build/release-place-chip9-ecc2.log 2>&1 || { tail -30 build/release-place-chip9-ecc2.log; exit 1; }

release-place-chip11:
	$(MAKE) top-place ARR=chip11 SIZE=$(SIZE) TOP_CORES=$(CHIP_PLACE_CORES) > build/release-place-chip11.log 2>&1 \
	  || { tail -30 build/release-place-chip11.log; exit 1; }

# The nine top runs are routed side by side before any judge starts,
# because routing (3 to 5.5 GB a run) and signoff (7 GB a run) together
# ran the machine out of memory. The blocks' own targets then find the
# runs up to date and go on to the judges. A run that stops here is
# made again by its block's target, which then stops the release if it
# fails once more, so this step's own failure is not what decides.
release-flow-chip9:
	$(MAKE) -j3 chip-top-base chip-top-rerun chip-top-egeria SIZE=$(SIZE) CHIP_LOG=build/release-flow-chip9 \
	  > build/release-flow-chip9.log 2>&1 || { tail -30 build/release-flow-chip9.log; exit 1; }

release-flow-chip9-ecc2:
	$(MAKE) -j3 chip-top-base chip-top-rerun chip-top-egeria SIZE=$(SIZE) VARIANT=ecc2 \
	  PREVIOUS=$(REPO)/build/top/$(SIZE)/chip9/plan/out/changes.tcl CHIP_LOG=build/release-flow-chip9-ecc2 \
	  > build/release-flow-chip9-ecc2.log 2>&1 || { tail -30 build/release-flow-chip9-ecc2.log; exit 1; }

release-flow-chip11:
	$(MAKE) -j3 chip-top-base chip-top-rerun chip-top-egeria ARR=chip11 SIZE=$(SIZE) CHIP_LOG=build/release-flow-chip11 \
	  > build/release-flow-chip11.log 2>&1 || { tail -30 build/release-flow-chip11.log; exit 1; }

release-chip:
	@$(call RELEASE_STAMP,chip9 start)
	$(MAKE) chip SIZE=$(SIZE) > build/release-chip9.log 2>&1 || { tail -30 build/release-chip9.log; exit 1; }
	@$(call RELEASE_STAMP,chip9 end)

release-chip-variant:
	@$(call RELEASE_STAMP,chip9-ecc2 start)
	$(MAKE) chip-variant SIZE=$(SIZE) VARIANT=ecc2 > build/release-chip9-ecc2.log 2>&1 \
	  || { tail -30 build/release-chip9-ecc2.log; exit 1; }
	@$(call RELEASE_STAMP,chip9-ecc2 end)

release-chip11:
	@$(call RELEASE_STAMP,chip11 start)
	$(MAKE) chip11 SIZE=$(SIZE) > build/release-chip11.log 2>&1 || { tail -30 build/release-chip11.log; exit 1; }
	@$(call RELEASE_STAMP,chip11 end)

# signoff's macros check elaborates each partition's RTL with its
# default parameters, so it cannot judge the nch5 front end or any mini
# master. macro-ports compares each master's LEF pins with its RTL's
# ports elaborated under the parameters it was hardened with
# (judge/macro_ports.py), into build/views/SIZE[-VARIANT]/macro_ports.txt.
# It stops on a difference or on a comparison that cannot run.
MACRO_PORTS_DIR ?= build/views/$(SIZE)$(if $(VARIANT),-$(VARIANT))
MACRO_PORTS_OUT ?= $(MACRO_PORTS_DIR)/macro_ports.txt
MACRO_PORTS_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_PORTS_LIBS = $(MACRO_PORTS_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                   $(foreach name,fakeram7_64x21 fakeram7_256x32 fakeram7_256x34,$(MACRO_PORTS_NLDM)/$(name).lib)
MACRO_PORTS_RTL  = tests/cases/rtl/mc_pkg.sv \
                   $(filter-out %/mc_pkg.sv %/mc_chip.sv,$(sort $(wildcard tests/cases/rtl/*.sv)))
MACRO_PORTS_PARAMS_nch5_mc_frontend = $(PART_NCH5_PARAMS_$(SIZE))

.PHONY: macro-ports
macro-ports:
	@test -n "$(SIZE)" || { echo "macro-ports needs SIZE=mini or SIZE=full"; exit 2; }
	@rm -f $(MACRO_PORTS_OUT); status=0; \
	for master in mc_channel mc_ecc mc_frontend; do \
	  params='$(MACRO_PORTS_PARAMS_$(VARIANT)_mc_frontend)'; \
	  if [ $$master = mc_frontend -a -n "$$params" ]; then set -- --params "$$params"; \
	  else set -- --masters-mk flow/partition/masters.mk --size $(SIZE); fi; \
	  $(PYTHON) judge/macro_ports.py --lef $(MACRO_PORTS_DIR)/$$master/$$master.lef --top $$master "$$@" \
	    --rtl $(MACRO_PORTS_RTL) --lib $(MACRO_PORTS_LIBS) >> $(MACRO_PORTS_OUT); \
	  rc=$$?; [ $$rc -gt $$status ] && status=$$rc; \
	done; cat $(MACRO_PORTS_OUT); exit $$status

release-parts-base:
	$(MAKE) parts SIZE=$(SIZE)

# A variant master needs none of the others' views until part-variant
# links them, so it is hardened beside them.
release-parts-%:
	@mkdir -p build/part/$(SIZE)-$*/$(PART_VARIANT_MASTER_$*)
	$(MAKE) --no-print-directory part-views SIZE=$(SIZE) VARIANT=$* MASTER=$(PART_VARIANT_MASTER_$*) \
	  > build/part/$(SIZE)-$*/$(PART_VARIANT_MASTER_$*)/make.log 2>&1 \
	  || { tail -30 build/part/$(SIZE)-$*/$(PART_VARIANT_MASTER_$*)/make.log; exit 1; }

# Mini in CI leaves out the rerun, the calibration test and signoff's
# drc, which took 39 minutes on mini's top alone. The baseline and the
# tool's run share the machine once the placement is done. Mini is not
# a bar, so a bar that the comparison fails is printed and does not stop
# CI; a judge or comparison that cannot run does. The trunk check must
# find the stock trunk unlike the plan; on the tool's run its mismatches
# (the router shortens some short nets) are a listed miss, and only a
# check that cannot run stops CI.
CI_CORES       ?= 15
CI_HALF         = $(shell echo $$(( $(CI_CORES) / 2 )))
CI_CHECKS       = placement,grid,routing,antenna,lvs,corners,parasitics,electrical,sdc,constrained,exceptions,slack,clocks
CI_MINI         = ARR=chip9 SIZE=mini

mini-ci:
	$(MAKE) parts SIZE=mini PART_CORES_mini=$(shell echo $$(( $(CI_CORES) / 3 )))
	$(MAKE) top-place $(CI_MINI) TOP_CORES=$(CI_CORES)
	$(MAKE) -j2 mini-ci-base mini-ci-tool
	$(MAKE) -j2 mini-ci-judge-base mini-ci-judge-tool
	$(PYTHON) judge/compare.py --base build/judge/mini/chip9/base/judge.json \
	    --tool build/judge/mini/chip9/tool/judge.json --text build/judge/mini/chip9/compare.txt; \
	    test $$? -le 1
	-$(MAKE) top-trunk-check $(CI_MINI) RUN=base
	grep -q "trunk check: [0-9]* mismatches" build/top/mini/chip9/base/trunk_check.log
	-$(MAKE) top-trunk-check $(CI_MINI) RUN=tool
	grep -q "trunk check: \(trunk matches\|[0-9]* mismatches\)" build/top/mini/chip9/tool/trunk_check.log

mini-ci-base:
	$(MAKE) top-base $(CI_MINI) TOP_CORES=$(CI_HALF)

mini-ci-tool:
	$(MAKE) top-egeria $(CI_MINI) TOP_CORES=$(CI_HALF)

mini-ci-judge-%:
	$(MAKE) -j1 -f judge/judge.mk judge-signoff judge $(CI_MINI) RUN=$* JUDGE_SIGNOFF_CHECKS=$(CI_CHECKS)

results:
	$(MAKE) chip SIZE=mini
	$(MAKE) chip SIZE=full

-include flow/partition.mk
-include flow/top.mk
-include judge/judge.mk
