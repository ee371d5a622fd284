#!/usr/bin/env bash
# One run of a fault test
#
# Usage: run.sh FOLDER MUTANT TOP VERDICT FILE...
# FAULTS_SIM, FAULTS_TIMEOUT and DESIGN_JSON come from the environment, and MUTANT "none" runs the design itself.
# Exit 0 means the test passed, 1 that it ran to its verdict and failed, 2 that it gave no verdict.

set -u
folder=$1 mutant=$2 top=$3 verdict=$4
shift 4

rm -rf "$folder" && mkdir -p "$folder" || exit 2
: "${FAULTS_SIM:?the simulator command is not set}" "${FAULTS_TIMEOUT:?}" "${DESIGN_JSON:?}"

# Build the mutant and the file list
if ! python3 tests/faults/mutants.py make "$mutant" "$DESIGN_JSON" "$folder" > "$folder/mutant.log" 2>&1; then
    cat "$folder/mutant.log"
    echo ERROR > "$folder/result"
    exit 2
fi
if ! python3 scripts/sim_files.py "$folder/design.json" "$@" > "$folder/files.f" 2> "$folder/files.log"; then
    cat "$folder/files.log"
    echo ERROR > "$folder/result"
    exit 2
fi

# Run the test and judge its verdict line
timeout "$FAULTS_TIMEOUT" $FAULTS_SIM -f "$folder/files.f" --top "$top" --seed 1 > "$folder/sim.log" 2>&1
status=$?
echo "$status" > "$folder/sim.status"

if [ "$status" -eq 0 ] && grep -qx "$verdict PASS" "$folder/sim.log" && ! grep -qx "$verdict FAIL" "$folder/sim.log"; then
    echo PASS > "$folder/result"
    exit 0
elif [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -qx "$verdict FAIL" "$folder/sim.log"; then
    echo FAIL > "$folder/result"
    exit 1
fi
[ "$status" -eq 124 ] && echo "time limit of $FAULTS_TIMEOUT s reached" >> "$folder/sim.log"
echo ERROR > "$folder/result"
exit 2
