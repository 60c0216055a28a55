#!/usr/bin/env bash
# landing checks: each step runs to the end, and the summary line counts them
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

# a sign-off run passes on PASS, OPEN or PARTIAL (exit 0); FAIL and ERROR stop here
signoff_step() {
  local out=$1
  shift
  signoff run "$@" -j "$threads" --out "$build/signoff/$out"
}

# function: lock, design, bench and mutants on the RTL
step "partition lock, design and coverage" signoff_step ci-pob_port-function signoff/pob_port.toml --only lock,design,coverage
step "top lock, design, bench, coverage and mutants" signoff_step ci-pob_top-function signoff/pob_top.toml --only lock,design,bench,coverage,mutants

# the 1.125 GHz grade's lock, design and bench run beside the partition's
# layout below, which leaves cores free, and are counted at the end
mkdir -p "$build/signoff"
grade_log=$build/signoff/ci-g1125.log
(
  signoff run signoff/pob_port_g1125.toml --only lock,design -j 4 --out "$build/signoff/ci-pob_port_g1125-function" &&
    signoff run signoff/pob_top_g1125.toml --only lock,design,bench -j 4 --out "$build/signoff/ci-pob_top_g1125-function"
) > "$grade_log" 2>&1 &
grade_pid=$!
grade_checks() {
  wait "$grade_pid"
  local status=$?
  cat "$grade_log"
  return "$status"
}
step "mutant proofs" make mutant-proofs
step "mutant proofs fail on bad inputs" make mutant-proofs-case
step "four-state reset at both levels" make reset-x
step "four-state reset fails on a bad input" make reset-x-case

# partition through placement, with its own checks
step "partition synthesis" make synth-pob_port
step "partition placement and floorplan check" make place-ci
step "floorplan check fails on a bad input" make floorplan-check-case-pob_port
step "partition equivalence" make equivalence-pob_port

# constraints and taps before routing, on every level
step "partition early sign-off" signoff_step ci-pob_port-early signoff/pob_port.toml --early "$build/pob_port/9_detail_place.def"

# partition routed, its views for the top, and its chains shifted
step "partition views" make partition-views
step "partition scan shift" make scan-shift-pob_port
step "scan shift fails on a bad input" make scan-shift-case
step "top synthesis" make synth-pob_top
step "top early sign-off" signoff_step ci-pob_top-early signoff/pob_top.toml --early "$build/pob_top/synth.v"

step "1.125 GHz partition lock and design, top lock, design and bench" grade_checks

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
