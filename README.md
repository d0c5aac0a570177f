# Pipit-SSM

Pipit-SSM (`pipit_ssm`) is the stream scheduler and field modifier of one
400GbE port of a network-test chip. A calendar wheel of 512 slots schedules
1,024 streams with fractional gaps, and each frame decision gets a 64-byte
header built from a template, with modifiers, a signature, CRC-32 and
IPv4 and L4 checksums. Headers leave as 512 bits and a 64-bit descriptor on
valid/ready. Configuration and counters sit on a register ring. The block is
built in ASAP7 at 850 MHz, flat, with 23 SRAMs, in two revisions: the base,
with the header bus on the east edge, and the ECO revision, which moves it to
the south edge with the later port budgets. Release 1.1 puts a fix of the
wheel scan onto both by a functional ECO of the base's routed database (F4R)
and the pin ECO run again on it (E1R).

| Base revision (F4): header bus on the east edge | ECO revision (E1): header bus on the south edge |
| --- | --- |
| ![Base revision, routed](doc/figures/layout.png) | ![ECO revision, routed](doc/figures/layout_eco.png) |

The pictures (`make figures`) show the routed die without the supply grid,
and name no instance, since the drawing can fit only some names. The north
band holds the configuration memories CFG0-3 and six two-high stacks of
register files (stream state ST0-7, calendar CAL0-3); the middle band the
descriptor and template memories DSC0-1 and TPL0-3; the list memory LST
stands alone in the south-west corner; the grey box in the south-east corner
is the output stage's fence (plan, Floorplan).

## Status

**Release 1.1, commit 22baf87, is signed off, and release 1.0 (commit
a34c66c) stands, with the line-rate defect.** From a clean checkout with an
empty `build/`, one `make signoff SIGNOFF_FLAGS=--release` built all four
layouts and ended with `SIGNOFF PASS` on `pipit_ssm_rate` (30 passed) and
`pipit_ssm_eco_rate` (30 passed), and on release 1.0's `pipit_ssm` (29
passed) and `pipit_ssm_eco` (30 passed), each with its `record` check; every
own check on the four layouts and the 1.1 views passed; 145.9 minutes (runs,
Release 1.1). At an offered load of exactly one
decision a slot with every stream active, release 1.0 makes 996 decisions per
1,000 cycles (runs, Line rate). Release 1.1 fixes the wheel scan's read
condition (plan, Release 1.1) as a patch, `eco/rate.patch`, that make applies
to a copy of the released sources; `rtl/`, `tb/` and `model/` stay as
released. Its layouts are a functional ECO of F4's routed database (F4R,
the fixed base) and release 1.0's pin ECO run again on it (E1R, the fixed
ECO revision). Figures of release 1.1 come from the layouts of commit 33976b4
(runs, Release 1.1 layouts) and the sign-off runs named in each row.

![Release 1.1 fixed base F4R, cells added by the functional ECO marked](doc/figures/layout_rate.png)

The picture (`make figures`) marks the cells that the functional ECO added
in white: one group at the wheel scan and the occupancy array in the north,
one at the header unit's CRC in the south.

