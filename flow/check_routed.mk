# Own checks of the routed layouts

.PHONY: clock-skew check-routed check-routed-placed check-routed-case macro-clock-case latency-rtl latency-placed latency-routed latency-case \
  latency-seeds-rtl latency-seeds-routed

ROUTED_CHECKS ?= slvt,channels,chains,macroclock
ROUTED_LEVELS ?= ild_lane_bank ild_queue ild_top
ROUTED_CASES := tests/cases/routed_bad
routed_final = build/$(1)/route/results/asap7/$(1)/base/6_final.$(2)

# Threshold voltage share and channels of the routed layouts, the scan chains that the
# clock tree stage stitched again against those of placement, and the clock pins of
# the register files, which must reach the clock port of the queue and of the top
# through buffers and inverters alone. Utilization is a
# floorplan setting and is judged on the placed layouts below. The drop over the
# levels is judged by the top's own drop check (ir-top), because the sign-off puts
# each partition's current at one point; add ir to ROUTED_CHECKS to sum the
# sign-off's own figures.
# ROUTED_SIGNOFF=LEVEL=FOLDER reads a level's drop from another run than its full one.
ROUTED_SIGNOFF ?=
check-routed:
	python3 scripts/check_routed.py --only $(ROUTED_CHECKS) $(addprefix --level ,$(ROUTED_LEVELS)) \
	  $(addprefix --signoff ,$(ROUTED_SIGNOFF)) --out build/checks/routed

# The same layout checks on the placed DEFs, with the placed abstracts
PLACED_CHECKS ?= util,slvt,channels
check-routed-placed:
	python3 scripts/check_routed.py --only $(PLACED_CHECKS) \
	  $(addprefix --level ,$(ROUTED_LEVELS)) \
	  $(foreach level,$(ROUTED_LEVELS),--def $(level)=build/$(level)/pnr/$(level).placed.def) \
	  --lef build/ild_lane_bank/pnr/views/ild_lane_bank.lef --lef build/ild_queue/pnr/views/ild_queue.lef \
	  --out build/checks/placed

# Latency and back-to-back fetch at the top's ports
LATENCY_TIMEOUT ?= 3600
LATENCY_SEED ?= 1
LATENCY_MODELS := models/ICG_ASAP7_75t_SL.sv models/fakeregfile_32x46.sv
latency_sim = LATENCY_SIM='$(SIM_CHECK_CMD)' python3 scripts/port_latency.py $(addprefix --model ,$(LATENCY_MODELS)) \
  --timeout $(LATENCY_TIMEOUT)
latency_run = $(latency_sim) --seed $(LATENCY_SEED)
latency_routed_netlists := $(foreach level,ild_top ild_lane_bank ild_queue,--netlist $(call routed_final,$(level),v))

latency-rtl:
	$(latency_run) --name rtl

latency-placed:
	$(latency_run) --name placed $(foreach level,ild_top ild_lane_bank ild_queue,--netlist build/$(level)/pnr/$(level).placed.v)

latency-routed:
	$(latency_run) --name routed $(latency_routed_netlists)

# The same runs over several seeds, each seed its own run with its own figure.
# Every seed runs even after one fails, and the target fails if any did.
LATENCY_SEEDS ?= 1 2 3 4 5 6
latency_seeds = failed=""; \
  for seed in $(LATENCY_SEEDS); do \
    start=$$(date +%s); rm -f build/checks/latency/$(1)_seed$$seed/summary.txt; \
    $(latency_sim) --seed $$seed --name $(1)_seed$$seed $(2) || failed="$$failed $$seed"; \
    mkdir -p build/checks/latency/$(1)_seed$$seed; \
    echo "$(1) seed $$seed took $$(( $$(date +%s) - start )) s" >> build/checks/latency/$(1)_seed$$seed/summary.txt; \
  done; \
  echo "latency over seeds, $(1):"; \
  for seed in $(LATENCY_SEEDS); do \
    summary=build/checks/latency/$(1)_seed$$seed/summary.txt; \
    figure=$$(grep -o 'FIGURE latency_cycles [0-9]*' $$summary || echo 'no figure'); \
    verdict=$$(grep '^port latency' $$summary | sed 's/ in [0-9.]* s$$//' | tail -n 1); \
    echo "  seed $$seed: $$figure, $${verdict:-no verdict}, $$(tail -n 1 $$summary | grep -o '[0-9]* s$$')"; \
  done; \
  if [ -n "$$failed" ]; then echo "latency over seeds, $(1): failed at seeds$$failed"; exit 1; fi; \
  echo "latency over seeds, $(1): every seed passed"

latency-seeds-rtl:
	@$(call latency_seeds,rtl)

latency-seeds-routed:
	@$(call latency_seeds,routed,$(latency_routed_netlists))

# Bad inputs, each of which its check must reject
case_runs = $(foreach level,ild_lane_bank ild_queue ild_top,--signoff $(level)=$(ROUTED_CASES)/$(1)/$(level))

# A register file set behind a clock gate must fail the clock trace
macro-clock-case:
	python3 scripts/check_routed.py --only macroclock --level ild_queue \
	  --netlist ild_queue=$(ROUTED_CASES)/macro_gated/ild_queue.v --out build/checks/cases/macro_gated \
	  --expect-fail macroclock/ild_queue

