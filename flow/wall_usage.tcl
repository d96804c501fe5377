# M6 use over the macro walls, from a trial global route
source [file join [file dirname [info script]] load.tcl]
open_stage 6_detail_place

set block [ord::get_db_block]
global_route -verbose -congestion_report_file $report_dir/congestion.rpt

# Count the nets whose M6 guides pass over the middle of each macro
# A guide is a whole routing cell, so one that straddles a macro edge counts
# only if its centre lies over the macro.
set m6 [[[ord::get_db] getTech] findLayer M6]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set crossing($inst) 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set boxes {}
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $m6} {
      lappend boxes [$guide getBox]
    }
  }
  if {[llength $boxes] == 0} {
    continue
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach guide $boxes {
      set centre [expr {([$guide yMin] + [$guide yMax]) / 2}]
      if {[$guide xMin] <= $middle && [$guide xMax] >= $middle
          && $centre > [$box yMin] && $centre < [$box yMax]} {
        incr crossing($inst)
        break
      }
    }
  }
}

set report [open $report_dir/wall_usage.txt w]
foreach inst $macros {
  set tracks [expr {[[$inst getBBox] dy] / [$m6 getPitch]}]
  set line [format "%-44s %5d nets on M6 over %5d tracks, %5.1f %%" [$inst getName] $crossing($inst) \
    $tracks [expr {100.0 * $crossing($inst) / $tracks}]]
  puts $line
  puts $report $line
}
close $report
