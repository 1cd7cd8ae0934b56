# Mangawhai-ILD build

SHELL := /bin/bash
LEVELS := ild_lane_bank ild_queue ild_top
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: help bench mutants early ci ci-steps size-report equiv-placed clean \
  $(addprefix early-,$(LEVELS)) $(addprefix bench-,$(LEVELS))

help:
	@echo "make synth-LEVEL         synthesize ild_lane_bank, ild_queue or ild_top"
	@echo "make bench               sign-off design and bench checks of every level"
	@echo "make mutants             design, bench, coverage and mutant checks of the top"
	@echo "make early               constraint checks of every level"
	@echo "make early-LEVEL         constraint checks on the placed or synthesized level"
	@echo "make equiv-LEVEL NETLIST=file   equivalence of a netlist with the RTL"
	@echo "make size-report         cells per level into runs/size_report.rst"
	@echo "make cell-breakdown      cells by module and by layout cause of BREAKDOWN_BUILD (default build)"
	@echo "make power-breakdown     power by component, partition and register group of POWER_BUILD (default build)"
	@echo "make power-groups-match  every flop of the synthesized netlists in one group, behind the table's gate"
	@echo "make power-probe         every load and gate counter on the RTL, on POWER_BUILD's workload"
	@echo "make power-breakdown-v12 write the release 1.2 record again from POWER_V12_BUILD and compare"
	@echo "make signoff             every level to GDS, its sign-off and the own checks"
	@echo "make handoff             GDS, LEF, Liberty, netlist, SPEF and SDC of each level"
	@echo "make release             the release bars of every level, after make signoff"
	@echo "make hold-causes         hold buffers of every routed level by cause, and the top's fetch inputs"
	@echo "make perrs-bench         the parity error counters' bench, every test alone and all in one run"
	@echo "make own-bench           the top's own bench on three repaired defects; own-bench-case undoes each repair"
	@echo "make doc-figures         copy the build's budget and bus tables and the top's picture into doc/"
	@echo "make ci                  everything that CI runs"

include tools/tools.mk
include tools/sim_checks.mk
-include tools/equiv_mutant.mk
-include flow/pnr.mk
-include flow/route.mk
-include flow/route_queue.mk
-include flow/route_top.mk
-include flow/hold_causes.mk
-include flow/flat.mk
-include flow/hold_margin.mk
-include flow/views_timing.mk
-include flow/budget_trace.mk
-include flow/budget_views.mk
-include flow/check_routed.mk
-include flow/ir_top.mk
-include tests/bench.mk

# Sign-off configuration of a level
config = signoff/$(1).toml

# Design and bench checks, each level in its own folder
$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(call config,$*) --only lock,design,bench --out build/signoff-$*-bench

# The levels share one bench, so they run side by side on fewer cores each
bench:
	$(MAKE) --no-print-directory -j 3 SIGNOFF_CORES=4 $(addprefix bench-,$(LEVELS))

# Coverage and mutants of the bench, with the top's design and bench checks.
# The partitions are tested by the same bench. Their own mutant draws take ten
# minutes each and run with their full sign-off, so CI runs the top's draw.
mutants:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(call config,ild_top) --only lock,design,bench,coverage,mutants \
	  --out build/signoff-ild_top-mutants

# Early constraint checks, on the placed DEF where one exists, else on the netlist
placed_def = $(firstword $(wildcard build/$(1)/pnr/$(1).placed.def))
$(addprefix early-,$(LEVELS)): early-%:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(call config,$*) --early $(or $(call placed_def,$*),build/$*/synth/$*.v) --out build/signoff-$*-early

early:
	$(MAKE) --no-print-directory -j 3 SIGNOFF_CORES=4 $(addprefix early-,$(LEVELS))

# Cells per level at every legal prefix count, the lower two from scratch copies of the RTL
SIZE_SCRATCH := build/size
size-report: synth-ild_lane_bank synth-ild_queue synth-ild_top
	@for passes in 3 2; do \
	  folder=$(SIZE_SCRATCH)/p$$passes; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  sed -i "s/PREFIXES_PER_PASS = [0-9]*;/PREFIXES_PER_PASS = $$passes;/" $$folder/rtl/ild_pkg.sv; \
	  for level in ild_queue ild_top; do mkdir -p $$folder/$$level; cp -r build/$$level/synth $$folder/$$level/; done; \
	  $(MAKE) --no-print-directory synth-ild_lane_bank RTL=$$folder/rtl BUILD=$$folder || exit 1; \
	done
	python3 scripts/size_report.py --run 4:build --run 3:$(SIZE_SCRATCH)/p3 --run 2:$(SIZE_SCRATCH)/p2 --out runs/size_report.rst

