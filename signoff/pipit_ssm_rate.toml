# Pipit-SSM sign-off configuration, release 1.1 fixed base
#
# Release 1.1 makes one frame decision a cycle at exactly line rate. The fix is a
# patch of the wheel scan (eco/rate.patch), applied by make to a copy of the
# released sources under build/rate, and a functional ECO on a copy of the base's
# routed layout (F4): only the cones whose logic differs from release 1.0 are
# rebuilt. Constraints, ports, clock tree and outline are the base's.

include = "signoff/pipit_ssm.limits.toml"
name = "pipit_ssm_rate"
design = "$design"

# Each tool's time-out three times over, as for the base
patience = 3

# The copy's design file, and the fixed base's routed layout
[vars]
design = "build/rate/design.json"
layout = "build/rate/flow/6_final"

# The copy's synthesised netlist, so that equiv and rtl prove the layout equal to
# the fixed RTL
[files]
synth = "build/rate/synth/pipit_ssm.v"
def = "$layout.def"
gds = "$layout.gds"

# What the fix keeps of the base: its start is F4's routed layout. The patch adds
# and removes no register, so F4's scan chains stand as they are.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO of the wheel scan's read condition: the cones whose logic differs are rebuilt, with the CRC bits that the 1.1 synthesis maps otherwise rebuilt in its structure, and cells on the paths through the change resized or buffered; no port, pin, register, clock buffer, clock gate or macro changes"

# At most 2,000 instances added or moved (architecture, release 1.1)
[[goal]]
figure = "rate_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 2000

[[goal]]
figure = "rate_cells_resized"
value = "cells_resized"

[[goal]]
figure = "rate_cells_removed"
value = "cells_removed"

# One decision a cycle at offered loads of 1.00 and 1.01 with all 1,024 streams
# active: the lower of the line_rate run's two windows
[[goal]]
figure = "bench_line_rate_decisions_per_kcycle"
min = 1000

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pipit_ssm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pipit_ssm_shift.sdc"]

# Scan pins, which the specification leaves free: a quarter of the core period
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.294]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.294]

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
gated_by = ["u_reset.core_reset*", "u_reset.ring_reset*"]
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