| Release 1.1 item | State | From |
| --- | --- | --- |
| Line-rate run (bench `line_rate`, full-line phase): fails on release 1.0 | done: 996 per 1,000 (load 1.00: 20,400 decisions in 20,480 cycles; 1.01: 20,469), stream 0 ten visits short | `make line-rate-1.0` at 111825b |
| The same run on the 1.1 copy | done: 1,000 at loads 1.00 and 1.01, every stream within one visit at 1.00 and after two header-bus holds, 0 overflows | `make mutants-rate` on the patch of 33976b4 (the patch of 111825b) |
| Bench, coverage and mutants on the 1.1 copy | 12 of 12 runs pass; 99.7% of lines and 99.2% of branches; mutants 29 of 30 and 16 of 20 (bars 85% and 70%); the survivors are the event-counter mutants of the open items | `make mutants-rate` on the patch of 33976b4 |
| Plan review of the fix | done: seven findings (design review, R3-1 to R3-7); two fixed in the patch, one left open (R3-2) | doc/design_review.rst |
| Functional ECO of F4 (F4R) and the pin ECO on it (E1R) | built by `make rate-layout` and `make rate-eco-revision`: 64 key points changed in logic and 38 CRC key points rebuilt in the 1.1 structure for the sign-off's equivalence; no register added or removed; F4R 1,187 cells added, 751 removed, 2,239 resized, 385 moved (added + moved 1,572, at most 2,000); setup +7.7 ps at SS, hold +9.6 ps at FF in the flow's report; E1R 75 moved and 113 resized, as E1 | stage reports of 33976b4 (runs, Release 1.1 layouts) |
| Own checks on F4R and E1R | 17 of 17 pass: four-state reset; scan flush, 16 chains equal to F4's (F4R) and to F4R's (E1R) flop by flop; clock SS 323.2 / 50.1 ps and FF 212.2 / 43.7 ps (F4R), SS 323.2 / 47.9 ps and FF 214.7 / 45.2 ps (E1R); pin order; macros in F4's places; SLVT 7.5% and 7.6%; utilisation 57.7%; 92,350 instances; floorplan and scan targets; E1R's budgets 612.0 / 590.0 ps in both modes | `make own-checks-rate` on the layouts of 33976b4, 13.4 minutes |
| Sign-off of `signoff/pipit_ssm_rate.toml` (F4R) | `SIGNOFF PASS pipit_ssm_rate: 29 passed` (record not applicable while recording): `equiv` proves all 20,780 registers, 611 outputs and 3,281 macro inputs against the 1.1 synthesis; `frozen`: 0 changes to ports, pins, pin order, outline and clock tree against F4; 1,572 cells added or moved (at most 2,000), 2,239 resized, 751 removed; setup +27.9 ps at SS (`address_slot` to `lag`, the credit path), hold +9.1 ps at FF, header outputs +398.3 ps at SS; line rate 1,000; IR 2.30% / 2.47%; 138.8 mW (runs, Release 1.1 layouts) | `signoff run signoff/pipit_ssm_rate.toml --record` at 33976b4, 79.2 minutes at `-j 4` beside E1R's run |
| Sign-off of `signoff/pipit_ssm_eco_rate.toml` (E1R) | `SIGNOFF PASS pipit_ssm_eco_rate: 29 passed` (record not applicable while recording): setup +27.9 ps at SS (`address_slot` to `lag`, the credit path), hold +8.9 ps at FF, header outputs +215.8 ps at SS; frozen: 0 changes to ports, logic, clock tree and outline; 75 cells added or moved; IR 2.30% / 2.47%; 138.8 mW | `signoff run signoff/pipit_ssm_eco_rate.toml --record` at 33976b4, 63.6 minutes at `-j 5` |
| Hand-off views of F4R and E1R | written and checked: pins agree (688 abstract pins, 686 ports, 688 pin order rows); models within 2.0 ps (F4R) and 2.7 ps (E1R) of the block timed without the CRPR credit, up to 29.2 ps off with it (`scan_out`; open, as in 1.0) | `make handoff-rate check-views-rate handoff-eco-rate check-views-eco-rate` at 33976b4 |
| Release 1.1 run from a clean checkout | done: every step passed, the four sign-offs with `SIGNOFF PASS` and every `record` check within 2%; 145.9 minutes. A first start at cf8349f was stopped after its fixed-base sign-off step failed at once: two lanes' makes raced on one stamp's temporary file, mended at 22baf87 | `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5` on a clean clone of 22baf87 (runs, Release 1.1) |

Targets of the specification on release 1.1's two layouts. Release 1.0's
figures, F4 and E1, stay in its release record (runs, Release 1.0); release 1.0
is the release with the line-rate defect.

