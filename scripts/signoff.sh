#!/usr/bin/env bash
# every level of each speed grade from its RTL to GDS, the sign-off command on
# each, and the project's own checks; each step runs to the end and the summary
# counts them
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
run=${RUN_NAME:-signoff-$(git rev-parse --short HEAD)}

# speed grades named on the command line, base for the 1.0625 GHz levels
grades=("$@")
[ ${#grades[@]} -gt 0 ] || grades=(base g1125)

for grade in "${grades[@]}"; do
  if [ "$grade" = base ]; then
    suffix=
    label="1.0625 GHz"
    make_grade=(GRADE=)
  else
    suffix=_$grade
    label=$grade
    make_grade=(GRADE="$grade")
  fi
  port=pob_port$suffix
  top=pob_top$suffix
  mk() { make "${make_grade[@]}" THREADS="$threads" "$@"; }

  # layouts, partition first: the top is built on its views
  step "$label partition layout to GDS" mk "layout-$port"
  step "$label top layout to GDS" mk "layout-$top"

  # the sign-off command, partition first: the top's levels check reads its run
  step "$label partition sign-off" signoff_level "$port"
  step "$label top sign-off" signoff_level "$top"

  # own checks through the hierarchy and on the layout
  step "$label scan shift" mk scan-shift
  step "$label mutant proofs" mk mutant-proofs
  step "$label four-state reset" mk reset-x
  step "$label flat timing" mk flat-timing
  step "$label clock trees" mk clock-tree-check
  step "$label skew schedule" mk skew-schedule SKEW_SOURCE="${SKEW_SOURCE:-commit $(git rev-parse --short HEAD), run $run}"
  step "$label utilization, shapes, channels, hold buffers and SLVT" mk layout-checks

  # records and the checks' bad inputs, once, on the 1.0625 GHz levels
  if [ "$grade" = base ]; then
    step "DRC marker record" mk drc-breakdown RUN="$run"
    step "DRC marker record fails on a bad input" mk drc-breakdown-case
    step "extraction split" mk extraction-split
    step "extraction split fails on a bad input" mk extraction-split-case
    step "scan shift fails on a bad input" mk scan-shift-case
    step "mutant proofs fail on bad inputs" mk mutant-proofs-case
    step "four-state reset fails on a bad input" mk reset-x-case
    step "flat timing fails on a bad input" mk flat-timing-case
    step "clock trees fail on a bad input" mk clock-tree-check-case
    step "skew schedule fails on a bad input" mk skew-schedule-case
    step "layout checks fail on their bad inputs" mk layout-checks-cases
  fi
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
