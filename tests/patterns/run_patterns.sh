#!/usr/bin/env bash
# Scan pattern simulation of a netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/patterns/run_patterns.sh NETLIST CHAIN_FILE STIL FOLDER [--patterns N] [--seed S]"
netlist=${1:?$usage}
chain_file=${2:?$usage}
stil=${3:?$usage}
folder=${4:?$usage}
shift 4
patterns=${PATTERN_COUNT:-24}
seed=${PATTERN_SEED:-1}
while [ $# -gt 0 ]; do
  case $1 in
    --patterns) patterns=${2:?$usage}; shift 2 ;;
    --seed) seed=${2:?$usage}; shift 2 ;;
    *) echo "$usage"; exit 1 ;;
  esac
done
simulate=${PATTERN_SIMULATOR:-tools/pattern_sim.sh}
start=$(date +%s)
trap 'echo "run_patterns: FAILED on $netlist with $chain_file and $stil"' ERR

# Write the testbench inputs from the chain file and the procedures, then simulate
mkdir -p "$folder"
rm -f "$folder"/*.svh "$folder"/*.mem "$folder"/*.f "$folder"/*.log "$folder/cells.v" "$folder/reference.v"
echo "run_patterns: $netlist, chains from $chain_file, procedures from $stil"
python3 tests/patterns/pattern_bench.py "$netlist" "$chain_file" "$stil" --out "$folder" \
  --patterns "$patterns" --seed "$seed"
PATTERN_SEED=$seed "$simulate" "$folder"
echo "run_patterns: passed in $(( $(date +%s) - start )) s"