# Cells of every level by module and by layout cause, from a complete build. Give
# another build folder in BREAKDOWN_BUILD and its name in BREAKDOWN_NAME.
BREAKDOWN_BUILD ?= build
BREAKDOWN_NAME ?= the build in ``$(BREAKDOWN_BUILD)``
BREAKDOWN_OUT ?= build/cell_breakdown/cell_breakdown
BREAKDOWN_CASES := tests/cases/cell_breakdown
.PHONY: cell-breakdown cell-breakdown-case
cell-breakdown:
	python3 scripts/cell_breakdown.py --build $(BREAKDOWN_BUILD) --lef-dir $(PNR_LEF_DIR) \
	  --name '$(BREAKDOWN_NAME)' --out-name $(BREAKDOWN_OUT) --rst $(BREAKDOWN_OUT).rst --tsv $(BREAKDOWN_OUT).tsv

# The generator must reject a layout whose routed netlist holds a cell that its DEF lacks
cell-breakdown-case:
	@mkdir -p build/cell_breakdown
	@if python3 scripts/cell_breakdown.py --build $(BREAKDOWN_CASES)/extra_cell --lef-dir $(PNR_LEF_DIR) \
	  --level ild_lane_bank --rst build/cell_breakdown/extra_cell.rst --tsv build/cell_breakdown/extra_cell.tsv \
	  > build/cell_breakdown/extra_cell.log 2>&1; then \
	  echo "cell-breakdown-case: the extra cell passed"; exit 1; \
	fi
	@grep -q "the causes add up to 5 cells" build/cell_breakdown/extra_cell.log || \
	  { cat build/cell_breakdown/extra_cell.log; echo "cell-breakdown-case: rejected for another reason"; exit 1; }
	@echo "cell-breakdown-case: the extra cell was rejected, as it must be"

# Power of every level by component, partition and register group, from the full
# sign-off runs of POWER_BUILD, with the load fraction of each group counted in the
# simulator on the sign-off's workload run. POWER_BEFORE names an earlier record's
# table to compare with.
POWER_BUILD ?= build
POWER_NAME ?= the build in ``$(POWER_BUILD)``
POWER_OUT ?= build/power_breakdown/power_breakdown
POWER_RELEASE ?= 1.3
POWER_BEFORE ?= runs/power_breakdown_v12.tsv
POWER_BEFORE_NAME ?= release 1.2 (build V6)
POWER_CASES := tests/cases/power_breakdown
power_breakdown_run = POWER_SIM='$(BANK_SIM_CMD)' python3 scripts/power_breakdown.py --lef-dir $(PNR_LEF_DIR) \
  --timeout $(SIM_CHECK_TIMEOUT)
.PHONY: power-breakdown power-breakdown-case power-groups-match power-groups-match-case power-probe \
  power-breakdown-v12
power-breakdown:
	$(power_breakdown_run) --build $(POWER_BUILD) --name '$(POWER_NAME)' --sim-out build/power_breakdown/sim \
	  --release $(POWER_RELEASE) $(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-name '$(POWER_BEFORE_NAME)') \
	  --rst $(POWER_OUT).rst --tsv $(POWER_OUT).tsv

# Every flop of the synthesized netlists in exactly one group of this release, behind
# the gate that the table gives
power-groups-match:
	$(power_breakdown_run) --netlists $(BUILD) --release $(POWER_RELEASE) \
	  --rst build/power_breakdown/synth_groups.rst --tsv build/power_breakdown/synth_groups.tsv

