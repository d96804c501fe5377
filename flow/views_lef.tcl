# LEF abstract
source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add the ring's M8 sides to the supply pins, so that the top can join the grid on M8 as well as on M9
# The M9 straps and the ring's M9 sides are pins already. The database is not saved.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING" && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

# Write the abstract with each occupied layer blocked over the whole die
set raw $views_dir/vfe_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# Cut the supply pins out of the obstructions on their layers
# Without the cuts the top's supply wires on M8 and M9 would touch the obstruction of their own pin.
proc free_intervals {low high covered} {
  set free {}
  set at $low
  foreach span [lsort -real -index 0 $covered] {
    lassign $span from to
    if {$from > $at} {
      lappend free [list $at $from]
    }
    set at [expr {max($at, $to)}]
  }
  if {$at < $high} {
    lappend free [list $at $high]
  }
  return $free
}

proc obstruction_around {die pins} {
  lassign $die x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach pin $pins {
    lappend edges [lindex $pin 0] [lindex $pin 2]
  }
  set edges [lsort -real -unique $edges]
  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$px0 <= $left && $px1 >= $right} {
        lappend covered [list $py0 $py1]
      }
    }
    foreach span [free_intervals $y0 $y1 $covered] {
      lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rects
}

set unit [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set die [lmap value [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]] {expr {$value / double($unit)}}]
set pin_rects [dict create]
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      dict lappend pin_rects $layer [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($unit)}}]
    }
  }
}

# Keep the routing layers of the written obstructions, and drop the implant layers
set stream [open $raw]
set text [read $stream]
close $stream
regexp {\n  OBS\n(.*?)\n  END\n} $text -> written
set used {}
foreach {- layer} [regexp -all -inline {LAYER (\S+) ;} $written] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
    lappend used $layer
  }
}
puts "Obstructions on [join $used {, }]"

set obstruction "  OBS\n"
foreach layer $used {
  append obstruction "    LAYER $layer ;\n"
  if {[dict exists $pin_rects $layer]} {
    set rects [obstruction_around $die [dict get $pin_rects $layer]]
  } else {
    set rects [list $die]
  }
  foreach rect $rects {
    append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect]
  }
}
append obstruction "  END\n"
regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text

set stream [open $views_dir/vfe.lef w]
puts -nonewline $stream $text
close $stream
file delete $raw
puts "Wrote $views_dir/vfe.lef"
