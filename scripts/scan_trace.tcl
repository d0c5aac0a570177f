# Scan chains traced through a layout's or a netlist's connections
#
# Reads LAYOUT (a DEF) or else NETLIST_IN (a Verilog netlist of pipit_ssm), writes
# the netlist to NETLIST when that is set, and follows every scan_in port to its
# scan_out port: from a net to the scan input (SI) of a scan flop, then from that
# flop's output, through any buffers and inverters, to the next SI or a scan_out
# port. Loads on the way that are neither (the functional logic, an output port
# other than scan_out) are left aside. Writes TRACE, one line a record:
#
#   chain K
#   flop INSTANCE MASTER PARITY    inversions from scan_in[K] to the flop's SI, modulo 2
#   end PORT PARITY                the scan_out port reached, and the inversions to it
#   error TEXT                     the chain stops here
#
# OpenROAD passes no arguments to a script, so the files come from the environment.
set root [file normalize [file dirname [info script]]/..]
source $root/flow/pipit_ssm/setup.tcl

# Read the design
source $root/scripts/read_design.tcl
read_check_design
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  write_verilog $::env(NETLIST)
  puts "scan trace: wrote $::env(NETLIST)"
}
set block [ord::get_db_block]

# Buffers and inverters pass scan data on; an inverter flips it
proc pass_cell {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master_name]} {
    return inverter
  }
  return ""
}

# The one output pin of an instance
proc output_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    return ""
  }
  return [lindex $found 0]
}

# The scan inputs and scan_out ports a net reaches through buffers and inverters
# Returns {kind name parity} for each: kind is flop or port.
proc scan_loads {net parity depth} {
  set found {}
  if {$depth > 64} {
    return [list [list error "more than 64 buffers deep from [$net getName]" $parity]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [regexp {^SDF} $master_name]} {
      lappend found [list flop [$inst getName] $parity]
      continue
    }
    set kind [pass_cell $master_name]
    if {$kind eq ""} {
      continue
    }
    set out [output_iterm $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    set next_parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
    lappend found {*}[scan_loads [$out getNet] $next_parity [expr {$depth + 1}]]
  }
  return $found
}

# Follow one chain from its scan_in port
proc trace_chain {index out} {
  global block
  puts $out "chain $index"
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts $out "error scan_in\[$index\] is missing or unconnected"
    return
  }
  set net [$bterm getNet]
  set parity 0
  set seen [dict create]
  while {1} {
    set loads [scan_loads $net $parity 0]
    set errors [lsearch -all -inline -index 0 $loads error]
    if {[llength $errors]} {
      puts $out "error [lindex $errors 0 1]"
      return
    }
    if {[llength $loads] != 1} {
      set names [lmap load $loads { lindex $load 1 }]
      puts $out "error net [$net getName] reaches [llength $loads] scan inputs or ports, not one: [lrange $names 0 5]"
      return
    }
    lassign [lindex $loads 0] kind name parity
    if {$kind eq "port"} {
      puts $out "end $name $parity"
      return
    }
    if {[dict exists $seen $name]} {
      puts $out "error the chain comes back to $name"
      return
    }
    dict set seen $name 1
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    puts $out "flop $name $master_name $parity"

    # Go on from the flop's output: QN inverts, Q does not
    set q [output_iterm $inst]
    if {$q eq "" || [$q getNet] eq "NULL"} {
      puts $out "error $name has no connected output"
      return
    }
    if {[[$q getMTerm] getName] eq "QN"} {
      set parity [expr {1 - $parity}]
    }
    set net [$q getNet]
  }
}

# Trace every chain the design has ports for
set out [open $::env(TRACE) w]
set count 0
while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} {
  trace_chain $count $out
  incr count
}
close $out
puts "scan trace: traced $count chains into $::env(TRACE)"
