# Header port budgets of the revision's SDC, as the timer reads them
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_sdc_check.tcl"

HEADER_OUTPUTS = ([f"hdr_data[{bit}]" for bit in range(512)]
                  + [f"hdr_desc[{bit}]" for bit in range(64)]
                  + ["hdr_valid"])
HEADER_INPUT = "hdr_ready"

# One port delay as the timer writes it back:
#   set_output_delay 612.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {P}] [get_ports {hdr_data[5]}]
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)\[get_ports\s+(\{[^\]]*\}|\S+)\]\s*$")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)\}?\]")
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")
KNOWN_FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay"}


def fail(message):
    print(f"eco sdc check: FAIL, {message}")
    sys.exit(1)


def run_mode(mode, sdc, args, work):
    # Read one mode's SDC in OpenROAD and write back what the timer holds
    work.mkdir(parents=True, exist_ok=True)
    written = work / f"{mode}.written.sdc"
    report = work / f"{mode}.arrivals.txt"
    log_path = work / f"{mode}.log"
    for stale in (written, report):
        if stale.exists():
            stale.unlink()
    environment = dict(os.environ, SDC=str(sdc), SDC_OUT=str(written), REPORT=str(report),
                       LAYOUT=str(args.layout or ""), NETLIST_IN=str(args.netlist or ""))
    log = open(log_path, "w")
    process = subprocess.Popen(["openroad", "-no_init", "-exit", "-threads", "2", str(SCRIPT)],
                               stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=work)
    return process, log, log_path, written, report


def read_arrivals(path):
    # The mean arrival at each corner, the register nearest it, and each reference pin's arrival
    means = {}
    nearest = None
    references = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["mean"] and len(words) == 3:
            means[words[1]] = float(words[2])
        elif words[:1] == ["nearest"] and len(words) == 2:
            nearest = words[1]
        elif words[:1] == ["reference"] and len(words) == 5:
            references.setdefault((words[1], words[2]), {})[words[3]] = float(words[4])
        else:
            fail(f"{path}: cannot read '{line}'")
    return means, nearest, references


def read_delays(path):
    # The -max delays of the header ports, each as (kind, value, clock, edges, reference, flags)
    delays = {}
    unread = []
    header = set(HEADER_OUTPUTS) | {HEADER_INPUT}
    for line in path.read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            unread.append(line)
            continue
        kind, value, options, ports = match.groups()
        names = [name.strip("{}") for name in ports.strip("{}").split()]
        if not header & set(names):
            continue
        clock = CLOCK.search(options)
        reference = REFERENCE.search(options)
        rest = REFERENCE.sub("", CLOCK.sub("", options)).split()
        flags = set(rest)
        if "-min" in flags and "-max" not in flags:
            continue
        edges = {"rise", "fall"} if not flags & {"-rise", "-fall"} else {flag[1:] for flag in flags & {"-rise", "-fall"}}
        entry = (kind, float(value), clock.group(1) if clock else None, edges,
                 reference.group(1) if reference else None, flags - KNOWN_FLAGS)
        for name in names:
            if name in header:
                delays.setdefault(name, []).append(entry)
    return delays, unread


