# Floorplan
source [file join [file dirname [info script]] load.tcl]

proc region_of {unit} {
  foreach {region patterns} $::region_units {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        return $region
      }
    }
  }
  return ""
}

proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_slow_libraries
read_verilog $::env(FLOW_NETLIST)
link_design vfe
read_sdc $::env(FLOW_SDC)
source $rc_script
set block [ord::get_db_block]

# Measure the synthesized area by region
assign_units $block
set cell_area 0.0
set macro_area 0.0
set unassigned_area 0.0
set region_area [dict create]
foreach {region patterns} $region_units {
  dict set region_area $region 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set region [region_of [unit_of $inst]]
  if {$region eq ""} {
    set unassigned_area [expr {$unassigned_area + $area}]
  } else {
    dict set region_area $region [expr {[dict get $region_area $region] + $area}]
  }
}
puts [format "Cell area %.1f um2, macro area %.1f um2, outside any region %.1f um2" \
  $cell_area $macro_area $unassigned_area]

# Size the core on whole rows and sites
set row [dbu $row_height]
set site_step [dbu $site_width]
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set height [expr {max($core_height_min, sqrt($core_area / $outline_aspect))}]
if {[llength $frozen_core] == 2} {
  set core_area [expr {[lindex $frozen_core 0] * [lindex $frozen_core 1]}]
  set height [lindex $frozen_core 1]
}
set core_height [snap_up [dbu $height] $row]

# Keep the gap beside the tallest macro, flush north on the pin grid, clear of the keep-out
set tallest 0
foreach name $macro_masters {
  set tallest [expr {max($tallest, [[[ord::get_db] findMaster $name] getHeight])}]
}
set pin_step [dbu $macro_pin_pitch]
set margin [dbu $die_margin]
while {[snap_down [expr {$margin + $core_height - $tallest}] $pin_step] - $margin < [dbu $gap_keepout]} {
  incr core_height $row
}
set core_width [snap_up [dbu [expr {$core_area / [microns $core_height]}]] $site_step]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set utilization [expr {($cell_area + $macro_area) / ([microns $core_width] * [microns $core_height])}]
puts [format "Core %.3f x %.3f um, aspect %.2f, utilization %.1f %%" [microns $core_width] \
  [microns $core_height] [expr {double($core_width) / $core_height}] [expr {100 * $utilization}]]

# Create the outline, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 [microns [expr {$core_x1 + $margin}]] [microns [expr {$core_y1 + $margin}]]] \
  -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]
source $tracks_script

# Find the macros of each role
set role_macros [dict create]
foreach {role query} $macro_roles {
  lassign $query master_name pattern
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  dict set role_macros $role [lsort -dictionary $names]
  puts "Role $role: [llength $names] macros"
}

# Width of every strip entry
set fixed_width 0
set logic_regions {}
set channel_width [dict create]
foreach entry $strip {
  switch [lindex $entry 0] {
    macro {
      set name [lindex [dict get $role_macros [lindex $entry 1]] [lindex $entry 2 0]]
      set master [[$block findInst $name] getMaster]
      incr fixed_width [$master getWidth]
    }
    channel {
      set width [snap_up [dbu $pin_channel] $site_step]
      incr fixed_width $width
      dict incr channel_width [lindex $entry 1] $width
    }
    logic {
      lappend logic_regions [lindex $entry 1]
    }
  }
}

# Hold the regions under the point stream and backbone pins wide enough for them
set pin_pitch [expr {$pin_spacing_tracks * [[[[ord::get_db] getTech] findLayer $pin_layer_vertical] getPitchX]}]
set minimum_width [dict create]
foreach region $logic_regions {
  dict set minimum_width $region [snap_up [dbu $pin_channel] $site_step]
}
foreach {edge region} [list top $north_pin_region bottom $south_pin_region] {
  set count 0
  foreach bterm [$block getBTerms] {
    foreach pattern [dict get $pin_edges $edge] {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        break
      }
    }
  }
  set width [snap_up [expr {$count * $pin_pitch + 2 * [dbu $pin_corner_avoidance]}] $site_step]
  dict set minimum_width $region [expr {max([dict get $minimum_width $region], $width)}]
  puts [format "Region %s holds %d pins and is at least %.3f um wide" $region $count [microns $width]]
}

# Share the length between the logic regions by their cell area
# A region's channels beside macros hold its cells too, so they count in its share.
set free_width [expr {$core_width - $fixed_width}]
set needed 0
foreach region $logic_regions {
  incr needed [dict get $minimum_width $region]
  dict incr channel_width $region 0
}
if {$free_width < $needed} {
  error "the core is too short for the strip: [microns $free_width] um left for logic"
}
set logic_width [dict create]
set open_regions $logic_regions
set open_room $free_width
foreach region $logic_regions {
  incr open_room [dict get $channel_width $region]
}
while {1} {
  set open_area 0.0
  foreach region $open_regions {
    set open_area [expr {$open_area + [dict get $region_area $region]}]
  }
  set clamped {}
  foreach region $open_regions {
    set share [expr {$open_area > 0 ? [dict get $region_area $region] / $open_area : 1.0 / [llength $open_regions]}]
    set width [snap_down [expr {round($open_room * $share) - [dict get $channel_width $region]}] $site_step]
    if {$width < [dict get $minimum_width $region]} {
      lappend clamped $region
    }
    dict set logic_width $region $width
  }
  if {[llength $clamped] == 0} {
    break
  }
  foreach region $clamped {
    dict set logic_width $region [dict get $minimum_width $region]
    set open_room [expr {$open_room - [dict get $minimum_width $region] - [dict get $channel_width $region]}]
    set open_regions [lsearch -all -inline -not -exact $open_regions $region]
  }
}

