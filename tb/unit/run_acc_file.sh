#!/bin/sh
# Build and run the accumulator file unit testbench
set -e
lanes=${LANES:-2}
out=build/unit/acc_file/lanes$lanes
mkdir -p "$out"

echo "building acc_file_tb (LANES=$lanes)"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module acc_file_tb -GLANES="$lanes" -Mdir "$out" -o acc_file_tb \
  tb/unit/acc_file_tb.sv \
  rtl/acc_file.v rtl/record_merge.v rtl/sram_256x128.v rtl/clock_gate.v \
  tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

echo "running acc_file_tb"
"$out/acc_file_tb" +verilator+seed+"${SEED:-1}" | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"