check-routed-case: macro-clock-case
	python3 scripts/check_routed.py --only util,slvt --level ild_lane_bank \
	  --def ild_lane_bank=$(ROUTED_CASES)/bank_thin/ild_lane_bank.def --out build/checks/cases/bank_thin \
	  --expect-fail util/ild_lane_bank,slvt/ild_lane_bank
	python3 scripts/check_routed.py --only channels,slvt --level ild_top \
	  --def ild_top=$(ROUTED_CASES)/top_wide_mate/ild_top.def --lef $(ROUTED_CASES)/top_wide_mate/partitions.lef \
	  --out build/checks/cases/top_wide_mate --expect-fail channels/u_bank0:u_bank1
	python3 scripts/check_routed.py --only ir $(call case_runs,ir_over) --out build/checks/cases/ir_over \
	  --expect-fail ir/ild_lane_bank:VDD
	python3 scripts/check_routed.py --only ir $(call case_runs,ir_unread) --out build/checks/cases/ir_unread \
	  --expect-error ir
	python3 scripts/check_routed.py --only ir $(call case_runs,ir_over) --signoff ild_top=$(ROUTED_CASES)/ir_log_line/ild_top \
	  --out build/checks/cases/ir_log_line --expect-error ir
	python3 scripts/check_routed.py --only ir $(call case_runs,ir_over) --signoff ild_lane_bank=$(ROUTED_CASES)/ir_stale/ild_lane_bank \
	  --def ild_lane_bank=$(ROUTED_CASES)/bank_thin/ild_lane_bank.def --out build/checks/cases/ir_stale --expect-error ir
	python3 scripts/check_routed.py --only util --level ild_queue --def ild_queue=$(ROUTED_CASES)/absent/ild_queue.def \
	  --out build/checks/cases/missing --expect-error util/ild_queue
	python3 scripts/check_routed.py --only chains --level ild_lane_bank \
	  --chains ild_lane_bank=$(ROUTED_CASES)/chains_long/routed_scan_chains.txt \
	  --placed-chains ild_lane_bank=$(ROUTED_CASES)/chains_long/placed_scan_chains.txt \
	  --out build/checks/cases/chains_long --expect-fail chains/ild_lane_bank/longest,chains/ild_lane_bank/clk/balanced

latency-case:
	$(latency_run) --name latency_15 --recorded $(ROUTED_CASES)/latency_15 --test latency \
	  --expect-fail latency/figure,latency/ports
	$(latency_run) --name two_cycle_carry --patch $(ROUTED_CASES)/two_cycle_carry/fetch_ready_gap.patch --test bubble \
	  --expect-fail bubble/bench,bubble/back_to_back_t0,bubble/refused
	$(latency_run) --name missing --netlist $(ROUTED_CASES)/absent/ild_top.v --test latency --expect-error
	$(latency_run) --name skip_twice --patch tests/cases/mutants/skip_twice.patch --test latency \
	  --expect-fail latency/bench
	$(latency_run) --name bank93 --patch tests/cases/mutants/bank_93.patch --test latency \
	  --expect-fail latency/bench

# Clock arrivals at the flops of each routed level, with the register files and the
# partitions left out, at SS and FF, each corner in a session of its own, on the
# layouts of SKEW_BUILD. The derates stand in the arrivals.
SKEW_BUILD ?= build
SKEW_OUT ?= build/checks/clock_skew
SKEW_SKIP_MASTERS := fakeregfile_32x46 ild_lane_bank ild_queue
SKEW_TOP_RESULTS ?= $(SKEW_BUILD)/ild_top/route/results/asap7/ild_top/base
skew_results = $(if $(filter ild_top,$(1)),$(SKEW_TOP_RESULTS),$(SKEW_BUILD)/$(1)/route/results/asap7/$(1)/base)
clock-skew:
	@mkdir -p $(SKEW_OUT)
	@$(foreach level,$(ROUTED_LEVELS),$(foreach corner,slow fast,\
	  CORNER_LIBS="$(call pnr_corner_libs,$(pnr_corner_tag_$(corner))) $(if $(filter ild_queue,$(level)),$(pnr_macro_libs_ild_queue)) \
	  $(if $(filter ild_top,$(level)),$(SKEW_BUILD)/ild_lane_bank/route/views/ild_lane_bank_$(corner).lib \
	  $(SKEW_BUILD)/ild_queue/route/views/ild_queue_$(corner).lib)" \
	  SKEW_DB=$(call skew_results,$(level))/6_final.odb SKEW_SPEF=$(call skew_results,$(level))/6_final.spef \
	  SKEW_SKIP_MASTERS="$(SKEW_SKIP_MASTERS)" SKEW_CORNER=$(pnr_corner_tag_$(corner)) \
	  SDC_FILE=$(CURDIR)/constraints/$(level).func.sdc \
	  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) $(CURDIR)/flow/clock_skew.tcl \
	  > $(SKEW_OUT)/$(level)_$(corner).rpt 2>&1 \
	  && grep "^Clock skew:" $(SKEW_OUT)/$(level)_$(corner).rpt | sed 's/^/$(level) /' \
	  || { tail -n 5 $(SKEW_OUT)/$(level)_$(corner).rpt; exit 1; };))
