# LEF abstract against the final database
source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0

proc check {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_text {box} {
  return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts "Reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

puts "Reading $::env(CHECK_LEF)"
if {[catch {read_lef -library $::env(CHECK_LEF)} message]} {
  check 0 "the LEF reads: $message"
  exit 1
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster $::env(CHECK_TOP)] ne "NULL"} {
    set master [$lib findMaster $::env(CHECK_TOP)]
  }
}
if {$master eq "" || $master eq "NULL"} {
  check 0 "the LEF holds a macro $::env(CHECK_TOP)"
  exit 1
}

# Compare the outline
check [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
  [format "outline: LEF %.3f x %.3f um, database die %.3f x %.3f um" \
    [microns [$master getWidth]] [microns [$master getHeight]] [microns [$die dx]] [microns [$die dy]]]
check [expr {[$master getType] eq "BLOCK"}] "class: [$master getType]"

# Collect the shapes of every pin on both sides
set lef_shapes [dict create]
foreach mterm [$master getMTerms] {
  dict set lef_shapes [$mterm getName] {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_shapes [$mterm getName] [box_text $box]
    }
  }
}
set db_shapes [dict create]
foreach bterm [$block getBTerms] {
  dict set db_shapes [$bterm getName] {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend db_shapes [$bterm getName] [box_text $box]
    }
  }
}

# Add the ring's M8 sides, which the abstract offers as supply pins too
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING" && [[$box getTechLayer] getName] eq "M8"} {
        dict lappend db_shapes $name [box_text $box]
      }
    }
  }
}

# Compare pin names, directions and shapes
set missing [lmap name [dict keys $db_shapes] {expr {[dict exists $lef_shapes $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $lef_shapes] {expr {[dict exists $db_shapes $name] ? [continue] : $name}}]
check [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "pin names: [dict size $lef_shapes] in the LEF, [dict size $db_shapes] in the database, missing {[lrange $missing 0 4]}, extra {[lrange $extra 0 4]}"

set moved {}
set turned {}
foreach name [dict keys $db_shapes] {
  if {![dict exists $lef_shapes $name]} {
    continue
  }
  if {[lsort [dict get $lef_shapes $name]] ne [lsort [dict get $db_shapes $name]]} {
    lappend moved $name
  }
  set bterm [$block findBTerm $name]
  if {[[$master findMTerm $name] getIoType] ne [$bterm getIoType] || [[$master findMTerm $name] getSigType] ne [$bterm getSigType]} {
    lappend turned $name
  }
}
check [expr {[llength $moved] == 0}] "pin shapes and layers equal the database's: [llength $moved] differ {[lrange $moved 0 4]}"
check [expr {[llength $turned] == 0}] "pin directions and uses equal the database's: [llength $turned] differ {[lrange $turned 0 4]}"

# Hold every signal pin to its interface's edge
set edge_of [dict create]
foreach {edge patterns} $pin_edges {
  foreach pattern $patterns {
    dict set edge_of $pattern $edge
  }
}
set counts [dict create top 0 bottom 0 left 0 right 0]
set astray {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set wanted ""
  dict for {pattern edge} $edge_of {
    if {[string match $pattern $name]} {
      set wanted $edge
    }
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edge [expr {[$box yMax] == [$master getHeight] ? "top" : [$box yMin] == 0 ? "bottom" : [$box xMin] == 0 ? "left" : [$box xMax] == [$master getWidth] ? "right" : "inside"}]
      set layer_wanted [expr {$edge in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
      if {[dict exists $counts $edge]} {
        dict incr counts $edge
      }
      if {$edge ne $wanted || $layer ne $layer_wanted} {
        lappend astray "$name ($edge, $layer)"
      }
    }
  }
}
check [expr {[llength $astray] == 0 && [dict get $counts right] == 0}] \
  "signal pins on their edges and layers: north [dict get $counts top], south [dict get $counts bottom], west [dict get $counts left], east [dict get $counts right], astray {[lrange $astray 0 4]}"

# Supply pins on M8 and M9 alone, the straps reaching both long edges
set supply_layers_seen {}
foreach name {VDD VSS} {
  foreach shape [dict get $lef_shapes $name] {
    lappend supply_layers_seen [lindex $shape 0]
  }
}
set supply_layers_seen [lsort -unique $supply_layers_seen]
check [expr {$supply_layers_seen eq {M8 M9}}] "supply pin layers: $supply_layers_seen"

# Block every layer that the block routes on, over the whole die but its own supply pins
set used [lsort -unique [concat [lmap index {1 2 3 4 5 6 7 8 9} {
  set layer M$index
  expr {$index <= [string range $signal_layer_top 1 end] || $layer in $supply_layers ? $layer : [continue]}
}]]]
set area [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict set area $layer [expr {([dict exists $area $layer] ? [dict get $area $layer] : 0) + double([$box dx]) * [$box dy]}]
}
set die_area [expr {double([$die dx]) * [$die dy]}]
foreach layer $used {
  set pin_area 0.0
  foreach name {VDD VSS} {
    foreach shape [dict get $lef_shapes $name] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $layer} {
        set pin_area [expr {$pin_area + double($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
  set covered [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
  check [expr {abs($covered + $pin_area - $die_area) < 1.0}] \
    [format "obstruction on %s: %.1f%% of the die, supply pins %.1f%%" $layer [expr {100 * $covered / $die_area}] [expr {100 * $pin_area / $die_area}]]
}

if {$failures > 0} {
  puts "FAIL: $failures LEF checks failed"
  exit 1
}
puts "PASS: the LEF matches the database"
