# Floorplan and placement of the three levels

PNR_LEVELS := ild_lane_bank ild_queue ild_top
PNR_PARTITIONS := ild_lane_bank ild_queue
PNR_THREADS ?= $(or $(THREADS),8)
PNR_EXE = $(or $(OPENROAD_EXE),openroad)
PICTURE_EXE ?= openroad

.PHONY: $(addprefix floorplan-,$(PNR_LEVELS)) $(addprefix place-,$(PNR_LEVELS)) \
  $(addprefix views-,$(PNR_PARTITIONS)) $(addprefix timing-,$(PNR_LEVELS)) \
  $(addprefix check-placed-,$(PNR_LEVELS)) $(addprefix picture-,$(PNR_LEVELS)) \
  check-floorplan check-floorplan-case

# Libraries of a corner (SS, TT or FF) in every threshold voltage
PNR_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PNR_VTS ?= LVT RVT SLVT
pnr_corner_libs = $(foreach vt,$(PNR_VTS),\
  $(PNR_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PNR_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PNR_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PNR_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PNR_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
pnr_corner_tag_slow := SS
pnr_corner_tag_typical := TT
pnr_corner_tag_fast := FF

# Macro views that each level times with
pnr_macro_libs_ild_lane_bank =
pnr_macro_libs_ild_queue = $(PNR_LIB_DIR)/fakeregfile_32x46.lib
pnr_macro_libs_ild_top = $(CURDIR)/build/ild_lane_bank/pnr/views/ild_lane_bank_$(1).lib \
  $(CURDIR)/build/ild_queue/pnr/views/ild_queue_$(1).lib

# Layout views that the pictures and checks read
PNR_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PNR_CELL_LEFS = $(foreach vt,L R SL,$(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
pnr_lefs_ild_lane_bank = $(PNR_CELL_LEFS)
pnr_lefs_ild_queue = $(PNR_CELL_LEFS) $(PNR_LEF_DIR)/fakeregfile_32x46.lef
pnr_lefs_ild_top = $(PNR_CELL_LEFS) $(CURDIR)/build/ild_lane_bank/pnr/views/ild_lane_bank.lef \
  $(CURDIR)/build/ild_queue/pnr/views/ild_queue.lef

# Folders of a level
pnr_work = $(CURDIR)/build/$(1)/pnr
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/base
pnr_logs = $(call pnr_work,$(1))/logs/asap7/$(1)/base
pnr_reports = $(call pnr_work,$(1))/reports/asap7/$(1)/base
pnr_netlist = $(CURDIR)/build/$(1)/synth/$(1).v

# Clock gates that layout may not use: every one but the SLVT sizes of the trees, so
# that repair may size a gate within the trees' threshold voltage
LAYOUT_GATE_DONT_USE := ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L ICG*DC_ASAP7*

# The flow's own make, with scan flops, DFFHQx4 and those clock gates barred from
# repair. The platform overwrites DONT_USE_CELLS, so it goes on the command line. The flow's canonical
# synthesis file is marked old, because the netlist comes from synthesis.
pnr_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call pnr_work,$(1)) \
  NUM_CORES=$(PNR_THREADS) SYNTH_NETLIST_FILES=$(call pnr_netlist,$(1)) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* $(LAYOUT_GATE_DONT_USE) DFFHQx4* DFFLQx4*' \
  -o $(call pnr_results,$(1))/1_1_yosys_canonicalize.rtlil

# Constraints that each level's layout is built with: the functional mode's, which
# its sign-off and hand-off read too
layout_sdc = constraints/$(1).func.sdc

# Run one script of a level in the place-and-route tool: level, settings, script
# and the tool's options
pnr_script = cd $(call pnr_work,$(1)) && \
  DESIGN_NAME=$(1) RESULTS_DIR=$(call pnr_results,$(1)) PLACED_DIR=$(call pnr_work,$(1)) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC_FILE=$(CURDIR)/$(call layout_sdc,$(1)) \
  $(2) $(PNR_EXE) $(4) -exit -no_splash -threads $(PNR_THREADS) $(CURDIR)/flow/$(3)

# Scripts that shape the layout up to placement
PNR_PLACE_SCRIPTS = $(wildcard flow/strip.tcl flow/floorplan_*.tcl flow/fence_*.tcl flow/macros_*.tcl \
  flow/pdn_*.tcl flow/pins_*.tcl flow/place_*.tcl flow/scan_*.tcl)

define pnr_level_rules
# Hand the synthesized netlist and its constraints to the flow, again whenever a
# setting or hook changes, so that the flow's make redoes every stage
$(call pnr_results,$(1))/1_2_yosys.v: $(call pnr_netlist,$(1)) $(call layout_sdc,$(1)) \
  flow/$(1)/config.mk flow/floorplan.mk $(PNR_PLACE_SCRIPTS)
	@mkdir -p $$(@D)
	@touch $$(@D)/1_1_yosys_canonicalize.rtlil
	cp $(call pnr_netlist,$(1)) $$@
	cp $(call layout_sdc,$(1)) $$(@D)/1_2_yosys.sdc

floorplan-$(1): $(call pnr_results,$(1))/1_2_yosys.v
	@echo "floorplan of $(1) started"
	$(call pnr_make,$(1)) floorplan
	@echo "floorplan of $(1) done"

place-$(1): floorplan-$(1)
	@echo "placement of $(1) started"
	$(call pnr_make,$(1)) place
	$(call pnr_script,$(1),,export_placed.tcl)
	@$(MAKE) --no-print-directory check-placed-$(1)
	@$(MAKE) --no-print-directory timing-$(1)
	@$(if $(filter $(1),$(PNR_PARTITIONS)),$(MAKE) --no-print-directory views-$(1))
	@python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(call pnr_logs,$(1)) || true
	@echo "placement of $(1) done"

timing-$(1):
	@$(call pnr_script,$(1),CORNER_LIBS="$(call pnr_corner_libs,SS) $(call pnr_macro_libs_$(1),slow)",report_placed.tcl) \
	  | tee $(call pnr_work,$(1))/$(1).placed_timing.rpt | grep -E '^(tns|wns|worst slack)'

# Placed checks in both modes, each in a session of its own. A constraint that
# matches nothing, an illegal placement or macro, a supply pin on no net, a
# register without a clock or an untimed end fails the level.
check-placed-$(1):
	@$(foreach mode,func shift,$(call pnr_script,$(1),CHECK_MODE=$(mode) \
	  CHECK_SDC=$(CURDIR)/constraints/$(1).$(mode).sdc PNR_CHECK_TCL=$(PNR_CHECK_TCL) \
	  CORNER_LIBS="$(call pnr_corner_libs,SS) $(call pnr_macro_libs_$(1),slow)",check_placed.tcl,\
	  $(call PNR_CHECK_ARGS,$(call pnr_work,$(1))/check_$(mode).json)) > $(call pnr_work,$(1))/check_$(mode).log 2>&1 \
	  && echo "placed checks of $(1), $(mode) mode: passed" \
	  || { tail -n 12 $(call pnr_work,$(1))/check_$(mode).log; echo "placed checks of $(1), $(mode) mode: failed"; exit 1; };)

picture-$(1):
	@mkdir -p doc/images
	cd $(call pnr_work,$(1)) && QT_QPA_PLATFORM=offscreen TECH_LEF=$(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
	  PICTURE_LEFS="$(pnr_lefs_$(1))" PLACED_DEF=$(call pnr_work,$(1))/$(1).placed.def \
	  PICTURE=$(call pnr_work,$(1))/$(1)_placed.png PICTURE_WIDTH=$(if $(filter ild_lane_bank,$(1)),600,1400) \
	  $(PICTURE_EXE) -exit -no_splash $(CURDIR)/flow/picture.tcl
	convert $(call pnr_work,$(1))/$(1)_placed.png -colors 12 doc/images/$(1)_placed.png
	@ls -l doc/images/$(1)_placed.png
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level_rules,$(level))))

# The top places the partitions by their placed views
build/ild_lane_bank/pnr/views/ild_lane_bank.lef:
	$(MAKE) --no-print-directory place-ild_lane_bank
build/ild_queue/pnr/views/ild_queue.lef:
	$(MAKE) --no-print-directory place-ild_queue
$(call pnr_results,ild_top)/1_2_yosys.v: build/ild_lane_bank/pnr/views/ild_lane_bank.lef \
  build/ild_queue/pnr/views/ild_queue.lef

# Partition views, each corner in a session of its own
define pnr_view_rules
views-$(1):
	@mkdir -p $(call pnr_work,$(1))/views
	@$(foreach corner,slow typical fast,$(call pnr_script,$(1),VIEWS_DIR=$(call pnr_work,$(1))/views VIEW_CORNER=$(corner) \
	  CORNER_LIBS="$(call pnr_corner_libs,$(pnr_corner_tag_$(corner))) $(pnr_macro_libs_$(1))",abstract.tcl) \
	  > $(call pnr_work,$(1))/views/$(corner).log && tail -1 $(call pnr_work,$(1))/views/$(corner).log;)
endef
$(foreach level,$(PNR_PARTITIONS),$(eval $(call pnr_view_rules,$(level))))

# Hold each level to the floorplan and scan targets; a level that is not placed fails
FLOORPLAN_LEVELS ?= $(PNR_LEVELS)
check-floorplan:
	python3 scripts/check_floorplan.py $(addprefix --level ,$(FLOORPLAN_LEVELS))

# The check must reject the deliberately wrong case
check-floorplan-case:
	@if python3 scripts/check_floorplan.py --case tests/cases/floorplan_bad; then \
	  echo "check-floorplan-case: the wrong floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan-case: the wrong floorplan was rejected, as it must be"; \
	fi
