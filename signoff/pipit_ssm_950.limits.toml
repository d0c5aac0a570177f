# Pipit-SSM, 950 MHz grade: the specification's limits for the block pipit_ssm with the core clock at 950 MHz.
# Source: Pipit-SSM requirements, sections 2 and 5, and Pipit-SSM architecture, sections 1, 2 and 12.
# Every limit but the core clock, the bound on crossings and the SRAM power is the 850 MHz part's.
# Utilisation, Vt mix, clock insertion delay and skew are measured by the project's own scripts.

kind = "block"
kit = "asap7"

# Planned size: about 50,000 instances in the requirements, corrected after trial
# synthesis to about 77,000 synthesised cells at NUM_MOD 3 (architecture, section 1).
# The size check allows 1.5 times this setting.
cells = 100000

[limits]
ir_drop_pct = 3            # static drop per rail (requirements, section 5)

[routing]
top_layer = "M7"           # signals on M1 to M7
top_supply_layer = "M9"    # M8 and M9 for power

[power]
# Each SRAM accessed every cycle (requirements, section 2): 2.0 mW and 1.2 mW at
# 850 MHz, scaled with the clock to 950 MHz and rounded up.
macro_mw.fakeram_256x128 = 2.24
macro_mw.fakeregfile_128x64 = 1.35

[timing]
max_delay_ns = 1.0526      # a crossing or asynchronous input is bounded by one core period

# Clocks. Functional: core 950 MHz, ring 125 MHz asynchronous. Scan shift: 100 MHz.
# Uncertainty: hold 8 ps, setup 35 ps, in every mode.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0526
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets of the base revision, from the mean clock arrival at the registers.
[[timing.port]]
name = ["hdr_data*", "hdr_desc*", "hdr_valid"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "hdr_ready"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["port_start", "port_stop", "time_tick"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.2]

# Every port, every mode: driver and load.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Rate: one frame decision per cycle with all 1,024 streams active, and no spill
# past three slots, from the bench's workload run; and at exactly line rate, the
# lower of the line_rate run's windows.
[[goal]]
figure = "bench_decisions_per_kcycle"
min = 1000

[[goal]]
figure = "bench_spill_overflows"
max = 0

[[goal]]
figure = "bench_line_rate_decisions_per_kcycle"
min = 1000

# Outline: the grade is a drop-in for the 850 MHz part, in its outline (core
# 205.6 x 287.3 um, die 61,206 um2).
[[goal]]
figure = "die_area_um2"
max = 61300
