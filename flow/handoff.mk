# Hand-off views of each level from its final database
# A level's views are keyed on its final stage's key and on their own scripts and constraints.
# The final stamp is an order-only prerequisite, so a build that has been through sign-off
# is read as it is and no stage reruns.
handoff_build := build/handoff
handoff_stamps := $(handoff_build)/stamps
handoff_openroad = mkdir -p $(handoff_build)/logs && BLOCK=$(1) $(3) $(OPENROAD) -exit -no_init -threads 4 \
  flow/lib/handoff.tcl 2>&1 | tee $(handoff_build)/logs/$(1)_$(2).log

handoff_lane_key := $(call stage_key,$(lane_final_key),flow/lib/handoff.tcl flow/lib/view_limits.tcl $(lane_setup) \
  flow/lib/libraries.tcl constraints/ifma_lane.sdc constraints/ifma_lane_func.sdc constraints/ifma_lane_shift.sdc)
handoff_top_key := $(call stage_key,$(top_final_key),flow/lib/handoff.tcl flow/lib/view_limits.tcl $(top_setup) \
  flow/lib/libraries.tcl constraints/ifma.sdc constraints/ifma_func.sdc constraints/ifma_shift.sdc)

# GDS, then the layout session, then Liberty by corner and SDC by mode
define handoff_views
rm -rf $(handoff_build)/$(1) $(handoff_stamps)/$(1).*
mkdir -p $(handoff_build)/$(1) $(handoff_stamps)
cp build/$(1)/6_final.gds $(handoff_build)/$(1)/$(1).gds
$(call handoff_openroad,$(1),layout,HANDOFF_STEP=layout)
for corner in slow typical fast; do \
  $(call handoff_openroad,$(1),liberty_$$corner,HANDOFF_STEP=liberty HANDOFF_CORNER=$$corner) || exit 1; \
done
for mode in func shift; do \
  $(call handoff_openroad,$(1),sdc_$$mode,HANDOFF_STEP=sdc HANDOFF_MODE=$$mode) || exit 1; \
done
endef

# The IR maps and the worst-drop table are written by make ir-maps, never here.
handoff-ir:
	@[ -d runs/ir ] && [ -n "$$(ls -A runs/ir)" ] || \
	  { echo "runs/ir is missing or empty: make ir-maps writes the IR maps and the worst-drop table"; exit 1; }

$(handoff_stamps)/ifma_lane.$(handoff_lane_key): | handoff-ir $(lane_stamps)/final.$(lane_final_key)
	$(call handoff_views,ifma_lane)
	touch $@

# The levels take their turn, so that the hand-off never runs more than four threads.
$(handoff_stamps)/ifma.$(handoff_top_key): | handoff-ir $(top_stamps)/final.$(top_final_key) \
  $(handoff_stamps)/ifma_lane.$(handoff_lane_key)
	$(call handoff_views,ifma)
	touch $@

# The IR maps are copied on every run, so that a new make ir-maps reaches the hand-off.
handoff-ifma_lane: $(handoff_stamps)/ifma_lane.$(handoff_lane_key)
handoff-ifma: $(handoff_stamps)/ifma.$(handoff_top_key)
handoff-ifma_lane handoff-ifma: handoff-%:
	rm -rf $(handoff_build)/$*/ir
	mkdir -p $(handoff_build)/$*/ir
	cp -r runs/ir/. $(handoff_build)/$*/ir/
	ls -l $(handoff_build)/$*

handoff: handoff-ifma_lane handoff-ifma

# Read every view back
check-handoff:
	$(PYTHON_EXE) scripts/handoff_check.py

# The check fed the tile's views with a truncated LEF, and fed them with the last spare left out
# of the spare list, must fail and say so on its last line.
handoff_selftest := $(handoff_build)/selftest
handoff_expect_fail = $(PYTHON_EXE) scripts/handoff_check.py --root $(handoff_selftest)/$(1) --levels ifma_lane \
  --only $(2) > $(handoff_selftest)/$(1).log 2>&1 && status=0 || status=$$?; \
  if [ $$status -ne 0 ] && tail -1 $(handoff_selftest)/$(1).log | grep -q '^FAIL'; then \
    echo "selftest handoff $(1): failed as it should"; \
  else echo "selftest handoff $(1): WRONG, see $(handoff_selftest)/$(1).log"; false; fi

selftest-handoff:
	rm -rf $(handoff_selftest)
	for case in lef spares; do \
	  mkdir -p $(handoff_selftest)/$$case/ifma_lane; \
	  for file in $(handoff_build)/ifma_lane/*; do ln -s "$$(realpath $$file)" $(handoff_selftest)/$$case/ifma_lane/; done; \
	done
	rm $(handoff_selftest)/lef/ifma_lane/ifma_lane.lef $(handoff_selftest)/spares/ifma_lane/ifma_lane_spares.csv
	head -c 20000 $(handoff_build)/ifma_lane/ifma_lane.lef > $(handoff_selftest)/lef/ifma_lane/ifma_lane.lef
	head -n -1 $(handoff_build)/ifma_lane/ifma_lane_spares.csv > $(handoff_selftest)/spares/ifma_lane/ifma_lane_spares.csv
	@$(call handoff_expect_fail,lef,lef+liberty)
	@$(call handoff_expect_fail,spares,spares)

.PHONY: handoff handoff-ifma_lane handoff-ifma handoff-ir check-handoff selftest-handoff
