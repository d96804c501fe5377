#!/usr/bin/env bash
# Quantizer lane unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

seed="${1:-1}"
out="build/unit/quant_lane"
mkdir -p "$out"

# Build the bench
echo "quant_lane: building in ${out}"
verilator --binary --timing -j 4 --top-module quant_lane_tb \
  -Wno-INITIALDLY -Wno-LATCH \
  --Mdir "$out" -o quant_lane_tb \
  tb/unit/quant_lane_tb.sv -f tb/unit/quant_lane.f > "$out/build.log"

# Run it and keep the log
echo "quant_lane: running seed ${seed}"
"$out/quant_lane_tb" +seed="${seed}" | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"
