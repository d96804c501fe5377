# Routed parasitics
set extract_script [file join [file dirname [info script]] extract.tcl]

# Extract a routed DEF in OpenROAD into a SPEF beside it
# The router's own extractor reads about 10% more wire capacitance than OpenRCX from the same rules, and
# sign-off extracts with OpenRCX, so the routed layout is timed on OpenRCX's SPEF.
proc extract_def {def spef} {
  set log $::flow_dir/logs/extract_[file rootname [file tail $spef]].log
  puts "Extracting $def into $spef"
  file delete $spef
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec $::env(OPENROAD) -exit -no_splash -threads 1 $::extract_script >& $log} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  if {![file isfile $spef]} {
    error "extraction of $def wrote no $spef, see $log"
  }
  return $spef
}

# Write the loaded layout as a DEF and extract it
proc extract_layout {name} {
  set dir $::flow_dir/parasitics
  file mkdir $dir
  write_def $dir/$name.def
  set spef [extract_def $dir/$name.def $dir/$name.spef]
  file delete $dir/$name.def
  return $spef
}

# Read one SPEF for every scene, each reduced with its own libraries
proc read_layout_parasitics {spef scenes} {
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}

proc scene_names {} {
  return [lmap {scene mode corner} $::timing_scenes {set scene}]
}
