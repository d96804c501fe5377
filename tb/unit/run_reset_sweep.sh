#!/usr/bin/env bash
# Core reset sweep test
set -euo pipefail
cd "$(dirname "$0")/../.."

# RESET_SWEEP_RTL names another RTL folder, to show that the bench catches a broken copy
rtl="${RESET_SWEEP_RTL:-rtl}"
out="build/unit/reset_sweep"
mkdir -p "$out"

# Build the bench on the whole block
echo "reset_sweep: building ${rtl} in ${out}"
verilator --binary --timing -j 4 --top-module reset_sweep_tb \
  -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out" -o reset_sweep_tb \
  tb/unit/reset_sweep_tb.sv "$rtl"/*.v tb/models/*.v > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}

# Run it and keep the log
echo "reset_sweep: running"
"$out/reset_sweep_tb" +verilator+seed+"${SEED:-1}" | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"
