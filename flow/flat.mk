# Flat timing and bus figures of the routed top
# Include after flow/pnr.mk, whose libraries and tool settings it reuses.

.PHONY: flat-timing bus-tracks flat-case flat-inputs

FLAT_DIR = $(CURDIR)/build/flat
FLAT_THREADS ?= 2
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# Routed results of each level
FLAT_TOP_RESULTS ?= $(CURDIR)/build/ild_top/route/results/asap7/ild_top/base
FLAT_BANK_RESULTS ?= $(CURDIR)/build/ild_lane_bank/route/results/asap7/ild_lane_bank/base
FLAT_QUEUE_RESULTS ?= $(CURDIR)/build/ild_queue/route/results/asap7/ild_queue/base
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TOP_DEF ?= $(FLAT_TOP_RESULTS)/6_final.def
FLAT_TOP_SYNTH ?= $(CURDIR)/build/ild_top/synth/ild_top.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_RESULTS)/6_final.v
FLAT_BANK_SPEF ?= $(FLAT_BANK_RESULTS)/6_final.spef
FLAT_QUEUE_NETLIST ?= $(FLAT_QUEUE_RESULTS)/6_final.v
FLAT_QUEUE_SPEF ?= $(FLAT_QUEUE_RESULTS)/6_final.spef
FLAT_MACRO_LIBS ?= $(PNR_LIB_DIR)/fakeregfile_32x46.lib
FLAT_TECH_LEF ?= $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef
FLAT_TOP_DB ?= $(FLAT_TOP_RESULTS)/6_final.odb
FLAT_BANK_VIEWS ?= $(CURDIR)/build/ild_lane_bank/route/views
FLAT_QUEUE_VIEWS ?= $(CURDIR)/build/ild_queue/route/views
flat_view_SS := slow
flat_view_FF := fast
flat_views = $(FLAT_BANK_VIEWS)/ild_lane_bank_$(flat_view_$(1)).lib $(FLAT_QUEUE_VIEWS)/ild_queue_$(flat_view_$(1)).lib

# The top nets that reach two ports of one bank get the bank's wire to both pins
# in their own entry, and each bank instance reads a copy without those entries.
# Read as they are, the bank's entries would land on one top net from one file.
FLAT_SPEF_DIR = $(FLAT_DIR)/spef
FLAT_JOIN_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF)
flat_join = python3 $(CURDIR)/scripts/join_spef.py --top-netlist $(1) --top-spef $(2) \
  --module ild_lane_bank --netlist $(3) --spef $(4) --out $(5)

$(FLAT_SPEF_DIR)/joined.tsv: $(FLAT_JOIN_INPUTS) scripts/join_spef.py
	@$(call flat_join,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_BANK_NETLIST),$(FLAT_BANK_SPEF),$(FLAT_SPEF_DIR))

# The top's budgets count from the register nearest the mean clock arrival. Flat, the
# partitions' registers would move that mean, so each mode and corner is resolved on the
# top's own layout with the partitions' views of that corner, as the top's sign-off reads
# them, and flat timing reads the resolved constraints.
FLAT_SDC_DIR = $(FLAT_DIR)/sdc
flat_sdc = $(FLAT_SDC_DIR)/ild_top.$(1).$(2).sdc

define flat_sdc_rules
$(call flat_sdc,$(1),$(2)): constraints/ild_top.$(1).sdc $(FLAT_TOP_DB) $(FLAT_TOP_SPEF) $(call flat_views,$(2)) flow/flat_sdc.tcl
	@mkdir -p $(FLAT_SDC_DIR)
	@cd $(FLAT_SDC_DIR) && FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	  FLAT_LIBS="$(call pnr_corner_libs,$(2)) $(FLAT_MACRO_LIBS) $(call flat_views,$(2))" \
	  FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_SDC=$(CURDIR)/constraints/ild_top.$(1).sdc \
	  FLAT_RESOLVED_SDC=$$@.new \
	  $(PNR_EXE) -exit -no_splash -threads $(FLAT_THREADS) $(CURDIR)/flow/flat_sdc.tcl > $$@.log 2>&1 \
	  && grep '^Flat constraints.*counts from' $$@.log && mv $$@.new $$@ \
	  || { tail -n 3 $$@.log; echo "flat constraints, $(1) mode at $(2), failed"; rm -f $$@.new; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_sdc_rules,$(mode),$(corner)))))

