# Pipit-SSM header pin move trial

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/pins.tcl

set_thread_count $thread_count
set trial_dir [stage_file eco_trial]
file mkdir $trial_dir

# Read the placed base
open_stage 4_place
load_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# The ECO's port budgets (ps), from the mean clock arrival at the registers
set eco_output_budget 612
set eco_input_budget 590
set header_pins [concat [bus_bits hdr_data 512] [bus_bits hdr_desc 64] hdr_valid hdr_ready]
set header_outputs [get_ports {hdr_data[*] hdr_desc[*] hdr_valid}]

# Hold the header ports to the ECO's budgets
proc set_eco_budgets {} {
  global eco_output_budget eco_input_budget header_outputs
  set outside [at_mean_arrival clk]
  set_output_delay {*}$outside -max $eco_output_budget $header_outputs
  set_input_delay {*}$outside -max $eco_input_budget [get_ports hdr_ready]
}

# Report the header ports' worst setup slack, outputs and input apart
proc report_header_ports {label file_name} {
  global header_outputs setup_corner
  set out [open $file_name a]
  foreach {kind paths} [list outputs [list -to $header_outputs] input [list -from [get_ports hdr_ready]]] {
    set path [lindex [find_timing_paths -path_delay max {*}$paths -sort_by_slack -group_path_count 1] 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%-6s %-7s worst setup slack %8.1f ps at %s" $label $kind $slack $end]
    puts [format "flow: %s %s worst setup slack %.1f ps at %s" $label $kind $slack $end]
  }
  close $out
}

# Route the base and time its ports against the ECO's budgets
set report_file [file join $trial_dir eco_trial.txt]
file delete $report_file
set_eco_budgets
global_route -congestion_iterations $route_congestion_iterations
estimate_parasitics -global_routing
report_header_ports base $report_file

# Note every instance's place before the move
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [concat [$inst getLocation] [[$inst getMaster] getName]]
}

# Move the header pins to the south edge's eastern two thirds
# The base ranks the bus from the south-east corner, hdr_data[0] nearest, so the
# row starts at the corner's end of the segment and runs west.
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $units}]
set die_right [expr {double([$die xMax]) / $units}]
set segment_west [expr {$die_left + ($die_right - $die_left) / 3.0 + 2.0}]
set segment_east [expr {$die_right - 2.0}]
place_pin_row $header_pins south $segment_east $segment_west $pin_layers_vertical
puts [format "flow: header pins on the south edge from %.2f to %.2f um" $segment_east $segment_west]

# Freeze all but the port nets, and the cells that drive or read them
# The output flops keep their places, so the clock tree and its skew stay.
set port_nets {}
foreach name $header_pins {
  lappend port_nets [[$block findBTerm $name] getNet]
}
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
set port_cells {}
foreach net $port_nets {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      lappend port_cells $inst
    }
  }
}
puts "flow: [llength $port_nets] port nets and [llength $port_cells] port cells may change"

# Lock every other cell in place
# Sizing makes room for a larger cell by shifting its neighbours, unless these
# are locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $port_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Buffer the port nets again for slew and load, and repair setup only where
# a port path fails
estimate_parasitics -placement
repair_design
set worst [sta::worst_slack_cmd max]
if {$worst < 0} {
  repair_timing -setup -few_cells -skip_cell_moves
}

# Legalise the port cells and the new ones
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route again and time the ports
global_route -congestion_iterations $route_congestion_iterations
estimate_parasitics -global_routing
report_header_ports trial $report_file

# Count and list the instances added, removed, resized and moved
set added 0
set resized 0
set moved 0
set seen [dict create]
set changes [open [file join $trial_dir eco_trial.changes.txt] w]
puts $changes "# change, instance, master, x and y in um before and after"
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  set master_name [[$inst getMaster] getName]
  lassign [$inst getLocation] new_x new_y
  set after [format "%.3f %.3f" [expr {double($new_x) / $units}] [expr {double($new_y) / $units}]]
  if {![dict exists $base_places $name]} {
    incr added
    puts $changes "added $name $master_name - - $after"
    continue
  }
  lassign [dict get $base_places $name] x y base_master
  set before [format "%.3f %.3f" [expr {double($x) / $units}] [expr {double($y) / $units}]]
  if {$master_name != $base_master} {
    incr resized
    puts $changes "resized $name $base_master>$master_name $before $after"
  }
  if {$new_x != $x || $new_y != $y} {
    incr moved
    puts $changes "moved $name $master_name $before $after"
  }
}
set removed 0
foreach name [dict keys $base_places] {
  if {![dict exists $seen $name]} {
    incr removed
    puts $changes "removed $name"
  }
}
close $changes
set out [open $report_file a]
puts $out "instances added $added removed $removed resized $resized moved $moved"
close $out
puts "flow: instances added $added, removed $removed, resized $resized, moved $moved"

# Write the trial's layout for the pin order check
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
write_def [file join $trial_dir eco_trial.def]
puts "flow: wrote [file join $trial_dir eco_trial.def]"
