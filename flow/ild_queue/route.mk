# Queue layout after placement: clock tree, routing, fill and final views

include $(dir $(DESIGN_CONFIG))config.mk

# Corners: setup at SS, hold at SS and FF, repaired together; the register files
# have a typical view alone, which the constraints derate by 10%
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree: the register files' clock pins leave the clock net while the tree is
# built and hang on it after; the port budgets follow the tree, so the constraints
# are read again and timing is repaired there, not by the stock step
export QUEUE_SDC = $(PROJECT_DIR)/constraints/ild_queue.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_ild_queue.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_ild_queue.tcl

# Tree of SLVT buffers. The top's registers are balanced against the partitions'
# insertion delay, and the 5% derates count on the whole of it at every top input,
# so a shorter tree here saves hold buffers at the top.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL

# Trunks of the tree on the two highest layers, which have the least resistance
export CLOCK_TRUNK_LAYERS = M5-$(MAX_ROUTING_LAYER)

# Timing repair. The global routes read the register files' read address pins up to
# 14.3 ps better than extraction (95th percentile of release 1.3's register paths)
# and 15.2 ps at worst, so hold is repaired 16 ps past the uncertainty. A hold buffer that drives a whole byte
# mask of a register file reads within 25% of its slew limit at global route and
# over it once extracted.
export HOLD_SLACK_MARGIN = 16
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 25

# Hold repair at every stage may take the delay cells, which setup repair leaves out
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# Global route with a smaller reserve on the horizontal layers and antenna repair; the
# hook repairs timing after it and sizes up the byte mask buffers
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_ild_queue.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_ild_queue.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route and fill
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report with parasitics read into each corner
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_route.tcl
