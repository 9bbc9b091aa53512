#!/usr/bin/env bash
# Full build and sign-off (make signoff), in three phases. The top's base layout needs only the
# partition's routed views, so it is built while the partition's ECO rounds and sign-off run;
# the partition's scan simulation runs beside the top's sign-off. Each step's log is
# build/ci/STEP.log, as for make ci, and the summary names every failed step.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
status=0

lanes() {
    # Run each argument (a quoted list of steps) as a lane of its own, and wait for all
    local pids=() names=() index=0
    for lane in "$@"; do
        index=$((index + 1))
        # shellcheck disable=SC2086
        tests/run_ci.sh $lane > "build/ci/lane$index.out" 2>&1 &
        pids+=($!)
        names+=("$lane")
    done
    for index in "${!pids[@]}"; do
        if ! wait "${pids[$index]}"; then
            status=1
        fi
        echo "lane: ${names[$index]}"
        sed 's/^/    /' "build/ci/lane$((index + 1)).out"
    done
}

echo "signoff: phase 1, the partition's base layout and views"
tests/run_ci.sh flow-stream-final flow-stream-abstract || status=1

echo "signoff: phase 2, the partition's ECO and sign-off beside the top's base layout"
lanes "flow-stream-eco-reroute flow-stream-eco-round2 flow-stream-eco-views signoff-stream" \
      "flow-top-final"

echo "signoff: phase 3, the top's ECO and sign-off, scan simulation, checks and hand-off"
tests/run_ci.sh flow-top-eco-steps || status=1
lanes "signoff-top" "signoff-scan-sim"
tests/run_ci.sh signoff-checks handoff || status=1

if [ "$status" -eq 0 ]; then
    echo "signoff: every step passed"
else
    echo "signoff: some steps failed (see the lines above)"
fi
exit "$status"
