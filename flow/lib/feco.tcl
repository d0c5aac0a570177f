# Functional ECO procedures: a planned patch of logic cones on a routed database
#
# The plan comes from scripts/feco_cones.py plan: the new nets, the new cells
# with their pin connections (a net is either new or an existing net of the
# database, by the name the netlist gives it), and the key-point pins to move
# onto the new cones. Applying it leaves the old cones' gates without loads;
# the sweep takes them out. Registers, clock cells, macros, taps, fill and
# cells held dont_touch (port, scan enable and scan out buffers) are never
# taken out.

# The instance that drives a net, or nothing for a port or an undriven net
proc feco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net of the database by its netlist name, or a net the plan made
proc feco_net {made name} {
  if {[dict exists $made $name]} {
    return [dict get $made $name]
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} {
    error "feco: the plan names a net $name that the database lacks"
  }
  return $net
}

# Make the plan's nets and cells, wire them, and move each key point onto its net
# Returns a dict: cells (the new instances), touched (nets whose pins changed,
# by name) and old (the nets the key points left).
proc feco_apply_plan {plan_nets plan_cells reconnect} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set made [dict create]
  foreach name $plan_nets {
    if {[$block findNet $name] != "NULL"} {
      error "feco: net $name already exists"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set made $name $net
  }
  set touched [dict create]
  set cells {}
  foreach entry $plan_cells {
    lassign $entry name master_name pins
    if {[$block findInst $name] != "NULL"} {
      error "feco: instance $name already exists"
    }
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      error "feco: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm == "NULL"} {
        error "feco: $master_name has no pin $pin"
      }
      set net [feco_net $made $net_name]
      $iterm connect $net
      dict set touched [$net getName] $net
    }
    lappend cells $inst
  }
  set old {}
  foreach entry $reconnect {
    lassign $entry inst_name pin net_name
    set net [feco_net $made $net_name]
    if {$inst_name eq "port"} {
      set bterm [$block findBTerm $pin]
      if {$bterm == "NULL"} {
        error "feco: no port $pin"
      }
      set previous [$bterm getNet]
      $bterm disconnect
      $bterm connect $net
    } else {
      set inst [$block findInst $inst_name]
      if {$inst == "NULL"} {
        error "feco: no instance $inst_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm == "NULL"} {
        error "feco: $inst_name has no pin $pin"
      }
      set previous [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
    if {$previous != "NULL"} {
      dict set touched [$previous getName] $previous
      lappend old $previous
    }
    dict set touched [$net getName] $net
  }
  return [dict create cells $cells touched $touched old $old]
}

# Whether the sweep may take an instance out once nothing reads it
proc feco_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] == "CORE_WELLTAP" || [is_fill_master $master]} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]] || [is_clock_cell $inst] || [$inst isDoNotTouch]} {
    return 0
  }
  return 1
}

# Whether any pin or port reads an instance's outputs
proc feco_has_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

# Take out, again and again, the gates that drive nothing, starting from the
# drivers of the given nets; nets left with no pin go too
# Returns a list of {name master} of the removed instances, and adds the nets
# that lost a load to the touched dict (by name) in the caller.
proc feco_sweep {nets touched_var} {
  upvar $touched_var touched
  set removed [dict create]
  set work [dict create]
  foreach net $nets {
    set driver [feco_driver $net]
    if {$driver != ""} {
      dict set work [$driver getName] $driver
    }
  }
  while {[dict size $work] > 0} {
    set next [dict create]
    dict for {name inst} $work {
      if {[dict exists $removed $name]} {
        continue
      }
      if {![feco_sweepable $inst] || [feco_has_loads $inst]} {
        continue
      }
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial]} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          lappend outputs $net
        } else {
          lappend inputs $net
        }
      }
      dict set removed [$inst getName] [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          dict unset touched [$net getName]
          odb::dbNet_destroy $net
        }
      }
      foreach net $inputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          dict unset touched [$net getName]
          odb::dbNet_destroy $net
          continue
        }
        dict set touched [$net getName] $net
        set driver [feco_driver $net]
        if {$driver != ""} {
          dict set next [$driver getName] $driver
        }
      }
    }
    set work $next
  }
  set list {}
  dict for {name master} $removed {
    lappend list [list $name $master]
  }
  return $list
}

