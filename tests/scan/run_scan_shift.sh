#!/usr/bin/env bash
# Scan shift check of a netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?usage: tests/scan/run_scan_shift.sh NETLIST [FOLDER]}
folder=${2:-build/scan_shift/run}
simulate=${SCAN_SIMULATOR:-tools/scan_shift_sim.sh}
start=$(date +%s)
trap 'echo "run_scan_shift: FAILED on $netlist"' ERR

# Take each chain's clock from the flow's scan settings
domains=${SCAN_DOMAINS:-$(echo 'source flow/settings/scan.tcl
set words {}
foreach {clock chains} $scan_chains { lappend words $clock:[join $chains ,] }
puts [join $words]' | tclsh)}
echo "run_scan_shift: chains by clock: $domains"

# Trace the chains, write the testbench inputs and shift
mkdir -p "$folder"
rm -f "$folder/chains.json" "$folder/cells.v" "$folder/scan_chains.svh" "$folder/sources.f" "$folder/sim.log"
stepping=()
if [ -n "${SCAN_USED_SPARES:-}" ]; then
  stepping=(--used "$SCAN_USED_SPARES" ${SCAN_REFERENCE:+--reference "$SCAN_REFERENCE"})
fi
python3 tests/scan/trace_chains.py "$netlist" --domains "$domains" --json "$folder/chains.json" "${stepping[@]}"
python3 tests/scan/make_bench.py "$folder/chains.json" --out "$folder" --seed "${SCAN_SEED:-1}"
"$simulate" "$folder"
echo "run_scan_shift: passed in $(( $(date +%s) - start )) s"
