# Power grid
source [file join [file dirname [info script]] load.tcl]
open_stage 1_floorplan

# Join every supply pin to its net
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Add a strap of a net between x0 and x1 unless one is there, clear of the others
proc add_strap {net x0 x1 where} {
  foreach strap $::straps {
    lassign $strap strap_net strap_x
    if {$strap_net eq $net && $strap_x - $::width / 2 >= $x0 && $strap_x + $::width / 2 <= $x1} {
      return
    }
  }
  set fractions {0.25 0.75 0.5 0.1 0.9}
  for {set step 0} {$step <= 20} {incr step} {
    lappend fractions [expr {$step / 20.0}]
  }
  foreach fraction $fractions {
    set x [expr {round($x0 + $::width / 2 + $fraction * ($x1 - $x0 - $::width))}]
    set free 1
    foreach strap $::straps {
      if {abs([lindex $strap 1] - $x) < $::clearance} {
        set free 0
      }
    }
    if {$free} {
      lappend ::straps [list $net $x]
      puts [format "Added %s strap at %.3f %s" $net [microns $x] $where]
      return
    }
  }
  error "no room for a $net strap $where"
}

# Lay the M9 straps out in a regular pattern
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set width [dbu $m9_width]
set clearance [expr {$width + [dbu $m9_clearance]}]
set straps {}
set net VDD
for {set x [expr {$core_x0 + [dbu $m9_pitch] / 4}]} {$x < $core_x1 - $width} {incr x [dbu [expr {$m9_pitch / 2}]]} {
  lappend straps [list $net $x]
  set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
}

# Put one strap of each net over every macro
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    add_strap $net [$box xMin] [$box xMax] "over [$inst getName]"
  }
  lappend columns [list [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box xMax] + [dbu $macro_halo]}]]
}

# Give every column between macros one strap of each net of its own, so that no row
# segment relies on a strap that passes over a macro
set free_x $core_x0
set gaps {}
foreach column [lsort -integer -index 0 $columns] {
  lassign $column x0 x1
  if {$x0 > $free_x} {
    lappend gaps [list $free_x $x0]
  }
  set free_x [expr {max($free_x, $x1)}]
}
if {$core_x1 > $free_x} {
  lappend gaps [list $free_x $core_x1]
}
# Give every column a strap of each net near both of its ends as well
# A rail that ends at a macro is fed from one side only, and its drop grows with the square of that span. The
# first routed design dropped 56 mV on a rail whose nearest VDD strap stood 26 um from its end.
set end_reach [dbu [expr {$m9_pitch / 4}]]
foreach gap $gaps {
  lassign $gap x0 x1
  foreach net {VDD VSS} {
    add_strap $net $x0 $x1 "between macros"
    add_strap $net $x0 [expr {min($x1, $x0 + $end_reach)}] "at the west end of a column"
    add_strap $net [expr {max($x0, $x1 - $end_reach)}] $x1 "at the east end of a column"
  }
}

# Rails under the rows, a ring in the die margin, M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths [list $ring_width $ring_width] \
  -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach strap $straps {
  lassign $strap net x
  add_pdn_stripe -grid core -layer M9 -width $m9_width -nets $net -number_of_straps 1 \
    -pitch $m9_pitch -offset [microns [expr {$x - $core_x0 - $width / 2}]] -extend_to_core_ring
}

# Lay M8 straps midway between two rails, where the stacks of both rails pass beside them
# The grid generator takes the offset of an M8 strap to its centre line.
set m8_offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# Cap the stacks at four cut columns. Six made 0.716 um pads on M7, over its
# 0.64 um limit (rule M7.W.2), and five made 0.48 um pads on M5, an even
# multiple of its minimum width (rule M5.W.3). Four give 0.37 um on M3, M5
# and M7.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Join the M4 supply straps of every macro to the M9 straps above
if {$macro_grid_halo_in_core} {
  # Stop each macro's halo at the core's edge, one grid for each halo
  # A halo that passes the edge covers the ring, whose corner there the grid generator then leaves out.
  set halos [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [lmap space [list [expr {[$box xMin] - $core_x0}] [expr {[$box yMin] - [$core yMin]}] \
      [expr {$core_x1 - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]] {
      expr {min($macro_halo, [microns $space])}
    }]
    # The grid generator matches instance names as patterns, so the brackets and their escapes are escaped
    dict lappend halos $halo [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
  }
  set index 0
  dict for {halo names} $halos {
    define_pdn_grid -name macros_$index -voltage_domains CORE -macro -instances $names -grid_over_boundary -halo $halo
    add_pdn_connect -grid macros_$index -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
    incr index
  }
} else {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -grid_over_boundary -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power_grid
