# Pipit-SSM

Pipit-SSM (`pipit_ssm`) is the stream scheduler and field modifier of one
400GbE port of a network-test chip. A calendar wheel of 512 slots schedules
1,024 streams with fractional gaps, and each frame decision gets a 64-byte
header built from a template, with modifiers, a signature, CRC-32 and
IPv4 and L4 checksums. Headers leave as 512 bits and a 64-bit descriptor on
valid/ready. Configuration and counters sit on a register ring. The block is
built in ASAP7 at 850 MHz, flat, with 23 SRAMs, in two revisions: the base,
with the header bus on the east edge, and the ECO revision, which moves it to
the south edge with the later port budgets.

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

**Release 1.1 is in progress; release 1.0 (commit a34c66c) stands, and has
the line-rate defect.** At an offered load of exactly one decision a slot with
every stream active, release 1.0 makes 996 decisions per 1,000 cycles (runs,
Line rate). Release 1.1 fixes the wheel scan's read condition (plan, Release
1.1) as a patch, `eco/rate.patch`, that make applies to a copy of the released
sources; `rtl/`, `tb/` and `model/` stay as released.

| Release 1.1 item | State | From |
| --- | --- | --- |
| Line-rate run (bench `line_rate`, full-line phase): fails on release 1.0 | done: 996 per 1,000 (load 1.00: 20,400 decisions in 20,480 cycles; 1.01: 20,469), stream 0 ten visits short | `make line-rate-1.0` at 111825b |
| The same run on the 1.1 copy | done: 1,000 at loads 1.00 and 1.01, every stream within one visit at 1.00 and after two header-bus holds, 0 overflows | `make mutants-rate` at 111825b and at 00b9f71 |
| Bench, coverage and mutants on the 1.1 copy | 12 of 12 runs pass; 99.7% of lines and 99.2% of branches; mutants 28 of 30 and 16 of 20 (bars 26 and 14); the two drawn in the new logic are caught. Mutant 0 (in the configuration master, unchanged) survived because its proof of equivalence did not finish on the loaded machine; it was proved at 111825b (29 of 30) and in CI at b0d0981 | `make mutants-rate` at 00b9f71 |
| Plan review of the fix | done: seven findings (design review, R3-1 to R3-7); two fixed in the patch, one left open (R3-2) | doc/design_review.rst |
| Functional ECO of F4 (fixed base F4R) and the pin ECO on it (fixed ECO revision E1R) | built by `make rate-layout` and `make rate-eco-revision` (runs, Release 1.1 layouts): 68 changed key points found by proof, 4 added registers as scan flops; 1,864 cells added, 1,242 removed, 0 moved or resized (at most 2,000 added or moved); setup +14.0 ps at SS, hold +9.6 ps at FF on F4R; E1R 75 moved and 113 resized as E1, setup +14.0 ps, hold +9.5 ps | stage reports of commit e7c9251 |
| Own checks on F4R and E1R | all pass but one: four-state reset, scan flush (16 chains, chain 11 1,361 flops), clock SS 323.4 / 50.3 ps and FF 212.2 / 43.7 ps, pin order, macros in F4's places, SLVT 5.6%, utilisation 57.7%, 92,536 instances; E1R: scan flush equal to F4R's chains, clock SS 329.0 / 53.4 ps and FF 220.2 / 48.3 ps, pin order (south edge, counterclockwise, other pins unchanged), macros in F4R's places, budgets 612.0 / 590.0 ps in both modes, SLVT 5.7%, utilisation 57.7%. **Fails:** F4R's floorplan check, on chain balance (clk chains 1,356 to 1,361 flops against at most one apart), since all four added flops went into the nearest chain | `make own-checks-rate` on the layouts of e7c9251's stage: 16 of 17 passed |
| Sign-off of `signoff/pipit_ssm_rate.toml` (F4R) | **Not signed off, open.** The full run on the layouts of e7c9251's stage failed: `parasitics` (16 nets that the added flops joined only partly extracted; power and IR could not read the parasitics) and `equiv` (31 of 20,784 registers undecided, all in the unchanged CRC, `u_hdr.u_crc.partial[32..63,70]`, which the 1.1 synthesis maps differently from F4; the stage's own comparison proved those key points equal between the two syntheses, which does not stand in for the check). It passed, among others, `rtl`, `frozen`, `slack` (36 of 36), `electrical`, `lvs`, `clocks` and `sdc`. The added flops had taken unescaped names; with the base's escaped names (5a65c96), `--only frozen,parasitics,power,ir` passed `frozen` (6 of 6), `parasitics` (3 of 3) and `power` (4 of 4). `equiv`, a full run and the record remain | `signoff run signoff/pipit_ssm_rate.toml` at 8903020 (stopped after `ir`, its verdict settled) and `--only frozen,parasitics,power,ir` at 5a65c96 |
| Sign-off of `signoff/pipit_ssm_eco_rate.toml` (E1R) | open: its first run was stopped when F4R's naming fault was found; E1R has been rebuilt on the corrected F4R | |
| Release 1.1 run from a clean checkout | open | |

