# ------------------------------------------------------------------
# partition.mk: partition hardening and views
# ------------------------------------------------------------------
# make part-views MASTER=mc_ecc SIZE=mini   harden one master and write its views
# make parts SIZE=mini                      all three masters side by side, then READY.txt
# make part-tests                           the view tests on the mini views
# make part-clean MASTER=mc_ecc SIZE=mini   remove one master's build and views

PART_REPO    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PART_FLOW     = $(PART_REPO)/flow/partition
PART_MASTERS  = mc_channel mc_ecc mc_frontend
PART_CORNERS  = slow fast
PART_SLEWS    = 10 20 40 60 90 120 160 240
# Data pin slews of the check arcs, up to the library's 320 ps limit
# that the top's constraints keep
PART_DATA_SLEWS = 10 40 80 120 160 240 320
PART_LOADS    = 2 5 10 20 40 80
# Early and late derate of the bars, which the models' check arcs carry
PART_DERATE   = 0.05

MASTER       ?= mc_ecc
SIZE         ?= mini

# A variant re-hardens one master with changed settings, into folders
# of its own. ecc2 is the ECC slice's netlist drop of the second
# release: two clock buffers in series at its clk_ctrl pin, added once
# the tree is built, which move every register's latency.
VARIANT      ?=
PART_SUFFIX   = $(if $(VARIANT),-$(VARIANT))
PART_VARIANT_MASTER_ecc2 = mc_ecc
PART_VARIANT_FLOW_ecc2   = POST_CTS_TCL=$(PART_REPO)/flow/partition/entry_buffers.tcl
PART_VARIANT_INPUTS_ecc2 = $(PART_REPO)/flow/partition/entry_buffers.tcl

# nch5 is the front end of chip11 with a fifth channel port. Its
# parameters reach synthesis and its pin script the placement, so its
# inputs and its parameter string are listed for those stages too. Mini
# keeps the other mini parameters of masters.mk.
PART_VARIANT_MASTER_nch5    = mc_frontend
PART_NCH5_PARAMS_full       = NCH 5
PART_NCH5_PARAMS_mini       = NCH 5 DATA_W 8 TAG_W 4 ROW_W 7 BANK_W 1 COL_W 2 QUEUE_DEPTH 64 \
                              AFIFO_DEPTH 4 SLOT_DEPTH 1 LOG_DEPTH 64
PART_VARIANT_FLOW_nch5      = VERILOG_TOP_PARAMS="$(PART_NCH5_PARAMS_$(SIZE))" \
                              PRE_IO_PLACEMENT_TCL=$(PART_REPO)/flow/partition/pins_nch5.tcl
PART_VARIANT_ENV_nch5       = VERILOG_TOP_PARAMS
PART_VARIANT_PLACE_nch5     = $(PART_REPO)/flow/partition/pins_nch5.tcl

PART_CORES_mini = 2
PART_CORES_full = 4
PART_WORK     = $(PART_REPO)/build/part/$(SIZE)$(PART_SUFFIX)/$(MASTER)
PART_VIEWS    = $(PART_REPO)/build/views/$(SIZE)$(PART_SUFFIX)/$(MASTER)
PART_RESULTS  = $(PART_WORK)/results/asap7/$(MASTER)/base
PART_STAMPS   = $(PART_WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so the full list goes on
# the command line. DFFHQx4 has no scan twin.
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PART_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PART_FLOW)/config.mk MASTER=$(MASTER) SIZE=$(SIZE) \
  WORK_HOME=$(PART_WORK) NUM_CORES=$(PART_CORES_$(SIZE)) \
  DONT_USE_CELLS="$(PART_DONT_USE)" SKIP_REPORT_METRICS=1 $(PART_VARIANT_FLOW_$(VARIANT))

# The full channel carries about 1,800 hold delay cells for the clk_div
# window and lost 10 to 57 ps of setup between global and detailed
# routing, so its repairs keep a larger margin.
PART_MARGINS_full_mc_channel = SETUP_SLACK_MARGIN=60 HOLD_SLACK_MARGIN=20

