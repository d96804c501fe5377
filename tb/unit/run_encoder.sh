#!/usr/bin/env bash
# Encoder unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

lanes="${1:-2}"
seed="${2:-1}"
out="build/unit/encoder/lanes${lanes}"
mkdir -p "$out"

# Build the bench
echo "encoder: building with LANES=${lanes} in ${out}"
verilator --binary --timing -j 4 --top-module encoder_tb \
  -GLANES="${lanes}" -GSEED="${seed}" -Wno-LATCH -Wno-WIDTH \
  --Mdir "$out" -o encoder_tb \
  tb/unit/encoder_tb.sv rtl/encoder.v rtl/recip_table.v rtl/group_select.v \
  rtl/clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v > "$out/build.log"

# Run it and keep the log
echo "encoder: running seed ${seed}"
"$out/encoder_tb" | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"
