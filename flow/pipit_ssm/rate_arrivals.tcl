# Pipit-SSM release 1.1: arrivals for the functional ECO's plan
#
# Writes the latest arrival and worst setup slack at every output pin
# (feco_write_arrivals), for the plan's timing rule: a layout net may stand for
# a revised net of equal function only if it comes no later than the revised
# net's slack allows. RATE_ARRIVALS_OF is "layout" for the base's final database
# (RATE_START, extracted wires from RATE_START_SPEF, propagated clocks; the
# registers' mean clock insertion is taken off) or "revised" for the release 1.1
# synthesised netlist (RATE_REVISED_NETLIST, ideal clocks, no wires). Writes
# RATE_ARRIVALS.

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/feco.tcl

set_thread_count $thread_count
set kind $::env(RATE_ARRIVALS_OF)
if {$kind eq "layout"} {
  read_db $::env(RATE_START)
  set ::clock_tree_built 1
  load_timing
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $::env(RATE_START_SPEF)
  }

  # The mean clock insertion at the registers of clk, at the slow corner
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 0 && $arrival < 1000} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register clock arrival was found"
  }
  set latency [expr {$total / $count}]
  puts [format "flow: mean clock insertion %.2f ps over %d registers" $latency $count]
} elseif {$kind eq "revised"} {
  open_netlist $::env(RATE_REVISED_NETLIST)
  load_timing
  set latency 0.0
} else {
  error "RATE_ARRIVALS_OF is '$kind', not layout or revised"
}
feco_write_arrivals $::env(RATE_ARRIVALS) $latency
