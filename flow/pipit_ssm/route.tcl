# Pipit-SSM routing

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/macros.tcl

set_thread_count $thread_count
open_stage 5_cts
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cut global routing capacity layer by layer
# Use stays near a fifth of the tracks. Higher cuts (0.3 to 0.4 on M2) left one
# to five gcells a track over, in the logic below the middle band, after the
# repairs; these values left none.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep M5 vias off the SRAM pins, which lie on M4 at the macros' edges
# With an M5 track through its pins, a face kept 200 to 900 violations that
# detailed routing could not mend.
block_pin_columns M5 0.024

# Stop on any overflow the router reports
# The congestion report lists each gcell over its capacity; with none, the router
# writes no report.
proc check_no_overflow {report_file} {
  set count 0
  if {[file exists $report_file]} {
    set in [open $report_file r]
    while {[gets $in line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $in
  }
  puts "flow: $count gcells over capacity in $report_file"
  if {$count > 0} {
    write_db [stage_file 5_route.failed.odb]
    error "global routing left $count gcells over capacity"
  }
}

# Route globally
file delete [stage_file 5_route.congestion.rpt] [stage_file 5_route.congestion_repair.rpt]
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file [stage_file 5_route.congestion.rpt]
check_no_overflow [stage_file 5_route.congestion.rpt]

# Repair limits and timing on the global routes
estimate_parasitics -global_routing
puts "flow: at global route, before repair"
report_checks -path_delay max -scenes $setup_corner -format slack_only
report_checks -path_delay min -scenes $hold_corner -format slack_only
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Repair slew once more: a hold buffer that drives a long net to several SRAMs
# broke the library's 320 ps slew limit at SS when left at its first size.
repair_design
puts "flow: after repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Legalise the repairs and route globally again
# An incremental route of the repaired nets left single tracks over; a whole
# route takes seconds here and clears them.
detailed_placement
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file [stage_file 5_route.congestion_repair.rpt]
check_no_overflow [stage_file 5_route.congestion_repair.rpt]
write_global_route_segments [stage_file 5_route.segments.txt]
estimate_parasitics -global_routing
report_stage_timing [stage_file 5_route.global.timing.txt]

# Check antennas
# The kit's technology LEF states no antenna rules and its library has no diode,
# so the check must find nothing; a violation means the rules have changed.
set antenna_count [check_antennas -report_file [stage_file 5_route.antenna.rpt]]
puts "flow: $antenna_count antenna violations after global route"
if {$antenna_count > 0} {
  error "$antenna_count antenna violations, which the kit's rules should not give"
}
write_guides [stage_file 5_route.guide]

# Route in detail
detailed_route -output_drc [stage_file 5_route.drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
puts "flow: $violations violations after detailed route"
if {$violations > 0} {
  write_db [stage_file 5_route.failed.odb]
  error "detailed routing left $violations violations; see [stage_file 5_route.drc.rpt]"
}

# Check the placement and supplies, and save
# Extraction and routed timing follow in the repair stage.
check_placement -verbose
global_connect
report_cell_counts [stage_file 5_route.cells.txt]
save_stage 5_route
