# Hold margin of each level, from its last repair estimate against the sign-off's extraction
# Include after flow/pnr.mk, whose libraries and tool settings it reuses.

.PHONY: hold-margin hold-margin-case $(addprefix hold-margin-,$(LEVELS))

HOLD_MARGIN_BUILD ?= build
HOLD_MARGIN_RELEASE ?= build
HOLD_MARGIN_OUT ?= $(CURDIR)/build/hold_margin/$(HOLD_MARGIN_RELEASE)
HOLD_MARGIN_THREADS ?= 3
HOLD_MARGIN ?= 12
HOLD_MARGIN_WINDOW ?= 25

# Every endpoint with a hold path is written, so that the timings pair whole
HOLD_MARGIN_LIMIT = 100000

hold_margin_build = $(abspath $(HOLD_MARGIN_BUILD))
hold_margin_results = $(hold_margin_build)/$(1)/route/results/asap7/$(1)/base
hold_margin_views = $(hold_margin_build)/ild_lane_bank/route/views/ild_lane_bank_fast.lib \
  $(hold_margin_build)/ild_queue/route/views/ild_queue_fast.lib
hold_margin_libs_ild_lane_bank = $(call pnr_corner_libs,FF)
hold_margin_libs_ild_queue = $(call pnr_corner_libs,FF) $(PNR_LIB_DIR)/fakeregfile_32x46.lib
hold_margin_libs_ild_top = $(call pnr_corner_libs,FF) $(PNR_LIB_DIR)/fakeregfile_32x46.lib $(hold_margin_views)
HOLD_MARGIN_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl

# One session: $(1) level, $(2) name, $(3) layout, $(4) parasitics, $(5) more settings
hold_margin_session = mkdir -p $(HOLD_MARGIN_OUT) && cd $(HOLD_MARGIN_OUT) && \
  echo "hold margin, $(1), release $(HOLD_MARGIN_RELEASE): timing $(2)" && \
  MARGIN_RUN="$(1) $(2), release $(HOLD_MARGIN_RELEASE)" MARGIN_LIBS="$(hold_margin_libs_$(1))" \
  MARGIN_SDC=$(CURDIR)/constraints/$(1).func.sdc MARGIN_DB=$(strip $(3)) MARGIN_PARASITICS=$(strip $(4)) \
  MARGIN_OUT=$(HOLD_MARGIN_OUT)/$(1).$(2).tsv MARGIN_LIMIT=$(HOLD_MARGIN_LIMIT) $(5) \
  $(PNR_EXE) -exit -no_splash -threads $(HOLD_MARGIN_THREADS) $(CURDIR)/flow/hold_margin.tcl \
  > $(HOLD_MARGIN_OUT)/$(1).$(2).log 2>&1 && grep '^Hold margin' $(HOLD_MARGIN_OUT)/$(1).$(2).log \
  || { tail -n 5 $(HOLD_MARGIN_OUT)/$(1).$(2).log; echo "hold margin, $(1): $(2) timing failed"; exit 1; }

hold_margin_grt = $(call hold_margin_session,$(1),$(2),$(call hold_margin_results,$(1))/5_1_grt.odb,global_route,\
  MARGIN_GUIDE=$(call hold_margin_results,$(1))/route.guide MARGIN_RC=$(HOLD_MARGIN_RC))
hold_margin_signoff = $(call hold_margin_session,$(1),signoff,$(call hold_margin_results,$(1))/6_final.odb,\
  $(hold_margin_build)/signoff-$(1)-full/parasitics/FF.spef)
hold_margin_block = $(call hold_margin_session,$(1),block,$(call hold_margin_results,$(1))/6_final.odb,\
  $(call hold_margin_results,$(1))/6_final.spef)

# Comparison: $(1) level, $(2) estimating stage, $(3) more arguments
hold_margin_compare = python3 $(CURDIR)/scripts/hold_margin.py --level $(1) --release $(HOLD_MARGIN_RELEASE) \
  --stage $(2) --estimate $(HOLD_MARGIN_OUT)/$(1).$(2).tsv --extracted $(HOLD_MARGIN_OUT)/$(1).signoff.tsv \
  --margin $(HOLD_MARGIN) --window $(HOLD_MARGIN_WINDOW) $(3) \
  --endpoints $(HOLD_MARGIN_OUT)/$(1).$(2).endpoints.tsv --classes $(HOLD_MARGIN_OUT)/$(1).$(2).classes.tsv

