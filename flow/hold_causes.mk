# Hold buffers by cause
# Include after flow/pnr.mk, whose libraries and layout tool it reuses.

.PHONY: hold-causes hold-causes-case $(addprefix hold-causes-,ild_lane_bank ild_queue ild_top)

HOLD_OUT ?= build/hold_causes
HOLD_CASES := tests/cases/hold_causes
HOLD_DELAY_CELL ?= HB1xp67_ASAP7_75t_R

# Routed layout and views of each level. HOLD_TOP_RESULTS can name another layout of
# the top, whose cause table then goes to HOLD_TOP_CAUSE_TABLE.
HOLD_TOP_RESULTS ?= $(CURDIR)/build/ild_top/route/results/asap7/ild_top/base
HOLD_TOP_CAUSE_TABLE ?= build/ild_top/route/hold_causes.rpt
hold_results = $(if $(filter ild_top,$(1)),$(HOLD_TOP_RESULTS),$(CURDIR)/build/$(1)/route/results/asap7/$(1)/base)
hold_cause_table = $(if $(filter ild_top,$(1)),$(HOLD_TOP_CAUSE_TABLE),build/$(1)/route/hold_causes.rpt)

# Name patterns of the hold buffers
HOLD_BUFFERS ?= hold*
hold_margin = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/$(1)/route.mk)
hold_views_ild_lane_bank =
hold_views_ild_queue = $(PNR_LIB_DIR)/fakeregfile_32x46.lib
hold_views_ild_top = $(CURDIR)/build/ild_lane_bank/route/views/ild_lane_bank_$(1).lib \
  $(CURDIR)/build/ild_queue/route/views/ild_queue_$(1).lib

# One session of the layout tool on a level, at the corners given
hold_session = cd $(HOLD_OUT) && HOLD_LEVEL=$(1) HOLD_CORNERS="$(2)" HOLD_REPORT=$(CURDIR)/$(HOLD_OUT)/$(1).$(3).rpt \
  HOLD_DB=$(call hold_results,$(1))/6_final.odb HOLD_SPEF=$(call hold_results,$(1))/6_final.spef \
  HOLD_MARGIN=$(call hold_margin,$(1)) HOLD_DELAY_CELL=$(HOLD_DELAY_CELL) HOLD_FETCH_ENDPOINTS=$(CURDIR)/$(HOLD_OUT)/$(1).causes.rpt \
  HOLD_BUFFERS="$(HOLD_BUFFERS)" \
  SDC_FILE=$(CURDIR)/constraints/$(1).func.sdc \
  HOLD_LIBS_slow="$(call pnr_corner_libs,SS) $(call hold_views_$(1),slow)" \
  HOLD_LIBS_fast="$(call pnr_corner_libs,FF) $(call hold_views_$(1),fast)" \
  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) $(CURDIR)/flow/hold_causes.tcl \
  > $(CURDIR)/$(HOLD_OUT)/$(1).$(3).log 2>&1 \
  || { tail -n 5 $(CURDIR)/$(HOLD_OUT)/$(1).$(3).log; echo "hold-causes-$(1): the $(3) session failed"; exit 1; }

# Attribution with both corners loaded and hold judged at FF; the top's fetch inputs
# also get a session at SS alone for their setup slack. The causes alone also go to
# build/LEVEL/route/hold_causes.rpt, where the cell breakdown reads the top's.
$(addprefix hold-causes-,ild_lane_bank ild_queue ild_top): hold-causes-%:
	@mkdir -p $(HOLD_OUT)
	@echo "hold-causes-$*: attributing the hold buffers of $(call hold_results,$*)/6_final.odb"
	@$(call hold_session,$*,slow fast,causes)
	$(if $(filter ild_top,$*),@echo "hold-causes-$*: fetch setup slack at SS alone")
	$(if $(filter ild_top,$*),@$(call hold_session,$*,slow,setup))
	python3 scripts/hold_causes.py --report $(HOLD_OUT)/$*.causes.rpt \
	  $(if $(filter ild_top,$*),--setup-report $(HOLD_OUT)/$*.setup.rpt) --out $(HOLD_OUT)/$* \
	  --cause-table $(call hold_cause_table,$*)

hold-causes: hold-causes-ild_lane_bank hold-causes-ild_queue hold-causes-ild_top

# The reader must accept a small report of three buffers, and reject the same report
# with a line it cannot read, with a total that its buffers do not add up to, or
# without its margin
hold-causes-case:
	@mkdir -p $(HOLD_OUT)/case
	python3 scripts/hold_causes.py --report $(HOLD_CASES)/good.rpt --out $(HOLD_OUT)/case/good
	@for case in unparsed_line wrong_total missing_section; do \
	  if python3 scripts/hold_causes.py --report $(HOLD_CASES)/$$case.rpt --out $(HOLD_OUT)/case/$$case \
	    > $(HOLD_OUT)/case/$$case.log 2>&1; then \
	    cat $(HOLD_OUT)/case/$$case.log; echo "hold-causes-case: $$case passed"; exit 1; \
	  fi; \
	  grep -q "$$(cat $(HOLD_CASES)/$$case.expect)" $(HOLD_OUT)/case/$$case.log || \
	    { cat $(HOLD_OUT)/case/$$case.log; echo "hold-causes-case: $$case rejected for another reason"; exit 1; }; \
	  cat $(HOLD_OUT)/case/$$case.log; \
	  echo "hold-causes-case: $$case was rejected, as it must be"; \
	done
