#!/usr/bin/env bash
# Four-state reset check of smu_top in Icarus Verilog. --break forces drn_ready unknown to show the check failing.
# --sources DIR runs the RTL and bench of a patched copy of rtl and tests, such as the B stepping's.
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=$ROOT/build/xsim/reset_xcheck
SOURCES=$ROOT
CELL_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
CELLS=$CELL_DIR/asap7sc7p5t_SEQ_RVT_TT_220101.v
TIES=$CELL_DIR/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

fail() {
  echo "reset_xcheck: FAIL $*"
  exit 1
}

plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --break) plusargs+=(+force_x) ;;
    --sources) SOURCES=${2:?--sources needs a folder}; shift ;;
    --work) OUT=${2:?--work needs a folder}; shift ;;
    +*) plusargs+=("$1") ;;
    *) fail "unknown option $1" ;;
  esac
  shift
done
BENCH=$SOURCES/tests/reset_xcheck/smu_reset_xcheck_tb.sv

command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "iverilog or vvp not found"

cd "$ROOT" || fail "no repository at $ROOT"
mapfile -t rtl < <(python3 scripts/design_files.py | sed -n '/^smu_top:$/,/^smu_top bench:$/s/^  //p')
[ ${#rtl[@]} -gt 0 ] || fail "no RTL list from scripts/design_files.py"

# The order is read from rtl/. A patched copy has the same files, so each is
# taken from the copy under its own name.
rtl=("${rtl[@]/#/$SOURCES/}")
sources=("${rtl[@]}" "$SOURCES"/rtl/macros/*.v "$CELLS" "$TIES" "$BENCH")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$OUT"

# build
# Icarus reports its partial support of constant selects in always_comb as
# "sorry" lines. They do not stop the build and are kept in the log only.
if ! timeout 120 iverilog -g2012 -s smu_reset_xcheck_tb -o "$OUT/xcheck.vvp" \
    "${sources[@]}" >"$OUT/build.log" 2>&1; then
  grep -v "constant selects in always_" "$OUT/build.log" | tail -20
  fail "build, see $OUT/build.log"
fi

# run
timeout 60 vvp -n "$OUT/xcheck.vvp" "${plusargs[@]}" >"$OUT/sim.log" 2>&1
status=$?
cat "$OUT/sim.log"
[ $status -eq 124 ] && fail "time-out after 60 s"
[ $status -eq 0 ] || fail "vvp exited with $status"

verdict=$(grep -E '^xcheck (passed|failed)' "$OUT/sim.log" | tail -1)
case $verdict in
  "xcheck passed") echo "reset_xcheck: pass" ;;
  "xcheck failed"*) fail "${verdict#xcheck failed }" ;;
  *) fail "no verdict from the bench" ;;
esac
