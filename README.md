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

<!-- LAYOUT PICTURE: one small picture only. Release 1.2's placement picture of F5 replaces this placeholder. -->
<img src="doc/figures/layout.png" alt="Placeholder: release 1.0's routed base F4" width="300">

*Placeholder until release 1.2's placement picture of F5:* the committed routed
base, release 1.0's F4: configuration memories and register files north,
descriptor and template memories in the middle, list memory south-west, output
stage fenced south-east (plan, Floorplan; runs, Release 1.0: pictures).

## Status

**Release 1.2 in progress, no layout signed off yet.** Release 1.2 is a 950 MHz
speed grade (core clock 1.0526 ns at SS with OCV; every other target
unchanged): one database of release 1.1's function, signed off at 850 and 950
MHz, as a new layout of both revisions in F4's outline with F4's pins: F5, the
base with east header pins, and E5, release 1.0's pin ECO stages on F5. Main's
`rtl/`, `tb/` and `model/` carry release 1.1's function; its layout flow
builds F5 and E5 at 1.0526 ns. Each release's history is in its run record;
releases 1.0 and 1.1 are rebuilt from their commits by `make release-rebuild
RELEASE=<commit>` (runs, Release 1.1: rebuilt from its commit).

| Release | Commit | State | Record |
| --- | --- | --- | --- |
| 1.2 | main | in progress, no layout signed off yet; sign-off configurations `signoff/pipit_ssm.toml` and `signoff/pipit_ssm_eco.toml` (850 MHz), `signoff/pipit_ssm_950.toml` and `signoff/pipit_ssm_950_eco.toml` (950 MHz) | - |
| 1.1 | 22baf87 | signed off: the wheel-scan fix as a functional ECO of F4 (F4R) and the pin ECO on it (E1R); its release run gave `SIGNOFF PASS` on the four configurations of 1.0 and 1.1 | runs, Release 1.1 |
| 1.0 | a34c66c | signed off (F4, E1); line-rate defect, 996 decisions per 1,000 cycles at full line, fixed in 1.1 | runs, Release 1.0; runs, Line rate |
| 2.0 | - | stopped before the RTL: no structure tried holds the gathered line rate within the outline | runs, Line rate |

## Targets and measured results

Released parts' figures, base / ECO revision, are from each release's sign-off
run and own checks; its record gives each row's command.

| Target (specification) | Release 1.2 (F5 / E5) | Release 1.1, 22baf87 (F4R / E1R; runs, Release 1.1) | Release 1.0, a34c66c (F4 / E1; runs, Release 1.0) |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, OCV 5%: 850 MHz, and 950 MHz (1.0526 ns) in 1.2; hold with 8 ps uncertainty | in progress, no layout signed off yet | setup +27.9 / +27.9 ps at 850 MHz; hold +9.1 / +8.9 ps at FF | setup +75.8 / +74.8 ps; hold +9.1 / +9.1 ps at FF |
| Ring 125 MHz, scan shift 100 MHz; header budgets: base 470 ps, ECO 612 ps out and 590 ps in; port control 530 ps, ring 3.2 ns | in progress, no layout signed off yet | 36 of 36 slack items in both; worst header output +398.3 / +215.8 ps | 36 of 36 in both; +399.9 / +205.5 ps |
| Clock at SS: insertion at most 350 ps, skew at most 80 ps; slew at most 60 ps; port registers within 58.8 ps | in progress, no layout signed off yet | insertion 323.2 / 323.2 ps, skew 50.1 / 47.9 ps; slew 39.2 / 40.0 ps; 28.6 / 28.3 ps | insertion 322.8 / 323.3 ps, skew 49.7 / 47.8 ps; slew 39.2 / 40.6 ps; 28.5 / 28.5 ps |
| Pin ECO: no logic change, at most 4,000 cells added or moved | in progress, no layout signed off yet | E1R: 75 | E1: 75 |
| SLVT at most 32% of cells | in progress, no layout signed off yet | 7.5 / 7.6% | 5.0 / 5.2% |
| Die at most 61,300 um2, outline fixed; header pins east / south | in progress, no layout signed off yet | 61,206 um2, 57.7% used; pins pass | 61,206 um2, 57.6% used; pins pass |
| Scan 16 chains; M1 to M7 signals; DRC, LVS | in progress, no layout signed off yet | pass | pass |
| Static IR at most 3% per rail; power (no limit) | in progress, no layout signed off yet | VDD 2.30%, VSS 2.47%; 138.8 mW (estimate) | the same; 138.7 / 138.8 mW |
| One decision per cycle, 1,024 streams; no spill past three slots | in progress, no layout signed off yet | 1,000 per 1,000 cycles on the workload and at full line with spread places, 0 spills; gathered places 904 (listed miss, `make line-rate-1.1` at 78ef8db) | 1,000 on the workload; 996 at full line |
| About 50,000 instances, 23 SRAMs | in progress, no layout signed off yet | not met: 77,673 synthesised, 92,350 placed | not met: 77,248, 91,914 |
| Coverage 90%; mutants 26 of 30, 14 of 20 | in progress, no layout signed off yet | 99.7% lines, 99.2% branches; 29 of 30, 16 of 20 | the same |
| Hand-off views fit for use | in progress, no layout signed off yet | pins agree; models within 2.0 / 2.7 ps, up to 29.2 / 29.2 ps with the CRPR credit (open) | within 2.0 / 2.1 ps, up to 19.1 / 20.0 ps with the credit (open) |

