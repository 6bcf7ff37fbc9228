#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, one line a check
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# Logs and verdicts
OUT=build/ci
VERDICTS=$OUT/verdicts
rm -rf "$VERDICTS"
mkdir -p "$VERDICTS"

# ============================================================================
# Cores
# ============================================================================

# The function checks and the flow run side by side, each on its own share.
# The top's mutants take longest and gain most from cores, while the slice
# flow runs mostly on one, so the flow gets two fifths (6 of 15). Its share
# is set by CI_THREADS, because the Makefile's THREADS would reach this
# script in place of the caller's.
CORES=${CI_CORES:-$(nproc)}
FLOW_THREADS=${CI_THREADS:-$(( CORES * 2 / 5 > 1 ? CORES * 2 / 5 : 1 ))}
FUNCTION_CORES=$(( CORES > FLOW_THREADS ? CORES - FLOW_THREADS : 1 ))

# Short checks beside one-core synthesis
SIDE_CORES=$(( FLOW_THREADS > 1 ? FLOW_THREADS - 1 : 1 ))

# Shares after global placement
SLICE_THREADS=$(( FLOW_THREADS > 1 ? FLOW_THREADS / 2 : 1 ))
TOP_THREADS=$(( FLOW_THREADS > 1 ? FLOW_THREADS - SLICE_THREADS : 1 ))

# Build products
SLICE_PLACED=build/iseq_slice/5_global_place.odb
TOP_NETLIST=build/iseq_top/1_synth.v

# ============================================================================
# Checks
# ============================================================================

# Checks in summary order
CHECKS=(model_self_test four_state scan_enable_spacing reset_write_enable
        top_function slice_function
        slice_synth slice_global_place slice_floorplan slice_floorplan_fault slice_early
        top_synth top_early)

# One named check, decided by its exit code
# A line under 4 kB is written at once, so that lanes side by side never
# mix their lines.
check() {
    local name=$1
    shift
    local log=$OUT/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo PASS > "$VERDICTS/$name"
        printf 'PASS  %-28s %5d s\n' "$name" $((SECONDS - start))
    else
        echo FAIL > "$VERDICTS/$name"
        printf 'FAIL  %-28s %5d s   (%s)\n' "$name" $((SECONDS - start)) "$log"
    fi
}

# signoff's verdict line must be PARTIAL or better; FAIL and ERROR exit non-zero.
#   name, cores, configuration, options
signoff_check() {
    local name=$1
    local cores=$2
    shift 2
    check "$name" signoff run "$@" --out "$OUT/$name" -j "$cores"
}

# A check on a build product fails at once when the product is missing,
# since make calls side by side would each start to rebuild it.
requires() {
    local product=$1
    shift
    [ -e "$product" ] || { echo "not run: $product is missing"; return 1; }
    "$@"
}

# ============================================================================
# Lanes
# ============================================================================

# Top bench, coverage and mutants
function_lane() {
    signoff_check top_function "$FUNCTION_CORES" signoff/iseq_top.toml \
        --only lock,design,bench,coverage,mutants
}

# Short checks and slice bench
side_lane() {
    check model_self_test python3 model/iseq_model.py --self-test
    check four_state make check-four-state
    check scan_enable_spacing make check-scan-enable-spacing
    check reset_write_enable make check-reset-write-enable
    signoff_check slice_function "$SIDE_CORES" signoff/iseq_slice.toml --only lock,design,bench
}

# Placed slice checks
slice_lane() {
    check slice_floorplan requires "$SLICE_PLACED" \
        make slice-check-floorplan THREADS="$SLICE_THREADS"
    check slice_floorplan_fault requires "$SLICE_PLACED" \
        make slice-check-floorplan-fault THREADS="$SLICE_THREADS"
    signoff_check slice_early "$SLICE_THREADS" signoff/iseq_slice.toml --early "$SLICE_PLACED"
}

# Top synthesis and constraints
top_lane() {
    check top_synth requires "$SLICE_PLACED" make top-synth THREADS="$TOP_THREADS"
    signoff_check top_early "$TOP_THREADS" signoff/iseq_top.toml --early "$TOP_NETLIST"
}

# Slice synthesis
synthesis_lane() {
    check slice_synth make slice-synth THREADS=1
}

# Two lanes, in turn on one core
side_by_side() {
    if [ "$FLOW_THREADS" -gt 1 ]; then
        "$1" &
        local first=$!
        "$2"
        wait "$first"
    else
        "$1"
        "$2"
    fi
}

# Slice flow, then both levels
flow_lane() {
    side_by_side side_lane synthesis_lane
    check slice_global_place make slice-gate THREADS="$FLOW_THREADS"
    side_by_side slice_lane top_lane
}

# Processes of a lane
lane_processes() {
    local child
    echo "$1"
    for child in $(ps -o pid= --ppid "$1"); do
        lane_processes "$child"
    done
}

# Lanes in the background ignore an interrupt, so they are stopped here
# with all that they started.
lanes=()
stop_lanes() {
    local lane processes=()
    for lane in "${lanes[@]}"; do
        processes+=($(lane_processes "$lane"))
    done
    [ ${#processes[@]} -eq 0 ] || kill -TERM "${processes[@]}" 2> /dev/null
    exit 143
}
trap stop_lanes INT TERM

# Function and flow lanes
echo "cores $CORES: function $FUNCTION_CORES, flow $FLOW_THREADS"
function_lane &
lanes+=($!)
flow_lane &
lanes+=($!)
wait

# ============================================================================
# Summary
# ============================================================================

# Missing verdicts fail
passed=0
failures=()
for name in "${CHECKS[@]}"; do
    verdict=$(cat "$VERDICTS/$name" 2> /dev/null)
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
        continue
    fi
    failures+=("$name")
    [ -n "$verdict" ] || printf 'FAIL  %-28s         no verdict\n' "$name"
done

# Failed checks' log tails
for name in "${failures[@]}"; do
    if [ -f "$OUT/$name.log" ]; then
        echo
        echo "$name ($OUT/$name.log):"
        tail -n 25 "$OUT/$name.log" | sed 's/^/      /'
    fi
done

echo
if [ ${#failures[@]} -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