# The top and both partitions flat, on the joined parasitics and the resolved
# constraints of the build's own flat timing
hold_margin_flat = $(HOLD_MARGIN_OUT)/ild_top.flat.tsv
$(hold_margin_flat): flow/hold_margin.tcl
	@$(call hold_margin_session,ild_top,flat,,flat,\
	  MARGIN_LIBS="$(call pnr_corner_libs,FF) $(PNR_LIB_DIR)/fakeregfile_32x46.lib" \
	  MARGIN_SDC=$(hold_margin_build)/flat/sdc/ild_top.func.FF.sdc \
	  MARGIN_FLAT_SPEF_DIR=$(hold_margin_build)/flat/spef \
	  MARGIN_TOP_NETLIST=$(call hold_margin_results,ild_top)/6_final.v \
	  MARGIN_BANK_NETLIST=$(call hold_margin_results,ild_lane_bank)/6_final.v \
	  MARGIN_QUEUE_NETLIST=$(call hold_margin_results,ild_queue)/6_final.v \
	  MARGIN_QUEUE_SPEF=$(call hold_margin_results,ild_queue)/6_final.spef)

# The partitions repair hold last on their global routes, and are also timed flat
define hold_margin_partition
hold-margin-$(1): $(hold_margin_flat)
	@$$(call hold_margin_grt,$(1),grt)
	@$$(call hold_margin_signoff,$(1))
	@$$(call hold_margin_block,$(1))
	@$$(call hold_margin_compare,$(1),grt,--block $(HOLD_MARGIN_OUT)/$(1).block.tsv --flat $(hold_margin_flat))
endef
$(foreach level,ild_lane_bank ild_queue,$(eval $(call hold_margin_partition,$(level))))

# The top repairs hold last on its routed layout with the parasitics that its repair
# extracted, and before that on its global routes
hold-margin-ild_top:
	@$(call hold_margin_session,ild_top,route,$(call hold_margin_results,ild_top)/5_2_route.odb,\
	  $(call hold_margin_results,ild_top)/5_2_route_eco.spef)
	@$(call hold_margin_grt,ild_top,grt)
	@$(call hold_margin_signoff,ild_top)
	@$(call hold_margin_compare,ild_top,route)
	@$(call hold_margin_compare,ild_top,grt)

hold-margin: $(addprefix hold-margin-,$(LEVELS))

# The comparison must stop on endpoints that it cannot pair, a line it cannot read, a
# class without endpoints and a timing that is not there (missing.tsv is never written)
HOLD_MARGIN_CASES = $(CURDIR)/tests/cases/hold_margin
hold_margin_case = python3 $(CURDIR)/scripts/hold_margin.py --level ild_lane_bank --release case --stage grt \
  --estimate $(HOLD_MARGIN_CASES)/$(1).tsv --extracted $(HOLD_MARGIN_CASES)/signoff.tsv \
  --endpoints $(CURDIR)/build/hold_margin/case/$(1).endpoints.tsv --classes $(CURDIR)/build/hold_margin/case/$(1).classes.tsv \
  > $(CURDIR)/build/hold_margin/case/$(1).log 2>&1
hold-margin-case:
	@mkdir -p build/hold_margin/case
	@$(call hold_margin_case,good) || { cat build/hold_margin/case/good.log; echo "hold-margin-case: the good case failed"; exit 1; }
	@cat build/hold_margin/case/good.log
	@for case in unpaired unparsed empty_class missing; do \
	  if $(call hold_margin_case,$$case); then \
	    echo "hold-margin-case: the $$case case passed"; exit 1; \
	  fi; \
	  cat build/hold_margin/case/$$case.log; \
	done
	@grep -q "1 endpoints of the estimate are not in the extracted timing" build/hold_margin/case/unpaired.log && \
	  grep -q "line 4: cannot read" build/hold_margin/case/unparsed.log && \
	  grep -q "no endpoint of ild_lane_bank in the class port" build/hold_margin/case/empty_class.log && \
	  grep -q "cannot read .*missing.tsv" build/hold_margin/case/missing.log || \
	  { echo "hold-margin-case: a case was rejected for another reason"; exit 1; }
	@echo "hold-margin-case: the bad cases were rejected, as they must be"
