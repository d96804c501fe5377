#!/usr/bin/env bash
# Valid bits unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

# VALID_BITS_RTL names another copy of the module, to show that the bench catches a broken one
rtl="${VALID_BITS_RTL:-rtl/hash_valid_bits.v}"
status=0

for lanes in ${LANES_LIST:-1 2 3}; do
  out="build/unit/valid_bits/lanes${lanes}"
  mkdir -p "$out"

  # Build the bench, with unknown bits drawn at random
  echo "valid_bits: building ${rtl} with LANES=${lanes} in ${out}"
  verilator --binary --timing -j 4 --top-module valid_bits_tb -GLANES="${lanes}" \
    --x-assign unique --x-initial unique -Wno-INITIALDLY -Wno-LATCH \
    --Mdir "$out" -o valid_bits_tb \
    tb/unit/valid_bits_tb.sv "$rtl" rtl/clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v > "$out/build.log" 2>&1 || {
    cat "$out/build.log"
    exit 1
  }

  # Run each seed from a random start state
  for seed in ${SEEDS:-1 2 3}; do
    echo "valid_bits: running LANES=${lanes} seed ${seed}"
    "$out/valid_bits_tb" +verilator+rand+reset+2 +verilator+seed+"${seed}" | tee "$out/seed_${seed}.log"
    if ! grep -q "^UNIT PASS" "$out/seed_${seed}.log"; then
      status=1
    fi
  done
done
exit "$status"
