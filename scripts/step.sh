#!/bin/bash
# Timed build step

# Usage: scripts/step.sh LEVEL STEP COMMAND...
# The log goes to build/LEVEL/STEP.log and the wall time to build/LEVEL/times.txt.
level=$1
step=$2
shift 2
mkdir -p "build/$level"
log="build/$level/$step.log"
echo "make: $level $step"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 40 "$log"
    echo "make: $level $step failed after $(( $(date +%s) - start )) s, see $log"
    exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$step $seconds" >> "build/$level/times.txt"
echo "make: $level $step done in $seconds s"
