# Long bench runs, not part of make ci
# LONG_RTL points a run at another copy of the RTL, such as the mutant made by the self-test.
LONG_BUILD ?= build/long
LONG_RTL ?= rtl
long_sources = $(patsubst rtl/%,$(LONG_RTL)/%,$(shell jq -r '.files[]' designs/ifma.json))

# OP_COUNT read back to back over 2^21 + 4096 results, about 2.1 million cycles
test-op-count:
	rm -rf $(LONG_BUILD)/op_count
	mkdir -p $(LONG_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O3 -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ifma_count_tb -I$(LONG_RTL) --Mdir $(LONG_BUILD)/op_count -o op_count \
	  tb/icg_model.sv $(long_sources) tb/ifma_count_tb.sv > $(LONG_BUILD)/op_count.build.log 2>&1 \
	  || { tail -20 $(LONG_BUILD)/op_count.build.log; false; }
	$(LONG_BUILD)/op_count/op_count $(LONG_PLUSARGS) | tee $(LONG_BUILD)/op_count.log
	grep -qx "BENCH PASS" $(LONG_BUILD)/op_count.log && ! grep -q "BENCH FAIL" $(LONG_BUILD)/op_count.log

# The same run on a copy of the RTL with bit 20 of the counter inverted must fail on a read
test-op-count-selftest:
	rm -rf $(LONG_BUILD)/mutant_rtl
	mkdir -p $(LONG_BUILD)
	cp -r rtl $(LONG_BUILD)/mutant_rtl
	patch -s -d $(LONG_BUILD)/mutant_rtl -p1 < tests/cases/op_count_bit20.patch
	if $(MAKE) --no-print-directory test-op-count LONG_RTL=$(LONG_BUILD)/mutant_rtl LONG_BUILD=$(LONG_BUILD)/mutant \
	  > $(LONG_BUILD)/op_count_selftest.log 2>&1; then \
	  echo "selftest op_count: WRONG, passed on the mutant"; false; \
	elif grep -q "^ERROR.*OP_COUNT read" $(LONG_BUILD)/mutant/op_count.log; then \
	  echo "selftest op_count: failed as it should"; \
	else echo "selftest op_count: WRONG, see $(LONG_BUILD)/op_count_selftest.log"; false; fi

# Every run of the tile's bench with the lanes' multiplier registers read directly
hold_tests = $(patsubst +test=%,%,$(shell jq -r '.bench.plusargs[]' designs/ifma_lane.json))
hold_period = $(shell jq -r '.clocks[0].period_ns' designs/ifma_lane.json)

test-multiplier-hold:
	rm -rf $(LONG_BUILD)/multiplier_hold
	mkdir -p $(LONG_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O3 -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  +define+IFMA_LANE_PROBES --top-module ifma_tb -I$(LONG_RTL) --Mdir $(LONG_BUILD)/multiplier_hold -o multiplier_hold \
	  tb/icg_model.sv $(long_sources) tb/ifma_model.sv tb/ifma_tb.sv > $(LONG_BUILD)/multiplier_hold.build.log 2>&1 \
	  || { tail -20 $(LONG_BUILD)/multiplier_hold.build.log; false; }
	status=0; \
	for test in $(hold_tests); do \
	  log=$(LONG_BUILD)/multiplier_hold/$$test.log; \
	  if $(LONG_BUILD)/multiplier_hold/multiplier_hold +test=$$test +period_ns=$(hold_period) > $$log 2>&1 \
	    && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "$$test: pass"; \
	  else echo "$$test: FAIL, see $$log"; status=1; fi; \
	done; \
	exit $$status

# The same runs on a copy of the RTL with the multiplier gate always enabled must fail on the probe
test-multiplier-hold-selftest:
	rm -rf $(LONG_BUILD)/multiplier_rtl
	mkdir -p $(LONG_BUILD)
	cp -r rtl $(LONG_BUILD)/multiplier_rtl
	patch -s -d $(LONG_BUILD)/multiplier_rtl -p1 < tests/cases/multiplier_enable_stuck.patch
	if $(MAKE) --no-print-directory test-multiplier-hold LONG_RTL=$(LONG_BUILD)/multiplier_rtl LONG_BUILD=$(LONG_BUILD)/multiplier_mutant \
	  > $(LONG_BUILD)/multiplier_hold_selftest.log 2>&1; then \
	  echo "selftest multiplier_hold: WRONG, passed on the mutant"; false; \
	elif grep -q "^ERROR.*loaded its multiplier" $(LONG_BUILD)/multiplier_mutant/multiplier_hold/*.log; then \
	  echo "selftest multiplier_hold: failed as it should"; \
	else echo "selftest multiplier_hold: WRONG, see $(LONG_BUILD)/multiplier_hold_selftest.log"; false; fi

.PHONY: test-op-count test-op-count-selftest test-multiplier-hold test-multiplier-hold-selftest
