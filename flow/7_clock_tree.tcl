# Clock tree and hold repair
source [file join [file dirname [info script]] load.tcl]
open_stage_scenes 6_detail_place

# Price clock wires as M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer

# Build both trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $report_dir/clock_tree.txt

# Time the ports from the built tree
reread_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold in every scene
add_sram_hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing
reread_constraints
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/clock_tree_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/clock_tree_hold_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

save_stage 7_clock_tree
