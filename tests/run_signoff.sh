#!/usr/bin/env bash
# Full build and sign-off (make signoff), in four phases. The top's base layout needs only the
# partition's routed views, so it is built while the partition's ECO rounds run; the
# partition's sign-off runs beside the top's ECO, and the top's sign-off beside the scan
# simulation, the flat timing and figure checks and the four-state check of the final netlists. Each lane pins its thread count
# (FLOW_THREADS for flow steps, JOBS for signoff), so that the lanes of a phase fill the
# machine's 15 cores without oversubscribing them and every run repeats exactly. Each step's
# log is build/ci/STEP.log, as for make ci, and the summary names every failed step.
# With STEP_RESUME=1, a step that passed in an earlier run of the same committed inputs
# is not run again (tests/run_ci.sh), so a run stopped part way can go on from there.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
status=0

lanes() {
    # Run each argument (settings, then a list of steps) as a lane of its own, and wait for all
    local pids=() names=() index=0
    for lane in "$@"; do
        index=$((index + 1))
        # A lane is "VARIABLE=VALUE ... step step ...": the settings go to the environment
        # shellcheck disable=SC2086
        env $lane > "build/ci/lane$index.out" 2>&1 &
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
FLOW_THREADS=14 tests/run_ci.sh flow-stream-final flow-stream-abstract || status=1

echo "signoff: phase 2, the partition's ECO rounds beside the top's base layout"
lanes "FLOW_THREADS=8 tests/run_ci.sh flow-stream-eco-reroute flow-stream-eco-round2 flow-stream-eco-views" \
      "FLOW_THREADS=7 tests/run_ci.sh flow-top-final"

echo "signoff: phase 3, the top's ECO beside the partition's sign-off"
lanes "FLOW_THREADS=12 tests/run_ci.sh flow-top-eco-round1 flow-top-eco-round2" \
      "JOBS=3 tests/run_ci.sh signoff-stream"

# Memory: in the make signoff run of 8dc9662 the kernel killed the top's sign-off (11.5 GB in
# the signoff process, 8 GB in an openroad session it ran) while the flat timing (7 GB) and
# the four-state check's three simulations (13 GB) ran beside it on the 47 GB machine, so the
# four-state check now follows the flat checks.
echo "signoff: phase 4, the top's sign-off beside scan simulation and the flat checks, then hand-off"
lanes "JOBS=8 tests/run_ci.sh signoff-top signoff-pll" \
      "tests/run_ci.sh signoff-scan-sim" \
      "tests/run_ci.sh signoff-flat-timing signoff-figures signoff-fourstate"
tests/run_ci.sh handoff || status=1

if [ "$status" -eq 0 ]; then
    echo "signoff: every step passed"
else
    echo "signoff: some steps failed (see the lines above)"
fi
exit "$status"
