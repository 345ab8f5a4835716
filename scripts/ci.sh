#!/usr/bin/env bash
# Checks run on every landing. Each step passes or fails on its own exit
# status, the summary line counts them, and any failure fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: ok"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED"
  fi
}

engine_results=build/flow/orfs/results/asap7/smu_engine/base
top_ci_results=build/flow/orfs/results/asap7/smu_top/ci

# Function checks run beside the engine's flow, on four threads
signoff run signoff/smu_top.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/ci_top \
  > build/ci/function_top.log 2>&1 &
function_top=$!

step "model unit tests" python3 -m unittest discover -s model
step "documents render" python3 scripts/check_docs.py
step "document check fails on a broken table" python3 scripts/check_docs.py --selftest
step "four-state reset check" bash scripts/reset_xcheck.sh
step "engine through placement" make --no-print-directory ci-place NUM_CORES=8
step "floorplan and scan targets" env SMU_ROOT="$PWD" SMU_LEVEL=smu_engine SMU_DB="$engine_results/3_5_place_dp.odb" \
  openroad -no_splash -threads 4 -exit scripts/check_floorplan.tcl
step "floorplan check fails on a damaged copy" make --no-print-directory check-floorplan-selftest \
  SMU_SELFTEST_DB="$engine_results/3_5_place_dp.odb"
step "engine early sign-off" signoff run signoff/smu_engine.toml -j 4 --early "$engine_results/3_5_place_dp.odb" \
  --out build/signoff/ci_engine_early
step "top synthesis" make --no-print-directory engine-abstract-ci top-synth-ci NUM_CORES=4
step "top early sign-off" signoff run signoff/smu_top.toml -j 4 -D engine_views=build/flow/abstract_ci/smu_engine \
  --early "$top_ci_results/1_2_yosys.v" \
  --out build/signoff/ci_top_early

# The 1.2 GHz grade, on its synthesized netlists
step "1.2 GHz engine synthesis" make --no-print-directory smu_engine-synth GRADE=1200 NUM_CORES=4
step "1.2 GHz engine early sign-off" signoff run signoff/smu_engine_1200.toml -j 4 \
  --early build/flow_1200/orfs/results/asap7/smu_engine/base/1_2_yosys.v --out build/signoff/ci_engine_1200_early
step "1.2 GHz top synthesis" make --no-print-directory top-synth-ci GRADE=1200 NUM_CORES=4 \
  CI_ABSTRACT="$PWD/build/flow/abstract_ci/smu_engine"
step "1.2 GHz top early sign-off" signoff run signoff/smu_top_1200.toml -j 4 \
  -D engine_views=build/flow/abstract_ci/smu_engine \
  --early build/flow_1200/orfs/results/asap7/smu_top/ci/1_2_yosys.v --out build/signoff/ci_top_1200_early

wait $function_top
status=$?
cat build/ci/function_top.log
if [ $status -eq 0 ]; then
  passed=$((passed + 1))
  echo "== top lock, design, bench, mutants, coverage: ok"
else
  failed=$((failed + 1))
  failures+=("top lock, design, bench, mutants, coverage")
  echo "== top lock, design, bench, mutants, coverage: FAILED"
fi

step "engine lock, design, bench, coverage" signoff run signoff/smu_engine.toml -j 4 --only lock,design,bench,coverage \
  --out build/signoff/ci_engine

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
