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
# by name), old (the nets the key points left) and made (the new nets, by name).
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
  return [dict create cells $cells touched $touched old $old made $made]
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

# Nets of the new cells and of the key points, for repairs held to the change
proc feco_change_nets {prefix} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match "${prefix}*" [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Write the latest arrival (ps, the later of rise and fall) and the worst setup
# slack at every output pin of a cell, one pin a line, after a latency line
# The plan compares arrivals at nets it may reuse with the revised synthesis's
# arrivals at the nets they stand for; the latency (the clock's mean insertion
# at the registers, 0 for ideal clocks) is taken off the layout's arrivals.
proc feco_write_arrivals {file_name latency} {
  set out [open $file_name w]
  puts $out "# output pin, latest arrival and worst setup slack (ps); written by the functional ECO stage"
  puts $out [format "latency %.2f" $latency]
  set count 0
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      continue
    }
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      set slack "-"
    } else {
      set slack [format "%.2f" $slack]
    }
    puts $out [format "%s %.2f %s" [get_full_name $pin] [expr {max($rise, $fall)}] $slack]
    incr count
  }
  close $out
  puts "flow: arrivals of $count output pins written to $file_name"
}

# ---------------------------------------------------------------------------
# Added registers: scan flops on an existing clock leaf, stitched into a chain
# ---------------------------------------------------------------------------

# The scan twin of a plain flop master, as the scan stage swaps them: the same
# drive and threshold flavour, with SE and SI
proc feco_scan_twin {master_name} {
  global scan_swap
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} {
    error "feco: cannot read the flop master $master_name"
  }
  if {[regexp {^SDF} $base]} {
    return $master_name
  }
  if {![dict exists $scan_swap $base]} {
    error "feco: no scan twin for $master_name"
  }
  return "[dict get $scan_swap $base]_ASAP7_75t_$flavour"
}

# Make each added register of the plan as its scan twin, with the 1.1 instance
# name, D on its planned cone and its outputs on the plan's new nets
# Returns the new flops. Clock, scan enable and scan input are connected once
# the flops have a first place (feco_hang_registers).
proc feco_make_registers {plan_registers made} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach entry $plan_registers {
    lassign $entry name master_name clock pins
    if {[$block findInst $name] != "NULL"} {
      error "feco: added register $name already exists"
    }
    set twin [$db findMaster [feco_scan_twin $master_name]]
    if {$twin == "NULL"} {
      error "feco: no master [feco_scan_twin $master_name] for $name"
    }
    # The database keeps the brackets of the base's instance names escaped, as
    # the netlist reader left them; a name made here must follow, or the DEF,
    # the netlist and the extraction disagree on the new flop's pins.
    set db_name [string map {"\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"} $name]
    set flop [odb::dbInst_create $block $twin $db_name]
    foreach {pin net_name} $pins {
      set iterm [$flop findITerm $pin]
      if {$iterm == "NULL"} {
        error "feco: [$twin getName] has no pin $pin for $name"
      }
      $iterm connect [feco_net $made $net_name]
    }
    foreach pin {CLK SE SI} {
      if {[$flop findITerm $pin] == "NULL"} {
        error "feco: [$twin getName] has no pin $pin"
      }
    }
    lappend flops $flop
  }
  return $flops
}

# The clock behind a clock net, through clock buffers and inverters: port:NAME,
# gate:NAME for a clock gate's output, or "" for anything else
proc feco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver [feco_driver $net]
    if {$driver == ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      return "gate:[$driver getName]"
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The clock port behind a clock, through clock gates too, as the scan stage
# sorts flops into chains
proc feco_clock_port {clock} {
  set block [ord::get_db_block]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[string match "port:*" $clock]} {
      return [string range $clock 5 end]
    }
    if {![string match "gate:*" $clock]} {
      return ""
    }
    set gate [$block findInst [string range $clock 5 end]]
    set clock [feco_clock_root [[$gate findITerm CLK] getNet]]
  }
  return ""
}

