# Design reading for the own checks run in OpenROAD

# Read the kit's LEFs, then LAYOUT (a DEF) or else NETLIST_IN (a Verilog netlist
# of the top), both from the environment
proc read_check_design {} {
  global tech_lef cell_lefs macro_lefs design_top
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne ""} {
    read_def $::env(LAYOUT)
  } else {
    read_verilog $::env(NETLIST_IN)
    link_design $design_top
  }
}
