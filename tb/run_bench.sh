#!/usr/bin/env bash
# Top-level bench runs
#
# Usage: tb/run_bench.sh [TEST ...]
# With no argument every run is made. A TEST names a run by its test
# name. BENCH_OUT sets the output folder (build/bench by default).

set -u

cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

runs=(
  "test=workload"
  "test=collide"
  "test=ground"
  "test=overflow"
  "test=outside"
  "test=thrash"
  "test=boundary"
  "test=backbone"
  "test=config"
  "test=resets"
  "test=random seed=1"
  "test=golden"
)
period_ns=0.714
sources=(rtl/*.v tb/models/*.v tb/vfe_tb_pkg.sv tb/vfe_tb.sv)
binary="$out/obj/Vvfe_tb"

# Rebuild when a source is newer than the binary
stale=0
if [ ! -x "$binary" ]; then
  stale=1
else
  for source in "${sources[@]}"; do
    if [ "$source" -nt "$binary" ]; then
      stale=1
    fi
  done
fi
if [ "$stale" -eq 1 ]; then
  echo "building the bench in $out/obj"
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module vfe_tb -Mdir "$out/obj" \
      "${sources[@]}" > "$out/build.log" 2>&1; then
    echo "build failed, see $out/build.log"
    exit 1
  fi
fi

# Pick the runs asked for
selected=()
for run in "${runs[@]}"; do
  if [ $# -eq 0 ]; then
    selected+=("$run")
    continue
  fi
  test=${run%% *}
  test=${test#test=}
  for wanted in "$@"; do
    if [ "$wanted" = "$test" ]; then
      selected+=("$run")
    fi
  done
done

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${selected[@]}"; do
  name=${run// /,}
  log="$out/run.$name.log"
  plusargs=()
  for word in $run; do
    plusargs+=("+$word")
  done
  plusargs+=("+period_ns=$period_ns")
  start=$(date +%s.%N)
  "$binary" "${plusargs[@]}" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Judge the run by its last line before the simulator's own report
  last=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  figure=$(grep '^FIGURE points_per_cycle' "$log" | awk '{print " " $2 " " $3}')
  printf '%-22s %-4s %6.1f s%s\n' "$name" "$verdict" "$seconds" "$figure"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'total run time %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