# Centre of an instance in database units
proc feco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The existing flops whose clock pin hangs on the given clock, each with its
# clock net, nearest first to a point
# A flop on a leaf of the port's tree is ungated; one behind a gate has that
# gate as its clock.
proc feco_flops_on_clock {clock x y skip} {
  set block [ord::get_db_block]
  set roots [dict create]
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $skip [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net == "NULL"} {
      continue
    }
    set net_name [$net getName]
    if {![dict exists $roots $net_name]} {
      dict set roots $net_name [feco_clock_root $net]
    }
    if {[dict get $roots $net_name] ne $clock} {
      continue
    }
    lassign [feco_centre $inst] cx cy
    lappend found [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst $net]
  }
  return [lsort -integer -index 0 $found]
}

# Read a chain list as the scan stage writes it: a dict of chain index to
# {clock scan_in scan_out {flop ...}}
proc feco_read_chains {file_name} {
  set chains [dict create]
  set in [open $file_name r]
  set current ""
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[lindex $line 0] eq "chain"} {
      lassign $line - index clock length scan_in scan_out
      set current $index
      dict set chains $index [list $clock $scan_in $scan_out {} $length]
      continue
    }
    if {$current eq ""} {
      error "feco: $file_name has a flop before its first chain"
    }
    set entry [dict get $chains $current]
    lset entry 3 [concat [lindex $entry 3] [list $line]]
    dict set chains $current $entry
  }
  close $in
  dict for {index entry} $chains {
    if {[llength [lindex $entry 3]] != [lindex $entry 4]} {
      error "feco: chain $index of $file_name lists [llength [lindex $entry 3]] flops, not [lindex $entry 4]"
    }
  }
  return $chains
}

# Write a chain list in the scan stage's form
proc feco_write_chains {file_name chains} {
  set out [open $file_name w]
  puts $out "# chain clock length scan_in scan_out"
  dict for {index entry} $chains {
    lassign $entry clock scan_in scan_out flops
    puts $out "chain $index $clock [llength $flops] $scan_in $scan_out"
    foreach flop $flops {
      puts $out "  $flop"
    }
  }
  close $out
}

