# Ring ECO on the finished layout
source [file join [file dirname [info script]] load.tcl]
read_db $flow_dir/11_finish.odb
set block [ord::get_db_block]
set eco_dir $flow_dir/eco
file mkdir $eco_dir

# Find the sides of each net's ring, M8 running east and west and M9 north and south
proc ring_sides {net layer} {
  set sides {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING" && [[$box getTechLayer] getName] eq $layer} {
        lappend sides $box
      }
    }
  }
  return $sides
}

proc ring_vias {net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getWireShapeType] eq "RING"} {
        lappend vias $box
      }
    }
  }
  return $vias
}

proc has_via_at {vias x y} {
  foreach via $vias {
    if {[$via getViaXY] eq [list $x $y]} {
      return 1
    }
  }
  return 0
}

# Extend every M8 side to the far edge of each M9 side, and put the corner via where it is missing
# The grid generator leaves out a ring corner that a macro grid's halo covers, and then trims the M8
# side back to its last via, so that side meets the M9 side through no cut.
set report [open $report_dir/ring_eco.txt w]
set m8 [[ord::get_db_tech] findLayer M8]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set horizontal [ring_sides $net M8]
  set vertical [ring_sides $net M9]
  set vias [ring_vias $net]
  if {[llength $horizontal] != 2 || [llength $vertical] != 2 || [llength $vias] == 0} {
    error "$net_name: expected a ring of two M8 and two M9 sides with corner vias"
  }
  set corner_via [[lindex $vias 0] getBlockVia]
  set swire [[lindex $horizontal 0] getSWire]
  foreach side $horizontal {
    set y [expr {([$side yMin] + [$side yMax]) / 2}]
    foreach column $vertical {
      set x [expr {([$column xMin] + [$column xMax]) / 2}]
      set west [expr {min([$side xMin], [$column xMin])}]
      set east [expr {max([$side xMax], [$column xMax])}]
      if {$west < [$side xMin]} {
        odb::dbSBox_create $swire $m8 $west [$side yMin] [$side xMin] [$side yMax] RING
        puts $report [format "%s M8 %.3f %.3f %.3f %.3f" $net_name [microns $west] [microns [$side yMin]] \
          [microns [$side xMin]] [microns [$side yMax]]]
      }
      if {$east > [$side xMax]} {
        odb::dbSBox_create $swire $m8 [$side xMax] [$side yMin] $east [$side yMax] RING
        puts $report [format "%s M8 %.3f %.3f %.3f %.3f" $net_name [microns [$side xMax]] [microns [$side yMin]] \
          [microns $east] [microns [$side yMax]]]
      }
      if {![has_via_at $vias $x $y]} {
        odb::dbSBox_create $swire $corner_via $x $y RING
        puts $report [format "%s %s %.3f %.3f" $net_name [$corner_via getName] [microns $x] [microns $y]]
      }
    }
  }
}
close $report
set stream [open $report_dir/ring_eco.txt]
puts "Added to the rings:\n[read $stream]"
close $stream

# Check both nets in one piece
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, the DEF and the netlist
save_stage 12_ring_eco
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $eco_dir/final.v
