#!/usr/bin/env bash
# CI step runner
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Hash the committed inputs of the build, so that a later run can tell whether a step's
# earlier pass still holds. Uncommitted changes give a hash that no stamp matches. No
# layout step reads the tests, the sign-off configurations and pending list or the model
# (the flow reads the design descriptions for its file lists), and the partition's layout
# steps read neither the top's RTL, flow, constraints and hand-off scripts, so a change to
# those alone leaves the stamps of the layout steps valid. Every other step hashes the
# whole set.
layout_only=(':!tests' ':!signoff' ':!model')
stream_layout_only=("${layout_only[@]}" ':!rtl/top' ':!flow/fte_top' ':!flow/top.mk'
                    ':!flow/handoff' ':!flow/handoff.mk' ':!constraints/fte_top_*')
inputs_hash() {
    local paths=(rtl flow constraints signoff tests designs views model Makefile
                 ':!tests/run_ci.sh' ':!tests/run_signoff.sh' "$@")
    {
        git ls-files -s -- "${paths[@]}"
        git status --porcelain -- "${paths[@]}"
    } 2>&1 | sha256sum | cut -d' ' -f1
}
step_hash() {
    case "$1" in
        flow-stream-final|flow-stream-abstract|flow-stream-eco-reroute|flow-stream-eco-round2|flow-stream-eco-views)
            inputs_hash "${stream_layout_only[@]}" ;;
        flow-top-final|flow-top-eco-round1|flow-top-eco-round2)
            inputs_hash "${layout_only[@]}" ;;
        *)
            inputs_hash ;;
    esac
}

# With STEP_RESUME=1, a step whose stamp (build/ci/STEP.done) holds the current hash passed
# in an earlier run of the same inputs and is not run again. Each passed step writes its
# stamp, and each step removes it before it runs.

# Run each step and keep its log
for step in "$@"; do
    stamp="build/ci/$step.done"
    hash=$(step_hash "$step")
    if [ "${STEP_RESUME:-0}" = 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
        passed=$((passed + 1))
        echo "CI step: $step passed in an earlier run of the same inputs ($stamp)"
        continue
    fi
    rm -f "$stamp"
    echo "CI step: $step"
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        passed=$((passed + 1))
        echo "$hash" > "$stamp"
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