# Hang each added flop on its clock, its scan enable and a scan chain
# Clock: the leaf net of the nearest existing flop on the same clock (for an
# ungated register, a leaf of the port's tree; for a gated one, the gate's
# net), so no clock cell is added or changed. Scan enable: the net of the
# nearest scan flop's SE pin. Chain: after the nearest flop X of a chain of the
# flop's clock port that has a flop after it; the new flop's SI takes the net
# that reached the successor's SI, and the successor's SI takes the new flop's
# output (QN, which inverts as every flop of the chains does).
# Returns a dict: clock_nets, nets (other nets whose pins changed), chains (the
# edited chain list) and edits (one line an added flop, for the edit list).
proc feco_hang_registers {flops plan_registers chains} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set new [dict create]
  foreach flop $flops {
    dict set new [$flop getName] 1
  }
  set clock_nets [dict create]
  set nets [dict create]
  set edits {}
  foreach flop $flops entry $plan_registers {
    # the plan's name, brackets unescaped as the chain list writes them
    set name [lindex $entry 0]
    set clock [lindex $entry 2]
    lassign [feco_centre $flop] x y

    # Clock: the nearest flop on the same clock lends its leaf net
    set neighbours [feco_flops_on_clock $clock $x $y $new]
    if {[llength $neighbours] == 0} {
      error "feco: no flop hangs on $clock for $name"
    }
    lassign [lindex $neighbours 0] distance lender clock_net
    if {[$clock_net getSigType] != "CLOCK"} {
      error "feco: [$clock_net getName], the clock net of [$lender getName], is not a clock net"
    }
    [$flop findITerm CLK] connect $clock_net
    dict set clock_nets [$clock_net getName] $clock_net

    # Scan enable: the nearest scan flop's SE net
    set se_net ""
    set best ""
    foreach inst [$block getInsts] {
      if {![regexp {^SDF} [[$inst getMaster] getName]] || [dict exists $new [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm SE] getNet]
      if {$net == "NULL"} {
        continue
      }
      lassign [feco_centre $inst] cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $d < $best} {
        set best $d
        set se_net $net
      }
    }
    if {$se_net eq ""} {
      error "feco: no scan flop to take a scan enable from for $name"
    }
    [$flop findITerm SE] connect $se_net
    dict set nets [$se_net getName] $se_net

    # Chain: after the nearest flop of a chain of this clock port with a successor
    set port [feco_clock_port $clock]
    set best ""
    set place ""
    dict for {index chain} $chains {
      lassign $chain chain_clock - - order
      if {$chain_clock ne $port} {
        continue
      }
      for {set i 0} {$i < [llength $order] - 1} {incr i} {
        set inst [$block findInst [lindex $order $i]]
        if {$inst == "NULL"} {
          error "feco: chain $index names [lindex $order $i], which the layout lacks"
        }
        lassign [feco_centre $inst] cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $d < $best} {
          set best $d
          set place [list $index $i]
        }
      }
    }
    if {$place eq ""} {
      error "feco: no chain of clock $port to stitch $name into"
    }
    lassign $place index position
    set chain [dict get $chains $index]
    set order [lindex $chain 3]
    set before [lindex $order $position]
    set after [lindex $order [expr {$position + 1}]]
    set successor_si [[$block findInst $after] findITerm SI]
    set chain_net [$successor_si getNet]
    if {$chain_net == "NULL"} {
      error "feco: the scan input of $after is open"
    }
    set output [$flop findITerm QN]
    if {[$output getNet] == "NULL"} {
      error "feco: the output of $name has no net"
    }
    [$flop findITerm SI] connect $chain_net
    $successor_si disconnect
    $successor_si connect [$output getNet]
    dict set nets [$chain_net getName] $chain_net
    dict set nets [[$output getNet] getName] [$output getNet]
    lset chain 3 [linsert $order [expr {$position + 1}] $name]
    dict set chains $index $chain

    lappend edits [list added $name [[$flop getMaster] getName] $index [expr {$position + 1}] $before $after \
      [$clock_net getName] [$lender getName] [$se_net getName]]
    puts "flow: added flop $name: clock net [$clock_net getName] (of [$lender getName]), scan enable\
      [$se_net getName], chain $index between $before and $after"
  }
  return [dict create clock_nets [dict values $clock_nets] nets [dict values $nets] chains $chains edits $edits]
}

# Write the list of added and removed scan flops, with their chain and place
proc feco_write_scan_edits {file_name edits} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [open $file_name w]
  puts $out "# Scan flops added to or removed from the base's chains by the functional ECO."
  puts $out "# change instance master chain position(from scan_in, 0 first) after before x_um y_um clock_net scan_enable_net"
  puts $out "# The plan refuses removed registers, so no line is 'removed'."
  foreach edit $edits {
    lassign $edit change name master chain position before after clock_net lender se_net
    lassign [[$block findInst $name] getLocation] x y
    puts $out [format "%s %s %s %d %d %s %s %.3f %.3f %s %s" $change $name $master $chain $position $before $after \
      [expr {double($x) / $units}] [expr {double($y) / $units}] $clock_net $se_net]
  }
  close $out
}

