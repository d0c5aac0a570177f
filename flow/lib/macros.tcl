# Macro bands

# Find the one instance of a block master whose name holds the given unit name
# Flattened names may separate levels with '.' or '/', so the unit is matched as
# a whole name between separators.
proc find_macro {master_name unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != $master_name} {
      continue
    }
    if {[regexp "(^|\[./\\\\\])${unit}(\[./\\\\\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: [llength $found] instances of $master_name match $unit"
  }
  return [lindex $found 0]
}

# Width and height of a macro in microns
proc macro_size {inst} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Width of a column of stacked macros
proc column_width {column} {
  set width 0.0
  foreach inst [lindex $column 1] {
    set width [expr {max($width, [lindex [macro_size $inst] 0])}]
  }
  return $width
}

# Place a band of macro groups across the core, tops at band_top
# A group is one column, or two columns back to back; a column is
# {orientation {instances from the top down}}. R0 puts the pins on the west face,
# MY on the east face. A pin face gets a channel; a face without pins on the
# west or east end of the band stands flush with the core edge. Channels get
# their minimum width (the east one may ask more) and share the rest equally;
# each group starts on a site.
proc place_band {groups core_left core_right band_top min_channel min_east_channel site_width} {
  set first_orientation [lindex [lindex [lindex $groups 0] 0] 0]
  set last_orientation [lindex [lindex [lindex $groups end] end] 0]

  # Count the channels and the width the columns take
  set column_total 0.0
  foreach group $groups {
    foreach column $group {
      set column_total [expr {$column_total + [column_width $column]}]
    }
  }
  set channel_minimums {}
  if {$first_orientation == "R0"} {
    lappend channel_minimums $min_channel
  }
  for {set index 1} {$index < [llength $groups]} {incr index} {
    lappend channel_minimums $min_channel
  }
  if {$last_orientation == "MY"} {
    lappend channel_minimums $min_east_channel
  }

  # Share out the width left over
  set spare [expr {$core_right - $core_left - $column_total}]
  foreach minimum $channel_minimums {
    set spare [expr {$spare - $minimum}]
  }
  if {$spare < 0} {
    error "place_band: the band needs [format %.2f [expr {-$spare}]] um more width than the core has"
  }
  set share [expr {$spare / [llength $channel_minimums]}]

  # Walk west to east, leaving a channel before each group that faces one
  # The east channel takes what is left after the last group.
  set x $core_left
  set group_index 0
  foreach group $groups {
    set group_width 0.0
    foreach column $group {
      set group_width [expr {$group_width + [column_width $column]}]
    }
    if {$group_index == [llength $groups] - 1 && $last_orientation == "R0"} {
      set start [expr {$core_right - $group_width}]
    } elseif {$group_index > 0 || $first_orientation == "R0"} {
      set start [expr {$x + $min_channel + $share}]
      set start [expr {$core_left + round(($start - $core_left) / $site_width) * $site_width}]
    } else {
      set start $x
    }
    puts [format "flow: channel of %.2f um before group %d" [expr {$start - $x}] $group_index]
    set x $start

    # Stack each column's macros from the band's top down
    foreach column $group {
      set orientation [lindex $column 0]
      set y $band_top
      foreach inst [lindex $column 1] {
        set y [expr {$y - [lindex [macro_size $inst] 1]}]
        place_macro -macro_name [$inst getName] -location [list [snap_micron $x] [snap_micron $y]] \
          -orientation $orientation -exact
      }
      set x [expr {$x + [column_width $column]}]
    }
    incr group_index
  }
  puts [format "flow: channel of %.2f um after the last group" [expr {$core_right - $x}]]
}

# Round a coordinate to the manufacturing grid
proc snap_micron {value} {
  return [expr {round($value * 1000.0) / 1000.0}]
}

# Find a unit's instances: registers by name, and the logic that feeds only them
# Flat synthesis names registers alone, so the unit's gates are found as the
# cells whose outputs reach nothing but the unit.
proc unit_members {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "no instance matches $pattern"
  }
  return [add_feeding_cells $members]
}

# Sum the area of instances in um2
proc instances_area {insts} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

# Keep instances inside a box {x0 y0 x1 y1} in microns
proc fence_instances {name insts box} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "flow: fence %s holds %d instances (%.0f um2) in {%.1f %.1f %.1f %.1f}" \
    $name [llength $insts] [instances_area $insts] $x0 $y0 $x1 $y1]
}

# Grow a set of instances by the cells whose every load lies in the set
proc add_feeding_cells {members} {
  set in_unit [dict create]
  foreach inst $members {
    dict set in_unit $inst 1
  }
  set frontier $members
  while {[llength $frontier] > 0} {
    set added {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
          continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver == "" || [dict exists $in_unit $driver]} {
          continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]} {
          continue
        }
        if {[feeds_only $driver $in_unit]} {
          dict set in_unit $driver 1
          lappend added $driver
        }
      }
    }
    set frontier $added
  }
  return [dict keys $in_unit]
}

# The instance that drives a net, or nothing for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether every load of an instance's outputs lies in the set
proc feeds_only {inst in_unit} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $in_unit [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

# Keep vias off the blocks' signal pins on one layer
# An obstruction covers the column of each block's signal pins, with a margin
# either side, over the block's height. A via dropped onto a pin at the block's
# edge takes metal of the layer below into the block, against its obstruction
# and supply pins; without the column the router reaches the pins from outside.
proc block_pin_columns {layer_name margin} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pad [expr {round($margin * $units)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }

    # Find the x extent of the signal pins
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {$low == "" || [$box xMin] < $low} {
        set low [$box xMin]
      }
      if {$high == "" || [$box xMax] > $high} {
        set high [$box xMax]
      }
    }
    if {$low == ""} {
      continue
    }
    set outline [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {$low - $pad}] [$outline yMin] [expr {$high + $pad}] [$outline yMax]
    incr count
  }
  puts "flow: $layer_name kept off the pin columns of $count blocks"
}