# The same sort with one group put behind the wrong gate must fail
power-groups-match-case:
	@mkdir -p build/power_breakdown
	@if $(power_breakdown_run) --netlists $(BUILD) --level ild_lane_bank --groups $(POWER_CASES)/wrong_gate.tsv \
	  --rst build/power_breakdown/wrong_gate.rst --tsv build/power_breakdown/wrong_gate.tsv \
	  > build/power_breakdown/wrong_gate.log 2>&1; then \
	  cat build/power_breakdown/wrong_gate.log; echo "power-groups-match-case: the wrong gate passed"; exit 1; \
	fi
	@grep -q "154 flops sit behind another gate than the table gives" build/power_breakdown/wrong_gate.log || \
	  { cat build/power_breakdown/wrong_gate.log; echo "power-groups-match-case: rejected for another reason"; exit 1; }
	@cat build/power_breakdown/wrong_gate.log
	@echo "power-groups-match-case: the wrong gate was rejected, as it must be"

# Every load and gate counter on the RTL, on the workload of POWER_BUILD's sign-off runs
power-probe:
	$(power_breakdown_run) --build $(POWER_BUILD) --probe-only --release $(POWER_RELEASE) \
	  --sim-out build/power_breakdown/probe_sim --rst build/power_breakdown/probe.rst --tsv build/power_breakdown/probe.tsv

# Write the release 1.2 record again from its build and RTL, and compare it with the
# committed one
POWER_V12_BUILD ?= build
POWER_V12_COMMIT := e2cd159
power-breakdown-v12:
	@rm -rf build/power_breakdown/rtl_v12 && mkdir -p build/power_breakdown/rtl_v12
	git archive $(POWER_V12_COMMIT) design.json rtl | tar -x -C build/power_breakdown/rtl_v12
	$(power_breakdown_run) --build $(POWER_V12_BUILD) --release 1.2 --rtl-root build/power_breakdown/rtl_v12 \
	  --name 'release 1.2 (build V6 of commit ``$(POWER_V12_COMMIT)``)' --sim-out build/power_breakdown/sim_v12 \
	  --rst build/power_breakdown/power_breakdown_v12.rst --tsv build/power_breakdown/power_breakdown_v12.tsv
	diff runs/power_breakdown_v12.rst build/power_breakdown/power_breakdown_v12.rst
	diff runs/power_breakdown_v12.tsv build/power_breakdown/power_breakdown_v12.tsv
	diff runs/power_breakdown_v12.levels.tsv build/power_breakdown/power_breakdown_v12.levels.tsv
	@echo "power-breakdown-v12: the release 1.2 record was written again unchanged"

# The generator must accept a small level made from sign-off rows and reject the
# same level whose power table lost one row
power-breakdown-case:
	@mkdir -p build/power_breakdown
	$(power_breakdown_run) --build $(POWER_CASES)/whole --level ild_lane_bank --no-loads \
	  --groups $(POWER_CASES)/groups.tsv --release 1.2 --rst build/power_breakdown/whole.rst --tsv build/power_breakdown/whole.tsv
	@if $(power_breakdown_run) --build $(POWER_CASES)/missing_row --level ild_lane_bank --no-loads \
	  --groups $(POWER_CASES)/groups.tsv --release 1.2 --rst build/power_breakdown/missing_row.rst \
	  --tsv build/power_breakdown/missing_row.tsv > build/power_breakdown/missing_row.log 2>&1; then \
	  cat build/power_breakdown/missing_row.log; echo "power-breakdown-case: the missing row passed"; exit 1; \
	fi
	@grep -q "the instances add up to" build/power_breakdown/missing_row.log || \
	  { cat build/power_breakdown/missing_row.log; echo "power-breakdown-case: rejected for another reason"; exit 1; }
	@cat build/power_breakdown/missing_row.log
	@echo "power-breakdown-case: the missing row was rejected, as it must be"
	$(power_breakdown_run) --build $(POWER_CASES)/whole --level ild_lane_bank --no-loads \
	  --groups $(POWER_CASES)/groups.tsv --release 1.2 --before build/power_breakdown/whole.tsv \
	  --rst build/power_breakdown/again.rst --tsv build/power_breakdown/again.tsv
	@if $(power_breakdown_run) --build $(POWER_CASES)/whole --level ild_lane_bank --no-loads \
	  --groups $(POWER_CASES)/groups.tsv --release 1.2 --before $(POWER_CASES)/before_sum.tsv \
	  --rst build/power_breakdown/before_sum.rst --tsv build/power_breakdown/before_sum.tsv \
	  > build/power_breakdown/before_sum.log 2>&1; then \
	  cat build/power_breakdown/before_sum.log; echo "power-breakdown-case: the wrong earlier sum passed"; exit 1; \
	fi
	@grep -q "the components of ild_lane_bank do not add up" build/power_breakdown/before_sum.log || \
	  { cat build/power_breakdown/before_sum.log; echo "power-breakdown-case: rejected for another reason"; exit 1; }
	@cat build/power_breakdown/before_sum.log
	@echo "power-breakdown-case: the earlier record whose components miss its total was rejected, as it must be"

