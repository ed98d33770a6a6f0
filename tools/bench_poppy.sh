#!/usr/bin/env bash
# Testbench runs in Poppy, four-state
#
#   tools/bench_poppy.sh [TEST ...]
#
# Makes the named runs of the testbench, or every run, from the sources of
# tests/bench/sources.sh. BENCH_BUILD sets the folder of the logs, BENCH_ARGS
# adds plusargs and BENCH_SEED sets the seed.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench/poppy}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload training blind lock_loss history channels registers reset_fe reset_core reset_cfg reset_order
         formats)
fi
mkdir -p "$build"
tests/bench/sources.sh > "$build/sources.f"

# Take the core_clk period of the grade
design=${DESIGN_DESCRIPTION:-design.json}
period=$(python3 scripts/grade.py period "$design")
echo "bench_poppy: core_clk at $period ns from $design"

failed=0
for test in "${tests[@]}"; do
  log="$build/run.$test.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$build/sources.f" --top mammoth_dfe_tb --seed "${BENCH_SEED:-1}" --threads 1 \
    +test="$test" ${BENCH_ARGS:-} +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  printf '%-12s %6.1f s  %s\n' "$test" "$seconds" "${verdict:-no verdict}"
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|Assertion failed' "$log"; then
    failed=$((failed + 1))
    grep 'BENCH FAIL\|Assertion failed' "$log" | head -n 3
  fi
done
echo "bench_poppy: $(( ${#tests[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
