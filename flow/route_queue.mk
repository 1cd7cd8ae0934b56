# Clock tree, routing, GDS, views and sign-off of the queue, from its placed database.
# Include after flow/route.mk; flow/pnr.mk gives the placement, libraries and limits.

.PHONY: route-ild_queue gds-ild_queue views-route-ild_queue signoff-ild_queue

queue_route_work = $(CURDIR)/build/ild_queue/route
queue_route_results = $(queue_route_work)/results/asap7/ild_queue/base
queue_route_logs = $(queue_route_work)/logs/asap7/ild_queue/base
queue_route_reports = $(queue_route_work)/reports/asap7/ild_queue/base
queue_route_views = $(queue_route_work)/views
queue_route_signoff_layout = build/ild_queue/route/results/asap7/ild_queue/base

# The flow's own make on the routing configuration, with the placement's cell limits
queue_route_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ild_queue/route.mk WORK_HOME=$(queue_route_work) \
  NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(filter-out ICG*,$(SYNTH_DONT_USE)) $(LAYOUT_GATE_DONT_USE)'

# Restart from a stage whose settings changed: QUEUE_ROUTE_FROM=cts, grt, route, fill or final
QUEUE_ROUTE_FROM ?=
queue_route_force = $(if $(filter $(1),$(QUEUE_ROUTE_FROM)),queue-route-force)
.PHONY: queue-route-force
queue-route-force:

# Placed database, copied so that a new placement restarts the clock tree
$(queue_route_results)/3_place.odb: $(call pnr_results,ild_queue)/3_place.odb
	@mkdir -p $(@D)
	cp $(call pnr_results,ild_queue)/3_place.odb $(call pnr_results,ild_queue)/3_place.sdc $(@D)/

# Clock tree, the register files hung on it, and timing repair at both corners
$(queue_route_results)/4_cts.odb: $(queue_route_results)/3_place.odb flow/cts_ild_queue.tcl \
  flow/mask_buffers_ild_queue.tcl flow/ild_queue/route.mk $(call queue_route_force,cts)
	$(queue_route_make) do-cts

# Global route with repair and antennas; the router writes congestion reports only
# where it overflows, so old ones go first
$(queue_route_results)/5_1_grt.odb: $(queue_route_results)/4_cts.odb flow/route_ild_queue.tcl \
  flow/mask_buffers_ild_queue.tcl $(call queue_route_force,grt)
	rm -f $(queue_route_reports)/congestion*.rpt
	$(queue_route_make) do-5_1_grt

# Detailed route
$(queue_route_results)/5_2_route.odb: $(queue_route_results)/5_1_grt.odb $(call queue_route_force,route)
	$(queue_route_make) do-5_2_route

# Fill cells
$(queue_route_results)/5_route.odb: $(queue_route_results)/5_2_route.odb $(call queue_route_force,fill)
	$(queue_route_make) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, extraction and report
$(queue_route_logs)/6_report.log: $(queue_route_results)/5_route.odb flow/report_route.tcl \
  $(call queue_route_force,final)
	$(queue_route_make) do-finish

route-ild_queue: $(queue_route_logs)/6_report.log
	@python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(queue_route_logs) || true

# GDS, with the register files' empty cells allowed by the configuration
$(queue_route_results)/6_final.gds: $(queue_route_logs)/6_report.log
	$(queue_route_make) do-gds

# Abstract LEF and Liberty of each corner, each in a session of its own
views-route-ild_queue: $(queue_route_logs)/6_report.log
	@mkdir -p $(queue_route_views)
	@$(foreach corner,slow typical fast,cd $(queue_route_work) && DESIGN_NAME=ild_queue RESULTS_DIR=$(queue_route_results) \
	  VIEWS_DIR=$(queue_route_views) VIEW_CORNER=$(corner) SDC_FILE=$(CURDIR)/$(call layout_sdc,ild_queue) \
	  CORNER_LIBS="$(call pnr_corner_libs,$(pnr_corner_tag_$(corner))) $(pnr_macro_libs_ild_queue)" \
	  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) $(CURDIR)/flow/views_route.tcl \
	  > $(queue_route_views)/$(corner).log && tail -1 $(queue_route_views)/$(corner).log;)

# Picture of the routed queue
$(queue_route_work)/ild_queue_routed.png: $(queue_route_logs)/6_report.log
	cd $(queue_route_work) && QT_QPA_PLATFORM=offscreen TECH_LEF=$(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
	  PICTURE_LEFS="$(pnr_lefs_ild_queue)" PLACED_DEF=$(queue_route_results)/6_final.def \
	  PICTURE=$@ PICTURE_WIDTH=1400 $(PICTURE_EXE) -exit -no_splash $(CURDIR)/flow/picture.tcl

gds-ild_queue: $(queue_route_results)/6_final.gds views-route-ild_queue $(queue_route_work)/ild_queue_routed.png

# Full sign-off on the routed layout
signoff-ild_queue: gds-ild_queue
	$(SIGNOFF) run signoff/ild_queue.toml -j $(SIGNOFF_CORES) -D layout=$(queue_route_signoff_layout) \
	  --out build/signoff-ild_queue-full
