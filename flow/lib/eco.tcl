# ECO procedures: edits on a copy of a routed database
#
# A revision keeps every cell of its start that it has no reason to touch. These
# procedures note the start, limit the edits to named nets and cells, route again
# only what changed, and count the changes against the start.

# Note each instance's master, place and orientation, by name
proc snapshot_instances {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $places
}

# Write a snapshot or a fill list to a file, one entry a line, and read it back
proc write_entries {file_name entries} {
  set out [open $file_name w]
  foreach entry $entries {
    puts $out $entry
  }
  close $out
}

proc read_entries {file_name} {
  set in [open $file_name r]
  set entries {}
  while {[gets $in line] >= 0} {
    lappend entries $line
  }
  close $in
  return $entries
}

proc write_snapshot {file_name start} {
  set out [open $file_name w]
  dict for {name entry} $start {
    puts $out [concat [list $name] $entry]
  }
  close $out
}

proc read_snapshot {file_name} {
  set start [dict create]
  foreach line [read_entries $file_name] {
    dict set start [lindex $line 0] [lrange $line 1 end]
  }
  return $start
}

# Note the fill cells, then take them out
# The rows must be free for the edited cells to be legalised; fill_back puts
# every noted fill cell back where nothing new now stands.
proc take_out_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_fill_master $master]} {
      lassign [$inst getLocation] x y
      lappend fill [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $fill
}

# Footprints of the instances that are new, resized or moved since the start,
# as lists of boxes by row origin y
proc changed_footprints {start} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_fill_master $master] || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $start $name]} {
      lassign [dict get $start $name] master_name x0 y0
      if {$master_name eq [$master getName] && $x0 == $x && $y0 == $y} {
        continue
      }
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $rows
}

# Put the noted fill cells back where no changed instance overlaps them, and
# fill the gaps that are left with new cells of the given prefix
proc fill_back {fill start fill_cells prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows [changed_footprints $start]
  set restored 0
  set dropped 0
  foreach entry $fill {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span low high
        if {$x < $high && $right > $low} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix $prefix $fill_cells
  set added 0
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
      incr added
    }
  }
  return [list $restored $dropped $added]
}

# Count the instances added, removed, resized and moved since the start, fill
# apart, and list each change in a file
proc count_changes {start file_name} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set counts [dict create added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0]
  set seen [dict create]
  set out [open $file_name w]
  puts $out "# change, instance, master, x and y in um before and after"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set master_name [[$inst getMaster] getName]
    set fill [is_fill_master [$inst getMaster]]
    lassign [$inst getLocation] x y
    set after [format "%.3f %.3f" [expr {double($x) / $units}] [expr {double($y) / $units}]]
    if {![dict exists $start $name]} {
      dict incr counts [expr {$fill ? "fill_added" : "added"}]
      if {!$fill} {
        puts $out "added $name $master_name - - $after"
      }
      continue
    }
    lassign [dict get $start $name] master0 x0 y0
    set before [format "%.3f %.3f" [expr {double($x0) / $units}] [expr {double($y0) / $units}]]
    if {$master_name ne $master0} {
      dict incr counts resized
      puts $out "resized $name $master0>$master_name $before $after"
    }
    if {$x != $x0 || $y != $y0} {
      dict incr counts moved
      puts $out "moved $name $master_name $before $after"
    }
  }
  dict for {name entry} $start {
    if {![dict exists $seen $name]} {
      set fill [regexp {^(FILLER|DECAP)} [lindex $entry 0]]
      dict incr counts [expr {$fill ? "fill_removed" : "removed"}]
      if {!$fill} {
        puts $out "removed $name [lindex $entry 0]"
      }
    }
  }
  close $out
  return $counts
}

# Allow edits on the given nets and on the cells that touch them, except
# registers, clock cells and macros; hold every other net and cell
proc allow_edits_on {nets} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    $net setDoNotTouch 1
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
  }
  set cells [dict create]
  foreach net $nets {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]] || [is_clock_cell $inst]} {
        continue
      }
      $inst setDoNotTouch 0
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

# Lift every hold that allow_edits_on set
proc allow_all_edits {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}

# Whether an instance drives or sits on a clock net
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "CLOCK"} {
      return 1
    }
  }
  set master_name [[$inst getMaster] getName]
  return [regexp {^ICG} $master_name]
}