# Give the rounding remainder to the last logic region
set used 0
foreach region $logic_regions {
  incr used [dict get $logic_width $region]
}
set last_region [lindex $logic_regions end]
dict set logic_width $last_region [expr {[dict get $logic_width $last_region] + $free_width - $used}]

# Place the macros along the strip
set region_span [dict create]
set x $core_x0
foreach entry $strip {
  lassign $entry kind role indices orientation position
  if {$kind eq "logic"} {
    set width [dict get $logic_width $role]
    dict set region_span $role [list $x [expr {$x + $width}]]
    puts [format "Region %s: x %.3f to %.3f um, %.0f um2 of cells" $role [microns $x] \
      [microns [expr {$x + $width}]] [dict get $region_area $role]]
    incr x $width
    continue
  }
  if {$kind eq "channel"} {
    incr x [snap_up [dbu $pin_channel] $site_step]
    continue
  }
  set names [dict get $role_macros $role]
  set width 0
  foreach index $indices {
    set inst [$block findInst [lindex $names $index]]
    set height [[$inst getMaster] getHeight]
    set width [[$inst getMaster] getWidth]
    set south [snap_up $core_y0 $pin_step]
    set north [snap_down [expr {$core_y1 - $height}] $pin_step]
    switch $position {
      north {set y $north}
      south {set y $south}
      stack {set y [expr {$index == [lindex $indices 0] ? $south : $north}]}
    }
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %s %s at %.3f %.3f" [$inst getName] $orientation [microns $x] [microns $y]]
  }
  incr x $width
}
if {$x != $core_x1} {
  error "strip ends at [microns $x] um, not at the core edge [microns $core_x1] um"
}

# Block every gap under the keep-out width beside a macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set keepout [dbu $gap_keepout]
set blockages 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set west $core_x0
  set east $core_x1
  set south $core_y0
  set north $core_y1
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      if {[$other_box xMax] <= $x0} {
        set west [expr {max($west, [$other_box xMax])}]
      }
      if {[$other_box xMin] >= $x1} {
        set east [expr {min($east, [$other_box xMin])}]
      }
    }
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0} {
      if {[$other_box yMax] <= $y0} {
        set south [expr {max($south, [$other_box yMax])}]
      }
      if {[$other_box yMin] >= $y1} {
        set north [expr {min($north, [$other_box yMin])}]
      }
    }
  }
  foreach {gap across} [list \
      [list $west $y0 $x0 $y1] [expr {$x0 - $west}] [list $x1 $y0 $east $y1] [expr {$east - $x1}] \
      [list $x0 $south $x1 $y0] [expr {$y0 - $south}] [list $x0 $y1 $x1 $north] [expr {$north - $y1}]] {
    if {$across >= $row && $across < $keepout} {
      create_blockage -region [lmap value $gap {microns $value}]
      incr blockages
      puts [format "Blockage %.3f %.3f %.3f %.3f beside %s" {*}[lmap value $gap {microns $value}] \
        [$inst getName]]
    }
  }
}
puts "$blockages placement blockages"

# Insert taps and drop row segments too short to hold one
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_length_min

# Pin regions of each edge
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set edge_ports [dict create]
foreach {edge patterns} $pin_edges {
  set names {}
  foreach name $port_names {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  dict set edge_ports $edge $names
}
lassign [dict get $region_span $north_pin_region] north_x0 north_x1
lassign [dict get $region_span $south_pin_region] south_x0 south_x1
set die_middle [expr {($core_y0 + $core_y1) / 2}]
set clock_half [expr {[dbu $clock_pin_window] / 2}]

# Place the signal pins where release 1.1 has them, so that a top built for it keeps its routes
# Where no such list is given, place them by interface, the scan ports of each core chain beside its band.
if {$pin_places ne ""} {
  source $pin_places
} else {
  set_io_pin_constraint -pin_names [dict get $edge_ports top] \
    -region top:[microns $north_x0]-[microns $north_x1]
  set_io_pin_constraint -pin_names [dict get $edge_ports bottom] \
    -region bottom:[microns $south_x0]-[microns $south_x1]
  set west_ports [lsearch -all -inline -not -exact [dict get $edge_ports left] $core_clock_port]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set west_ports [lsearch -all -inline -not -exact $west_ports $name]
    }
  }
  set_io_pin_constraint -pin_names $west_ports -region left:*
  set_io_pin_constraint -pin_names $core_clock_port \
    -region left:[microns [expr {$die_middle - $clock_half}]]-[microns [expr {$die_middle + $clock_half}]]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set window_y0 [expr {$core_y0 + $chain * $core_height / $core_chains}]
    set window_y1 [expr {$core_y0 + ($chain + 1) * $core_height / $core_chains}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
      -region left:[microns $window_y0]-[microns $window_y1]
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_avoidance -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -exclude right:*
}

# Record the outline
set report [open $report_dir/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" [microns $core_width] [microns $core_height]]
puts $report [format "utilization %.4f" $utilization]
foreach region $logic_regions {
  lassign [dict get $region_span $region] x0 x1
  puts $report [format "region %s %.3f %.3f %.1f" $region [microns $x0] [microns $x1] \
    [dict get $region_area $region]]
}
close $report

save_stage 1_floorplan
