#!/usr/bin/env bash
# Scan pattern simulation in Poppy
set -euo pipefail
cd "$(dirname "$0")/.."

bench=${1:?usage: tools/pattern_sim.sh BENCH_FOLDER}
for run in reference tester; do
  if [ ! -f "$bench/$run.f" ]; then
    echo "pattern_sim: no source list $run.f in $bench"
    exit 1
  fi
done
rm -f "$bench/responses.mem"

# Simulate from X, the reference run first: it writes the responses that the tester run expects. The two
# copies of the netlist run apart, because together they simulated about thirty times slower. The specify
# blocks stay out, because the netlist carries no delays.
start=$(date +%s)
for run in reference tester; do
  echo "pattern_sim: $run run in Poppy, log in $bench/$run.log"
  status=0
  poppy sim -f "$bench/$run.f" --top pattern_tb -nospecify --timescale 1ns/1ps \
    --seed "${PATTERN_SEED:-1}" --threads 3 --build-threads 3 > "$bench/$run.log" 2>&1 || status=$?
  if [ "$run" = reference ]; then
    grep -v '^reference: pattern ' "$bench/$run.log" || true
    if [ "$status" -ne 0 ] || ! grep -q '^REFERENCE DONE' "$bench/$run.log"; then
      echo "pattern_sim: reference run failed, exit code $status"
      exit 1
    fi
  else
    cat "$bench/$run.log"
  fi
done
echo "pattern_sim: $(( $(date +%s) - start )) s, exit code $status"

# Accept only a clean run with the verdict line
if [ "$status" -ne 0 ] || ! grep -q '^PATTERNS PASS' "$bench/tester.log" || grep -q 'FAIL' "$bench/tester.log"; then
  exit 1
fi
