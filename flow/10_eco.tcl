# Post-route timing repair
source [file join [file dirname [info script]] load.tcl]
open_stage_scenes 9_detail_route
reread_constraints

# Time the routed wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Repair setup, then hold, in every scene on the extracted wires
set cells_before [llength [get_cells *]]
global_route -start_incremental
add_sram_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set cells_after [llength [get_cells *]]

# Route what the repair changed
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $signal_layer_top -verbose 1

# Count what the router and the antenna rules still find
set stream [open $report_dir/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]

# Time the new wires
reread_constraints
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/eco_hold_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

# Write the repair's summary, before and after
set report [open $report_dir/eco.txt w]
puts $report [format "setup_before_ps %.1f" $before_setup]
puts $report [format "hold_before_ps %.1f" $before_hold]
puts $report [format "setup_after_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "hold_after_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report "cells_added [expr {$cells_after - $cells_before}]"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
puts "Router violations: $violations, antenna violations: $antennas"

save_stage 10_eco
