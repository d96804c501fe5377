# Clock tree and hold repair
source [file join [file dirname [info script]] load.tcl]
open_stage_scenes 6_detail_place
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_centre {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_gates {port} {
  set gates {}
  foreach iterm [sink_iterms [[$::block findBTerm $port] getNet]] {
    set inst [$iterm getInst]
    if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Keep a trunk point off the macros, in the nearest rows above or below
proc clear_of_macros {x y} {
  set halo [dbu $::macro_halo]
  set core [$::block getCoreArea]
  foreach inst $::macros {
    set box [$inst getBBox]
    if {$x < [$box xMin] - $halo || $x > [$box xMax] + $halo || $y < [$box yMin] - $halo || $y > [$box yMax] + $halo} {
      continue
    }
    set choices {}
    set below [expr {[$box yMin] - 2 * $halo}]
    set above [expr {[$box yMax] + 2 * $halo}]
    if {$below > [$core yMin]} {
      lappend choices [list [expr {abs($y - $below)}] $below]
    }
    if {$above < [$core yMax]} {
      lappend choices [list [expr {abs($y - $above)}] $above]
    }
    return [list $x [lindex [lsort -real -index 0 $choices] 0 1]]
  }
  return [list $x $y]
}

proc add_buffer {master_name name x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  lassign [clear_of_macros $x $y] x y
  place_centre $buffer $x $y
  return $buffer
}

proc drive {buffer name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

proc tree_cells {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [sink_iterms $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend cells $inst
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match $::clock_gate_pattern $master]} {
          lappend cells $inst
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc hold_cells {insts} {
  set_dont_touch [get_cells [lmap inst $insts {string map {[ \\[ ] \\]} [$inst getName]}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Move every clock gate to the middle of its registers
foreach port [list $core_clock_port $ring_clock_port] {
  set gates [clock_gates $port]
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    set sinks [sink_iterms $net]
    foreach iterm $sinks {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    place_centre $gate [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  }
  puts "Moved [llength $gates] clock gates of $port to the middle of their registers"
}
detailed_placement

# Price clock wires as M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer

# Lay out the trunk of clk from the pin to the middle of the strip
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set strip_x0 [$core xMin]
set strip_width [$core dx]
set clock_bterm [$block findBTerm $core_clock_port]
set clock_net [$clock_bterm getNet]
set pin_box [$clock_bterm getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set centre_x [expr {$strip_x0 + $strip_width / 2}]

set trunk_nets {}
set trunk_buffers {}
set trunk_taps {}
set root [add_buffer $clock_root_buffer clock_trunk_root $strip_x0 $pin_y]
[$root findITerm A] connect $clock_net
set feed [drive $root clock_trunk_net_root]
lappend trunk_nets $feed
for {set index 1} {$index <= $clock_trunk_repeaters} {incr index} {
  set fraction [expr {double($index) / ($clock_trunk_repeaters + 1)}]
  set x [expr {round($strip_x0 + $fraction * ($centre_x - $strip_x0))}]
  set y [expr {round($pin_y + $fraction * ($middle_y - $pin_y))}]
  set buffer [add_buffer $clock_trunk_buffer clock_trunk_repeater_$index $x $y]
  lappend trunk_buffers $buffer
  [$buffer findITerm A] connect $feed
  set feed [drive $buffer clock_trunk_net_repeater_$index]
  lappend trunk_nets $feed
}

# Add buffers in series at the middle of the strip, which set the insertion
for {set index 1} {$index <= $clock_trunk_centre_buffers} {incr index} {
  set buffer [add_buffer $clock_trunk_buffer clock_trunk_centre_$index $centre_x $middle_y]
  lappend trunk_buffers $buffer
  [$buffer findITerm A] connect $feed
  set feed [drive $buffer clock_trunk_net_centre_$index]
  lappend trunk_nets $feed
}

# Split the trunk in halves until each part holds one tap
set level_nets [list $feed]
set parts 1
set levels [expr {round(log($clock_trunk_taps) / log(2))}]
for {set level 0} {$level <= $levels} {incr level} {
  set next {}
  for {set part 0} {$part < $parts} {incr part} {
    set x [expr {round($strip_x0 + ($part + 0.5) * $strip_width / $parts)}]
    if {$level == $levels} {
      set buffer [add_buffer $clock_tap_buffer clock_tap_$part $x $middle_y]
      lappend trunk_taps $buffer
      set net [drive $buffer clock_tap_net_$part]
    } else {
      set buffer [add_buffer $clock_trunk_buffer clock_trunk_${level}_$part $x $middle_y]
      lappend trunk_buffers $buffer
      set net [drive $buffer clock_trunk_net_${level}_$part]
      lappend trunk_nets $net
    }
    [$buffer findITerm A] connect [lindex $level_nets [expr {$part / 2}]]
    lappend next $net
  }
  set level_nets $next
  set parts [expr {$parts * 2}]
}
set tap_nets $level_nets

# Hang every sink of clk on the tap whose part of the strip holds it
set tap_loads [lrepeat $clock_trunk_taps 0]
foreach iterm [sink_iterms $clock_net] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_root [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set tap [expr {min($clock_trunk_taps - 1, max(0, int(($x - $strip_x0) * $clock_trunk_taps / $strip_width)))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $tap]
  lset tap_loads $tap [expr {[lindex $tap_loads $tap] + 1}]
}
puts "Tap loads from west to east: $tap_loads"
connect_supplies
detailed_placement

# Give the trunk wide, spaced wires
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Hold the trunk, so that the builder grows the tree from the taps down
# The builder balances each net of -clk_nets on its own, which leaves the taps apart, so it runs on the
# whole clock instead, and dont_touch keeps it off the trunk's cells and wires.
set trunk_cells [concat [list $root] $trunk_buffers $trunk_taps]
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets [concat [list [$clock_net getName]] [lmap net $trunk_nets {$net getName}]]]

# Lead ring_clk through buffers in series at its pin, which set its insertion
set ring_bterm [$block findBTerm $ring_clock_port]
set ring_net [$ring_bterm getNet]
set ring_sinks [sink_iterms $ring_net]
set box [$ring_bterm getBBox]
set feed $ring_net
set ring_lead_nets [list [$ring_net getName]]
set ring_lead_cells {}
for {set index 1} {$index <= $ring_clock_lead_buffers} {incr index} {
  set buffer [add_buffer $ring_clock_lead_buffer ring_clock_lead_$index $strip_x0 [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend ring_lead_cells [$buffer getName]
  [$buffer findITerm A] connect $feed
  set feed [drive $buffer ring_clock_lead_net_$index]
  lappend ring_lead_nets [$feed getName]
}
foreach iterm $ring_sinks {
  $iterm disconnect
  $iterm connect $feed
}
connect_supplies
detailed_placement
set_dont_touch [get_cells $ring_lead_cells]
set_dont_touch [get_nets [lrange $ring_lead_nets 0 end-1]]

# Build the tree of ring_clk with release 1.0.1's buffers, and hold it
# Smaller buffers took 16 ps off the ring's insertion at FF once routed, and the ring runs at 100 MHz,
# so they saved little. This run builds clk as well, and the run below replaces that tree.
clock_tree_synthesis -buf_list $ring_clock_buffers -root_buf $ring_clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set ring_cells [tree_cells $ring_net]
hold_cells $ring_cells
set ring_nets [list [$ring_net getName]]
foreach inst $ring_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend ring_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets $ring_nets]

# Build the tree of clk below the taps, those behind the clock gates balanced with the rest
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_leaf_root_buffer \
  -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew -max_slew $clock_max_slew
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

# Report the enable paths of the clock gates
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ $clock_gate_pattern"] -filter "name == ENA"]
report_checks -path_delay max -to $enable_pins -group_path_count 5 -digits 1 > $report_dir/clock_gate_enable_paths.txt
set worst_enable [tcl::mathfunc::min {*}[lmap pin $enable_pins {get_property $pin slack_max}]]
puts [format "worst clock gate enable slack %.1f" $worst_enable]

save_stage 7_clock_tree
