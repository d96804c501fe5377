# Brooklime-VFE synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
puts "synthesis: $top with LANES=$::env(LANES) into $out"

# Read the SS libraries
# The list ends with the SRAM views, because the first file read sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar cells that the layout must not get
# DFFHQx4 has no scan twin, so flops are held to DFFHQN, which the layout swaps for SDFH. Scan flops, latches,
# reset and falling-edge flops are barred, and the smallest cells stay out as in the platform.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep the flops in LVT, the base flavor
set_dont_use {DFFHQNx*_ASAP7_75t_SL DFFHQNx*_ASAP7_75t_R}

# Keep registers with their RTL names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# Read the design
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, but the estimate charges outputs with the whole
# clock tree (about 250 ps). A zero latency takes the tree out, at the price of registers behind a clock gate
# launching a little late in the estimate.
set_clock_latency 0 [all_clocks]

# Keep every instantiated clock gate, also one whose enable is constant
set clock_gates [get_cells -hierarchical *.gate_cell]
set_dont_touch $clock_gates
puts "synthesis: [llength $clock_gates] clock gates kept"

# Build
# High effort gains about 10 ps over the default. Its hardest rewrites left the equivalence check without an answer
# after 15 minutes, so -provable leaves them out.
synthesize -effort high -provable -stages $out/stages
write_netlist -flat $out/vfe_synth.v
write_register_record -flat $out/registers.tsv

# Count cells by kind
set cells 0
set flops 0
set gates 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[string match fakeram* $master]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* $master]} { incr flops }
  if {[string match ICG* $master]} { incr gates }
  if {[string match *_SL $master]} { incr slvt }
}

# Write the detailed reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_self_check > $out/self_check.txt

# Take the worst slacks of the layout estimate, between registers and at the ports
set channel [open $out/estimate.txt]
set estimate [read $channel]
close $channel
set internal_slack none
set port_slack none
foreach {line from to slack} [regexp -all -inline -line {^Path from (\S+) to (\S+):.* slack (-?[0-9.]+)$} $estimate] {
  if {[string first / $from] >= 0 && [string first / $to] >= 0} {
    if {$internal_slack eq "none" || $slack < $internal_slack} {
      set internal_slack $slack
    }
  } elseif {$port_slack eq "none" || $slack < $port_slack} {
    set port_slack $slack
  }
}

# Write the summary
set report [open $out/report.txt w]
puts $report [format "%-24s %s" design "$top, LANES=$::env(LANES), SS corner"]
puts $report [format "%-24s %d" cells $cells]
puts $report [format "%-24s %d" flops $flops]
puts $report [format "%-24s %d" clock_gates $gates]
puts $report [format "%-24s %d (%.1f%%)" slvt_cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "%-24s %d" macros $macros]
puts $report [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %s" estimated_slack_ps $internal_slack]
puts $report [format "%-24s %s" estimated_port_slack_ps $port_slack]
puts $report [format "%-24s %.1f" ideal_wns_ps [expr {min(0.0, [worst_slack -max])}]]
puts $report [format "%-24s %.1f" ideal_tns_ps [total_negative_slack -max]]
close $report
puts "synthesis: summary in $out/report.txt"
