# Pipit-SSM

Pipit-SSM (`pipit_ssm`) is the stream scheduler and field modifier of one
400GbE port of a network-test chip. A calendar wheel of 512 slots schedules
1,024 streams with fractional gaps; each frame decision gets a 64-byte header
from a template, with modifiers, a signature, CRC-32 and IPv4 and L4
checksums, sent as 512 bits and a 64-bit descriptor on valid/ready; a register
ring carries configuration and counters. The block is flat, in ASAP7, with 23
SRAMs, in two revisions of one outline (209.9 x 291.6 um): the base, header
bus on the east edge, and the ECO revision, a pin ECO of the base's routed
database that moves the bus to the south edge for the later port budgets.

<img src="doc/figures/placement.png" alt="Placement of the base F5, cells coloured by unit, SRAMs outlined and named, worst setup path drawn" width="420">

The base F5 placed: configuration memories and register files north,
descriptor and template memories in the middle, list memory south-west,
output stage south-east; cells coloured by unit, the worst setup path drawn
(`make figures`; routed pictures and the congestion map in `doc/figures`).

## Status

**Release 1.2 is signed off at commit 8828e31**: the 950 MHz speed grade
(core clock 1.0526 ns at SS with OCV; every other target unchanged), one
database of release 1.1's function in each revision, signed off at 850 MHz
and at 950 MHz. F5 is the base with east header pins; E5 is release 1.0's pin
ECO stages on F5's routed database. One `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of 8828e31 with an empty `build/` gave SIGNOFF PASS in
all four configurations (F5 29 passed, E5 30 passed, each with its figures
within 2% of `runs/signoff.csv`), and every own check and both revisions'
view checks passed: 25 of 25 steps in 195 minutes (runs, Release 1.2). Later
commits change documents only. `rtl/` is frozen for release 1.2 at 09a4fad.

