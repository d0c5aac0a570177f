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

<img src="doc/figures/placement.png" alt="Placement of the base F7, cells coloured by unit, SRAMs outlined and named, worst setup path drawn" width="420">

The base F7 placed: configuration memories and register files north,
descriptor and template memories in the middle, list memory south-west,
output stage south-east; cells coloured by unit, the worst setup path drawn
(`make figures`; routed pictures and the congestion map in `doc/figures`).

## Status

**Release 1.4 is laid out and signed off, both revisions at 850 and
950 MHz.** Release 1.4 is release 1.3's function with one fault mended: the
core stopped taking ring words while it sent the words of a read that was
over, so complete writes were lost at the rated `clk` behind a template read
that came back not ready while `hdr_ready` held the bus, and behind ten or
more ended reads in a row. The ring node now tags each read, and the core
sends no more words of a read once a later ring word reaches it. Two directed
runs fail on release 1.3's RTL and pass on 1.4's (runs, Release 1.4). Both
revisions are laid out anew in release 1.3's outline and pins: F7 is the base
with east header pins; E7 is release 1.0's pin ECO stages on F7's routed
database, which now also size the logic behind `hdr_ready`. `rtl/` is frozen
for release 1.4 at 134defa. A first version of the mend (5584758) overran the
area budget of the fixed outline and was not released.

