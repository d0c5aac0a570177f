# Pipit-SSM synthesis

# Read the arguments
# gatesyn tools/synth.tcl NUM_MOD OUT_DIR RTL_FILES...
lassign $argv num_mod out_dir
set rtl_files [lrange $argv 2 end]
set top pipit_ssm
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
puts "synthesis: $top with NUM_MOD=$num_mod into $out_dir"

# Pin the thread count
set_thread_count 4

# Read the slow corner libraries
# Flops, clock gates and ties come from LVT alone; logic may also take SLVT.
# The first library sets the time unit (ps), so the SRAM views, in ns, come last.
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*] 0]
}
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*] 0]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Read the layers and cell outlines for wire estimates
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $lef_dir/fakeram_256x128.lef
read_lef -library $lef_dir/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Bar the cells that the layout can't use
# The small x1p and xp sizes are barred by the platform. Scan flops are put in by the
# layout, and every flop must have a scan twin (SDFH, rising edge, QN only), so flops
# with Q, falling-edge, set/reset flops and plain latches are barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Tie constants with LVT cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register under its source name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks with the integrated clock gates
set_clock_gating

# Read the design
read_rtl -top $top -parameter NUM_MOD=$num_mod {*}$rtl_files

# Read the implementation constraints
read_sdc -read_dir /opt/signoff constraints/pipit_ssm_flow.sdc

# Synthesize
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
file delete -force $out_dir/stages

# Write the reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv

# Write the netlist
write_netlist -flat $out_dir/$top.raw.v
puts "synthesis: done"
