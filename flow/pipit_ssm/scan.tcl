# Pipit-SSM scan chains

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl

set_thread_count $thread_count
open_stage 2_pdn
load_timing

set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Name the first stage of each synchroniser, which stays a plain flop
proc is_sync_first_stage {inst} {
  return [regexp {(^|[./])stage1(\$|\[|_reg|$)} [$inst getName]]
}

# Put a scan twin in a flop's place, with the same name, nets and fence
# The twin has two pins more, so the instance is made anew rather than swapped.
proc swap_to_scan {inst twin} {
  global block
  set name [$inst getName]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  $scan_flop setOrient $orient
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus $status
  if {$group != "NULL"} {
    $group addInst $scan_flop
  }
}

# Swap each plain flop for its scan twin, keeping the threshold flavour
# The twins keep D, CLK and QN, and add SE and SI.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF\w+|SDF\w+|DHL\w+|DLL\w+)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} {
    continue
  }
  if {[is_sync_first_stage $inst]} {
    lappend kept $inst
    continue
  }
  if {[regexp {^SDF} $base]} {
    continue
  }
  if {![dict exists $scan_swap $base]} {
    error "no scan twin for $master_name at [$inst getName]"
  }
  set twin [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$flavour]
  foreach pin {D CLK QN SE SI} {
    if {[$twin findMTerm $pin] == "NULL"} {
      error "[$twin getName] has no pin $pin"
    }
  }
  swap_to_scan $inst $twin
  incr swapped
}
global_connect
puts "flow: swapped $swapped flops for scan flops, kept [llength $kept] synchroniser first stages"

# Place the cells once, for stitching by location
global_placement -density $place_density

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock domain
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock != "clk" && $clock != "ring_clk"} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops_by_clock $clock $inst
}
set total 0
dict for {clock flops} $flops_by_clock {
  incr total [llength $flops]
}

# Give ring_clk its share of the chains, at least one
set ring_count [llength [dict get $flops_by_clock ring_clk]]
set ring_chains [expr {max(1, round(double($scan_chain_count) * $ring_count / $total))}]
set clk_chains [expr {$scan_chain_count - $ring_chains}]
puts "flow: $total scan flops, $ring_count on ring_clk: $ring_chains ring_clk chains and $clk_chains clk chains"

# Location of an instance in microns
proc location {inst} {
  global units
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Split flops into columns of equal count by x, and order each column as a U
# Each chain runs south down the west half of its column and back north up the
# east half, so that it starts and ends near its pins on the north edge.
proc order_chains {flops count} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [location $inst] 0] [lindex [location $inst] 1] $inst]
  }
  set by_x [lsort -real -index 0 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {($chain * $total) / $count}]
    set last [expr {(($chain + 1) * $total) / $count - 1}]
    set column [lrange $by_x $first $last]
    set half [expr {[llength $column] / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 1 [lrange $column $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 2]
    }
    lappend chains $order
  }
  return $chains
}

# Number the chains west to east: ring_clk first, since the ring node sits on
# the west edge, then the clk columns
set chains {}
set chain_clocks {}
foreach order [order_chains [dict get $flops_by_clock ring_clk] $ring_chains] {
  lappend chains $order
  lappend chain_clocks ring_clk
}
foreach order [order_chains [dict get $flops_by_clock clk] $clk_chains] {
  lappend chains $order
  lappend chain_clocks clk
}

# Net of a port, made if the port has none
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on an output pin, made if the pin has none
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Free an output port from its constant driver, and remove cells left unused
proc free_output_port {name} {
  global block
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "port $name has a load [[$iterm getInst] getName]"
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded_driver $input
    }
  }
  return $net
}

# Remove a net's driver, and the net, once nothing reads it
proc remove_unloaded_driver {net} {
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach driver $drivers {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# Place a new cell at a point
proc new_cell {master_name name x y} {
  global db block units
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch each chain from scan_in through SI and QN to scan_out
# The flops give QN, so each stage inverts the shifted bit.
set chain 0
foreach order $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # Drive scan_out through a buffer beside the last flop
  set out_net [free_output_port "scan_out\[$chain\]"]
  lassign [location [lindex $order end]] x y
  set buffer [new_cell $scan_out_buffer "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setDoNotTouch 1
  incr chain
}

# Check that no chain ends on a synchroniser's first stage
foreach order $chains {
  if {[is_sync_first_stage [lindex $order end]]} {
    error "a chain ends on [[lindex $order end] getName]"
  }
}

# Drive every SE pin and the enable's earlier loads through a buffer tree
# Leaves follow chain order, so each buffer serves nearby flops.
# Clock gates already on scan_en join in columns, south to north, so that
# their buffers serve neighbours too.
set scan_en_net [port_net scan_en]
set sink_column [expr {[[$block getCoreArea] dx] / double($units) / $scan_chain_count}]
set earlier_loads {}
foreach iterm [$scan_en_net getITerms] {
  lassign [location [$iterm getInst]] x y
  lappend earlier_loads [list [expr {int($x / $sink_column)}] $y $iterm]
}
set sinks {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $earlier_loads]] {
  lappend sinks [lindex $entry 2]
}
foreach order $chains {
  foreach inst $order {
    lappend sinks [$inst findITerm SE]
  }
}
set level 0
set tree_buffers {}
while {[llength $sinks] > $scan_enable_fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $sinks]} {incr first $scan_enable_fanout} {
    set group [lrange $sinks $first [expr {$first + $scan_enable_fanout - 1}]]
    set index [llength $drivers]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    set x_sum 0.0
    set y_sum 0.0
    foreach sink $group {
      $sink disconnect
      $sink connect $net
      lassign [location [$sink getInst]] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $group]
    set buffer [new_cell $scan_enable_buffer "scan_en_buffer_${level}_$index" \
      [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    [$buffer findITerm Y] connect $net
    lappend drivers [$buffer findITerm A]
    lappend tree_buffers $buffer
  }
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $scan_en_net
}

# Keep the tree as built: repairs would take its buffers out
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
puts "flow: scan_en drives [llength $sinks] buffers over $level levels"

# Write the chain list for the flush test
# Each chain gives its clock, length and ports, then its flops from scan_in on,
# named as in the netlist without escapes.
set out [open [stage_file scan_chains.txt] w]
puts $out "# chain clock length scan_in scan_out"
set chain 0
foreach order $chains {
  set clock [lindex $chain_clocks $chain]
  puts $out "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $order {
    puts $out "  [string map {\\ {}} [$inst getName]]"
  }
  puts "flow: chain $chain on $clock, [llength $order] flops"
  incr chain
}
close $out

global_connect
report_cell_counts [stage_file 3_scan.cells.txt]
save_stage 3_scan