One `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 7f3b3b8
with an empty `build/` (126 minutes, 28 of 28 steps) gave SIGNOFF PASS for
all four configurations: F7 at 850 and 950 MHz (29 passed each) and E7 at 850
and 950 MHz (30 passed each, `frozen` and `record` included), and passed every
own check and both revisions' view checks (24 of 24).

| Release | Commit | State | Record, rebuild |
| --- | --- | --- | --- |
| 1.4 | 7f3b3b8 | signed off at 850 and 950 MHz (F7, E7); the release in use | runs, Release 1.4; `make release-rebuild RELEASE=7f3b3b8` |
| 1.3 | d41f2f1 | signed off at 850 and 950 MHz (F6, E6); ring words lost behind a read that is over, mended in 1.4 | runs, Release 1.3; `make release-rebuild RELEASE=d41f2f1` |
| 1.2 | 8828e31 | signed off (F5, E5); five function faults, mended in 1.3 | runs, Release 1.2; `make release-rebuild RELEASE=8828e31` |
| 1.1 | 22baf87 | signed off at 850 MHz: the line-rate fix as a functional ECO of F4 (F4R, E1R) | runs, Release 1.1; `make release-rebuild RELEASE=22baf87` |
| 1.0 | a34c66c | signed off at 850 MHz (F4, E1); 996 decisions per 1,000 cycles at full line, fixed in 1.1 | runs, Release 1.0; `make release-rebuild RELEASE=a34c66c` |
| 2.0 | - | stopped before the RTL: no structure tried holds the gathered line rate within the outline | runs, Line rate |

`make release-rebuild` extracts the commit's tree under `build/release/`,
checks it against a lock made from that tree's own locked files, and runs its
own `make signoff SIGNOFF_FLAGS=--release`.

## Targets and measured results

Every figure is from the release run of 7f3b3b8, its four sign-offs and its
own checks (runs, Release 1.4); setup at SS with
5% OCV and hold at FF unless a row says otherwise.

| Target (specification) | 850 MHz: F7 / E7 | 950 MHz: F7 / E7 |
| --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV: 850 MHz (1.176 ns), the grade 950 MHz (1.0526 ns); hold at FF with 8 ps uncertainty | setup +148.0 / +148.0 ps; hold +8.2 / +8.5 ps | setup +24.6 / +24.6 ps; hold +8.2 / +8.5 ps |
| Ring 125 MHz, scan shift 100 MHz; header budgets: base 470 ps, ECO 612 ps out and 590 ps in; port control 530 ps, ring 3.2 ns | 36 of 36 slack items; header outputs +374.0 / +203.6 ps, `hdr_ready` +293.5 / +175.3 ps | 36 of 36; header outputs +250.6 / +80.2 ps, `hdr_ready` +170.1 / +51.9 ps |
| Clock: insertion at most 350 ps and skew at most 80 ps at SS and FF; slew at most 60 ps; port registers within 5% of the period | SS 315.2 / 315.2 ps and 40.3 / 40.3 ps, FF 196.2 / 200.2 ps and 25.8 / 29.8 ps; slew 42.4 / 44.0 ps; port registers 22.0 / 21.3 ps (at most 58.8) | the same tree; port registers 22.0 / 21.3 ps (at most 52.6) |
| Pin ECO: logic and clock tree unchanged, at most 4,000 cells added or moved | E7: 143 added or moved, 222 resized, 0 removed; ports, logic, clock tree and outline 0 changes; `frozen` against F7 passes | the same database |
| SLVT at most 32% of cells | 2.8 / 3.0% | the same databases |
| Die at most 61,300 um2, outline fixed; header pins east / south in one order | 61,206 um2, 57.8% used; pin order passes | the same databases |
| Scan 16 chains; signals on M1 to M7; DRC, LVS | 16 chains of 404 to 1,360 flops, flushed; DRC and LVS pass | the same databases |
| Static IR at most 3% per rail; power (no limit) | VDD 1.44%, VSS 1.88%; 138.9 / 138.9 mW at TT (estimate) | VDD 1.61%, VSS 2.10%; 154.9 / 154.9 mW (estimate) |
| One decision per cycle, 1,024 streams; no spill past three slots | 1,000 per 1,000 cycles on the workload and in the places of the bench's line-rate run (the slow streams' visits on alternating offsets of each 8-slot block, two due in one slot of every 64 in the first lap), 0 spills | the same at 1.0526 ns |
| About 50,000 instances, 23 SRAMs | not met: 78,111 synthesised, 92,018 placed | the same netlist |
| Coverage 90%; mutants 26 of 30, 14 of 20 | 99.4% lines, 98.7% branches; 26 of 30, 15 of 20 (the locked bench alone, which binds at a release; 99.9%, 99.4%, 27 of 30 and 15 of 20 with the directed runs) | the same bench |
| Hand-off views fit for use | pins agree; timing models within 1.21 / 1.74 ps of the block timed without the CRPR credit, up to 19.9 / 23.9 ps with it (open) | SDC of each mode at each grade; the models are written at the grade |

## Open items

- **Gathered line rate, a listed miss.** The line rate is lost wherever a slot with two due visits is followed by a slot whose four entries are all occupied, in any lap (design review, R3-2): 940.6 decisions per 1,000 cycles with slow streams in pairs beside a gap-8 stream (interface, Rate), and 904 per 1,000 where the slow streams' places are drawn at random (`make line-rate-gathered`). A gap-8 stream behind another due visit in its slot is late at one tick a cycle (997.1 per 1,000 where it shares a third of its slots). Three structures were tried in release 2.0 without a fit (runs, Line rate).
- **Gap 7 at one tick a cycle, a listed miss.** The loop's shortest exact gap is 8: a gap-7 stream is late on every visit, 874 visits per 1,000 due (`make probe-gap7`; design review, DR-27).
- **A stale read word could fill a later read's slot, by reasoning, not run.** The read tag has 16 values; a word of a read that is over matches a later read's tag only if it waits in the core's output register while 16 read headers pass, which takes `clk` stopped while the ring runs (ring words are lost then too; interface, Words).
- **Reset edge cases, by reasoning, not run.** With `clk` stopped across a pulse, the core may take one old ring word in the cycle before its registered reset acts; a second pulse within about 50 ns of the first may find the handshake still set and not clear the ring again. Neither is in the interface's exit-time rule, and neither was seen in a run.
- **A retry passed by more than 512 slots** would now count as ahead (interface, Reinsertion); a stream can wait in the retry queue only while searches fail, and the reasoned worst case is about 500 slots. No run comes near it.
- **Header-memory writes while the bus is held** rest on the SRAM model's output holding on a write, which the fakeram view gives; the integrator's macro must keep it.
- **Timing models** read up to 19.9 ps (F7) and 23.9 ps (E7) less slack at `scan_out` than the block's own timing with the CRPR credit, which no model can carry.
- **Hold at FF** has 8.2 ps (F7) and 8.5 ps (E7) to spare, on a scan path, at both grades; the SRAM pins' margin rests on their typical-only timing view.
- **Instance count** is above the requirements' about 50,000: 78,111 synthesised; the planned size is corrected in the limits, not met (runs, NUM_MOD trial synthesis).
- **Mutant survivors** (26 of 30 and 15 of 20 caught by the locked bench against bars of 26 and 14, 27 of 30 with the directed runs; runs, Release 1.4). Those that survive both benches: five that show only after more events of one counter than any run gives (four in the counters' segments and carry flags, one in the capture of a counter's high half); the enable of the configuration master's row copy stuck at 1 and `read_give_up` stuck at 0, which by reasoning no input can observe (a given-up read then ends one cycle later); and the reset value of one bit of the core-to-ring FIFO's synchronised write pointer, seen only in the ring cycle after reset. The command proved none of them equivalent.
- **Power is an estimate** (about 139 mW at 850 MHz, 155 mW at 950 MHz, at TT), most of it the SRAMs' own Liberty view; static IR uses the requirements' SRAM figures.
- **CI time**: `make ci` passed 12 of 12 in 22.8 minutes on a clean clone of db2c8dc beside two sign-off record runs (19.7 minutes for 11 steps at 3d32601 on an idle host), over its 20-minute aim; the coverage and mutant lane is most of it.
- **Forwarding variant not run** (design review, R4-3): reasoned from the variant `pairs-gap-add` (903), not run.

## Building and testing

You need the tools of `tools/README.rst`, the ASAP7 platform of the layout
flow, and the sign-off command `signoff`, a tool the project needs that is not
part of this repository. `build/` holds every result; none is committed.
Documents are in `doc/` (interface, plan, design review, integration notes),
run records in `runs/` (its index is `runs/README.rst`).

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the bench with coverage and mutants through `signoff`, then the gathered line-rate run (which must fail); beside them synthesis, layout through placement, the placed netlist's equivalence with the RTL, the early constraint check, the own checks and their self-test; and the directed runs on `rtl/` and on release 1.2's and 1.3's RTL |
| `make bench`, `make mutants` | The bench through `signoff`; the same with coverage and mutants |
| `make directed`, `make directed-1.2`, `make directed-1.3` | The directed runs of release 1.2's five function faults and release 1.3's fault (`tests/directed`) on `rtl/`, where each must pass, and each release's runs on its RTL, where each must fail |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | The base F7 stage by stage at 1.0526 ns; a stage is redone only when its inputs' content changes |
| `make pin-trial`, `make watched-paths` | The pin move tried on F7's tree before routing (the route waits on it); the watched paths at placement, after the tree and routed |
| `make eco-revision` | The ECO revision E7: release 1.0's pin ECO stages on a copy of F7's routed database |
| `make signoff` | F7 and E7 to GDS, then `signoff` on the four configurations beside the own checks and the hand-off views with their checks; one verdict line a step. `SIGNOFF_FLAGS=--release` adds the release bars |
| `make own-checks`; `make handoff-all`, `make check-views-all`; `make selftest` | The own checks of both revisions; their hand-off views under `build/handoff` and the views' checks; each own check shown failing on its bad input |
| `make line-rate-gathered`, `make probe-gap7` | Listed misses kept as runs: the gathered line rate, and a gap-7 stream at one tick a cycle; each target passes only while its run fails |
| `make probe-write-latency` | The ring write latency over every run of both benches, on a copy of the RTL with display lines |
| `make release-rebuild RELEASE=<commit>` | A past release rebuilt from its commit's tree |
| `make figures` | F7's placement picture, the routed pictures of F7 and E7 and F7's congestion map, written into `doc/figures` |
