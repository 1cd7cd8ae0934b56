# Terms of the banks' output hold margins
# Include after flow/views_timing.mk, whose sessions, settings and port figures it reuses.

.PHONY: budget-trace budget-trace-case

TRACE_DIR ?= $(PORT_DIR)/trace
TRACE_GROUP ?= registered
TRACE_CORNERS := FF SS

# One session of flow/budget_trace.tcl: $(1) session, $(2) corner, $(3) name, $(4) SDC, $(5) settings
trace_session = TRACE_SESSION=$(1) TRACE_CORNER=$(2) TRACE_OUT=$(TRACE_DIR)/$(3).txt TRACE_SDC=$(4) \
  TRACE_LIBS="$(call pnr_corner_libs,$(2)) $(FLAT_MACRO_LIBS)" TRACE_GROUP=$(TRACE_GROUP) $(5) \
  $(PNR_EXE) -exit -no_splash -threads $(PORT_THREADS) $(CURDIR)/flow/budget_trace.tcl > $(TRACE_DIR)/$(3).log 2>&1 \
  && grep -E '^Budget trace' $(TRACE_DIR)/$(3).log \
  || { tail -n 3 $(TRACE_DIR)/$(3).log; exit 1; }
trace_level = TRACE_NETLIST=$(call port_results,$(1))/6_final.v TRACE_SPEF=$(call port_results,$(1))/6_final.spef
trace_flat = TRACE_TOP_NETLIST=$(FLAT_TOP_NETLIST) TRACE_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  TRACE_SPEF_DIR=$(FLAT_SPEF_DIR) TRACE_QUEUE_NETLIST=$(FLAT_QUEUE_NETLIST) TRACE_QUEUE_SPEF=$(FLAT_QUEUE_SPEF)

# Flat, the bank alone at its outputs and the mate stall input, and the queue alone at its write inputs
define trace_rules
.PHONY: budget-trace-$(1)
budget-trace-$(1): $(FLAT_SPEF_DIR)/joined.tsv $(call port_flat_sdc,func,$(1))
	@mkdir -p $(TRACE_DIR)
	@echo "budget trace at $(1), started"
	@$(call trace_session,flat,$(1),flat_$(1),$(call port_flat_sdc,func,$(1)),$(trace_flat))
	@$(call trace_session,ild_lane_bank,$(1),ild_lane_bank_$(1),$(CURDIR)/constraints/ild_lane_bank.func.sdc,\
	  TRACE_PORT_GROUPS=$(TRACE_GROUP)$(comma)mate_stall $(call trace_level,ild_lane_bank))
	@$(call trace_session,ild_queue,$(1),ild_queue_$(1),$(CURDIR)/constraints/ild_queue.func.sdc,\
	  TRACE_PORT_GROUPS=bank_write $(call trace_level,ild_queue))
endef
comma := ,
$(foreach corner,$(TRACE_CORNERS),$(eval $(call trace_rules,$(corner))))

# Every corner, then the terms of each bit beside the margins of make port-timing
budget-trace: $(addprefix budget-trace-,$(TRACE_CORNERS))
	python3 scripts/budget_trace.py --trace $(TRACE_DIR) --ports $(PORT_DIR) --group $(TRACE_GROUP) \
	  --out $(TRACE_DIR)/budget_trace.tsv --rst $(TRACE_DIR)/budget_trace.rst

# The terms must add up to each report's slack: a report with one delay changed must stop the script
TRACE_CASE = tests/cases/budget_table/trace_edited
budget-trace-case:
	@mkdir -p $(TRACE_DIR)/cases
	@if python3 scripts/budget_trace.py --trace $(TRACE_CASE) --corners FF --group $(TRACE_GROUP) \
	  --out $(TRACE_DIR)/cases/trace_edited.tsv > $(TRACE_DIR)/cases/trace_edited.log 2>&1; then \
	  echo "budget-trace-case: the trace passed a report whose times do not add up"; exit 1; \
	elif grep -q 'does not add up' $(TRACE_DIR)/cases/trace_edited.log; then \
	  tail -n 1 $(TRACE_DIR)/cases/trace_edited.log; \
	  echo "budget-trace-case: the trace stopped on the changed delay, as it must"; \
	else \
	  tail -n 3 $(TRACE_DIR)/cases/trace_edited.log; \
	  echo "budget-trace-case: the trace stopped, but not on the changed delay"; exit 1; \
	fi