# Lock every placed instance but the given ones, so that legalisation moves only those
proc lock_all_but {free} {
  set names [dict create]
  foreach inst $free {
    dict set names [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off the given nets and off every net of an instance that is new,
# resized or moved since the start; return the nets
proc unroute_changed {start nets} {
  set touched [dict create]
  foreach net $nets {
    dict set touched [$net getName] $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_fill_master [$inst getMaster]]} {
      continue
    }
    if {[dict exists $start $name]} {
      lassign [dict get $start $name] master0 x0 y0
      lassign [$inst getLocation] x y
      if {$master0 eq [[$inst getMaster] getName] && $x == $x0 && $y == $y0} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getSigType] == "CLOCK"} {
      error "unroute_changed: clock net $name would lose its wires"
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict values $touched]
}

# Worst setup and hold slack of the header ports, outputs and input apart, written
# as lines of a report and printed
proc report_port_slacks {label outputs inputs file_name} {
  global setup_corner hold_corner
  set out [open $file_name a]
  foreach {kind paths} [list outputs [list -to $outputs] input [list -from $inputs]] {
    foreach {check corner} [list max $setup_corner min $hold_corner] {
      set path [lindex [find_timing_paths -path_delay $check -scenes $corner {*}$paths -sort_by_slack \
        -group_path_count 1] 0]
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      set line [format "%-7s %-7s %-5s at %s %8.1f ps at %s" $label $kind $name [string toupper $corner] $slack $end]
      puts $out $line
      puts "flow: $line"
    }
  }
  close $out
}

# The nets that the header pin move may edit: every header port's net, and the
# net behind hdr_ready's input buffer. Returns {port_nets ready_nets}.
proc header_edit_nets {block header_pins} {
  set port_nets {}
  foreach name $header_pins {
    lappend port_nets [[$block findBTerm $name] getNet]
  }
  set ready_nets {}
  foreach iterm [[[$block findBTerm hdr_ready] getNet] getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] != "NULL"} {
        lappend ready_nets [$pin getNet]
      }
    }
  }
  return [list $port_nets $ready_nets]
}

# Bring hdr_ready's input buffer to its pin, at the core's bottom edge
# It stays where the base put it, beside the east pin, unless moved; at the pin
# the long wire is on the buffered side, where repair can size and split it.
proc bring_ready_buffer {block} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set ready_box [[lindex [[$block findBTerm hdr_ready] getBPins] 0] getBBox]
  set ready_x [expr {([$ready_box xMin] + [$ready_box xMax]) / 2}]
  foreach iterm [[[$block findBTerm hdr_ready] getNet] getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $inst setLocation $ready_x [[$block getCoreArea] yMin]
    puts [format "flow: hdr_ready's buffer %s moved from %.2f %.2f to the pin at %.2f" [$inst getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($ready_x) / $units}]]
  }
}

# The output nets of the repeaters behind hdr_ready's input buffer: buffers
# that the input buffer's net drives. The base's timing repair may put such a
# repeater between the east pin and the logic; once the pin is south, it would
# stand off the path (design review, DR-29).
proc ready_repeater_nets {block} {
  set nets {}
  foreach iterm [ready_buffer_loads $block] {
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] != "NULL"} {
        lappend nets [$pin getNet]
      }
    }
  }
  return $nets
}

# The input pins that hdr_ready's input buffer drives
proc ready_buffer_loads {block} {
  set loads {}
  foreach iterm [[[$block findBTerm hdr_ready] getNet] getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] != "NULL"} {
        foreach load [[$pin getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
      }
    }
  }
  return $loads
}

# Move each repeater behind hdr_ready's input buffer to the middle of its own
# loads, so that the wire from the south pin runs straight to the logic; the
# detailed placement of repair_port_cells legalises it
proc bring_ready_repeaters {block} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach iterm [ready_buffer_loads $block] {
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] == "NULL"} {
        continue
      }
      foreach load [[$pin getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count == 0} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    puts [format "flow: hdr_ready's repeater %s moved from %.2f %.2f to its loads at %.2f %.2f" [$inst getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}] \
      [expr {double($sum_x / $count) / $units}] [expr {double($sum_y / $count) / $units}]]
  }
}

# The nets of the logic between hdr_ready's repeaters and the registers and clock
# gates that it reaches, up to depth cells deep
# The base sizes this logic for its own budget (470 ps), so a weak gate there can
# leave too little at the revision's 590 ps: on release 1.4's first F7 an AO21x1
# drove seven clock-gate enables with a 129 ps slew, which also raised their
# setup time to 93 ps. Its cells may be sized, never changed in function.
proc ready_cone_nets {block depth} {
  set nets {}
  set front [ready_repeater_nets $block]
  foreach iterm [[[$block findBTerm hdr_ready] getNet] getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] != "NULL"} {
        lappend front [$pin getNet]
      }
    }
  }
  set seen [dict create]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]] || [is_clock_cell $inst]} {
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] != "NULL" && ![dict exists $seen [[$pin getNet] getName]]} {
            dict set seen [[$pin getNet] getName] 1
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets [concat $nets $next]
    set front $next
  }
  return $nets
}

# Buffer and size the given cells' nets for slew and load, and repair setup where
# a path through them fails, with every other cell locked in place; then, with a
# setup margin above 0, size those cells (no buffers, no change of function) for
# that margin; legalise and free every cell again
proc repair_port_cells {port_cells {setup_margin 0}} {
  set locked [lock_all_but $port_cells]
  estimate_parasitics -placement
  # A margin on slew and load, since the routed port wires come out longer
  # than the placement estimate: without it one port driver ended 18 ps over
  # its slew limit after routing
  repair_design -slew_margin 10 -cap_margin 10
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -few_cells -skip_cell_moves
  }
  if {$setup_margin > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -sequence size -skip_pin_swap -skip_gate_cloning
  }
  detailed_placement
  unlock $locked
  allow_all_edits
}
