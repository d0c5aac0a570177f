# Pipit-SSM floorplan

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/pins.tcl

set_thread_count $thread_count
open_netlist $::env(FLOW_NETLIST)
load_timing

# The outline is F4's, fixed at RTL freeze: every revision and grade keeps it, so
# that the block is a drop-in for the top level (architecture, section 12). It
# was sized to hold the frozen RTL's cells and 18,820 um2 of SRAM at 52%, 1.4
# times as tall as wide. The starting utilisation that this netlist gives in it
# is printed here, and the floorplan check holds it to 52% within 1%.
set sram_area 18820.0
set site_width 0.054
set row_height 0.27
set core_width 205.578
set core_height 287.280

# Keep the core height and margin on 2.16 um, a multiple of the rows (0.27) and
# of the M4 tracks (0.048), so that macros flush with the top have their pins on track.
set vertical_grid 2.16
set margin 2.16

set cell_area [standard_cell_area]
set macro_total [macro_area]
if {abs($macro_total - $sram_area) > 1.0} {
  error "the netlist has [format %.1f $macro_total] um2 of macros, not $sram_area"
}
set core_left $margin
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "flow: cell area %.1f um2, core %.3f x %.3f um (%.1f um2), starting utilisation %.2f%%" \
  $cell_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# Make the die, core and rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Make the routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Find the memories by master and unit name
set ram fakeram_256x128
set regfile fakeregfile_128x64
foreach unit {cfg0 cfg1 cfg2 cfg3 tpl0 tpl1 tpl2 tpl3 dsc0 dsc1 lst} {
  set macro($unit) [find_macro $ram u_$unit]
}
foreach unit {cal0 cal1 cal2 cal3 st0 st1 st2 st3 st4 st5 st6 st7} {
  set macro($unit) [find_macro $regfile u_$unit]
}

# North band, west to east: the stream configuration, then the stream state and
# calendar regfiles in stacks of two, tops flush with the core's top edge
set min_channel 14.0
set north_band [list \
  [list [list MY $macro(cfg0)]] \
  [list [list R0 $macro(cfg1)] [list MY $macro(cfg2)]] \
  [list [list R0 $macro(cfg3)] [list MY [list $macro(st0) $macro(st1)]]] \
  [list [list R0 [list $macro(st2) $macro(st3)]] [list MY [list $macro(st4) $macro(st5)]]] \
  [list [list R0 [list $macro(st6) $macro(st7)]] [list MY [list $macro(cal0) $macro(cal1)]]] \
  [list [list R0 [list $macro(cal2) $macro(cal3)]]]]
place_band $north_band $core_left $core_right $core_top $min_channel $min_channel $site_width
set north_bottom [expr {$core_top - [lindex [macro_size $macro(cfg0)] 1]}]

# List memory in the south-west corner, flush with the west and south edges
# The south edge's western third is open to macros, and the west edge keeps its
# middle free for the clock and ring pins.
lassign [macro_size $macro(lst)] list_width list_height
place_macro -macro_name [$macro(lst) getName] -location [list $core_left $core_bottom] -orientation MY -exact
set list_top [expr {$core_bottom + $list_height}]

# Middle band, west to east: descriptor pair, then the template pairs
# It sits one to two channels (14 to 30.24 um) below the north band, but never
# below the list memory's top. The east channel keeps 20 um from the east
# edge's southern half.
set middle_height [lindex [macro_size $macro(tpl0)] 1]
set band_gap [expr {min(30.24, $north_bottom - $list_top - $middle_height)}]
set band_gap [expr {floor($band_gap / $vertical_grid) * $vertical_grid}]
if {$band_gap < $min_channel} {
  error "the middle band leaves [format %.2f $band_gap] um below the north band; the macros need another arrangement"
}
set middle_top [expr {$north_bottom - $band_gap}]
set middle_band [list \
  [list [list R0 $macro(dsc0)] [list MY $macro(dsc1)]] \
  [list [list R0 $macro(tpl0)] [list MY $macro(tpl1)]] \
  [list [list R0 $macro(tpl2)] [list MY $macro(tpl3)]]]