| Target (specification) | Fixed base, F4R | Fixed ECO revision, E1R | From |
| --- | --- | --- | --- |
| Core clock 850 MHz at SS, 0.63 V, 100 C, OCV 5% | setup slack +27.9 ps | +27.9 ps | `signoff` slack, record runs at 33976b4 |
| Hold with 8 ps uncertainty | +9.1 ps at FF, +23.8 ps at SS (scan inputs) | +8.9 ps at FF, +23.8 ps at SS | `signoff` slack |
| Ring 125 MHz asynchronous; scan shift 100 MHz | 36 of 36 slack items in `func` and `shift` | 36 of 36 | `signoff` slack |
| Header budgets: base 470 ps out and in; ECO 612 ps out, 590 ps in | worst output +398.3 ps at SS; `hdr_ready` +254.3 ps | worst output +215.8 ps at SS; `hdr_ready` +129.9 ps at SS, on a clock-gate enable | `signoff` slack; `hdr_ready`: block timing of `make check-views-rate`, `check-views-eco-rate` |
| ECO budgets held in both modes (DR-13) | - | 577 outputs at 612.0 ps, `hdr_ready` at 590.0 ps, `func` and `shift` | `make own-checks-rate` |
| Port control 530 ps in; ring 3.2 ns | pass | pass | `signoff` slack |
| Core clock insertion at most 350 ps, skew at most 80 ps | SS 323.2 and 50.1 ps; FF 212.2 and 43.7 ps | SS 323.2 and 47.9 ps; FF 214.7 and 45.2 ps | `make own-checks-rate`, flop and SRAM clock pins, extracted |
| Clock slew at most 60 ps; port registers within 58.8 ps of the mean | 39.2 ps; 28.6 ps | 40.0 ps; 28.3 ps | `signoff` clocks |
| Functional ECO: F4's ports, pins, outline, clock tree and macros kept; at most 2,000 cells added or moved | 0 changes to ports, pins, pin order, outline and clock tree; 1,572 added or moved (2,239 resized, 751 removed); 23 macros in F4's places | - | `signoff` frozen and goals; `make own-checks-rate` |
| Pin ECO: no clock, register, logic or outline change; at most 4,000 cells added or moved | - | 0 changes to ports, logic, clock tree and outline against F4R; 75 added or moved (113 resized, 0 removed); macros in F4R's places | `signoff` frozen and goals; `make own-checks-rate` |
| SLVT at most 32% of cells | 7.5% | 7.6% | `scripts/slvt_share.py` |
| Outline fixed at RTL freeze, die at most 61,300 um2 | die 209.9 x 291.6 um, 61,206 um2; 57.7% used | the same | `signoff` goals; `scripts/utilisation.py` |
| Header bus: base east edge, southern half; ECO south edge, eastern two thirds, same order | pass | pass, order counterclockwise as the base, other pins unchanged | `make pin-order` |
| Scan: 16 chains, each flushed | 16 chains pass, equal to F4's flop by flop | 16 chains pass, equal to F4R's | `make scan-flush` |
| Signals M1 to M7, power M8 and M9 | 0 violations, no signal above M7, 853.1 mm of wire | 0 violations, 887.4 mm | `signoff` routing |
| DRC and LVS | 0 markers beyond the 15 rules that stock blocks break, on 126 of 630 windows; LVS pass | the same | `signoff` drc, lvs |
| Static IR drop at most 3% per rail | VDD 2.30%, VSS 2.47% at TT | the same | `signoff` ir (SRAM power as the requirements give it) |
| Power (no limit) | 138.8 mW at TT on the workload, an estimate (the SRAMs' own Liberty view most of it) | 138.8 mW | `signoff` power |
| One frame decision per cycle, 1,024 streams | 1,000 decisions per 1,000 cycles on the workload, and 1,000 at exactly line rate (loads 1.00 and 1.01) with spread places; not met where due visits gather: 904 (open) | the same RTL | bench `workload` and `line_rate`, `signoff` goals; `make line-rate-1.1` at 78ef8db |
| No spill past three slots | 0 overflows | the same RTL | bench `workload`, `signoff` goals |
| About 50,000 instances, 23 SRAMs (planned size corrected to about 77,000 synthesised cells) | not met: 77,673 cells after the 1.1 synthesis; 92,350 placed and routed plus 8,168 taps | the same count | `signoff` size; `scripts/instance_count.py` |
| Coverage 90% of lines and branches | 99.7% of lines, 99.2% of branches | the same | `signoff` coverage |
| Mutants 85% and 70% (26 of 30, 14 of 20) | 29 of 30 and 16 of 20 | the same | `signoff` mutants |
| Hand-off views of each revision, each fit for use | written; pins agree; models within 2.0 ps of the block timed without the CRPR credit, up to 29.2 ps off with it (open) | written; pins agree; 2.7 ps without the credit, up to 29.2 ps with it (open) | `make handoff-rate`, `make check-views-rate` (and `-eco-rate`) |

**Release 1.0, commit a34c66c**, stands as released: from a clean checkout,
`make signoff SIGNOFF_FLAGS=--release` ended with `SIGNOFF PASS pipit_ssm: 29
passed` and `SIGNOFF PASS pipit_ssm_eco: 30 passed`, 16 of 16 own checks and
both revisions' views in 59.6 minutes (runs, Release 1.0, with its target
table). It was checked again at 111825b (`SIGNOFF PASS pipit_ssm: 29 passed`).

