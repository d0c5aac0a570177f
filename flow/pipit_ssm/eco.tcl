# Pipit-SSM routed timing repair

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/hold.tcl

set_thread_count $thread_count
open_stage 5_route
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Extract the routed wires and read them for both corners
proc extract_for_corners {spef_file} {
  global extraction_rules corners
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}

# Worst setup slack at the slow corner and worst hold slack at the fast one
proc worst_slacks {} {
  global setup_corner hold_corner
  return [list [corner_worst_slack $setup_corner max] [corner_worst_slack $hold_corner min]]
}

# Pins over the libraries' slew or capacitance limits, on the extracted wires
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Save the routed layout as it stands, then time it
# Each save comes before extraction, which may drop the router's patches.
set spef_file [stage_file 5_eco.spef]
save_stage 5_eco
extract_for_corners $spef_file
lassign [worst_slacks] setup_slack hold_slack
set limits [limit_violations]
set macro_short [llength [macro_hold_pins $macro_hold_margin]]
puts [format "flow: routed, worst setup %.2f ps at SS, worst hold %.2f ps at FF, %d slew or capacitance violations" \
  $setup_slack $hold_slack $limits]
puts "flow: $macro_short SRAM input pins under the SRAM hold margin of $macro_hold_margin ps"

# Repair in rounds while either check fails
# Each round follows the ECO recipe: unchanged cells are locked, the repair's
# cells are legalised alone, the nets whose pins changed lose their wires and
# are routed again, and the layout is extracted afresh.
for {set round 1} {$round <= $eco_rounds && ($setup_slack < 0 || $hold_slack < 0 || $limits > 0 || $macro_short > 0)} \
  {incr round} {

  # Note each instance's master, and lock the placed ones
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Repair setup if it fails, then hold with the routed margin
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -few_cells -skip_cell_moves
  }
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  set padded [pad_macro_hold $macro_hold_margin $macro_hold_buffer]
  puts "flow: round $round put a buffer before $padded SRAM input pins"

  # Size or buffer the drivers over a slew or capacitance limit, hold buffers
  # among them, after the hold repair that may have added them
  repair_design
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Take the wires off every net of a new or resized cell
  set touched [dict create]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName]} {
      continue
    }
    if {[dict exists $before $name]} {
      incr resized
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: round $round added $added cells, resized $resized, and unrouted [dict size $touched] nets"

  # Route the touched nets and time again
  global_route -end_incremental
  detailed_route -output_drc [stage_file 5_eco.drc.rpt] -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_db [stage_file 5_eco.failed.odb]
    error "the ECO's detailed route left $violations violations; see [stage_file 5_eco.drc.rpt]"
  }
  save_stage 5_eco
  extract_for_corners $spef_file
  lassign [worst_slacks] setup_slack hold_slack
  set limits [limit_violations]
  set macro_short [llength [macro_hold_pins $macro_hold_margin]]
  puts [format "flow: after round %d, worst setup %.2f ps at SS, worst hold %.2f ps at FF, %d slew or capacitance violations" \
    $round $setup_slack $hold_slack $limits]
  puts "flow: after round $round, $macro_short SRAM input pins under the SRAM hold margin"
}

# Report the timing and the cells of the saved layout
report_stage_timing [stage_file 5_eco.timing.txt]
report_cell_counts [stage_file 5_eco.cells.txt]

# The SRAM margin is a margin beyond the checks: report what is left of it
if {$macro_short > 0} {
  puts "flow: warning: $macro_short SRAM input pins stay under the SRAM hold margin of $macro_hold_margin ps"
}

# Stop the flow if the rounds did not close timing
if {$setup_slack < 0 || $hold_slack < 0 || $limits > 0} {
  error [format "timing still misses after %d rounds: setup %.2f ps, hold %.2f ps, %d slew or capacitance violations" \
    $eco_rounds $setup_slack $hold_slack $limits]
}