# Each stage reruns when the content of its inputs changes. A stage's
# stamp is an input of the next, so a rerun carries down the chain.
# A variant's own settings are passed to stage.py as well, and those
# that it names in PART_VARIANT_ENV are hashed with the stage.
PART_STAGE = env $(PART_MARGINS_$(SIZE)_$(MASTER)) $(PART_VARIANT_FLOW_$(VARIANT)) python3 $(PART_REPO)/flow/stage.py
PART_ENV   = --env CORE_UTILIZATION SYNTH_ARGS ASAP7_USE_VT HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN \
             $(PART_VARIANT_ENV_$(VARIANT))
# The files of the master's hierarchy alone, and the script that lists them
PART_RTL   = $(shell python3 $(PART_REPO)/flow/rtl_files.py $(PART_REPO)/tests/cases/rtl $(MASTER)) \
             $(PART_REPO)/flow/rtl_files.py
PART_SETUP = $(PART_FLOW)/config.mk $(PART_FLOW)/masters.mk $(PART_FLOW)/$(MASTER).sdc

# ------------------------------------------------------------------
# One master
# ------------------------------------------------------------------
.PHONY: part-views part-clean
part-views:
	@test -n "$(filter %.sv,$(PART_RTL))" || { echo "no RTL files found for $(MASTER)"; exit 2; }
	@mkdir -p $(PART_STAMPS) $(PART_VIEWS)
	$(PART_STAGE) $(PART_STAMPS)/synth --in $(PART_RTL) $(PART_SETUP) $(PART_ENV) -- \
	  $(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PART_STAGE) $(PART_STAMPS)/floorplan --in $(PART_STAMPS)/synth $(PART_FLOW)/pdn.tcl \
	  $(PART_FLOW)/macros.tcl $(PART_FLOW)/divider.tcl $(PART_VARIANT_FLOORPLAN_$(VARIANT)) $(PART_ENV) -- \
	  $(PART_ORFS) do-floorplan
	$(PART_STAGE) $(PART_STAMPS)/place --in $(PART_STAMPS)/floorplan $(PART_FLOW)/pins.tcl \
	  $(PART_VARIANT_PLACE_$(VARIANT)) $(PART_ENV) -- \
	  $(PART_ORFS) do-place
	$(PART_STAGE) $(PART_STAMPS)/cts --in $(PART_STAMPS)/place $(PART_FLOW)/pre_cts.tcl \
	  $(PART_FLOW)/post_cts.tcl $(PART_VARIANT_INPUTS_$(VARIANT)) $(PART_ENV) -- \
	  $(PART_ORFS) do-cts
	$(PART_STAGE) $(PART_STAMPS)/route --in $(PART_STAMPS)/cts $(PART_ENV) -- \
	  $(PART_ORFS) do-route
	$(PART_STAGE) $(PART_STAMPS)/finish --in $(PART_STAMPS)/route $(PART_FLOW)/corner_report.tcl $(PART_ENV) -- \
	  $(PART_ORFS) SKIP_REPORT_METRICS=0 do-finish do-gds
	$(PART_STAGE) $(PART_STAMPS)/views --in $(PART_STAMPS)/finish $(PART_FLOW)/views.tcl \
	  $(PART_FLOW)/views_load.tcl $(PART_FLOW)/views_slew.tcl $(PART_FLOW)/views_constraints.tcl \
	  $(PART_FLOW)/model_tables.py $(PART_FLOW)/clock_tree_path.py $(PART_REPO)/flow/partition.mk -- \
	  $(MAKE) --no-print-directory -f $(PART_REPO)/flow/partition.mk part-write-views \
	  MASTER=$(MASTER) SIZE=$(SIZE) VARIANT=$(VARIANT)

part-clean:
	rm -rf $(PART_WORK) $(PART_VIEWS)

