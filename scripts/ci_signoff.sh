#!/usr/bin/env bash
# Sign-off checks that CI runs on each level
set -euo pipefail
cd "$(dirname "$0")/.."

threads=4

run() {
  echo "+ $*"
  "$@"
}

# A level's flow results, from [vars] of its configuration
flow_dir() {
  python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["vars"]["flow"])' "$1"
}

for level in smu_engine smu_top; do
  config=signoff/$level.toml
  run signoff run "$config" -j "$threads" --only lock,design,bench --out "build/signoff/ci_$level"

  # The placed database when the flow has one, else the synthesized netlist
  results=$(flow_dir "$config")
  database=
  for candidate in "$results/3_place.odb" "$results/1_2_yosys.v" "$results/1_synth.v"; do
    if [[ -f $candidate ]]; then
      database=$candidate
      break
    fi
  done
  if [[ -z $database ]]; then
    echo "no placed database or synthesized netlist under $results" >&2
    exit 1
  fi
  run signoff run "$config" -j "$threads" --early "$database" --out "build/signoff/ci_${level}_early"
done
