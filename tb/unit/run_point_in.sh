#!/usr/bin/env bash
# Input buffer unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

lanes="${1:-2}"
seed="${2:-1}"
out="build/unit/point_in/lanes${lanes}"
mkdir -p "$out"

# Build the bench
echo "point_in: building with LANES=${lanes} in ${out}"
verilator --binary --timing -j 4 --top-module point_in_tb \
  -GLANES="${lanes}" -Wno-INITIALDLY -Wno-LATCH \
  --Mdir "$out" -o point_in_tb \
  tb/unit/point_in_tb.sv -f tb/unit/point_in.f > "$out/build.log"

# Run it and keep the log
echo "point_in: running seed ${seed}"
"$out/point_in_tb" +seed="${seed}" | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"
