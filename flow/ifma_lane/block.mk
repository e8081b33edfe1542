# Lane tile stages
lane_build := build/ifma_lane
lane_stamps := $(lane_build)/stamps
lane_setup := flow/ifma_lane/setup.tcl
lane_settings = $(shell echo 'source $(lane_setup); puts [list $(1)]' | tclsh)
lane_rtl := $(call lane_settings,{*}$$rtl_files) $(wildcard rtl/*.vh)
lane_openroad = mkdir -p $(lane_build)/logs && BLOCK=ifma_lane $(3) $(OPENROAD) -exit -no_init -threads 6 $(1) 2>&1 | tee $(lane_build)/logs/$(2).log

lane_session := $(lane_setup) flow/lib/design.tcl flow/lib/libraries.tcl flow/lib/checks.tcl \
  flow/lib/reports.tcl constraints/ifma_lane.sdc
# Synthesis sees only its own settings, so placement settings leave it alone.
lane_synth_settings := $(call lane_settings,$$design $$include_dirs $$flavours $$synthesis_clock_period $$dont_use)
lane_synth_key := $(call stage_key,$(lane_synth_settings),$(lane_rtl) flow/lib/synth.tcl flow/lib/libraries.tcl)
lane_floorplan_key := $(call stage_key,$(lane_synth_key),$(lane_session) flow/lib/floorplan.tcl \
  flow/ifma_lane/floorplan.tcl flow/lib/tapcell.tcl flow/lib/scan_swap.tcl flow/lib/power_grid.tcl)
lane_global_place_key := $(call stage_key,$(lane_floorplan_key),$(lane_session) \
  flow/lib/global_place.tcl flow/lib/scan_stitch.tcl)
lane_repair_key := $(call stage_key,$(lane_global_place_key),$(lane_session) flow/lib/repair.tcl)
lane_place_key := $(call stage_key,$(lane_repair_key),$(lane_session) flow/lib/detail_place.tcl)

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

synth-ifma_lane: $(lane_stamps)/synth.$(lane_synth_key)
floorplan-ifma_lane: $(lane_stamps)/floorplan.$(lane_floorplan_key)
global-place-ifma_lane: $(lane_stamps)/global_place.$(lane_global_place_key)
repair-ifma_lane: $(lane_stamps)/repair.$(lane_repair_key)
place-ifma_lane: $(lane_stamps)/place.$(lane_place_key)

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

clean-ifma_lane:
	rm -rf $(lane_build)

.PHONY: synth-ifma_lane floorplan-ifma_lane global-place-ifma_lane repair-ifma_lane place-ifma_lane
.PHONY: check-design-ifma_lane check-floorplan-ifma_lane ci-ifma_lane picture-ifma_lane clean-ifma_lane
