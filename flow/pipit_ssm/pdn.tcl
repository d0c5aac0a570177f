# Pipit-SSM power grid

source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_LIB)/stage.tcl

set_thread_count $thread_count
open_stage 1_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5, M6 and M7, a mesh on M8 and M9
# The M9 straps are the block's supply pins.
# M8 is at half M9's pitch: at 950 MHz, with M8 at M9's 21.6 um, the static
# drop reached 2.76% at the calendar register files of the north-east corner
# (two regfiles a column, 1.35 mW each), where the current ran up to 10.8 um
# along one M7 strap to the next M8 strap. M8 carries no signals, and M9, the
# supply pins, keeps its pitch, so the top level sees the same pins (runs,
# Release 1.2 trials: the grid).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 4.0

# Connect the layers
# Vias above M6 need a wider cut pitch than the default, or they break the
# spacing rules: 0.078 um from M6 to M7, 0.114 um from M8 to M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps across each memory's M4 supply pins, up to the core's M6
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that every supply net reaches its pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
