# Pipit-SSM setup

set design_top pipit_ssm
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# physical libraries
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
  $lef_dir/fakeram_256x128.lef \
  $lef_dir/fakeregfile_128x64.lef]

# Liberty by corner: SS for setup, FF for hold
# The SRAMs have one typical view, which stands in at both corners.
set corners {ss ff}
foreach {corner code} {ss SS ff FF} {
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${code}_nldm_2*.lib.gz]]
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
  set liberty($corner) $libs
}
set setup_corner ss
set hold_corner ff

# cells kept out of repairs
# DFFHQx4 has no scan twin, and the x1p and xp sizes crowd the routing.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASR* DHL* DLL*}

# placement site, taps and fillers
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_side_halo 1.08

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# RC from the kit, with M8 and M9 resistance from the extraction rules
set rc_script $platform_dir/setRC.tcl
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Estimate clock wires on M5, which the tree is routed on.
set clock_wire_layer M5

# scan
set scan_chain_count 16
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
set scan_out_buffer BUFx4_ASAP7_75t_L

# threads and placement density
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set place_density 0.62

# clock tree
# BUFx12 and BUFx16 in LVT keep insertion near 300 ps at SS over 21,000 sinks.
# The builder's upper half of levels gets double spacing, the leaves none.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set clock_ndr half
set macro_clock_radius 150.0
set macro_clock_tolerance 10.0
set macro_clock_rounds 8

# timing repair after the tree (ps)
set hold_margin 10

# global routing capacity held back, by layer
set route_layer_adjustments {M2 0.2 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.05}

# Give the router 100 rounds against overflow: by default it ends early once two
# rounds gain little, which left tracks over.
set route_congestion_iterations 100

# routed timing repair: rounds at most, and the hold margin (ps)
set eco_rounds 3
set eco_hold_margin 5

# The revision's pin stage (and the base's pin trial) sizes the logic between
# hdr_ready's repeaters and its registers and clock gates, this many cells deep,
# for this setup margin (ps) at the revision's 590 ps budget, so that the trial's
# 20 ps stands after routing (design review, DR-29)
set ready_cone_depth 3
set ready_setup_margin 30

# SRAM input pins get a wider hold margin, by a buffer before each pin short
# of it: their one typical view stands in at FF. On F3 sign-off read +1.3 ps
# at an SRAM data pin where the flow read +5.4. A 15 ps margin at every
# endpoint took 6,009 buffers, 5,048 of them on scan inputs; at the SRAM pins
# alone it takes about a hundred.
set macro_hold_margin 15
set macro_hold_buffer BUFx2_ASAP7_75t_L

# fill, in every threshold flavour
# A gap takes the flavour of its neighbours' implant, and the taps are RVT.
set fill_cells {}
foreach flavour {L SL R} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$flavour
  }
}

# extraction and stream
set extraction_rules $platform_dir/rcx_patterns.rules
set stream_tech $platform_dir/KLayout/asap7.lyt
set stream_cells [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]

# The SRAMs have no layout: they stay empty cells in the stream.
set stream_empty_cells {fake.*}
