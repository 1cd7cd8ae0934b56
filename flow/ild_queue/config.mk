# Queue layout

export DESIGN_NAME = ild_queue
export DESIGN_NICKNAME = ild_queue
export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(FLOW_DIR)/floorplan.mk

# Netlist, constraints and register file macros
export SDC_FILE = $(PROJECT_DIR)/constraints/ild_queue.func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan. The north margin has no rows: it carries the write buses and the outer
# sets' read data over the inner sets, which the eight rows above the macros cannot.
export DIE_AREA = 0 0 $(QUEUE_WIDTH) $(QUEUE_HEIGHT)
export CORE_AREA = $(QUEUE_MARGIN) $(QUEUE_MARGIN) $(call calc,$(QUEUE_WIDTH) - $(QUEUE_MARGIN)) $(call calc,$(QUEUE_HEIGHT) - $(QUEUE_NORTH_MARGIN))
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_ild_queue.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_ild_queue.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pdn_ild_queue.tcl

# Remove the synthesis buffers at the floorplan instead of repairing by wire-load
# models, which upsize cells and swap them to faster ones for delays that placement
# then shows were never there.
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAIN_PORTS = clk:0-7
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_tree.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# Routing layers of a partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
