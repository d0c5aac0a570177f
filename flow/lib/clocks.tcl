# Clock trunks and macro clock pins

# Location of an instance's centre in microns
proc instance_centre {inst} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Centre of an instance pin's shapes in microns, or else of the instance
proc pin_centre {iterm} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set found [$iterm getAvgXY]
  if {[lindex $found 0]} {
    return [list [expr {double([lindex $found 1]) / $units}] [expr {double([lindex $found 2]) / $units}]]
  }
  return [instance_centre [$iterm getInst]]
}

# Whether a point in microns lies inside a block instance, grown by a margin
proc inside_macro {x y margin} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] / double($units) - $margin && $x < [$box xMax] / double($units) + $margin &&
        $y > [$box yMin] / double($units) - $margin && $y < [$box yMax] / double($units) + $margin} {
      return 1
    }
  }
  return 0
}

# Find the free point nearest to a target, searching outwards in steps
# Points within a margin of a block are not free.
proc nearest_free_point {x y margin step} {
  if {![inside_macro $x $y $margin]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring < 200} {incr ring} {
    set best {}
    set best_distance 1e30
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[inside_macro $px $py $margin]} {
          continue
        }
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $px $py]
        }
      }
    }
    if {$best != {}} {
      return $best
    }
  }
  error "nearest_free_point: no free point near $x $y"
}

# Take the clock pins of every block off their nets and return {iterm net} pairs
# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# before the registers they talk to; they are hung on the register tree instead.
proc detach_macro_clock_pins {clock_net_name} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getName] != $clock_net_name} {
        continue
      }
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "flow: took [llength $detached] macro clock pins off $clock_net_name"
  return $detached
}

