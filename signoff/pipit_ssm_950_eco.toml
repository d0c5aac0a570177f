# Pipit-SSM sign-off configuration, ECO revision (E6) at the 950 MHz grade
#
# The grade's locked limits with the revision's header budgets (612 ps out and
# 590 ps in, from the mean clock arrival) and [frozen] against the base (F6), as
# in the 850 MHz configuration of the revision; the design file is the design's
# with the core clock at the grade's period.

include = "signoff/pipit_ssm_950.limits.toml"
name = "pipit_ssm_950_eco"
design = "$design"

# Each tool's time-out three times over: the mutant check's proof that a mutant
# changes nothing stops after about a minute, which a loaded machine can cut short
patience = 3

[vars]
design = "build/design_950.json"
layout = "build/eco/6_final"

# The base's synthesised netlist, so that equiv and rtl prove the revision equal
# to the frozen RTL
[files]
synth = "build/synth/pipit_ssm.v"
def = "$layout.def"
gds = "$layout.gds"

# Directed runs, one for each function fault of release 1.2 that the interface
# description's rules catch (runs, Release 1.3). The bench is the locked one with
# these runs in place of its own, written by make (tests/directed/directed.mk).
[[extra_bench]]
top = "pipit_ssm_directed_tb"
files = ["model/ssm_model_pkg.sv", "tb/pipit_ssm_bench_pkg.sv", "tb/ssm_header_monitor.sv", "tb/ssm_ring_master.sv",
         "tb/ssm_ring_monitor.sv", "build/directed/pipit_ssm_directed_tb.sv"]
inc = ["tests/directed"]
plusargs = ["+test=drain_headers", "+test=reset_core_only", "+test=cut_pair", "+test=held_bus_ring", "+test=retry_far"]

# Modes: the base's constraints with the revision's header budgets
[[mode]]
name = "func"
sdc = ["constraints/eco/pipit_ssm_950_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/pipit_ssm_950_eco_shift.sdc"]

# What the revision keeps of the base: its start is the base's routed layout
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the revision moves the header pins and re-buffers their nets only; no logic change, and no clock cell, register or macro is touched"

# At most 4,000 instances added or moved (architecture, ECO revision and hand-off)
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 4000

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

# Header budgets of the revision, in both modes
[[timing.port]]
name = ["hdr_data*", "hdr_desc*", "hdr_valid"]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "hdr_ready"
input_ns = [0.0, 0.590]

# Scan pins, which the specification leaves free: a quarter of the core period
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.263]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.263]

# Other functional ports in shift mode keep their functional budgets
[[timing.port]]
name = ["port_start", "port_stop", "time_tick"]
modes = ["shift"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset enters each domain through a two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes the reset past the synchronisers to every register; the tester holds it still while it shifts"

# Reset handshake between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_hold*", "u_reset.core_reset*", "u_reset.ring_hold*", "u_reset.ring_reset*"]
reason = "each domain's hold and reset reach the other through a two-flop synchroniser"

# Ring FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray*", "u_rx_fifo.read_gray*", "u_tx_fifo.write_gray*", "u_tx_fifo.read_gray*"]
gated_by = ["u_reset.core_reset*", "u_reset.ring_reset*", "u_reset.ring_hold*", "u_reset.u_ring_sees_core_hold.stage2*"]
reason = "Gray-coded FIFO pointers, one synchroniser a bit, cleared by the receiving domain's reset"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.words*", "u_tx_fifo.words*"]
reason = "FIFO words, read only behind the synchronised write pointer"

# Scan, added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout; the clock gates already take their test enable from scan_en after synthesis"

