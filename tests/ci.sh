#!/usr/bin/env bash
# Landing checks, in three groups that run side by side
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# step NAME COMMAND...: runs one step, logs it and records its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start)) s" | tee -a "$logs/verdicts"
  else
    echo "FAIL $name $((SECONDS - start)) s, see $logs/$name.log" | tee -a "$logs/verdicts"
    tail -15 "$logs/$name.log"
  fi
}

# signoff exits 0 on PARTIAL and OPEN; a run must also end on its verdict line
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" -j 4 && tail -1 "'"$logs/$name"'.log" | grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)"' _ "$@"
}

model_check() {
  local folder=build/ci/model
  verilator --binary --timing -j 2 -Wno-fatal --top-module ifma_model_check -Irtl \
    tb/ifma_model.sv tb/ifma_model_check.sv --Mdir "$folder" -o model_check > "$folder.build.log" 2>&1 || return 1
  "$folder/model_check" | tee "$folder.run.log"
  grep -qx "BENCH PASS" "$folder.run.log" && ! grep -q "BENCH FAIL" "$folder.run.log"
}

function_group() {
  step model_check model_check
  step sim_reset make sim-reset
  step op_count make test-op-count
  step op_count_selftest make test-op-count-selftest
  signoff_step signoff_ifma_function signoff/ifma.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_ifma
  signoff_step signoff_ifma_lane_function signoff/ifma_lane.toml --only lock,design,bench --out build/ci/signoff_ifma_lane
}

flow_group() {
  step flow_ifma_lane make ci-ifma_lane
  signoff_step early_ifma_lane signoff/ifma_lane.toml --early build/ifma_lane/3_1_global_place.odb --out build/ci/early_ifma_lane
  step synth_ifma make synth-ifma
  signoff_step early_ifma signoff/ifma.toml --early build/ifma/1_synth.v --out build/ci/early_ifma
}

probe_group() {
  step multiplier_hold make test-multiplier-hold
  step multiplier_hold_selftest make test-multiplier-hold-selftest
}

function_group > "$logs/function_group.out" 2>&1 &
function_pid=$!
flow_group > "$logs/flow_group.out" 2>&1 &
flow_pid=$!
probe_group > "$logs/probe_group.out" 2>&1 &
probe_pid=$!
wait $function_pid $flow_pid $probe_pid
cat "$logs/function_group.out" "$logs/flow_group.out" "$logs/probe_group.out"

passed=$(grep -c '^pass ' "$logs/verdicts")
failed=$(grep -c '^FAIL ' "$logs/verdicts")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 12 ]
