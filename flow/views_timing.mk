# Port slack of the partitions alone and flat, the budget table, and the top timed on the partitions' views
# Include after flow/flat.mk, whose inputs, libraries and joined parasitics it reuses.

.PHONY: port-timing budget-table views-timing budget-case

PORT_DIR ?= $(CURDIR)/build/ports
PORT_THREADS ?= 4
PORT_MODES := func shift
PORT_CORNERS := SS FF
port_results = $(if $(filter ild_lane_bank,$(1)),$(FLAT_BANK_RESULTS),$(FLAT_QUEUE_RESULTS))

# One session of flow/port_timing.tcl: $(1) session, $(2) mode, $(3) corner, $(4) name, $(5) SDC, $(6) settings
port_session = PORT_SESSION=$(1) PORT_MODE=$(2) PORT_CORNER=$(3) PORT_OUT=$(PORT_DIR)/$(4).tsv PORT_SDC=$(5) \
  PORT_LIBS="$(call pnr_corner_libs,$(3)) $(FLAT_MACRO_LIBS)" $(6) \
  $(PNR_EXE) -exit -no_splash -threads $(PORT_THREADS) $(CURDIR)/flow/port_timing.tcl > $(PORT_DIR)/$(4).log 2>&1 \
  && grep -E '^Port timing.*(bits|done)' $(PORT_DIR)/$(4).log \
  || { tail -n 3 $(PORT_DIR)/$(4).log; exit 1; }
port_level = PORT_NETLIST=$(call port_results,$(1))/6_final.v PORT_SPEF=$(call port_results,$(1))/6_final.spef

# Flat sessions read the top's and the banks' parasitics as flat timing joins them, and the top's
# constraints of the mode ($(1)) and corner ($(2)), which flat timing may resolve first
port_flat_sdc = $(call flat_sdc,$(1),$(2))
port_flat = PORT_TOP_NETLIST=$(FLAT_TOP_NETLIST) PORT_BANK_NETLIST=$(FLAT_BANK_NETLIST) PORT_SPEF_DIR=$(FLAT_SPEF_DIR) \
  PORT_QUEUE_NETLIST=$(FLAT_QUEUE_NETLIST) PORT_QUEUE_SPEF=$(FLAT_QUEUE_SPEF)

# Each partition alone, with and without the outside drivers, and flat, for one mode and corner
define port_rules
.PHONY: port-timing-$(1)-$(2)
port-timing-$(1)-$(2): $(FLAT_SPEF_DIR)/joined.tsv $(call flat_sdc,$(1),$(2))
	@mkdir -p $(PORT_DIR)
	@echo "port timing, $(1) mode at $(2), started"
	@$(call port_session,ild_lane_bank,$(1),$(2),ild_lane_bank_$(1)_$(2),$(CURDIR)/constraints/ild_lane_bank.$(1).sdc,$(call port_level,ild_lane_bank))
	@$(call port_session,ild_lane_bank,$(1),$(2),ild_lane_bank_$(1)_$(2)_bare,$(CURDIR)/constraints/ild_lane_bank.$(1).sdc,PORT_NO_DRIVERS=1 $(call port_level,ild_lane_bank))
	@$(call port_session,ild_queue,$(1),$(2),ild_queue_$(1)_$(2),$(CURDIR)/constraints/ild_queue.$(1).sdc,$(call port_level,ild_queue))
	@$(call port_session,ild_queue,$(1),$(2),ild_queue_$(1)_$(2)_bare,$(CURDIR)/constraints/ild_queue.$(1).sdc,PORT_NO_DRIVERS=1 $(call port_level,ild_queue))
	@$(call port_session,flat,$(1),$(2),flat_$(1)_$(2),$(call port_flat_sdc,$(1),$(2)),$(port_flat))
endef
$(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS),$(eval $(call port_rules,$(mode),$(corner)))))

# Every mode and corner, one after the other
port-timing:
	@failed=0; \
	for run in $(foreach mode,$(PORT_MODES),$(addprefix $(mode)-,$(PORT_CORNERS))); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-timing-$$run \
	    || failed=$$((failed + 1)); \
	done; \
	echo "port timing: $$failed of 4 mode and corner runs failed"; \
	test $$failed -eq 0

# Budgets beside the flat slack, into build/ports; make doc-figures copies them into
# the budget document
BUDGET_DOC ?=
budget-table:
	python3 scripts/budget_table.py --ports $(PORT_DIR) \
	  --config ild_lane_bank=signoff/ild_lane_bank.toml --config ild_queue=signoff/ild_queue.toml \
	  $(if $(BUDGET_DOC),--doc $(BUDGET_DOC)) --out $(PORT_DIR)/budget_figures.rst

# The top timed on the partitions' views, slow at SS and fast at FF, one corner in each session
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_BANK_DIR ?= $(CURDIR)/build/ild_lane_bank/route/views
VIEWS_QUEUE_DIR ?= $(CURDIR)/build/ild_queue/route/views
views_corner_FF := fast
views_corner_SS := slow
views_session = VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_OUT=$(VIEWS_DIR)/$(4).tsv $(5) \
  VIEWS_LIBS="$(call pnr_corner_libs,$(3)) $(FLAT_MACRO_LIBS) $(6)" VIEWS_SESSION=$(1) \
  $(PNR_EXE) -exit -no_splash -threads $(PORT_THREADS) $(CURDIR)/flow/views_timing.tcl > $(VIEWS_DIR)/$(4).log 2>&1 \
  && grep -E '^Views timing.*(pins|hold|done)' $(VIEWS_DIR)/$(4).log \
  || { tail -n 3 $(VIEWS_DIR)/$(4).log; exit 1; }
