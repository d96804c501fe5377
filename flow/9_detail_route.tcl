# Detailed routing
source [file join [file dirname [info script]] load.tcl]
open_stage_scenes 8_global_route
reread_constraints

# Route every net on the tracks, signals no higher than M7
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $signal_layer_top -verbose 1

# Count what the router and the antenna rules still find
set stream [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
set report [open $report_dir/detail_route.txt w]
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
puts "Router violations: $violations, antenna violations: $antennas"

save_stage 9_detail_route
