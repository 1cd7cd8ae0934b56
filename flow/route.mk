# Clock tree, routing, GDS, views and sign-off of the lane bank, from its placed database.
# Include after flow/pnr.mk, whose placement, libraries and picture settings it reuses.

.PHONY: route-ild_lane_bank gds-ild_lane_bank views-route-ild_lane_bank signoff-ild_lane_bank

route_work = $(CURDIR)/build/ild_lane_bank/route
route_results = $(route_work)/results/asap7/ild_lane_bank/base
route_logs = $(route_work)/logs/asap7/ild_lane_bank/base
route_reports = $(route_work)/reports/asap7/ild_lane_bank/base
route_views = $(route_work)/views
route_signoff_layout = build/ild_lane_bank/route/results/asap7/ild_lane_bank/base

# The flow's own make on the routing configuration, with the placement's cell limits but
# one: the scan flops, all swapped in by now, may change size and threshold voltage
# within their own kind, since their setup and clock-to-output bind the port paths
ROUTE_DONT_USE = $(filter-out SDF* ICG*,$(SYNTH_DONT_USE)) SDFL* $(LAYOUT_GATE_DONT_USE)
route_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ild_lane_bank/route.mk WORK_HOME=$(route_work) \
  NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(ROUTE_DONT_USE)'

# Restart from a stage whose settings changed: BANK_ROUTE_FROM=cts, grt, route, fill or final
BANK_ROUTE_FROM ?=
route_force = $(if $(filter $(1),$(BANK_ROUTE_FROM)),route-force)
.PHONY: route-force
route-force:

# Placed database, copied so that a new placement restarts the clock tree
$(route_results)/3_place.odb: $(call pnr_results,ild_lane_bank)/3_place.odb
	@mkdir -p $(@D)
	cp $(call pnr_results,ild_lane_bank)/3_place.odb $(call pnr_results,ild_lane_bank)/3_place.sdc $(@D)/

# Clock tree and timing repair at both corners
$(route_results)/4_cts.odb: $(route_results)/3_place.odb flow/cts_ild_lane_bank.tcl $(call route_force,cts)
	$(route_make) do-cts

# Global route with repair and antennas; the router writes congestion reports only
# where it overflows, so old ones go first
$(route_results)/5_1_grt.odb: $(route_results)/4_cts.odb flow/route_ild_lane_bank.tcl $(call route_force,grt)
	rm -f $(route_reports)/congestion*.rpt
	$(route_make) do-5_1_grt

# Detailed route
$(route_results)/5_2_route.odb: $(route_results)/5_1_grt.odb $(call route_force,route)
	$(route_make) do-5_2_route

# Fill cells
$(route_results)/5_route.odb: $(route_results)/5_2_route.odb $(call route_force,fill)
	$(route_make) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, extraction and report
$(route_logs)/6_report.log: $(route_results)/5_route.odb flow/report_route.tcl $(call route_force,final)
	$(route_make) do-finish

route-ild_lane_bank: $(route_logs)/6_report.log
	@python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(route_logs) || true

# GDS
$(route_results)/6_final.gds: $(route_logs)/6_report.log
	$(route_make) do-gds

# Abstract LEF and Liberty of each corner, each in a session of its own
views-route-ild_lane_bank: $(route_logs)/6_report.log
	@mkdir -p $(route_views)
	@$(foreach corner,slow typical fast,cd $(route_work) && DESIGN_NAME=ild_lane_bank RESULTS_DIR=$(route_results) \
	  VIEWS_DIR=$(route_views) VIEW_CORNER=$(corner) SDC_FILE=$(CURDIR)/$(call layout_sdc,ild_lane_bank) \
	  CORNER_LIBS="$(call pnr_corner_libs,$(pnr_corner_tag_$(corner)))" \
	  $(PNR_EXE) -exit -no_splash -threads $(PNR_THREADS) $(CURDIR)/flow/views_route.tcl \
	  > $(route_views)/$(corner).log && tail -1 $(route_views)/$(corner).log;)

# Picture of the routed bank
$(route_work)/ild_lane_bank_routed.png: $(route_logs)/6_report.log
	cd $(route_work) && QT_QPA_PLATFORM=offscreen TECH_LEF=$(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
	  PICTURE_LEFS="$(pnr_lefs_ild_lane_bank)" PLACED_DEF=$(route_results)/6_final.def \
	  PICTURE=$@ PICTURE_WIDTH=600 $(PICTURE_EXE) -exit -no_splash $(CURDIR)/flow/picture.tcl

gds-ild_lane_bank: $(route_results)/6_final.gds views-route-ild_lane_bank $(route_work)/ild_lane_bank_routed.png

# Full sign-off on the routed layout
signoff-ild_lane_bank: gds-ild_lane_bank
	$(SIGNOFF) run signoff/ild_lane_bank.toml -j $(SIGNOFF_CORES) -D layout=$(route_signoff_layout) \
	  --out build/signoff-ild_lane_bank-full
