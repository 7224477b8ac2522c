#!/usr/bin/env bash
# Build and run the reference model's self-test. Extra arguments go to the simulation,
# for example +seed=7 or +inject_bad=1.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/model"
mkdir -p "$build"

verilator --binary --timing -j 4 --top-module model_selftest \
  -Mdir "$build/obj" \
  "$root/model/wight_model_pkg.sv" \
  "$root/tests/model/model_selftest.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "model self-test build failed"
  exit 1
}

# Verilator prints its own abort lines after a failed run, so the count is repeated last.
status=0
"$build/obj/Vmodel_selftest" +verilator+quiet "$@" | tee "$build/selftest.log" || status=$?
if [ "$status" -ne 0 ]; then
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/selftest.log" | tail -n 1 ||
    echo "0 passed, 1 failed"
fi
exit "$status"
