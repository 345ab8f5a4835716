#!/usr/bin/env bash
# make signoff: both grades, and both revisions of the released grade, from a
# clean checkout.
#
# The steps run in the order their inputs allow, with independent branches
# side by side so that the whole takes about the critical path of
#   engine -> engine views -> top -> B top -> B top sign-off
# rather than the sum of every step. The 1.1 GHz grade (GRADE=1100):
#
#   engine, engine-abstract
#   then, side by side:
#     branch E: signoff-run smu_engine, eco-engine, signoff-run smu_engine_b
#     branch T: top, then side by side
#                 signoff-run smu_top (after branch E's first run)
#                 reset-xcheck, scan-sim, check-layout, check-floorplan, check-landings,
#                 clock-report, scale-stage-report,
#                 flat-timing
#                 reset-xcheck REVISION=b (after eco-engine), eco-top, then side by side
#                   scan-sim REVISION=b, flat-timing REVISION=b
#                   eco-xor, eco-untouched, signoff-run smu_top_b (after smu_engine_b's run)
#
# The 1.2 GHz grade (GRADE=1200) runs beside it in folders of its own, with
# the same chain up to the top and its checks, and no B stepping:
#
#   engine, engine-abstract, then side by side
#     signoff-run smu_engine_1200
#     top, then signoff-run smu_top_1200 (after the engine's run) beside the checks
#
# GRADES names the grades to run ("1100 1200" by default).
#
# Every step runs even when one before it failed, and the script fails at the
# end if any did. Each step's output goes to $SIGNOFF_OUT/steps/<step>.log;
# this script prints one line as each step starts and ends. The engine and
# the top, the critical path, take FLOW_CORES threads (NUM_CORES unless set),
# and the other flow steps NUM_CORES; a layout repeats exactly only at the
# same count. The sign-off runs get SIGNOFF_JOBS threads each, and the two
# top-level ones, which run after the top when little else does,
# SIGNOFF_LATE_JOBS. With SIGNOFF_RECORD=1 (SIGNOFF_ARGS holding --record)
# they run one at a time (flock), because each then writes its figures to
# runs/signoff.csv; otherwise they run side by side.
set -u
out=${SIGNOFF_OUT:?SIGNOFF_OUT is not set}
grades=${GRADES:-1100 1200}
make_cmd=${MAKE:-make}
flow_cores=${FLOW_CORES:-}
cores=${flow_cores:+NUM_CORES=$flow_cores}
late_jobs=${SIGNOFF_LATE_JOBS:-}
late=${late_jobs:+SIGNOFF_JOBS=$late_jobs}
steps=$out/steps
mkdir -p "$steps"
rm -f "$steps"/*.log "$steps"/*.done "$steps"/failed

step() {
  local tag
  tag=$(echo "$*" | tr ' =' '_-')
  echo "== $(date -u +%H:%M:%S) make $*"
  local start=$SECONDS
  if [ "$1" = signoff-run ] && [ "${SIGNOFF_RECORD:-}" = 1 ]; then
    flock "$steps/signoff.lock" $make_cmd --no-print-directory "$@" > "$steps/$tag.log" 2>&1
  else
    $make_cmd --no-print-directory "$@" > "$steps/$tag.log" 2>&1
  fi
  local code=$?
  local took=$(( (SECONDS - start) / 60 ))
  if [ $code -eq 0 ]; then
    echo "== $(date -u +%H:%M:%S) make $*: passed ($took min)"
  else
    echo "== $(date -u +%H:%M:%S) make $*: FAILED ($took min, see $steps/$tag.log)"
    echo "$*" >> "$steps/failed"
  fi
  touch "$steps/$tag.done"
}

# Waits until a step of another branch has ended, whatever its outcome.
after() {
  local tag
  tag=$(echo "$*" | tr ' =' '_-')
  while [ ! -f "$steps/$tag.done" ]; do sleep 20; done
}

released() {
  step engine $cores
  step engine-abstract

  (
    step signoff-run LEVEL_CONFIG=smu_engine
    step eco-engine
    step signoff-run LEVEL_CONFIG=smu_engine_b
  ) &
  local branch_e=$!

  (
    step top $cores
    (
      after signoff-run LEVEL_CONFIG=smu_engine
      step signoff-run LEVEL_CONFIG=smu_top $late
    ) &
    (
      for check in reset-xcheck scan-sim check-layout check-floorplan check-landings clock-report scale-stage-report \
          flat-timing; do
        step $check
      done
    ) &
    (
      after eco-engine
      step reset-xcheck REVISION=b
      step eco-top
      (
        for check in scan-sim flat-timing; do
          step $check REVISION=b
        done
      ) &
      step eco-xor
      step eco-untouched
      after signoff-run LEVEL_CONFIG=smu_engine_b
      step signoff-run LEVEL_CONFIG=smu_top_b $late
      wait
    ) &
    wait
  ) &
  local branch_t=$!

  wait $branch_e $branch_t
}

speed_grade() {
  local grade=$1
  step engine GRADE=$grade $cores
  step engine-abstract GRADE=$grade

  (
    step signoff-run LEVEL_CONFIG=smu_engine_$grade GRADE=$grade
  ) &
  local branch_e=$!

  (
    step top GRADE=$grade $cores
    (
      after signoff-run LEVEL_CONFIG=smu_engine_$grade GRADE=$grade
      step signoff-run LEVEL_CONFIG=smu_top_$grade GRADE=$grade $late
    ) &
    (
      for check in scan-sim check-layout check-floorplan check-landings clock-report scale-stage-report flat-timing; do
        step $check GRADE=$grade
      done
    ) &
    wait
  ) &
  local branch_t=$!

  wait $branch_e $branch_t
}

branches=()
for grade in $grades; do
  case $grade in
    1100) released & ;;
    1200) speed_grade 1200 & ;;
    *) echo "== signoff: no grade $grade"; echo "grade $grade" >> "$steps/failed"; continue ;;
  esac
  branches+=($!)
done
wait "${branches[@]}"

if [ -s "$steps/failed" ]; then
  echo "== signoff: these steps failed:"
  sed 's/^/   make /' "$steps/failed"
  exit 1
fi
echo "== signoff: every step passed"
