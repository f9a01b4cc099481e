#!/bin/bash
# Continuous integration steps

# Usage: scripts/ci.sh TARGET... [-- TARGET...]...
# Each group of make targets between -- runs in order, and the groups run
# side by side. A step goes on after a failure. Each group's output is
# printed when every group has ended, then the time of every step and one
# closing line of counts.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Run one group of targets, with a result line for each in its own file
run_group() {
    local group=$1
    shift
    local target start result seconds
    for target in "$@"; do
        echo "ci: make $target"
        start=$(date +%s)
        if make --no-print-directory "$target"; then
            result=pass
        else
            result=FAIL
        fi
        seconds=$(( $(date +%s) - start ))
        echo "ci: make $target: $result in $seconds s"
        printf '%-20s %-5s %6d s\n' "$target" "$result" "$seconds" >> "$work/$group.steps"
    done
}

# Split the arguments into groups
groups=0
count=0
targets=()
start_all=$(date +%s)
launch() {
    if [ ${#targets[@]} -gt 0 ]; then
        groups=$((groups + 1))
        : > "$work/$groups.steps"
        echo "ci: group $groups: ${targets[*]}"
        run_group "$groups" "${targets[@]}" > "$work/$groups.log" 2>&1 &
        targets=()
    fi
}
for argument in "$@"; do
    if [ "$argument" = "--" ]; then
        launch
    else
        targets+=("$argument")
        count=$((count + 1))
    fi
done
launch
wait

# Print each group's output, then the summary
for group in $(seq 1 "$groups"); do
    echo
    echo "ci: output of group $group"
    cat "$work/$group.log"
done
echo
echo "ci: steps and their times"
cat $(seq -f "$work/%g.steps" 1 "$groups")
passed=$(cat $(seq -f "$work/%g.steps" 1 "$groups") | grep -c ' pass ')
failed=$(cat $(seq -f "$work/%g.steps" 1 "$groups") | grep -c ' FAIL ')
echo "ci: total $(( $(date +%s) - start_all )) s"
echo "$passed passed, $failed failed"
if [ $((passed + failed)) -ne "$count" ]; then
    echo "ci: $((passed + failed)) steps reported, $count expected"
    exit 1
fi
[ "$failed" -eq 0 ]
