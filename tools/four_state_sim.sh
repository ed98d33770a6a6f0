#!/usr/bin/env bash
# Four-state reset check in Poppy
set -euo pipefail
cd "$(dirname "$0")/.."

command -v poppy >/dev/null 2>&1 || {
  echo "four_state_sim: poppy is not installed"
  exit 1
}

build=${FOUR_STATE_BUILD:-build/four_state}
mkdir -p "$build"
log="$build/run.log"

# List the design, then the testbench. FOUR_STATE_FILES names a netlist's list
# of files with its cell and memory models, in place of the RTL.
if [ -n "${FOUR_STATE_FILES:-}" ]; then
  if [ ! -f "$FOUR_STATE_FILES" ]; then
    echo "four_state_sim: $FOUR_STATE_FILES not found"
    exit 1
  fi
  sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$FOUR_STATE_FILES" > "$build/sources.f"
else
  tests/bench/sources.sh | grep -vx 'tb/mammoth_dfe_tb.sv' > "$build/sources.f"
fi
echo tests/four_state/four_state_tb.sv >> "$build/sources.f"
echo "four_state_sim: $(wc -l < "$build/sources.f") sources in $build/sources.f"

# Simulate in four states and require the pass line. FOUR_STATE_ARGS adds
# options, such as -nospecify for a netlist.
echo "four_state_sim: simulating, log in $log"
start=$(date +%s)
status=0
# shellcheck disable=SC2086
poppy sim -f "$build/sources.f" --top four_state_tb --timescale 1ns/1ps --seed 1 --threads 1 ${FOUR_STATE_ARGS:-} "$@" \
  > "$log" 2>&1 || status=$?
grep '^four_state_tb:' "$log" || true
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$log" | tail -n 1 || true)
echo "four_state_sim: ${verdict:-no verdict}, exit $status, $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || [ "$verdict" != "FOUR-STATE PASS" ] || grep -q 'FOUR-STATE FAIL' "$log"; then
  grep -m 5 'FOUR-STATE FAIL\|rror' "$log" || tail -n 20 "$log"
  echo "four_state_sim: FAILED"
  exit 1
fi
echo "four_state_sim: passed"
