#!/usr/bin/env bash
# Four-state reset simulation
#
# Usage: scripts/reset_x.sh rtl [RTL_DIR [OUT_DIR]]
#        scripts/reset_x.sh netlist [NETLIST [OUT_DIR]]
# SIM_RUN names the four-state simulator command, which takes a file list with -f.

set -u

cd "$(dirname "$0")/.."
simulator=${SIM_RUN:?SIM_RUN must name the four-state simulator command}
mode=${1:-rtl}
started=$(date +%s)

case "$mode" in
  rtl)
    source_dir=${2:-rtl}
    out=${3:-build/reset_x/rtl}
    ;;
  netlist)
    netlist=${2:-build/synth/vfe_synth.v}
    out=${3:-build/reset_x/netlist}
    ;;
  *)
    echo "unknown mode $mode"
    exit 2
    ;;
esac
mkdir -p "$out"

# List the sources of the chosen view
if [ "$mode" = rtl ]; then
  ls "$source_dir"/*.v tb/models/*.v > "$out/sources.f"
  tops=(tb/reset_x/reset_x_tb.sv tb/reset_x/reset_x_gated.sv)
  echo "simulating the RTL in $source_dir from an all-X start"
else
  if [ ! -f "$netlist" ]; then
    echo "missing $netlist"
    echo "reset-x: FAIL"
    exit 1
  fi
  kit_models=${FLOW_HOME:?FLOW_HOME must name the flow installation}/platforms/asap7/verilog/stdcell
  mkdir -p "$out/cells"

  # Copy the kit's cell models for each threshold voltage, with one set of primitive tables
  sequential=$(ls "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v)
  awk '/^primitive/ {count++} /^primitive/ && count <= 14 {on = 1} on {print} /^endprimitive/ {on = 0}' \
    "$sequential" > "$out/cells/primitives.v"
  for group in AO INVBUF OA SIMPLE SEQ; do
    source_file=$(ls "$kit_models"/asap7sc7p5t_${group}_RVT_TT_*.v)
    for vt in R L SL; do
      awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$source_file" \
        | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" > "$out/cells/${group}_${vt}.v"
    done
  done
  { ls "$out"/cells/*.v tb/models/fakeram*.v; echo "$netlist"; } > "$out/sources.f"
  tops=(--top-module reset_x_tb +nospecify tb/reset_x/reset_x_tb.sv)
  echo "simulating $netlist with the kit's cell models from an all-X start"
fi

# Run the reset sequence
$simulator -f "$out/sources.f" "${tops[@]}" > "$out/run.log" 2>&1
status=$?
grep -v -i "warning" "$out/run.log"
echo "run time $(( $(date +%s) - started )) s"

# Pass only on a clean exit with every verdict line passing
verdicts=$(grep -c "^reset-x .*: PASS" "$out/run.log")
failures=$(grep -c "^reset-x .*: FAIL" "$out/run.log")
if [ "$status" -ne 0 ] || [ "$failures" -ne 0 ] || [ "$verdicts" -eq 0 ]; then
  echo "reset-x: FAIL ($mode)"
  exit 1
fi
echo "reset-x: PASS ($mode)"
