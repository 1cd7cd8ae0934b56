# Top layout

export DESIGN_NAME = ild_top
export DESIGN_NICKNAME = ild_top
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/floorplan.mk

# Netlist, constraints and the partitions' placed views
export SDC_FILE = $(PROJECT_DIR)/constraints/ild_top.func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
BANK_VIEWS ?= $(PROJECT_DIR)/build/ild_lane_bank/pnr/views
QUEUE_VIEWS ?= $(PROJECT_DIR)/build/ild_queue/pnr/views
export ADDITIONAL_LEFS = $(BANK_VIEWS)/ild_lane_bank.lef $(QUEUE_VIEWS)/ild_queue.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/ild_lane_bank_slow.lib $(QUEUE_VIEWS)/ild_queue_slow.lib

# Floorplan
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_EDGE) $(TOP_EDGE) $(call calc,$(TOP_WIDTH) - $(TOP_EDGE)) $(call calc,$(TOP_HEIGHT) - $(TOP_EDGE))
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_ild_top.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_ild_top.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_ild_top.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn_ild_top.tcl

# Remove the synthesis buffers at the floorplan instead of repairing by wire-load
# models, which upsize cells and swap them to faster ones for delays that placement
# then shows were never there.
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAIN_PORTS = clk:88-98 pclk:99
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/fence_release.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_tree.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_ports_ild_top.tcl

# Top signals up to M7, with M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
