#!/bin/bash
# Sign-off slot

# Run a command once one of a few slots is free. Each slot is a lock file,
# held by the command for as long as it runs.
set -uo pipefail
if [ $# -lt 4 ] || [ "$3" != "--" ]; then
    echo "usage: $0 FOLDER SLOTS -- COMMAND..." >&2
    exit 2
fi
folder=$1
slots=$2
shift 3
mkdir -p "$folder"

# Wait for a free slot
waited=0
while true; do
    for slot in $(seq 1 "$slots"); do
        exec 9> "$folder/slot_$slot"
        if flock -n 9; then
            if [ "$waited" -gt 0 ]; then
                echo "signoff slot: slot $slot free after $waited s"
            fi
            "$@"
            exit $?
        fi
    done
    if [ "$waited" -eq 0 ]; then
        echo "signoff slot: all $slots slots taken, waiting"
    fi
    sleep 15
    waited=$((waited + 15))
done
