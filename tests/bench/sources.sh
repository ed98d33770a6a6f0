#!/usr/bin/env bash
# Testbench source list
#
# Prints the sources of the testbench build, one a line, relative to the
# project root: the RTL of rtl/files.f, the memory models, the clock-gate cell
# model and the testbench. BENCH_FILES names a list that replaces the RTL and
# models, CELL_MODELS the cell models.
set -euo pipefail
cd "$(dirname "$0")/../.."

# Resolve a listed file from the root or from rtl/
resolve() {
  if [ -f "$1" ]; then
    echo "$1"
  elif [ -f "rtl/$1" ]; then
    echo "rtl/$1"
  else
    echo "sources: $1 not found" >&2
    exit 1
  fi
}

if [ -n "${BENCH_FILES:-}" ]; then
  sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$BENCH_FILES"
else
  if [ ! -f rtl/files.f ]; then
    echo "sources: rtl/files.f is missing" >&2
    exit 1
  fi
  sed -e 's/#.*//' -e '/^[[:space:]]*$/d' rtl/files.f | while read -r file; do resolve "$file"; done
  ls rtl/models/*.sv
  for file in ${CELL_MODELS:-tests/unit/ICGx2_ASAP7_75t_L.sv}; do resolve "$file"; done
fi
echo tb/mammoth_dfe_tb.sv
