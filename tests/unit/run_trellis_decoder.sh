#!/bin/sh
# Trellis decoder unit test against the reference model, and the channel context that steps it
#
# Usage: tests/unit/run_trellis_decoder.sh [SEED]
# MEMORY_FILES replaces the memory wrappers and macro models in the build.
set -eu

cd "$(dirname "$0")/../.."
seed=${1:-1}
build=build/unit_trellis
context_build=build/unit_context

# Take the core_clk period of the grade
period=$(python3 scripts/grade.py period "${DESIGN_DESCRIPTION:-design.json}")

# Write the vectors from the model
python3 tests/unit/trellis_vectors.py --seed "$seed" --out tests/cases/unit_trellis --field-check

# Collect the sources
memory_files=${MEMORY_FILES:-"rtl/sram_64x64.sv rtl/sram_128x64.sv rtl/clock_gate.sv rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv tests/unit/ICGx2_ASAP7_75t_L.sv"}
for file in $memory_files; do
    if [ ! -f "$file" ]; then
        echo "run_trellis_decoder: missing $file" >&2
        exit 1
    fi
done

# Build the testbenches
echo "run_trellis_decoder: building in $build and $context_build"
mkdir -p "$build" "$context_build"
verilator --binary --timing --assert --timescale 1ns/1ps --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module trellis_decoder_tb --Mdir "$build" --build-jobs 2 \
    rtl/trellis_branch_metric.sv rtl/trellis_acs.sv rtl/trellis_decoder.sv \
    $memory_files tests/unit/trellis_decoder_tb.sv > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log" >&2
    exit 1
}
verilator --binary --timing --assert --timescale 1ns/1ps --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module channel_context_tb --Mdir "$context_build" --build-jobs 2 \
    rtl/channel_context.sv rtl/pass_control.sv tests/unit/channel_context_tb.sv > "$context_build/build.log" 2>&1 || {
    tail -n 30 "$context_build/build.log" >&2
    exit 1
}

# Run each and require the pass line
failed=0
echo "run_trellis_decoder: running the decoder"
"$build/Vtrellis_decoder_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +period_ns="$period" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
if ! grep -q '^BENCH PASS$' "$build/run.log" || grep -q 'BENCH FAIL\|Assertion failed\|%Error' "$build/run.log"; then
    echo "run_trellis_decoder: decoder FAILED" >&2
    failed=1
fi

echo "run_trellis_decoder: running the channel context over a field and a quarter"
"$context_build/Vchannel_context_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$context_build/run.log" 2>&1 || true
cat "$context_build/run.log"
if ! grep -q '^BENCH PASS$' "$context_build/run.log" || grep -q 'BENCH FAIL\|Assertion failed\|%Error' "$context_build/run.log"; then
    echo "run_trellis_decoder: channel context FAILED" >&2
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "run_trellis_decoder: passed"
