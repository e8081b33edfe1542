# Lane tile stages
lane_build := build/ifma_lane
lane_stamps := $(lane_build)/stamps
lane_setup := flow/ifma_lane/setup.tcl
lane_settings = $(shell echo 'source $(lane_setup); puts [list $(1)]' | tclsh)
lane_rtl := $(call lane_settings,{*}$$rtl_files) $(wildcard rtl/*.vh)
lane_kit = $(shell echo 'source $(lane_setup); source flow/lib/libraries.tcl; puts [list $(1)]' | tclsh)
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
lane_openroad = mkdir -p $(lane_build)/logs && BLOCK=ifma_lane $(3) $(OPENROAD) -exit -no_init -threads 6 $(1) 2>&1 | tee $(lane_build)/logs/$(2).log

lane_session := $(lane_setup) flow/lib/design.tcl flow/lib/libraries.tcl flow/lib/checks.tcl \
  flow/lib/reports.tcl constraints/ifma_lane.sdc
# Synthesis sees only its own settings, so placement settings leave it alone.
lane_synth_settings := $(call lane_settings,$$design $$include_dirs $$flavours $$synthesis_clock_period $$dont_use)
lane_synth_key := $(call stage_key,$(lane_synth_settings),$(lane_rtl) flow/lib/synth.tcl flow/lib/libraries.tcl)
lane_floorplan_key := $(call stage_key,$(lane_synth_key),$(lane_session) flow/lib/floorplan.tcl \
  flow/ifma_lane/floorplan.tcl flow/lib/tapcell.tcl flow/lib/scan_swap.tcl flow/lib/power_grid.tcl)
lane_global_place_key := $(call stage_key,$(lane_floorplan_key),$(lane_session) \
  flow/lib/global_place.tcl flow/lib/spares.tcl flow/ifma_lane/spares.tcl flow/lib/scan_stitch.tcl)
lane_repair_key := $(call stage_key,$(lane_global_place_key),$(lane_session) flow/lib/repair.tcl)
lane_place_key := $(call stage_key,$(lane_repair_key),$(lane_session) flow/lib/detail_place.tcl)
lane_cts_key := $(call stage_key,$(lane_place_key),$(lane_session) flow/lib/cts.tcl flow/ifma_lane/clock.tcl flow/lib/spare_clock.tcl flow/lib/clock_gates.tcl \
  flow/lib/scan_order.tcl)
lane_route_key := $(call stage_key,$(lane_cts_key),$(lane_session) flow/lib/route.tcl)
lane_eco_key := $(call stage_key,$(lane_route_key),$(lane_session) flow/lib/eco.tcl)
lane_final_key := $(call stage_key,$(lane_eco_key),$(lane_session) flow/lib/final.tcl)
lane_views_key := $(call stage_key,$(lane_final_key),flow/ifma/views.tcl flow/lib/view_limits.tcl flow/ifma/setup.tcl \
  $(lane_setup) flow/lib/libraries.tcl constraints/ifma_lane.sdc)

$(lane_stamps)/synth.$(lane_synth_key):
	mkdir -p $(lane_stamps) $(lane_build)/logs
	rm -f $(lane_stamps)/synth.*
	BLOCK=ifma_lane $(YOSYS) -c flow/lib/synth.tcl > $(lane_build)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(lane_build)/logs/1_synth.log; exit 1; }
	cat $(lane_build)/reports/synth_cells.txt
	touch $@

$(lane_stamps)/floorplan.$(lane_floorplan_key): | $(lane_stamps)/synth.$(lane_synth_key)
	rm -f $(lane_stamps)/floorplan.*
	$(call lane_openroad,flow/lib/floorplan.tcl,2_floorplan)
	touch $@

$(lane_stamps)/global_place.$(lane_global_place_key): | $(lane_stamps)/floorplan.$(lane_floorplan_key)
	rm -f $(lane_stamps)/global_place.*
	$(call lane_openroad,flow/lib/global_place.tcl,3_1_global_place)
	touch $@

$(lane_stamps)/repair.$(lane_repair_key): | $(lane_stamps)/global_place.$(lane_global_place_key)
	rm -f $(lane_stamps)/repair.*
	$(call lane_openroad,flow/lib/repair.tcl,3_2_repair)
	touch $@

$(lane_stamps)/place.$(lane_place_key): | $(lane_stamps)/repair.$(lane_repair_key)
	rm -f $(lane_stamps)/place.*
	$(call lane_openroad,flow/lib/detail_place.tcl,3_3_detail_place)
	touch $@

$(lane_stamps)/cts.$(lane_cts_key): | $(lane_stamps)/place.$(lane_place_key)
	rm -f $(lane_stamps)/cts.*
	$(call lane_openroad,flow/lib/cts.tcl,4_cts)
	touch $@

$(lane_stamps)/route.$(lane_route_key): | $(lane_stamps)/cts.$(lane_cts_key)
	rm -f $(lane_stamps)/route.*
	$(call lane_openroad,flow/lib/route.tcl,5_route)
	touch $@

# Flavour swaps on the routed tile
$(lane_stamps)/eco.$(lane_eco_key): | $(lane_stamps)/route.$(lane_route_key)
	rm -f $(lane_stamps)/eco.*
	$(call lane_openroad,flow/lib/eco.tcl,5_1_eco)
	touch $@

# GDS from the final DEF with the kit's layer map
# KLayout finds the technology file's LEFs relative to the DEF's folder, so the
# file is written there. The stock merge keeps each kit cell as an instance of
# the kit's own layout and fails on a cell without one.
$(lane_stamps)/final.$(lane_final_key): | $(lane_stamps)/eco.$(lane_eco_key)
	rm -f $(lane_stamps)/final.* $(lane_build)/6_final.gds
	$(call lane_openroad,flow/lib/final.tcl,6_final)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(lane_build)/klayout.lyt \
	  --lef-files $(call lane_kit,$$tech_lef {*}$$cell_lefs) --reference-dir $(lane_build)
	$(KLAYOUT) -b -rd design_name=ifma_lane -rd in_def=$(lane_build)/6_final.def \
	  -rd in_files="$(call lane_kit,{*}$$cell_gds)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(lane_build)/klayout.lyt -rd out_file=$(lane_build)/6_final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(lane_build)/logs/6_stream.log
	test -s $(lane_build)/6_final.gds
	touch $@

# Views of the routed tile for the top, one session a corner
$(lane_stamps)/views.$(lane_views_key): | $(lane_stamps)/final.$(lane_final_key)
	rm -f $(lane_stamps)/views.*
	mkdir -p build/ifma/views
	for corner in slow fast typical; do \
	  $(call lane_openroad,flow/ifma/views.tcl,views_$$corner,VIEW_CORNER=$$corner) || exit 1; \
	done
	cat build/ifma/views/ifma_lane_*_latency.txt
	touch $@

synth-ifma_lane: $(lane_stamps)/synth.$(lane_synth_key)
floorplan-ifma_lane: $(lane_stamps)/floorplan.$(lane_floorplan_key)
global-place-ifma_lane: $(lane_stamps)/global_place.$(lane_global_place_key)
repair-ifma_lane: $(lane_stamps)/repair.$(lane_repair_key)
place-ifma_lane: $(lane_stamps)/place.$(lane_place_key)
cts-ifma_lane: $(lane_stamps)/cts.$(lane_cts_key)
route-ifma_lane: $(lane_stamps)/route.$(lane_route_key)
eco-ifma_lane: $(lane_stamps)/eco.$(lane_eco_key)
final-ifma_lane: $(lane_stamps)/final.$(lane_final_key)
views-ifma_lane: $(lane_stamps)/views.$(lane_views_key)

# Feed points for the tile's IR run, committed beside their generator
landings-ifma_lane: final-ifma_lane
	$(call lane_openroad,flow/ifma_lane/landings.tcl,landings)

# Checks on the global placement
check-design-ifma_lane: global-place-ifma_lane
	$(call lane_openroad,flow/lib/check_design.tcl,check_design,DATABASE=3_1_global_place.odb)

check-floorplan-ifma_lane: global-place-ifma_lane
	$(call lane_openroad,flow/ifma_lane/check_floorplan.tcl,check_floorplan)

ci-ifma_lane: check-design-ifma_lane check-floorplan-ifma_lane

# The picture needs xvfb-run (Debian package xvfb).
picture-ifma_lane: place-ifma_lane
	rm -f $(lane_build)/reports/place.png
	BLOCK=ifma_lane DATABASE=3_place.odb xvfb-run -a $(OPENROAD) -exit -no_init flow/lib/picture.tcl \
	  2>&1 | tee $(lane_build)/logs/picture.log
	test -s $(lane_build)/reports/place.png

# The routed picture highlights the spare groups, and is also written in 64 colours
# (ImageMagick) for the run records.
picture-route-ifma_lane: final-ifma_lane
	rm -f $(lane_build)/reports/route.png
	BLOCK=ifma_lane DATABASE=6_final.odb PICTURE=route.png PICTURE_GROUPS='spare*' xvfb-run -a $(OPENROAD) -exit -no_init \
	  flow/lib/picture.tcl 2>&1 | tee $(lane_build)/logs/picture_route.log
	test -s $(lane_build)/reports/route.png
	convert $(lane_build)/reports/route.png -colors 64 PNG8:$(lane_build)/reports/route_small.png

clean-ifma_lane:
	rm -rf $(lane_build)

.PHONY: synth-ifma_lane floorplan-ifma_lane global-place-ifma_lane repair-ifma_lane place-ifma_lane
.PHONY: cts-ifma_lane route-ifma_lane eco-ifma_lane final-ifma_lane views-ifma_lane landings-ifma_lane picture-route-ifma_lane
.PHONY: check-design-ifma_lane check-floorplan-ifma_lane ci-ifma_lane picture-ifma_lane clean-ifma_lane
