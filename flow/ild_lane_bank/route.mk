# Lane bank layout after placement: clock tree, routing, fill and final views

include $(dir $(DESIGN_CONFIG))config.mk

# Corners: setup at SS, hold at SS and FF, repaired together
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Clock tree: the port budgets follow the tree, so the constraints are read again
# after it is built and timing is repaired there, not by the stock step
export BANK_SDC = $(PROJECT_DIR)/constraints/ild_lane_bank.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_ild_lane_bank.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_ild_lane_bank.tcl

# Tree of SLVT buffers. The top's registers are balanced against the partitions'
# insertion delay, and the 5% derates count on the whole of it at every top input,
# so a shorter tree here saves hold buffers at the top.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL

# Trunks of the tree on the two highest layers, which have the least resistance
export CLOCK_TRUNK_LAYERS = M5-$(MAX_ROUTING_LAYER)

# Timing repair. Extraction reads the bank's hold at most 3.3 ps below the global
# route's estimate (95th percentile of release 1.3's register paths), and one port
# endpoint of release 1.2 up to 12.2 ps below it; flat timing reads the bank's
# endpoints no worse than the bank alone. The margin stays 12 ps: at 13 ps the
# bank's registered outputs read 2 ps more hold alone than in flat timing.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# Hold repair at every stage may take the delay cells, which setup repair leaves out
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# Global route, with a smaller reserve on the vertical layers and antenna repair; the
# hook repairs timing after it, with the late entry-port registers locked for setup
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_ild_lane_bank.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_ild_lane_bank.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route and fill
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report with parasitics read into each corner
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_route.tcl
