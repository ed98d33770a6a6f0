#!/bin/sh
# Equalizer core unit test against the reference model
#
# Usage: tests/unit/run_equalizer.sh [CASE ...]
# LENGTH sets the symbols a channel (2960), JOBS the build jobs (3).
set -eu

cd "$(dirname "$0")/../.."
build=build/unit_equalizer
length=${LENGTH:-2960}
jobs=${JOBS:-3}
cases=${*:-"single four registers noisy lanes12 flush reset"}

core_files="rtl/ff_lane.sv rtl/fb_lane.sv rtl/adder_tree.sv rtl/slicer_error.sv rtl/scheduler.sv
    rtl/coefficient_access.sv rtl/coefficient_port.sv rtl/pass_control.sv rtl/channel_context.sv
    rtl/history_control.sv rtl/memory_sweep.sv rtl/equalizer.sv"
other_files="rtl/trellis_branch_metric.sv rtl/trellis_acs.sv rtl/trellis_decoder.sv
    rtl/sram_64x64.sv rtl/sram_128x64.sv rtl/clock_gate.sv rtl/models/fakeregfile_64x64.sv
    rtl/models/fakeregfile_128x64.sv tests/unit/ICGx2_ASAP7_75t_L.sv"
for file in $core_files $other_files; do
    if [ ! -f "$file" ]; then
        echo "run_equalizer: missing $file" >&2
        exit 1
    fi
done

# Take the core_clk period of the grade
period=$(python3 scripts/grade.py period "${DESIGN_DESCRIPTION:-design.json}")

# Write the vectors from the model
echo "run_equalizer: writing vectors of $length symbols a channel"
python3 tests/unit/equalizer_passes.py --out "$build/cases" --length "$length" --only $cases

# Build one bench for each lane count
build_bench() {
    lanes=$1
    echo "run_equalizer: building the bench with $lanes lanes"
    mkdir -p "$build/lanes$lanes"
    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -GFB_LANES="$lanes" --top-module equalizer_tb --Mdir "$build/lanes$lanes" --build-jobs "$jobs" \
        $core_files $other_files tests/unit/equalizer_tb.sv > "$build/lanes$lanes/build.log" 2>&1 || {
        tail -n 30 "$build/lanes$lanes/build.log" >&2
        exit 1
    }
}

failed=0
built=""
for name in $cases; do
    case $name in
        lanes12) lanes=12 ;;
        *) lanes=16 ;;
    esac
    case " $built " in
        *" $lanes "*) ;;
        *) build_bench "$lanes"; built="$built $lanes" ;;
    esac
    case $name in
        registers) args="+throttle=20 +out_stall=30 +read_rate=20" ;;
        four) args="+out_stall=60" ;;
        lanes12) args="+out_stall=99 +throttle=30" ;;
        *) args="" ;;
    esac
    echo "run_equalizer: running $name"
    "$build/lanes$lanes/Vequalizer_tb" +case="$build/cases/$name" $args +period_ns="$period" \
        > "$build/$name.log" 2>&1 || true
    grep -v '^equalizer_tb: cycle [0-9]* channel' "$build/$name.log" | tail -n 12
    if ! grep -q '^BENCH PASS$' "$build/$name.log" || grep -q 'BENCH FAIL\|Assertion failed\|%Error' "$build/$name.log"; then
        echo "run_equalizer: $name FAILED"
        failed=$((failed + 1))
    else
        echo "run_equalizer: $name passed"
    fi
done
if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "run_equalizer: all passed"
