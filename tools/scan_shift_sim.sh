#!/usr/bin/env bash
# Scan shift simulation in Poppy
set -euo pipefail
cd "$(dirname "$0")/.."

bench=${1:?usage: tools/scan_shift_sim.sh BENCH_FOLDER}
if [ ! -f "$bench/sources.f" ]; then
  echo "scan_shift_sim: no source list in $bench"
  exit 1
fi

# Simulate from X. The specify blocks stay out, because the netlist carries no delays.
echo "scan_shift_sim: simulating in Poppy, log in $bench/sim.log"
start=$(date +%s)
status=0
poppy sim -f "$bench/sources.f" --top scan_shift_tb -nospecify --timescale 1ns/1ps \
  --seed "${SCAN_SEED:-1}" --threads 3 2>&1 | tee "$bench/sim.log" || status=$?
echo "scan_shift_sim: $(( $(date +%s) - start )) s, exit code $status"

# Accept only a clean run with the verdict line
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$bench/sim.log" || grep -q 'FAIL' "$bench/sim.log"; then
  exit 1
fi
