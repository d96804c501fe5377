# Post-route timing repair
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
open_stage_scenes 9_detail_route
source $::env(FLOW_TIMING_HOOK)

proc logic_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# Time the routed wires as sign-off extracts them
# The constraints are read again after the wires, so that the port budgets count from the routed tree.
set spef [extract_layout 9_detail_route]
read_layout_parasitics $spef [scene_names]
reread_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Repair setup, then hold, in every scene
set cells_before [llength [get_cells *]]
set area_before [logic_area]
global_route -start_incremental
add_sram_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set cells_after [llength [get_cells *]]
set area_after [logic_area]

# Route what the repair changed
# The repair removes the wires of every net that it changes and times that net on its old parasitics adjusted
# for the moved pins, so the routed result is extracted again before it is judged.
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $signal_layer_top -verbose 1

# Count what the router and the antenna rules still find
set stream [open $report_dir/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]

# Time the new wires
set spef [extract_layout 10_eco]
read_layout_parasitics $spef [scene_names]
reread_constraints
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/eco_hold_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_design_area

# Write the repair's summary, before and after
set report [open $report_dir/eco.txt w]
puts $report [format "setup_before_ps %.1f" $before_setup]
puts $report [format "hold_before_ps %.1f" $before_hold]
puts $report [format "setup_after_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "hold_after_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report "cells_added [expr {$cells_after - $cells_before}]"
puts $report [format "area_added_um2 %.2f" [expr {$area_after - $area_before}]]
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
puts "Router violations: $violations, antenna violations: $antennas"

save_stage 10_eco
