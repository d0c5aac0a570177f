# Scan chain flush test
import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_flush_tb.sv"
TRACE_SCRIPT = ROOT / "scripts" / "scan_trace.tcl"
TOP = "scan_flush_tb"
PORT_COUNT = 16

CHAIN_LIST_FORMAT = """
Chain list format: one header line per chain, then its flops from the scan_in
end to the scan_out end, one instance a line (an optional second column gives
the cell). Lines starting with # are comments.

  chain 0 clock clk length 1153
  u_sched.u_ws.scan_q[0]$_DFF_P_
  ...

The header may also be written 'chain 0 clk 1153 scan_in[0] scan_out[0]' or
'chain=0 clock=clk length=1153'. Without port names, chain k runs from scan_in[k]
to scan_out[k].
"""


class Chain:
    def __init__(self, index, clock, length, port):
        self.index = index
        self.clock = clock
        self.length = length
        self.port = port
        self.flops = []
        self.cells = []
        self.inverting = False


class Trace:
    # One chain as traced from its scan_in port through the design's connections
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.parities = []
        self.end = None
        self.end_parity = None
        self.error = None


def fail(message):
    print(f"scan flush: FAIL, {message}")
    sys.exit(1)


def normalise(name):
    # Compare instance names without escapes, whichever tool wrote them
    return name.replace("\\", "").strip()


def parse_header(tokens, line_number):
    # Accept keyword, key=value and positional headers, with optional port names
    fields = {}
    words = []
    ports = {}
    for token in tokens[1:]:
        port_match = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", token)
        if port_match:
            ports[port_match.group(1)] = int(port_match.group(2))
        elif "=" in token:
            key, value = token.split("=", 1)
            fields[key] = value
        else:
            words.append(token)
    if tokens[0].startswith("chain="):
        fields["chain"] = tokens[0].split("=", 1)[1]
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("chain", "clock", "length") and position + 1 < len(words):
            fields[word] = words[position + 1]
            position += 2
        else:
            for key in ("chain", "clock", "length"):
                if key not in fields:
                    fields[key] = word
                    break
            position += 1
    try:
        index = int(fields["chain"])
        chain = Chain(index, fields["clock"], int(fields["length"]), ports.get("scan_in", index))
    except (KeyError, ValueError):
        fail(f"chain list line {line_number}: cannot read the chain header")

    # Check that the chain runs from scan_in[k] to scan_out[k]
    if ports.get("scan_out", chain.port) != chain.port:
        fail(f"chain list line {line_number}: scan_in[{chain.port}] and scan_out[{ports['scan_out']}] differ")
    return chain


def read_chain_list(path):
    chains = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        tokens = line.split()
        if tokens[0] == "chain" or tokens[0].startswith("chain="):
            chains.append(parse_header(tokens, line_number))
        elif not chains:
            fail(f"chain list line {line_number}: a flop before the first chain header")
        else:
            chains[-1].flops.append(normalise(tokens[0]))
            chains[-1].cells.append(tokens[1] if len(tokens) > 1 else None)
    return chains


def read_netlist_cells(path):
    # Map every instance to its cell
    text = path.read_text()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "supply0", "supply1"}
    instances = {}
    for match in pattern.finditer(text):
        cell = match.group(1)
        if cell not in keywords:
            instances[normalise(match.group(2))] = cell
    return instances


def write_cell_models(cells, work):
    # Write models of the netlist's cells from the kit's Liberty
    # Timing corners share one function, so the typical views serve.
    lib_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    threshold_names = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
    suffixes = {re.sub(r"^.*_ASAP7_75t_", "", cell) for cell in cells if "_ASAP7_75t_" in cell}
    libraries = []
    for suffix in sorted(suffixes):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            libraries += sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{threshold_names[suffix]}_TT_nldm_*.lib*"))
    models = work / "cell_models.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    script += f"write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not models.exists():
        print(result.stdout[-2000:])
        fail("the cell models could not be read from Liberty")
    known = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))

    # Write the clock gates' model, which Liberty gives as a state table
    # The enable latch is open while CLK is low, so the gated clock never glitches.
    lines = []
    missing = []
    for cell in sorted(cells - known):
        if cell.startswith("ICG"):
            lines += [
                f"module {cell} (GCLK, ENA, SE, CLK);",
                "  output GCLK;",
                "  input ENA, SE, CLK;",
                "  reg enable;",
                "  always @(CLK or ENA or SE) begin",
                "    if (!CLK) enable = ENA | SE;",
                "  end",
                "  assign GCLK = CLK & enable;",
                "endmodule",
            ]
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            # Give physical cells an empty module
            lines += [f"module {cell} ();", "endmodule"]
        else:
            missing.append(cell)
    gates = work / "clock_gate_models.v"
    gates.write_text("\n".join(lines) + "\n")
    return [models, gates], missing