Release 1.0 was checked again at commit 111825b with the layouts of this
build: `signoff run signoff/pipit_ssm.toml` ended in `SIGNOFF PASS pipit_ssm:
29 passed` (record 18 of 18), in 64 minutes with five cores beside other work.

**Release 1.0, commit a34c66c.** From a clean checkout with an empty
`build/`, one `make signoff SIGNOFF_FLAGS=--release` rebuilt both revisions to
GDS, ran the sign-off command with the release bars on each configuration,
ran every own check on both layouts and built and checked the hand-off views
of both. It ended with every step passed in 59.6 minutes (runs, Release 1.0):

- base (`signoff/pipit_ssm.toml`, layout F4): `SIGNOFF PASS pipit_ssm: 29 passed`;
- ECO revision (`signoff/pipit_ssm_eco.toml`, layout E1): `SIGNOFF PASS pipit_ssm_eco: 30 passed`;
- own checks: 16 of 16 passed on the two layouts; hand-off views of both
  revisions written, and their checks passed.

The figures below come from that run unless the row names another. The
release clone's DEF files of both layouts are byte for byte those of an
earlier build from the same scripts, and the `record` check found every
figure of F4 as recorded at cdeb6c3 and of E1 as recorded at 19886be. The
ECO revision is a scripted stage on a copy of F4's routed database.

**RTL freeze.** The RTL (`rtl/`) is frozen at commit e6adce6. A later change
to it needs a reason from a report, a review or a failing test, named in its
commit. The ECO revision changes no logic.