# Whether an instance drives a register's or a clock gate's clock pin directly
proc is_leaf_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [regexp {^(SDF|DFF|ICG)} [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Latest rising arrival at a pin, in the session's time unit
proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Hang each detached macro clock pin on the register tree
# Each macro gets a buffer of its own, of the leaf buffers' master, fed from the
# tree net nearby whose arrival best matches the inputs of the leaf buffers; the
# macro then sees the clock with the registers. The timer must hold propagated
# clocks and estimated wires.
proc hang_macro_clock_pins {detached clock_net_name search_radius} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]

  # List the tree's buffers, and the leaf buffers' mean input arrival
  set tree_buffers {}
  set leaf_arrivals {}
  set leaf_master ""
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {[$input getNet] == "NULL" || ![is_clock_net [$input getNet] $clock_net_name]} {
      continue
    }
    lappend tree_buffers $inst
    if {[is_leaf_driver $inst]} {
      lappend leaf_arrivals [pin_arrival [$inst getName]/A]
      set leaf_master [$inst getMaster]
    }
  }
  if {[llength $leaf_arrivals] == 0} {
    error "hang_macro_clock_pins: the tree of $clock_net_name has no leaf buffer"
  }
  set target [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
  puts [format "flow: %d leaf buffers of %s, mean input arrival %.1f" [llength $leaf_arrivals] \
    $clock_net_name $target]

  # Group the pins by instance, so that a macro's clock pins share one buffer
  set by_macro [dict create]
  foreach pair $detached {
    lassign $pair iterm net
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }

  # Pick for each macro the tree net nearby whose arrival is nearest the target
  # A buffer counts by its own output's arrival; distance costs a little, so that
  # of two like nets the nearer wins.
  set hung [dict create]
  set index 0
  dict for {macro_name iterms} $by_macro {
    lassign [pin_centre [lindex $iterms 0]] x y
    set best ""
    set best_cost 1e30
    foreach inst $tree_buffers {
      lassign [instance_centre $inst] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance > $search_radius} {
        continue
      }
      set arrival [pin_arrival [$inst getName]/Y]
      set cost [expr {abs($arrival - $target) + 0.1 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $inst
        set best_arrival $arrival
      }
    }
    if {$best == ""} {
      error "hang_macro_clock_pins: no tree buffer within $search_radius um of $macro_name"
    }
    set parent_net [[$best findITerm Y] getNet]

    # Place the new buffer just outside the macro, at the height of its pin
    lassign [nearest_free_point $x $y 1.0 0.5] buffer_x buffer_y
    set buffer [odb::dbInst_create $block $leaf_master "clock_macro_buffer_$index"]
    $buffer setLocation [expr {round($buffer_x * $units)}] [expr {round($buffer_y * $units)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clock_macro_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    puts [format "flow: %s hangs on %s (arrival %.1f) through %s" $macro_name [$parent_net getName] \
      $best_arrival [$buffer getName]]
    dict set hung $macro_name [list $buffer $iterms]
    incr index
  }
  return $hung
}

# Mean arrival at the clock pins of a clock's registers, clock gates and SRAMs left out
proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match "ICG*" $cell_name] || [string match "fake*" $cell_name]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Move each macro's clock buffer to the tree net that brings its pins in step
# with the registers
# The clock and its port net share a name. A macro's buffer drives a far larger
# load than a leaf buffer, so its own delay is measured and its input moved to an
# earlier or later net until the macro's arrival lies within the tolerance of
# the registers' mean. Moves change the buffer's own wire, so a macro can swing
# between two nets: each keeps the net on which it came nearest.
proc align_macro_clocks {hung clock_name search_radius tolerance rounds} {
  set block [ord::get_db_block]
  set tree_buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match "clock_macro_buffer_*" [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {[$input getNet] != "NULL" && [is_clock_net [$input getNet] $clock_name]} {
      lappend tree_buffers $inst
    }
  }
  set best [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_register_arrival $clock_name]
    set moved 0
    set worst 0.0
    dict for {macro_name entry} $hung {
      lassign $entry buffer iterms
      set input [$buffer findITerm A]
      set arrival [macro_clock_arrival $macro_name $iterms]
      set error [expr {$arrival - $target}]
      if {![dict exists $best $macro_name] || abs($error) < abs([lindex [dict get $best $macro_name] 1])} {
        dict set best $macro_name [list [$input getNet] $error]
      }
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) <= $tolerance || $round == $rounds} {
        continue
      }

      # Find the net whose arrival, with this buffer's own delay, meets the target
      set own_delay [expr {$arrival - [pin_arrival "[net_driver_name [$input getNet]]/Y"]}]
      lassign [instance_centre $buffer] x y
      set nearest ""
      set nearest_cost 1e30
      foreach inst $tree_buffers {
        lassign [instance_centre $inst] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$distance > $search_radius} {
          continue
        }
        set cost [expr {abs([pin_arrival [$inst getName]/Y] + $own_delay - $target) + 0.1 * $distance}]
        if {$cost < $nearest_cost} {
          set nearest_cost $cost
          set nearest $inst
        }
      }
      set new_net [[$nearest findITerm Y] getNet]
      if {$new_net != [$input getNet]} {
        $input disconnect
        $input connect $new_net
        incr moved
      }
    }
    puts [format "flow: round %d of macro clock alignment: register mean %.1f, worst macro off by %.1f, %d moved" \
      $round $target $worst $moved]
    if {$moved == 0} {
      break
    }
  }

  # Put each buffer back on its best net
  dict for {macro_name entry} $hung {
    lassign $entry buffer iterms
    set input [$buffer findITerm A]
    lassign [dict get $best $macro_name] net error
    if {$net != [$input getNet]} {
      $input disconnect
      $input connect $net
    }
    puts [format "flow: %s on %s, off the register mean by %.1f" $macro_name [$net getName] $error]
  }
  estimate_parasitics -placement
}

# Latest arrival over a macro's clock pins
proc macro_clock_arrival {macro_name iterms} {
  set arrival -1e30
  foreach iterm $iterms {
    set arrival [expr {max($arrival, [pin_arrival "$macro_name/[[$iterm getMTerm] getName]"])}]
  }
  return $arrival
}

# Name of the instance that drives a net
proc net_driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "net [$net getName] has no driver"
}

# Whether a net lies in the clock network that starts at a given net
# Walks back through buffers and inverters; clock gates end the walk.
proc is_clock_net {net root_name} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] == $root_name} {
      return 1
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] == $root_name}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net == "NULL"} {
      return 0
    }
  }
  return 0
}

# Print a clock's trunk: the buffers from its port to the first branching
proc report_trunk {port_name} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  puts [format "flow: trunk of %s from its pin at %.1f %.1f" $port_name $x $y]
  set length 0.0
  set net [[$block findBTerm $port_name] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      puts [format "flow: trunk of %s runs %.1f um and branches to %d loads at %s" $port_name $length \
        [llength $loads] [$net getName]]
      return
    }
    set inst [[lindex $loads 0] getInst]
    lassign [instance_centre $inst] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    lassign [list $next_x $next_y] x y
    puts [format "flow:   %s %s at %.1f %.1f" [$inst getName] [[$inst getMaster] getName] $x $y]
    set output [$inst findITerm Y]
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      return
    }
    set net [$output getNet]
  }
}

# Count the clock nets that carry a non-default routing rule
proc count_ruled_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] != "NULL"} {
      incr count
    }
  }
  return $count
}
