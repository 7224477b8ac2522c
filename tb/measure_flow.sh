#!/usr/bin/env bash
# Builds the top-level testbench with the flow controller's timing probe and prints the
# probe's figures for the runs named on the line (default: packets, switch, mismatch).
# Usage: tb/measure_flow.sh [run ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MEASURE_BUILD:-$root/build/measure_flow}
runs=(packets switch mismatch)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the clock gate cell model can't be found"
  exit 1
fi
cells=($FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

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
  "$root/tb/wight_flow_probe.sv"
)

mkdir -p "$build"
if ! verilator --binary --timing -j 4 --top-module wight_array_tb --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$build/obj" -o wight_array_tb \
    "${sources[@]}" "${cells[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

status=0
for run in "${runs[@]}"; do
  log=$build/run.$run.log
  (cd "$root" && "$build/obj/wight_array_tb" +verilator+seed+1 "+test=$run" "+period_ns=0.943") > "$log" 2>&1
  if ! grep -q "^BENCH PASS" "$log"; then
    echo "$run: the run failed, see $log"
    status=1
  fi
  grep -E '^FIGURE (switch_gap|abort|packet_cost)_cycles|^FIGURE packet_rate' "$log" | sort | uniq -c \
    | sed "s/^/$run: /"
done
exit $status
