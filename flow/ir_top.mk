# Top static IR drop with spread partition loads

.PHONY: ir-top ir-top-case

# The top's full sign-off run, which names the partitions' runs, and the routed
# layout that it judged
IR_TOP_SIGNOFF ?= build/signoff-ild_top-full
IR_TOP_DEF = $(top_route_results)/6_final.def
IR_TOP_LEFS = $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS) $(PNR_LEF_DIR)/fakeregfile_32x46.lef \
  $(top_bank_views)/ild_lane_bank.lef $(top_queue_views)/ild_queue.lef
IR_TOP_THREADS ?= 2

# The place-and-route tool's own solver builds a coarser grid (a third of the
# resistors) and gave 11 mV for the point loads where the sign-off gives 183 mV.
# OpenROAD's solver, which gives the sign-off's figure, runs this step.
IR_TOP_EXE ?= openroad
IR_TOP_WORK = $(CURDIR)/build/ir_top

# Limits of the specification, section Layers and power, and how close the point
# loads must come to the sign-off's figure
IR_TOP_LIMIT_PCT = 1.2
IR_TOTAL_LIMIT_PCT = 2.0
IR_TOP_MATCH_PCT = 5

# Power of each register file, from the specification's power-grid analysis
IR_MACRO_MW = 1.2

# One session a net: case name, net, sign-off run and partition loads. The top's
# grid has 32 M9 straps of VDD and 33 of VSS over the die's 349.92 um at a 10.8 um
# pitch.
IR_SHAPES_VDD := 32
IR_SHAPES_VSS := 33
ir_top_session = IR_NET=$(2) IR_VOLTS=0.7 IR_MACRO_MW=$(IR_MACRO_MW) IR_OUT=$(IR_TOP_WORK)/$(1) IR_LOADS=$(4) \
  IR_ROOT=$(CURDIR) IR_SIGNOFF=$(3) IR_TOP_DEF=$(IR_TOP_DEF) IR_LEFS="$(IR_TOP_LEFS)" IR_MATCH_PCT=$(IR_TOP_MATCH_PCT) \
  IR_SOURCE_LAYER=M9 IR_SOURCE_SHAPES=$$(if [ $(2) = VSS ]; then echo $(IR_SHAPES_VSS); else echo $(IR_SHAPES_VDD); fi) IR_PIN_LAYER=M6 \
  IR_TOP_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) IR_TOTAL_LIMIT_PCT=$(IR_TOTAL_LIMIT_PCT) \
  $(IR_TOP_EXE) -exit -no_splash -threads $(IR_TOP_THREADS) $(CURDIR)/flow/ir_top.tcl \
  > $(IR_TOP_WORK)/$(1)/$(2).log 2>&1

# Drop on each rail, with each partition's power spread over its via landings
ir-top:
	@mkdir -p $(IR_TOP_WORK)/spread
	@status=0; for net in VDD VSS; do \
	  echo "drop of $$net with spread partition loads started"; \
	  rm -f $(IR_TOP_WORK)/spread/$$net.result; \
	  $(call ir_top_session,spread,$$net,$(IR_TOP_SIGNOFF),spread) || status=1; \
	  grep -E '^(input|run|FAIL|sources|partition|power|loads)[ :]' $(IR_TOP_WORK)/spread/$$net.log; \
	  if [ -s $(IR_TOP_WORK)/spread/$$net.result ]; then cat $(IR_TOP_WORK)/spread/$$net.result; \
	  else grep -q '^FAIL' $(IR_TOP_WORK)/spread/$$net.log || tail -n 5 $(IR_TOP_WORK)/spread/$$net.log; \
	    echo "FAIL top drop/$$net: no result"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "ir-top: passed"; else echo "ir-top: failed"; exit 1; fi

