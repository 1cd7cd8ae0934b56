# Clock tree, routing, GDS and sign-off of the top, from its placed database.
# Include after flow/pnr.mk, whose placement, libraries and picture settings it reuses.

.PHONY: place-views-ild_top grt-ild_top route-ild_top clocks-ild_top gds-ild_top signoff-ild_top views-route-ild_top

top_route_work = $(CURDIR)/build/ild_top/route
top_route_results = $(top_route_work)/results/asap7/ild_top/base
top_route_logs = $(top_route_work)/logs/asap7/ild_top/base
top_route_reports = $(top_route_work)/reports/asap7/ild_top/base

# Partition views and layouts that the top is placed and routed on: the routed ones,
# or TOP_VIEWS=pnr for the placed views while the partitions are not routed yet
TOP_VIEWS ?= route
top_bank_views = $(CURDIR)/build/ild_lane_bank/$(TOP_VIEWS)/views
top_queue_views = $(CURDIR)/build/ild_queue/$(TOP_VIEWS)/views
top_bank_layout = $(CURDIR)/build/ild_lane_bank/route/results/asap7/ild_lane_bank/base
top_queue_layout = $(CURDIR)/build/ild_queue/route/results/asap7/ild_queue/base
top_views_used = $(call pnr_work,ild_top)/views_used.txt
top_view_settings = BANK_VIEWS=$(top_bank_views) QUEUE_VIEWS=$(top_queue_views)

# The same views at the port budgets, for the stages from the global route on
# (flow/budget_views.mk)
top_budget_views = $(CURDIR)/build/ild_top/budget_views
top_real_views_ild_lane_bank = $(top_bank_views)
top_real_views_ild_queue = $(top_queue_views)
top_budget_view_libs = $(foreach level,ild_lane_bank ild_queue,$(foreach corner,slow fast,$(top_budget_views)/$(level)_$(corner).lib))
top_budget_settings = TOP_BUDGET_VIEWS=$(top_budget_views)

# Placement on those views. The partitions' own placed views are marked old, so that
# no partition is placed again, and the flow starts over when other or newer views
# are given.
place-views-ild_top:
	@for view in $(top_bank_views)/ild_lane_bank.lef $(top_queue_views)/ild_queue.lef; do \
	  test -e $$view || { echo "place-views-ild_top: $$view is missing"; exit 1; }; \
	done
	@if [ "$$(cat $(top_views_used) 2>/dev/null)" != "$(top_bank_views) $(top_queue_views)" ] || \
	  [ -n "$$(find $(top_bank_views) $(top_queue_views) -newer $(call pnr_results,ild_top)/3_place.odb 2>/dev/null)" ]; then \
	  rm -f $(call pnr_results,ild_top)/1_2_yosys.v; \
	fi
	$(MAKE) --no-print-directory place-ild_top $(top_view_settings) \
	  -o build/ild_lane_bank/pnr/views/ild_lane_bank.lef -o build/ild_queue/pnr/views/ild_queue.lef
	@echo "$(top_bank_views) $(top_queue_views)" > $(top_views_used)
	@echo "top placed on $(top_bank_views) and $(top_queue_views)"

# The flow's own make on the routing configuration. The scan flops, all swapped in by
# now, may change size and threshold voltage within their own kind.
TOP_ROUTE_DONT_USE = $(filter-out SDF* ICG*,$(SYNTH_DONT_USE)) SDFL* $(LAYOUT_GATE_DONT_USE)
top_route_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ild_top/route.mk WORK_HOME=$(top_route_work) \
  NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(TOP_ROUTE_DONT_USE)' $(top_view_settings) \
  BANK_LAYOUT=$(top_bank_layout) QUEUE_LAYOUT=$(top_queue_layout)

# Restart from a stage whose settings changed: TOP_ROUTE_FROM=cts, grt, route, fill or final
TOP_ROUTE_FROM ?=
top_route_force = $(if $(filter $(1),$(TOP_ROUTE_FROM)),top-route-force)
.PHONY: top-route-force
top-route-force:

# Placed database, copied only from a placement on the same views
$(top_views_used):
	@echo "the top has no placement on known views; run make place-views-ild_top TOP_VIEWS=$(TOP_VIEWS)"
	@exit 1

