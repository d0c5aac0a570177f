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

The block is **not signed off**. The figures below come from the RTL of
commit 2eb7b4f and the layout flow of commit 5487abc (a rerun of the flow's
scripts there gave byte-identical DEF and GDS): the bench, coverage and
mutant checks of `signoff` on the RTL, the flow's final stage
(`build/flow/6_final`) and the `signoff` checks run on it, and the project's
own scripts. What is still open is in
`signoff/pending` and in the list below the table.

| Target (specification) | Measured | From |
| --- | --- | --- |
| Core clock 850 MHz at SS, 0.63 V, 100 C, OCV 5% | setup slack +69.0 ps; slack check pass, 36 of 36 items | `signoff --only slack` (runs, Sign-off checks on F1) |
| Hold at FF, uncertainty 8 ps | hold slack +6.7 ps | `signoff --only slack` |
| Ring 125 MHz asynchronous; scan shift 100 MHz | pass in `func` and `shift` | `signoff --only slack` |
| Header bus and valid 470 ps out; ready 470 ps in; port control 530 ps in; ring 3.2 ns | pass | `signoff --only slack` |
| Later budgets 612 ps out, 590 ps in (output stage built for them) | trial pin move: +168.8 ps out, +211.5 ps in | `make eco-trial` on the placed base |
| Core clock insertion at most 350 ps, skew at most 80 ps | SS 300.8 ps and 39.2 ps; FF 188.7 ps and 27.3 ps (flop and SRAM clock pins) | `make clock-check`, routed, extracted |
| SLVT at most 32% of cells | 6.6% | `scripts/slvt_share.py` on the final DEF |
| Outline 1.4 times as tall as wide, 52% at the start | core 205.1 x 287.3 um (1.40), sized at 52%; 57.7% after repair | floorplan stage; `scripts/utilisation.py` |
| Header bus and ready on the east edge; ring and port control on the west | pass | `make check-floorplan`, `make pin-order` |
| Signals M1 to M7, power M8 and M9 | routed with 0 violations, no signal above M7 | `signoff --only routing` |
| Static IR drop at most 3% per rail | VDD 2.26%, VSS 2.34% at TT (SRAM power as the requirements give it) | `signoff --only ir` |
| One frame decision per cycle, 1,024 streams | 1,000 decisions per 1,000 cycles | bench `workload` |
| No spill past three slots | 0 overflows | bench `workload` |
| About 50,000 instances, 23 SRAMs | 75,923 after synthesis; 91,267 placed and routed, plus 8,168 taps | `scripts/instance_count.py` |
| Sign-off logic and layout checks | size, structure, equivalence, RTL match, crossings, placement, grid, macros, LVS: pass; electrical: 12 of 13 (four input ports without a buffer); power and IR: pass; DRC and the constraint checks of that run: not finished at this commit (the early constraint check passes in CI) | `signoff --only ...` (runs, Sign-off checks on F1) |
| Coverage 90% lines and branches | 99.0% lines, 98.6% branches | `signoff --only coverage` |
| Mutants 26 of 30, 14 of 20 | not measured: the check's build of the mutated RTL did not finish within its 60-minute time-out | `signoff --only mutants` |

Open items:

- The full `signoff` run has not been made in one piece: slack, routing and
  clocks, and the remaining logic, layout and deck checks, ran as separate
  `--only` runs on the same layout, and gate-level simulation has not run.
- Four input ports (`port_stop`, `ring_in_vld`, `rst_n`, `time_tick`) reach
  logic without an input buffer; the placement stage must buffer every input
  port, and the layout be redone.
- The instance count is far above the planned 50,000. `NUM_MOD` is set to 3,
  the value nearest to it (runs, NUM_MOD trial synthesis); it moves the count
  by only about 6,000 over its range, because the scheduler's flop arrays
  (2,048 occupancy bits, 5,120 displacement bits) and the 512-bit header
  registers dominate.
- At offered loads between 1.00 and 1.01 decisions per slot the steady
  decision rate was 996 to 998 per 1,000 cycles: the due queue's four-credit
  rule stalls the scan while a second visit of one slot waits. From 1.01 up it
  is 1,000. Relaxing the rule broke the rate of late-inserted streams.
- The ECO revision has not been built; only its trial pin move has run.
- The mutant check has not given a result. It flattens the RTL through Yosys
  and builds the bench with it in Verilator; one generated file compiled for
  over an hour in 12 GB, and the check stopped at its 60-minute time-out.
  Survivors are therefore unknown, and the RTL is not declared frozen.
- The mutant check of `signoff` reads the RTL through Yosys and simulates the
  netlist that Yosys writes; a write at a variable offset of a packed vector
  came out wrong there. The RTL now decodes such indices into enables.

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

`build/` holds every result; none is committed. `make ci` takes about 80
minutes, most of it the mutant check's build up to its time-out (Status).
