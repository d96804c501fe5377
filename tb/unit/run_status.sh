#!/bin/sh
# Build and run the status unit testbench at every lane count
set -e

status=0
for lanes in 1 2 3; do
  build=build/unit/status/lanes_$lanes
  mkdir -p "$build"
  echo "run_status: building with LANES=$lanes"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GLANES="$lanes" \
    --top-module status_tb -Mdir "$build" -o status_tb \
    tb/unit/status_tb.sv rtl/status.v > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    exit 1
  }
  "$build/status_tb" +seed=1 | tee "$build/run.log"
  if ! grep -q '^UNIT PASS' "$build/run.log" || grep -q '^UNIT FAIL' "$build/run.log"; then
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "run_status: FAIL"
else
  echo "run_status: PASS"
fi
exit "$status"
