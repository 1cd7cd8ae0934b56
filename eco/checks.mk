# Release 1.5: the project's own checks on the ECO'd top
# Include after eco/eco.mk and eco/bench.mk, whose paths and bench settings it reuses.

.PHONY: eco-own-checks eco-flat-timing eco-bus-tracks eco-port-timing eco-budget-table eco-views-timing \
  eco-check-routed eco-check-routed-case eco-scan-shift-routed eco-xstate-top eco-latency-seeds-routed \
  eco-latency-seeds-rtl eco-ir-top eco-hold-causes

# ECO'd top and what the ECO stage wrote beside it
ECO_TOP_RESULTS ?= $(eco_results)
ECO_TOP_REPORTS ?= $(eco_reports)
ECO_TOP_SYNTH ?= $(CURDIR)/$(ECO_BUILD)/ild_top/synth/ild_top.v
ECO_JOIN_SUMMARY ?= $(ECO_BUILD)/join.json
ECO_SIGNOFF ?= build/signoff-ild_top_eco-full
ECO_CHECK_LOGS := build/eco-checks/logs

# Flat sessions on the ECO'd top with release 1.4's partitions, each into its own folder
eco_flat = FLAT_DIR=$(CURDIR)/build/flat-eco FLAT_TOP_RESULTS=$(ECO_TOP_RESULTS) FLAT_TOP_SYNTH=$(ECO_TOP_SYNTH)
eco_ports = $(eco_flat) PORT_DIR=$(CURDIR)/build/ports-eco
eco_views = $(eco_ports) VIEWS_DIR=$(CURDIR)/build/views-eco

eco-flat-timing:
	@$(MAKE) --no-print-directory flat-timing $(eco_flat)

eco-bus-tracks:
	@$(MAKE) --no-print-directory bus-tracks $(eco_flat)

eco-port-timing:
	@$(MAKE) --no-print-directory port-timing $(eco_ports)

eco-budget-table:
	@$(MAKE) --no-print-directory budget-table $(eco_ports)

eco-views-timing:
	@$(MAKE) --no-print-directory views-timing $(eco_views)

# Threshold voltage share, channels, chains and register file clocks of the ECO'd top.
# Its chains must hold placement's flops and the join's new registers.
ECO_ROUTED_CASES := $(ROUTED_CASES)/eco_chains
eco_routed_check = python3 scripts/check_routed.py --level ild_top --added ild_top=$(1) --out build/checks/$(2)

eco-check-routed:
	$(call eco_routed_check,$(ECO_JOIN_SUMMARY),routed-eco) --only $(ROUTED_CHECKS) \
	  --def ild_top=$(ECO_TOP_RESULTS)/6_final.def --netlist ild_top=$(ECO_TOP_RESULTS)/6_final.v \
	  --chains ild_top=$(ECO_TOP_REPORTS)/scan_chains.txt

# A chain of 401 flops must fail the length and balance items, and a report that
# lost one new register must fail the flop count and the new registers
eco-check-routed-case:
	$(call eco_routed_check,$(ECO_ROUTED_CASES)/join.json,cases/eco_chain_long) --only chains \
	  --chains ild_top=$(ECO_ROUTED_CASES)/routed_long.txt --placed-chains ild_top=$(ECO_ROUTED_CASES)/placed_scan_chains.txt \
	  --expect-fail chains/ild_top/longest,chains/ild_top/clk/balanced
	$(call eco_routed_check,$(ECO_ROUTED_CASES)/join.json,cases/eco_chain_short) --only chains \
	  --chains ild_top=$(ECO_ROUTED_CASES)/routed_short.txt --placed-chains ild_top=$(ECO_ROUTED_CASES)/placed_scan_chains.txt \
	  --expect-fail chains/ild_top/flops,chains/ild_top/added

# Shift through every chain of the ECO'd netlist, on the ECO stage's chain report
eco-scan-shift-routed:
	SCAN_SIM='$(SIM_CHECK_CMD)' python3 scripts/scan_shift.py --level ild_top --netlist $(ECO_TOP_RESULTS)/6_final.v \
	  --chains $(ECO_TOP_REPORTS)/scan_chains.txt --expect-chains $(scan_chains_ild_top) \
	  $(addprefix --model ,$(scan_models_ild_top)) $(addprefix --stub ,$(routed_stubs_ild_top)) \
	  --seed $(SIM_CHECK_SEED) --timeout $(SIM_CHECK_TIMEOUT) --out build/dft/scan/routed-eco-ild_top

# Four-state reset of the patched RTL and of the ECO'd netlist with the routed partitions
eco-xstate-top:
	$(xstate_run) --name rtl-eco --design $(ECO_BUILD)/design.json
	$(xstate_run) --name routed-eco --netlist $(ECO_TOP_RESULTS)/6_final.v $(addprefix --netlist ,$(routed_stubs_ild_top))

# Latency and back-to-back fetch at the ports, on the ECO'd netlist and on the patched RTL
eco-latency-seeds-routed:
	@$(call latency_seeds,routed_eco,--netlist $(ECO_TOP_RESULTS)/6_final.v $(addprefix --netlist ,$(routed_stubs_ild_top)))

eco-latency-seeds-rtl:
	@$(call latency_seeds,rtl_eco,--design $(ECO_BUILD)/design.json)

# Static drop of the ECO'd DEF, with the partitions' loads spread, from the ECO's sign-off run
eco-ir-top:
	@$(MAKE) --no-print-directory ir-top IR_TOP_DEF=$(ECO_TOP_RESULTS)/6_final.def IR_TOP_WORK=$(CURDIR)/build/ir_top-eco \
	  IR_TOP_SIGNOFF=$(ECO_SIGNOFF)

# Hold buffers of the ECO'd top by cause, the ECO stage's own among them
eco-hold-causes:
	@$(MAKE) --no-print-directory hold-causes-ild_top HOLD_OUT=build/hold_causes-eco HOLD_TOP_RESULTS=$(ECO_TOP_RESULTS) \
	  HOLD_TOP_CAUSE_TABLE=build/hold_causes-eco/ild_top.cause_table.rpt HOLD_BUFFERS='hold* eco_hold*'
