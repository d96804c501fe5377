# Detailed placement and timing repair
source [file join [file dirname [info script]] load.tcl]
open_stage 5_scan_stitch

set block [ord::get_db_block]

# Buffer the ports and repair slew and load
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/place_paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $report_dir/place_slack.txt
report_tns -digits 1 >> $report_dir/place_slack.txt
report_design_area

# Count SLVT cells in each unit
assign_units $block
set total [dict create]
set slvt [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set unit [unit_of $inst]
  dict incr total $unit
  if {[string match *_SL [$master getName]]} {
    dict incr slvt $unit
  } else {
    dict incr slvt $unit 0
  }
}
set report [open $report_dir/slvt_share.txt w]
set all_cells 0
set all_slvt 0
foreach unit [lsort [dict keys $total]] {
  set cells [dict get $total $unit]
  set count [dict get $slvt $unit]
  incr all_cells $cells
  incr all_slvt $count
  puts $report [format "%-24s %7d cells %6d SLVT %5.1f %%" $unit $cells $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "%-24s %7d cells %6d SLVT %5.1f %%" all $all_cells $all_slvt [expr {100.0 * $all_slvt / $all_cells}]]
close $report
puts [format "SLVT share %.1f %% of %d cells" [expr {100.0 * $all_slvt / $all_cells}] $all_cells]

# Count the signal nets that cross the column of each macro
set m6_pitch [[[[ord::get_db] getTech] findLayer M6] getPitch]
set report [open $report_dir/wall_crossings.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set span [$net getTermBBox]
    if {[$span xMin] < [$box xMin] && [$span xMax] > [$box xMax]} {
      incr crossing
    }
  }
  set tracks [expr {[$box dy] / $m6_pitch}]
  puts $report [format "%-44s %5d nets, %5d M6 tracks over it" [$inst getName] $crossing $tracks]
}
close $report

save_stage 6_detail_place
write_def $flow_dir/placed.def
