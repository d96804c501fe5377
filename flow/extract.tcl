# Parasitic extraction of a routed layout
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Read the libraries for their units, which setRC.tcl assumes
foreach lib $slow_libs {
  read_liberty $lib
}
source $rc_script

# Extract with the kit's rules, which hold one model for every corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF).new
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
