# Fill and final views
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
open_stage_scenes 10_eco
source $::env(FLOW_TIMING_HOOK)
reread_constraints

# Fill every gap in the rows around the taps
# Leave decap cells out, because a decap placed after routing can crowd the wires on M1.
filler_placement $filler_masters
connect_supplies
check_placement -verbose

# Write the DEF and the netlist
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $flow_dir/final.v

# Extract the final DEF as sign-off does, into the SPEF that the reports and views read
set spef [extract_def $flow_dir/final.def $flow_dir/final.spef]
read_layout_parasitics $spef [scene_names]
reread_constraints

# Time the extracted layout in every scene
file delete $report_dir/final_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/final_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/final_hold_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach {scene mode corner} $timing_scenes {
  report_checks -scenes $scene -path_delay min_max -format slack_only -digits 1 >> $report_dir/final_slack.txt
}

# Save the stage last, so that a failed extraction leaves no finished database
save_stage 11_finish