## Open items

- **Gathered line rate, a listed miss.** Where due visits gather in slots, the best figure is 904 decisions per 1,000 cycles on release 1.1's function (`make line-rate-1.1` at 78ef8db): the gap-8 stream's 8-cycle loop has one slot to spare and cannot absorb waits in the schedule's dense stretches. Release 2.0 found no structure that fits. The run stays on main's merged sources (`make line-rate-gathered`; runs, Line rate).
- **Timing models** are up to 29.2 ps pessimistic against the block's own timing with the CRPR credit (`scan_out`), which no model can carry; within 2.7 ps of the block timed without it (integration notes, View checks).
- **Hold at FF** has 8.9 to 9.1 ps to spare on a scan input; the SRAM pins' 15 ps margin rests on their typical-only timing view (runs, Layout F4).
- **Instance count** is above the requirements' about 50,000: main's synthesis (`make synth`) gives about 79,000; the planned size is corrected in the limits, not met (runs, NUM_MOD trial synthesis).
- **Five event-counter mutants survive**: they show only after 2^24 or 2^32 events, far beyond the bench's 40 s (runs, Mutant check).
- **Power is an estimate** (138.8 mW at TT in release 1.1), most of it the SRAMs' own Liberty view; static IR uses the requirements' SRAM figures.
- **Forwarding variant not run** (design review, R4-3): forwarding the write to the compare stage was reasoned from the variant `pairs-gap-add` (903), not run.
- **Addressed by release 1.2 (in progress):** release 1.1's credit path at +27.9 ps and its CRC rebuilt in 1.1's structure, both from the functional ECO (runs, Release 1.1).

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
| `make eco-revision` | The ECO revision E5: release 1.0's pin ECO stages on a copy of F5's routed database |
| `make signoff` | F5 and E5 to GDS, then `signoff` on the four configurations beside the own checks and the hand-off views with their checks; one verdict line a step. `SIGNOFF_FLAGS=--release` adds the release bars |
| `make own-checks`; `make handoff-all`, `make check-views-all`; `make selftest` | The own checks of both revisions; their hand-off views under `build/handoff` and the views' checks; each own check shown failing on its bad input |
| `make line-rate-gathered` | Renamed from `make line-rate-1.1`: the gathered line-rate run on main's sources, a listed miss; the target passes only while the run fails below 1,000 |
| `make line-rate-variants`, `make line-rate-variant-areas`, `make line-rate-gap16` | Release 2.0's study: the run on each cycle-exact scheduler variant, each variant's trial synthesis, and the gap-16 probe (runs, Line rate) |
| `make release-rebuild RELEASE=<commit>` | A past release rebuilt from its commit's tree under `build/release/<commit>`, with that tree's own `make signoff SIGNOFF_FLAGS=--release` |
| `make figures` | The routed pictures of F5 and E5 and F5's congestion map, written into `doc/figures` |
