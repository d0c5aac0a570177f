# Netlist from a layout

# Read the flow's settings
# OpenROAD passes no arguments to a script, so LAYOUT and NETLIST come from the environment.
set root [file normalize [file dirname [info script]]/..]
source $root/flow/pipit_ssm/setup.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT)

# Write the netlist
write_verilog $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST)"
