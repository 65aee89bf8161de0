#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on each and then
# the project's own checks, and does the same for the ECO'd top of release
# 1.1 and the compact derivative of release 2.0.1, keeping on after a failure
# so that every result is seen. Called by make signoff.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${NUM_THREADS:-8}
BUILD=${BUILD:-build}
LOG_DIR=$BUILD/signoff-logs
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" >"$LOG_DIR/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED, last lines of $LOG_DIR/$name.log:"
        tail -n 20 "$LOG_DIR/$name.log" | sed 's/^/    | /'
    fi
}

# LAYOUT
step layout make BUILD="$BUILD" NUM_THREADS="$THREADS" all

# SIGN-OFF
# The cluster goes first, because the top reads its report.
step signoff-cluster signoff run signoff/emu_cluster.toml -D build="$BUILD" -j "$THREADS" \
    --out "$BUILD/signoff/emu_cluster"
step signoff-top signoff run signoff/emu_top.toml -D build="$BUILD" -j "$THREADS" \
    --out "$BUILD/signoff/emu_top"

# OWN CHECKS
# The hand-off set holds the top's views of release 1.1, so flat timing of
# the 1.0 top compares only the cluster's views.
for target in bench-four-state cluster-bench-four-state cluster-check-floorplan \
        top-check-floorplan cluster-scan-shift top-scan-shift xcheck xcheck-netlist \
        clock-tree-check bus-plan-check; do
    step "$target" make BUILD="$BUILD" NUM_THREADS="$THREADS" "$target"
done
step flat-timing make BUILD="$BUILD" NUM_THREADS="$THREADS" FLAT_VIEW_LEVELS=cluster flat-timing

# RELEASE 1.1
step eco make BUILD="$BUILD" NUM_THREADS="$THREADS" eco
step signoff-eco signoff run signoff/emu_top_eco.toml -D build="$BUILD" -j "$THREADS" \
    --out "$BUILD/signoff/emu_top_eco"
step eco-equivalence make BUILD="$BUILD" NUM_THREADS="$THREADS" eco-equivalence

# OWN CHECKS OF RELEASE 1.1
for target in eco-bench-four-state eco-top-check-floorplan eco-top-scan-shift \
        eco-xcheck eco-xcheck-netlist eco-flat-timing eco-clock-tree-check \
        eco-bus-plan-check; do
    step "$target" make BUILD="$BUILD" NUM_THREADS="$THREADS" "$target"
done

# RELEASE 2.0.1
# The compact derivative with the CSR fix, built by the layout step with its
# hand-off set, and the fix's test on the 1.1 CSR.
step signoff-compact signoff run signoff/emu_top_compact.toml -D build="$BUILD" -j "$THREADS" \
    --out "$BUILD/signoff/emu_top_compact"
step fix-equivalence make BUILD="$BUILD" NUM_THREADS="$THREADS" fix-equivalence
step fix-checks make BUILD="$BUILD" NUM_THREADS="$THREADS" fix-checks
step fix-bench-fault make BUILD="$BUILD" NUM_THREADS="$THREADS" fix-bench-fault

echo
if ((failed)); then
    echo "failed: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
