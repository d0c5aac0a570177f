# Layout picture

source [file join $::env(FLOW_BLOCK) setup.tcl]

# Read the views and the stage's DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die, without the supply grid, which would hide the cells, and
# without instance names: the drawing fits only some macros' names, so none is
# drawn, and the documents name the macros by place.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture was written to $::env(PICTURE_PNG)"
}
puts "flow: wrote $::env(PICTURE_PNG)"
