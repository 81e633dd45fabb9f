#!/bin/bash
# ============================================================================
# ci.sh: checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
THREADS=${THREADS:-4}

# Each step runs in the background with its own log; the summary counts
# a step as passed only on exit status 0.
declare -A pids
step() {
    local name=$1
    shift
    ( "$@" ) > build/ci/$name.log 2>&1 &
    pids[$name]=$!
}

# ============================================================================
# Bench and RTL checks
# ============================================================================

step bench_atu      signoff run signoff/atu.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_bench_atu
step bench_atu_lane signoff run signoff/atu_lane.toml --only lock,design,bench -j 2 --out build/signoff/ci_bench_atu_lane

# ============================================================================
# Partition flow to global placement, then the top's synthesis
# ============================================================================

# The top's synthesis reads the partition's placed views, so it waits for
# the partition's flow; the two never run make in one build folder at once.
flow() {
    make place-lane NUM_CORES=$THREADS || return 1

    lane_checks() {
        signoff run signoff/atu_lane.toml --early build/flow/atu_lane/results/asap7/atu_lane/base/3_place.odb \
            -j 2 --out build/signoff/ci_early_atu_lane &&
        BLOCK=atu_lane openroad -exit -no_init scripts/check_floorplan.tcl &&
        openroad -exit -no_init tests/faults/misplace_pin.tcl &&
        if BLOCK=atu_lane PLACED_DB=build/faults/atu_lane_misplaced_pin.odb \
               openroad -exit -no_init scripts/check_floorplan.tcl; then
            echo "check_floorplan.tcl passed a misplaced pin"
            false
        else
            echo "check_floorplan.tcl rejected the misplaced pin, as it must"
        fi
    }
    lane_checks > build/ci/lane_checks.log 2>&1 &
    local lane_pid=$!

    # The partition is not routed here, so the top is synthesized against
    # its early views.
    make synth-top LANE_VIEWS_STAGE=placed-views NUM_CORES=$THREADS &&
    signoff run signoff/atu.toml --early build/flow/atu/results/asap7/atu/base/1_synth.v \
        -j $THREADS --out build/signoff/ci_early_atu
    local top_status=$?

    wait $lane_pid
    local lane_status=$?
    cat build/ci/lane_checks.log
    [ $top_status -eq 0 ] && [ $lane_status -eq 0 ]
}
step flow flow

# ============================================================================
# Summary
# ============================================================================

passed=0
failed=0
for name in bench_atu bench_atu_lane flow; do
    if wait ${pids[$name]}; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (build/ci/$name.log)"
        tail -30 build/ci/$name.log
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
