# Release 1.5: parity error counters, a functional ECO on release 1.4's routed top

ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_PATCH := eco/rtl.patch

.PHONY: eco-rtl eco-synth

# Patched copy of the RTL, with a design description that names it
$(ECO_RTL)/.patched: $(ECO_PATCH) $(wildcard rtl/*.sv) design.json
	@rm -rf $(ECO_RTL)
	@mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch --no-backup-if-mismatch -s -p1 -d $(ECO_BUILD) < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [f.replace("rtl/", "$(ECO_RTL)/", 1) for f in d["files"]]; \
	  d["macros"] = [dict(m, model=m["model"].replace("rtl/", "$(ECO_RTL)/", 1)) for m in d["macros"]]; \
	  json.dump(d, open("$(ECO_BUILD)/design.json", "w"), indent=2)'
	@touch $@
	@echo "eco-rtl: $(ECO_RTL) patched with $(ECO_PATCH)"

eco-rtl: $(ECO_RTL)/.patched

# Synthesis of the patched copy with the top's settings
$(ECO_BUILD)/ild_top/synth/ild_top.v: $(ECO_RTL)/.patched
	$(MAKE) --no-print-directory synth-ild_top RTL=$(ECO_RTL) BUILD=$(ECO_BUILD)

eco-synth: $(ECO_BUILD)/ild_top/synth/ild_top.v

# Flat dumps of release 1.4's routed top and of the patched netlist
eco_start_results = $(top_route_results)
eco_results = $(top_route_work)/results/asap7/ild_top/eco
eco_reports = $(top_route_work)/reports/asap7/ild_top/eco
eco_logs = $(top_route_work)/logs/asap7/ild_top/eco
eco_lefs = $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef $(PNR_CELL_LEFS) $(top_bank_views)/ild_lane_bank.lef \
  $(top_queue_views)/ild_queue.lef
ECO_THREADS ?= 8

$(ECO_BUILD)/start.tsv: $(top_route_logs)/6_report.log eco/dump_netlist.tcl
	DUMP_ODB=$(eco_start_results)/6_final.odb DUMP_OUT=$@ \
	  $(PNR_EXE) -exit -no_splash -threads $(ECO_THREADS) eco/dump_netlist.tcl > $(ECO_BUILD)/start_dump.log 2>&1 \
	  || { tail -n 5 $(ECO_BUILD)/start_dump.log; exit 1; }
	@tail -n 1 $(ECO_BUILD)/start_dump.log

$(ECO_BUILD)/patched.tsv: $(ECO_BUILD)/ild_top/synth/ild_top.v eco/dump_netlist.tcl
	DUMP_LEFS="$(eco_lefs)" DUMP_VERILOG=$< DUMP_TOP=ild_top DUMP_OUT=$@ \
	  $(PNR_EXE) -exit -no_splash -threads $(ECO_THREADS) eco/dump_netlist.tcl > $(ECO_BUILD)/patched_dump.log 2>&1 \
	  || { tail -n 5 $(ECO_BUILD)/patched_dump.log; exit 1; }
	@tail -n 1 $(ECO_BUILD)/patched_dump.log

# The new logic joined to the start netlist: the new registers' cones, and the cones
# of the core read register, the APB request registers and the APB outputs, whose
# start cones are removed
ECO_CHANGED_REGISTERS := u_core_regs.read_data* u_apb.request*
ECO_CHANGED_OUTPUTS := apb_pready apb_pslverr apb_prdata*
$(ECO_BUILD)/changes.tsv: $(ECO_BUILD)/start.tsv $(ECO_BUILD)/patched.tsv eco/join.py eco/eco.mk
	python3 eco/join.py --start $(ECO_BUILD)/start.tsv --patched $(ECO_BUILD)/patched.tsv \
	  $(addprefix --registers ,$(ECO_CHANGED_REGISTERS)) $(addprefix --outputs ,$(ECO_CHANGED_OUTPUTS)) \
	  --chains $(top_route_reports)/scan_chains.txt --chain-report $(ECO_BUILD)/scan_chains.txt \
	  --density $(ECO_DENSITY) --changes $@ --summary $(ECO_BUILD)/join.json

# The ECO stage on the routed database, and the flow's final report and GDS on it
ECO_HOLD_MARGIN ?= 12
ECO_PADDING ?= 2
ECO_DENSITY ?= 1.0
ECO_ROUTE_CALLS ?= 4
eco_make = $(top_route_make) $(top_budget_settings) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)
$(eco_results)/6_1_fill.odb: $(ECO_BUILD)/changes.tsv eco/patch_ild_top.tcl eco/eco.mk
	@mkdir -p $(eco_results) $(eco_reports) $(eco_logs)
	$(eco_make) run RUN_SCRIPT=$(CURDIR)/eco/patch_ild_top.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc \
	  ECO_CHANGES=$(CURDIR)/$(ECO_BUILD)/changes.tsv ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=25 ECO_GATE_CELL=ICGx5_ASAP7_75t_SL ECO_GATE_BUFFER=BUFx12f_ASAP7_75t_SL \
	  ECO_SCAN_BUFFER=BUFx2_ASAP7_75t_R ECO_SCAN_BUFFER_UM=20 ECO_PADDING=$(ECO_PADDING) ECO_ROUTE_CALLS=$(ECO_ROUTE_CALLS) ECO_DENSITY=$(ECO_DENSITY) \
	  ECO_TAP_BUFFER=BUFx2_ASAP7_75t_R ECO_TAP_BUFFER_UM=20 \
	  ECO_SETUP_TARGET=60 ECO_ROUTED_SETUP_TARGET=15 ECO_ROUTED_SLEW_MARGIN=10 ECO_SLEW_MARGIN=50 ECO_CAP_MARGIN=40 > $(ECO_BUILD)/eco_stage.log 2>&1 || { tail -n 20 $(ECO_BUILD)/eco_stage.log; exit 1; }
	@grep -E '^ECO:' $(ECO_BUILD)/eco_stage.log
	cp $(ECO_BUILD)/scan_chains.txt $(eco_reports)/scan_chains.txt

$(eco_logs)/6_report.log: $(eco_results)/6_1_fill.odb flow/final_ild_top.tcl flow/report_route.tcl
	cp $(eco_results)/6_1_fill.sdc $(eco_results)/6_final.sdc
	$(eco_make) do-6_report

$(eco_results)/6_final.gds: $(eco_logs)/6_report.log
	$(eco_make) do-gds

.PHONY: eco-stage route-ild_top_eco gds-ild_top_eco
eco-stage: $(eco_results)/6_1_fill.odb
route-ild_top_eco: $(eco_logs)/6_report.log
gds-ild_top_eco: $(eco_results)/6_final.gds

# The frozen table of the sign-off configuration: make eco-frozen writes it from the
# join's list, and eco-frozen-check fails while the committed table differs
ECO_CONFIG := signoff/ild_top_eco.toml
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_BUILD)/changes.tsv
	python3 eco/frozen.py --summary $(ECO_BUILD)/join.json --config $(ECO_CONFIG) --start '$$start/6_final.def'

eco-frozen-check: $(ECO_BUILD)/changes.tsv
	python3 eco/frozen.py --summary $(ECO_BUILD)/join.json --config $(ECO_CONFIG) --start '$$start/6_final.def' --check

# Abstract LEF and Liberty of the ECO'd top for the chip, each corner in a session
# of its own, as for release 1.4's top
eco_chip_views = $(top_route_work)/views_eco
.PHONY: views-route-ild_top_eco eco-layout
views-route-ild_top_eco: $(eco_logs)/6_report.log
	@mkdir -p $(eco_chip_views)
	@$(foreach corner,slow typical fast,cd $(top_route_work) && DESIGN_NAME=ild_top RESULTS_DIR=$(eco_results) \
	  VIEWS_DIR=$(eco_chip_views) VIEW_CORNER=$(corner) SDC_FILE=$(CURDIR)/constraints/ild_top.func.sdc \
	  CORNER_LIBS="$(call pnr_corner_libs,$(pnr_corner_tag_$(corner))) $(top_bank_views)/ild_lane_bank_$(corner).lib \
	  $(top_queue_views)/ild_queue_$(corner).lib" \
	  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) $(CURDIR)/flow/views_route.tcl \
	  > $(eco_chip_views)/$(corner).log && tail -1 $(eco_chip_views)/$(corner).log;)

# Picture of the ECO'd top, which make doc-figures copies into the documents
$(top_route_work)/ild_top_eco_routed_small.png: $(eco_logs)/6_report.log
	cd $(top_route_work) && QT_QPA_PLATFORM=offscreen TECH_LEF=$(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
	  PICTURE_LEFS="$(PNR_CELL_LEFS) $(top_bank_views)/ild_lane_bank.lef $(top_queue_views)/ild_queue.lef" \
	  PLACED_DEF=$(eco_results)/6_final.def PICTURE=$(top_route_work)/ild_top_eco_routed.png \
	  PICTURE_WIDTH=1400 $(PICTURE_EXE) -exit -no_splash $(CURDIR)/flow/picture.tcl
	convert $(top_route_work)/ild_top_eco_routed.png -colors 12 $@
	@ls -l $@

# The ECO from the patched RTL to the ECO'd top's GDS, views and picture, on release
# 1.4's routed top as make signoff leaves it
eco-layout:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory gds-ild_top_eco views-route-ild_top_eco $(top_route_work)/ild_top_eco_routed_small.png

# Hand-off of the ECO'd top beside release 1.4's levels
handoff-ild_top_eco:
	@folder=$(HANDOFF_DIR)/ild_top_eco; rm -rf $$folder; mkdir -p $$folder; \
	for file in $(eco_results)/6_final.gds $(eco_results)/6_final.v $(eco_results)/6_final.spef $(eco_chip_views)/ild_top.lef \
	  $(eco_chip_views)/ild_top_slow.lib $(eco_chip_views)/ild_top_typical.lib $(eco_chip_views)/ild_top_fast.lib $(eco_reports)/scan_chains.txt; do \
	  test -r $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done; \
	cp $(eco_results)/6_final.gds $$folder/ild_top.gds; \
	cp $(eco_results)/6_final.v $$folder/ild_top.v; \
	cp $(eco_results)/6_final.spef $$folder/ild_top.spef; \
	cp $(eco_chip_views)/ild_top.lef $(eco_chip_views)/ild_top_slow.lib $(eco_chip_views)/ild_top_typical.lib $(eco_chip_views)/ild_top_fast.lib $$folder/; \
	cp $(eco_reports)/scan_chains.txt $$folder/ild_top.scan_chains.txt; \
	for mode in $(HANDOFF_MODES); do \
	  DESIGN_NAME=ild_top RESULTS_DIR=$(eco_results) SDC_FILE=$(CURDIR)/constraints/ild_top.$$mode.sdc \
	    HANDOFF_SDC=$(CURDIR)/$$folder/ild_top.$$mode.sdc CORNER_LIBS="$(HANDOFF_LIBS)" \
	    $(PNR_EXE) -exit -no_splash -threads 1 $(CURDIR)/flow/handoff_sdc.tcl > $$folder/ild_top.$$mode.sdc.log 2>&1 \
	    || { tail -n 5 $$folder/ild_top.$$mode.sdc.log; echo "handoff: constraints of the ECO'd top in $$mode failed"; exit 1; }; \
	  grep -q create_clock $$folder/ild_top.$$mode.sdc || { echo "handoff: $$folder/ild_top.$$mode.sdc has no clock"; exit 1; }; \
	  rm $$folder/ild_top.$$mode.sdc.log; \
	done; \
	echo "handoff: the ECO'd top in $$folder: $$(ls $$folder | tr '\n' ' ')"

# Design and bench checks of the ECO'd top's configuration, on the patched copy
.PHONY: bench-ild_top_eco
bench-ild_top_eco: eco-rtl
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(ECO_CONFIG) --only lock,design,bench --out build/signoff-ild_top_eco-bench

# Small picture of the ECO'd top for the README, as make overview-picture-ild_top
# draws release 1.4's, naming the ECO'd top's DEF by its MD5 sum
.PHONY: overview-picture-ild_top_eco
overview-picture-ild_top_eco:
	@mkdir -p doc/images
	python3 flow/picture_overview.py --top-def $(eco_results)/6_final.def --start-def $(top_route_results)/6_final.def \
	  --queue-def $(top_queue_layout)/6_final.def \
	  $(addprefix --lef ,$(PNR_CELL_LEFS) $(PNR_LEF_DIR)/fakeregfile_32x46.lef \
	  $(top_bank_views)/ild_lane_bank.lef $(top_queue_views)/ild_queue.lef) \
	  --width 640 --out $(top_route_work)/ild_top_eco_overview.png
	convert $(top_route_work)/ild_top_eco_overview.png -colors 12 -define png:exclude-chunks=date,time \
	  -set comment "Made by make overview-picture-ild_top_eco from the ECO'd top's DEF $$(md5sum < $(eco_results)/6_final.def | cut -c1-12)" \
	  doc/images/ild_top_eco_overview.png
	@ls -l doc/images/ild_top_eco_overview.png
