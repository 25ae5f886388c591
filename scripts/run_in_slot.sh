#!/bin/bash
# Runs a command once one of SLOTS lock files in a folder is free, and holds that slot while it runs, so that at most
# SLOTS such commands run at once. Usage: run_in_slot.sh FOLDER SLOTS COMMAND [ARGUMENT ...]
# The command's own exit status is returned; 75 is kept for a slot that is taken.
folder=$1
slots=$2
shift 2
mkdir -p "$folder"
while true; do
    for slot in $(seq 1 "$slots"); do
        flock -n -E 75 "$folder/slot$slot" "$@"
        status=$?
        if [ $status -ne 75 ]; then
            exit $status
        fi
    done
    sleep 15
done
