#!/usr/bin/env bash
# CI step runner
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run each step and keep its log
for step in "$@"; do
    echo "CI step: $step"
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "CI step: $step passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$step")
        echo "CI step: $step FAILED in $(( $(date +%s) - start )) s; last lines of build/ci/$step.log:"
        tail -n 30 "build/ci/$step.log" | sed 's/^/    /'
    fi
done

for step in "${failures[@]}"; do
    echo "failed: $step"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
