#!/bin/sh
# Input stage and register port unit tests
#
# Usage: tests/unit/run_ports.sh [input_stage] [register_port]
# RTL_DIR replaces rtl/ as the source of the units under test, SEED reseeds the benches.
set -eu

cd "$(dirname "$0")/../.."
rtl=${RTL_DIR:-rtl}
seed=${SEED:-1}
benches=${*:-"input_stage register_port"}

command -v verilator >/dev/null 2>&1 || {
    echo "run_ports: verilator is not installed" >&2
    exit 1
}

failed=""
for bench in $benches; do
    case $bench in
        input_stage)
            sources="$rtl/sync_2ff.sv $rtl/reset_sync.sv $rtl/input_stage.sv"
            ;;
        register_port)
            sources="$rtl/sync_2ff.sv $rtl/reset_sync.sv $rtl/register_port.sv"
            ;;
        *)
            echo "run_ports: unknown bench $bench" >&2
            exit 1
            ;;
    esac
    build=build/unit_$bench${RTL_DIR:+_$(basename "$rtl")}

    # Build the testbench
    echo "run_ports: building $bench from $rtl in $build"
    mkdir -p "$build"
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "${bench}_tb" --Mdir "$build" \
        $sources "tests/unit/${bench}_tb.sv" > "$build/build.log" 2>&1; then
        tail -n 30 "$build/build.log" >&2
        failed="$failed $bench"
        continue
    fi

    # Run it and require the pass line
    echo "run_ports: running $bench (seed $seed)"
    "$build/V${bench}_tb" "+verilator+seed+$seed" > "$build/run.log" 2>&1 || true
    cat "$build/run.log"
    if [ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" != "BENCH PASS" ] ||
        grep -q 'BENCH FAIL\|Assertion failed\|%Error' "$build/run.log"; then
        echo "run_ports: $bench FAILED" >&2
        failed="$failed $bench"
    else
        echo "run_ports: $bench passed"
    fi
done

if [ -n "$failed" ]; then
    echo "run_ports: failed:$failed" >&2
    exit 1
fi
echo "run_ports: all passed"