$(top_route_results)/3_place.odb: $(call pnr_results,ild_top)/3_place.odb $(top_views_used)
	@if [ "$$(cat $(top_views_used))" != "$(top_bank_views) $(top_queue_views)" ]; then \
	  echo "the top was placed on $$(cat $(top_views_used)); run make place-views-ild_top TOP_VIEWS=$(TOP_VIEWS)"; \
	  exit 1; \
	fi
	@mkdir -p $(@D)
	cp $(call pnr_results,ild_top)/3_place.odb $(call pnr_results,ild_top)/3_place.sdc $(@D)/

# Port buffers, clock gate copies, clock tree and timing repair at both corners
$(top_route_results)/4_cts.odb: $(top_route_results)/3_place.odb flow/cts_ild_top.tcl \
  flow/port_buffers_ild_top.tcl flow/clock_views_ild_top.tcl \
  flow/ild_top/route.mk $(call top_route_force,cts)
	$(top_route_make) do-cts

# Global route with repair and antennas; the router writes congestion reports only
# where it overflows, so old ones go first
$(top_route_results)/5_1_grt.odb: $(top_route_results)/4_cts.odb flow/route_ild_top.tcl \
  $(CLOCK_BALANCE_TCL) $(TOP_REPAIR_SETTINGS_TCL) $(top_budget_view_libs) $(call top_route_force,grt)
	rm -f $(top_route_reports)/congestion*.rpt
	$(top_route_make) $(top_budget_settings) do-5_1_grt

grt-ild_top: $(top_route_results)/5_1_grt.odb

# Detailed route, and hold repair on the routed layout
$(top_route_results)/5_2_route.odb: $(top_route_results)/5_1_grt.odb flow/eco_ild_top.tcl $(call top_route_force,route)
	$(top_route_make) $(top_budget_settings) do-5_2_route

# Fill cells
$(top_route_results)/5_route.odb: $(top_route_results)/5_2_route.odb $(call top_route_force,fill)
	$(top_route_make) $(top_budget_settings) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, extraction and report
$(top_route_logs)/6_report.log: $(top_route_results)/5_route.odb flow/final_ild_top.tcl \
  flow/report_route.tcl $(call top_route_force,final)
	$(top_route_make) $(top_budget_settings) do-finish

route-ild_top: $(top_route_logs)/6_report.log
	@python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(top_route_logs) || true

# Clock arrivals at the top's registers and the partitions' registers, each corner in a
# session of its own, at the stage TOP_CLOCK_STAGE (4_cts, 5_1_grt or 6_final). It
# fails when a partition stands more than CLOCK_OFFSET_LIMIT off the top's mean, or
# when a clock pin trim moves its partition away from the mean at both corners. The
# trims are chosen on the global routes at SS, so only the extracted arrivals judge
# them.
TOP_CLOCK_STAGE ?= 6_final
CLOCK_OFFSET_LIMIT ?= 20
clocks-ild_top:
	@$(foreach corner,slow fast,cd $(top_route_work) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_DIR=$(CURDIR)/flow \
	  CLOCK_DB=$(top_route_results)/$(TOP_CLOCK_STAGE).odb CLOCK_CORNER=$(corner) CLOCK_OFFSET_LIMIT=$(CLOCK_OFFSET_LIMIT) \
	  $(if $(filter 6_final,$(TOP_CLOCK_STAGE)),CLOCK_SPEF=$(top_route_results)/6_final.spef) \
	  SDC_FILE=$(CURDIR)/constraints/ild_top.func.sdc \
	  CORNER_LIBS="$(call pnr_corner_libs,$(pnr_corner_tag_$(corner))) $(top_bank_views)/ild_lane_bank_$(corner).lib \
	  $(top_queue_views)/ild_queue_$(corner).lib" \
	  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) $(CURDIR)/flow/clocks_ild_top.tcl \
	  > $(top_route_work)/clocks_$(TOP_CLOCK_STAGE)_$(corner).rpt 2>&1 \
	  && sed -n -e '/^Clock arrivals/,/^Worst partition/p' -e '/^Partitions within/p' $(top_route_work)/clocks_$(TOP_CLOCK_STAGE)_$(corner).rpt \
	  || { tail -n 20 $(top_route_work)/clocks_$(TOP_CLOCK_STAGE)_$(corner).rpt; exit 1; };)
	@wrong=$$(for corner in slow fast; do sed -n 's/^Trims that move .*: //p' \
	  $(top_route_work)/clocks_$(TOP_CLOCK_STAGE)_$$corner.rpt | tr ' ' '\n' | sort -u; done | sort | uniq -d | xargs); \
	if [ -n "$$wrong" ]; then echo "clocks-ild_top: FAIL, the clock pin trims of $$wrong move them away from the top's mean at SS and at FF"; exit 1; fi; \
	echo "clocks-ild_top: every partition within $(CLOCK_OFFSET_LIMIT) ps of the top's mean at SS and FF, and no trim moves its partition away at both"

