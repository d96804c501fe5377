#!/usr/bin/env bash
# Hash insert unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

lanes="${1:-2}"
seed="${2:-1}"
out="build/unit/hash_insert/lanes${lanes}"
mkdir -p "$out"

# Build the bench
echo "hash_insert: building with LANES=${lanes} in ${out}"
verilator --binary --timing -j 4 --top-module hash_insert_tb \
  -GLANES="${lanes}" -Wno-INITIALDLY -Wno-LATCH \
  --Mdir "$out" -o hash_insert_tb \
  tb/unit/hash_insert_tb.sv -f tb/unit/hash_insert.f > "$out/build.log"

# Run it and keep the log
echo "hash_insert: running seed ${seed}"
"$out/hash_insert_tb" +seed="${seed}" | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"
