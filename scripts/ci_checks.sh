#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

config=signoff/beaumaris_vtx.toml
placed=build/flow/results/ihp-sg13g2/beaumaris_vtx/base/3_place.odb
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- pass: $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- FAIL: $name"
  fi
}

# a project check must reject its own bad input
rejects() {
  if "$@"; then
    echo "accepted a bad input: $*"
    return 1
  fi
  return 0
}

# function
step "sign-off lock, design, bench, coverage and mutants" \
  signoff run $config --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
step "four-state simulation after reset" python3 tests/fourstate/run_fourstate.py

# flow through global placement
step "flow through placement with its checks" make flow-ci
step "early sign-off on the placed database" \
  signoff run $config --early $placed -j 8 --out build/signoff/early
step "floorplan check rejects a bad input" \
  rejects python3 scripts/floorplan_check.py --def tests/cases/floorplan/wrong_orientation.def

# power and current density tables
cases=tests/cases
step "power tables on a good input" \
  python3 scripts/power_tables.py $cases/power/within_budget --pins $cases/power/pins.tsv
step "power tables reject an unreadable power" \
  rejects python3 scripts/power_tables.py $cases/power/unreadable_power --pins $cases/power/pins.tsv
step "power tables reject a missing drop log" \
  rejects python3 scripts/power_tables.py $cases/power/missing_log --pins $cases/power/pins.tsv
step "current density within its limit" \
  python3 scripts/current_density.py $cases/current_density/within_limit --shapes $cases/current_density/shapes.tsv
step "current density rejects a segment over its limit" \
  rejects python3 scripts/current_density.py $cases/current_density/over_limit --shapes $cases/current_density/shapes.tsv

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
