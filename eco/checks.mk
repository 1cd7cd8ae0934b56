# Release 1.5: the project's own checks on the ECO'd top
# Include after eco/eco.mk and tests/bench.mk, whose paths and bench settings it reuses.

.PHONY: eco-own-checks eco-flat-timing eco-bus-tracks eco-port-timing eco-budget-table eco-views-timing \
  eco-check-routed eco-check-routed-case eco-scan-shift-routed eco-xstate-top eco-latency-seeds-routed \
  eco-latency-seeds-rtl eco-ir-top eco-hold-causes eco-perrs-routed eco-perrs-routed-case eco-clock-skew \
  eco-clock-sinks eco-clock-sinks-case eco-cell-breakdown eco-power-breakdown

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

# The counters' bench on the ECO'd routed netlist, with the partitions as RTL, every test
# alone and all in one run. Release 1.4's routed top, which has no PERRS, must fail it.
PERRS_ROUTED_TESTS ?= $(PERRS_TESTS)
eco-perrs-routed:
	$(perrs_run) --netlist $(ECO_TOP_RESULTS)/6_final.v --tests "$(PERRS_ROUTED_TESTS)" --out $(PERRS_BENCH_OUT)/routed

eco-perrs-routed-case:
	$(perrs_run) --netlist $(top_route_results)/6_final.v --tests all --expect-fail --out $(PERRS_BENCH_OUT)/routed_release_1.4

# Clock arrivals at every flop of the ECO'd top, the new registers among them
eco-clock-skew:
	@$(MAKE) --no-print-directory clock-skew ROUTED_LEVELS=ild_top SKEW_TOP_RESULTS=$(ECO_TOP_RESULTS) \
	  SKEW_OUT=build/checks/clock_skew-eco

# Clock arrival at each new register against the range of release 1.4's own registers,
# each layout and corner in a session of its own, extracted
ECO_SINKS_OUT := build/checks/clock_sinks-eco
ECO_SINKS_RANGE ?=
ECO_SINKS_TIGHT ?= SS=200:250 FF=100:150
ECO_SINKS_CASES := tests/cases/eco_sinks
sinks_corner_slow := SS
sinks_corner_fast := FF
sinks_table = $(ECO_SINKS_OUT)/$(1)_$(sinks_corner_$(2)).tsv
sinks_session = CORNER_LIBS="$(call pnr_corner_libs,$(sinks_corner_$(3))) $(top_bank_views)/ild_lane_bank_$(3).lib \
  $(top_queue_views)/ild_queue_$(3).lib" SINKS_DB=$(2)/6_final.odb SINKS_SPEF=$(2)/6_final.spef \
  SINKS_SKIP_MASTERS="$(SKEW_SKIP_MASTERS)" SINKS_CORNER=$(sinks_corner_$(3)) SINKS_OUT=$(call sinks_table,$(1),$(3)) \
  SDC_FILE=$(CURDIR)/constraints/ild_top.func.sdc \
  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) $(CURDIR)/eco/clock_sinks.tcl \
  > $(ECO_SINKS_OUT)/$(1)_$(sinks_corner_$(3)).log 2>&1 \
  && grep '^Clock sinks:' $(ECO_SINKS_OUT)/$(1)_$(sinks_corner_$(3)).log \
  || { tail -n 5 $(ECO_SINKS_OUT)/$(1)_$(sinks_corner_$(3)).log; exit 1; }
sinks_judge = python3 eco/clock_sinks.py --summary $(1) $(foreach corner,SS FF,--start $(corner)=$(2)_$(corner).tsv \
  --eco $(corner)=$(3)_$(corner).tsv)

eco-clock-sinks:
	@mkdir -p $(ECO_SINKS_OUT)
	@$(foreach corner,slow fast,$(call sinks_session,start,$(top_route_results),$(corner)) && \
	  $(call sinks_session,eco,$(ECO_TOP_RESULTS),$(corner)) && ) true
	$(call sinks_judge,$(ECO_JOIN_SUMMARY),$(ECO_SINKS_OUT)/start,$(ECO_SINKS_OUT)/eco) \
	  $(addprefix --range ,$(ECO_SINKS_RANGE)) --out $(ECO_SINKS_OUT)