# Equivalence of the placed lane bank with its RTL
equiv-placed:
	$(MAKE) --no-print-directory equiv-ild_lane_bank NETLIST=build/ild_lane_bank/pnr/ild_lane_bank.placed.v

# Hand-off views of every level: GDS (the top's with both partitions merged),
# abstract LEF, Liberty of each corner, netlist, SPEF, scan chain order as the clock
# tree stage stitched it and the constraints of each mode with their values written
# out, from the routed layouts into build/handoff/LEVEL. The kit's extraction rules
# hold one set of wire parasitics, so one SPEF serves SS, TT and FF.
HANDOFF_DIR := build/handoff
HANDOFF_MODES := func shift
.PHONY: handoff
handoff:
	@for level in $(LEVELS); do \
	  results=build/$$level/route/results/asap7/$$level/base; \
	  views=build/$$level/route/views; \
	  folder=$(HANDOFF_DIR)/$$level; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  for file in $$results/6_final.gds $$results/6_final.v $$results/6_final.spef $$views/$$level.lef \
	    $$views/$${level}_slow.lib $$views/$${level}_typical.lib $$views/$${level}_fast.lib \
	    build/$$level/route/reports/asap7/$$level/base/scan_chains.txt; do \
	    test -r $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	  done; \
	  cp $$results/6_final.gds $$folder/$$level.gds; \
	  cp $$results/6_final.v $$folder/$$level.v; \
	  cp $$results/6_final.spef $$folder/$$level.spef; \
	  cp $$views/$$level.lef $$views/$${level}_slow.lib $$views/$${level}_typical.lib $$views/$${level}_fast.lib $$folder/; \
	  cp build/$$level/route/reports/asap7/$$level/base/scan_chains.txt $$folder/$$level.scan_chains.txt; \
	  for mode in $(HANDOFF_MODES); do \
	    DESIGN_NAME=$$level RESULTS_DIR=$(CURDIR)/$$results SDC_FILE=$(CURDIR)/constraints/$$level.$$mode.sdc \
	      HANDOFF_SDC=$(CURDIR)/$$folder/$$level.$$mode.sdc CORNER_LIBS="$(HANDOFF_LIBS)" \
	      $(PNR_EXE) -exit -no_splash -threads 1 $(CURDIR)/flow/handoff_sdc.tcl > $$folder/$$level.$$mode.sdc.log 2>&1 \
	      || { tail -n 5 $$folder/$$level.$$mode.sdc.log; echo "handoff: constraints of $$level in $$mode failed"; exit 1; }; \
	    grep -q create_clock $$folder/$$level.$$mode.sdc \
	      || { echo "handoff: $$folder/$$level.$$mode.sdc has no clock"; exit 1; }; \
	    rm $$folder/$$level.$$mode.sdc.log; \
	  done; \
	  echo "handoff: $$level in $$folder: $$(ls $$folder | tr '\n' ' ')"; \
	done

# Slow libraries that resolve the constraints of every level
HANDOFF_LIBS = $(call pnr_corner_libs,SS) $(PNR_LIB_DIR)/fakeregfile_32x46.lib \
  $(CURDIR)/build/ild_lane_bank/route/views/ild_lane_bank_slow.lib $(CURDIR)/build/ild_queue/route/views/ild_queue_slow.lib

# Every level from the synthesized netlist to GDS, the sign-off of each, partitions
# first, and the project's own checks on the routed layouts. A failing sign-off or
# check does not stop the others; the target fails if any of them failed.
#
# The placer and the router give the same layout only at the same thread count,
# so each stage runs at the count of the recorded layouts. The flow's own make
# must run one job at a time, so every level's steps run with -j 1.
PLACE_THREADS_ild_lane_bank := 4
ROUTE_THREADS_ild_lane_bank := 8
PLACE_THREADS_ild_queue := 4
ROUTE_THREADS_ild_queue := 4
PLACE_THREADS_ild_top := 8
ROUTE_THREADS_ild_top := 8
SIGNOFF_LOGS := build/signoff-logs

