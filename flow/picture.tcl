# Layout picture
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/placed.def

# Draw the cells and macros without the metal, which would hide them
# The viewer leaves out cells narrower than a pixel or so, hence the large image.
save_image -width $picture_render_width -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE_FULL)
puts "Wrote $::env(PICTURE_FULL)"
