#!/bin/bash
# Steps of the continuous-integration run. Each step's log goes to build/ci/NAME.log.
set -uo pipefail
cd "$(dirname "$0")/.."

# The steps run in two lanes side by side: the specification, design, bench and coverage checks, and
# the flow from the slice's synthesis to the engine's early sign-off. Each lane runs its steps in order
# and records each step's result in build/ci/NAME.status; the summary is printed once both have ended.
mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "build/ci/$name.status"
  else
    echo "FAILED $((SECONDS - start))" > "build/ci/$name.status"
  fi
}

# SPECIFICATION, DESIGN, BENCH AND COVERAGE
# The RTL is frozen (see the README), so every run measures coverage at both levels too. The lane's
# checks take six jobs, and the flow lane runs at the Makefile's pinned thread count.
function_lane() {
  step lock signoff lock
  step engine_function signoff run signoff/spmv_engine.toml -j 6 --only lock,design,bench,mutants,coverage \
    --out build/ci/signoff_engine_function
  step slice_function signoff run signoff/spmv_slice.toml -j 6 --only lock,design,bench,coverage \
    --out build/ci/signoff_slice_function
  step cases bash -c 'python3 model/gen_cases.py --out build/ci/cases && diff -r build/ci/cases tests/cases'
  step fourstate tests/fourstate/run.sh
}

# SLICE THROUGH GLOBAL PLACEMENT, THEN THE ENGINE'S SYNTHESIS ON THE PLACED SLICE'S ABSTRACT
flow_lane() {
  step slice_flow make ci-slice
  step slice_early signoff run signoff/spmv_slice.toml --early build/spmv_slice/global_place.odb \
    --out build/ci/signoff_slice_early
  step engine_synth make engine-synth ENGINE_SLICE_VIEWS=placed
  step engine_early signoff run signoff/spmv_engine.toml --early build/spmv_engine/synth.v \
    --out build/ci/signoff_engine_early
}

function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait $function_pid $flow_pid

# SUMMARY: a step without a status file did not run to its end, and counts as failed.
passed=0
failed=0
failures=()
seconds=
for name in lock engine_function slice_function cases fourstate slice_flow slice_early engine_synth engine_early; do
  echo "=== $name"
  if [ -f "build/ci/$name.status" ] && read -r result seconds < "build/ci/$name.status" && [ "$result" = passed ]; then
    passed=$((passed + 1))
    echo "--- $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED${seconds:+ in $seconds s}"
  fi
  [ -f "build/ci/$name.log" ] && tail -n 12 "build/ci/$name.log"
  seconds=
done

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
