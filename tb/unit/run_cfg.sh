#!/bin/sh
# Build and run the configuration unit testbench from the repository root
set -e

build=build/unit/cfg
mkdir -p "$build"

echo "run_cfg: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cfg_tb -Mdir "$build" -o cfg_tb \
  tb/unit/cfg_tb.sv \
  rtl/cfg_ring.v rtl/cfg_core.v rtl/reset_sync.v rtl/sync_2ff.v rtl/clock_gate.v \
  tb/models/ICGx1_ASAP7_75t_R.v > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

status=0
for seed in ${SEEDS:-1 2 3}; do
  echo "run_cfg: seed $seed"
  "$build/cfg_tb" +seed="$seed" | tee "$build/seed_$seed.log"
  if ! grep -q '^UNIT PASS' "$build/seed_$seed.log" || grep -q '^UNIT FAIL' "$build/seed_$seed.log"; then
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "run_cfg: FAIL"
else
  echo "run_cfg: PASS"
fi
exit "$status"
