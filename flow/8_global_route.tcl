# Global routing and timing repair
source [file join [file dirname [info script]] load.tcl]
open_stage_scenes 7_clock_tree
reread_constraints

# Route the design on the gcell grid
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Time it on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and load with the scan enable free, then setup and hold on the routed wires
# Both modes hold scan_en constant, and the timer then skips the slew of its tree, which sign-off
# checks. The case analysis is lifted for repair_design alone and read again after it.
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
repair_design
reread_constraints
add_sram_hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# Report timing
reread_constraints
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/global_route_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/global_route_hold_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

# Stop here unless setup is within reach of the detailed route
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $report_dir/global_route_slack.txt w]
puts $report [format "setup_ps %.1f" $setup_slack]
puts $report [format "hold_ps %.1f" $hold_slack]
close $report
if {$setup_slack < $detail_route_setup_floor} {
  error [format "setup slack %.1f ps is below %.1f ps, so the design is not routed in detail" \
    $setup_slack $detail_route_setup_floor]
}

save_stage 8_global_route
