#!/bin/sh
# A1 layout passes: map, rewire, route and time, with spare buffers added on hold misses
set -eu

patch=$A1_PATCH
flow=$A1_FLOW_DIR
: > "$patch/hold_all.tsv"
for pass in 1 2 3; do
    echo "a1-layout: pass $pass"
    hold_option=""
    if [ -s "$patch/hold_all.tsv" ]; then
        hold_option="--hold $patch/hold_all.tsv"
    fi

    # Map the patch onto spares and rewire them
    python3 eco/a1/plan_patch.py --def "$A0_FINAL_DEF" --spares "$SPARE_TABLE" $LEF_OPTIONS $hold_option \
        --plan "$patch/plan.json" --netlist "$patch/a1_patch_mapped.v" --edits "$patch/edits.tsv" \
        --used "$flow/reports/used_spares.tsv" --grade "$GRADE_NAME" > "$patch/plan.log" 2>&1 \
        || { tail -20 "$patch/plan.log"; exit 1; }
    grep -E '^plan_patch: (spares used|[0-9]+ clusters|patch nets|[0-9]+ spare buffers)' "$patch/plan.log"
    FLOW_DIR=$flow START_DB=$A0_FINAL_DB PATCH_EDITS=$patch/edits.tsv $LAYOUT_COMMAND eco/a1/apply_patch.tcl \
        > "$patch/apply.log" 2>&1 || { tail -20 "$patch/apply.log"; exit 1; }
    grep '^apply_patch: [0-9]' "$patch/apply.log"

    # Cut the moved ends, route the changed nets with the rest held, and mend the joins
    python3 eco/a1/route_prep.py --a0 "$A0_FINAL_DEF" --patched "$flow/patch.def" $LEF_OPTIONS \
        --cut "$patch/patch_cut.def" --jobs "$patch/jobs.tsv" > "$patch/route_prep.log" 2>&1 \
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
        PATCH_EDITS=$patch/edits.tsv $LAYOUT_COMMAND eco/a1/final_a1.tcl > "$flow/final.log" 2>&1 \
        || { tail -20 "$flow/final.log"; exit 1; }
    grep -E '^final_a1: (slow|fast) setup|^final_a1: hold' "$flow/final.log"
    if [ ! -s "$patch/hold_pins.tsv" ]; then
        grep '^final_a1: .*written' "$flow/final.log"
        exit 0
    fi
    cat "$patch/hold_pins.tsv" >> "$patch/hold_all.tsv"
done
echo "a1-layout: patch pins still miss hold after three passes"
exit 1
