# Port slacks of the block, flat or through its timing model
#
# One session of the router at one corner in one mode. The router passes no arguments to a
# script, so they come from the environment:
#   TIMING_SIDE     block: the routed database with its SPEF, clocks propagated;
#                   model: the timing model under a wrapper top
#   TIMING_CORNER   ss or ff
#   TIMING_OUT      folder for the slack list and, on the block side, the wrapper
#   TIMING_SETUP    the flow's setup script, for the Liberty of the corner
# block side:
#   TIMING_DB, TIMING_SPEF, TIMING_SDC (the mode's committed SDC)
# model side:
#   TIMING_LIB (the timing model), TIMING_WRAPPER (Verilog of the wrapper top)
#   and TIMING_WRAPPER_SDC (its constraints), both written by the block side
#
# The block side writes slacks_block.txt, wrapper.v and wrapper.sdc, or with
# TIMING_NO_CRPR set slacks_block_nocrpr.txt alone; the model side writes
# slacks_model.txt. Each line of a slack list is
#   PORT DIRECTION PATH_GROUP max|min SLACK_PS
# for the worst path from an input port or to an output port in each path group.

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "model timing: $name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need_env $name]
  if {![file exists $path]} {
    error "model timing: $name names $path, which does not exist"
  }
  return $path
}

# The setup script first: its loops leave variables such as corner behind
source [need_file TIMING_SETUP]
set side [need_env TIMING_SIDE]
set corner [need_env TIMING_CORNER]
set out_dir [need_env TIMING_OUT]
if {$side ni {block model}} {
  error "model timing: TIMING_SIDE is $side, not block or model"
}
if {![info exists liberty($corner)]} {
  error "model timing: the setup has no Liberty for the corner $corner"
}
file mkdir $out_dir
set wrapper_top ${design_top}_wrapper

# The rising-edge arrival of a clock at a pin, early and late, in ps
# Parsed from report_arrival, whose line reads "(CLOCK ^) r EARLY:LATE f ...".
proc clock_arrival {pin_name clock} {
  set pins [get_pins $pin_name]
  if {[llength $pins] != 1} {
    error "model timing: reference pin $pin_name matches [llength $pins] pins"
  }
  with_output_to_variable text { report_arrival -digits 6 $pins }
  set pattern "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    error "model timing: no rising arrival of $clock at $pin_name in: $text"
  }
  return [list $early $late]
}

# Write a port delay line of the written SDC with its reference pin as a number
# The block counts a port budget from the clock's arrival at a register chosen by
# the SDC (the reference pin). The model hides that arrival in its arcs, so the
# wrapper gets the budget plus that arrival, as the timer of the block uses it:
# an input's late arrival for -max and early for -min; an output's early arrival
# for -max and late for -min, taken off the output delay.
proc resolve_reference {line} {
  if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*)$} $line -> command delay rest]} {
    error "model timing: cannot read the port delay line: $line"
  }
  if {![regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $rest whole pin_name]} {
    return $line
  }
  if {[regexp {\-clock_fall} $rest]} {
    error "model timing: a reference pin on a falling clock edge is not handled: $line"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]} {
    error "model timing: a port delay with a reference pin but no clock: $line"
  }
  set is_max [regexp { -max( |$)} $rest]
  set is_min [regexp { -min( |$)} $rest]
  if {$is_max == $is_min} {
    error "model timing: a port delay with a reference pin must be -max or -min alone: $line"
  }
  lassign [clock_arrival $pin_name $clock] early late
  if {$command eq "set_input_delay"} {
    set value [expr {$delay + ($is_max ? $late : $early)}]
  } else {
    set value [expr {$delay - ($is_max ? $early : $late)}]
  }
  set rest [string map [list $whole ""] $rest]
  return [format "%s %.6f %s" $command $value $rest]
}

# Write the worst slack of each path group for every data port
# Clock ports are left out: their paths are the clock tree, which the model holds.
proc write_port_slacks {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $file_name w]
  set count 0
  foreach port [lsort -dictionary [lmap p [get_ports *] {get_full_name $p}]] {
    if {$port in $clock_ports} {
      continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    # Supply ports carry no timing
    if {$direction in {power ground}} {
      continue
    }
    foreach side {max min} {
      if {$direction eq "input"} {
        with_output_to_variable text { report_checks -from $object -path_delay $side -format end -digits 3 }
      } elseif {$direction eq "output"} {
        with_output_to_variable text { report_checks -to $object -path_delay $side -format end -digits 3 }
      } else {
        error "model timing: port $port has direction $direction"
      }
      set group ""
      foreach line [split $text "\n"] {
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group_name]} {
          set group [string map {" " _} [string trim $group_name]]
        } elseif {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
          if {$group eq ""} {
            error "model timing: a slack before its path group for $port: $line"
          }
          puts $out [format "%s %s %s %s %.3f" $port $direction $group $side $slack]
          incr count
          set group ""
        }
      }
    }
  }
  close $out
  puts "model timing: wrote $count port slacks to $file_name"
}