**Release 2.0 was stopped before the RTL.** It was to make one decision a
cycle where due visits gather in slots, as a change of the scheduler and a new
layout of both revisions. Its line-rate run (`tests/line_rate/line_rate_places.patch`
on release 1.1's bench: spread, gathered and worst-draw places, a 0.98
window, a DR-23 hold phase and a DR-25 lap-wrap phase) fails on release 1.1
with 904 decisions per 1,000 cycles (`make line-rate-1.1` at 78ef8db). The
architecture's direction (two slots a read within DR-23) and its named
alternatives (a deeper due queue with a wider displacement, a scan that reads
ahead of `now`) were run cycle for cycle as 21 variants of release 1.1's
scheduler (`make line-rate-variants` at 78ef8db): the direction gives 904,
the alternatives 921 and 907, and the nearest to the line, 991, needs a visit
order that breaks the interface and about 1,440 um2 where the outline leaves
about 300 (`make line-rate-variant-areas`). What stops it is the run's gap-8
stream at half the line, whose 8-cycle loop has one slot to spare: a variant
that holds DR-23 for that stream alone keeps the lag at one slot and still
makes 19,640 decisions in 20,480 cycles, while with the stream at gap 16
(`make line-rate-gap16`) two slots a read come within one decision of the
line (runs, Line rate: Release 2.0: the structures tried; plan, Release 2.0;
design review, Release 2.0). No 2.0 layout, sign-off or view exists.

**Releases rebuild from their commits.** `make release-rebuild RELEASE=<commit>`
extracts a release commit's tree under `build/release/` and runs that tree's
own `make signoff SIGNOFF_FLAGS=--release`. Run on release 1.1's commit
22baf87, it rebuilt the four layouts and ended with `SIGNOFF PASS` on
`pipit_ssm` (29 passed), `pipit_ssm_eco`, `pipit_ssm_rate` and
`pipit_ssm_eco_rate` (30 each), 41 of 41 steps, every own check and view check
with the release run's figures, in 183.7 minutes (runs, Release 1.1: rebuilt
from its commit).

**RTL freeze.** The RTL (`rtl/`) is frozen at commit e6adce6; release 1.1's
change is the patch `eco/rate.patch`. The pin ECO revisions change no logic.

Open items:

- **The credit path has the least setup slack in 1.1**: +27.9 ps at SS from
  the wheel scan's address register through the occupancy's 512-way selection
  and the credit adder to the read decision (+75.8 ps in release 1.0). The
  functional ECO closed it by resizing 2,239 cells on the paths through the
  change; a registered form of the credits would add a second 512-way
  selection, which the 2,000-cell cap of the ECO does not allow (runs,
  Release 1.1 layouts).
- **The CRC is rebuilt in release 1.1's structure**: 38 bits of the CRC's
  `partial` register, whose RTL did not change, were rebuilt by the
  functional ECO (883 of its 1,091 planned cells) because the 1.1 synthesis
  groups their XOR trees otherwise and the sign-off's equivalence proof
  cannot match the two at its effort. One more bit (`partial[93]`) is proved
  only at that effort by the stage's own check; the sign-off proved all.

- **Timing models against the block's own timing.** The models agree with
  the block within 2.1 ps (release 1.0) and 2.7 ps (release 1.1) on every
  clocked port path once the block's credit for the clock path an output's
  register shares with its budget's reference register (CRPR) is left out,
  which no timing model can carry. Against the block's own timing with that
  credit, outputs read up to 20 ps (1.0) and 29.2 ps (1.1, `scan_out`) less
  slack through the models: the 5 ps asked of the view check is not met there.
  Paths bounded by `set_max_delay -ignore_clock_latency` (the reset, and the
  scan pins across clocks) cannot be expressed in a model and are not
  compared (integration notes, View checks).
