# Pipit-SSM

Pipit-SSM (`pipit_ssm`) is the stream scheduler and field modifier of one
400GbE port of a network-test chip. A calendar wheel of 512 slots schedules
1,024 streams with fractional gaps, and each frame decision gets a 64-byte
header built from a template, with modifiers, a signature, CRC-32 and
IPv4 and L4 checksums. Headers leave as 512 bits and a 64-bit descriptor on
valid/ready. Configuration and counters sit on a register ring. The block is
built in ASAP7 at 850 MHz, flat, with 23 SRAMs.

![Routed layout](doc/figures/layout.png)

## Status

**Signed off.** One whole `signoff run signoff/pipit_ssm.toml --record` at
commit cdeb6c3 ends in `SIGNOFF PASS pipit_ssm: 28 passed`. It judged the
routed layout F4, which the layout flow of that commit makes from the RTL of
commit e6adce6. Its verdict lines, worst paths and notes are in the runs
(Sign-off checks on F4), and its figures are in `runs/signoff.csv`. The
layout flow rebuilds F4's DEF byte for byte from the committed files.

The layout before it, F3 (commit db429ca), passed as well, but with only
+1.3 ps of hold at FF, on an SRAM pin. F4 buffers SRAM input pins to a 15 ps
hold margin (runs, Layout F4).

**RTL freeze.** The RTL (`rtl/`) is frozen at commit e6adce6. A later change
to it needs a reason from a report, a review or a failing test, named in its
commit.

| Target (specification) | Measured | From |
| --- | --- | --- |
| Core clock 850 MHz at SS, 0.63 V, 100 C, OCV 5% | setup slack +75.8 ps | `signoff` slack, F4 |
| Hold with 8 ps uncertainty | +9.1 ps at FF (a scan input), +23.8 ps at SS; SRAM input pins at least 15 ps by the flow's timing (their view is typical only: an estimate) | `signoff` slack, F4; flow's ECO stage |
| Ring 125 MHz asynchronous; scan shift 100 MHz | pass in `func` and `shift`, 36 of 36 items | `signoff` slack, F4 |
| Header bus and valid 470 ps out; ready 470 ps in; port control 530 ps in; ring 3.2 ns | pass; worst output +400 ps at SS | `signoff` slack, F4 |
| Later budgets 612 ps out, 590 ps in (output stage built for them) | trial pin move: +168.4 ps out, +74.5 ps in; 3 cells added, 73 moved | `make eco-trial` on F3's placement, which F4 shares |
| Core clock insertion at most 350 ps, skew at most 80 ps | SS 322.8 ps and 49.7 ps; FF 212.2 ps and 43.7 ps (flop and SRAM clock pins) | `make clock-check` on F4, extracted |
| Clock slew and port-register skew | 39.2 ps at TT (at most 60); 28.5 ps from the mean (at most 58.8) | `signoff` clocks, F4 |
| SLVT at most 32% of cells | 5.0% of 91,891 cells | `scripts/slvt_share.py` on F4 |
| Outline 1.4 times as tall as wide, 52% at the start | core 205.6 x 287.3 um (1.40), sized at 52.5%; 57.6% after repair | floorplan stage; flow's final stage |
| Header bus and ready on the east edge; ring and port control on the west | pass | `make check-floorplan`, `make pin-order` |
| Signals M1 to M7, power M8 and M9 | 0 violations, no signal above M7 | `signoff` routing, F4 |
| Static IR drop at most 3% per rail | VDD 2.30%, VSS 2.47% at TT (SRAM power as the requirements give it: an estimate) | `signoff` ir, F4 |
| One frame decision per cycle, 1,024 streams | 1,000 decisions per 1,000 cycles | bench `workload`, `signoff` goals |
| No spill past three slots | 0 overflows | bench `workload`, `signoff` goals |
| About 50,000 instances, 23 SRAMs | 77,248 cells after synthesis; 91,914 placed and routed plus 8,168 taps | `signoff` size; flow's final stage |
| Coverage 90% of lines and branches | 99.7% of lines, 99.2% of branches | `signoff` coverage, F4 run |
| Mutants 26 of 30, 14 of 20 | 28 of 30 and 16 of 20 in the F4 run; 29 of 30 and 16 of 20 in the F3 run and in CI at 20a9332 (mutant 0's proof of equivalence did not finish in the F4 run) | `signoff` mutants |
| Scan: 16 chains, each flushed | 16 chains pass on F4's netlist | `make scan-flush` |

Open items:

- Hold at FF has 9.1 ps to spare. Sign-off reads hold about 4 ps below the
  flow's own timing, and the SRAM pins' margin rests on their typical-only
  view. Before the ECO stage, the routed layout missed hold by 12.4 ps.
- The ECO revision (south-edge header pins, budgets of 612 ps out and 590 ps
  in) has not been built; only its trial pin move has run. It stays on the
  pending list (`eco_revision`).
- The instance count is far above the planned 50,000. `NUM_MOD` is set to 3,
  the value nearest to it (runs, NUM_MOD trial synthesis). It moves the count
  by only about 6,000 over its range: the scheduler's flop arrays (2,048
  occupancy bits, 5,120 displacement bits) and the 512-bit header registers
  dominate.
- At offered loads between 1.00 and 1.01 decisions per slot the steady
  decision rate was 996 to 998 per 1,000 cycles: the due queue's four-credit
  rule stalls the scan while a second visit of one slot waits. From 1.01 up it
  is 1,000. Relaxing the rule broke the rate of late-inserted streams.
- Five mutants survive in every run, all in the 48-bit event counters
  (mutant 0, above, only where its proof did not finish). Four show only
  after 2^24 counts, one after 2^32, which no bench run reaches. The
  displacement mutants are caught because the `crowded` run uses the streams
  that this draw breaks; a draw that breaks another stream's write is caught
  only if that stream spills in a run that checks its visits exactly (runs,
  Mutant check).
- The mutant check reads the RTL through Yosys and simulates what Yosys
  writes. A write at a variable offset of a packed vector came out wrong
  there, and the 2,048-bit occupancy next state did not compile within an
  hour. The RTL therefore decodes such indices into enables, and keeps the
  occupancy as one register a slot.

## Documents

| Document | Contents |
| --- | --- |
| `doc/interface.rst` | Ports, ring packets, registers, memory layouts, scheduler rules and header edits: the specification the testbench is written from |
| `doc/plan.rst` | Units, pipelines, memories, clocks, floorplan and test structures |
| `doc/design_review.rst` | Review findings with the test or run that covers each |
| `doc/integration.rst` | Clocks, resets, budgets, pins and scan for chip integration |
| `runs/` | The run table and the records of runs that decided something |
| `tools/README.rst` | Which tool runs each step, and their versions |

## Building and testing

You need the tools of `tools/README.rst`, the ASAP7 platform of the layout
flow, and the sign-off command `signoff`, which is the project's sign-off
and is not part of this repository.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: bench, mutants and coverage through `signoff`, synthesis, layout through placement, equivalence of the placed netlist with the RTL, the early constraint check, and the own checks |
| `make bench` | The testbench runs through `signoff` |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | The flow stage by stage; each stage is redone only when its inputs' content changes |
| `make signoff` | Every stage to GDS, then the whole `signoff` run |
| `make selftest`, `make selftest-checks` | Each own check shown failing on its bad input |

`build/` holds every result; none is committed. `make ci` took 34 minutes
on a clean clone at commit 20a9332, 19 of them in the mutant check (29 of 30
and 16 of 20 caught there).
`make signoff` runs the whole sign-off on the flow's final stage; the
recorded run added `--record`.
