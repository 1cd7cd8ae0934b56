# Partition views at the budgets
#
# From the global route on, the top repairs timing on copies of the partitions' views in
# which each input's setup and hold checks, and each output's late clock-to-output
# delay, are raised by the slack that the partition keeps at that port when timed alone
# against its budgets. A top that meets these views keeps every port inside its
# budgets. The real views leave a partition's own slack to the top, which then delivered
# dec_ready 14 ps before its hold budget, and a rebuilt top took the queue's decode
# window 38 ps past its setup budget.

budget_views_corner_slow := SS
budget_views_corner_fast := FF

# Time one partition alone in functional mode at one corner: $(1) level, $(2) view corner
define budget_views_rules
$(top_budget_views)/$(1)_$(budget_views_corner_$(2)).tsv: $(call port_results,$(1))/6_final.v \
  $(call port_results,$(1))/6_final.spef constraints/$(1).func.sdc flow/port_timing.tcl flow/port_groups.tcl
	@mkdir -p $$(@D)
	@PORT_SESSION=$(1) PORT_MODE=func PORT_CORNER=$(budget_views_corner_$(2)) PORT_OUT=$$@.part \
	  PORT_SDC=$(CURDIR)/constraints/$(1).func.sdc \
	  PORT_LIBS="$$(call pnr_corner_libs,$(budget_views_corner_$(2))) $(FLAT_MACRO_LIBS)" $(call port_level,$(1)) \
	  $(PNR_EXE) -exit -no_splash -threads $(PORT_THREADS) $(CURDIR)/flow/port_timing.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 3 $$(basename $$@).log; exit 1; }
	@mv $$@.part $$@

$(top_budget_views)/$(1)_$(2).lib: $(top_real_views_$(1))/$(1)_$(2).lib \
  $(top_budget_views)/$(1)_$(budget_views_corner_$(2)).tsv scripts/budget_views.py
	python3 scripts/budget_views.py --view $$< --slacks $(top_budget_views)/$(1)_$(budget_views_corner_$(2)).tsv \
	  --out $$@ --report $(top_budget_views)/$(1)_$(2).raised.tsv
endef
$(foreach level,ild_lane_bank ild_queue,$(foreach corner,slow fast,$(eval $(call budget_views_rules,$(level),$(corner)))))

.PHONY: budget-views budget-views-case
budget-views: $(top_budget_view_libs)

# The views must not be written from a partition that misses its own budget
budget-views-case: $(top_real_views_ild_queue)/ild_queue_slow.lib
	@mkdir -p $(top_budget_views)/cases
	@if python3 scripts/budget_views.py --view $< --slacks tests/cases/budget_views/missed_hold.tsv \
	  --out $(top_budget_views)/cases/missed_hold.lib --report $(top_budget_views)/cases/missed_hold.tsv \
	  > $(top_budget_views)/cases/missed_hold.log 2>&1; then \
	  echo "budget-views-case: views were written from a partition that misses a hold budget"; exit 1; \
	elif grep -q 'dec_ready misses its own hold budget' $(top_budget_views)/cases/missed_hold.log; then \
	  cat $(top_budget_views)/cases/missed_hold.log; \
	  echo "budget-views-case: the script stopped on the missed budget, as it must"; \
	else \
	  cat $(top_budget_views)/cases/missed_hold.log; \
	  echo "budget-views-case: the script stopped, but not on the missed budget"; exit 1; \
	fi
