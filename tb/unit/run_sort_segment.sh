#!/bin/sh
# Build and run the sort and segment unit testbench
set -e
lanes=${LANES:-2}
out=build/unit/sort_segment/lanes$lanes
mkdir -p "$out"

echo "building sort_segment_tb (LANES=$lanes)"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sort_segment_tb -GLANES="$lanes" -Mdir "$out" -o sort_segment_tb \
  tb/unit/sort_segment_tb.sv \
  rtl/sort_window.v rtl/sort_stage.v rtl/sort_layer.v \
  rtl/segment_reduce.v rtl/segment_scan_stage.v rtl/partial_merge.v \
  rtl/clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

echo "running sort_segment_tb"
"$out/sort_segment_tb" +verilator+seed+"${SEED:-1}" | tee "$out/run.log"
grep -q "^UNIT PASS" "$out/run.log"
