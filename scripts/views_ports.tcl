# Port groups and constraints of the views' timing checks

# Leave out the resets, whose paths end on a synchronizer under a bound of the constraints and not under a clock check
set port_groups {
  stream_in    {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
  stream_out   {s_axis_tready}
  backbone_in  {bb_sector_done bb_req_valid bb_req_id[*] bb_rsp_ready}
  backbone_out {bb_sector_valid bb_sector_voxels[*] bb_req_ready bb_rsp_valid bb_rsp_id[*] bb_rsp_feature[*] bb_rsp_coord[*]}
  status_out   {stat_*}
  ring_in      {ring_sin ring_shift ring_update}
  ring_out     {ring_sout ring_busy}
  scan_in      {scan_in[*]}
  scan_out     {scan_out[*]}
}

# Count every port budget from the clock pin instead of a register inside the block, which a model lacks
# With model set, drop only the lines that name objects inside the block. The model holds neither the port
# drivers nor the derating of its delay arcs, so the wrapper keeps both, as a top would.
proc port_constraints {source target model} {
  set stream [open $source]
  set text [string map [list "\\\n" ""] [read $stream]]
  close $stream
  set stream [open $target w]
  foreach line [split $text "\n"] {
    regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line "" line
    if {$model && [regexp {get_pins|get_cells|get_lib_cells|^current_design} $line]} {
      continue
    }
    puts $stream $line
  }
  close $stream
}

# Find the worst setup and hold slack of each port group, and count its ports that lack either
# An unconstrained port reads an infinite slack, which Tcl takes as a double, so the bound keeps it out.
proc group_slacks {} {
  set slacks {}
  foreach {group patterns} $::port_groups {
    set setup {}
    set hold {}
    set untimed 0
    foreach port [get_ports $patterns] {
      set port_setup [get_property $port slack_max]
      set port_hold [get_property $port slack_min]
      if {![is_timed $port_setup] || ![is_timed $port_hold]} {
        incr untimed
        continue
      }
      lappend setup $port_setup
      lappend hold $port_hold
    }
    if {[llength $setup] == 0} {
      lappend slacks $group none none $untimed
      continue
    }
    lappend slacks $group [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold] $untimed
  }
  return $slacks
}

proc is_timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}
