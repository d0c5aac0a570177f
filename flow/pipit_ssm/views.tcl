# Pipit-SSM hand-off views

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl

set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set views $::env(FLOW_VIEWS)
file mkdir $views
puts "flow: writing the views of the $corner corner to $views"

# Read the final layout and this corner's Liberty alone
# With both corners loaded, the fast view took the slow clock-to-output.
open_stage 6_final
define_corners $corner
foreach lib $liberty($corner) {
  read_liberty -corner $corner $lib
}

# Copy the constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc.
set constraints_dir [file dirname $::env(FLOW_SDC)]
set model_sdc_dir [file join $views constraints_$corner]
file mkdir $model_sdc_dir
foreach sdc_file [glob -directory $constraints_dir *.sdc] {
  set in [open $sdc_file r]
  set out [open [file join $model_sdc_dir [file tail $sdc_file]] w]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}

# Read the functional constraints against the built tree, and the wire values
set ::clock_tree_built 1
read_sdc [file join $model_sdc_dir pipit_ssm_func.sdc]
source $rc_script
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
set_propagated_clock [all_clocks]

# Extract this corner's parasitics and time with them
# The kit has one set of extraction rules, so the corners' files agree.
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $views pipit_ssm_$corner.spef]
read_spef [file join $views pipit_ssm_$corner.spef]

# Write the timing model
# The tree's own delay stays in the arcs; a source latency would be counted twice.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name pipit_ssm_$corner -cell_name $design_top \
  [file join $views pipit_ssm_$corner.lib]

# Write the views that do not depend on the corner once, with the slow corner
# The functional constraints are read again whole, driving cells included, for the SDC.
if {$corner eq $setup_corner} {
  write_abstract_lef -bloat_occupied_layers [file join $views pipit_ssm.lef]
  write_verilog -remove_cells [concat $fill_cells $tap_cell] [file join $views pipit_ssm.v]
  read_sdc [file join $constraints_dir pipit_ssm_func.sdc]
  write_sdc [file join $views pipit_ssm.sdc]
}
puts "flow: wrote the $corner views"
