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
  flow/ifma/scan_stitch.tcl)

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

synth-ifma: $(top_stamps)/synth.$(top_synth_key)
floorplan-ifma: $(top_stamps)/floorplan.$(top_floorplan_key)
place-ifma: $(top_stamps)/place.$(top_place_key)

# Bump feed points for sign-off, committed beside their generator
bumps-ifma: floorplan-ifma
	$(call top_openroad,flow/ifma/bumps.tcl,bumps)

check-floorplan-ifma: place-ifma
	$(call top_openroad,flow/ifma/check_floorplan.tcl,check_floorplan)

clean-ifma:
	rm -rf $(top_build)

.PHONY: synth-ifma floorplan-ifma place-ifma bumps-ifma check-floorplan-ifma clean-ifma
