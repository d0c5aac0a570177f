# Clock arrivals at the tree's sinks

# Read the flow's settings and the inputs
# OpenROAD passes no arguments to a script, so they come from the environment:
# CLOCK_SPEF (parasitics of the corner), CLOCK_NAME (default clk) and
# CLOCK_NO_DERATE may be left out.
set root [file normalize [file dirname [info script]]/..]
source $root/flow/pipit_ssm/setup.tcl
set layout $::env(CLOCK_LAYOUT)
set corner $::env(CLOCK_CORNER)
set output $::env(CLOCK_OUTPUT)
set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set_thread_count 4
puts "clock arrivals: $layout at the $corner corner"

# Read the libraries of the corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty($corner) {
  read_liberty $lib
}

# Read the layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc $::env(CLOCK_SDC)

# Drop the constraints' timing derates when asked, for nominal arrivals
if {[info exists ::env(CLOCK_NO_DERATE)] && $::env(CLOCK_NO_DERATE)} {
  unset_timing_derate
  puts "clock arrivals: timing derates removed"
}

# Read or estimate the parasitics
# Before routing, clock wires are estimated on the layer the tree is routed on.
source $rc_script
if {$spef ne ""} {
  read_spef $spef
  puts "clock arrivals: parasitics from $spef"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "clock arrivals: parasitics estimated from placement"
}

# Propagate the clocks, and time the whole design once
# With parasitics read from a SPEF, an arrival asked before any full timing
# update crashes the timer.
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null
set clock [get_clocks $clock_name]
set port_pin [sta::find_pin [get_full_name [get_ports $clock_name]]]
set port_arrival [get_property $port_pin arrival_max_rise]

# Collect the flop sinks
# Clock gates are left out, since the gating checks judge them.
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match "ICG*" $cell_name]} {
    dict set sinks [get_full_name $pin] $pin
  }
}

# Add every clock pin of the SRAMs that the clock reaches
# A register file's write clock pin is not a register clock to the timer, so
# take the macros' clock pins from their Liberty view.
set macro_masters {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    dict set macro_masters [[$instance getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  foreach cell [get_cells -hierarchical * -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] >= 0} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

# Write the arrivals
set file [open $output w]
puts $file "time_unit [sta::unit_scale time]"
puts $file "port_arrival $port_arrival"
dict for {name pin} $sinks {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  puts $file "sink $name $cell_name [get_property $pin arrival_max_rise]"
}

# List the macros, to show that each one's clock pins were found
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    puts $file "macro [$instance getName] [[$instance getMaster] getName]"
  }
}
close $file
puts "clock arrivals: [dict size $sinks] sinks of $clock_name written to $output"
