#!/bin/bash
# Continuous integration steps

# Usage: scripts/ci.sh TARGET...
# Runs each make target in turn, goes on after a failure, and prints the
# time of every step with one closing line of counts.
passed=0
failed=0
report=""
start_all=$(date +%s)
for target in "$@"; do
    echo "ci: make $target"
    start=$(date +%s)
    if make --no-print-directory "$target"; then
        result=pass
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    seconds=$(( $(date +%s) - start ))
    echo "ci: make $target: $result in $seconds s"
    report+=$(printf '%-18s %-5s %6d s' "$target" "$result" "$seconds")$'\n'
done
echo
echo "ci: steps and their times"
printf '%s' "$report"
echo "ci: total $(( $(date +%s) - start_all )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
