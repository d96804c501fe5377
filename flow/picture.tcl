# Layout picture
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(PICTURE_DEF)]} {
  read_def $::env(PICTURE_DEF)
} else {
  read_def $::env(FLOW_DIR)/placed.def
}

# Draw the cells and macros without the metal, which would hide them, or with the upper metal of a routed design
# The viewer leaves out cells narrower than a pixel or so, hence the large image.
set options [list -display_option {Layers/* false} -display_option {Instances/Physical/* false}]
if {[info exists ::env(PICTURE_LAYERS)]} {
  foreach layer $::env(PICTURE_LAYERS) {
    lappend options -display_option [list Layers/$layer true]
  }
}
save_image -width $picture_render_width {*}$options $::env(PICTURE_FULL)
puts "Wrote $::env(PICTURE_FULL)"
