#!/usr/bin/env bash
# Each check of scripts/checks.mk, run on a bad input from tests/cases, must fail for that input's fault.
set -u

root=${CHECKS:-build/checks}/cases
make_command=${MAKE:-make}
passed=0
failed=0

value_of() {
  awk -v key="$1" '$1 == key { print $2 }' "$2"/*.txt 2>/dev/null | head -1
}

# expect NAME KIND KEY TARGET INPUT [VARIABLE=VALUE ...]
# The check runs on the good build, then INPUT is made (unless it is -), then the check runs
# with the case's variables. It must fail there on KEY, and for an input case KEY must
# differ from the good build's figure, which may already miss.
expect() {
  local name=$1 kind=$2 key=$3 target=$4 input=$5
  shift 5
  local folder=$root/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  $make_command --no-print-directory "$target" CHECKS="$folder/good" > "$folder/good.log" 2>&1
  if [ "$input" != - ] && ! $make_command --no-print-directory "$input" > "$folder/input.log" 2>&1; then
    echo "FAIL $name: the bad input $input could not be made; see $folder/input.log"
    grep -m 3 -E "CANNOT RUN|Error" "$folder/input.log"
    failed=$((failed + 1))
    return
  fi
  $make_command --no-print-directory "$target" CHECKS="$folder/bad" "$@" > "$folder/bad.log" 2>&1
  local status=$?
  local good bad
  good=$(value_of "$key" "$folder/good")
  bad=$(value_of "$key" "$folder/bad")
  if [ $status -eq 0 ]; then
    echo "FAIL $name: $target passed on the bad input"
  elif ! grep -q "^FAIL $key " "$folder/bad.log"; then
    echo "FAIL $name: $target failed, but not on $key; see $folder/bad.log"
    grep -m 3 -E "CANNOT RUN|^FAIL" "$folder/bad.log"
  elif [ "$kind" = input ] && [ "$bad" = "$good" ]; then
    echo "FAIL $name: $key is $bad on the good build too, so the case shows nothing"
  else
    echo "pass $name: $target failed on $key $bad (good build: ${good:-no figure})"
    passed=$((passed + 1))
    return
  fi
  failed=$((failed + 1))
}

FLAT_MODES=func expect heavy_link input flat_link_setup_slack_ps_func_ss check-flat-timing "$root/heavy_link/SS.spef" \
  TOP_SPEF_DIR="$root/heavy_link"
expect tight_skew limit clock_skew_ps check-clock - CLOCK_SKEW_LIMIT=1
expect wide_channel input channel_width_um check-utilization "$root/wide_channel/top.def" \
  TOP_DEF="$root/wide_channel/top.def"
expect all_slvt input slvt_pct check-slvt "$root/all_slvt/tile.v" TILE_NETLIST="$root/all_slvt/tile.v"
expect unclamped_output input unclamped_nets check-clamps "$root/unclamped_output/top.def" \
  TOP_DEF="$root/unclamped_output/top.def"
expect leaking_tile input array_off_unknown_registers sim-array-off "$root/leaking_tile/top.v" \
  TOP_NETLIST="$root/leaking_tile/top.v"
expect cut_chain input scan_chains_ok sim-scan "$root/cut_chain/tile.v" TILE_NETLIST="$root/cut_chain/tile.v"
expect stuck_cell input bist_rtl_clear_misses sim-bist - \
  BIST_CLEAR_PLUSARGS="+stuck_sram=u_ctx_mem_3 +stuck_address=12 +stuck_bit=40 +stuck_value=1"
expect w64_stuck_cell input bist_w64_rtl_clear_misses sim-bist-w64 - \
  W64_CLEAR_PLUSARGS="+stuck_sram=u_ctx_mem_1.u_half_hi +stuck_address=9 +stuck_bit=40 +stuck_value=0"
expect w64_wrong_half input bist_w64_rtl_half2_misses sim-bist-w64 - W64_PLANTED="0 1 3 2 4 5 6 7"
expect handoff_lib_pin input handoff_tile_lib_pin_misses_FF handoff-read-tile-views \
  "$root/handoff_lib_pin/views/wight_tile_FF.lib" HANDOFF_READ_TILE="$root/handoff_lib_pin/views"
expect handoff_lef_supply input handoff_tile_lef_supply_misses handoff-read-tile-views \
  "$root/handoff_lef_supply/views/wight_tile.lef" HANDOFF_READ_TILE="$root/handoff_lef_supply/views"
expect handoff_stray_cell input handoff_tile_gds_top_cells handoff-read-tile-gds \
  "$root/handoff_stray_cell/views/wight_tile.gds" HANDOFF_READ_TILE="$root/handoff_stray_cell/views"
expect handoff_upf_element input handoff_tile_upf_missing_elements handoff-read-tile-upf \
  "$root/handoff_upf_element/views/wight_tile.upf" HANDOFF_READ_TILE="$root/handoff_upf_element/views"
expect late_clamp input array_off_cut_run_unknown_registers sim-array-off "$root/late_clamp/top.v" \
  TOP_NETLIST="$root/late_clamp/top.v"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