if {$side eq "block"} {
  # Read the routed database and the corner's Liberty
  read_db [need_file TIMING_DB]
  define_corners $corner
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }

  # Read the parasitics before the constraints, as sign-off does
  # The SDC picks its reference registers by the clock arrivals it then sees.
  read_spef [need_file TIMING_SPEF]
  set ::clock_tree_built 1
  read_sdc [need_file TIMING_SDC]
  set_propagated_clock [all_clocks]

  # With TIMING_NO_CRPR, time without clock reconvergence pessimism removal,
  # which the model cannot have, and write that slack list alone: it shows how
  # much of a difference that removal makes. The wrapper is left as it is.
  if {[info exists ::env(TIMING_NO_CRPR)] && $::env(TIMING_NO_CRPR)} {
    set ::sta_crpr_enabled 0
    write_port_slacks [file join $out_dir slacks_block_nocrpr.txt]
  } else {
    write_port_slacks [file join $out_dir slacks_block.txt]

    # Write the wrapper top: the block as one cell, each port wired straight through
    set buses [dict create]
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$direction in {power ground}} {
        continue
      }
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set directions $base $direction
      } elseif {[regexp {^\w+$} $name]} {
        dict set buses $name {}
        dict set directions $name $direction
      } else {
        error "model timing: port name $name is not a plain name or bus bit"
      }
    }
    set out [open [file join $out_dir wrapper.v] w]
    puts $out "// Wrapper top for the timing model check, written by scripts/model_timing.tcl"
    puts $out "module $wrapper_top ("
    set names [lsort [dict keys $buses]]
    set declarations {}
    set connections {}
    foreach name $names {
      set indices [dict get $buses $name]
      set direction [dict get $directions $name]
      if {[llength $indices]} {
        set high [tcl::mathfunc::max {*}$indices]
        set low [tcl::mathfunc::min {*}$indices]
        if {$high - $low + 1 != [llength $indices]} {
          error "model timing: bus $name has gaps"
        }
        lappend declarations "  $direction \[$high:$low\] $name"
      } else {
        lappend declarations "  $direction $name"
      }
      lappend connections "    .$name\($name\)"
    }
    puts $out [join $declarations ",\n"]
    puts $out ");"
    puts $out "  $design_top u_block ("
    puts $out [join $connections ",\n"]
    puts $out "  );"
    puts $out "endmodule"
    close $out

    # Write the constraints as the block's timer read them, reference pins as numbers
    set written [file join $out_dir block.sdc]
    write_sdc -digits 6 $written
    set in [open $written r]
    set text [read $in]
    close $in
    set out [open [file join $out_dir wrapper.sdc] w]
    puts $out "# Constraints of the block at its ports, for the wrapper top; written by scripts/model_timing.tcl"
    puts $out "# Port delays with a reference pin are written as numbers from the block's clock arrivals."
    set resolved 0
    foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
      if {[regexp {^current_design } $line]} {
        set line "current_design $wrapper_top"
      } elseif {[regexp {^set_(input|output)_delay } $line]} {
        set new_line [resolve_reference $line]
        if {$new_line ne $line} {
          incr resolved
        }
        set line $new_line
      }
      puts $out $line
    }
    close $out
    puts "model timing: wrote the wrapper and its constraints, $resolved port delays with reference pins resolved"
  }
} else {
  # Read the corner's Liberty, for the driving cells and the SRAM derates, and the model
  define_corners $corner
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [need_file TIMING_LIB]
  read_verilog [need_file TIMING_WRAPPER]
  link_design $wrapper_top
  read_sdc [need_file TIMING_WRAPPER_SDC]

  # Derates: the model's setup and hold arcs carry the block's derates, and its
  # delay arcs (clock to output) do not. The wrapper's constraints derate cell
  # and net delays, not checks, as the block's do, so each counts once.
  set_propagated_clock [all_clocks]
  write_port_slacks [file join $out_dir slacks_model.txt]
}
