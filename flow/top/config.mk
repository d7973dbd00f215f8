# ------------------------------------------------------------------
# config.mk: ORFS settings for the mc_chip top level
# ------------------------------------------------------------------

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR     := $(abspath $(TOP_FLOW_DIR)/../..)
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7

ifeq ($(filter full mini,$(SIZE)),)
  $(error SIZE must be full or mini, not '$(SIZE)')
endif
ifeq ($(ARR),)
  $(error ARR names the arrangement, for example ARR=chip9)
endif
ifeq ($(filter base rerun tool,$(RUN)),)
  $(error RUN must be base, rerun or tool, not '$(RUN)')
endif

TOP_VIEWS    ?= $(REPO_DIR)/build/views/$(SIZE)
TOP_GEN_DIR  ?= $(REPO_DIR)/build/top/$(SIZE)/$(ARR)/gen
export TOP_FLOW_DIR TOP_GEN_DIR

include $(TOP_FLOW_DIR)/sizes.mk

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
export PLATFORM           = asap7
export DESIGN_NAME        = mc_chip
export DESIGN_NICKNAME    = mc_chip
export FLOW_VARIANT       = $(RUN)

TOP_RTL                   = $(sort $(wildcard $(REPO_DIR)/tests/cases/rtl/*.sv))
export VERILOG_FILES      = $(filter %/mc_pkg.sv,$(TOP_RTL)) $(filter-out %/mc_pkg.sv,$(TOP_RTL))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = $(TOP_PARAMS_$(SIZE))

# The chip holds no logic of its own. ORFS synthesis checks black-box
# parameters against the Liberty cells and stops, so netlist.tcl and
# netlist.py write the netlist and synthesis only copies it.
TOP_NETLIST              ?= $(TOP_GEN_DIR)/mc_chip.v
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)

# The flow reads SDC_FILE up to synthesis only, so the hooks read the
# mode files under their own names.
export TOP_SDC_FUNC       = $(TOP_FLOW_DIR)/func.sdc
export TOP_SDC_BYPASS     = $(TOP_FLOW_DIR)/bypass.sdc
export SDC_FILE           = $(TOP_SDC_FUNC)

# ------------------------------------------------------------------
# Partition views and corners
# ------------------------------------------------------------------
export TOP_MASTERS        = mc_channel mc_ecc mc_frontend
export TOP_SLOW_LIBS      = $(foreach name,$(TOP_MASTERS),$(TOP_VIEWS)/$(name)/$(name)_$(PART_SLOW).lib)
export TOP_FAST_LIBS      = $(foreach name,$(TOP_MASTERS),$(TOP_VIEWS)/$(name)/$(name)_$(PART_FAST).lib)
export ADDITIONAL_LEFS    = $(foreach name,$(TOP_MASTERS),$(TOP_VIEWS)/$(name)/$(name).lef)
export ADDITIONAL_GDS     = $(foreach name,$(TOP_MASTERS),$(TOP_VIEWS)/$(name)/$(name).gds)

# The partition RTL is read with the chip and names the SRAMs, so
# synthesis needs their Liberty to black-box them.
SRAM_NAMES                = fakeram7_64x21 fakeram7_256x32 fakeram7_256x34
export ADDITIONAL_LIBS    = $(TOP_SLOW_LIBS) $(foreach name,$(SRAM_NAMES),$(ASAP7_DIR)/lib/NLDM/$(name).lib)

export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(TOP_SLOW_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(TOP_FAST_LIBS)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
-include $(TOP_GEN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(TOP_FLOW_DIR)/pdn.tcl

# Top-level signals route in the channels on M2 to M7. The partition
# abstracts obstruct M1 to M7, and M8 carries the power across them.
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/io_pins.tcl

# The top places only port buffers and the clock mux among fixed
# partitions. The quadratic initial placement is enough for them, and
# the Nesterov step spends minutes on fillers in the empty channels.
export PLACE_DENSITY      = 0.20
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN  = 0
export GLOBAL_PLACEMENT_ARGS = -skip_nesterov_place

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(TOP_FLOW_DIR)/post_cts.tcl
ifeq ($(RUN),tool)
  ifeq ($(CHANGES),)
    $(error RUN=tool needs CHANGES, the change list to replay)
  endif
  export TOP_CHANGES      = $(abspath $(CHANGES))
  export TOP_REPLAY_TCL   = $(REPO_DIR)/egeria_cts/tcl/replay.tcl
  export PRE_CTS_TCL      = $(TOP_FLOW_DIR)/tool_cts.tcl
  export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/tool_guides.tcl
endif

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# Mini runs in CI, where detailed routing took most of the time for
# little wire: each worker spent about 95% building its grid. A lighter
# grid cut mini's route to a third of its CPU time with the same clean
# result, and it widens the trunk's corridors to the coarser gcells.
ifeq ($(SIZE),mini)
  export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/detail_grid.tcl
endif

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/pre_final.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_corners.tcl
