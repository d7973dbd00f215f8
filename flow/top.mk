# ------------------------------------------------------------------
# top.mk: make rules of the mc_chip top level
# ------------------------------------------------------------------
# make top-place ARR=chip9 SIZE=mini          synthesis, floorplan and placement of the baseline
# make top-base  ARR=chip9 SIZE=mini          baseline: stock clock tree, repair, routing, final report
# make top-rerun ARR=chip9 SIZE=mini          the baseline's later stages again from its 3_place.odb
# make top-tool  ARR=chip9 SIZE=mini CHANGES=FILE   the same with the change list replayed before the clock step
# make top-plan  ARR=chip9 SIZE=mini          egeria-cts build on the baseline's placement
# make top-egeria ARR=chip9 SIZE=mini         top-plan, then top-tool with its change list
# make top-trunk-check ARR=chip9 SIZE=mini RUN=tool   routed trunk against the planned change list
# make top-track-use ARR=chip9 SIZE=mini RUN=tool     global-route track use per channel, on a copy
# make top-clean ARR=chip9 SIZE=mini RUN=tool  removes one run's folder
# VARIANT=ecc2 on any of them builds the top from that variant's views
# ARR=chip11 builds the eleven-partition top from the nch5 views

TOP_MK          := $(abspath $(lastword $(MAKEFILE_LIST)))
TOP_REPO        := $(abspath $(dir $(TOP_MK))/..)

ARR             ?= chip9
SIZE            ?= mini
TOP_CORES_mini   = 3
TOP_CORES_full   = 6
TOP_CORES       ?= $(TOP_CORES_$(SIZE))

# A variant (flow/partition.mk) swaps one master's views, and its top is
# built from them in a folder of its own, ARR-VARIANT
TOP_SUFFIX       = $(if $(VARIANT),-$(VARIANT))

# chip11's fifth pair needs the front end with a fifth channel port
# (VARIANT=nch5 of flow/partition.mk). Its top reads those views and
# sets NCH on the command line, because sizes.mk serves chip9.
TOP_ARR_VIEWS_chip11  = nch5
TOP_ARR_PARAMS_chip11 = NCH 5
TOP_VIEW_VARIANT = $(or $(VARIANT),$(TOP_ARR_VIEWS_$(ARR)))
TOP_PARAMS       = $(if $(TOP_ARR_PARAMS_$(ARR)),$(TOP_ARR_PARAMS_$(ARR)) MINI $(if $(filter mini,$(SIZE)),1,0))

TOP_SRC          = $(TOP_REPO)/flow/top
TOP_BUILD        = $(TOP_REPO)/build/top/$(SIZE)/$(ARR)$(TOP_SUFFIX)
TOP_GEN          = $(TOP_BUILD)/gen
TOP_WORK         = $(TOP_BUILD)/$(RUN)
TOP_RESULTS      = $(TOP_WORK)/results/asap7/mc_chip/$(RUN)
TOP_BASE_RESULTS = $(TOP_BUILD)/base/results/asap7/mc_chip/base
TOP_STAMPS       = $(TOP_WORK)/stamps
TOP_REPORTS      = $(TOP_WORK)/reports/asap7/mc_chip/$(RUN)
TOP_VIEWS        = $(TOP_REPO)/build/views/$(SIZE)$(if $(TOP_VIEW_VARIANT),-$(TOP_VIEW_VARIANT))
TOP_MASTERS      = mc_channel mc_ecc mc_frontend
TOP_ARRANGEMENT  = $(TOP_SRC)/arrangements/$(ARR).toml

