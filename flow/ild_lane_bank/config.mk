# Lane bank layout

export DESIGN_NAME = ild_lane_bank
export DESIGN_NICKNAME = ild_lane_bank
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/floorplan.mk

# Netlist and constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/ild_lane_bank.func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Floorplan
export DIE_AREA = 0 0 $(BANK_WIDTH) $(BANK_HEIGHT)
export CORE_AREA = $(BANK_MARGIN) $(BANK_MARGIN) $(call calc,$(BANK_WIDTH) - $(BANK_MARGIN)) $(call calc,$(BANK_HEIGHT) - $(BANK_MARGIN))
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_ild_lane_bank.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_ild_lane_bank.tcl

# Remove the synthesis buffers at the floorplan instead of repairing by wire-load
# models, which upsize cells and swap them to faster ones for delays that placement
# then shows were never there.
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAIN_PORTS = clk:0-19
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_tree.tcl

# Routing layers of a partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
