# Timing views at one corner
source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)
set model_dir $::env(VIEWS_MODEL_DIR)
set corner $::env(VIEWS_CORNER)
set tag [dict get {slow ss fast ff typical tt} $corner]

# Load this corner alone, since with several loaded the model takes the slow clock-to-output
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
source $::env(FLOW_TIMING_HOOK)

# Time the layout on the finish stage's extraction, which the views hand over as this corner's SPEF
puts "Reading the final extraction at the $corner corner"
read_spef $::env(VIEWS_SPEF)
file copy -force $::env(VIEWS_SPEF) $views_dir/vfe_$tag.spef

# Time the ports against the closed constraints without the clock ports' driving cell
# The model would otherwise count that driver's delay into every arc.
read_sdc $model_dir/vfe_func.sdc

# Keep the derates of the constraints in the session. The model then holds them in its setup, hold and
# period checks, while its clock-to-output arcs and clock tree paths are written underated, for the top's
# own derate to scale.
puts "Writing the func timing model at the $corner corner"
write_timing_model -library_name vfe_$tag -cell_name vfe $views_dir/vfe_$tag.lib

# Write the shift model on the same extraction
# set_mode replaces the default mode and drops the func constraints, and the model then equals one written in a
# session of its own. Two modes as scenes of one session (define_scene) left the shift scene without parasitics.
if {"shift" in $::env(VIEWS_MODES)} {
  set_mode shift
  read_sdc $model_dir/vfe_shift.sdc
  puts "Writing the shift timing model at the $corner corner"
  write_timing_model -library_name vfe_shift_$tag -cell_name vfe $views_dir/vfe_shift_$tag.lib
}
