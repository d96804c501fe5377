#!/usr/bin/env bash
# Backbone port unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

seed="${1:-1}"
out="build/unit/bb_port"
mkdir -p "$out"

# Build the bench
echo "bb_port: building in ${out}"
verilator --binary --timing -j 4 --top-module bb_port_tb \
  -GSEED="${seed}" -Wno-LATCH -Wno-WIDTH \
  --Mdir "$out" -o bb_port_tb \
  tb/unit/bb_port_tb.sv rtl/bb_port.v rtl/sram_256x128.v rtl/sram_256x32.v rtl/clock_gate.v \
  tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/ICGx1_ASAP7_75t_R.v > "$out/build.log"

# Run it and keep the log
echo "bb_port: running seed ${seed}"
"$out/bb_port_tb" | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"