# Sign-off cores while the partitions run side by side, and for the top alone
SIGNOFF_PARTITION_CORES ?= 6
SIGNOFF_TOP_CORES ?= 12

# Own checks of the routed layouts, run while the partitions are signed off
ROUTED_OWN_CHECKS := flat-timing bus-tracks port-timing budget-table views-timing hold-causes check-routed \
  check-routed-placed latency-seeds-routed latency-seeds-rtl scan-shift scan-shift-routed xstate-top

.PHONY: signoff layout-ild_lane_bank layout-ild_queue layout-ild_top signoff-partitions \
  signoff-own-checks release
layout-ild_lane_bank layout-ild_queue: layout-%:
	$(MAKE) --no-print-directory -j 1 synth-$*
	$(MAKE) --no-print-directory -j 1 place-$* THREADS=$(PLACE_THREADS_$*)
	$(MAKE) --no-print-directory -j 1 gds-$* THREADS=$(ROUTE_THREADS_$*)

# The top on the partitions' routed views; run it after both partitions' layouts
layout-ild_top:
	$(MAKE) --no-print-directory -j 1 synth-ild_top
	$(MAKE) --no-print-directory -j 1 place-views-ild_top THREADS=$(PLACE_THREADS_ild_top)
	$(MAKE) --no-print-directory -j 1 gds-ild_top THREADS=$(ROUTE_THREADS_ild_top)

# The sign-off command alone on a level's layout, which must be built already
signoff_settings_ild_lane_bank = -D layout=$(route_signoff_layout)
signoff_settings_ild_queue = -D layout=$(queue_route_signoff_layout)
signoff-run-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(signoff_settings_$*) --out build/signoff-$*-full

# Run a list of steps one after the other, each with its log, and list the failed ones
run_steps = mkdir -p $(SIGNOFF_LOGS); failed=""; \
  for step in $(1); do \
    echo "=== $$step started at $$(date -u +%H:%M:%S)"; \
    if $(MAKE) --no-print-directory -j 1 $$step $(2) > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
      echo "=== $$step passed at $$(date -u +%H:%M:%S)"; \
    else \
      echo "=== $$step failed at $$(date -u +%H:%M:%S); the end of $(SIGNOFF_LOGS)/$$step.log:"; \
      tail -n 15 $(SIGNOFF_LOGS)/$$step.log | sed 's/^/    /'; failed="$$failed $$step"; \
    fi; \
  done; \
  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Both partitions' sign-off side by side
signoff-partitions:
	@$(MAKE) --no-print-directory -k -j 2 SIGNOFF_CORES=$(SIGNOFF_PARTITION_CORES) \
	  signoff-step-ild_lane_bank signoff-step-ild_queue

signoff-step-%:
	@$(call run_steps,signoff-run-$*)

# The top's layout, then the own checks that read only layouts
signoff-own-checks:
	@$(call run_steps,layout-ild_top $(ROUTED_OWN_CHECKS),THREADS=2)

signoff:
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory -j 2 layout-ild_lane_bank layout-ild_queue || failed="$$failed layouts"; \
	$(MAKE) --no-print-directory -k -j 2 signoff-partitions signoff-own-checks || failed="$$failed partitions-or-checks"; \
	( $(call run_steps,signoff-run-ild_top,SIGNOFF_CORES=$(SIGNOFF_TOP_CORES)) ) || failed="$$failed signoff-ild_top"; \
	( $(call run_steps,perrs-bench own-bench) ) || failed="$$failed benches"; \
	( $(call run_steps,ir-top handoff) ) || failed="$$failed ir-top-or-handoff"; \
	for level in $(LEVELS); do \
	  echo "$$level: $$(tail -n 1 $(SIGNOFF_LOGS)/signoff-run-$$level.log 2>/dev/null || echo 'no sign-off log')"; \
	done; \
	echo "make signoff took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every sign-off run and check passed"

