#!/usr/bin/env bash
# Pattern simulation and procedure check on faulty copies
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/patterns/run_faults.sh NETLIST CHAIN_FILE STIL FOLDER [CAPTURE_SDC ATSPEED_SDC]"
netlist=${1:?$usage}
chain_file=${2:?$usage}
stil=${3:?$usage}
folder=${4:?$usage}
capture_sdc=${5:-}
atspeed_sdc=${6:-}
patterns=${PATTERN_COUNT:-24}
seed=${PATTERN_SEED:-1}
start=$(date +%s)
for path in "$netlist" "$chain_file" "$stil"; do
  if [ ! -f "$path" ]; then
    echo "run_faults: no file at $path"
    exit 1
  fi
done
mkdir -p "$folder"
rm -f "$folder"/*.txt "$folder"/*.stil "$folder"/*.sdc "$folder"/*.log
failures=0
verdicts=()

# Write the faulty copies of the chain file and the procedure
python3 tests/patterns/make_faults.py "$netlist" "$chain_file" "$stil" --out "$folder" \
  --patterns "$patterns" --seed "$seed"

# Run one case; a faulty case must fail in the simulation itself, with its verdict line
run_case() {
  local name=$1 chains=$2 procedure=$3 expected=$4 status=0
  echo "run_faults: case $name, expected to $expected"
  tests/patterns/run_patterns.sh "$netlist" "$chains" "$procedure" "$folder/$name" --patterns "$patterns" \
    --seed "$seed" > "$folder/$name.log" 2>&1 || status=$?
  grep -E '^patterns: miss' "$folder/$name.log" | head -3 || true
  grep -E '^patterns: (chain test|all chains)|PATTERNS (PASS|FAIL)|pattern_bench: capture_core_clk' "$folder/$name.log" || true
  if [ "$expected" = pass ] && [ "$status" -eq 0 ] && grep -q '^PATTERNS PASS' "$folder/$name/tester.log"; then
    verdicts+=("$name: passed, as it must")
  elif [ "$expected" = fail ] && [ "$status" -ne 0 ] && grep -q 'PATTERNS FAIL' "$folder/$name/tester.log" 2>/dev/null; then
    verdicts+=("$name: failed, as it must")
  else
    verdicts+=("$name: did not $expected (exit code $status)")
    failures=$((failures + 1))
  fi
}

run_case good "$chain_file" "$stil" pass
run_case swapped_cells "$folder/swapped_chains.txt" "$stil" fail
run_case flipped_inversion "$folder/flipped_chains.txt" "$stil" fail
run_case capture_scan_en "$chain_file" "$folder/capture_scan_en.stil" fail

# Check the procedure against the mode constraints; stand-ins hold the case values when none are given
if [ -z "$capture_sdc" ] || [ -z "$atspeed_sdc" ]; then
  capture_sdc=$folder/capture_stand_in.sdc
  atspeed_sdc=$folder/atspeed_stand_in.sdc
  printf 'set_case_analysis 1 [get_ports {test_mode}]\n' > "$capture_sdc"
  printf 'set_case_analysis 0 [get_ports {scan_en}]\nset_case_analysis 1 [get_ports {test_mode}]\n' > "$atspeed_sdc"
  echo "run_faults: no constraints given, the procedure check reads stand-ins with the case values of the modes"
fi
check_case() {
  local name=$1 procedure=$2 expected=$3 status=0
  echo "run_faults: procedure check $name, expected to $expected"
  python3 tests/patterns/check_procedure.py "$procedure" "$capture_sdc" "$atspeed_sdc" > "$folder/$name.log" 2>&1 \
    || status=$?
  grep -E 'check_procedure: (test_mode|scan_en|no |.*cannot)|PROCEDURE CHECK' "$folder/$name.log" || true
  if { [ "$expected" = pass ] && [ "$status" -eq 0 ]; } || { [ "$expected" = fail ] && [ "$status" -ne 0 ] \
      && grep -q '^PROCEDURE CHECK FAIL' "$folder/$name.log"; }; then
    verdicts+=("procedure $name: ${expected}ed, as it must")
  else
    verdicts+=("procedure $name: did not $expected (exit code $status)")
    failures=$((failures + 1))
  fi
}
check_case good "$stil" pass
check_case capture_test_mode "$folder/capture_test_mode.stil" fail
check_case capture_scan_en "$folder/capture_scan_en.stil" fail

# Report
for verdict in "${verdicts[@]}"; do
  echo "run_faults: $verdict"
done
echo "run_faults: $(( $(date +%s) - start )) s"
if [ "$failures" -ne 0 ]; then
  echo "PATTERN FAULTS FAIL: $failures of ${#verdicts[@]} cases"
  exit 1
fi
echo "PATTERN FAULTS PASS: ${#verdicts[@]} cases"