| Release | Commit | State | Record, rebuild |
| --- | --- | --- | --- |
| 1.2 | 8828e31 | signed off: F5 and E5 at 850 and 950 MHz (`signoff/pipit_ssm.toml`, `pipit_ssm_eco.toml`, `pipit_ssm_950.toml`, `pipit_ssm_950_eco.toml`) | runs, Release 1.2 (trials: runs, Release 1.2 trials); `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | 22baf87 | signed off at 850 MHz: the line-rate fix as a functional ECO of F4 (F4R, E1R) | runs, Release 1.1; `make release-rebuild RELEASE=22baf87` |
| 1.0 | a34c66c | signed off at 850 MHz (F4, E1); 996 decisions per 1,000 cycles at full line, fixed in 1.1 | runs, Release 1.0; `make release-rebuild RELEASE=a34c66c` |
| 2.0 | - | stopped before the RTL: no structure tried holds the gathered line rate within the outline | runs, Line rate |

`make release-rebuild` extracts the commit's tree under `build/release/`,
checks it against a lock made from that tree's own locked files, and runs its
own `make signoff SIGNOFF_FLAGS=--release`.

## Targets and measured results

Every figure is from the release run of 8828e31, its four sign-offs and its
own checks (runs, Release 1.2); setup at SS with 5% OCV and hold at FF
unless a row says otherwise.

| Target (specification) | 850 MHz: F5 / E5 | 950 MHz: F5 / E5 |
| --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV: 850 MHz (1.176 ns), the grade 950 MHz (1.0526 ns); hold at FF with 8 ps uncertainty | setup +173.9 / +173.9 ps; hold +9.4 / +9.4 ps | setup +50.5 / +50.5 ps; hold +9.4 / +9.4 ps |
| Ring 125 MHz, scan shift 100 MHz; header budgets: base 470 ps, ECO 612 ps out and 590 ps in; port control 530 ps, ring 3.2 ns | 36 of 36 slack items; header outputs +376.4 / +208.1 ps, `hdr_ready` +293.0 / +178.6 ps | 36 of 36; header outputs +253.0 / +84.7 ps, `hdr_ready` +169.6 / +55.2 ps |
| Clock: insertion at most 350 ps and skew at most 80 ps at SS and FF; slew at most 60 ps; port registers within 5% of the period | SS 310.5 ps and 42.0 ps, FF 194.6 ps and 30.9 ps, in both; slew 37.9 / 42.2 ps; port registers 23.4 / 22.9 ps (at most 58.8) | the same tree; port registers 23.4 / 22.9 ps (at most 52.6) |
| Pin ECO: logic and clock tree unchanged, at most 4,000 cells added or moved | E5: 138 added or moved, 227 resized, 0 removed; `frozen` against F5 passes | the same database |
| SLVT at most 32% of cells | 2.6 / 2.8% | the same databases |
| Die at most 61,300 um2, outline fixed; header pins east / south in one order | 61,206 um2, 58.2% used; pin order passes | the same databases |
| Scan 16 chains; signals on M1 to M7; DRC, LVS | 16 chains of 404 to 1,357 flops, flushed; DRC and LVS pass | the same databases |
| Static IR at most 3% per rail; power (no limit) | VDD 1.44%, VSS 1.88%; 139.2 / 139.3 mW at TT (estimate) | VDD 1.61%, VSS 2.10%; 155.3 mW (estimate) |
| One decision per cycle, 1,024 streams; no spill past three slots | 1,000 per 1,000 cycles on the workload and at full line with spread places, 0 spills | the same at 1.0526 ns |
| About 50,000 instances, 23 SRAMs | not met: 79,293 synthesised, 94,154 / 94,157 placed | the same netlist |
| Coverage 90%; mutants 26 of 30, 14 of 20 | 99.7% lines, 99.2% branches; 29 of 30, 16 of 20 | the same bench |
| Hand-off views fit for use | pins agree; timing models within 3.53 ps of the block timed without the CRPR credit, up to 28.9 / 16.5 ps with it (open) | SDC of each mode at each grade; the models are written at the grade |

## Open items

- **Gathered line rate, a listed miss.** Where due visits gather in slots, 904 decisions per 1,000 cycles on release 1.1's function, which release 1.2 keeps (`make line-rate-gathered`): the gap-8 stream's 8-cycle loop has one slot to spare and cannot absorb waits in the schedule's dense stretches. Three structures were tried in release 2.0 without a fit (runs, Line rate).
- **Gap 7 at one tick a cycle, a listed miss.** The loop's shortest exact gap is 8: a gap-7 stream is late on every visit, 874 visits per 1,000 due (`make probe-gap7`; design review, DR-27). The review's premise that release 1.1 places it exactly does not hold.
- **Timing models** read up to 28.9 ps (F5) and 16.5 ps (E5) less output slack than the block's own timing with the CRPR credit, which no model can carry; within 3.53 ps of the block timed without it (runs, Release 1.2).
- **Hold at FF** has 9.4 ps to spare (a scan input in the output stage), at both grades; the SRAM pins' margin rests on their typical-only timing view.
- **Instance count** is above the requirements' about 50,000: 79,293 synthesised, 94,154 placed with taps; the planned size is corrected in the limits, not met (runs, NUM_MOD trial synthesis).
- **Five event-counter mutants survive** (one of 30, four of 20): they show only after 2^24 or 2^32 events, far beyond the bench's run time (runs, Mutant check).
- **Power is an estimate** (139 mW at 850 MHz, 155 mW at 950 MHz, at TT), most of it the SRAMs' own Liberty view; static IR uses the requirements' SRAM figures.
- **CI time**: `make ci` passed 9 of 9 in 20.6 minutes on a clean clone of cdbb971 on this project's build host, just over its 20-minute aim; the coverage and mutant lane takes 19.1 minutes of it (16.2 minutes in all at 09a4fad on an earlier host).
- **Forwarding variant not run** (design review, R4-3): reasoned from the variant `pairs-gap-add` (903), not run.

## Building and testing

You need the tools of `tools/README.rst`, the ASAP7 platform of the layout
flow, and the sign-off command `signoff`, a tool the project needs that is not
part of this repository. `build/` holds every result; none is committed.
Documents are in `doc/` (interface, plan, design review, integration notes),
run records in `runs/` (its index is `runs/README.rst`).

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the bench with coverage and mutants through `signoff`, then the gathered line-rate run (which must fail); beside them synthesis, layout through placement, the placed netlist's equivalence with the RTL, the early constraint check, the own checks and their self-test |
| `make bench`, `make mutants` | The bench through `signoff`; the same with coverage and mutants |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | The base F5 stage by stage at 1.0526 ns; a stage is redone only when its inputs' content changes |
| `make pin-trial`, `make watched-paths` | The pin move tried on F5's tree before routing (the route waits on it); the watched paths at placement, after the tree and routed |
| `make eco-revision` | The ECO revision E5: release 1.0's pin ECO stages on a copy of F5's routed database |
| `make signoff` | F5 and E5 to GDS, then `signoff` on the four configurations beside the own checks and the hand-off views with their checks; one verdict line a step. `SIGNOFF_FLAGS=--release` adds the release bars |
| `make own-checks`; `make handoff-all`, `make check-views-all`; `make selftest` | The own checks of both revisions; their hand-off views under `build/handoff` and the views' checks; each own check shown failing on its bad input |
| `make line-rate-gathered`, `make probe-gap7` | Listed misses kept as runs: the gathered line rate, and a gap-7 stream at one tick a cycle; each target passes only while its run fails |
| `make release-rebuild RELEASE=<commit>` | A past release rebuilt from its commit's tree |
| `make figures` | F5's placement picture, the routed pictures of F5 and E5 and F5's congestion map, written into `doc/figures` |
