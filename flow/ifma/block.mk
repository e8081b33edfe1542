# Top stages
top_build := build/ifma
top_stamps := $(top_build)/stamps
top_setup := flow/ifma/setup.tcl
top_settings = $(shell echo 'source $(top_setup); puts [list $(1)]' | tclsh)
top_rtl := $(call top_settings,{*}$$rtl_files $$tile_rtl) $(wildcard rtl/*.vh)
top_openroad = mkdir -p $(top_build)/logs && BLOCK=ifma $(3) $(OPENROAD) -exit -no_init -threads 4 $(1) \
  2>&1 | tee $(top_build)/logs/$(2).log

top_session := $(top_setup) flow/lib/design.tcl flow/lib/libraries.tcl flow/lib/checks.tcl \
  flow/lib/reports.tcl constraints/ifma.sdc
top_synth_settings := $(call top_settings,$$design $$include_dirs $$flavours $$clock_period $$dont_use $$kept_instances)
top_synth_key := $(call stage_key,$(top_synth_settings),$(top_rtl) flow/ifma/synth.tcl flow/lib/libraries.tcl)
# The tile's views are written by the tile's own flow (views-ifma_lane), so the top keys on
# their content.
top_views := $(addprefix $(top_build)/views/ifma_lane,.lef _slow.lib _fast.lib _typical.lib)
top_views_key := $(call stage_key,views,$(top_views))
top_floorplan_key := $(call stage_key,$(top_synth_key) $(top_views_key),$(top_session) \
  flow/ifma/floorplan.tcl flow/lib/scan_swap.tcl flow/lib/power_grid.tcl)
top_place_key := $(call stage_key,$(top_floorplan_key),$(top_session) flow/ifma/place.tcl \
  flow/ifma/flow_constraints.tcl flow/lib/spares.tcl flow/ifma/spares.tcl flow/ifma/scan_stitch.tcl)

top_cts_key := $(call stage_key,$(top_place_key),$(top_session) flow/ifma/cts.tcl flow/ifma/clock.tcl flow/lib/spare_clock.tcl flow/lib/clock_gates.tcl flow/lib/scan_order.tcl \
  flow/ifma/port_registers.tcl flow/ifma/clock_report.tcl flow/ifma/flow_constraints.tcl)
top_route_key := $(call stage_key,$(top_cts_key),$(top_session) flow/ifma/route.tcl \
  flow/ifma/eco.tcl flow/ifma/spare_balance.tcl flow/ifma/port_registers.tcl flow/lib/clock_gates.tcl flow/ifma/extraction.tcl scripts/extract_spef.tcl flow/ifma/clock_report.tcl \
  flow/ifma/flow_constraints.tcl flow/ifma/flat_reference.tcl $(lane_build)/6_final.v \
  $(top_build)/views/ifma_lane_slow_latency.txt)
# The tile's own GDS is merged into the top's, so its content is part of the key.
top_tile_gds := $(lane_build)/6_final.gds
top_final_key := $(call stage_key,$(top_route_key),$(top_session) flow/ifma/final.tcl \
  flow/ifma/extraction.tcl scripts/extract_spef.tcl flow/ifma/clock_report.tcl flow/ifma/flow_constraints.tcl $(top_tile_gds))
top_kit = $(shell echo 'source $(top_setup); source flow/lib/libraries.tcl; puts [list $(1)]' | tclsh)

$(top_stamps)/synth.$(top_synth_key):
	mkdir -p $(top_stamps) $(top_build)/logs
	rm -f $(top_stamps)/synth.*
	$(YOSYS) -c flow/ifma/synth.tcl > $(top_build)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(top_build)/logs/1_synth.log; exit 1; }
	grep -E "Number of cells|Chip area|sequential" $(top_build)/reports/synth_stat.txt
	touch $@

$(top_views):
	@echo "$@ is missing: make views-ifma_lane writes it"; exit 1

$(top_stamps)/floorplan.$(top_floorplan_key): | $(top_stamps)/synth.$(top_synth_key) $(top_views)
	rm -f $(top_stamps)/floorplan.* $(top_stamps)/place.*
	$(call top_openroad,flow/ifma/floorplan.tcl,2_floorplan)
	touch $@

$(top_stamps)/place.$(top_place_key): | $(top_stamps)/floorplan.$(top_floorplan_key)
	rm -f $(top_stamps)/place.*
	$(call top_openroad,flow/ifma/place.tcl,3_place,QT_QPA_PLATFORM=offscreen)
	touch $@

$(top_stamps)/cts.$(top_cts_key): | $(top_stamps)/place.$(top_place_key)
	rm -f $(top_stamps)/cts.*
	$(call top_openroad,flow/ifma/cts.tcl,4_cts)
	touch $@

# Routing and the timing ECO on its extracted wires, in one session
$(top_stamps)/route.$(top_route_key): | $(top_stamps)/cts.$(top_cts_key)
	rm -f $(top_stamps)/route.*
	$(call top_openroad,flow/ifma/route.tcl,5_route)
	touch $@

# GDS from the final DEF with the kit's layer map and the tile's own GDS
# KLayout finds the technology file's LEFs relative to the DEF's folder, so the file is
# written there. Each tile instance becomes the tile's routed cell ifma_lane.
$(top_stamps)/final.$(top_final_key): | $(top_stamps)/route.$(top_route_key) $(top_tile_gds)
	rm -f $(top_stamps)/final.* $(top_build)/6_final.gds
	$(call top_openroad,flow/ifma/final.tcl,6_final,QT_QPA_PLATFORM=offscreen)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(top_build)/klayout.lyt \
	  --lef-files $(call top_kit,$$tech_lef {*}$$cell_lefs) $(top_build)/views/ifma_lane.lef \
	  --reference-dir $(top_build)
	$(KLAYOUT) -b -rd design_name=ifma -rd in_def=$(top_build)/6_final.def \
	  -rd in_files="$(call top_kit,{*}$$cell_gds) $(top_tile_gds)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(top_build)/klayout.lyt -rd out_file=$(top_build)/6_final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(top_build)/logs/6_stream.log
	! grep -q ERROR $(top_build)/logs/6_stream.log
	test -s $(top_build)/6_final.gds
	touch $@

$(top_tile_gds):
	@echo "$@ is missing: make final-ifma_lane streams it"; exit 1

synth-ifma: $(top_stamps)/synth.$(top_synth_key)
floorplan-ifma: $(top_stamps)/floorplan.$(top_floorplan_key)
place-ifma: $(top_stamps)/place.$(top_place_key)
cts-ifma: $(top_stamps)/cts.$(top_cts_key)
route-ifma: $(top_stamps)/route.$(top_route_key)
final-ifma: $(top_stamps)/final.$(top_final_key)

# Bump feed points for sign-off, committed beside their generator
bumps-ifma: floorplan-ifma
	$(call top_openroad,flow/ifma/bumps.tcl,bumps)

check-floorplan-ifma: place-ifma
	$(call top_openroad,flow/ifma/check_floorplan.tcl,check_floorplan)

# Routed picture with the spare groups highlighted, also in 64 colours for the run records
# (xvfb-run, ImageMagick). It is written apart from the final stage's route.png, which the
# README shows.
picture-route-ifma: final-ifma
	rm -f $(top_build)/reports/route_spares.png
	BLOCK=ifma DATABASE=6_final.odb PICTURE=route_spares.png PICTURE_GROUPS='spare*' xvfb-run -a $(OPENROAD) -exit -no_init \
	  flow/lib/picture.tcl 2>&1 | tee $(top_build)/logs/picture_route.log
	test -s $(top_build)/reports/route_spares.png
	convert $(top_build)/reports/route_spares.png -colors 64 PNG8:$(top_build)/reports/route_spares_small.png

clean-ifma:
	rm -rf $(top_build)

.PHONY: synth-ifma floorplan-ifma place-ifma cts-ifma route-ifma final-ifma bumps-ifma check-floorplan-ifma
.PHONY: picture-route-ifma clean-ifma