# The release bars of every level, on the layouts that make signoff has left, all
# three side by side; the top's run is the longest and gets most of the cores
RELEASE_CORES_ild_lane_bank ?= 3
RELEASE_CORES_ild_queue ?= 3
RELEASE_CORES_ild_top ?= 9
release:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 3 $(addprefix release-,$(LEVELS)); status=$$?; \
	for level in $(LEVELS); do \
	  echo "$$level release: $$(tail -n 1 $(SIGNOFF_LOGS)/release-$$level.log 2>/dev/null || echo 'no release log')"; \
	done; \
	echo "make release took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	exit $$status

release-%:
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/$*.toml -j $(RELEASE_CORES_$*) --release $(signoff_settings_$*) \
	  --out build/signoff-$*-release > $(SIGNOFF_LOGS)/release-$*.log 2>&1; \
	status=$$?; tail -n 1 $(SIGNOFF_LOGS)/release-$*.log; exit $$status

# The generated tables and the routed top's picture go into the documents only by
# this target, after make signoff, so that a build leaves the checkout as it was
.PHONY: doc-figures
doc-figures:
	@status=0; \
	$(MAKE) --no-print-directory budget-table BUDGET_DOC=doc/budgets.rst || status=$$?; \
	python3 scripts/bus_doc.py --figures build/flat/bus_figures.rst --doc doc/bus_table.rst || exit 1; \
	cp build/ild_top/route/ild_top_routed_small.png doc/images/ild_top_routed.png || exit 1; \
	git status --short doc; \
	if [ $$status -ne 0 ]; then echo "doc-figures: tables and picture copied; the budget table's check failed"; fi; \
	exit $$status

# Lane bank, queue and top against release 1.2
# Every output of each level must equal, in every cycle, that of the release
# module driven by the same inputs, over every bench test. The release RTL comes
# from its commit, so a shallow clone fails here until it is fetched whole.
SHADOW_RELEASE := e2cd159ecac1993a4a39bbb1ce57db57acb6a9ab
SHADOW_SEEDS ?= 1-3
SHADOW_CI_SEEDS ?= 1
BANK_OCCUPANCY_SEEDS ?= 1-6

# Release 1.2 had the three defects that the RTL has since been repaired for.
# Each patch brings one repair, and nothing else, into release 1.2's own files
# before the comparison, so that every other difference still shows. Set the
# variable empty to compare with release 1.2 as it was released.
SHADOW_REFERENCE_PATCHES ?= tests/cases/shadow_reference/z_immediate_rex_w.patch \
  tests/cases/shadow_reference/chunks_redirect_cycle.patch \
  tests/cases/shadow_reference/core_reset_apb_access.patch
shadow_with = SHADOW_SIM='$(BANK_SIM_CMD)' python3 scripts/shadow.py --reference $(SHADOW_RELEASE) \
  $(addprefix --reference-patch ,$(1)) --release-name "release 1.2" --jobs 2 --timeout $(SIM_CHECK_TIMEOUT)
shadow_run = $(call shadow_with,$(SHADOW_REFERENCE_PATCHES))

.PHONY: shadow shadow-ci bank-shadow queue-shadow top-shadow bank-shadow-case queue-shadow-case top-shadow-case \
  tail-occupancy
bank-shadow:
	$(shadow_run) --levels bank --seeds $(SHADOW_SEEDS) --out build/shadow/bank

queue-shadow:
	$(shadow_run) --levels queue --seeds $(SHADOW_SEEDS) --out build/shadow/queue

top-shadow:
	$(shadow_run) --levels top --seeds $(SHADOW_SEEDS) --out build/shadow/top

# The three levels bound together in one set of runs, with a verdict each
shadow:
	$(shadow_run) --levels bank,queue,top --seeds $(SHADOW_SEEDS) --out build/shadow/all

shadow-ci:
	$(shadow_run) --levels bank,queue,top --seeds $(SHADOW_CI_SEEDS) --out build/shadow/ci

# A bank whose tail_count comes one cycle late must differ there and nowhere else
bank-shadow-case:
	$(shadow_run) --levels bank --patch tests/cases/bank_shadow/tail_count_late.patch --tests "latency prefix" \
	  --seeds 1 --expect-mismatch bank:tail_count --out build/shadow/bank-case

# A queue that returns credits one cycle late must differ at credit_return alone
queue-shadow-case:
	$(shadow_run) --levels queue --patch tests/cases/queue_shadow/credit_return_late.patch \
	  --tests "workload backpressure" --seeds 1 --expect-mismatch queue:credit_return --out build/shadow/queue-case