| Target (specification) | Base revision, F4 | ECO revision, E1 | From |
| --- | --- | --- | --- |
| Core clock 850 MHz at SS, 0.63 V, 100 C, OCV 5% | setup slack +75.8 ps | +74.8 ps | `signoff` slack |
| Hold with 8 ps uncertainty | +9.1 ps at FF, +23.8 ps at SS (scan inputs) | +9.1 ps at FF, +23.8 ps at SS | `signoff` slack |
| Ring 125 MHz asynchronous; scan shift 100 MHz | 36 of 36 slack items in `func` and `shift` | 36 of 36 | `signoff` slack |
| Header budgets: base 470 ps out and in; ECO 612 ps out, 590 ps in | worst output +399.9 ps at SS | worst output +205.5 ps at SS; `hdr_ready` +130.6 ps at SS, on a clock-gate enable | `signoff` slack; `hdr_ready`: block timing of `make check-views` |
| ECO budgets held in both modes (DR-13) | - | 577 outputs at 612.0 ps, `hdr_ready` at 590.0 ps, `func` and `shift` | `make eco-sdc-check` |
| Port control 530 ps in; ring 3.2 ns | pass | pass | `signoff` slack |
| Core clock insertion at most 350 ps, skew at most 80 ps | SS 322.8 and 49.7 ps; FF 212.2 and 43.7 ps | SS 323.3 and 47.8 ps; FF 215.0 and 45.4 ps | `make clock-check`, flop and SRAM clock pins, extracted |
| Clock slew at most 60 ps; port registers within 58.8 ps of the mean | 39.2 ps; 28.5 ps | 40.6 ps; 28.5 ps | `signoff` clocks |
| ECO: no clock, register, logic or outline change; at most 4,000 cells added or moved | - | 0 changes to ports, logic, clock tree and outline; 75 added or moved (113 resized, 0 removed); 23 macros in the base's places | `signoff` frozen and goals; `make macro-check` |
| SLVT at most 32% of cells | 5.0% | 5.2% | `scripts/slvt_share.py` |
| Outline fixed at RTL freeze, die at most 61,300 um2 | die 209.9 x 291.6 um, 61,206 um2; core 205.6 x 287.3 um; 57.6% used | the same | `signoff` goals; `scripts/utilisation.py` |
| Header bus: base east edge, southern half; ECO south edge, eastern two thirds, same order | pass | pass, order counterclockwise as the base, other pins unchanged | `make pin-order`; `make check-floorplan` |
| Scan: 16 chains, each flushed | 16 chains pass | 16 chains pass, equal to the base's flop by flop | `make scan-flush` |
| Signals M1 to M7, power M8 and M9 | 0 violations, no signal above M7, 843.9 mm of wire | 0 violations, 878.1 mm | `signoff` routing |
| DRC and LVS | 0 markers beyond the 15 rules that stock blocks break, on 126 of 630 windows; LVS pass | the same | `signoff` drc, lvs |
| Static IR drop at most 3% per rail | VDD 2.30%, VSS 2.47% at TT | VDD 2.30%, VSS 2.47% | `signoff` ir (SRAM power as the requirements give it) |
| Power (no limit) | 138.7 mW at TT on the workload, an estimate: 119.4 mW of it the SRAMs' own Liberty view | 138.8 mW | `signoff` power |
| One frame decision per cycle, 1,024 streams | 1,000 decisions per 1,000 cycles | the same RTL | bench `workload`, `signoff` goals |
| No spill past three slots | 0 overflows | the same RTL | bench `workload`, `signoff` goals |
| About 50,000 instances, 23 SRAMs (planned size corrected to about 77,000 synthesised cells) | not met: 77,248 cells after synthesis; 91,914 placed and routed plus 8,168 taps | the same count | `signoff` size; `scripts/instance_count.py` |
| Coverage 90% of lines and branches | 99.7% of lines, 99.2% of branches | the same | `signoff` coverage |
| Mutants 26 of 30, 14 of 20 | 29 of 30 and 16 of 20 | 29 of 30 and 16 of 20 | `signoff` mutants |
| Hand-off views of each revision, each fit for use | written; pins agree; models within 2.0 ps of the block timed without the CRPR credit, up to 19.1 ps off with it (open) | written; pins agree; 2.1 ps without the credit, up to 20.0 ps with it (open) | `make handoff`, `make check-views` |

Open items:

- **Release 1.1 is not signed off** (Status above). On F4R the sign-off's
  `equiv` leaves 31 unchanged CRC registers undecided against the 1.1
  synthesis, which maps that logic differently from F4; the parasitics fault
  of the added flops' names is mended but F4R has had no full run since. The floorplan check's chain balance fails because the
  four flops went into the nearest chain, as the plan asks. E1R's sign-off,
  the 1.1 hand-off views and the release run from a clean checkout are not
  done.

- **Timing models against the block's own timing.** The models agree with
  the block within 2.1 ps on every clocked port path once the block's credit
  for the clock path an output's register shares with its budget's reference
  register (CRPR) is left out, which no timing model can carry. Against the
  block's own timing with that credit, outputs read up to 20 ps less slack
  through the models: the 5 ps asked of the view check is not met there.
  Paths bounded by `set_max_delay -ignore_clock_latency` (the reset, and the
  scan pins across clocks) cannot be expressed in a model and are not
  compared (integration notes, View checks).
