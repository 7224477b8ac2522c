#!/usr/bin/env bash
# Builds the top-level testbench in Verilator and runs every run, or those named on the line.
# Usage: tb/run.sh [run ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench
period_ns=0.943
all_runs=(workload duplex triplex gaps switch mismatch demotion ecc power resets bist contexts)
runs=("${all_runs[@]}")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the clock gate cell model can't be found"
  exit 1
fi
cells=($FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

# packages first, then the design, then the bench's own modules
sources=(
  "$root/rtl/wight_pkg.sv"
  "$root/model/wight_model_pkg.sv"
  "$root/tb/wight_tb_pkg.sv"
  "$root/tb/wight_bench_if.sv"
  "$root/tb/wight_bench_pkg.sv"
  "$root"/rtl/common/*.sv
  "$root"/rtl/tile/*.sv
  "$root"/rtl/top/*.sv
  "$root/tb/fakeram_256x128.sv"
  "$root/tb/wight_ahb_checker.sv"
  "$root/tb/wight_axis_checker.sv"
  "$root/tb/wight_array_tb.sv"
)

mkdir -p "$build"
if ! verilator --binary --timing -j 4 --top-module wight_array_tb --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build/obj" -o wight_array_tb \
    "${sources[@]}" "${cells[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  log=$build/run.$run.log
  start=$(date +%s.%N)
  (cd "$root" && "$build/obj/wight_array_tb" +verilator+seed+1 "+test=$run" "+period_ns=$period_ns") > "$log" 2>&1
  code=$?
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^[[:space:]]*$' | tail -1)
  figures=$(grep '^FIGURE ' "$log" | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf '%-14s pass  %6.2f s  %s\n' "$run" "${cpu:-$wall}" "$figures"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL  %6.2f s  %s\n' "$run" "${cpu:-$wall}" "$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' "$log")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