# A top whose core-side read register loads one cycle after the request reads a
# counter one count high when it moves in that cycle. The bench accepts any count
# up to its own during traffic, so the top must differ at apb_prdata alone.
top-shadow-case:
	$(shadow_run) --levels top --patch tests/cases/top_shadow/read_data_late.patch --tests reset_apb --seeds 1-3 \
	  --expect-mismatch top:apb_prdata --out build/shadow/top-case

# Largest tail and rewrite store occupancies of the release bank over the bench
tail-occupancy:
	$(shadow_run) --levels bank --occupancy --seeds $(BANK_OCCUPANCY_SEEDS) --out build/shadow/occupancy

# The directed cases must bring the outstanding count to its bound of 8 and the
# rewrite store to its bound of 7, with no assertion and no port differing from
# release 1.2; the random cases search for the largest tail count
TAIL_BOUND_BENCH := --bench tests/cases/tail_bound/ild_tail_bound_tb.sv --bench-top ild_tail_bound_tb
.PHONY: tail-bound tail-bound-case
tail-bound:
	$(shadow_run) --levels bank $(TAIL_BOUND_BENCH) --occupancy --tests "open_stall open_pass random stalls" \
	  --seeds 1-3 --require outstanding=8 --require rewrites=7 --out build/tail_bound/main

# A bank that raises stop one cycle late must overflow the bound and fail
tail-bound-case:
	$(shadow_run) --levels bank $(TAIL_BOUND_BENCH) --occupancy --tests "open_stall open_pass" --seeds 1 \
	  --patch tests/cases/tail_bound/stop_late.patch --require outstanding=8 --require rewrites=7 \
	  --expect-fail --out build/tail_bound/case

# An open chunk whose chain from every entry ends exactly at byte 15, beside an open
# lane of the same half, must leave its exit closed at 0, and every bank port must
# match release 1.2 in every cycle. The bench also checks every decoded byte and that
# the successor takes as long as after a chunk without the open lane.
CLOSED_EXIT_BENCH := --bench tests/cases/closed_exit/ild_closed_exit_tb.sv --bench-top ild_closed_exit_tb
CLOSED_EXIT_TESTS := gap1 gap2 gap12
.PHONY: closed-exit closed-exit-case
closed-exit:
	$(shadow_run) --levels bank $(CLOSED_EXIT_BENCH) --tests "$(CLOSED_EXIT_TESTS)" --seeds 1 --out build/closed_exit/main

# An exit map that opens a chain crossing into a half with any open lane must differ
# from release 1.2 at the exit map and nowhere else
closed-exit-case:
	$(shadow_run) --levels bank $(CLOSED_EXIT_BENCH) --tests "$(CLOSED_EXIT_TESTS)" --seeds 1 \
	  --patch tests/cases/mutants/bank_23.patch --expect-mismatch bank:map_exit --out build/closed_exit/case

# Thread 1 carries from carry buffer entry 1, each opened at lane 2 behind a prefix at
# byte 2 of the buffered chunk, at the top's ports against release 1.2. The bench checks
# every decoded byte and that each round decodes from entry 1 at lane 2.
CARRY_ENTRY_BENCH := --bench tests/cases/carry_entry/ild_carry_entry_tb.sv --bench-top ild_carry_entry_tb
CARRY_ENTRY_TESTS := both thread1
.PHONY: carry-entry carry-entry-case
carry-entry:
	$(shadow_run) --levels top $(CARRY_ENTRY_BENCH) --tests "$(CARRY_ENTRY_TESTS)" --seeds 1 --out build/carry_entry/main

# A carry decoder whose thread 1 entry 1 holds bit 16 inverted must fail the case
carry-entry-case:
	$(shadow_run) --levels top $(CARRY_ENTRY_BENCH) --tests "$(CARRY_ENTRY_TESTS)" --seeds 1 \
	  --patch tests/cases/mutants/top_10.patch --expect-fail --out build/carry_entry/case