# One session per mode and corner: $(1) mode, $(2) corner, $(3) output folder, $(4) queue SPEF,
# $(5) folder of the top's and the banks' SPEF copies, $(6) constraints if not the resolved ones
flat_session = mkdir -p $(3) && cd $(3) && \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
  FLAT_LIBS="$(call pnr_corner_libs,$(2)) $(FLAT_MACRO_LIBS)" \
  FLAT_SDC=$(or $(6),$(call flat_sdc,$(1),$(2))) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_SPEF_DIR=$(5) \
  FLAT_QUEUE_NETLIST=$(FLAT_QUEUE_NETLIST) FLAT_QUEUE_SPEF=$(4) \
  $(PNR_EXE) -exit -no_splash -threads $(FLAT_THREADS) $(CURDIR)/flow/flat_timing.tcl

define flat_rules
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $(FLAT_SPEF_DIR)/joined.tsv $(call flat_sdc,$(1),$(2))
	@mkdir -p $(FLAT_DIR)/$(1)_$(2)
	@echo "flat timing, $(1) mode at $(2), started"
	@start=$$$$(date +%s); \
	$(call flat_session,$(1),$(2),$(FLAT_DIR)/$(1)_$(2),$(FLAT_QUEUE_SPEF),$(FLAT_SPEF_DIR)) 2>&1 \
	  | tee $(FLAT_DIR)/$(1)_$(2).log | grep --line-buffered -E '^Flat timing|ERROR'; \
	status=$$$${PIPESTATUS[0]}; \
	echo "flat timing, $(1) mode at $(2), took $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	exit $$$$status
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

# Show which inputs exist
flat-inputs:
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TOP_DEF) $(FLAT_TOP_DB) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF) \
	  $(FLAT_QUEUE_NETLIST) $(FLAT_QUEUE_SPEF) $(foreach corner,$(FLAT_CORNERS),$(call flat_views,$(corner))); do \
	  if [ -r $$file ]; then echo "present  $$file"; else echo "missing  $$file"; fi; \
	done

# Every mode and corner, one session after the other, so that no more than
# FLAT_THREADS threads run
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for run in $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)-,$(FLAT_CORNERS))); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-$$run || failed=$$((failed + 1)); \
	done; \
	echo "flat timing: $$failed of $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) sessions failed"; \
	test $$failed -eq 0

# Layers, repeaters, feedthroughs and channel tracks of each bus, with the slacks
# of the functional runs
bus-tracks:
	python3 scripts/bus_tracks.py --def $(FLAT_TOP_DEF) --tech-lef $(FLAT_TECH_LEF) \
	  --bank-netlist $(FLAT_BANK_NETLIST) --queue-netlist $(FLAT_QUEUE_NETLIST) \
	  --floorplan flow/floorplan.mk --synth-netlist $(FLAT_TOP_SYNTH) --timing $(FLAT_DIR) \
	  --out $(FLAT_DIR)/bus_tracks.json \
	  --rst $(FLAT_DIR)/bus_figures.rst

