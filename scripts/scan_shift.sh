#!/usr/bin/env bash
# Scan shift simulation of the routed netlist
#
# Usage: scripts/scan_shift.sh [NETLIST [CHAIN_REPORT [OUT_DIR]]]

set -u

cd "$(dirname "$0")/.."
netlist=${1:-build/flow/final.v}
report=${2:-build/flow/reports/scan_chains.txt}
out=${3:-build/scan}
kit_models=${FLOW_HOME:?FLOW_HOME must name the flow installation}/platforms/asap7/verilog/stdcell
started=$(date +%s)

for input in "$netlist" "$report"; do
  if [ ! -f "$input" ]; then
    echo "missing $input"
    echo "scan-shift: FAIL"
    exit 1
  fi
done
mkdir -p "$out/cells"

# Copy the kit's combinational models for each threshold voltage
# The kit files repeat the same primitive tables, which a combined build rejects, and no
# combinational cell uses them, so they are removed from every copy.
echo "writing cell models into $out/cells"
for group in AO INVBUF OA SIMPLE; do
  source_file=$(ls "$kit_models"/asap7sc7p5t_${group}_RVT_TT_*.v)
  for vt in R L SL; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$source_file" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" > "$out/cells/${group}_${vt}.v"
  done
done

# Write plain models of the scan flops and clock gates
# Nonblocking flops keep a zero-delay shift free of races between clock tree leaves
# of different depth, which the kit's table-based flops do not promise.
sequential="$out/cells/sequential.v"
: > "$sequential"
gates=$(grep -oE "^module ICG[A-Za-z0-9]*_ASAP7_75t_R" "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v \
  | sed -e 's/^module //' -e 's/_ASAP7_75t_R$//')
for vt in R L SL; do
  for size in 1 2 3 4; do
    cat >> "$sequential" <<MODEL
module SDFHx${size}_ASAP7_75t_${vt} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
MODEL
  done
  for gate in $gates; do
    cat >> "$sequential" <<MODEL
module ${gate}_ASAP7_75t_${vt} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL
  done
done

# Turn the layout's chain report into a table of length and polarity
awk '/^chain/ {print $2, $6, ($7 == "inverting")}' "$report" > "$out/chains.txt"
echo "chains from $report:"
awk '{printf "  chain %2d  length %4d  %s\n", $1, $2, ($3 ? "inverting" : "non-inverting")}' "$out/chains.txt"

# Build the netlist with the testbench
echo "building $netlist in $out/obj (4 threads)"
build_start=$(date +%s)
if ! verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --top-module scan_shift_tb -Mdir "$out/obj" \
    "$out"/cells/*.v tb/models/fakeram*.v "$netlist" tb/scan/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "scan-shift: FAIL"
  exit 1
fi
echo "built in $(( $(date +%s) - build_start )) s"

# Shift the patterns from a random start state
"$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 +chains="$out/chains.txt" \
  | tee "$out/run.log"
status=${PIPESTATUS[0]}
echo "run time $(( $(date +%s) - started )) s"
if [ "$status" -ne 0 ] || ! grep -q "^scan-shift: PASS" "$out/run.log"; then
  grep -q "^scan-shift: FAIL" "$out/run.log" || echo "scan-shift: FAIL"
  exit 1
fi
