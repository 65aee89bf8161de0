#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure so the log shows all of
# them, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${NUM_THREADS:-8}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$LOG_DIR/$name.log"
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "    passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    | /'
    fi
}

# TOOLS
for tool in signoff make python3 openroad klayout; do
    step "tool-$tool" command -v "$tool"
done

# FUNCTION
# From RTL freeze on (README.rst) the coverage bar is held in CI as well.
step cluster-function signoff run signoff/emu_cluster.toml -j "$THREADS" \
    --only lock,design,bench,mutants,coverage --out "$LOG_DIR/signoff-cluster-function"
step top-function signoff run signoff/emu_top.toml -j "$THREADS" \
    --only lock,design,bench,mutants,coverage --out "$LOG_DIR/signoff-top-function"

step top-bench-four-state make NUM_THREADS=4 bench-four-state
step cluster-bench-four-state make NUM_THREADS=4 cluster-bench-four-state
step cluster-bench-four-state-fault make NUM_THREADS=4 cluster-bench-four-state-faults

# PROOFS
# The SRU's shift_two branch, excluded from coverage, is proved out of
# reach, and the proof must fail with hold rule 1 cut short.
step sru-proof make sru-proof
step sru-proof-fault make sru-proof-fault

# Mutants that the draws keep as equivalent are proved so, and each miter
# must fail on a mutant that changes an output.
step mutant-proofs make -j 4 xbar-read-proof csr-sync-proof
step mutant-proof-faults make -j 4 xbar-read-proof-fault csr-sync-proof-fault

# The SRU write enable and the file row clock of other draws are proved
# equivalent too (formal/README.rst). All 128 cases of the row clock take
# over an hour, so CI proves the outer lanes of both rows.
step survivor-proofs make -j 4 sru-write-proof netfile-clock-proof NETFILE_CLOCK_LANES="0 63"
step survivor-proof-faults make -j 4 sru-write-proof-fault netfile-clock-proof-fault sru-queue-proof-fault

# LAYOUT AT FULL SIZE
step cluster-layout make NUM_THREADS="$THREADS" cluster-ci
step top-layout make NUM_THREADS="$THREADS" top-ci

# ECO OF RELEASE 1.1
# Patched sources, their synthesis and the ECO stage on the routed 1.0 top,
# the patched testbench with its coverage and mutants, and the proof of the
# ECO'd netlist against the patched RTL.
step eco-layout make NUM_THREADS="$THREADS" eco-final
step eco-function signoff run signoff/emu_top_eco.toml -j "$THREADS" \
    --only lock,design,bench,mutants,coverage --out "$LOG_DIR/signoff-eco-function"

# COMPACT DERIVATIVE
# The trials of the smaller outline, placed and globally routed from the
# ECO's netlist, and early sign-off on the kept trial's placed DEF.
step compact-trials make NUM_THREADS="$THREADS" compact-trials
step compact-early make NUM_THREADS="$THREADS" COMPACT_TRIAL=c compact-early

# The derivative of release 2.0 through its final stage, with the band's
# cut held to its share at global route and the cut check's fault.
step derivative-layout make NUM_THREADS="$THREADS" derivative-final
step derivative-cut make NUM_THREADS="$THREADS" derivative-global-route
step derivative-cut-fault make NUM_THREADS="$THREADS" derivative-cut-fault

# CSR HANDSHAKE FIX OF RELEASE 2.0.1
# The fixed sources' synthesis and the ECO stage on the routed derivative,
# early sign-off on the derivative's placed DEF, from which the ECO starts,
# the fixed bench with its coverage and mutants and in the four-state
# simulator, the fix's test on the 1.1 CSR, and the handshake proof with
# its faults.
step fix-layout make NUM_THREADS="$THREADS" fix-final
step derivative-early signoff run signoff/emu_top_compact.toml -j "$THREADS" \
    --early build/derivative/emu_top/place/emu_top.def --out "$LOG_DIR/signoff-derivative-early"
