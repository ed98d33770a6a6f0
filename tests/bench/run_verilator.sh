#!/usr/bin/env bash
# Testbench runs in Verilator
#
#   tests/bench/run_verilator.sh [TEST ...]
#
# Builds the testbench and makes the named runs, or every run. BENCH_BUILD
# sets the build folder, BENCH_ARGS adds plusargs to every run. The sources
# come from tests/bench/sources.sh.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench/verilator}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload training blind lock_loss history channels registers reset_fe reset_core reset_cfg reset_order
         formats)
fi
sources=$(tests/bench/sources.sh)

# Take the core_clk period of the grade
design=${DESIGN_DESCRIPTION:-design.json}
period=$(python3 scripts/grade.py period "$design")
echo "run_verilator: core_clk at $period ns from $design"

# Build with the options of the sign-off runs
echo "run_verilator: building in $build"
mkdir -p "$build"
start=$(date +%s)
# shellcheck disable=SC2086
if ! verilator --binary --timing -j 3 --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module mammoth_dfe_tb --Mdir "$build" -o bench $sources > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_verilator: the build failed"
  exit 1
fi
echo "run_verilator: built in $(( $(date +%s) - start )) s"

# Run each test and read its verdict from the last lines
failed=0
total=0
for test in "${tests[@]}"; do
  log="$build/run.$test.log"
  # shellcheck disable=SC2086
  "$build/bench" +verilator+seed+1 +test="$test" ${BENCH_ARGS:-} +period_ns="$period" > "$log" 2>&1 || true
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  total=$(echo "$total + ${cpu:-0}" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  figure=$(grep '^FIGURE' "$log" || true)
  printf '%-12s %6s s  %s %s\n' "$test" "${cpu:-?}" "${verdict:-no verdict}" "$figure"
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
    grep 'BENCH FAIL' "$log" | head -n 3
  fi
done
echo "run_verilator: $(( ${#tests[@]} - failed )) passed, $failed failed, $total s of processor time"
[ "$failed" -eq 0 ]
