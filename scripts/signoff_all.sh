#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

config=signoff/beaumaris_vtx.toml
final=build/flow/results/ihp-sg13g2/beaumaris_vtx/base/6_final.odb
out=build/signoff/beaumaris_vtx
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# sign-off, then the project's own checks of what it does not judge
step "sign-off" signoff run $config -j "${JOBS:-8}" --record ${RELEASE:+--release} --out $out
step "four-state simulation" python3 tests/fourstate/run_fourstate.py
step "scan flush through every chain" python3 tests/scan/scan_flush.py $final
step "current density at 1.25 times the workload's power" python3 scripts/current_density.py $out/ir --odb $final
step "clock tree figures" python3 scripts/clock_report.py --db $final --spef ${final%.odb}.spef --mode func --threads 4
step "clock tree skew target" python3 scripts/clock_groups.py $final --corner slow --extract build/clock_targets \
  --max-skew 0.40 --threads 4 --out build/clock_targets/clock_groups.txt
# a listed miss: the latency target stands open in signoff/pending
step "clock tree latency target" python3 scripts/clock_groups.py $final --corner slow \
  --spef-stem build/clock_targets/6_final --max-mean 2.0 --threads 4 --out build/clock_targets/clock_latency.txt
step "floorplan and scan targets" python3 scripts/floorplan_check.py --odb $final

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
