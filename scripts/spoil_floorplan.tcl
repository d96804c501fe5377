# Spoiled copy of a placed design
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

switch $::env(SPOIL) {
  rotated_macro {
    # Turn the westmost macro by a quarter
    set westmost "NULL"
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && ($westmost eq "NULL"
          || [[$inst getBBox] xMin] < [[$westmost getBBox] xMin])} {
        set westmost $inst
      }
    }
    $westmost setPlacementStatus PLACED
    $westmost setOrient R90
    puts "Turned [$westmost getName] to R90"
  }
  east_pin {
    # Move one backbone pin to the east edge, on its old layer
    set bterm [$block findBTerm bb_rsp_valid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set depth [expr {max([$box getDX], [$box getDY])}]
    set thickness [expr {min([$box getDX], [$box getDY])}]
    set die [$block getDieArea]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] $y [$die xMax] [expr {$y + $thickness}]
    $bpin setPlacementStatus PLACED
    puts "Moved bb_rsp_valid to the east edge on [$layer getName]"
  }
  default {
    error "unknown spoil $::env(SPOIL)"
  }
}
write_def $::env(SPOIL_DEF)
