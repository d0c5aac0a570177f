# Pipit-SSM ports

# Set clock uncertainty
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs further
# Their Liberty is a typical view only, so 10% stands in for the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Find the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Header bus
set header_outputs [get_ports {hdr_data[*] hdr_desc[*] hdr_valid}]
set_output_delay {*}$core_outside -max 470 $header_outputs
set_output_delay {*}$core_outside -min 0 $header_outputs
set_input_delay {*}$core_outside -max 470 [get_ports hdr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports hdr_ready]

# Port control
set control_inputs [get_ports {port_start port_stop time_tick}]
set_input_delay {*}$core_outside -max 530 $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs

# Register ring
set ring_inputs [get_ports {ring_in_vld ring_in_sop ring_in_dat[*]}]
set ring_outputs [get_ports {ring_out_vld ring_out_sop ring_out_dat[*]}]
set_input_delay {*}$ring_outside -max 3200 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3200 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan chains
# A chain runs on one clock, core or ring, and the layout picks which, so the scan pins
# are timed against both. They get a quarter of the core period in every mode, which
# keeps a path from one clock's chain within the bound on the crossings: 294 ps at
# 850 MHz, 263.15 ps at 950 MHz.
set scan_budget [expr {$core_period / 4.0}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_input_delay {*}$ring_outside -max $scan_budget -add_delay $scan_inputs
set_input_delay {*}$ring_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$ring_outside -max $scan_budget -add_delay $scan_outputs
set_output_delay {*}$ring_outside -min 0 -add_delay $scan_outputs
