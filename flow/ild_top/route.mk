# Top layout after placement: clock tree, routing, fill and GDS

include $(dir $(DESIGN_CONFIG))config.mk

# Corners: setup at SS, hold at SS and FF, repaired together with the partitions'
# views of the same corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/ild_lane_bank_slow.lib $(QUEUE_VIEWS)/ild_queue_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/ild_lane_bank_fast.lib $(QUEUE_VIEWS)/ild_queue_fast.lib

# From the global route on, timing is repaired on views that stand at the partitions'
# port budgets (flow/budget_views.mk), so that every port keeps its budget. The
# placement and the clock tree are built on the real views.
ifneq ($(TOP_BUDGET_VIEWS),)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_BUDGET_VIEWS)/ild_lane_bank_slow.lib $(TOP_BUDGET_VIEWS)/ild_queue_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_BUDGET_VIEWS)/ild_lane_bank_fast.lib $(TOP_BUDGET_VIEWS)/ild_queue_fast.lib
endif

# Clock tree: the partitions' clock pins are sinks with the insertion delay of their
# views, and the port budgets follow the tree, so the constraints are read again after
# it is built and timing is repaired there, not by the stock step
export TOP_SDC = $(PROJECT_DIR)/constraints/ild_top.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_ild_top.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_ild_top.tcl

# Tree of SLVT buffers, with its trunks on the three highest layers. The partitions'
# trees are SLVT too, and the top's own registers must come down with them, or the
# partitions stand early against the top's mean and lose it on every budget.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CLOCK_TRUNK_LAYERS = M5-$(MAX_ROUTING_LAYER)

# Timing repair, with the partitions' hold margin. Setup is repaired 25 ps past the
# clock: sign-off read the worst path 17 ps below the flow's final report, and the
# enables of the fetch capture's clock gates, which come from the fetch ports at both
# ends of a thread's pair of banks, still missed by 50 ps after extraction in one run
# of three at a margin of 10 ps.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 25

# Hold repair at every stage may take the delay cells, which setup repair leaves out
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# Global route with a smaller reserve on the horizontal layers and antenna repair.
# Timing is repaired in the hook after the global route, not by the stock step,
# because the port budgets must first be read again on the global routes.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_ild_top.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_ild_top.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route and fill, with the last hold misses repaired on the routed layout.
# The flow clears its own repair margins before this stage, so the hook gets its own.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco_ild_top.tcl
# The routed repair reads extracted wires, which the sign-off reads at most 6.2 ps
# worse over releases 1.2 and 1.3, so it keeps 7 ps; the global route repair keeps
# 12 ps, since the global routes read scan paths up to 23 ps better than extraction.
export TOP_ECO_HOLD_MARGIN = 7
# A bank output into the queue gets a delay cell where the flat hold slack would come
# within 5 ps of the bank's own slack against its budget (the budget table's margin)
export TOP_ECO_BUDGET_MARGIN = 5
export TOP_ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export TOP_ECO_CORNERS = $(CORNERS)
export TOP_RCX_RULES = $(RCX_RULES)

# Final report: M8 and M9 get the resistance of the extraction rules, which the
# platform leaves out, and the parasitics are read into each corner
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_ild_top.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_route.tcl

# GDS with the partitions' layouts merged; the register files inside the queue have
# no layout of their own
BANK_LAYOUT ?= $(PROJECT_DIR)/build/ild_lane_bank/route/results/asap7/ild_lane_bank/base
QUEUE_LAYOUT ?= $(PROJECT_DIR)/build/ild_queue/route/results/asap7/ild_queue/base
export ADDITIONAL_GDS = $(BANK_LAYOUT)/6_final.gds $(QUEUE_LAYOUT)/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*
