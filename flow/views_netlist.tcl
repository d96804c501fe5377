# Netlist and closed constraints
source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Leave the taps and fillers out, since they carry no logic
puts "Writing the netlist"
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $views_dir/vfe.v

# Read the final extraction before the constraints, so that the port budgets count from the routed tree
source $::env(FLOW_TIMING_HOOK)
read_spef $::env(VIEWS_SPEF)

# Write each mode with its reference registers resolved, so that the files stand alone
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene func -mode func -liberty $slow_libs
define_scene shift -mode shift -liberty $slow_libs
foreach mode {func shift} {
  puts "Writing the constraints of $mode"
  write_sdc -mode $mode -digits 3 $views_dir/vfe_$mode.sdc
}
