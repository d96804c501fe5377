# Cell mix and utilization
source [file join [file dirname [info script]] .. flow load.tcl]

set failures 0

proc check {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
  puts $::report "[expr {$passed ? {PASS} : {FAIL}}] $text"
}

read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set report [open $::env(REPORT_OUT) w]
puts $report "Cells of [file tail $::env(REPORT_DB)]"

# Count the logic cells of each unit and their SLVT share
# Taps and fillers are physical only, so they count towards neither cells nor area.
puts "Counting cells"
assign_units $block
set physical [concat $filler_masters [list $tap_master]]
set total [dict create]
set slvt [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getName] in $physical} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [unit_of $inst]
  dict incr total $unit
  dict incr slvt $unit [string match *_SL [$master getName]]
}
set all_cells 0
set all_slvt 0
foreach unit [lsort [dict keys $total]] {
  set cells [dict get $total $unit]
  set count [dict get $slvt $unit]
  incr all_cells $cells
  incr all_slvt $count
  puts $report [format "%-24s %7d cells %6d SLVT %5.1f %%" $unit $cells $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * $all_slvt / $all_cells}]
check [expr {$share <= $slvt_share_limit}] [format "SLVT share: %d of %d cells, %.1f %%, limit %.0f %%" \
  $all_slvt $all_cells $share $slvt_share_limit]

# Measure the utilization as the floorplan defines it
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "utilization: %.1f um2 of cells and %.1f um2 of macros in %.1f um2 of core, %.1f %%" \
  $cell_area $macro_area $core_area $utilization]
puts $text
puts $report $text

close $report
puts "Wrote $::env(REPORT_OUT)"
if {$failures > 0} {
  exit 1
}
