# Mangawhai-ILD build

SHELL := /bin/bash
LEVELS := ild_lane_bank ild_queue ild_top
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: help bench early ci size-report equiv-placed clean $(addprefix early-,$(LEVELS)) $(addprefix bench-,$(LEVELS))

help:
	@echo "make synth-LEVEL         synthesize ild_lane_bank, ild_queue or ild_top"
	@echo "make bench               sign-off design and bench checks of every level"
	@echo "make early               constraint checks of every level"
	@echo "make early-LEVEL         constraint checks on the placed or synthesized level"
	@echo "make equiv-LEVEL NETLIST=file   equivalence of a netlist with the RTL"
	@echo "make size-report         cells per level into runs/size_report.rst"
	@echo "make ci                  everything that CI runs"

include tools/tools.mk
-include flow/pnr.mk

# Sign-off configuration of a level
config = signoff/$(1).toml

# Design and bench checks, each level in its own folder
$(addprefix bench-,$(LEVELS)): bench-%:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(call config,$*) --only lock,design,bench --out build/signoff-$*-bench

# The levels share one bench, so they run side by side on fewer cores each
bench:
	$(MAKE) --no-print-directory -j 3 SIGNOFF_CORES=4 $(addprefix bench-,$(LEVELS))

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

# Steps that CI runs, in order, stopping at the first failure
CI_STEPS := bench synth-ild_lane_bank synth-ild_queue synth-ild_top
ifneq ($(wildcard flow/pnr.mk),)
CI_STEPS += place-ild_lane_bank equiv-placed check-floorplan
endif
CI_STEPS += early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "=== $$step failed"; \
	    break; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/signoff-* $(SIZE_SCRATCH)
