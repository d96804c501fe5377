# Clock tree picture
source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [expr {double($::env(PICTURE_WIDTH)) / [[$block getDieArea] dx]}]
set height [expr {round([[$block getDieArea] dy] * $scale)}]
set tap_colours {#d62728 #1f77b4 #2ca02c #9467bd #ff7f0e #8c564b #e377c2 #17becf}

proc px {value} {
  return [format %.1f [expr {$value * $::scale}]]
}

# Flip y, since the image counts rows from the top
proc py {value} {
  return [format %.1f [expr {$::height - $value * $::scale}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend result [$iterm getInst]
    }
  }
  return $result
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set draw [open $::env(PICTURE_DRAW) w]
puts $draw "viewbox 0 0 $::env(PICTURE_WIDTH) $height"
puts $draw "fill white rectangle 0,0 $::env(PICTURE_WIDTH),$height"

# Draw the core and the macros
set core [$block getCoreArea]
puts $draw "fill none stroke #999999 stroke-width 1"
puts $draw "rectangle [px [$core xMin]],[py [$core yMax]] [px [$core xMax]],[py [$core yMin]]"
puts $draw "fill #dddddd stroke #bbbbbb"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $draw "rectangle [px [$box xMin]],[py [$box yMax]] [px [$box xMax]],[py [$box yMin]]"
  }
}

# Walk clk from the pin, colouring each branch by the tap above it
set trunk_lines {}
set branch_lines {}
set sink_points {}
set gate_points {}
set buffer_points {}
set taps {}
set queue [list [list [[$block findBTerm $core_clock_port] getNet] ""]]
while {[llength $queue] > 0} {
  set next {}
  foreach item $queue {
    lassign $item net colour
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[$block findBTerm $core_clock_port] getBBox]
      set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set source [centre [$driver getInst]]
    }
    foreach inst [loads $net] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set target [centre $inst]
      set line "[px [lindex $source 0]],[py [lindex $source 1]] [px [lindex $target 0]],[py [lindex $target 1]]"
      set inst_colour $colour
      if {[string match clock_tap_* $name]} {
        set inst_colour [lindex $tap_colours [expr {[llength $taps] % [llength $tap_colours]}]]
        lappend taps [list $target $inst_colour]
      }
      if {$colour eq ""} {
        lappend trunk_lines $line
      } elseif {[regexp $clock_cell_pattern $master]} {
        lappend branch_lines [list $colour $line]
      }
      if {[string match $clock_gate_pattern $master]} {
        lappend gate_points [list $target $inst_colour]
      } elseif {[regexp $clock_cell_pattern $master]} {
        lappend buffer_points [list $target $inst_colour]
      } else {
        lappend sink_points [list $target $colour]
        continue
      }
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend next [list $out $inst_colour]
      }
    }
  }
  set queue $next
}
puts "[llength $taps] taps, [llength $gate_points] clock gates, [llength $buffer_points] buffers, [llength $sink_points] sinks"

# Draw registers faintly, then the branches, the trunk, the buffers and the gates
foreach item $sink_points {
  lassign $item point colour
  puts $draw "fill ${colour}40 stroke none circle [px [lindex $point 0]],[py [lindex $point 1]] [px [lindex $point 0]],[expr {[py [lindex $point 1]] + 0.8}]"
}
puts $draw "fill none stroke-width 1"
foreach item $branch_lines {
  lassign $item colour line
  puts $draw "stroke ${colour}90 line $line"
}
puts $draw "stroke black stroke-width 5"
foreach line $trunk_lines {
  puts $draw "line $line"
}
foreach item $buffer_points {
  lassign $item point colour
  set x [px [lindex $point 0]]
  set y [py [lindex $point 1]]
  if {$colour eq ""} {
    puts $draw "stroke black stroke-width 2 fill white rectangle [expr {$x - 6}],[expr {$y - 6}] [expr {$x + 6}],[expr {$y + 6}]"
  } else {
    puts $draw "stroke none fill $colour rectangle [expr {$x - 1.5}],[expr {$y - 1.5}] [expr {$x + 1.5}],[expr {$y + 1.5}]"
  }
}
foreach item $gate_points {
  lassign $item point colour
  set x [px [lindex $point 0]]
  set y [py [lindex $point 1]]
  puts $draw "stroke black stroke-width 1 fill $colour circle $x,$y [expr {$x + 4}],$y"
}
foreach item $taps {
  lassign $item point colour
  set x [px [lindex $point 0]]
  set y [py [lindex $point 1]]
  puts $draw "stroke black stroke-width 2 fill $colour rectangle [expr {$x - 8}],[expr {$y - 8}] [expr {$x + 8}],[expr {$y + 8}]"
}
close $draw
puts "Wrote $::env(PICTURE_DRAW)"