# The register repairs at the top's ports against release 1.2 with its reference
# patches: chunks handshaken in their thread's redirect cycle, counted by CHUNKS,
# and a core reset of 1 to 40 cycles at each delay into a waiting read of CHUNKS0.
# The bench checks CHUNKS and REDIRECTS, and that an access met by a core reset
# reads the count of before the reset or ends with an error within three pclk
# cycles.
REGISTER_REPAIRS_BENCH := --bench tests/cases/shadow_reference/ild_repairs_tb.sv --bench-top ild_repairs_tb
REGISTER_REPAIRS_TESTS := redirect_chunks reset_access
.PHONY: register-repairs register-repairs-case
register-repairs:
	$(shadow_run) --levels top $(REGISTER_REPAIRS_BENCH) --tests "$(REGISTER_REPAIRS_TESTS)" --seeds 1 \
	  --out build/register_repairs/main

# Release 1.2 without the CHUNKS patch must differ at apb_prdata alone, and
# without the core reset patch the reset case must fail
register-repairs-case:
	$(call shadow_with,$(filter-out %/chunks_redirect_cycle.patch,$(SHADOW_REFERENCE_PATCHES))) --levels top \
	  $(REGISTER_REPAIRS_BENCH) --tests redirect_chunks --seeds 1 --expect-mismatch top:apb_prdata \
	  --out build/register_repairs/case-chunks
	$(call shadow_with,$(filter-out %/core_reset_apb_access.patch,$(SHADOW_REFERENCE_PATCHES))) --levels top \
	  $(REGISTER_REPAIRS_BENCH) --tests reset_access --seeds 1 --expect-fail --out build/register_repairs/case-reset

# Continuous integration
# Each step is a target of its own, with its output in build/ci/STEP.log. Steps
# that nothing orders run side by side, the mutants on eight cores and the rest on
# four each; within a step, make runs one job at a time and stops at the first
# error, as it does by hand. A step whose prerequisite failed does not run and
# counts as failed.
CI_DIR := build/ci
CI_JOBS ?= 3
CI_STEPS := mutants synth-ild_lane_bank synth-ild_queue synth-ild_top \
  place-ild_lane_bank place-ild_queue equiv-placed place-ild_top \
  early-ild_lane_bank early-ild_queue early-ild_top check-floorplan check-floorplan-case cell-breakdown-case power-breakdown-case hold-margin-case \
  bench-ild_lane_bank bench-ild_queue xstate-top xstate-case scan-shift scan-shift-case \
  shadow-ci bank-shadow-case queue-shadow-case top-shadow-case tail-bound tail-bound-case \
  closed-exit closed-exit-case carry-entry carry-entry-case register-repairs register-repairs-case \
  check-routed-case gate-copies-case hold-causes-case \
  perrs-bench perrs-bench-case own-bench own-bench-case
CI_SETTINGS := THREADS=4 PNR_THREADS=4 SIGNOFF_CORES=4
ci_settings_mutants := SIGNOFF_CORES=8

# Order of the steps: placement follows synthesis, the top follows its partitions,
# and the checks of a layout follow its placement
ci-place-ild_lane_bank: ci-synth-ild_lane_bank
ci-place-ild_queue: ci-synth-ild_queue
ci-place-ild_top: ci-synth-ild_top ci-place-ild_lane_bank ci-place-ild_queue
ci-equiv-placed: ci-place-ild_lane_bank
$(addprefix ci-early-,$(LEVELS)): ci-early-%: ci-place-%
ci-check-floorplan: $(addprefix ci-place-,$(LEVELS))
ci-scan-shift: $(addprefix ci-place-,$(LEVELS))

.PHONY: $(addprefix ci-,$(CI_STEPS))
$(addprefix ci-,$(CI_STEPS)): ci-%:
	@mkdir -p $(CI_DIR)
	@echo "=== $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j 1 -S $(CI_SETTINGS) $(ci_settings_$*) $* > $(CI_DIR)/$*.log 2>&1; then \
	  touch $(CI_DIR)/$*.passed; \
	  echo "=== $* passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "=== $* failed in $$(( $$(date +%s) - start )) s; the end of $(CI_DIR)/$*.log:"; \
	  tail -n 30 $(CI_DIR)/$*.log | sed 's/^/    /'; \
	  exit 1; \
	fi

ci-steps: $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-steps; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e $(CI_DIR)/$$step.passed ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    if [ -e $(CI_DIR)/$$step.log ]; then echo "=== $$step failed"; else echo "=== $$step did not run"; fi; \
	  fi; \
	done; \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/signoff-* $(SIZE_SCRATCH) $(CI_DIR)