views_dir = $(if $(filter ild_lane_bank,$(1)),$(VIEWS_BANK_DIR),$(VIEWS_QUEUE_DIR))
views_libs = $(VIEWS_BANK_DIR)/ild_lane_bank_$(views_corner_$(1)).lib $(VIEWS_QUEUE_DIR)/ild_queue_$(views_corner_$(1)).lib

define views_rules
.PHONY: views-timing-$(1)-$(2)
views-timing-$(1)-$(2):
	@mkdir -p $(VIEWS_DIR)
	@echo "views timing, $(1) mode at $(2), started"
	@$(call views_session,top,$(1),$(2),top_$(1)_$(2),VIEWS_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  VIEWS_TOP_SPEF=$(FLAT_TOP_SPEF) VIEWS_SDC=$(CURDIR)/constraints/ild_top.$(1).sdc,$(call views_libs,$(2)))
endef
$(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS),$(eval $(call views_rules,$(mode),$(corner)))))

# Compare with flat timing, which make port-timing writes
views-timing:
	@failed=0; \
	for run in $(foreach mode,$(PORT_MODES),$(addprefix $(mode)-,$(PORT_CORNERS))); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-timing-$$run || failed=$$((failed + 1)); \
	done; \
	echo "views timing: $$failed of 4 mode and corner runs failed"; \
	test $$failed -eq 0
	python3 scripts/views_compare.py --views $(VIEWS_DIR) --ports $(PORT_DIR) --out $(VIEWS_DIR)/views_figures.rst

# Each view alone at its own pins, with the earliest arrivals that the top delivers (VIEW_MIN_INPUT)
VIEW_MIN_INPUT ?=
define view_hold_rules
.PHONY: view-hold-$(1)-$(2)
view-hold-$(1)-$(2):
	@mkdir -p $(VIEWS_DIR)
	@$(call views_session,$(1),func,$(2),$(1)_func_$(2)$(if $(VIEW_MIN_INPUT),_least),\
	  VIEWS_NETLIST=$(call port_results,$(1))/6_final.v VIEWS_REFERENCE=$(PORT_DIR)/$(1)_func_$(2)_bare.reference \
	  VIEWS_MIN_INPUT="$(VIEW_MIN_INPUT)",$(call views_dir,$(1))/$(1)_$(views_corner_$(2)).lib)
endef
$(foreach level,ild_lane_bank ild_queue,$(foreach corner,$(PORT_CORNERS),$(eval $(call view_hold_rules,$(level),$(corner)))))

# The budget table must fail on a configuration that leaves a port without a budget, and
# a flat session must fail when it reads the joined nets without the banks' wire
PORT_CASES = $(PORT_DIR)/cases
budget-case: $(FLAT_SPEF_DIR)/joined.tsv
	@mkdir -p $(PORT_CASES)
	@if python3 scripts/budget_table.py --ports $(PORT_DIR) --config ild_lane_bank=signoff/ild_lane_bank.toml \
	  --config ild_queue=tests/cases/budget_table/ild_queue_no_reset.toml --out $(PORT_DIR)/cases/no_reset.rst \
	  > $(PORT_DIR)/cases/no_reset.log 2>&1; then \
	  echo "budget-case: the table passed with rst_n of the queue unbudgeted"; exit 1; \
	elif grep -q 'without a budget' $(PORT_DIR)/cases/no_reset.log; then \
	  tail -n 1 $(PORT_DIR)/cases/no_reset.log; \
	  echo "budget-case: the table failed on the unbudgeted reset, as it must"; \
	else \
	  tail -n 3 $(PORT_DIR)/cases/no_reset.log; \
	  echo "budget-case: the table failed, but not on the unbudgeted reset"; exit 1; \
	fi
	@mkdir -p $(PORT_CASES)/partial.spef
	@cp $(FLAT_SPEF_DIR)/joined.tsv $(PORT_CASES)/partial.spef/
	@ln -sf $(FLAT_TOP_SPEF) $(PORT_CASES)/partial.spef/top.spef
	@for bank in u_bank0 u_bank1 u_bank2 u_bank3; do \
	  ln -sf $(FLAT_SPEF_DIR)/$$bank.spef $(PORT_CASES)/partial.spef/$$bank.spef; \
	done
	@cp $(PORT_DIR)/ild_lane_bank_func_SS.reference $(PORT_DIR)/ild_queue_func_SS.reference $(PORT_CASES)/
	@if ($(call port_session,flat,func,SS,cases/partial,$(call port_flat_sdc,func,SS),\
	  $(subst PORT_SPEF_DIR=$(FLAT_SPEF_DIR),PORT_SPEF_DIR=$(PORT_CASES)/partial.spef,$(port_flat)))) \
	  > $(PORT_CASES)/partial.out 2>&1; then \
	  echo "budget-case: port timing passed with the joined nets read without the banks' wire"; exit 1; \
	elif grep -q 'FLW-0949' $(PORT_CASES)/partial.log; then \
	  grep -m 1 'FLW-0949' $(PORT_CASES)/partial.log; \
	  echo "budget-case: port timing with the joined nets read without the banks' wire failed, as it must"; \
	else \
	  tail -n 3 $(PORT_CASES)/partial.log; \
	  echo "budget-case: port timing failed, but not on the joined nets"; exit 1; \
	fi
