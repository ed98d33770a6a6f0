#!/bin/sh
# A2 layout passes: rewire, route and time, with spare buffers added on hold misses
set -eu

patch=$A2_PATCH
flow=$A2_FLOW_DIR
: > "$patch/hold_all.tsv"
for pass in 1 2 3; do
    echo "a2-layout: pass $pass"

    # Edit the A1 netlist and rewire the spares
    python3 eco/a2/edit_netlist.py --def "$A1_FINAL_DEF" $LEF_OPTIONS --spares "$SPARE_TABLE" --a1-used "$A1_USED_SPARES" \
        --hold "$patch/hold_all.tsv" --grade "$GRADE_NAME" --edits "$patch/edits.tsv" --used "$flow/reports/used_spares.tsv" \
        > "$patch/edit.log" 2>&1 || { tail -20 "$patch/edit.log"; exit 1; }
    grep -E '^edit_netlist: (the issue term|spare_c|.* moves from|[0-9]+ pins rewired)' "$patch/edit.log"
    FLOW_DIR=$flow START_DB=$A1_FINAL_DB PATCH_EDITS=$patch/edits.tsv $LAYOUT_COMMAND eco/a1/apply_patch.tcl \
        > "$patch/apply.log" 2>&1 || { tail -20 "$patch/apply.log"; exit 1; }
    grep '^apply_patch: [0-9]' "$patch/apply.log"

    # Cut the moved ends, route the changed nets with the rest held, and mend the joins
    python3 eco/a1/route_prep.py --a0 "$A1_FINAL_DEF" --patched "$flow/patch.def" $LEF_OPTIONS \
        --cut "$patch/patch_cut.def" --jobs "$patch/jobs.tsv" --prune > "$patch/route_prep.log" 2>&1 \
        || { tail -20 "$patch/route_prep.log"; exit 1; }
    cat "$patch/route_prep.log"
    PATCH_DIR=$patch $LAYOUT_COMMAND eco/a1/route_patch.tcl > "$patch/route.log" 2>&1 \
        || { tail -20 "$patch/route.log"; exit 1; }
    python3 eco/a1/splice.py --patched "$patch/patch_cut.def" --routed "$patch/routed_jobs.def" \
        --jobs "$patch/jobs.tsv" --output "$patch/routed.def"
    PATCH_DIR=$patch $LAYOUT_COMMAND eco/a1/repair_patch.tcl > "$patch/repair.log" 2>&1 \
        || { tail -20 "$patch/repair.log"; exit 1; }
    grep -E 'Number of violations' "$patch/repair.log" | tail -1
    python3 eco/a1/splice.py --replace --patched "$patch/routed.def" --routed "$patch/repaired_jobs.def" \
        --jobs "$patch/jobs.tsv" --output "$patch/repaired.def"
    ROUTED_DEF=$patch/repaired.def ROUTED_DB=$flow/route.odb $LAYOUT_COMMAND eco/a1/read_routed.tcl \
        > "$patch/read.log" 2>&1 || { tail -20 "$patch/read.log"; exit 1; }

    # Time the result and collect the patch pins that miss hold
    FLOW_DIR=$flow START_DB=$flow/route.odb CORNERS="slow fast" USED_SPARES=$flow/reports/used_spares.tsv \
        PATCH_EDITS=$patch/edits.tsv $LAYOUT_COMMAND eco/a2/final_a2.tcl > "$flow/final.log" 2>&1 \
        || { tail -20 "$flow/final.log"; exit 1; }
    grep -E '^final_a2: (slow|fast) setup|^final_a2: hold|^change_timing: .* (endpoints|worst)' "$flow/final.log"
    if [ ! -s "$patch/hold_pins.tsv" ]; then
        grep '^final_a2: .*written' "$flow/final.log"
        exit 0
    fi
    cat "$patch/hold_pins.tsv" >> "$patch/hold_all.tsv"
done
echo "a2-layout: patch pins still miss hold after three passes"
exit 1
