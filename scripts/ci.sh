#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, one line a check
# ============================================================================
set -u
cd "$(dirname "$0")/.."

CORES=${CI_CORES:-12}
OUT=build/ci
mkdir -p "$OUT"

passed=0
failed=0
failures=()

# One named check: its command's exit code decides, its output goes to a log.
check() {
    local name=$1
    shift
    local log=$OUT/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-28s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-28s %5d s   (%s)\n' "$name" $((SECONDS - start)) "$log"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# signoff's verdict line must be PARTIAL or better; FAIL and ERROR exit non-zero.
signoff_check() {
    local name=$1
    shift
    check "$name" signoff run "$@" --out "$OUT/$name" -j "$CORES"
}

# model, the RTL's four-state run and the scan enable spacing
check model_self_test python3 model/iseq_model.py --self-test
check four_state make check-four-state
check scan_enable_spacing make check-scan-enable-spacing

# bench, coverage and mutants at both levels
signoff_check top_function   signoff/iseq_top.toml   --only lock,design,bench,coverage,mutants
signoff_check slice_function signoff/iseq_slice.toml --only lock,design,bench

# slice flow through global placement, with its gate
check slice_global_place make slice-gate THREADS=8
check slice_floorplan    make slice-check-floorplan THREADS=8
check slice_floorplan_fault make slice-check-floorplan-fault THREADS=8
signoff_check slice_early signoff/iseq_slice.toml --early build/iseq_slice/5_global_place.odb

# top synthesis on the slice's views, then its constraints
check top_synth make top-synth THREADS=8
signoff_check top_early signoff/iseq_top.toml --early build/iseq_top/1_synth.v

echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
