# Pipit-SSM sign-off configuration: the base (F6) at the 950 MHz grade
#
# The grade's locked limits: the requirements' with the core clock at 1.0526 ns,
# the SRAM power scaled to it and the line-rate goal (architecture, section 12).
# The layout, netlist and everything else are the 850 MHz configuration's; the
# design file is the design's with the core clock at the grade's period, so that
# the bench runs at it.

include = "signoff/pipit_ssm_950.limits.toml"
name = "pipit_ssm_950"
design = "$design"

# Each tool's time-out three times over: the mutant check's proof that a mutant
# changes nothing stops after about a minute, which a loaded machine can cut short
patience = 3

# The routed layout; an earlier stage can stand in for checks of the logic (-D layout=...)
[vars]
design = "build/design_950.json"
layout = "build/flow/6_final"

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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pipit_ssm_950_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pipit_ssm_950_shift.sdc"]

# Scan pins, which the specification leaves free: a quarter of the core period
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.263]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.263]

# Functional ports in shift mode
# The specification gives their budgets for the functional mode; shift keeps the same.
[[timing.port]]
name = ["hdr_data*", "hdr_desc*", "hdr_valid"]
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "hdr_ready"
modes = ["shift"]
input_ns = [0.0, 0.470]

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

