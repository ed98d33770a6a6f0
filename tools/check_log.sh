#!/bin/sh
# Constraint faults in a tool log

# Fail where a constraint named nothing or was dropped: SDC-002 in synthesis, the STA warnings of
# unknown objects and empty exceptions in layout.
log=$1
if [ ! -f "$log" ]; then
    echo "log check: $log is missing"
    exit 1
fi
faults=$(grep -E '^Warning: \[SDC-002\]|\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log")
if [ -n "$faults" ]; then
    echo "$faults"
    echo "log check: $(echo "$faults" | wc -l) constraint faults in $log"
    exit 1
fi
echo "log check: no constraint faults in $log"
