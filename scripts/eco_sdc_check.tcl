# Header port budgets of one mode's SDC, as the timer reads them
#
# Reads LAYOUT (a DEF with its clock tree) or else NETLIST_IN (a Verilog netlist
# of pipit_ssm), the kit's Liberty at both corners, and SDC, with the clocks
# propagated as in sign-off. Writes the constraints back as the timer holds them
# to SDC_OUT, and to REPORT one line a record:
#
#   mean CORNER PS                 the mean clock arrival of clk at the registers
#   nearest PIN                    the register clock pin nearest that mean at
#                                  every corner, which at_mean_arrival names
#   reference PIN CLOCK CORNER PS  the clock arrival at a reference pin that the
#                                  constraints name, at the same corner
#
# OpenROAD passes no arguments to a script, so the files come from the environment.
set root [file normalize [file dirname [info script]]/..]
source $root/flow/pipit_ssm/setup.tcl

# Read the design and its timing views
source $root/scripts/read_design.tcl
read_check_design
define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

# Read the constraints after the tree, so that at_mean_arrival names a reference pin
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(SDC_OUT)

# Note the mean arrival of clk at each corner
set report [open $::env(REPORT) w]
foreach corner $corners {
  puts $report [format "mean %s %.4f" $corner [mean_clock_arrival clk $corner]]
}
set words [at_mean_arrival clk]
set at [lsearch -exact $words -reference_pin]
if {$at >= 0} {
  puts $report "nearest [get_full_name [lindex $words [expr {$at + 1}]]]"
}

# Note the arrival at each reference pin that the written constraints name
set written [open $::env(SDC_OUT)]
set names [dict create]
foreach line [split [read $written] "\n"] {
  if {[regexp {^set_(input|output)_delay .*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> kind name]} {
    dict set names $name 1
  }
}
close $written
foreach name [dict keys $names] {
  set pin [get_pins $name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock times} $arrivals {
    dict for {corner seconds} $times {
      puts $report [format "reference %s %s %s %.4f" $name $clock $corner [sta::time_sta_ui $seconds]]
    }
  }
}
close $report
puts "eco sdc check: read $::env(SDC), wrote $::env(SDC_OUT) and $::env(REPORT)"
