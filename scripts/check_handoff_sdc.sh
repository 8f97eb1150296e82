#!/bin/bash
# Hand-off constraints without the sign-off helper
# Arguments: the hand-off folder, a folder for logs, then the constraint files.

set -o pipefail
folder=$1
logs=$2
shift 2
mkdir -p "$logs"
failed=0

for sdc in "$@"; do
    name=$(basename "$sdc")
    echo "handoff-sdc: $name"

    # Refuse any trace of the helper
    if grep -n -E 'signoff|sdc\.tcl|at_mean_arrival|mean_clock_arrival|clock_tree_built|reference_pin' "$sdc"; then
        echo "handoff-sdc: FAIL $name still leans on the sign-off helper"
        failed=1
        continue
    fi

    # Read it in a plain session at its own corner
    corner=${name#srh_top_}
    corner=${corner%%.*}
    log=$logs/read_$name.log
    if ! env HANDOFF_DIR="$folder" HANDOFF_CORNER="$corner" HANDOFF_SDC="$sdc" \
            openroad -exit -no_splash -no_init -threads 4 scripts/read_handoff_sdc.tcl > "$log" 2>&1; then
        tail -20 "$log"
        echo "handoff-sdc: FAIL $name does not read, see $log"
        failed=1
        continue
    fi
    if sed -n '/^handoff-sdc: reading/,$p' "$log" | grep -E '^\[(WARNING|ERROR)|^Error'; then
        echo "handoff-sdc: FAIL $name reads with warnings, see $log"
        failed=1
        continue
    fi
    grep '^worst slack' "$log" | sed "s/^/handoff-sdc: $name /"
done

if [ $failed != 0 ]; then
    exit 1
fi
echo "handoff-sdc: $# files stand alone"
