#!/bin/sh
# Configuration core's sector bound, broken on purpose
set -u

build=build/unit/cfg
if [ ! -x "$build/cfg_tb" ]; then
  echo "run_cfg_bound: FAIL ($build/cfg_tb is missing; run tb/unit/run_cfg.sh first)"
  exit 1
fi

# Queue one sector more than the bound, which the core's assertion must stop
echo "run_cfg_bound: 21 sectors queued for the encoder, expected to stop at the assertion"
status=0
"$build/cfg_tb" +seed=1 +break_bound > "$build/break_bound.log" 2>&1 || status=$?
cat "$build/break_bound.log"
if [ "$status" -eq 0 ] || grep -q '^UNIT PASS\|^UNIT FAIL' "$build/break_bound.log" \
    || ! grep -q 'Assertion failed in cfg_tb\.core' "$build/break_bound.log"; then
  echo "run_cfg_bound: FAIL (the bound assertion in the core did not stop the run)"
  exit 1
fi
echo "run_cfg_bound: PASS"
