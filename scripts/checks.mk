# Project checks beside sign-off
# They read whatever the flow and sign-off have left under build/ and never start a stage.
checks_build := build/checks
checks_openroad := $(OPENROAD) -exit -no_init -threads 1
checks_python := PYTHONDONTWRITEBYTECODE=1 python3

check-slvt:
	mkdir -p $(checks_build)
	INPUTS="ifma_lane latest ifma latest" REPORT=$(checks_build)/slvt.txt $(checks_openroad) scripts/slvt_share.tcl

sim-reset:
	$(checks_python) scripts/sim_reset.py

sim-scan-ifma_lane sim-scan-ifma: sim-scan-%:
	$(checks_python) scripts/sim_scan.py --level $*

check-flat-timing check-flat-skew: check-flat-%:
	$(checks_python) scripts/flat_timing.py --judge $*

# Estimates on the placed databases, without parasitics or a clock tree
check-flat-timing-placed check-flat-skew-placed: check-flat-%-placed:
	$(checks_python) scripts/flat_timing.py --judge $* --placed \
	  --report $(checks_build)/flat_$*_placed.txt

check-ir:
	$(checks_python) scripts/ir_drop.py

# The top's database holds the tile's abstract, so no LEF is read beside it.
check-spares:
	mkdir -p $(checks_build)
	INPUTS="ifma_lane cells build/ifma_lane/6_final.odb ifma registers build/ifma/6_final.odb" \
	  REPORT=$(checks_build)/spares.txt $(checks_openroad) scripts/spare_distance.tcl

checks: check-slvt sim-reset sim-scan-ifma_lane sim-scan-ifma check-flat-timing check-flat-skew check-ir check-spares

# Each check fed a bad input must fail, and say so on its last line.
# The IR and spare checks are also fed a good input, which must pass.
selftest_build := $(checks_build)/selftest
expect = { "$$@" > $(selftest_build)/$(1).log 2>&1 && status=0 || status=$$?; \
  if [ "$(2)" = fail ] && [ $$status -ne 0 ] && tail -1 $(selftest_build)/$(1).log | grep -q '^FAIL'; then \
    echo "selftest $(1): failed as it should"; \
  elif [ "$(2)" = pass ] && [ $$status -eq 0 ] && tail -1 $(selftest_build)/$(1).log | grep -q '^PASS'; then \
    echo "selftest $(1): passed as it should"; \
  else echo "selftest $(1): WRONG, see $(selftest_build)/$(1).log"; false; fi; }

# Spare groups on a copy of the tile's placed database
# Three sit in the south-west corner, far from most cells, and 25 sit five by five across the
# core. The floorplan is the input without groups, because spares arrive at global placement.
spare_corners_far := 2 2 2 3 8 2
spare_corners_grid := $(foreach y,8.37 23.49 38.61 53.46 68.58,$(foreach x,6.264 21.384 36.504 51.57 66.636,$(x) $(y)))
spare_groups = INPUT=build/ifma_lane/3_1_global_place.odb OUTPUT=$(selftest_build)/spares_$(1).odb \
  CORNERS="$(spare_corners_$(1))" $(checks_openroad) tests/cases/spare_groups.tcl > $(selftest_build)/spares_$(1)_odb.log \
  || { echo "selftest spares_$(1): no database, see $(selftest_build)/spares_$(1)_odb.log"; false; }

selftest-checks:
	rm -rf $(selftest_build)
	mkdir -p $(selftest_build)
	@set -- env INPUTS="slvt_heavy tests/cases/slvt_heavy.v" REPORT=$(selftest_build)/slvt.txt \
	  $(checks_openroad) scripts/slvt_share.tcl; $(call expect,slvt,fail)
	@set -- env $(checks_python) scripts/sim_reset.py --plusargs tests/cases/reset_skipped.plusargs \
	  --build $(selftest_build)/reset_x --report $(selftest_build)/sim_reset.txt; $(call expect,sim_reset,fail)
	@set -- env $(checks_python) scripts/sim_scan.py --level ifma_lane \
	  --chains tests/cases/scan_chains_swapped.txt --build $(selftest_build)/scan_ifma_lane \
	  --report $(selftest_build)/sim_scan_ifma_lane.txt; $(call expect,sim_scan,fail)
	@set -- env $(checks_python) scripts/flat_timing.py --judge timing --placed \
	  --constraints tests/cases/flat_uncertainty --report $(selftest_build)/flat_timing.txt; \
	  $(call expect,flat_timing,fail)
	@set -- env $(checks_python) scripts/flat_timing.py --judge skew --placed \
	  --report $(selftest_build)/flat_skew.txt; $(call expect,flat_skew,fail)
	@set -- env $(checks_python) scripts/ir_drop.py --root tests/cases/ir_over \
	  --report $(selftest_build)/ir_over.txt; $(call expect,ir_over,fail)
	@set -- env $(checks_python) scripts/ir_drop.py --root tests/cases/ir_within \
	  --report $(selftest_build)/ir_within.txt; $(call expect,ir_within,pass)
	@$(call spare_groups,far)
	@$(call spare_groups,grid)
	@set -- env INPUTS="ifma_lane cells build/ifma_lane/2_floorplan.odb" REPORT=$(selftest_build)/spares_none.txt \
	  $(checks_openroad) scripts/spare_distance.tcl; $(call expect,spares_none,fail)
	@set -- env INPUTS="ifma_lane cells $(selftest_build)/spares_far.odb" REPORT=$(selftest_build)/spares_far.txt \
	  $(checks_openroad) scripts/spare_distance.tcl; $(call expect,spares_far,fail)
	@set -- env INPUTS="ifma_lane cells $(selftest_build)/spares_grid.odb" REPORT=$(selftest_build)/spares_grid.txt \
	  $(checks_openroad) scripts/spare_distance.tcl; $(call expect,spares_grid,pass)

-include scripts/ir_maps.mk

.PHONY: check-slvt sim-reset sim-scan-ifma_lane sim-scan-ifma check-flat-timing check-flat-skew
.PHONY: check-flat-timing-placed check-flat-skew-placed check-ir check-spares checks selftest-checks
