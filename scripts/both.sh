#!/usr/bin/env bash
# make signoff, release or views for the block and the six-layer derivative side by side
set -u
cd "$(dirname "$0")/.."

target=$1
jobs=${JOBS:-8}
cores=${FLOW_CORES:-$jobs}
half_jobs=$(( (jobs + 1) / 2 ))
half_cores=$(( (cores + 1) / 2 ))
mkdir -p build/both

start=$(date +%s)
pids=()
for layers in 5 6; do
  log=build/both/${target}_$layers.log
  echo "$target, LAYERS=$layers: $half_jobs jobs, $half_cores flow cores, log $log"
  ( make --no-print-directory $target LAYERS=$layers JOBS=$half_jobs FLOW_CORES=$half_cores > $log 2>&1
    status=$?
    echo "$target, LAYERS=$layers: exit $status after $(( $(date +%s) - start )) s" | tee -a $log
    exit $status ) &
  pids+=($!)
done

failed=0
for pid in "${pids[@]}"; do
  wait $pid || failed=$((failed + 1))
done
for layers in 5 6; do
  tail -n 4 build/both/${target}_$layers.log
done
echo "$target: both configurations took $(( $(date +%s) - start )) s, $failed failed"
[ "$failed" -eq 0 ]