TOP_STAGE        = python3 $(TOP_REPO)/flow/stage.py
TOP_ORFS         = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(TOP_SRC)/config.mk WORK_HOME=$(TOP_WORK) \
                     SIZE=$(SIZE) ARR=$(ARR) RUN=$(RUN) NUM_CORES=$(TOP_CORES) \
                     TOP_VIEWS=$(TOP_VIEWS) TOP_GEN_DIR=$(TOP_GEN) \
                     $(if $(TOP_PARAMS),VERILOG_TOP_PARAMS="$(TOP_PARAMS)") \
                     $(if $(CHANGES),CHANGES=$(abspath $(CHANGES)))

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------
# Every stage from placement on times the partitions by their models,
# so the views are inputs of each.
TOP_RTL          = $(sort $(wildcard $(TOP_REPO)/tests/cases/rtl/*.sv))
TOP_SETTINGS     = $(TOP_SRC)/config.mk $(TOP_SRC)/sizes.mk $(TOP_SRC)/func.sdc
TOP_VIEW_FILES   = $(foreach name,$(TOP_MASTERS),$(TOP_VIEWS)/$(name)/$(name).lef \
                     $(TOP_VIEWS)/$(name)/$(name).gds $(TOP_VIEWS)/$(name)/$(name)_*.lib)
TOP_ENV          = --env SIZE ARR RUN FLOW_HOME $(if $(VARIANT),VARIANT)

.PHONY: top-place top-base top-rerun top-tool top-plan top-egeria top-trunk-check top-track-use top-clean
top-place:
	$(if $(TOP_VIEW_VARIANT),@test -f $(TOP_VIEWS)/READY.txt || { echo "top-place: run make part-variant SIZE=$(SIZE) VARIANT=$(TOP_VIEW_VARIANT) first"; exit 2; })
	$(MAKE) --no-print-directory -f $(TOP_MK) top-early RUN=base

top-base: top-place
	$(MAKE) --no-print-directory -f $(TOP_MK) top-late RUN=base

top-rerun: top-place
	$(MAKE) --no-print-directory -f $(TOP_MK) top-late RUN=rerun

top-tool: top-place
	@test -n "$(CHANGES)" || { echo "top-tool needs CHANGES=FILE"; exit 2; }
	@test -f "$(CHANGES)" || { echo "change list $(CHANGES) is missing"; exit 2; }
	$(MAKE) --no-print-directory -f $(TOP_MK) top-late RUN=tool

# The tool plans on the baseline's 3_place.odb, which every run starts
# from. It exits 3 when its refinement loop reached the bound, with the
# change list written. Its flat boundary timing also reads the views'
# netlists and SPEF, and the SRAM list of the partition flow.
TOP_PLAN         = $(TOP_BUILD)/plan
# With PREVIOUS, a full list planned before, the plan is an eco against it
TOP_COMMAND      = $(if $(PREVIOUS),eco --previous $(abspath $(PREVIOUS)),build)
TOP_PLAN_INPUTS  = $(TOP_BASE_RESULTS)/3_place.odb $(TOP_SRC)/func.sdc $(TOP_SRC)/bypass.sdc \
                   $(TOP_SRC)/egeria_config.py $(TOP_REPO)/flow/partition/masters.mk $(TOP_VIEW_FILES) \
                   $(foreach name,$(TOP_MASTERS),$(TOP_VIEWS)/$(name)/$(name).v $(TOP_VIEWS)/$(name)/$(name)_*.spef) \
                   $(TOP_REPO)/flow/partition/config.mk $(TOP_REPO)/egeria_cts $(TOP_REPO)/bin/egeria-cts \
                   $(if $(PREVIOUS),$(abspath $(PREVIOUS)))
top-plan: top-place
	@mkdir -p $(TOP_PLAN)
	$(TOP_STAGE) $(TOP_PLAN)/plan.stamp --in $(TOP_PLAN_INPUTS) $(TOP_ENV) -- \
	  sh -c 'python3 $(TOP_SRC)/egeria_config.py --size $(SIZE) --odb $(TOP_BASE_RESULTS)/3_place.odb \
	      --views $(TOP_VIEWS) --out $(TOP_PLAN)/egeria.toml && \
	    rm -rf $(TOP_PLAN)/out && \
	    { /usr/bin/time -f "egeria-cts $(firstword $(TOP_COMMAND)): %e s" $(TOP_REPO)/bin/egeria-cts $(TOP_COMMAND) \
	        $(TOP_PLAN)/egeria.toml --out $(TOP_PLAN)/out > $(TOP_PLAN)/build.log 2>&1; status=$$?; }; \
	    tail -3 $(TOP_PLAN)/build.log; test $$status -eq 0 -o $$status -eq 3'

top-egeria: top-plan
	$(MAKE) --no-print-directory -f $(TOP_MK) top-tool CHANGES=$(TOP_PLAN)/out/changes.tcl

# On RUN=tool it must pass; on RUN=base, whose clock nets the stock
# builder made, it must fail with the planned trunk missing.
top-trunk-check:
	@test -n "$(RUN)" || { echo "top-trunk-check needs RUN=tool or RUN=base"; exit 2; }
	cd $(TOP_WORK) && EGERIA_CHANGES=$(TOP_PLAN)/out/changes.tcl EGERIA_CONFIG=$(TOP_PLAN)/out/config.json \
	  EGERIA_ODB=$(TOP_RESULTS)/6_final.odb EGERIA_GRT_LOG=$(TOP_WORK)/logs/asap7/mc_chip/$(RUN)/5_1_grt.log \
	  openroad -no_init -no_splash -exit \
	  $(TOP_REPO)/egeria_cts/tcl/trunk_check.tcl > $(TOP_WORK)/trunk_check.log 2>&1; \
	  status=$$?; grep "egeria-cts: trunk check" $(TOP_WORK)/trunk_check.log | tail -2; exit $$status

# Global routing of a copy of one run's clock-step database, once up to
# the overflow iterations and once with the flow's arguments. TRACK_DIR
# holds the copy, and TRACK_EDIT names a Tcl file applied before routing.
TRACK_DIR       ?= $(TOP_WORK)/track_use
TRACK_RESULTS    = $(TRACK_DIR)/results/asap7/mc_chip/$(RUN)
TRACK_CORES     ?= 1
top-track-use:
	@test -n "$(RUN)" || { echo "top-track-use needs RUN=base, rerun or tool"; exit 2; }
	@test -f $(TOP_RESULTS)/4_cts.odb || { echo "top-track-use: $(TOP_RESULTS)/4_cts.odb is missing"; exit 2; }
	rm -rf $(TRACK_DIR) && mkdir -p $(TRACK_RESULTS)
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TRACK_RESULTS)/
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_SRC)/config.mk WORK_HOME=$(TRACK_DIR) \
	  SIZE=$(SIZE) ARR=$(ARR) RUN=$(RUN) NUM_CORES=$(TRACK_CORES) TOP_VIEWS=$(TOP_VIEWS) TOP_GEN_DIR=$(TOP_GEN) \
	  $(if $(filter tool,$(RUN)),CHANGES=$(abspath $(or $(CHANGES),$(TOP_PLAN)/out/changes.tcl))) \
	  TRACK_OUT=$(TRACK_DIR)/out $(if $(TRACK_EDIT),TRACK_EDIT=$(abspath $(TRACK_EDIT))) \
	  RUN_SCRIPT=$(TOP_SRC)/track_use.tcl RUN_LOG_NAME_STEM=track_use run > /dev/null
	python3 $(TOP_SRC)/track_use.py $(TRACK_DIR)/out $(TRACK_DIR)/logs/asap7/mc_chip/$(RUN)/track_use.log \
	  --run $(ARR)$(TOP_SUFFIX)/$(RUN) > $(TRACK_DIR)/track_use.txt; \
	  status=$$?; cat $(TRACK_DIR)/track_use.txt; exit $$status

top-clean:
	@test -n "$(RUN)" || { echo "top-clean needs RUN=base, rerun or tool"; exit 2; }
	rm -rf $(TOP_WORK)

# ------------------------------------------------------------------
# Synthesis to placement (baseline only)
# ------------------------------------------------------------------
.PHONY: top-early top-gen top-synth top-floorplan top-placement
top-early: top-placement
	@printf '%s\n' "mc_chip $(SIZE) $(ARR): placed top level" \
	  "odb     $(TOP_RESULTS)/3_place.odb" \
	  "sdc     $(TOP_SRC)/func.sdc $(TOP_SRC)/bypass.sdc" \
	  "views   $(TOP_VIEWS)" \
	  "corners slow fast" > $(TOP_BUILD)/READY.txt

top-gen:
	$(TOP_STAGE) $(TOP_GEN)/gen.stamp \
	  --in $(TOP_ARRANGEMENT) $(TOP_SRC)/place_gen.py $(TOP_VIEW_FILES) $(TOP_ENV) -- \
	  python3 $(TOP_SRC)/place_gen.py $(TOP_ARRANGEMENT) --size $(SIZE) --views $(TOP_VIEWS) --out $(TOP_GEN)

top-synth: top-gen
	$(TOP_STAGE) $(TOP_STAMPS)/1_synth.stamp \
	  --in $(TOP_RTL) $(TOP_SETTINGS) $(TOP_SRC)/netlist.tcl $(TOP_SRC)/netlist.py \
	    $(TOP_VIEW_FILES) $(TOP_ENV) -- \
	  sh -c 'mkdir -p $(TOP_GEN) && \
	    $(TOP_ORFS) run-yosys RUN_YOSYS_ARGS="-c $(TOP_SRC)/netlist.tcl" > $(TOP_GEN)/netlist.log 2>&1 && \
	    python3 $(TOP_SRC)/netlist.py $(TOP_GEN)/mc_chip.json mc_chip $(TOP_GEN)/mc_chip.v && \
	    $(TOP_ORFS) clean_synth && $(TOP_ORFS) synth'

top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_STAMPS)/2_floorplan.stamp \
	  --in $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_GEN)/floorplan.mk \
	    $(TOP_GEN)/placement.tcl $(TOP_SRC)/macro_place.tcl $(TOP_SRC)/pdn.tcl $(TOP_SETTINGS) $(TOP_VIEW_FILES) $(TOP_ENV) -- \
	  $(TOP_ORFS) do-floorplan

top-placement: top-floorplan
	$(TOP_STAGE) $(TOP_STAMPS)/3_place.stamp \
	  --in $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_GEN)/pins.tcl \
	    $(TOP_SRC)/io_pins.tcl $(TOP_SETTINGS) $(TOP_VIEW_FILES) $(TOP_ENV) -- \
	  $(TOP_ORFS) do-place

# ------------------------------------------------------------------
# Clock step to outputs (every run)
# ------------------------------------------------------------------
TOP_CTS_INPUTS   = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_SRC)/post_cts.tcl \
                   $(TOP_SETTINGS) $(TOP_VIEW_FILES)
ifeq ($(RUN),tool)
  TOP_CTS_INPUTS += $(TOP_SRC)/tool_cts.tcl $(abspath $(CHANGES)) $(TOP_REPO)/egeria_cts/tcl \
                    $(wildcard $(dir $(abspath $(CHANGES)))config.json)
endif

.PHONY: top-late top-seed top-cts top-route top-finish top-out
top-late: top-out

top-seed:
ifneq ($(RUN),base)
	$(TOP_STAGE) $(TOP_STAMPS)/3_seed.stamp \
	  --in $(TOP_BASE_RESULTS)/3_place.odb $(TOP_BASE_RESULTS)/3_place.sdc $(TOP_ENV) -- \
	  sh -c 'mkdir -p $(TOP_RESULTS) && cp $(TOP_BASE_RESULTS)/3_place.odb $(TOP_BASE_RESULTS)/3_place.sdc $(TOP_RESULTS)/'
endif

top-cts: top-seed
	$(TOP_STAGE) $(TOP_STAMPS)/4_cts.stamp --in $(TOP_CTS_INPUTS) $(TOP_ENV) -- \
	  $(TOP_ORFS) do-cts

top-route: top-cts
	$(TOP_STAGE) $(TOP_STAMPS)/5_route.stamp \
	  --in $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_SETTINGS) $(TOP_VIEW_FILES) \
	    $(TOP_SRC)/detail_grid.tcl \
	    $(if $(filter tool,$(RUN)),$(TOP_SRC)/tool_guides.tcl $(TOP_REPO)/egeria_cts/tcl) $(TOP_ENV) -- \
	  $(TOP_ORFS) do-route

top-finish: top-route
	$(TOP_STAGE) $(TOP_STAMPS)/6_final.stamp \
	  --in $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_SRC)/pre_final.tcl \
	    $(TOP_SRC)/final_corners.tcl $(TOP_SRC)/timing_report.tcl $(TOP_SETTINGS) \
	    $(TOP_VIEW_FILES) $(TOP_ENV) -- \
	  sh -c '$(TOP_ORFS) do-finish && $(TOP_ORFS) do-gds'

top-out: top-finish
	$(TOP_STAGE) $(TOP_STAMPS)/7_out.stamp \
	  --in $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.gds \
	    $(TOP_RESULTS)/6_final_slow.spef $(TOP_RESULTS)/6_final_fast.spef $(TOP_SRC)/bypass.sdc \
	    $(TOP_SRC)/mode_report.tcl $(TOP_SRC)/timing_report.tcl $(TOP_SRC)/image.tcl \
	    $(TOP_SRC)/collect.py $(TOP_SETTINGS) $(TOP_VIEW_FILES) $(TOP_ENV) -- \
	  sh -c 'rm -rf $(TOP_WORK)/out $(TOP_REPORTS)/7_*.fig && \
	    for mode in func bypass; do for corner in slow fast; do \
	      $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SRC)/mode_report.tcl RUN_LOG_NAME_STEM=7_$${mode}_$${corner} \
	        TOP_MODE=$$mode TOP_CORNER=$$corner || exit 1; done; done && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SRC)/image.tcl RUN_LOG_NAME_STEM=7_image TOP_OUT=$(TOP_WORK)/out && \
	    python3 $(TOP_SRC)/collect.py $(TOP_WORK) $(RUN)'
