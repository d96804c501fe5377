#!/usr/bin/env bash
# Sector control unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

seed="${1:-1}"
out="build/unit/sector_ctrl"
mkdir -p "$out"

# Build the bench
echo "sector_ctrl: building in ${out}"
verilator --binary --timing -j 4 --top-module sector_ctrl_tb \
  -GSEED="${seed}" -Wno-WIDTH \
  --Mdir "$out" -o sector_ctrl_tb \
  tb/unit/sector_ctrl_tb.sv rtl/sector_ctrl.v > "$out/build.log"

# Run it and keep the log
echo "sector_ctrl: running seed ${seed}"
"$out/sector_ctrl_tb" | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"
