# Top static IR drop with spread partition loads

.PHONY: ir-top ir-top-case

# Inputs
IR_TOP_SIGNOFF ?= build/signoff-ild_top-full
IR_TOP_BANK_REPORT ?= build/signoff-ild_lane_bank-full/report.json
IR_TOP_QUEUE_REPORT ?= build/signoff-ild_queue-full/report.json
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

# One session a net: case name, instance powers and partition loads
ir_top_session = IR_NET=$(2) IR_VOLTS=0.7 IR_MACRO_MW=$(IR_MACRO_MW) IR_OUT=$(IR_TOP_WORK)/$(1) IR_LOADS=$(4) \
  IR_TOP_DEF=$(IR_TOP_DEF) IR_LEFS="$(IR_TOP_LEFS)" IR_POWER_TSV=$(3) \
  IR_PARTITION_REPORTS="ild_lane_bank $(IR_TOP_BANK_REPORT) ild_queue $(IR_TOP_QUEUE_REPORT)" \
  IR_SIGNOFF_REPORT=$(IR_TOP_SIGNOFF)/report.json IR_MATCH_PCT=$(IR_TOP_MATCH_PCT) \
  IR_SOURCE_LAYER=M9 IR_SOURCE_SHAPES=39 IR_PIN_LAYER=M6 \
  IR_TOP_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) IR_TOTAL_LIMIT_PCT=$(IR_TOTAL_LIMIT_PCT) \
  $(IR_TOP_EXE) -exit -no_splash -threads $(IR_TOP_THREADS) $(CURDIR)/flow/ir_top.tcl \
  > $(IR_TOP_WORK)/$(1)/$(2).log 2>&1

# Drop on each rail, with each partition's power spread over its via landings
ir-top:
	@mkdir -p $(IR_TOP_WORK)/spread
	@status=0; for net in VDD VSS; do \
	  echo "drop of $$net with spread partition loads started"; \
	  rm -f $(IR_TOP_WORK)/spread/$$net.result; \
	  $(call ir_top_session,spread,$$net,$(IR_TOP_SIGNOFF)/power/instances.tsv,spread) || status=1; \
	  grep -E '^(sources|partition|power|loads)[ :]' $(IR_TOP_WORK)/spread/$$net.log; \
	  if [ -s $(IR_TOP_WORK)/spread/$$net.result ]; then cat $(IR_TOP_WORK)/spread/$$net.result; \
	  else tail -n 5 $(IR_TOP_WORK)/spread/$$net.log; echo "FAIL top drop/$$net: no result"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "ir-top: passed"; else echo "ir-top: failed"; exit 1; fi

# Two inputs that must fail: each partition's power at its own instance, as the
# sign-off gives it, and an instance list that lacks one row
ir-top-case:
	@mkdir -p $(IR_TOP_WORK)/instance $(IR_TOP_WORK)/unmatched
	@for net in VDD VSS; do \
	  echo "drop of $$net with point loads at the partitions started"; \
	  rm -f $(IR_TOP_WORK)/instance/$$net.result; \
	  if $(call ir_top_session,instance,$$net,$(IR_TOP_SIGNOFF)/power/instances.tsv,instance); then \
	    cat $(IR_TOP_WORK)/instance/$$net.result; echo "ir-top-case: the point loads passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL top drop/$$net" $(IR_TOP_WORK)/instance/$$net.result 2>/dev/null || \
	    { tail -n 5 $(IR_TOP_WORK)/instance/$$net.log; echo "ir-top-case: the point-load run ended without a result"; exit 1; }; \
	  cat $(IR_TOP_WORK)/instance/$$net.result; \
	  grep -q "^MATCH point loads on $$net" $(IR_TOP_WORK)/instance/$$net.result || \
	    { echo "ir-top-case: the point loads don't reproduce the sign-off"; exit 1; }; \
	done
	@echo "instance list without one row started"
	@sed 2d $(IR_TOP_SIGNOFF)/power/instances.tsv > $(IR_TOP_WORK)/unmatched/instances.tsv
	@if $(call ir_top_session,unmatched,VDD,$(IR_TOP_WORK)/unmatched/instances.tsv,spread); then \
	  echo "ir-top-case: the short instance list passed"; exit 1; \
	fi
	@grep '^FAIL: instance .* has no power' $(IR_TOP_WORK)/unmatched/VDD.log || \
	  { tail -n 5 $(IR_TOP_WORK)/unmatched/VDD.log; echo "ir-top-case: the short list failed for another reason"; exit 1; }
	@echo "ir-top-case: both bad inputs were rejected, as they must be"