# Each check must fail on a broken input: flat timing on a queue SPEF that is not
# there and on one that lacks every other net, and the bus figures on a DEF cut
# off before its nets. The feedthrough count must see one buffer added from an
# input to an output of the bank. The join must stop on an entry it cannot read,
# and flat timing must fail when a joined net is read twice or without the bank's
# wire, when its constraints count from a register that the flat netlist lacks, and
# when they have no reference register at all.
FLAT_CASES = $(FLAT_DIR)/cases
FLAT_JOIN_CASE = $(CURDIR)/tests/cases/spef_join_bad
FLAT_REFERENCE_CASE = $(CURDIR)/tests/cases/flat_reference_bad
flat-case: $(FLAT_SPEF_DIR)/joined.tsv $(call flat_sdc,func,SS)
	@mkdir -p $(FLAT_CASES)
	@if $(call flat_join,$(FLAT_JOIN_CASE)/top.v,$(FLAT_JOIN_CASE)/top.spef,$(FLAT_JOIN_CASE)/bank.v,$(FLAT_JOIN_CASE)/bank.spef,$(FLAT_CASES)/join_bad) \
	  > $(FLAT_CASES)/join_bad.log 2>&1; then \
	  echo "flat-case: the join passed on an entry with a resistor that has no value"; exit 1; \
	elif grep -q "ERROR .*bank.spef:[0-9]*: cannot read" $(FLAT_CASES)/join_bad.log; then \
	  grep ERROR $(FLAT_CASES)/join_bad.log; \
	  echo "flat-case: the join stopped on the entry it cannot read, as it must"; \
	else \
	  tail -n 3 $(FLAT_CASES)/join_bad.log; \
	  echo "flat-case: the join failed, but not on the entry it cannot read"; exit 1; \
	fi
	@for case in twice partial; do \
	  mkdir -p $(FLAT_CASES)/$$case.spef && cp $(FLAT_SPEF_DIR)/joined.tsv $(FLAT_CASES)/$$case.spef/; \
	done
	@ln -sf $(FLAT_SPEF_DIR)/top.spef $(FLAT_CASES)/twice.spef/top.spef
	@ln -sf $(FLAT_TOP_SPEF) $(FLAT_CASES)/partial.spef/top.spef
	@for bank in u_bank0 u_bank1 u_bank2 u_bank3; do \
	  ln -sf $(FLAT_BANK_SPEF) $(FLAT_CASES)/twice.spef/$$bank.spef; \
	  ln -sf $(FLAT_SPEF_DIR)/$$bank.spef $(FLAT_CASES)/partial.spef/$$bank.spef; \
	done
	@for case in twice partial; do \
	  if [ $$case = twice ]; then read="read twice"; else read="read without the banks' wire"; fi; \
	  if ($(call flat_session,func,SS,$(FLAT_CASES)/$$case,$(FLAT_QUEUE_SPEF),$(FLAT_CASES)/$$case.spef)) \
	    > $(FLAT_CASES)/$$case.log 2>&1; then \
	    echo "flat-case: flat timing passed with the joined nets $$read"; exit 1; \
	  elif grep -q 'FLW-0923' $(FLAT_CASES)/$$case.log; then \
	    grep -m 1 'FLW-0923' $(FLAT_CASES)/$$case.log; \
	    echo "flat-case: flat timing with the joined nets $$read failed, as it must"; \
	  else \
	    tail -n 3 $(FLAT_CASES)/$$case.log; \
	    echo "flat-case: flat timing failed, but not on the joined nets"; exit 1; \
	  fi; \
	done
	@sed -f $(FLAT_REFERENCE_CASE)/missing_pin.sed $(call flat_sdc,func,SS) > $(FLAT_CASES)/missing_reference.sdc
	@if ! grep -q '_missing/CLK' $(FLAT_CASES)/missing_reference.sdc; then \
	  echo "flat-case: no reference pin was renamed in $(FLAT_CASES)/missing_reference.sdc"; exit 1; \
	elif $(call flat_session,func,SS,$(FLAT_CASES)/missing_reference,$(FLAT_QUEUE_SPEF),$(FLAT_SPEF_DIR),$(FLAT_CASES)/missing_reference.sdc) \
	  > $(FLAT_CASES)/missing_reference.log 2>&1; then \
	  echo "flat-case: flat timing passed with a reference pin that does not exist"; exit 1; \
	elif grep -q 'FLW-0924' $(FLAT_CASES)/missing_reference.log; then \
	  grep -m 1 'FLW-0924' $(FLAT_CASES)/missing_reference.log; \
	  echo "flat-case: flat timing with a reference pin that does not exist failed, as it must"; \
	else \
	  tail -n 3 $(FLAT_CASES)/missing_reference.log; \
	  echo "flat-case: flat timing failed, but not on the missing reference pin"; exit 1; \
	fi
	@if $(call flat_session,func,SS,$(FLAT_CASES)/no_reference,$(FLAT_QUEUE_SPEF),$(FLAT_SPEF_DIR),$(CURDIR)/constraints/ild_top.func.sdc) \
	  > $(FLAT_CASES)/no_reference.log 2>&1; then \
	  echo "flat-case: flat timing passed on constraints that count from the flat design's registers"; exit 1; \
	elif grep -q 'FLW-0925' $(FLAT_CASES)/no_reference.log; then \
	  grep -m 1 'FLW-0925' $(FLAT_CASES)/no_reference.log; \
	  echo "flat-case: flat timing on the unresolved constraints failed, as it must"; \
	else \
	  tail -n 3 $(FLAT_CASES)/no_reference.log; \
	  echo "flat-case: flat timing failed, but not on the missing reference"; exit 1; \
	fi
	@if $(call flat_session,func,SS,$(FLAT_CASES)/no_spef,$(FLAT_CASES)/missing.spef,$(FLAT_SPEF_DIR)) > $(FLAT_CASES)/no_spef.log 2>&1; then \
	  echo "flat-case: flat timing passed without the queue's parasitics"; exit 1; \
	elif grep -q 'missing input .*/missing.spef' $(FLAT_CASES)/no_spef.log; then \
	  grep -E 'missing input|ERROR' $(FLAT_CASES)/no_spef.log; \
	  echo "flat-case: flat timing without the queue's parasitics failed, as it must"; \
	else \
	  tail -n 3 $(FLAT_CASES)/no_spef.log; \
	  echo "flat-case: flat timing failed, but not on the missing parasitics"; exit 1; \
	fi
	@test -r $(FLAT_QUEUE_SPEF) || { echo "flat-case: $(FLAT_QUEUE_SPEF) is missing, so the SPEF case cannot be made"; exit 1; }
	@awk '/^\*D_NET/ { count++; skip = count % 2 } /^\*END/ && skip { skip = 0; next } !skip' \
	  $(FLAT_QUEUE_SPEF) > $(FLAT_CASES)/half.spef
	@if $(call flat_session,func,SS,$(FLAT_CASES)/half_spef,$(FLAT_CASES)/half.spef,$(FLAT_SPEF_DIR)) > $(FLAT_CASES)/half_spef.log 2>&1; then \
	  echo "flat-case: flat timing passed with half the queue's parasitics"; exit 1; \
	elif grep -q 'FLW-0918' $(FLAT_CASES)/half_spef.log; then \
	  grep -E 'drivers without parasitics|ERROR' $(FLAT_CASES)/half_spef.log; \
	  echo "flat-case: flat timing with half the queue's parasitics failed, as it must"; \
	else \
	  tail -n 3 $(FLAT_CASES)/half_spef.log; \
	  echo "flat-case: flat timing failed, but not on the missing parasitics"; exit 1; \
	fi
	@test -r $(FLAT_TOP_DEF) || { echo "flat-case: $(FLAT_TOP_DEF) is missing, so the bus case cannot be made"; exit 1; }
	@sed '/^NETS /,$$d' $(FLAT_TOP_DEF) > $(FLAT_CASES)/no_nets.def
	@if python3 scripts/bus_tracks.py --def $(FLAT_CASES)/no_nets.def --tech-lef $(FLAT_TECH_LEF) \
	  --bank-netlist $(FLAT_BANK_NETLIST) --queue-netlist $(FLAT_QUEUE_NETLIST) \
	  --floorplan flow/floorplan.mk --synth-netlist $(FLAT_TOP_SYNTH) --timing $(FLAT_DIR) \
	  --out $(FLAT_CASES)/no_nets.json \
	  > $(FLAT_CASES)/no_nets.log 2>&1; then \
	  echo "flat-case: the bus figures passed on a DEF without nets"; exit 1; \
	elif grep -q 'has no NETS section' $(FLAT_CASES)/no_nets.log; then \
	  tail -n 1 $(FLAT_CASES)/no_nets.log; \
	  echo "flat-case: the bus figures on a DEF without nets failed, as they must"; \
	else \
	  tail -n 3 $(FLAT_CASES)/no_nets.log; \
	  echo "flat-case: the bus figures failed, but not on the missing nets"; exit 1; \
	fi
	@sed 's/^endmodule/ BUFx2_ASAP7_75t_R case_feed (.A(in_valid), .Y(map_valid));\nendmodule/' \
	  $(FLAT_BANK_NETLIST) > $(FLAT_CASES)/feed_bank.v
	@python3 scripts/bus_tracks.py --def $(FLAT_TOP_DEF) --tech-lef $(FLAT_TECH_LEF) \
	  --bank-netlist $(FLAT_CASES)/feed_bank.v --queue-netlist $(FLAT_QUEUE_NETLIST) \
	  --floorplan flow/floorplan.mk --synth-netlist $(FLAT_TOP_SYNTH) --timing $(FLAT_DIR) \
	  --out $(FLAT_CASES)/feed.json > $(FLAT_CASES)/feed.log 2>&1 || true
	@if grep -q 'ild_lane_bank has 1 feedthroughs' $(FLAT_CASES)/feed.log; then \
	  echo "flat-case: the feedthrough from in_valid to map_valid was found, as it must be"; \
	else \
	  grep feedthroughs $(FLAT_CASES)/feed.log; \
	  echo "flat-case: the feedthrough from in_valid to map_valid was missed"; exit 1; \
	fi