# Take the wires off the given nets and off every net of an instance that is new,
# resized or moved since the start; return the nets
# As eco.tcl's unroute_changed, except that the listed clock nets (the leaves
# that gained an added flop) may lose their wires too; any other clock net stops.
proc feco_unroute_changed {start nets clock_nets} {
  set allowed [dict create]
  foreach net $clock_nets {
    dict set allowed [$net getName] 1
  }
  set touched [dict create]
  foreach net [concat $nets $clock_nets] {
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
    if {[$net getSigType] == "CLOCK" && ![dict exists $allowed $name]} {
      error "feco: clock net $name would lose its wires"
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict values $touched]
}

# Read a slack file of feco_write_slacks into a dict: pin -> {setup hold}
proc feco_read_slacks {file_name} {
  set slacks [dict create]
  foreach line [read_entries $file_name] {
    if {[string index $line 0] eq "#" || [llength $line] != 3} {
      continue
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  return $slacks
}

# Write the functional ECO's report from the plan's log, the stage's files and
# the final figures: the changed key points and the cones rebuilt (the plan's
# lines), the added registers and their places, the counts against the base,
# the final timing, and each changed key point's slacks before and after
proc feco_write_report {file_name plan_log before_file after_file edits_file counts swept_file final} {
  lassign $final setup hold limits violations
  set out [open $file_name w]
  puts $out "# Functional ECO of release 1.1 on the base's routed layout: report of the stage"
  puts $out "# Written by the fixed base's final stage from the plan's log and the stage's files."
  puts $out ""
  puts $out "## Plan: changed key points, cones rebuilt (new cells each), added registers"
  set plan_lines 0
  foreach line [read_entries $plan_log] {
    if {[regexp {^feco: (key points |changed key points|  cone of |added register|  added register|new cells|revised nets|key points built|plan check)} $line]} {
      puts $out [string range $line 6 end]
      incr plan_lines
    }
  }
  if {$plan_lines == 0} {
    close $out
    error "feco: the plan's log $plan_log has no plan lines"
  }
  puts $out ""
  puts $out "## Added scan flops: chain, place, clock leaf and scan enable"
  foreach line [read_entries $edits_file] {
    puts $out $line
  }
  puts $out ""
  puts $out "## Changes against the base (fill apart)"
  dict for {kind count} $counts {
    puts $out [format "%-13s %7d" $kind $count]
  }
  puts $out [format "%-13s %7d" swept [expr {[llength [read_entries $swept_file]] - 1}]]
  puts $out [format "%-13s %7d   (added + moved, budget 2000)" spent \
    [expr {[dict get $counts added] + [dict get $counts moved]}]]
  puts $out ""
  puts $out "## Fixed base, extracted, propagated clocks"
  puts $out [format "worst setup at SS  %9.2f ps" $setup]
  puts $out [format "worst hold at FF   %9.2f ps" $hold]
  puts $out [format "slew or capacitance violations %d" $limits]
  puts $out [format "routing violations after fill  %d" $violations]
  puts $out ""
  puts $out "## Changed key points: worst setup slack at SS and hold slack at FF (ps), before and after"
  puts $out "# before: the base with the release 1.0 logic; after: the fixed base; '-' where no path is timed"
  puts $out "# (an added flop has no 'before')"
  puts $out [format "%-60s %10s %10s %10s %10s" "key point pin" "setup0" "hold0" "setup1" "hold1"]
  set before [feco_read_slacks $before_file]
  set after [feco_read_slacks $after_file]
  dict for {pin values} $after {
    if {$pin eq "worst"} {
      continue
    }
    set was [expr {[dict exists $before $pin] ? [dict get $before $pin] : {- -}}]
    puts $out [format "%-60s %10s %10s %10s %10s" $pin {*}$was {*}$values]
  }
  set was [expr {[dict exists $before worst] ? [dict get $before worst] : {- -}}]
  set now [expr {[dict exists $after worst] ? [dict get $after worst] : {- -}}]
  puts $out [format "%-60s %10s %10s %10s %10s" worst {*}$was {*}$now]
  close $out
  puts "flow: wrote the functional ECO's report to $file_name"
}

# Hold every cell of the start (the base) dont_touch again, after allow_edits_on
# freed the cells on the change's nets; return the cells left free (new ones)
proc feco_hold_base {start} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setDoNotTouch 1
    } elseif {![$inst isDoNotTouch]} {
      lappend free $inst
    }
  }
  return $free
}
