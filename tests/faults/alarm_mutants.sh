#!/usr/bin/env bash
# Parity fault test on every mutant of the ALARMS[2] path
#
# Usage: alarm_mutants.sh FOLDER TOP VERDICT FILE...
# A mutant is caught when the test runs to its verdict and fails. The script exits 0 only when every one is caught.

set -u
folder=$1 top=$2 verdict=$3
shift 3

names=$(python3 tests/faults/mutants.py list alarm) || exit 2
[ -n "$names" ] || { echo "no mutants listed"; exit 2; }
total=0 caught=0 missed="" errors=""
for name in $names; do
    total=$((total + 1))
    bash tests/faults/run.sh "$folder/$name" "$name" "$top" "$verdict" "$@"
    status=$?
    description=$(python3 tests/faults/mutants.py describe "$name")
    if [ "$status" -eq 1 ]; then
        caught=$((caught + 1))
        first=$(grep -m1 'ERROR: ' "$folder/$name/sim.log" | sed 's/^\[[0-9]*\] ERROR: //')
        printf '%-24s CAUGHT  %s\n%-24s         first failure: %s\n' "$name" "$description" "" "$first"
    elif [ "$status" -eq 0 ]; then
        missed="$missed $name"
        printf '%-24s MISSED  %s\n' "$name" "$description"
    else
        errors="$errors $name"
        printf '%-24s ERROR   %s (no verdict, see %s)\n' "$name" "$description" "$folder/$name/sim.log"
    fi
done
echo "mutants: $caught of $total caught${missed:+; missed:$missed}${errors:+; no verdict:$errors}"
[ "$caught" -eq "$total" ]
