#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# one configuration: the block by default, the six-layer derivative with LAYERS=6, and
# revision B as the Makefile names it
layers=${LAYERS:-5}
case $layers in
  5) name=beaumaris_vtx build=build ;;
  6) name=beaumaris_vtx6 build=build/vtx6 ;;
  *) echo "LAYERS is 5 or 6, not $layers"; exit 2 ;;
esac
if [ -n "${NAME:-}" ] && [ -n "${BUILD:-}" ]; then
  name=$NAME build=$BUILD
fi
config=signoff/$name.toml
final=$build/flow/results/ihp-sg13g2/beaumaris_vtx/base/6_final.odb
out=build/signoff/$name
targets=$build/clock_targets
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
step "four-state simulation" python3 tests/fourstate/run_fourstate.py --layers $layers --out $build/fourstate
step "scan flush through every chain" python3 tests/scan/scan_flush.py $final --out $build/scan
step "current density at 1.25 times the workload's power" python3 scripts/current_density.py $out/ir --odb $final --layers
step "clock tree figures" python3 scripts/clock_report.py --db $final --spef ${final%.odb}.spef --mode func --threads 4 \
  --out $build/clock_report_6_final_func.txt
step "clock tree skew target" python3 scripts/clock_groups.py $final --corner slow --extract $targets \
  --max-skew 0.40 --threads 4 --out $targets/clock_groups.txt
# a listed miss of the block: the latency target stands open in signoff/pending
if [ "$layers" = 5 ]; then
  step "clock tree latency target" python3 scripts/clock_groups.py $final --corner slow \
    --spef-stem $targets/6_final --max-mean 2.0 --threads 4 --out $targets/clock_latency.txt
else
  step "clock tree latency report" python3 scripts/clock_groups.py $final --corner slow \
    --spef-stem $targets/6_final --threads 4 --out $targets/clock_latency.txt
fi
step "APB reset legs" python3 scripts/reset_legs.py --odb $final --out $build/reset_legs --threads 4
step "worst hold by endpoint class" python3 scripts/hold_classes.py --odb $final --out $build/hold_classes --threads 4
step "floorplan and scan targets" python3 scripts/floorplan_check.py --layers $layers --odb $final

echo
for failure in "${failures[@]}"; do
  echo "failed: $failure"
done
echo "signoff $name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