step fix-function signoff run signoff/emu_top_compact.toml -j "$THREADS" \
    --only lock,design,bench,mutants,coverage --out "$LOG_DIR/signoff-fix-function"
step fix-bench-four-state make NUM_THREADS=4 fix-bench-four-state
step fix-bench-fault make NUM_THREADS=4 fix-bench-fault
step csr-handshake-proof make csr-handshake-proof
step csr-handshake-proof-fault make csr-handshake-proof-fault

# SPARE CLUSTER OF RELEASE 2.1
# The spare cluster through its final stage, its footprint against the 1.0
# cluster's abstract and the spare cell check, each with its faults. Its
# early sign-off and equivalence run with the other levels' below. The
# spare top is not yet in CI (README.rst, Status).
step spare-cluster-layout make NUM_THREADS="$THREADS" spare-cluster
step spare-footprint make spare-footprint
step spare-footprint-fault make spare-footprint-fault
step spare-check-cluster make NUM_THREADS=4 spare-check-cluster
step spare-check-faults make NUM_THREADS=4 spare-check-faults

# FLOW SLACK
# Negative slack at the last stage of the flow fails unless signoff/pending
# lists the level's slack as open. The ECO'd top is listed as emu_top_eco.
flow_slack() {
    local level=$1 stage=$2 folder=${3:-build/$1}
    local summary=$folder/$stage/$stage.summary
    [[ -f $summary ]] || { echo "no summary $summary"; return 1; }
    local setup hold
    setup=$(awk '$1 == "setup_slack_ns" {print $2}' "$summary")
    hold=$(awk '$1 == "hold_slack_ns" {print $2}' "$summary")
    [[ -n $setup && -n $hold ]] || { echo "no slack in $summary"; return 1; }
    echo "$level $stage setup $setup ns hold $hold ns"
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
        if grep -q "^$level:slack" signoff/pending; then
            echo "negative slack, listed in signoff/pending"
        else
            echo "negative slack that signoff/pending does not list"
            return 1
        fi
    fi
}
step cluster-slack flow_slack emu_cluster "$(make -s print-cluster-ci-stage)"
step top-slack flow_slack emu_top "$(make -s print-top-ci-stage)"
step eco-slack flow_slack emu_top_eco final build/eco/emu_top
step derivative-slack flow_slack emu_top_compact final build/derivative/emu_top
step fix-slack flow_slack emu_top_compact final build/fix/emu_top
step spare-cluster-slack flow_slack emu_cluster_spare final build/spare/emu_cluster

# EARLY SIGN-OFF ON THE PLACED DATABASES
step cluster-early signoff run signoff/emu_cluster.toml -j "$THREADS" \
    --early build/emu_cluster/place/emu_cluster.def --out "$LOG_DIR/signoff-cluster-early"
step top-early signoff run signoff/emu_top.toml -j "$THREADS" \
    --early build/emu_top/place/emu_top.def --out "$LOG_DIR/signoff-top-early"
step spare-cluster-early signoff run signoff/emu_cluster_spare.toml -j "$THREADS" \
    --early build/spare/emu_cluster/place/emu_cluster.def --out "$LOG_DIR/signoff-spare-cluster-early"

# FLOORPLAN AND SCAN TARGETS
step cluster-floorplan make cluster-check-floorplan
step top-floorplan make top-check-floorplan

# EQUIVALENCE OF THE LAST NETLIST
step cluster-equivalence make cluster-equivalence
step top-equivalence make top-equivalence
step eco-equivalence make eco-equivalence
step derivative-equivalence make derivative-equivalence
step fix-equivalence make fix-equivalence
step spare-cluster-equivalence make spare-cluster-equivalence

# OWN CHECKS OF RELEASE 2.0.1
step fix-floorplan make NUM_THREADS=4 fix-top-check-floorplan
step fix-scan-shift make NUM_THREADS=4 fix-top-scan-shift
step fix-clock-tree make NUM_THREADS=4 fix-clock-tree-check

echo
if ((failed)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
