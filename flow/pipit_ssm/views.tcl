# Pipit-SSM hand-off views
#
# One session writes the views of one mode at one corner, so that no view takes
# another corner's delays: with several corners loaded, a fast view once got the
# slow clock-to-output. The inputs come from the environment:
#   VIEW_DB      routed database of the revision
#   VIEW_SDC     the mode's SDC of the revision (it may source its neighbours)
#   VIEW_MODE    func or shift
#   VIEW_CORNER  ss, tt or ff
#   VIEW_OUT     the revision's hand-off folder
#   VIEW_SPEF    shift and sdc: the corner's SPEF, written by the func session
#   VIEW_STEP    model (the default) or sdc
#   VIEW_SDC_NAME  sdc: the written SDC's name (default pipit_ssm_MODE.sdc)
#
# A func session extracts the layout and writes the corner's SPEF; every model
# session writes the timing model pipit_ssm_MODE_CORNER.lib, and the SS session
# of func the abstract and netlist. An sdc session writes the mode's SDC as the
# timer reads it, from the whole constraints, driving cells included.

source [file join [file dirname [info script]] setup.tcl]

proc view_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
  return $::env($name)
}

set db_file [view_env VIEW_DB]
set sdc_file [view_env VIEW_SDC]
set mode [view_env VIEW_MODE]
set view_corner [view_env VIEW_CORNER]
set views [view_env VIEW_OUT]
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "model"}]
if {$step ni {model sdc}} {
  error "views: VIEW_STEP is $step, not model or sdc"
}
if {$mode ni {func shift}} {
  error "views: VIEW_MODE is $mode, not func or shift"
}
foreach input [list $db_file $sdc_file] {
  if {![file exists $input]} {
    error "views: $input does not exist"
  }
}
file mkdir $views
puts "views: writing the $mode $step views of the [string toupper $view_corner] corner from $db_file to $views"

# TT Liberty, built as the setup builds SS and FF
# The SRAMs' one typical view serves here too.
set libs {}
foreach vt {LVT SLVT} {
  lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib.gz]]
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
set liberty(tt) $libs
if {![info exists liberty($view_corner)]} {
  error "views: no Liberty for the corner $view_corner"
}

# Read the routed layout and this corner's Liberty alone
read_db $db_file
define_corners $view_corner
foreach lib $liberty($view_corner) {
  read_liberty -corner $view_corner $lib
}
source $rc_script
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}

# Extract the corner's parasitics in func, or read those of the func session
# The kit has one set of extraction rules, so the corners' files agree.
set spef_file [file join $views pipit_ssm_$view_corner.spef]
if {$mode eq "func" && $step eq "model"} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
} else {
  set spef_file [view_env VIEW_SPEF]
}
read_spef $spef_file

# Write the mode's SDC in a session of its own
# The constraints are read whole, after the parasitics as in sign-off, and
# written with each port budget's reference register by name.
if {$step eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  # The SDC's name: the mode's, or VIEW_SDC_NAME where one mode has an SDC for
  # each speed grade
  set sdc_name [expr {[info exists ::env(VIEW_SDC_NAME)] ? $::env(VIEW_SDC_NAME) : "pipit_ssm_$mode.sdc"}]
  write_sdc [file join $views $sdc_name]
  puts "views: wrote the $mode SDC from the [string toupper $view_corner] corner's arrivals"
} else {
  # Read the mode's constraints without their driving cells, against the built
  # tree and after the parasitics
  # write_timing_model has counted the clock port's driving cell into every arc
  # (this version wrote the same arcs with it). set_driving_cell is set aside while the SDC and the files that it sources
  # are read, wherever they lie. As in sign-off, the port budgets count from the
  # register nearest the mean clock arrival that the extracted layout gives.
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $sdc_file
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]

  # Write the timing model
  # The tree's own delay stays in the arcs; a source latency would be counted twice.
  set model_name pipit_ssm_${mode}_$view_corner
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -corner $view_corner -library_name $model_name -cell_name $design_top \
    [file join $views $model_name.lib]

  # Write the views that depend on no corner or mode once, in the slow func session
  if {$view_corner eq $setup_corner && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers [file join $views pipit_ssm.lef]
    write_verilog -remove_cells [concat $fill_cells $tap_cell] [file join $views pipit_ssm.v]
  }
  puts "views: wrote the $mode views of the [string toupper $view_corner] corner"
}
