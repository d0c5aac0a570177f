# Pipit-SSM ECO revision: header pins to the south edge
#
# Starts from a copy of the base's routed database. The header pins move to the
# south edge's eastern two thirds in the base's counterclockwise order; only the
# port nets and the cells that drive or read them are buffered, sized and
# routed again. Registers, clock cells, clock nets and macros stay as they are.

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/pins.tcl
source $::env(FLOW_LIB)/eco.tcl

set_thread_count $thread_count
set block_start $::env(ECO_START)
set port_report [stage_file eco_ports.txt]
file delete $port_report

# Read the base's routed database and time it as it stands, with the revision's
# constraints: propagated clocks, the SDC's derates, extracted wires
read_db $block_start
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc extract_for_corners {spef_file} {
  global extraction_rules corners
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}

set header_pins [concat [bus_bits hdr_data 512] [bus_bits hdr_desc 64] hdr_valid hdr_ready]
set header_outputs [get_ports {hdr_data[*] hdr_desc[*] hdr_valid}]
set header_input [get_ports hdr_ready]

extract_for_corners [stage_file eco_start.spef]
report_port_slacks start $header_outputs $header_input $port_report

# Note the start, then free the rows
set start [snapshot_instances]
set fill [take_out_fill]
puts "flow: took out [llength $fill] fill cells"

# Move the header pins
# Counterclockwise runs west to east along the south edge, so hdr_data[0] is at
# the west end of the segment and hdr_ready nearest the south-east corner, as
# the base has hdr_data[0] nearest that corner on the east edge with the bits
# rising northward. The segment's east end keeps 4 um from the die's corner, as
# the base's row does on the east edge, so that every pin lies within the
# core's span along the edge (the core ends 2.16 um inside the die).
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $units}]
set die_right [expr {double([$die xMax]) / $units}]
set segment_west [expr {$die_left + ($die_right - $die_left) / 3.0 + 2.0}]
set segment_east [expr {$die_right - 4.0}]

global_route -start_incremental
place_pin_row $header_pins south $segment_west $segment_east $pin_layers_vertical
puts [format "flow: header pins on the south edge from %.2f to %.2f um" $segment_west $segment_east]

# Allow edits only on the port nets, the net behind hdr_ready's input buffer,
# the nets of the repeaters that it drives, the logic behind them up to the
# registers and clock gates, and their non-register cells
lassign [header_edit_nets $block $header_pins] port_nets ready_nets
set repeater_nets [ready_repeater_nets $block]
set ready_nets [concat $ready_nets $repeater_nets [ready_cone_nets $block $ready_cone_depth]]
set port_cells [allow_edits_on [concat $port_nets $ready_nets]]
puts "flow: [llength $port_nets] port nets and [llength $port_cells] port cells may change"

# Bring hdr_ready's input buffer to its new pin, and its repeaters to their loads
bring_ready_buffer $block
bring_ready_repeaters $block

# Buffer and size the port nets for slew and load, repair setup where a port
# path fails, and size the cells for hdr_ready's margin; every other cell is
# locked in place
repair_port_cells $port_cells $ready_setup_margin
global_connect

# Route the port nets and every net of a changed cell again
set unrouted [unroute_changed $start [concat $port_nets $ready_nets]]
puts "flow: [llength $unrouted] nets lost their wires"
global_route -end_incremental
detailed_route -output_drc [stage_file 1_pins.drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  write_db [stage_file 1_pins.failed.odb]
  error "the revision's detailed route left $violations violations; see [stage_file 1_pins.drc.rpt]"
}

# Count the changes against the start, fill apart, and save
set counts [count_changes $start [stage_file 1_pins.changes.txt]]
puts "flow: changes $counts"
write_snapshot [stage_file 1_pins.start.txt] $start
write_entries [stage_file 1_pins.fill.txt] $fill
save_stage 1_pins

# Time the ports after the move
extract_for_corners [stage_file 1_pins.spef]
report_port_slacks moved $header_outputs $header_input $port_report
report_stage_timing [stage_file 1_pins.timing.txt]
