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

# Break the core's bound on purpose, which its assertion must stop
echo "run_cfg: bound assertion, expected to stop the run"
break_status=0
"$build/cfg_tb" +seed=1 +break_bound > "$build/break_bound.log" 2>&1 || break_status=$?
cat "$build/break_bound.log"
if [ "$break_status" -eq 0 ] || grep -q '^UNIT PASS\|^UNIT FAIL' "$build/break_bound.log" \
    || ! grep -q 'cfg_core.*Assertion failed\|Assertion failed.*cfg_core' "$build/break_bound.log"; then
  echo "run_cfg: the bound assertion in cfg_core did not stop a run with more sectors queued than the bound"
  status=1
fi

if [ "$status" -ne 0 ]; then
  echo "run_cfg: FAIL"
else
  echo "run_cfg: PASS"
fi
exit "$status"
