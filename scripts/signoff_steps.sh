#!/bin/bash
# ============================================================================
# signoff_steps.sh : steps of the whole run, in waves of parallel chains
# ============================================================================

# Run as: SIGNOFF_MAKE="make ..." scripts/signoff_steps.sh LOG WAVE...
# A wave holds chains separated by spaces, and a chain steps separated by
# commas. The chains of a wave run side by side, each step in turn, and a
# failing step stops neither its chain nor the waves after it, so that one
# run lists every miss. A failed build step (slice-final or top-final) is
# the exception: every later wave needs its results, and make would only build
# them again, so the later waves' steps are not run and each is listed as
# failed. In run T30a the route stage failed in top-final and was begun
# again by each sign-off step of the next wave, one after another.

set -u
log=$1
shift
build=$(dirname "$log")
rm -f "$log" "$build"/signoff_*.failed

run_step() {
  local step=$1 start=$SECONDS result=PASS verdict
  if ! $SIGNOFF_MAKE "$step" > "$build/signoff_$step.out" 2>&1; then
    result=FAIL
    touch "$build/signoff_$step.failed"
  fi
  verdict=$(grep -h -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$build/signoff_$step.out" | tail -n 1)
  printf '%-4s  %-22s %6d s  %s\n' $result "$step" $((SECONDS - start)) "$verdict" | tee -a "$log"
}

total=0
for wave in "$@"; do
  broken=""
  for step in slice-final top-final; do
    if [ -e "$build/signoff_$step.failed" ]; then
      broken+="$step "
    fi
  done
  if [ -n "$broken" ]; then
    for chain in $wave; do
      IFS=, read -r -a steps <<< "$chain"
      total=$((total + ${#steps[@]}))
      for step in "${steps[@]}"; do
        touch "$build/signoff_$step.failed"
        printf '%-4s  %-22s %6d s  not run: %sfailed\n' FAIL "$step" 0 "$broken" | tee -a "$log"
      done
    done
    continue
  fi
  pids=()
  for chain in $wave; do
    IFS=, read -r -a steps <<< "$chain"
    total=$((total + ${#steps[@]}))
    ( for step in "${steps[@]}"; do run_step "$step"; done ) &
    pids+=($!)
  done
  wait "${pids[@]}"
done

failed=$(find "$build/" -maxdepth 1 -name 'signoff_*.failed' | wc -l)
echo "$failed of $total steps failed" | tee -a "$log"
[ "$failed" -eq 0 ]
