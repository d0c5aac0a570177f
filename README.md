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

RELEASE_STATUS

**RTL freeze.** The RTL (`rtl/`) is frozen at commit e6adce6. A later change
to it needs a reason from a report, a review or a failing test, named in its
commit. The ECO revision changes no logic.

TARGET_TABLE

Open items:

- **Timing models against the block's own timing.** The models agree with
  the block within 2.2 ps on every clocked port path once the block's credit
  for the clock path an output's register shares with its budget's reference
  register (CRPR) is left out, which no timing model can carry. Against the
  block's own timing with that credit, outputs read 4 to 25 ps less slack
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
- **Decision rate near full load.** At offered loads between 1.00 and 1.01
  decisions per slot the steady decision rate was 996 to 998 per 1,000
  cycles: the due queue's four-credit rule stalls the scan while a second
  visit of one slot waits. From 1.01 up it is 1,000. Relaxing the rule broke
  the rate of late-inserted streams.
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
| `make ci` | The test command: the bench with coverage and mutants through `signoff`, beside synthesis, layout through placement, equivalence of the placed netlist with the RTL, the early constraint check, the own checks and their self-test |
| `make bench` | The testbench runs through `signoff` |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | The base's flow stage by stage; each stage is redone only when its inputs' content changes |
| `make eco-revision` | The ECO revision, as scripted stages on a copy of the base's routed database |
| `make signoff` | Both revisions to GDS; then `signoff` on each configuration, beside every own check on both layouts and the hand-off views with their checks; one verdict line a step. `SIGNOFF_FLAGS=--release` adds the release bars |
| `make own-checks` | The own checks of both revisions alone |
| `make handoff-all`, `make check-views-all` | The hand-off views of both revisions under `build/handoff`, and their checks |
| `make selftest` | Each own check shown failing on its bad input |
| `make figures` | The layout pictures and the congestion map of `doc/figures` |

`build/` holds every result; none is committed. CI_TIME
