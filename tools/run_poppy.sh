#!/bin/bash
set -u
cd "$(dirname "$0")/.."

what=${1:-bench}
out=build/tb/poppy
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period=0.941
threads=4
mkdir -p "$out"
failed=0
passed=0

# a run passes only when its last line is its pass line
run() {
  local name=$1
  local pass_line=$2
  shift 2
  poppy sim --threads "$threads" "$@" > "$out/$name.log" 2> "$out/$name.err"
  if [ "$(grep -v '^\s*$' "$out/$name.log" | tail -1)" = "$pass_line" ]; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m1 'FAIL' "$out/$name.log")"
  fi
}

if [ "$what" = bench ]; then
  python3 - > "$out/bench.f" <<'PY'
import glob, json
design = json.load(open("designs/pob_top.json"))
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
for path in sorted(glob.glob("tb/models/*.sv")):
    print(path)
for path in design["bench"]["files"]:
    print(path)
PY
  echo "$cells" >> "$out/bench.f"
  python3 -c 'import json; print("\n".join(json.load(open("designs/pob_top.json"))["bench"]["plusargs"]))' > "$out/runs.txt"
  while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',-')
    # shellcheck disable=SC2086
    run "$name" "BENCH PASS" -f "$out/bench.f" --top pob_tb $plusargs +period_ns=$period
  done < "$out/runs.txt"

  # the resets together again, each time from another random start state of the design
  for seed in 1 2 3 4; do
    run "test-resets,random-start-$seed" "BENCH PASS" -f "$out/bench.f" --top pob_tb \
      --two-state=random:$seed --two-state-module pob_top +test=resets +seed=$seed +period_ns=$period
  done
else
  run sram_model "SRAM MODEL PASS" --top pob_sram_model_tb tests/pob_sram_model_tb.sv \
    tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
  fifo="rtl/pob_async_fifo.sv rtl/pob_sync.sv rtl/pob_clock_gate.sv $cells"
  # shellcheck disable=SC2086
  run async_fifo "FIFO DEPTHS PASS" --top pob_async_fifo_tb tests/pob_async_fifo_tb.sv $fifo
  for seed in $(seq 1 32); do
    # shellcheck disable=SC2086
    run "async_fifo,random-start-$seed" "FIFO DEPTHS PASS" --top pob_async_fifo_tb \
      --two-state=random:$seed --two-state-module pob_async_fifo tests/pob_async_fifo_tb.sv $fifo
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