# GDS, with both partitions' layouts merged
$(top_route_results)/6_final.gds: $(top_route_logs)/6_report.log
	@for layout in $(top_bank_layout)/6_final.gds $(top_queue_layout)/6_final.gds; do \
	  test -e $$layout || { echo "the GDS merge needs $$layout"; exit 1; }; \
	done
	$(top_route_make) do-gds

# Picture of the routed top, which make doc-figures copies into the documents
$(top_route_work)/ild_top_routed_small.png: $(top_route_logs)/6_report.log
	cd $(top_route_work) && QT_QPA_PLATFORM=offscreen TECH_LEF=$(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
	  PICTURE_LEFS="$(PNR_CELL_LEFS) $(top_bank_views)/ild_lane_bank.lef $(top_queue_views)/ild_queue.lef" \
	  PLACED_DEF=$(top_route_results)/6_final.def PICTURE=$(top_route_work)/ild_top_routed.png \
	  PICTURE_WIDTH=1400 $(PICTURE_EXE) -exit -no_splash $(CURDIR)/flow/picture.tcl
	convert $(top_route_work)/ild_top_routed.png -colors 12 $@
	@ls -l $@

# Small picture of the routed top for the README: partitions, register files and the
# top's own cells, with no wires or straps. Like the placed pictures, it is written
# into doc/images only when asked for, and names the top's DEF by its MD5 sum.
.PHONY: overview-picture-ild_top
overview-picture-ild_top:
	@mkdir -p doc/images
	python3 flow/picture_overview.py --top-def $(top_route_results)/6_final.def \
	  --queue-def $(top_queue_layout)/6_final.def \
	  $(addprefix --lef ,$(PNR_CELL_LEFS) $(PNR_LEF_DIR)/fakeregfile_32x46.lef \
	  $(top_bank_views)/ild_lane_bank.lef $(top_queue_views)/ild_queue.lef) \
	  --width 640 --out $(top_route_work)/ild_top_overview.png
	convert $(top_route_work)/ild_top_overview.png -colors 12 -define png:exclude-chunks=date,time \
	  -set comment "Made by make overview-picture-ild_top from the top DEF $$(md5sum < $(top_route_results)/6_final.def | cut -c1-12)" \
	  doc/images/ild_top_overview.png
	@ls -l doc/images/ild_top_overview.png

# Abstract LEF and Liberty of each corner for the chip, each corner in a session of
# its own, with the partitions' views of the same corner
top_route_views = $(top_route_work)/views
views-route-ild_top: $(top_route_logs)/6_report.log
	@mkdir -p $(top_route_views)
	@$(foreach corner,slow typical fast,cd $(top_route_work) && DESIGN_NAME=ild_top RESULTS_DIR=$(top_route_results) \
	  VIEWS_DIR=$(top_route_views) VIEW_CORNER=$(corner) SDC_FILE=$(CURDIR)/constraints/ild_top.func.sdc \
	  CORNER_LIBS="$(call pnr_corner_libs,$(pnr_corner_tag_$(corner))) $(top_bank_views)/ild_lane_bank_$(corner).lib \
	  $(top_queue_views)/ild_queue_$(corner).lib" \
	  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) $(CURDIR)/flow/views_route.tcl \
	  > $(top_route_views)/$(corner).log && tail -1 $(top_route_views)/$(corner).log;)

gds-ild_top: $(top_route_results)/6_final.gds views-route-ild_top $(top_route_work)/ild_top_routed_small.png

# Full sign-off on the routed layout, in both modes
signoff-ild_top: gds-ild_top
	$(SIGNOFF) run signoff/ild_top.toml -j $(SIGNOFF_CORES) --out build/signoff-ild_top-full