# A table with one new register past the start's latest arrival, and the real tables
# against a range below every arrival, must fail
eco-clock-sinks-case:
	$(call sinks_judge,$(ECO_SINKS_CASES)/join.json,$(ECO_SINKS_CASES)/start,$(ECO_SINKS_CASES)/late) \
	  --out build/checks/cases/eco_sinks_late --expect-fail SS
	$(call sinks_judge,$(ECO_JOIN_SUMMARY),$(ECO_SINKS_OUT)/start,$(ECO_SINKS_OUT)/eco) \
	  $(addprefix --range ,$(ECO_SINKS_TIGHT)) --out build/checks/cases/eco_sinks_tight --expect-fail SS,FF

# Cells of the ECO'd top against release 1.4's synthesis, with the ECO's new and removed
# cells apart, and the hold buffers of make eco-hold-causes
ECO_BREAKDOWN_OUT ?= build/cell_breakdown-eco/cell_breakdown
ECO_BREAKDOWN_NAME ?= release 1.5, the top after the parity counter ECO in ``build``
eco-cell-breakdown:
	python3 scripts/cell_breakdown.py --build build --lef-dir $(PNR_LEF_DIR) --level ild_top \
	  --results ild_top=$(ECO_TOP_RESULTS) --hold-causes build/hold_causes-eco/ild_top.cause_table.rpt \
	  --eco-summary $(ECO_JOIN_SUMMARY) --eco-start $(top_route_results)/6_final.v \
	  --name '$(ECO_BREAKDOWN_NAME)' --out-name $(ECO_BREAKDOWN_OUT) \
	  --rst $(ECO_BREAKDOWN_OUT).rst --tsv $(ECO_BREAKDOWN_OUT).tsv

# Power of the ECO'd top by level, component, group and gate, from the ECO's full sign-off
# run with release 1.4's partition runs, against release 1.4's record. The counters' part
# holds their registers, gates and leaf buffers and every cell that the ECO stage named,
# and a second part every cell that release 1.4's routed top lacks. The load counters
# run on the patched copy of the RTL.
ECO_POWER_RUN ?= $(ECO_SIGNOFF)
ECO_POWER_OUT ?= build/power_breakdown-eco/power_breakdown
ECO_POWER_NAME ?= release 1.5, the top after the parity counter ECO in ``build`` with the partitions of release 1.4
ECO_POWER_PART ?= parity error counters=^(u_core_regs\.(g_perrs|perr_event)|clkbuf_eco_|eco)
ECO_START_NETLIST ?= $(patsubst $(CURDIR)/%,%,$(top_route_results))/6_final.v
eco_power_rtl = build/power_breakdown-eco/rtl_root
eco-power-breakdown: $(ECO_RTL)/.patched
	@rm -rf $(eco_power_rtl) && mkdir -p $(eco_power_rtl)
	@cp design.json $(eco_power_rtl)/ && ln -s $(CURDIR)/$(ECO_RTL) $(eco_power_rtl)/rtl
	$(power_breakdown_run) --build $(POWER_BUILD) --run ild_top=$(ECO_POWER_RUN) --release 1.5 \
	  --rtl-root $(eco_power_rtl) --rtl-name 'the patched copy ``$(ECO_RTL)``' --name '$(ECO_POWER_NAME)' \
	  --sim-out build/power_breakdown-eco/sim --before runs/power_breakdown_v14.tsv \
	  --before-name 'release 1.4 (build V8)' --part '$(ECO_POWER_PART)' \
	  --new-part 'new since release 1.4=$(ECO_START_NETLIST)' --rst $(ECO_POWER_OUT).rst --tsv $(ECO_POWER_OUT).tsv

# Every check above on the ECO'd top, one after the other, each with its log in
# build/eco-checks/logs, and the bad inputs of the checks that this file adds
ECO_OWN_CHECKS := eco-flat-timing eco-bus-tracks eco-port-timing eco-budget-table eco-views-timing eco-check-routed \
  eco-check-routed-case eco-scan-shift-routed eco-xstate-top eco-latency-seeds-routed eco-latency-seeds-rtl \
  eco-hold-causes eco-cell-breakdown eco-ir-top eco-power-breakdown eco-perrs-routed eco-perrs-routed-case \
  eco-clock-skew eco-clock-sinks eco-clock-sinks-case
eco-own-checks: SIGNOFF_LOGS := $(ECO_CHECK_LOGS)
eco-own-checks:
	@start=$$(date +%s); \
	( $(call run_steps,$(ECO_OWN_CHECKS),THREADS=2) ); status=$$?; \
	echo "eco-own-checks took $$(( $$(date +%s) - start )) s"; \
	exit $$status