def trace_design(label, work, layout=None, netlist=None, write_netlist=False):
    # Trace the chains of a layout or a netlist in OpenROAD, writing the layout's netlist if asked
    work.mkdir(parents=True, exist_ok=True)
    trace_path = work / "chains.trace"
    written = work / "netlist.v"
    log_path = work / "trace.log"
    print(f"scan flush: tracing the chains of the {label}, {layout or netlist}", flush=True)
    environment = dict(os.environ, TRACE=str(trace_path), LAYOUT=str(layout or ""),
                       NETLIST_IN=str(netlist or ""), NETLIST=str(written) if write_netlist else "")
    for stale in (trace_path, written):
        if stale.exists():
            stale.unlink()
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", str(TRACE_SCRIPT)],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=work)
    if result.returncode != 0 or not trace_path.exists() or (write_netlist and not written.exists()):
        print("\n".join(log_path.read_text().splitlines()[-10:]))
        fail(f"the chains of the {label} were not traced (exit {result.returncode}, log {log_path})")

    # Read the trace: one record a line
    traces = {}
    current = None
    for line_number, line in enumerate(trace_path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 2:
            current = traces[int(words[1])] = Trace(int(words[1]))
        elif current is None:
            fail(f"{trace_path} line {line_number}: a record before the first chain")
        elif words[0] == "flop" and len(words) == 4:
            current.flops.append(normalise(words[1]))
            current.parities.append(int(words[3]))
        elif words[0] == "end" and len(words) == 3:
            current.end, current.end_parity = words[1], int(words[2])
        elif words[0] == "error":
            current.error = normalise(line.split(None, 1)[1])
        else:
            fail(f"{trace_path} line {line_number}: cannot read '{line}'")
    for trace in traces.values():
        if trace.error is None and trace.end is None:
            fail(f"{trace_path}: chain {trace.index} has neither an end nor an error")
    return traces, written


def compare_with_list(chains, traces, label):
    # The traced chains must be the list's, flop for flop, from scan_in[k] to scan_out[k]
    errors = []
    listed = {chain.port for chain in chains}
    for chain in chains:
        trace = traces.get(chain.port)
        where = f"chain {chain.index} in the {label}"
        if trace is None:
            errors.append(f"{where}: no scan_in[{chain.port}] port")
        elif trace.error:
            errors.append(f"{where}: the trace stops after {len(trace.flops)} flops: {trace.error}")
        elif trace.end != f"scan_out[{chain.port}]":
            errors.append(f"{where}: scan_in[{chain.port}] reaches {trace.end}")
        elif trace.flops != chain.flops:
            errors.append(f"{where}: {first_difference(chain.flops, trace.flops, 'the list', 'the trace')}")
    for port, trace in sorted(traces.items()):
        if port not in listed and trace.flops:
            errors.append(f"scan_in[{port}] of the {label} starts a chain of {len(trace.flops)} flops "
                          f"that the list does not have")
    return errors


def compare_with_base(base, eco):
    # Each chain of the revision must have the base's flops, in the base's order,
    # with the same inversions to each flop and to the scan_out port
    errors = []
    for port in sorted(set(base) | set(eco)):
        before, after = base.get(port), eco.get(port)
        where = f"chain from scan_in[{port}]"
        if before is None or after is None:
            errors.append(f"{where}: only the {'base' if after is None else 'revision'} has it")
            continue
        if before.error or after.error:
            # Ports that no chain uses stop alike in both
            if before.error != after.error or before.flops != after.flops:
                errors.append(f"{where}: the base's {describe_end(before)}; the revision's {describe_end(after)}")
            continue
        if len(before.flops) != len(after.flops):
            errors.append(f"{where}: {len(before.flops)} flops in the base, {len(after.flops)} in the revision")
        if before.flops != after.flops:
            errors.append(f"{where}: {first_difference(before.flops, after.flops, 'the base', 'the revision')}")
        elif before.parities != after.parities:
            index = next(i for i, (a, b) in enumerate(zip(before.parities, after.parities)) if a != b)
            errors.append(f"{where}: the data reaching flop {index} ({after.flops[index]}) is inverted "
                          f"{before.parities[index]} times (mod 2) in the base and {after.parities[index]} "
                          f"in the revision")
        if (before.end, before.end_parity) != (after.end, after.end_parity):
            errors.append(f"{where}: ends at {before.end} with {before.end_parity} inversions (mod 2) in the base, "
                          f"{after.end} with {after.end_parity} in the revision")
    return errors


def describe_end(trace):
    # How a traced chain ends
    if trace.error:
        return f"trace stops after {len(trace.flops)} flops: {trace.error}"
    return f"chain of {len(trace.flops)} flops ends at {trace.end}"


def first_difference(first, second, first_label, second_label):
    # Describe where two flop sequences part
    for index, (a, b) in enumerate(zip(first, second)):
        if a != b:
            return f"flop {index} is {a} in {first_label} and {b} in {second_label}"
    return f"{len(first)} flops in {first_label}, {len(second)} in {second_label}"


def build(files, work, jobs):
    # Compile the bench with the netlist
    # The run is short, so compile without optimisation: at -Os a netlist of
    # 70,000 cells took over half an hour.
    object_dir = work / "obj"
    if object_dir.exists():
        shutil.rmtree(object_dir)
    command = [
        "verilator", "--binary", "--timing", "--top-module", TOP,
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
        "-j", str(jobs), "--Mdir", str(object_dir), "-o", "Vscan_flush",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
    ] + [str(path) for path in files]
    log_path = work / "build.log"
    print(f"scan flush: building the simulation, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        print("\n".join(log_path.read_text().splitlines()[-15:]))
        fail(f"the simulation did not build (exit {result.returncode})")
    return object_dir / "Vscan_flush"


def make_stimulus(chains, cycles, seed):
    # Drive each chain with its own random bits, idle ports with 0
    generator = random.Random(seed)
    bits = {chain.port: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    words = []
    for cycle in range(cycles):
        word = 0
        for index, sequence in bits.items():
            word |= sequence[cycle] << index
        words.append(word)
    return bits, words


def find_shift(observed, sent, polarity):
    # Find the edge count at which the sent bits appear, for the report
    for delay in range(len(observed) - 16):
        span = min(len(observed) - delay, len(sent))
        for invert in (polarity, 1 - polarity):
            if all(observed[delay + t] == sent[t] ^ invert for t in range(span)):
                return delay, invert
    return None, None


def main():
    parser = argparse.ArgumentParser(
        description="Trace every scan chain of a netlist through its connections and check it against the "
                    "chain list and, if given, the base revision's chains (same flops, same order, same "
                    "inversions); then shift random bits through every chain and check that each scan_out "
                    "shows them after exactly the chain's length.",
        epilog=CHAIN_LIST_FORMAT, formatter_class=argparse.RawDescriptionHelpFormatter)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=pathlib.Path)
    source.add_argument("--layout", type=pathlib.Path, help="DEF to write the netlist from")
    base = parser.add_mutually_exclusive_group()
    base.add_argument("--base-layout", type=pathlib.Path,
                      help="the base revision's DEF, whose chains the netlist's must equal")
    base.add_argument("--base-netlist", type=pathlib.Path, help="the base revision's netlist, instead of its DEF")
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="chain list")
    parser.add_argument("--expect-chains", type=int, help="fail unless the list has this many chains")
    parser.add_argument("--extra-cycles", type=int, default=256, help="cycles judged beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="build jobs")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "own_checks" / "scan_flush")
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    base_source = args.base_layout or args.base_netlist
    for path in (args.netlist or args.layout, args.chains, base_source):
        if path is not None and not path.is_file():
            fail(f"{path} does not exist")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the kit's cell views cannot be found")

    # Read the chain list
    chains = read_chain_list(args.chains)
    print(f"scan flush: {len(chains)} chains in {args.chains}", flush=True)
    if not chains:
        fail("the chain list has no chain")
    if args.expect_chains is not None and len(chains) != args.expect_chains:
        fail(f"{len(chains)} chains listed, {args.expect_chains} expected")
    ports = [chain.port for chain in chains]
    if len(set(ports)) != len(ports) or not all(0 <= port < PORT_COUNT for port in ports):
        fail(f"chain ports must be distinct and below {PORT_COUNT}: {ports}")
    for chain in chains:
        if chain.length != len(chain.flops):
            fail(f"chain {chain.index}: length {chain.length} given, {len(chain.flops)} flops listed")

    # Trace the chains through the connections, writing the layout's netlist
    label = "revision" if base_source else "design"
    traces, written = trace_design(label, work / "trace", layout=args.layout and args.layout.resolve(),
                                   netlist=args.netlist and args.netlist.resolve(), write_netlist=bool(args.layout))
    netlist = args.netlist.resolve() if args.netlist else written
    errors = compare_with_list(chains, traces, label)

    # Trace the base's chains, and compare the revision's with them
    base_traces = None
    if base_source:
        base_traces, _ = trace_design("base", work / "base_trace",
                                      layout=args.base_layout and args.base_layout.resolve(),
                                      netlist=args.base_netlist and args.base_netlist.resolve())
        errors += compare_with_list(chains, base_traces, "base")
        errors += compare_with_base(base_traces, traces)
    for error in errors:
        print(f"scan flush: {error}")
    flops = sum(len(trace.flops) for trace in traces.values())
    compared = "the chain list" + (" and the base's chains" if base_source else "")
    if errors:
        print(f"scan flush: the traced chains differ from {compared} in {len(errors)} ways")
    else:
        print(f"scan flush: {len(traces)} scan_in ports traced, {flops} flops on chains, equal to {compared} "
              f"in {'flops, order and inversions' if base_source else 'flops and order'}", flush=True)

    # Expect each chain's polarity as traced, in the base when given
    # A chain whose trace stopped has failed already; it is judged as if each of
    # its flops inverted, as the kit's scan flops have only QN.
    reference = base_traces if base_source else traces
    for chain in chains:
        trace = reference.get(chain.port)
        if trace is not None and trace.end_parity is not None:
            chain.inverting = trace.end_parity == 1
        else:
            chain.inverting = len(chain.flops) % 2 == 1

    # Read the netlist's cells
    instances = read_netlist_cells(netlist)
    print(f"scan flush: {len(instances)} instances in {netlist}", flush=True)

    # Model the netlist's cells
    cells = set(instances.values()) - {"fakeram_256x128", "fakeregfile_128x64"}
    model_files, missing = write_cell_models(cells, work)
    if missing:
        fail(f"no model for cells {' '.join(missing)}")

    # Build the simulation
    sram_models = sorted((ROOT / "rtl" / "sram").glob("*.sv"))
    files = model_files + sram_models + [netlist, BENCH]
    binary = build(files, work, args.jobs)

    # Shift random bits through every chain
    longest = max(chain.length for chain in chains)
    cycles = longest + args.extra_cycles
    bits, words = make_stimulus(chains, cycles, args.seed)
    stimulus = work / "stimulus.hex"
    response = work / "response.hex"
    stimulus.write_text("".join(f"{word:04x}\n" for word in words))
    if response.exists():
        response.unlink()
    command = [str(binary), f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}",
               "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("scan flush:"):
            print(f"  {line}")
    if result.returncode != 0 or not response.exists():
        print(result.stdout[-2000:])
        fail(f"the simulation failed (exit {result.returncode})")
    lines = response.read_text().split()
    if len(lines) != cycles + 1:
        fail(f"{len(lines)} response lines, {cycles + 1} expected")
    responses = [int(line, 16) for line in lines]

    # Check each scan_out: after t edges it shows the bit sent at t - length
    failures = 0
    for chain in chains:
        sent = bits[chain.port]
        observed = [(word >> chain.port) & 1 for word in responses]
        polarity = 1 if chain.inverting else 0
        mismatches = [t for t in range(chain.length, cycles + 1) if observed[t] != sent[t - chain.length] ^ polarity]
        kind = "inverting" if chain.inverting else "non-inverting"
        summary = f"chain {chain.index:2d} ({chain.clock}, {chain.length} flops, {kind})"
        if not mismatches:
            print(f"scan flush: {summary}: pass, {cycles + 1 - chain.length} bits seen after {chain.length} edges")
            continue
        failures += 1
        delay, invert = find_shift(observed, sent, polarity)
        if delay is None:
            seen = "the sent bits never appear"
        else:
            seen = f"the sent bits appear after {delay} edges{' with the other polarity' if invert != polarity else ''}"
        print(f"scan flush: {summary}: FAIL, {len(mismatches)} wrong bits from edge {mismatches[0]}; {seen}")

    # Report
    if failures or errors:
        fail(f"{failures} of {len(chains)} chains flushed wrongly, {len(errors)} differences from {compared}")
    lengths = sorted(chain.length for chain in chains)
    print(f"scan flush: PASS, {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops flushed, "
          f"equal to {compared}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