# Give new cells a first place: the mean of the cells they connect to
# A new cell's inputs count by their drivers and its outputs by their loads, so a
# wide source net does not pull it to the middle of its fan-out. Cells whose
# neighbours are all new take their places in later rounds; the legaliser then
# finds each a free site nearby.
proc feco_seed_places {cells} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set places [dict create]
  for {set round 0} {$round < 12} {incr round} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial]} {
          continue
        }
        set others {}
        if {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              lappend others [$load getInst]
            }
          }
        } else {
          set driver [feco_driver $net]
          if {$driver != ""} {
            lappend others $driver
          }
        }
        foreach other $others {
          set name [$other getName]
          if {$name eq [$inst getName]} {
            continue
          }
          if {[dict exists $new $name]} {
            if {[dict exists $places $name]} {
              lassign [dict get $places $name] x y
              lappend xs $x
              lappend ys $y
            }
          } else {
            set box [$other getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
      }
      if {[llength $xs] > 0} {
        dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  foreach inst $cells {
    if {[dict exists $places [$inst getName]]} {
      lassign [dict get $places [$inst getName]] x y
    } else {
      set x [expr {([$core xMin] + [$core xMax]) / 2}]
      set y [expr {([$core yMin] + [$core yMax]) / 2}]
    }
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# The timer's pins of the key points the plan moved (output ports by name)
proc feco_keypoint_pins {reconnect} {
  set pins {}
  foreach entry $reconnect {
    lassign $entry inst_name pin
    if {$inst_name eq "port"} {
      lappend pins [get_ports $pin]
    } else {
      set name [string map {[ \\[ ] \\]} "$inst_name/$pin"]
      lappend pins [get_pins $name]
    }
  }
  return $pins
}

# Worst slack to each key point pin: setup at the slow corner, hold at the fast one
# Returns a dict: pin name -> {setup hold}, with "-" where no path is timed.
proc feco_keypoint_slacks {pins} {
  global setup_corner hold_corner
  set slacks [dict create]
  foreach pin $pins {
    set values {}
    foreach {check corner} [list max $setup_corner min $hold_corner] {
      set worst ""
      foreach path [find_timing_paths -to $pin -path_delay $check -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend values [expr {$worst eq "" ? "-" : $worst}]
    }
    dict set slacks [get_full_name $pin] $values
  }
  return $slacks
}

# Worst setup and hold over a slack dict
proc feco_worst {slacks} {
  set setup ""
  set hold ""
  dict for {pin values} $slacks {
    lassign $values s h
    if {$s ne "-" && ($setup eq "" || $s < $setup)} {
      set setup $s
    }
    if {$h ne "-" && ($hold eq "" || $h < $hold)} {
      set hold $h
    }
  }
  return [list $setup $hold]
}

# Write a slack dict, one key point a line
proc feco_write_slacks {file_name label slacks} {
  set out [open $file_name w]
  puts $out "# $label: worst setup slack at SS and hold slack at FF (ps) to each changed key point"
  dict for {pin values} $slacks {
    lassign $values s h
    puts $out [format "%-60s %10s %10s" $pin [feco_ps $s] [feco_ps $h]]
  }
  lassign [feco_worst $slacks] setup hold
  puts $out [format "%-60s %10s %10s" worst [feco_ps $setup] [feco_ps $hold]]
  close $out
}

proc feco_ps {value} {
  if {$value eq "" || $value eq "-"} {
    return "-"
  }
  return [format "%.2f" $value]
}

# The nets in the combinational fan-in of the given instance pins, up to the
# registers, clock gates, macros and ports; clock nets left out
# These are the paths through the change, where repair may size cells.
proc feco_fanin_nets {iterms} {
  set seen [dict create]
  set work {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend work $net
    }
  }
  while {[llength $work] > 0} {
    set next {}
    foreach net $work {
      set name [$net getName]
      if {[dict exists $seen $name] || [$net isSpecial] || [$net getSigType] == "CLOCK"} {
        continue
      }
      dict set seen $name $net
      set driver [feco_driver $net]
      if {$driver == ""} {
        continue
      }
      set master [$driver getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]] || [is_clock_cell $driver]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set work $next
  }
  return [dict values $seen]
}

# The database pins of the key points the plan moved (output ports left out)
proc feco_keypoint_iterms {reconnect} {
  set block [ord::get_db_block]
  set iterms {}
  foreach entry $reconnect {
    lassign $entry inst_name pin
    if {$inst_name ne "port"} {
      lappend iterms [[$block findInst $inst_name] findITerm $pin]
    }
  }
  return $iterms
}

# Extract the routed wires and read them for both corners
proc feco_extract {spef_file} {
  global extraction_rules corners
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
}

# Worst setup slack at the slow corner, worst hold slack at the fast one, and
# the pins over a slew or capacitance limit
proc feco_checks {} {
  global setup_corner hold_corner
  return [list [corner_worst_slack $setup_corner max] [corner_worst_slack $hold_corner min] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

# Take the wires off the given nets and every net of a cell that is new, resized
# or moved since the start, route them again and stop on any violation left
proc feco_route_again {start nets stage} {
  set unrouted [unroute_changed $start $nets]
  puts "flow: [llength $unrouted] nets lost their wires"
  global_route -end_incremental
  detailed_route -output_drc [stage_file $stage.drc.rpt] -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_db [stage_file $stage.failed.odb]
    error "the detailed route left $violations violations; see [stage_file $stage.drc.rpt]"
  }
}

# The placed instances that the start snapshot lacks: the change's and its repair's
proc feco_new_cells {start} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
      lappend cells $inst
    }
  }
  return $cells
}

# The instances and nets that the start holds dont_touch
proc feco_held {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
    }
  }
  return $held
}

# Hold them dont_touch again
proc feco_hold {held} {
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# A list of instances less those held
proc feco_without {insts held} {
  set names [dict create]
  foreach object $held {
    dict set names $object 1
  }
  set kept {}
  foreach inst $insts {
    if {![dict exists $names $inst]} {
      lappend kept $inst
    }
  }
  return $kept
}

# The instances whose master differs from a snapshot's
proc feco_resized_cells {start} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}