# Bad inputs that must fail: each partition's power at its own instance, as the
# sign-off gives it, an instance list that lacks one row, and sign-off runs that are
# missing, older than the layout, or of another layout. The runs are built from the
# real one's report and power list, with the files' times kept unless the case
# changes them.
ir_top_cases = $(IR_TOP_WORK)/cases
ir_top_def_time = $$(stat -c %Y $(IR_TOP_DEF))
ir_top_def_hash = $$(sha256sum $(IR_TOP_DEF) | cut -d ' ' -f 1)

# Run a case that must stop before the solver with a given fault: case, run folder, fault
ir_top_refused = echo "case $(1) started"; mkdir -p $(IR_TOP_WORK)/$(1); \
  if $(call ir_top_session,$(1),VDD,$(2),spread); then echo "ir-top-case: $(1) passed"; exit 1; fi; \
  grep -E '^FAIL: $(3)' $(IR_TOP_WORK)/$(1)/VDD.log || \
    { tail -n 5 $(IR_TOP_WORK)/$(1)/VDD.log; echo "ir-top-case: $(1) failed for another reason"; exit 1; }

ir-top-case:
	@mkdir -p $(IR_TOP_WORK)/instance
	@for net in VDD VSS; do \
	  echo "drop of $$net with point loads at the partitions started"; \
	  rm -f $(IR_TOP_WORK)/instance/$$net.result; \
	  if $(call ir_top_session,instance,$$net,$(IR_TOP_SIGNOFF),instance); then \
	    cat $(IR_TOP_WORK)/instance/$$net.result; echo "ir-top-case: the point loads passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL top drop/$$net" $(IR_TOP_WORK)/instance/$$net.result 2>/dev/null || \
	    { tail -n 5 $(IR_TOP_WORK)/instance/$$net.log; echo "ir-top-case: the point-load run ended without a result"; exit 1; }; \
	  cat $(IR_TOP_WORK)/instance/$$net.result; \
	  grep -q "^MATCH point loads on $$net" $(IR_TOP_WORK)/instance/$$net.result || \
	    { echo "ir-top-case: the point loads don't reproduce the sign-off"; exit 1; }; \
	done

	@# Copy the run with one row of the instance list removed
	@rm -rf $(ir_top_cases) && mkdir -p $(ir_top_cases)/unmatched/power $(ir_top_cases)/stale/power $(ir_top_cases)/other/power
	@cp -p $(IR_TOP_SIGNOFF)/report.json $(ir_top_cases)/unmatched/
	@sed 2d $(IR_TOP_SIGNOFF)/power/instances.tsv > $(ir_top_cases)/unmatched/power/instances.tsv
	@touch -r $(IR_TOP_SIGNOFF)/power/instances.tsv $(ir_top_cases)/unmatched/power/instances.tsv
	@$(call ir_top_refused,unmatched,$(ir_top_cases)/unmatched,instance .* has no power)

	@# Look for a run where there is none
	@$(call ir_top_refused,missing,$(ir_top_cases)/missing,.* inputs are missing)

	@# Date the report an hour before the layout
	@cp -p $(IR_TOP_SIGNOFF)/power/instances.tsv $(ir_top_cases)/stale/power/
	@cp $(IR_TOP_SIGNOFF)/report.json $(ir_top_cases)/stale/
	@touch -d @$$(( $(ir_top_def_time) - 3600 )) $(ir_top_cases)/stale/report.json
	@$(call ir_top_refused,stale,$(ir_top_cases)/stale,.* is older than the layout)

	@# Record another layout's hash in an otherwise current report
	@cp -p $(IR_TOP_SIGNOFF)/power/instances.tsv $(ir_top_cases)/other/power/
	@sed "s/$(ir_top_def_hash)/$$(printf '0%.0s' $$(seq 64))/" $(IR_TOP_SIGNOFF)/report.json > $(ir_top_cases)/other/report.json
	@touch -r $(IR_TOP_SIGNOFF)/report.json $(ir_top_cases)/other/report.json
	@$(call ir_top_refused,other,$(ir_top_cases)/other,.* has changed since the sign-off run)

	@echo "ir-top-case: every bad input was rejected, as it must be"
