# Clock tree test layout

# Read the flow's settings and the inputs
# OpenROAD passes no arguments to a script, so CASE_DIR and CASE_UNBALANCED come
# from the environment.
set root [file normalize [file dirname [info script]]/../..]
set case_dir $::env(CASE_DIR)
set unbalanced [expr {[info exists ::env(CASE_UNBALANCED)] && $::env(CASE_UNBALANCED)}]
source $root/flow/pipit_ssm/setup.tcl
file mkdir $case_dir
set_thread_count 4

# Write the netlist
# 48 clk flops in a shift register, 16 of them behind a clock gate, two SRAMs
# on clk and four ring_clk flops.
set core_count 48
set gated_first 32
set netlist [open $case_dir/clock_case.v w]
puts $netlist "module clock_case (clk, ring_clk, din, enable, scan_en, dout, ring_dout);"
puts $netlist "  input clk, ring_clk, din, enable, scan_en;"
puts $netlist "  output dout, ring_dout;"
puts $netlist "  wire gated_clk, low;"
for {set i 0} {$i <= $core_count} {incr i} {
  puts $netlist "  wire q_$i;"
}
for {set i 0} {$i <= 4} {incr i} {
  puts $netlist "  wire ring_q_$i;"
}
puts $netlist "  assign q_0 = din;"
puts $netlist "  assign ring_q_0 = din;"
puts $netlist "  TIELOx1_ASAP7_75t_L u_low (.L(low));"
puts $netlist "  ICGx1_ASAP7_75t_L u_gate (.GCLK(gated_clk), .ENA(enable), .SE(scan_en), .CLK(clk));"
for {set i 1} {$i <= $core_count} {incr i} {
  set previous [expr {$i - 1}]
  if {$i > $gated_first} {
    set clock gated_clk
  } else {
    set clock clk
  }
  puts $netlist "  DFFHQNx1_ASAP7_75t_L u_flop_$i (.QN(q_$i), .D(q_$previous), .CLK($clock));"
}
for {set i 1} {$i <= 4} {incr i} {
  set previous [expr {$i - 1}]
  puts $netlist "  DFFHQNx1_ASAP7_75t_L u_ring_flop_$i (.QN(ring_q_$i), .D(ring_q_$previous), .CLK(ring_clk));"
}
set low_8 [join [lrepeat 8 low] ", "]
set low_128 [join [lrepeat 128 low] ", "]
set low_7 [join [lrepeat 7 low] ", "]
set low_64 [join [lrepeat 64 low] ", "]
puts $netlist "  fakeram_256x128 u_ram (.clk(clk), .ce_in(low), .we_in(low), .addr_in({$low_8}), .wd_in({$low_128}));"
puts $netlist "  fakeregfile_128x64 u_regfile (.rclk(clk), .ren_in(low), .raddr_in({$low_7}), .wclk(clk), .wen_in(low), .waddr_in({$low_7}), .wdata_in({$low_64}), .wmask_in({$low_64}));"
puts $netlist "  assign dout = q_$core_count;"
puts $netlist "  assign ring_dout = ring_q_4;"
puts $netlist "endmodule"
close $netlist

# Write the constraints
set constraints [open $case_dir/clock_case.sdc w]
puts $constraints "create_clock -name clk -period 1176 \[get_ports clk\]"
puts $constraints "create_clock -name ring_clk -period 8000 \[get_ports ring_clk\]"
puts $constraints "set_clock_groups -asynchronous -group \[get_clocks clk\] -group \[get_clocks ring_clk\]"
puts $constraints "set_input_delay 100 -clock clk \[get_ports {din enable scan_en}\]"
puts $constraints "set_output_delay 100 -clock clk \[get_ports {dout ring_dout}\]"
close $constraints

# Read the libraries and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty(ss) {
  read_liberty $lib
}
read_verilog $case_dir/clock_case.v
link_design clock_case
read_sdc $case_dir/clock_case.sdc

# Make the floorplan and place the SRAMs in its west half
initialize_floorplan -die_area {0 0 80 100} -core_area {2.16 2.16 77.84 97.84} -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set ram [[ord::get_db_block] findInst u_ram]
$ram setLocation 10000 8000
$ram setPlacementStatus FIRM
set regfile [[ord::get_db_block] findInst u_regfile]
$regfile setLocation 34000 8000
$regfile setPlacementStatus FIRM
cut_rows -halo_width_x 2 -halo_width_y 2
place_pins -hor_layers M4 -ver_layers M5

# Place the cells
global_placement -density 0.5
detailed_placement

# Build the clock tree
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx4_ASAP7_75t_L -sink_clustering_enable

# Delay eight flops by a chain of buffers from their leaf net
# This makes the unbalanced case, on which the clock check must fail.
if {$unbalanced} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set first_flop [$block findInst u_flop_1]
  set previous [[$first_flop findITerm CLK] getNet]
  set location [$first_flop getLocation]
  for {set stage 1} {$stage <= 8} {incr stage} {
    set instance [odb::dbInst_create $block $buffer late_buffer_$stage]
    set net [odb::dbNet_create $block late_clk_$stage]
    $net setSigType CLOCK
    [$instance findITerm A] connect $previous
    [$instance findITerm Y] connect $net
    $instance setLocation [lindex $location 0] [lindex $location 1]
    $instance setPlacementStatus PLACED
    set previous $net
  }
  for {set i 1} {$i <= 8} {incr i} {
    set pin [[$block findInst u_flop_$i] findITerm CLK]
    $pin disconnect
    $pin connect $previous
  }
}
detailed_placement

# Write the layout
write_def $case_dir/clock_case.def
puts "clock tree case: wrote $case_dir/clock_case.def"