# ------------------------------------------------------------------
# Views of one routed master
# ------------------------------------------------------------------
# Each corner's session extracts and writes the SPEF, the abstract and
# the insertion figures (views.tcl). The model and the check margins of
# each clock slew then take a session of their own (views_slew.tcl),
# which reads that SPEF, and model_tables.py merges the slews of a
# corner into one model.
#
# PART_VIEW_JOBS bounds the sessions of one master and PART_VIEW_CORES
# the threads of each slew session. On one thread a full-size front end
# slew takes 20 to 29 minutes and 0.45 GB, so eight jobs write its 16
# slews in two rounds, and two masters in their views fill 15 cores.
PART_VIEW_JOBS      ?= 8
PART_VIEW_CORES     ?= 1
PART_MODEL           = $(PART_RESULTS)/$(MASTER)_$*_etm
PART_VIEW_RUN        = $(PART_ORFS) run VIEWS_DIR=$(PART_VIEWS) VIEW_DATA_SLEWS="$(PART_DATA_SLEWS)" \
                       VIEW_DERATE=$(PART_DERATE)
PART_CORNER_VIEWS    = $(addprefix part-view-,$(PART_CORNERS))
PART_CORNER_SESSIONS = $(addprefix part-corner-,$(PART_CORNERS))
PART_SLEW_SESSIONS   = $(foreach corner,$(PART_CORNERS),$(addprefix part-slew-$(corner)-,$(PART_SLEWS)))

.PHONY: part-write-views $(PART_CORNER_VIEWS) $(PART_CORNER_SESSIONS) $(PART_SLEW_SESSIONS)
part-write-views:
	rm -rf $(PART_VIEWS) && mkdir -p $(PART_VIEWS)
	$(MAKE) --no-print-directory -j$(PART_VIEW_JOBS) --output-sync=target -f $(PART_REPO)/flow/partition.mk \
	  $(PART_CORNER_VIEWS) MASTER=$(MASTER) SIZE=$(SIZE) VARIANT=$(VARIANT)
	cp $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/$(MASTER).gds
	cp $(PART_RESULTS)/6_final.v $(PART_VIEWS)/$(MASTER).v

# A corner's model waits for its slews, and each slew for the SPEF
$(foreach corner,$(PART_CORNERS),$(eval part-view-$(corner): $(addprefix part-slew-$(corner)-,$(PART_SLEWS))))
$(foreach corner,$(PART_CORNERS),$(eval $(addprefix part-slew-$(corner)-,$(PART_SLEWS)): part-corner-$(corner)))

