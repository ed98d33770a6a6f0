#!/usr/bin/env bash
# Floorplan check on faulty copies
set -euo pipefail

usage="usage: check_floorplan_faults.sh PLACED_DEF OUTPUT_DIR [--used TABLE --floorplan DEF --reference DEF --cases DIR]"
if [[ $# -lt 2 ]]; then
    echo "$usage" >&2
    exit 2
fi
placed=$1
output=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
floorplan=$(dirname "$placed")/floorplan.def
used=
reference=()
more_cases=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --used) used=$2 ;;
        --floorplan) floorplan=$2 ;;
        --reference) reference=(--reference "$2") ;;
        --cases) more_cases+=("$2"/*.txt) ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
    shift 2 || { echo "$usage" >&2; exit 2; }
done
stepping=("${reference[@]}")
if [[ -n $used ]]; then
    stepping+=(--used "$used")
fi
mkdir -p "$output"

# Check the design as placed
echo "check_floorplan_faults: checking $placed"
if ! python3 "$root/scripts/check_floorplan.py" --floorplan "$floorplan" "${stepping[@]}" "$placed" | tee "$output/placed.log"; then
    echo "check_floorplan_faults: $placed fails the check"
    exit 1
fi

# Check one faulty copy for each case, which must fail the checks that the case expects. A stepping's
# layout also takes the cases of its used spares, which write a faulty copy of the used table too.
cases=("$root/tests/cases/floorplan_faults.txt" "$root"/tests/cases/spare_faults/*.txt)
if [[ -n $used ]]; then
    cases+=("$root"/tests/cases/a1_spare_faults/*.txt)
fi
cases+=("${more_cases[@]}")
missed=0
for case in "${cases[@]}"; do
    name=$(basename "$case" .txt)
    faulty=$output/$name.def
    mapfile -t expected < <(sed -n 's/^expect //p' "$case")
    if [[ ${#expected[@]} -eq 0 ]]; then
        echo "check_floorplan_faults: $case names no check to fail"
        exit 1
    fi
    checks=$(printf '%s, ' "${expected[@]}")
    echo "check_floorplan_faults: $name must fail ${checks%, }"
    faulty_args=("$placed" "$case" "$faulty")
    check_args=("${reference[@]}")
    if [[ -n $used ]]; then
        faulty_args+=("$used" "$output/$name.used.tsv")
        check_args+=(--used "$output/$name.used.tsv")
    fi
    python3 "$root/scripts/faulty_def.py" "${faulty_args[@]}" > "$output/$name.faulty.log"
    if python3 "$root/scripts/check_floorplan.py" --floorplan "$floorplan" "${check_args[@]}" "$faulty" > "$output/$name.log"; then
        echo "check_floorplan_faults: $name passed, but it must fail"
        missed=$((missed + 1))
        continue
    fi
    grep '^FAIL' "$output/$name.log" | sed 's/^/    /' || true
    for check in "${expected[@]}"; do
        if ! grep -q "^FAIL  $check:" "$output/$name.log"; then
            echo "check_floorplan_faults: $name does not fail $check"
            missed=$((missed + 1))
        fi
    done

    # Drop the faulty copy, which is as large as the design
    rm -f "$faulty"
done

if [[ $missed -gt 0 ]]; then
    echo "check_floorplan_faults: $missed faults were missed, see $output"
    exit 1
fi
echo "check_floorplan_faults: the design passes, and each of ${#cases[@]} faulty copies fails as it must"
