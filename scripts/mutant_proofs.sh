#!/usr/bin/env bash
# proofs that a surviving mutant changes no output; with "cases", each proof is run on its bad
# input from tests/cases and must fail
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
mode=${1:-proofs}
failed=0

# name, mutated module, other sources, bad input
proofs=(
  "order_track pob_order_track - order_track_proof_pending_answered.sed mutant"
  "port_rx pob_port_rx pob_clock_gate port_rx_proof_stray_halves.sed miter"
)

for entry in "${proofs[@]}"; do
  read -r name module others bad target <<< "$entry"
  work=$build/formal/$mode/$name
  rm -rf "$work"
  mkdir -p "$work"

  cp "rtl/$module.sv" "$work/"
  sed -f "tests/formal/${name}_mutant.sed" "rtl/$module.sv" > "$work/${module}_mutant.sv"

  # the module name and the mutated line must both have changed, or the proof would compare
  # the RTL with itself
  changed=$(diff "rtl/$module.sv" "$work/${module}_mutant.sv" | grep -c '^>')
  if [ "$changed" -ne 2 ]; then
    echo "FAIL $name: tests/formal/${name}_mutant.sed changed $changed lines of rtl/$module.sv, not 2"
    failed=1
    continue
  fi
  if [ "$others" != "-" ]; then
    cp "rtl/$others.sv" "$work/"
  fi
  cp tests/formal/"$name".sby tests/formal/clock_gate_cell.sv "$work/"
  if [ -f "tests/formal/${name}_miter.sv" ]; then
    cp "tests/formal/${name}_miter.sv" "$work/"
  fi

  # the bad input edits the mutant or the miter's environment
  if [ "$mode" = cases ]; then
    file=$work/${module}_mutant.sv
    [ "$target" = miter ] && file=$work/${name}_miter.sv
    cp "$file" "$file.orig"
    sed -f "tests/cases/$bad" "$file.orig" > "$file"
    if cmp -s "$file" "$file.orig"; then
      echo "FAIL $name: tests/cases/$bad changes nothing"
      failed=1
      continue
    fi
  fi

  (cd "$work" && timeout 600 sby -f "$name.sby" > sby.log 2>&1)
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/sby.log" | tail -1)
  if [ "$mode" = cases ]; then
    if [ "$status" = FAIL ]; then
      echo "pass $name: the proof fails on tests/cases/$bad"
    else
      echo "FAIL $name: the proof gave '${status:-no answer}' on tests/cases/$bad"
      failed=1
    fi
  elif [ "$status" = PASS ]; then
    echo "pass $name: the mutant changes no output"
  else
    echo "FAIL $name: ${status:-no answer} (see $work/sby.log)"
    failed=1
  fi
done

exit $failed