$(PART_CORNER_SESSIONS): part-corner-%:
	$(PART_VIEW_RUN) RUN_SCRIPT=$(PART_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$* \
	  VIEW_CORNER=$* VIEW_SLEWS="$(PART_SLEWS)" VIEW_LOADS="$(PART_LOADS)"

# The stem is the corner and the clock slew (slow-90). The outputs of
# an earlier run are removed first, so that a session that fails to
# write them stops model_tables.py.
$(PART_SLEW_SESSIONS): part-slew-%:
	rm -f $(PART_RESULTS)/$(MASTER)_$(subst -,_etm_,$*).lib $(PART_RESULTS)/$(MASTER)_$(subst -,_checks_,$*).txt
	$(PART_VIEW_RUN) NUM_CORES=$(PART_VIEW_CORES) RUN_SCRIPT=$(PART_FLOW)/views_slew.tcl \
	  RUN_LOG_NAME_STEM=7_views_$(subst -,_,$*) VIEW_CORNER=$(firstword $(subst -, ,$*)) \
	  VIEW_SLEW=$(lastword $(subst -, ,$*))

$(PART_CORNER_VIEWS): part-view-%:
	python3 $(PART_FLOW)/model_tables.py $(PART_MODEL) $(PART_RESULTS)/$(MASTER)_$*_checks \
	  $(PART_MODEL).lib $(PART_SLEWS) -- $(PART_DATA_SLEWS)
	python3 $(PART_FLOW)/clock_tree_path.py $(PART_MODEL).lib \
	  $(PART_VIEWS)/$(MASTER)_$*.insertion.json $(PART_VIEWS)/$(MASTER)_$*.lib

# ------------------------------------------------------------------
# All three masters
# ------------------------------------------------------------------
.PHONY: parts part-tests
parts:
	$(MAKE) --no-print-directory -j3 -f $(PART_REPO)/flow/partition.mk SIZE=$(SIZE) \
	  $(addprefix part-master-,$(PART_MASTERS))
	@{ echo "Partition views, $(SIZE) size. Corners: slow (SS, WC libraries) and fast (FF, BC libraries)."; \
	   echo "Per master: NAME.lef NAME.gds NAME.v NAME_CORNER.lib NAME_CORNER.spef NAME_CORNER.insertion.json"; \
	   echo "Clock pins carry min/max_clock_tree_path tables of the mean insertion over input slew."; \
	   echo "mc_frontend clk_div_o carries a rising_edge arc from clk_ctrl for the divided clock."; \
	   echo "Routed databases: build/part/$(SIZE)/NAME/results/asap7/NAME/base/6_final.odb"; \
	   for master in $(PART_MASTERS); do \
	     echo "$$master $(PART_REPO)/build/views/$(SIZE)/$$master"; \
	     ls $(PART_REPO)/build/views/$(SIZE)/$$master | sed 's/^/  /'; \
	   done; } > $(PART_REPO)/build/views/$(SIZE)/READY.txt
	@cat $(PART_REPO)/build/views/$(SIZE)/READY.txt

part-master-%:
	@mkdir -p $(PART_REPO)/build/part/$(SIZE)/$*
	@$(MAKE) --no-print-directory -f $(PART_REPO)/flow/partition.mk part-views MASTER=$* SIZE=$(SIZE) \
	  > $(PART_REPO)/build/part/$(SIZE)/$*/make.log 2>&1 \
	  || { tail -30 $(PART_REPO)/build/part/$(SIZE)/$*/make.log; exit 1; }
	@echo "$* ($(SIZE)) done"

part-tests:
	python3 -m pytest -q $(PART_REPO)/tests/views

# ------------------------------------------------------------------
# A variant's views
# ------------------------------------------------------------------
# make part-variant SIZE=full VARIANT=ecc2   the variant master hardened, the
#                                            others linked from SIZE's views
.PHONY: part-variant
part-variant:
	@test -n "$(PART_VARIANT_MASTER_$(VARIANT))" || { echo "part-variant: unknown VARIANT=$(VARIANT)"; exit 2; }
	@test -f $(PART_REPO)/build/views/$(SIZE)/READY.txt || { echo "part-variant: run make parts SIZE=$(SIZE) first"; exit 2; }
	@mkdir -p $(PART_REPO)/build/part/$(SIZE)$(PART_SUFFIX)/$(PART_VARIANT_MASTER_$(VARIANT))
	@$(MAKE) --no-print-directory -f $(PART_REPO)/flow/partition.mk part-views SIZE=$(SIZE) VARIANT=$(VARIANT) \
	  MASTER=$(PART_VARIANT_MASTER_$(VARIANT)) \
	  > $(PART_REPO)/build/part/$(SIZE)$(PART_SUFFIX)/$(PART_VARIANT_MASTER_$(VARIANT))/make.log 2>&1 \
	  || { tail -30 $(PART_REPO)/build/part/$(SIZE)$(PART_SUFFIX)/$(PART_VARIANT_MASTER_$(VARIANT))/make.log; exit 1; }
	@for master in $(filter-out $(PART_VARIANT_MASTER_$(VARIANT)),$(PART_MASTERS)); do \
	  ln -sfn ../$(SIZE)/$$master $(PART_REPO)/build/views/$(SIZE)$(PART_SUFFIX)/$$master; \
	done
	@{ echo "Partition views, $(SIZE) size, variant $(VARIANT) of $(PART_VARIANT_MASTER_$(VARIANT)): $(PART_VARIANT_FLOW_$(VARIANT))"; \
	   for master in $(PART_MASTERS); do echo "$$master $(PART_REPO)/build/views/$(SIZE)$(PART_SUFFIX)/$$master"; done; } \
	  > $(PART_REPO)/build/views/$(SIZE)$(PART_SUFFIX)/READY.txt
	@cat $(PART_REPO)/build/views/$(SIZE)$(PART_SUFFIX)/READY.txt
