#!/usr/bin/env bash
# Scan shift check on faulty netlist copies
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?usage: tests/scan/run_faults.sh NETLIST [FOLDER]}
folder=${2:-build/scan_shift/faults}
mkdir -p "$folder"

# Trace the netlist as it is, for the flops to alter
echo "run_faults: checking $netlist as it is"
tests/scan/run_scan_shift.sh "$netlist" "$folder/good" > "$folder/good.log" 2>&1 || {
  tail -n 20 "$folder/good.log"
  echo "run_faults: $netlist fails as it is"
  exit 1
}

spares=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("spares", 0))' "$folder/good/chains.json")
echo "run_faults: $spares spare flip-flops in $netlist as it is"

# Each case is a name, the verdict it must get and the change. An inverter in a link is no fault,
# and the chain must pass with its inversion turned. A spare flop renamed without its spare_ prefix,
# and a spare flop clocked by a real clock, are scan flops on no chain and must fail; the two cases
# need spare flops and are skipped on a netlist without them.
cases=(
  "cut_si fail --cut-si 2:500"
  "tie_se fail --tie-se 3:400"
  "swap_domains fail --swap 1:300 6:300"
  "gate_closed fail --close-gate 4:600"
  "inverter pass --invert-si 5:17"
  "spare_renamed fail --unspare 21"
  "spare_clocked fail --clock-spare 46 0:100"
)

# With a stepping's used spares, a used spare flop taken off its chain and a chain cut at the SI of the
# first used spare flop must fail too
if [ -n "${SCAN_USED_SPARES:-}" ]; then
  cases+=(
    "used_off_chain fail --bypass used:0"
    "patch_cut fail --cut-si used:0"
  )
fi
wrong=0
skipped=0
for entry in "${cases[@]}"; do
  read -r name expected change <<< "$entry"
  if [[ $name == spare_* && $spares -eq 0 ]]; then
    printf 'run_faults: %-13s skipped, the netlist has no spare flip-flops\n' "$name"
    skipped=$((skipped + 1))
    continue
  fi
  # shellcheck disable=SC2086
  python3 tests/scan/alter_netlist.py "$netlist" "$folder/good/chains.json" "$folder/$name.v" $change
  if tests/scan/run_scan_shift.sh "$folder/$name.v" "$folder/$name" > "$folder/$name.log" 2>&1; then
    verdict=pass
  else
    verdict=fail
  fi
  reason=$(grep -h -m 2 -E 'FAULT|FAIL,' "$folder/$name.log" | head -n 2 | cut -c 1-160 || true)
  printf 'run_faults: %-13s %s (must %s)\n' "$name" "$verdict" "$expected"
  [ -n "$reason" ] && echo "$reason" | sed 's/^/    /'
  if [ "$verdict" != "$expected" ]; then
    wrong=$((wrong + 1))
  fi
done
run=$(( ${#cases[@]} - skipped ))
echo "run_faults: $(( run - wrong )) of $run cases got their verdict$([ "$skipped" -eq 0 ] || echo ", $skipped skipped")"
[ "$wrong" -eq 0 ]
