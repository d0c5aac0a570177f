# Pipit-SSM: trial of the ECO revision's pin move on the base's clock tree
#
# The ECO revision may not touch the clock side, so the base must leave room for
# hdr_ready's later budget (590 ps) before it is routed (design review, DR-29).
# This stage reads the base's database after its clock tree, moves the header
# pins to the south edge as the revision's pin stage does, brings hdr_ready's
# input buffer to its pin and its repeaters to their loads, repairs the port
# nets and sizes the logic behind hdr_ready's repeaters, and times the ports with
# the revision's constraints: propagated clocks, the SDC's derates and the
# clock-gating checks, wires estimated from placement. It writes nothing back;
# it fails when hdr_ready's setup slack, the gating checks included, is under
# the margin, and the base's routing waits on it.

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/pins.tcl
source $::env(FLOW_LIB)/eco.tcl

# hdr_ready must keep at least this much at 590 ps (ps); PIN_TRIAL_MARGIN
# replaces it, so that the stage can be seen failing on a margin that the tree
# does not leave
set ready_margin [expr {[info exists ::env(PIN_TRIAL_MARGIN)] ? $::env(PIN_TRIAL_MARGIN) : 20.0}]

set_thread_count $thread_count
set report [stage_file 5_pin_trial.txt]
file delete $report

open_stage 5_cts
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set header_pins [concat [bus_bits hdr_data 512] [bus_bits hdr_desc 64] hdr_valid hdr_ready]
set header_outputs [get_ports {hdr_data[*] hdr_desc[*] hdr_valid}]
set header_input [get_ports hdr_ready]

estimate_parasitics -placement
report_port_slacks east $header_outputs $header_input $report

# The revision's segment of the south edge (as the pin stage places it)
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $units}]
set die_right [expr {double([$die xMax]) / $units}]
set segment_west [expr {$die_left + ($die_right - $die_left) / 3.0 + 2.0}]
set segment_east [expr {$die_right - 4.0}]
place_pin_row $header_pins south $segment_west $segment_east $pin_layers_vertical

# Edits on the port nets, hdr_ready's buffered nets and the logic behind them
# only, and hdr_ready's input buffer at its new pin, as in the pin stage
lassign [header_edit_nets $block $header_pins] port_nets ready_nets
set ready_nets [concat $ready_nets [ready_repeater_nets $block] [ready_cone_nets $block $ready_cone_depth]]
set port_cells [allow_edits_on [concat $port_nets $ready_nets]]
bring_ready_buffer $block
bring_ready_repeaters $block

repair_port_cells $port_cells $ready_setup_margin

# Time the moved ports: outputs and hdr_ready, setup with its gating checks
estimate_parasitics -placement
report_port_slacks south $header_outputs $header_input $report
set ready_path [lindex [find_timing_paths -path_delay max -scenes $setup_corner -from $header_input \
  -sort_by_slack -group_path_count 1] 0]
set ready_slack [get_property $ready_path slack]
set ready_end [get_full_name [get_property $ready_path endpoint]]
report_checks -path_delay max -corner $setup_corner -from $header_input -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report

set out [open $report a]
set verdict [expr {$ready_slack >= $ready_margin ? "PASS" : "FAIL"}]
set line [format "pin trial: %s, hdr_ready %.1f ps at %s (at least %.1f ps)" $verdict $ready_slack $ready_end $ready_margin]
puts $out $line
close $out
puts "flow: $line"
if {$verdict ne "PASS"} {
  error "hdr_ready keeps [format %.1f $ready_slack] ps at 590 ps on this clock tree, under the $ready_margin ps margin (design review, DR-29)"
}