- **Hold at FF has 9.1 ps to spare** in both revisions, on a scan input.
  The SRAM pins' 15 ps margin rests on their typical-only timing view.
- **The instance count is far above the requirements' 50,000.** The planned
  size is corrected, not met: trial synthesis of the frozen RTL gives 77,271
  instances at `NUM_MOD` 3 (77,248 cells and 23 SRAMs), the value nearest
  the estimate, and 78,499 to 82,363 at 4 to 6 (runs, NUM_MOD trial
  synthesis). The scheduler's flop arrays (2,048 occupancy bits, 5,120
  displacement bits) and the 512-bit header registers set the count. The
  design is neither padded nor cut.
- **Line rate with due visits gathered in slots.** Release 1.0 made 996
  decisions per 1,000 cycles at offered loads of 1.00 and 1.01 (runs, Line
  rate; `make line-rate-1.0`); release 1.1 makes 1,000 where the due visits
  are spread, at most two in a slot. Where several due visits share slots,
  as with the slow streams' places drawn at random in a probe, both releases
  fall to about 900: the 8-entry due queue's credits then stop the scan, and a
  slot with two due visits followed by a slot whose four entries are all
  occupied still costs a read in 1.1 (design review, R3-2). A deeper due
  queue or a second occupancy read would be needed, beyond the wheel scan's
  ECO. No run measures the loss under a generator's real schedules.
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
| `make ci` | The test command: the bench with coverage and mutants through `signoff` on release 1.1's copy, beside the bench on the released sources, synthesis, layout through placement, equivalence of the placed netlist with the RTL, the early constraint check, the own checks and their self-test |
| `make bench` | The testbench runs through `signoff` |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | The base's flow stage by stage; each stage is redone only when its inputs' content changes |
| `make eco-revision` | The ECO revision, as scripted stages on a copy of the base's routed database |
| `make rate-src`, `make rate-synth` | Release 1.1's sources: the released `rtl/`, `tb/` and `model/` copied under `build/rate/src` with `eco/rate.patch` applied, the copy's design file, and its synthesis |
| `make rate-layout`, `make rate-eco-revision` | Release 1.1's fixed base F4R, a functional ECO on a copy of F4's routed database, and release 1.0's pin ECO stages run on it (E1R) |
| `make own-checks-rate`, `make handoff-rate-all`, `make check-views-rate-all` | The own checks, and the hand-off views with their checks, of both 1.1 layouts |
| `make line-rate-1.0` | The release 1.1 bench's line-rate run on the released RTL; passes only if that run fails below 1,000 decisions per 1,000 cycles |
| `make bench-rate`, `make mutants-rate` | The bench, and the bench with coverage and mutants, on release 1.1's copy |
| `make signoff` | The four layouts to GDS (release 1.0's base and ECO revision, release 1.1's fixed base and fixed ECO revision); then `signoff` on release 1.0's two configurations and, in a lane beside it, on release 1.1's two, beside every own check on all four layouts and the 1.1 hand-off views with their checks; one verdict line a step. `SIGNOFF_FLAGS=--release` adds the release bars; `make signoff-1.0` runs release 1.0's part alone |
| `make own-checks` | The own checks of both revisions alone |
| `make handoff-all`, `make check-views-all` | The hand-off views of both revisions under `build/handoff`, and their checks |
| `make selftest` | Each own check shown failing on its bad input |
| `make figures` | The layout pictures and the congestion map of `doc/figures` |

`build/` holds every result; none is committed. `make ci` took 16.7 minutes
on a clean clone at commit 5a65c96 (9 of 9 steps), with the mutant check on
release 1.1's copy as the longest step beside the released bench and the
layout steps; 15.6 minutes at b0d0981 (mutants 29 of 30 and 16 of 20), and
13.4 minutes at 4babcc6, before the released bench joined it.
`make signoff` from a clean checkout took 59.6 minutes in the release run,
with `SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`.
