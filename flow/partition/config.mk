# ------------------------------------------------------------------
# config.mk: ORFS design settings for one partition master
# ------------------------------------------------------------------

PARTITION_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR      := $(abspath $(PARTITION_DIR)/../..)
ASAP7_DIR      = $(FLOW_HOME)/platforms/asap7

ifeq ($(filter mc_channel mc_ecc mc_frontend,$(MASTER)),)
  ifeq ($(PARTITION_SDC),)
    $(error MASTER must be mc_channel, mc_ecc or mc_frontend, not '$(MASTER)')
  endif
endif
ifeq ($(filter full mini,$(SIZE)),)
  $(error SIZE must be full or mini, not '$(SIZE)')
endif

include $(PARTITION_DIR)/masters.mk

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
export PLATFORM           = asap7
export DESIGN_NAME        = $(MASTER)
export DESIGN_NICKNAME    = $(MASTER)

RTL_DIR                   = $(REPO_DIR)/tests/cases/rtl
# The master's own hierarchy (flow/rtl_files.py), so that a change to
# another master's RTL does not rerun this one.
RTL_FILES                ?= $(shell python3 $(REPO_DIR)/flow/rtl_files.py $(RTL_DIR) $(MASTER))
export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = $(PARAMS_$(SIZE)_$(MASTER))

# The flow reads SDC_FILE only up to synthesis. The hooks read the
# same file again after the tree, under their own name.
PARTITION_SDC            ?= $(PARTITION_DIR)/$(MASTER).sdc
export PARTITION_SDC
export SDC_FILE           = $(PARTITION_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------
SRAM_NAMES                = fakeram7_64x21 fakeram7_256x32 fakeram7_256x34
export SRAM_LIBS          = $(foreach name,$(SRAM_NAMES),$(ASAP7_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS    = $(foreach name,$(SRAM_NAMES),$(ASAP7_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS    = $(SRAM_LIBS)

export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
export ADDER_MAP_FILE    :=
export SYNTH_ARGS        ?= -noabc

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
export CORE_UTILIZATION  ?= 65
export CORE_ASPECT_RATIO  = 1
export CORE_MARGIN        = 2
export PLACE_DENSITY_LB_ADDON ?= 0.10
export MACRO_PLACE_HALO   = 2 2
export MACRO_PLACEMENT_TCL = $(PARTITION_DIR)/macros.tcl
export PDN_TCL            = $(PARTITION_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_DIR)/divider.tcl

# Signals stay on M2 to M6. M7 carries only the power straps that the
# top reaches from M8, and the abstract blocks M1 to M7 whole.
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export PRE_IO_PLACEMENT_TCL = $(PARTITION_DIR)/pins.tcl

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(PARTITION_DIR)/pre_cts.tcl
export POST_CTS_TCL       = $(PARTITION_DIR)/post_cts.tcl

# ------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------
export POST_FINAL_REPORT_TCL = $(PARTITION_DIR)/corner_report.tcl
