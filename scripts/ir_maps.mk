# IR drop maps and worst-drop table from sign-off's grid solves
# The pictures and the table name the runs they come from, so the runs must be given, e.g.
#   make ir-maps IR_TILE_RUN=lane-11 IR_TILE_COMMIT=3914a22 IR_TOP_RUN=top-09 IR_TOP_COMMIT=6eed70f
IR_ROOT ?= build/signoff
ir_maps_python := PYTHONDONTWRITEBYTECODE=1 python3
ir_maps_selftest := build/checks/selftest/ir_maps

ir-maps:
	$(if $(and $(IR_TILE_RUN),$(IR_TILE_COMMIT),$(IR_TOP_RUN),$(IR_TOP_COMMIT)),, \
	  $(error ir-maps needs IR_TILE_RUN, IR_TILE_COMMIT, IR_TOP_RUN and IR_TOP_COMMIT))
	$(ir_maps_python) scripts/ir_maps.py --root $(IR_ROOT) \
	  --tile-run $(IR_TILE_RUN) --tile-commit $(IR_TILE_COMMIT) --top-run $(IR_TOP_RUN) --top-commit $(IR_TOP_COMMIT)

# A sign-off folder with a cut-short voltage file, and one with nothing in it, must both fail.
selftest-ir-maps:
	rm -rf $(ir_maps_selftest)
	mkdir -p $(ir_maps_selftest)/empty
	@for root in tests/cases/ir_maps_truncated $(ir_maps_selftest)/empty; do \
	  name=$$(basename $$root); log=$(ir_maps_selftest)/$$name.log; \
	  if $(ir_maps_python) scripts/ir_maps.py --root $$root --out $(ir_maps_selftest)/$$name \
	       --report $(ir_maps_selftest)/$$name.txt --tile-run selftest --tile-commit none \
	       --top-run selftest --top-commit none > $$log 2>&1; then \
	    echo "selftest ir_maps $$name: WRONG, it passed, see $$log"; exit 1; \
	  elif tail -1 $$log | grep -q '^FAIL'; then \
	    echo "selftest ir_maps $$name: failed as it should ($$(tail -1 $$log))"; \
	  else echo "selftest ir_maps $$name: WRONG, see $$log"; exit 1; fi; \
	done

.PHONY: ir-maps selftest-ir-maps