- **Hold at FF has 8.9 to 9.1 ps to spare** in every revision, on a scan input.
  The SRAM pins' 15 ps margin rests on their typical-only timing view.
- **The instance count is far above the requirements' 50,000.** The planned
  size is corrected, not met: trial synthesis of the frozen RTL gives 77,271
  instances at `NUM_MOD` 3 (77,248 cells and 23 SRAMs), the value nearest
  the estimate, and 78,499 to 82,363 at 4 to 6 (runs, NUM_MOD trial
  synthesis). The scheduler's flop arrays (2,048 occupancy bits, 5,120
  displacement bits) and the 512-bit header registers set the count. The
  design is neither padded nor cut.
- **Line rate with due visits gathered in slots (a listed miss).** Release
  1.0 made 996 decisions per 1,000 cycles at offered loads of 1.00 and 1.01
  (runs, Line rate; `make line-rate-1.0`); release 1.1 makes 1,000 where the
  due visits are spread, at most two in a slot. With the slow streams' places
  drawn at random both releases fall short: 899 per 1,000 in the probe of
  `make line-rate-gathered` (at c155753), and release 1.1 904 in release
  2.0's line-rate run (`make line-rate-1.1` at 78ef8db: 18,529 and 18,615
  decisions in 20,480 cycles at load 1.00 on the seed's and the worst draw's
  places, 28 and 1 spills past three slots, the gap-8 stream about a tenth
  behind its rate). Release 2.0 was to fix it and stopped before the RTL: no
  structure tried holds the line, the nearest (991) breaks the interface's
  visit order and needs about five times the area that F4's outline leaves
  (status above; runs, Line rate). What limits it: the gap-8 stream at half
  the line waits in the schedule's dense stretches, and with an 8-cycle
  reinsertion loop at one slot a cycle nothing repays the wait; with that
  stream at gap 16 two slots a read come within one decision of the line, by
  a rule finer than DR-23's simplest form that still needs its proof. A
  remedy for gap-8 streams would change the reinsertion loop, the visit
  FIFO's depth or the visit order, beyond the scheduler-only derivative that
  fits the outline. No run measures the loss under a generator's real
  schedules.
- **Five mutants survive every run**, all in the 48-bit event counters. Four
  show only after 2^24 counted events and one after 2^32. A counter cannot be
  preset over the ring, the sign-off forbids a bench that reaches inside the
  design, and counting that far takes at least 128 s of simulation in the
  bench (about 31 minutes a mutant in the mutant build), against a bench
  that must stay under 40 s (runs, Mutant check). The displacement mutants
  are caught because the `crowded` run uses the streams that this draw
  breaks; a draw that breaks another stream's write is caught only if that
  stream spills in a run that checks its visits exactly.
- **Power is an estimate.** 138.7 mW at TT on the workload, of which 119.4 mW
  is the SRAMs' own Liberty view. Static IR uses the requirements' figures
  for each SRAM (2.0 mW for a 256x128 and 1.2 mW for a 128x64, accessed every
  cycle) instead.
- The mutant check reads the RTL through Yosys and simulates what Yosys
  writes. A write at a variable offset of a packed vector came out wrong
  there, and a 2,048-bit next state did not compile within an hour. The RTL
  therefore decodes such indices into enables, and keeps the occupancy as one
  register a slot.

## Documents

| Document | Contents |
| --- | --- |
| `doc/interface.rst` | Ports, ring packets, registers, memory layouts, scheduler rules and header edits: the specification the testbench is written from |
| `doc/plan.rst` | Units, pipelines, memories, clocks, floorplan and test structures, and the corrected planned size |
| `doc/design_review.rst` | Review findings with the test or run that covers each |
| `doc/integration.rst` | For each revision: pins and their order, budgets, clocks, supply and IR, the hand-off views and how each was checked |
| `runs/` | The run table and the records of runs that decided something |
| `tools/README.rst` | Which tool runs each step, and their versions |

## Building and testing

