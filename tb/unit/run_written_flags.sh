#!/usr/bin/env bash
# Written-back flags unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

# ACC_FILE_RTL names another copy of the file, to show that the bench catches a broken one
rtl="${ACC_FILE_RTL:-rtl/acc_file.v}"
status=0

for lanes in ${LANES_LIST:-1 2 3}; do
  out="build/unit/written_flags/lanes${lanes}"
  mkdir -p "$out"

  # Build the bench, with unknown bits drawn at random
  echo "written_flags: building ${rtl} with LANES=${lanes} in ${out}"
  verilator --binary --timing -j 4 --top-module written_flags_tb -GLANES="${lanes}" \
    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$out" -o written_flags_tb \
    tb/unit/written_flags_tb.sv "$rtl" rtl/record_merge.v rtl/sram_256x128.v rtl/clock_gate.v \
    tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v > "$out/build.log" 2>&1 || {
    cat "$out/build.log"
    exit 1
  }

  # Run each seed from a random start state
  for seed in ${SEEDS:-1 2 3}; do
    echo "written_flags: running LANES=${lanes} seed ${seed}"
    "$out/written_flags_tb" +verilator+rand+reset+2 +verilator+seed+"${seed}" | tee "$out/seed_${seed}.log"
    if ! grep -q "^UNIT PASS" "$out/seed_${seed}.log"; then
      status=1
    fi
  done
done
exit "$status"
