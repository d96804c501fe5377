# Setup paths of one timing session
source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

# Take a library from the copy folder where it holds a file of the same name
proc session_libraries {copy_dir} {
  set libs $::slow_libs
  if {$copy_dir eq ""} {
    return $libs
  }
  if {![file isdirectory $copy_dir]} {
    error "missing library folder $copy_dir"
  }
  set copies {}
  foreach path [split [exec find $copy_dir -type f] \n] {
    dict set copies [file tail $path] $path
  }
  set replaced 0
  set result {}
  foreach lib $libs {
    if {[dict exists $copies [file tail $lib]]} {
      set lib [dict get $copies [file tail $lib]]
      incr replaced
    }
    lappend result $lib
  }
  if {$replaced == 0} {
    error "no library of the session has a copy in $copy_dir"
  }
  puts "Taking $replaced libraries from $copy_dir"
  return $result
}

# Split one line of a path report into its numbers, edge and description
proc report_line {line} {
  set numbers {}
  set rest [string trim $line]
  while {[regexp {^(-?[0-9]+\.[0-9]+)\s*(.*)$} $rest -> number rest]} {
    lappend numbers $number
  }
  set edge ""
  regexp {^([v^])\s+(.*)$} $rest -> edge rest
  return [list $numbers $edge $rest]
}

# Read one setup path from a full_clock_expanded report with the cap, slew and input pin fields
proc parse_path {text} {
  set startpoint ""
  set endpoint ""
  set side launch
  set in_data 0
  set values [dict create launch 0.0 capture "" crpr 0.0 uncertainty 0.0 setup "" arrival "" slack "" \
    data_cell 0.0 data_wire 0.0 data_cap 0.0 data_slew 0.0 launch_wire 0.0 capture_wire 0.0 clock_cap 0.0 \
    stages 0 sram 0 edge 0.0 period ""]
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [regexp {^(-+$|Fanout|Cap\s|Path Group|Path Type|Mode:|Corner:|Scene:|\(|\[(WARNING|INFO) )} $trimmed]} {
      continue
    }
    if {[regexp {^Startpoint:\s+(\S+)} $trimmed -> startpoint] || [regexp {^Endpoint:\s+(\S+)} $trimmed -> endpoint]} {
      continue
    }
    lassign [report_line $line] numbers edge description
    set count [llength $numbers]
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
      if {$side eq "launch" && $in_data} {
        set side capture
      }
      dict set values [expr {$side eq "launch" ? "edge" : "period"}] [lindex $numbers end]
    } elseif {$description eq "clock source latency"} {
    } elseif {$description eq "input external delay"} {
      dict set values launch [expr {[lindex $numbers end] - [lindex $numbers 0] - [dict get $values edge]}]
      set in_data 1
    } elseif {$description eq "data arrival time"} {
      if {!$in_data} {
        error "the path report to $endpoint never reaches its startpoint $startpoint"
      }
      # The summary below the path repeats the arrival with a minus sign
      if {[dict get $values arrival] eq ""} {
        dict set values arrival [lindex $numbers end]
      }
    } elseif {$description eq "clock uncertainty"} {
      dict set values uncertainty [expr {-[lindex $numbers 0]}]
    } elseif {$description eq "clock reconvergence pessimism"} {
      dict set values crpr [lindex $numbers 0]
    } elseif {$description eq "library setup time"} {
      dict set values setup [expr {-[lindex $numbers 0]}]
    } elseif {$description eq "data required time"} {
    } elseif {[regexp {^slack \((MET|VIOLATED)\)$} $description]} {
      dict set values slack [lindex $numbers 0]
    } elseif {$count >= 3 && [regexp {^(\S+) \((\S+)\)$} $description -> pin cell]} {
      if {[string match fakeram* $cell]} {
        dict set values sram 1
      }
      set driver [expr {$count == 4}]
      set delay [lindex $numbers end-1]
      set time [lindex $numbers end]
      set instance [file dirname $pin]
      if {$side eq "capture"} {
        dict set values capture [expr {$time - [dict get $values period]}]
        if {$driver} {
          dict set values clock_cap [expr {[dict get $values clock_cap] + [lindex $numbers 0]}]
        } else {
          dict set values capture_wire [expr {[dict get $values capture_wire] + $delay}]
        }
      } elseif {!$in_data} {
        if {$driver} {
          dict set values clock_cap [expr {[dict get $values clock_cap] + [lindex $numbers 0]}]
        } else {
          dict set values launch_wire [expr {[dict get $values launch_wire] + $delay}]
        }
        if {$instance eq $startpoint} {
          dict set values launch [expr {$time - [dict get $values edge]}]
          set in_data 1
        }
      } else {
        if {$driver} {
          dict set values data_cell [expr {[dict get $values data_cell] + $delay}]
          dict set values data_cap [expr {[dict get $values data_cap] + [lindex $numbers 0]}]
          dict incr values stages
        } else {
          dict set values data_wire [expr {[dict get $values data_wire] + $delay}]
        }
        set slew [lindex $numbers end-2]
        if {$slew > [dict get $values data_slew]} {
          dict set values data_slew $slew
        }
      }
    } else {
      error "cannot read this line of a path report: $trimmed"
    }
  }
  foreach key {capture setup arrival slack period} {
    if {[dict get $values $key] eq ""} {
      error "the path report to $endpoint has no $key"
    }
  }

  # Check that the parts add up to the reported slack
  dict with values {
    set rebuilt [expr {$period + $capture - $uncertainty + $crpr - $setup - $arrival}]
  }
  if {abs($rebuilt - [dict get $values slack]) > 0.01} {
    error "the parts of the path to $endpoint give a slack of $rebuilt, not [dict get $values slack]"
  }
  dict set values startpoint $startpoint
  dict set values endpoint $endpoint
  return $values
}