set keep_out 20.0
place_band $middle_band $core_left $core_right $middle_top $min_channel $keep_out $site_width
set middle_bottom [expr {$middle_top - $middle_height}]
puts [format "flow: north band %.2f to %.2f, middle band %.2f to %.2f, list memory to %.2f" \
  $north_bottom $core_top $middle_bottom $middle_top $list_top]

# Fix the macros
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach unit [lsort [array names macro]] {
  $macro($unit) setPlacementStatus FIRM
  set box [$macro($unit) getBBox]
  puts [format "flow: %-5s %-28s %-3s at %8.3f %8.3f" $unit [$macro($unit) getName] \
    [$macro($unit) getOrient] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

# Fence the output stage in the south-east corner, near both pin zones
# The box holds the stage at half density, and at least 40 um a side. Other
# units follow their macros and pins: fences around them pulled their logic
# apart and cost up to 0.5 ns.
set output_stage [unit_members {^u_hdr[./]u_out[./]}]
set output_corner [expr {max(40.0, sqrt([instances_area $output_stage] / 0.5))}]
fence_instances output_stage $output_stage \
  [list [expr {$core_right - $output_corner}] $core_bottom $core_right [expr {$core_bottom + $output_corner}]]

# Place the west pins: clocks and reset at the middle, ring words around them
# and port control towards the scheduler
set die_middle [expr {($core_top + $margin) / 2.0}]
set ring_in [concat ring_in_vld ring_in_sop [bus_bits ring_in_dat 32]]
set ring_out [concat ring_out_vld ring_out_sop [bus_bits ring_out_dat 32]]
place_pin_row {rst_n ring_clk clk} west [expr {$die_middle - 2.0}] [expr {$die_middle + 2.0}] $pin_layers_horizontal
place_pin_row $ring_in west [expr {$die_middle + 5.0}] [expr {$die_middle + 5.0 + 0.5 * 33}] $pin_layers_horizontal
place_pin_row $ring_out west [expr {$die_middle - 5.0 - 0.5 * 33}] [expr {$die_middle - 5.0}] $pin_layers_horizontal
place_pin_row {time_tick port_stop port_start} west [expr {$north_bottom - 12.0}] [expr {$north_bottom - 8.0}] \
  $pin_layers_horizontal

# Place the header bus on the east edge's southern half
# The order runs counterclockwise, south to north here, and west to east on the
# south edge's eastern two thirds, where a later revision moves the bus.
set header_pins [concat [bus_bits hdr_data 512] [bus_bits hdr_desc 64] hdr_valid hdr_ready]
place_pin_row $header_pins east [expr {$core_bottom + 2.0}] [expr {$die_middle - 2.0}] $pin_layers_horizontal

# Place the scan pins on the north edge, each chain's pair above its column
set chain_pitch [expr {$core_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $chain_pitch}]
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north [expr {$x - 0.5}] [expr {$x + 0.5}] \
    $pin_layers_vertical
}
place_pin_row scan_en north [expr {$core_left + $core_width / 2.0}] [expr {$core_left + $core_width / 2.0}] \
  $pin_layers_vertical
place_pin_row test_mode north [expr {$core_left + 2.0}] [expr {$core_left + 2.0}] $pin_layers_vertical

# Cut the rows at the macros and place taps
# Abutting macros leave no rows between them, and every channel row is 14 um or
# wider, so each gets taps. Rows keep two rows from a macro's top and bottom,
# where the grid's straps stop and a rail would get no via, and 1.08 um from its
# sides: rails that end on a macro's edge touch its obstruction, which the router
# counts as a short, and cells up to the pin faces left the router no room to
# reach the register files' pins.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_side_halo -halo_width_y [expr {2 * $row_height}]

report_cell_counts [stage_file 1_floorplan.cells.txt]
save_stage 1_floorplan