You need the tools of `tools/README.rst`, the ASAP7 platform of the layout
flow, and the sign-off command `signoff`, which is the project's sign-off
and is not part of this repository.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the bench with coverage and mutants through `signoff` on release 1.1's copy, then release 2.0's line-rate run on release 1.1 (which must fail), beside the bench on the released sources, synthesis, layout through placement, equivalence of the placed netlist with the RTL, the early constraint check, the own checks and their self-test |
| `make bench` | The testbench runs through `signoff` |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | The base's flow stage by stage; each stage is redone only when its inputs' content changes |
| `make eco-revision` | The ECO revision, as scripted stages on a copy of the base's routed database |
| `make rate-src`, `make rate-synth` | Release 1.1's sources: the released `rtl/`, `tb/` and `model/` copied under `build/rate/src` with `eco/rate.patch` applied, the copy's design file, and its synthesis |
| `make rate-layout`, `make rate-eco-revision` | Release 1.1's fixed base F4R, a functional ECO on a copy of F4's routed database, and release 1.0's pin ECO stages run on it (E1R) |
| `make own-checks-rate`, `make handoff-rate-all`, `make check-views-rate-all` | The own checks, and the hand-off views with their checks, of both 1.1 layouts |
| `make line-rate-1.0` | The release 1.1 bench's line-rate run on the released RTL; passes only if that run fails below 1,000 decisions per 1,000 cycles |
| `make line-rate-gathered` | The line-rate run with the slow streams' places drawn at random, on release 1.1 and 1.0: a listed miss, failing while either falls short of 1,000 (open items) |
| `make line-rate-1.1` | Release 2.0's line-rate run (release 1.1's bench with `tests/line_rate/line_rate_places.patch`) on release 1.1; passes only if that run fails below 1,000 |
| `make line-rate-variants`, `make line-rate-variant-areas` | The same run on each cycle-exact variant of release 1.1's scheduler (`scripts/scan_variant.py`), tabulated in `build/line_rate/variants.txt`, and each variant's trial synthesis against release 1.0's, in `build/line_rate/areas.txt` |
| `make line-rate-gap16` | The same run with its half-line stream at burst 8 and gap 16 (`tests/probes/line_rate_gap16.patch`) on seven of the variants, in `build/line_rate/gap16.txt` |
| `make release-rebuild RELEASE=<commit>` | A past release rebuilt from its commit's tree under `build/release/<commit>`, with that tree's own `make signoff SIGNOFF_FLAGS=--release` |
| `make bench-rate`, `make mutants-rate` | The bench, and the bench with coverage and mutants, on release 1.1's copy |
| `make signoff` | The four layouts to GDS (release 1.0's base and ECO revision, release 1.1's fixed base and fixed ECO revision); then `signoff` on release 1.0's two configurations and, in a lane beside it, on release 1.1's two, beside every own check on all four layouts and the 1.1 hand-off views with their checks; one verdict line a step. `SIGNOFF_FLAGS=--release` adds the release bars; `make signoff-1.0` runs release 1.0's part alone |
| `make own-checks` | The own checks of both revisions alone |
| `make handoff-all`, `make check-views-all` | The hand-off views of both revisions under `build/handoff`, and their checks |
| `make selftest` | Each own check shown failing on its bad input |
| `make figures` | The layout pictures and the congestion map of `doc/figures` |

`build/` holds every result; none is committed. `make ci` (`.ci/run`) took
15.3 minutes on a clean clone at commit 785fb82 and 17.4 minutes at 89d606d
(10 of 10 steps, with release 2.0's line-rate run on release 1.1 after the
mutant check); on the clean clone of 785fb82, `make line-rate-variants
line-rate-gap16` and `make line-rate-variant-areas` gave the recorded tables line
for line. Before that,
14.7 minutes at 2d3a80b and 15.6 minutes at cf8349f (9 of 9 steps each), with the
mutant check on release 1.1's copy as the longest step beside the released
bench and the layout steps; 16.7 minutes at 5a65c96 and 13.4 minutes at
4babcc6, before the released bench joined it. `make signoff` from a clean
checkout took 59.6 minutes in release 1.0's release run, with
`SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` and two configurations, and
145.9 minutes in release 1.1's, with `SIGNOFF_JOBS=5` and four.
