# Workload power of a flow database
source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

proc no_objects {args} {
  return {}
}

set layout [need_file [setting POWER_LAYOUT]]
set parasitics [setting POWER_PARASITICS]
set activity_file [need_file [setting POWER_ACTIVITY]]
set out_dir [setting POWER_OUT]
file mkdir $out_dir

# Read the typical corner and the layout
foreach lib $typical_libs {
  read_liberty $lib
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
set ::clock_tree_built 1
read_sdc [need_file [setting FLOW_SDC]]
source $rc_script

# Load the wires
if {$parasitics eq "extraction"} {
  puts "Extracting the routed wires"
  extract_parasitics -for_timing -ext_model_file $rcx_rules
} elseif {$parasitics eq "placement"} {
  puts "Estimating the wires from placement"
  estimate_parasitics -placement
} else {
  puts "Reading parasitics from $parasitics"
  read_spef [need_file $parasitics]
}

# Read the activity array without running the file's own loop, which wants the timer's pins
puts "Reading activity from $activity_file"
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
foreach command {get_pins get_ports get_full_name} {
  interp alias $reader $command {} no_objects
}
set handle [open $activity_file]
$reader eval [read $handle]
close $handle
array set activity [$reader eval {array get ::so::activity}]
interp delete $reader
set entries [array size activity]
if {$entries == 0} {
  error "$activity_file holds no activity"
}
puts "Read $entries pins and ports of activity"

# Apply it where the names match, in transitions per second
# Clock ports keep the activity of their clock, which the timer will not let a port override.
set_cmd_units -time ns
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set used 0
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[get_property $port direction] ne "input" || ![info exists activity($name)]} {
    continue
  }
  lassign $activity($name) density duty
  if {$name ni $clock_ports} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
  incr used
}
set pins 0
set matched 0
set missed [open $out_dir/unmatched.txt w]
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  incr pins
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr matched
    incr used
  } else {
    puts $missed $name
  }
}
close $missed
puts "Annotated $matched of $pins pins, [expr {$pins - $matched}] without a match (unmatched.txt)"
puts "Used $used of $entries activity entries"
set summary [open $out_dir/activity.txt w]
puts $summary "pins $pins"
puts $summary "matched $matched"
puts $summary "entries $entries"
puts $summary "used $used"
close $summary

# Write the power of every leaf instance
puts "Writing instance power"
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
}
close $table
report_power

# Write the netlist that the table traces
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $out_dir/netlist.v
puts "Wrote $out_dir/instances.tsv and $out_dir/netlist.v"
