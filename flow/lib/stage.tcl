# Stage procedures

# Name a file of the flow's build folder
proc stage_file {name} {
  return [file join $::env(FLOW_BUILD) $name]
}

# Read the LEFs and the synthesized netlist
proc open_netlist {netlist} {
  global tech_lef cell_lefs macro_lefs design_top
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design_top
}

# Read the database of an earlier stage
proc open_stage {stage} {
  read_db [stage_file $stage.odb]
}

# Read Liberty by corner, the constraints and the wire values
proc load_timing {} {
  global corners liberty dont_use_cells rc_script upper_layer_resistance clock_wire_layer
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_sdc $::env(FLOW_SDC)
  set_dont_use $dont_use_cells

  # Set wire values from the kit, and resistance on M8 and M9
  # The kit leaves M8 and M9 without resistance, which stops power grid analysis.
  source $rc_script
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  set_wire_rc -clock -layer $clock_wire_layer
}

# Write the stage's database and DEF
proc save_stage {stage} {
  write_db [stage_file $stage.odb]
  write_def [stage_file $stage.def]
  puts "flow: wrote [stage_file $stage.odb] and $stage.def"
}

# Whether a master is fill: filler and decap cells, which carry no logic
proc is_fill_master {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Sum the area of standard cells, leaving out blocks, taps and fill
proc standard_cell_area {} {
  set area 0.0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] == "CORE_WELLTAP" || [is_fill_master $master]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

# Sum the area of the blocks
proc macro_area {} {
  set area 0.0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  return $area
}

# Report cell counts by kind and the utilisation of the core
proc report_cell_counts {file_name} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] == "CORE_WELLTAP"} {
      set kind tap
    } elseif {[is_fill_master $master]} {
      set kind fill
    } elseif {[regexp {^SDF} $name]} {
      set kind scan_flop
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      set kind plain_flop
    } elseif {[regexp {^ICG} $name]} {
      set kind clock_gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffer
    } elseif {[regexp {^INV} $name]} {
      set kind inverter
    } else {
      set kind logic
    }
    dict incr counts $kind
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  set cell_area [standard_cell_area]
  set sram_area [macro_area]
  set utilisation [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $core_area}]

  set lines [list [format "%-14s %8d" instances [llength [$block getInsts]]]]
  foreach kind [lsort [dict keys $counts]] {
    lappend lines [format "%-14s %8d" $kind [dict get $counts $kind]]
  }
  lappend lines [format "%-14s %10.1f um2" cell_area $cell_area]
  lappend lines [format "%-14s %10.1f um2" tap_area $tap_area]
  lappend lines [format "%-14s %10.1f um2" sram_area $sram_area]
  lappend lines [format "%-14s %10.1f um2" core_area $core_area]
  lappend lines [format "%-14s %10.1f %%" utilisation $utilisation]

  # Write the table and show it in the log
  set out [open $file_name w]
  foreach line $lines {
    puts $out $line
    puts "flow: $line"
  }
  close $out
}

# Report setup at the slow corner and hold at the fast one, to a file and the log
proc report_stage_timing {file_name} {
  global setup_corner hold_corner
  report_checks -path_delay max -scenes $setup_corner -format slack_only > $file_name
  report_checks -path_delay min -scenes $hold_corner -format slack_only >> $file_name
  report_tns -max >> $file_name
  report_tns -min >> $file_name
  report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $file_name
  report_checks -path_delay min -scenes $hold_corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $file_name
  report_checks -path_delay max -scenes $setup_corner -format slack_only
  report_checks -path_delay min -scenes $hold_corner -format slack_only
  report_tns -max
  report_tns -min
}

# Worst slack of one corner, max for setup or min for hold, in the session's time unit
proc corner_worst_slack {corner side} {
  foreach scene [sta::scenes] {
    if {[$scene name] == $corner} {
      return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    }
  }
  error "no corner $corner"
}
