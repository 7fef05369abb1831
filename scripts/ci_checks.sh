#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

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

# a project deck must find its bad input's faults: exit 1, not a crash (exit 2)
finds() {
  "$@"
  local status=$?
  [ $status -eq 1 ] || { echo "expected findings (exit 1), got exit $status: $*"; return 1; }
}

# the block and the six-layer derivative side by side, each with half of the cores
configuration() {
  local layers=$1 name build
  case $layers in
    5) name=beaumaris_vtx build=build ;;
    6) name=beaumaris_vtx6 build=build/vtx6 ;;
  esac
  local config=signoff/$name.toml
  local placed=$build/flow/results/ihp-sg13g2/beaumaris_vtx/base/3_place.odb

  step "$name: sign-off lock, design, bench, coverage and mutants" \
    signoff run $config --only lock,design,bench,coverage,mutants -j 4 --out $build/signoff/ci
  step "$name: four-state simulation after reset" \
    python3 tests/fourstate/run_fourstate.py --layers $layers --out $build/fourstate
  step "$name: flow through placement with its checks" make flow-ci LAYERS=$layers FLOW_CORES=4
  step "$name: spare cells on the placed database" python3 scripts/spare_report.py --odb $placed
  step "$name: APB reset legs on the placed database" \
    python3 scripts/reset_legs.py --odb $placed --corners slow fast --threads 2 --out $build/reset_legs
  if [ "$layers" = 5 ]; then
    step "$name: APB reset legs reject a slow second leg" \
      rejects python3 scripts/reset_legs.py --odb $placed --corners slow --threads 2 \
      --extra tests/cases/reset_legs/slow_second_leg.tcl --out $build/reset_legs_bad
  fi
  step "$name: early sign-off on the placed database" \
    signoff run $config --early $placed -j 4 --out $build/signoff/early
  echo "$name: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

mkdir -p build/ci
configuration 5 > build/ci/beaumaris_vtx.log 2>&1 &
block=$!
configuration 6 > build/ci/beaumaris_vtx6.log 2>&1 &
derivative=$!
for job in "$block:beaumaris_vtx" "$derivative:beaumaris_vtx6"; do
  name=${job#*:}
  if wait ${job%%:*}; then status=0; else status=1; fi
  cat build/ci/$name.log
  grep -c -- "^-- pass" build/ci/$name.log > build/ci/$name.passed || true
  passed=$((passed + $(cat build/ci/$name.passed)))
  while read -r line; do
    failed=$((failed + 1))
    failures+=("${line#-- FAIL: }")
  done < <(grep -- "^-- FAIL" build/ci/$name.log)
  [ $status -eq 0 ] || grep -q -- "^-- FAIL" build/ci/$name.log || { failed=$((failed + 1)); failures+=("$name: exit $status"); }
done

# revision B of the derivative: its layout needs the routed base, so only make signoff builds it
step "beaumaris_vtx6_eco: sign-off lock, design and bench" \
  signoff run signoff/beaumaris_vtx6_eco.toml --only lock,design,bench -j 4 --out build/vtx6_eco/signoff/ci

step "floorplan check rejects a bad input" \
  rejects python3 scripts/floorplan_check.py --def tests/cases/floorplan/wrong_orientation.def

# power and current density tables
cases=tests/cases
step "spare report on a good input" python3 scripts/spare_report.py --dump $cases/spares/good.txt
for case in missing_mux far_cell untied_input tie_fanout output_connected; do
  step "spare report rejects $case" rejects python3 scripts/spare_report.py --dump $cases/spares/$case.txt
done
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
# the own TopMetal2 deck that sign-off's drc runs, on generated layouts
deck=signoff/decks/topmetal2_wide_space.drc
python3 $cases/topmetal2/layouts.py build/ci/topmetal2
step "TopMetal2 wide-line spacing on a good layout" python3 scripts/own_deck.py --deck $deck \
  --gds build/ci/topmetal2/good.gds --top good --report build/ci/topmetal2/good.lyrdb --rules TM2.bR
step "TopMetal2 wide-line spacing finds rails 2 um apart" finds python3 scripts/own_deck.py --deck $deck \
  --gds build/ci/topmetal2/bad.gds --top bad --report build/ci/topmetal2/bad.lyrdb --rules TM2.bR
step "port slack table on a good input" python3 scripts/port_slack_table.py $cases/port_slack/good
step "port slack table rejects a port in no group" \
  rejects python3 scripts/port_slack_table.py $cases/port_slack/unknown_port

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