def judge_mode(mode, written, report, args):
    # Hold every header port to its budget, counted from the mean clock arrival
    errors = []
    means, nearest, references = read_arrivals(report)
    delays, unread = read_delays(written)
    for line in unread:
        errors.append((None, f"cannot read the timer's line '{line}'"))
    if not means or all(abs(mean) < 1e-9 for mean in means.values()) or nearest is None:
        errors.append((None, "clk has no propagated clock tree, so there is no mean clock arrival to count from"))

    figures = {"output": [], "input": []}
    for name in HEADER_OUTPUTS + [HEADER_INPUT]:
        kind = "input" if name == HEADER_INPUT else "output"
        budget = args.input_budget if kind == "input" else args.output_budget
        entries = delays.get(name, [])
        covered = set()
        for entry_kind, value, clock, edges, reference, odd_flags in entries:
            covered |= edges
            problems = []
            if entry_kind != kind:
                problems.append(f"an {entry_kind} delay")
            if clock != "clk":
                problems.append(f"clock {clock}")
            if odd_flags:
                problems.append(f"options {' '.join(sorted(odd_flags))}")
            if abs(value - budget) > 0.005:
                problems.append(f"{value:.1f} ps, not {budget:.1f} ps")
            if reference is None:
                problems.append("no reference pin, so it counts from the clock's source, not its mean arrival")
            elif reference != nearest:
                problems.append(f"reference pin {reference}, not the register nearest the mean arrival ({nearest})")
            # The delay seen from the mean arrival at each corner: the value plus
            # the reference pin's own arrival, less the mean
            latency = references.get((reference, "clk"), {}) if reference else {}
            for corner, mean in means.items():
                seen = value + latency.get(corner, 0.0) - mean
                figures[kind].append(seen)
                if abs(seen - budget) > args.tolerance and not problems:
                    problems.append(f"{seen:.2f} ps from the mean arrival at {corner}, more than "
                                    f"{args.tolerance} ps from {budget:.1f} ps")
            if problems:
                errors.append((name, f"-max {kind} delay {'; '.join(problems)}"))
        if covered != {"rise", "fall"}:
            missing = " and ".join(sorted({"rise", "fall"} - covered))
            errors.append((name, f"no -max {kind} delay for {missing}"))

    # Report the figures of the mode
    for kind, count in (("output", len(HEADER_OUTPUTS)), ("input", 1)):
        values = figures[kind]
        if values:
            print(f"eco sdc check: {mode}: {count} header {kind}{'s' if count > 1 else ''}, -max delay from the "
                  f"mean clock arrival {min(values):.2f} to {max(values):.2f} ps over the corners")
    offsets = ", ".join(f"{corner} {references.get((nearest, 'clk'), {}).get(corner, float('nan')) - mean:+.2f} ps"
                        for corner, mean in sorted(means.items()))
    means_text = ", ".join(f"{corner} {mean:.1f} ps" for corner, mean in sorted(means.items()))
    print(f"eco sdc check: {mode}: mean clock arrival {means_text}; register nearest it {nearest} "
          f"({offsets} off the mean)")

    # Name each fault once, with the ports that have it
    grouped = {}
    for name, text in errors:
        grouped.setdefault(text, []).append(name)
    messages = []
    for text, names in grouped.items():
        names = [name for name in names if name]
        if not names:
            messages.append(text)
            continue
        shown = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
        messages.append(f"{text}: {len(names)} port{'s' if len(names) > 1 else ''} ({shown})")
    return messages


def main():
    parser = argparse.ArgumentParser(
        description="Read the revision's SDC of each mode in the timer on a layout with its clock tree, and "
                    "check that every header output has an output delay -max and hdr_ready an input delay "
                    "-max equal to the revision's budgets, counted from the mean clock arrival of clk.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--layout", type=pathlib.Path, help="DEF with the clock tree built")
    source.add_argument("--netlist", type=pathlib.Path, help="Verilog netlist with its clock tree")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        help="a mode's SDC (repeat; func and shift are needed)")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes that must be given")
    parser.add_argument("--output-budget", type=float, default=612.0, help="ps, header outputs")
    parser.add_argument("--input-budget", type=float, default=590.0, help="ps, hdr_ready")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="ps that the delay seen from the mean arrival may differ from the budget, for the "
                             "reference register's own distance from the mean")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "own_checks" / "eco_sdc_check")
    args = parser.parse_args()

    # Check the inputs
    sdcs = {}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if not path:
            fail(f"--sdc {item}: give MODE=FILE")
        sdcs[mode] = pathlib.Path(path).resolve()
    missing = [mode for mode in args.modes if mode not in sdcs]
    if missing:
        fail(f"no SDC given for {' '.join(missing)}")
    design = (args.layout or args.netlist).resolve()
    args.layout = args.layout and design
    args.netlist = args.netlist and design
    for path in [design] + list(sdcs.values()):
        if not path.is_file():
            fail(f"{path} does not exist")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the kit's views cannot be found")

    # Read every mode in an OpenROAD run of its own, side by side
    work = args.work.resolve()
    print(f"eco sdc check: reading {', '.join(f'{mode} {path}' for mode, path in sdcs.items())} on {design}",
          flush=True)
    runs = {mode: run_mode(mode, sdc, args, work) for mode, sdc in sdcs.items()}
    errors = []
    for mode, (process, log, log_path, written, report) in runs.items():
        status = process.wait()
        log.close()
        if status != 0 or not written.exists() or not report.exists():
            print("\n".join(log_path.read_text().splitlines()[-8:]))
            errors.append(f"{mode}: the timer did not read {sdcs[mode]} (exit {status}, log {log_path})")
            continue
        for error in judge_mode(mode, written, report, args):
            errors.append(f"{mode}: {error}")

    # Report
    for error in errors[:40]:
        print(f"eco sdc check: {error}")
    if len(errors) > 40:
        print(f"eco sdc check: and {len(errors) - 40} more")
    if errors:
        fail(f"{len(errors)} errors in {' and '.join(sdcs)}")
    print(f"eco sdc check: PASS, {' and '.join(sdcs)}: {len(HEADER_OUTPUTS)} header outputs at "
          f"{args.output_budget:.1f} ps and {HEADER_INPUT} at {args.input_budget:.1f} ps -max, from the mean "
          f"clock arrival of clk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
