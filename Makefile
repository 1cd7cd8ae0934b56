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
	@echo "make signoff             every level to GDS, its sign-off and the own checks"
	@echo "make handoff             GDS, LEF, Liberty, netlist, SPEF and SDC of each level"
	@echo "make ci                  everything that CI runs"

include tools/tools.mk
include tools/sim_checks.mk
-include flow/pnr.mk
-include flow/route.mk
-include flow/route_queue.mk
-include flow/route_top.mk
-include flow/flat.mk
-include flow/check_routed.mk
-include flow/ir_top.mk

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

# Equivalence of the placed lane bank with its RTL
equiv-placed:
	$(MAKE) --no-print-directory equiv-ild_lane_bank NETLIST=build/ild_lane_bank/pnr/ild_lane_bank.placed.v

# Hand-off views of every level: GDS, abstract LEF, Liberty of each corner, netlist,
# SPEF and constraints, copied from the routed layouts into build/handoff/LEVEL
HANDOFF_DIR := build/handoff
routed_results = build/$(1)/route/results/asap7/$(1)/base
routed_views = build/$(1)/route/views
.PHONY: handoff
handoff:
	@for level in $(LEVELS); do \
	  results=build/$$level/route/results/asap7/$$level/base; \
	  folder=$(HANDOFF_DIR)/$$level; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  for file in 6_final.gds 6_final.v 6_final.spef 6_final.sdc; do \
	    test -r $$results/$$file || { echo "handoff: $$results/$$file is missing"; exit 1; }; \
	    cp $$results/$$file $$folder/$$level.$${file#6_final.}; \
	  done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $$folder/; \
	  if [ $$level != ild_top ]; then \
	    for file in $$level.lef $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib; do \
	      test -r build/$$level/route/views/$$file || { echo "handoff: build/$$level/route/views/$$file is missing"; exit 1; }; \
	      cp build/$$level/route/views/$$file $$folder/; \
	    done; \
	  fi; \
	  echo "handoff: $$level in $$folder: $$(ls $$folder | tr '\n' ' ')"; \
	done

# Every level from the synthesized netlist to GDS, the sign-off of each, partitions
# first, and the project's own checks on the routed layouts. A failing sign-off or
# check does not stop the others; the target fails if any of them failed.
SIGNOFF_CHECKS := signoff-ild_lane_bank signoff-ild_queue signoff-ild_top flat-timing bus-tracks \
  check-routed check-routed-placed latency-routed ir-top scan-shift scan-shift-routed xstate-top handoff
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory synth-ild_lane_bank place-ild_lane_bank gds-ild_lane_bank
	$(MAKE) --no-print-directory synth-ild_queue place-ild_queue gds-ild_queue
	$(MAKE) --no-print-directory synth-ild_top place-views-ild_top gds-ild_top
	@failed=""; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "=== $$step started"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every sign-off run and check passed"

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
  early-ild_lane_bank early-ild_queue early-ild_top check-floorplan check-floorplan-case \
  bench-ild_lane_bank bench-ild_queue xstate-top xstate-case scan-shift scan-shift-case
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
