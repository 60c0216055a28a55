#!/usr/bin/env bash
# every level from its RTL to GDS, the sign-off command on each, and the
# project's own checks; each step runs to the end and the summary counts them
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# the verdict line decides: PASS passes, OPEN and FAIL are counted as misses;
# each run writes its figures to runs/signoff.csv
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" -j "$threads" --record --out "$build/signoff/$level" | tee "$build/signoff/$level.log"
  tail -1 "$build/signoff/$level.log" | grep -q "^SIGNOFF PASS"
}

mkdir -p "$build/signoff"

# layouts, partition first: the top is built on its views
step "partition layout to GDS" make layout-pob_port THREADS="$threads"
step "top layout to GDS" make layout-pob_top THREADS="$threads"

# the sign-off command, partition first: the top's levels check reads its run
step "partition sign-off" signoff_level pob_port
step "top sign-off" signoff_level pob_top

# the DRC markers of both runs by rule and place, a record that judges nothing
run=${RUN_NAME:-signoff-$(git rev-parse --short HEAD)}
step "DRC marker record" make drc-breakdown RUN="$run"
step "DRC marker record fails on a bad input" make drc-breakdown-case

# the flow's final timing on its own parasitics and on sign-off's
step "extraction split" make extraction-split
step "extraction split fails on a bad input" make extraction-split-case

# own checks through the hierarchy and on the layout, each with its bad input
step "scan shift" make scan-shift
step "scan shift fails on a bad input" make scan-shift-case
step "mutant proofs" make mutant-proofs
step "mutant proofs fail on bad inputs" make mutant-proofs-case
step "four-state reset" make reset-x
step "four-state reset fails on a bad input" make reset-x-case
step "flat timing" make flat-timing
step "flat timing fails on a bad input" make flat-timing-case
step "clock trees" make clock-tree-check
step "clock trees fail on a bad input" make clock-tree-check-case
step "skew schedule" make skew-schedule
step "skew schedule fails on a bad input" make skew-schedule-case
step "utilization, shapes, channels, hold buffers and SLVT" make layout-checks
step "layout checks fail on their bad inputs" make layout-checks-cases

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
