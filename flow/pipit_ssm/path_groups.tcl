# Pipit-SSM: the grade's watched paths on one stage's database
#
# Reports the worst setup path at SS of each path that the grade's plan watches
# (architecture, section 12; design review, DR-27 and DR-28), so that each trial
# is read on the same paths:
#   credit_calendar   calendar macro output, through the lap compare's push
#                     count, into the read decision (read_go, lag, scan)
#   credit_occupancy  the scan's address register through the occupancy
#                     selection into the read decision
#   e4_e5             the reinsertion's E4 to E5 stage
#   checksum_output   the checksum unit into the output stage
#   ready             hdr_ready into the output stage (the base's budget)
# Inputs from the environment: PATHS_STAGE (a stage name, such as 4_place or
# 6_final) in FLOW_BUILD; placed stages are timed with wires estimated from
# placement and ideal clocks, later ones with propagated clocks and the stage's
# SPEF (the clock tree stage, which has none, with wires estimated from
# placement). Writes FLOW_BUILD/<stage>.paths.txt: one summary line a group, then the
# paths in full.

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl

set_thread_count $thread_count
set stage $::env(PATHS_STAGE)
set report [stage_file $stage.paths.txt]

# After the tree the port budgets count from the propagated mean clock arrival,
# which the SDC computes only when it is told that the tree is built
set placed [expr {[string match "4_*" $stage] || [string match "3_*" $stage]}]
open_stage $stage
if {!$placed} {
  set ::clock_tree_built 1
}
load_timing
if {$placed} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  set spef [stage_file $stage.spef]
  if {[file exists $spef]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } elseif {$stage eq "5_cts"} {
    estimate_parasitics -placement
  } else {
    error "paths: $stage has no SPEF beside it ($spef)"
  }
}

# Each group: its name, then the options of find_timing_paths that select it
set groups [list \
  credit_calendar  [list -from [get_cells {u_sched.u_cal*.u_macro}] -to [get_pins -hierarchical {u_sched.u_ws.lag*/D u_sched.u_ws.scan*/D}]] \
  credit_occupancy [list -from [get_cells {u_sched.u_ws.address_slot*}] -to [get_pins -hierarchical {u_sched.u_ws.lag*/D u_sched.u_ws.scan*/D}]] \
  e4_e5            [list -from [get_cells {u_sched.u_ri.e4_*}] -to [get_cells {u_sched.u_ri.e5_*}]] \
  checksum_output  [list -from [get_cells {u_hdr.u_checksum.*}] -to [get_cells {u_hdr.u_out.*}]] \
  ready            [list -from [get_ports hdr_ready]] \
]

set out [open $report w]
puts $out "# watched paths of $stage, setup at [string toupper $setup_corner]"
set missing {}
foreach {name options} $groups {
  set path [lindex [find_timing_paths -path_delay max -scenes $setup_corner {*}$options -sort_by_slack \
    -group_path_count 1] 0]
  if {$path eq ""} {
    lappend missing $name
    puts $out [format "%-17s no path" $name]
    continue
  }
  set line [format "%-17s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $out $line
  puts "paths: $line"
}
foreach {name options} $groups {
  if {$name in $missing} {
    continue
  }
  puts $out "\n## $name"
  close $out
  report_checks -path_delay max -scenes $setup_corner {*}$options -fields {slew cap fanout} -digits 3 >> $report
  set out [open $report a]
}
close $out
if {[llength $missing] > 0} {
  error "paths: no path found for [join $missing {, }] in $stage"
}