proc path_report {args} {
  set file $::out_file.path
  report_checks -path_delay max {*}$::scene_option {*}$args -format full_clock_expanded -fields {slew cap input_pin} -digits 3 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  return $text
}

proc start_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "no startpoint $name in the design"
  }
  return [get_cells -of_objects $pin]
}

proc end_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "no endpoint $name in the design"
  }
  return $pin
}

proc emit {args} {
  puts $::out [join $args \t]
}

proc ps {value} {
  return [format %.3f $value]
}

if {[catch {
  set label [setting CORRELATION_LABEL]
  set layout [need_file [setting CORRELATION_LAYOUT]]
  set parasitics [setting CORRELATION_PARASITICS]
  set order [setting CORRELATION_ORDER]
  set copy_dir [setting CORRELATION_LIBERTY none]
  if {$copy_dir eq "none"} {
    set copy_dir ""
  }
  set pairs_file [setting CORRELATION_PAIRS none]
  set sdc_file [need_file [setting FLOW_SDC constraints/vfe_func.sdc]]
  set out_file [setting CORRELATION_OUT]
  set worst_count 20
  if {$order ni {flow signoff}} {
    error "CORRELATION_ORDER must be flow or signoff, not $order"
  }

  puts "Session $label: layout $layout, parasitics $parasitics, loaded as by the $order"

  # Load the layout as the final stage does, in both modes at the slow and the fast corner
  if {$order eq "flow"} {
    if {$copy_dir ne ""} {
      error "a session loaded as by the flow takes the kit's libraries"
    }
    set ::env(FLOW_DIR) [file dirname $layout]
    set ::env(FLOW_SDC) $sdc_file
    set ::env(FLOW_SHIFT_SDC) [need_file [setting FLOW_SHIFT_SDC constraints/vfe_shift.sdc]]
    source [file join [file dirname [info script]] .. flow load.tcl]
    open_stage_scenes [file rootname [file tail $layout]]
    set ::scene_option [list -scenes [lindex $timing_scenes 0]]

  # Load the layout at the slow corner alone, as sign-off does
  } else {
    set ::scene_option {}
    foreach lib [session_libraries $copy_dir] {
      read_liberty [need_file $lib]
    }
    if {[file extension $layout] eq ".def"} {
      read_lef $tech_lef
      foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
      }
      read_def $layout
    } else {
      read_db $layout
    }
  }

  # Time as the flow does where the session runs in the router
  set hook [setting CORRELATION_HOOK none]
  if {$hook ne "none"} {
    source [need_file $hook]
  }

  # Extract the routed wires in the session's own tool
  if {$parasitics eq "extraction"} {
    source $rc_script
    set spef_file [setting CORRELATION_SPEF_OUT $out_file.spef]
    puts "Extracting the routed wires into $spef_file"
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef_file
  } else {
    set spef_file [need_file $parasitics]
  }

  # Read the constraints and the wires in the order of each side
  # The port budgets pick their reference register from the wires that are loaded when the constraints are
  # read. The flow reads the wires for each scene and then the constraints, and so picks the register nearest
  # the mean at both corners. Sign-off reads its parasitics before and after the constraints at one corner, so
  # the two can count the ports from different registers.
  if {$order eq "flow"} {
    foreach {scene mode corner} $timing_scenes {
      read_spef -corner $scene $spef_file
    }
    reread_constraints
  } else {
    set ::clock_tree_built 1
    read_spef $spef_file
    read_sdc $sdc_file
    read_spef $spef_file
  }

  set out [open $out_file.new w]
  emit session $label $order $layout $parasitics [expr {$copy_dir eq "" ? "kit" : $copy_dir}]
  emit worst_slack [ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  # Record the derates and the registers that the port budgets count from, as the session read them
  set sdc_out $out_file.sdc
  write_sdc $sdc_out
  set stream [open $sdc_out]
  set references {}
  foreach line [split [read $stream] \n] {
    if {[string match set_timing_derate* $line]} {
      emit derate $line
    }
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{?([^\]\}]+)\}?\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references "$clock $pin" 1
    }
  }
  close $stream
  file delete $sdc_out
  foreach reference [dict keys $references] {
    emit reference {*}$reference
  }

  # List the session's own worst setup endpoints
  puts "Finding the $worst_count worst setup endpoints"
  set ends {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count $worst_count -endpoint_path_count 1] {
    lappend ends [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] \
      [get_full_name [get_property $end startpoint]]]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$worst_count - 1}]]
  if {[llength $ends] < $worst_count} {
    error "only [llength $ends] setup endpoints found"
  }
  set rank 0
  foreach end $ends {
    lassign $end slack endpoint startpoint
    emit worst [incr rank] $endpoint $startpoint [ps $slack]
  }

  # Trace each endpoint's path from the given startpoint, and its worst path from any
  if {$pairs_file ne "none"} {
    set stream [open [need_file $pairs_file]]
    set pairs [split [string trim [read $stream]] \n]
    close $stream
    if {![llength $pairs]} {
      error "$pairs_file lists no path"
    }
    puts "Tracing [llength $pairs] paths"
    foreach pair $pairs {
      if {[llength $pair] != 2} {
        error "cannot read this line of $pairs_file: $pair"
      }
      lassign $pair endpoint startpoint
      set path [parse_path [path_report -from [start_object $startpoint] -to [end_pin $endpoint]]]
      set worst [parse_path [path_report -to [end_pin $endpoint]]]
      set fields {}
      foreach key {slack launch capture crpr uncertainty setup data_cell data_wire data_cap data_slew \
          launch_wire capture_wire clock_cap} {
        lappend fields [ps [dict get $path $key]]
      }
      emit path $endpoint $startpoint {*}$fields [dict get $path stages] [dict get $path sram] \
        [ps [dict get $worst slack]] [dict get $worst startpoint]
    }
  }
  emit end
  close $out
  file rename -force $out_file.new $out_file
  puts "Wrote $out_file"
} message]} {
  puts "Error: $message"
  exit 1
}
