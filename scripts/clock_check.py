# Clock insertion delay and skew check
import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
ARRIVALS = ROOT / "scripts" / "clock_arrivals.tcl"
CORNERS = ("ss", "ff")

# Caps of the core clock, in ps
MAX_INSERTION_PS = 350.0
MAX_SKEW_PS = 80.0


def measure(corner, args, work):
    # Run OpenROAD on one corner
    output = work / f"arrivals_{corner}.txt"
    log_path = work / f"arrivals_{corner}.log"
    environment = dict(os.environ)
    environment.update({
        "CLOCK_LAYOUT": str(args.layout.resolve()),
        "CLOCK_SDC": str(args.sdc.resolve()),
        "CLOCK_CORNER": corner,
        "CLOCK_OUTPUT": str(output),
        "CLOCK_NAME": args.clock,
    })
    spef = getattr(args, f"spef_{corner}")
    if spef:
        environment["CLOCK_SPEF"] = str(spef.resolve())
    if args.no_derate:
        environment["CLOCK_NO_DERATE"] = "1"
    if output.exists():
        output.unlink()
    print(f"clock check: measuring at {corner.upper()}, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", str(ARRIVALS)],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=work)
    text = log_path.read_text()
    if result.returncode != 0 or not output.exists() or "Error" in text:
        errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        print("\n".join(errors[-10:] or text.splitlines()[-10:]))
        return None
    return read_arrivals(output)


def read_arrivals(path):
    # Read the sinks, their arrivals and the macros
    time_unit = 1e-12
    port_arrival = 0.0
    sinks = []
    macros = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "time_unit":
            time_unit = float(fields[1])
        elif fields[0] == "port_arrival":
            port_arrival = float(fields[1])
        elif fields[0] == "sink":
            sinks.append((fields[1].replace("\\", ""), fields[2], fields[3]))
        elif fields[0] == "macro":
            macros.append((fields[1].replace("\\", ""), fields[2]))
    return time_unit, port_arrival, sinks, macros


def judge(corner, measured, max_insertion, max_skew):
    time_unit, port_arrival, sinks, macros = measured
    scale = time_unit / 1e-12
    problems = []

    # Convert the arrivals to ps from the clock port
    arrivals = []
    for pin, cell, value in sinks:
        try:
            arrival = (float(value) - port_arrival) * scale
        except ValueError:
            arrival = float("inf")
        if not abs(arrival) < 1e9:
            problems.append(f"{pin} has no clock arrival")
            continue
        arrivals.append((arrival, pin, cell))
    if not arrivals:
        problems.append("no sink found")
        return problems

    # Check that every SRAM's clock pins are sinks
    sink_pins = {pin for _, pin, _ in arrivals}
    for name, master in macros:
        if not any(pin.startswith(name + "/") for pin in sink_pins):
            problems.append(f"SRAM {name} ({master}) has no clock pin among the sinks")

    # Find the insertion delay and the skew
    arrivals.sort()
    earliest = arrivals[0]
    latest = arrivals[-1]
    insertion = latest[0]
    skew = latest[0] - earliest[0]
    macro_count = sum(1 for _, _, cell in arrivals if cell.startswith("fake"))
    print(f"clock check: {corner.upper()}: {len(arrivals)} sinks ({macro_count} SRAM clock pins, "
          f"{len(macros)} SRAMs), port arrival {port_arrival * scale:.1f} ps")
    print(f"clock check: {corner.upper()}: earliest {earliest[0]:.1f} ps at {earliest[1]} ({earliest[2]})")
    print(f"clock check: {corner.upper()}: latest {latest[0]:.1f} ps at {latest[1]} ({latest[2]})")
    print(f"clock check: {corner.upper()}: insertion delay {insertion:.1f} ps (cap {max_insertion:.0f}), "
          f"skew {skew:.1f} ps (cap {max_skew:.0f})")
    SUMMARY.append(f"{corner.upper()} {insertion:.1f} ps insertion and {skew:.1f} ps skew")
    if insertion > max_insertion:
        problems.append(f"insertion delay {insertion:.1f} ps above {max_insertion:.0f} ps")
    if skew > max_skew:
        problems.append(f"skew {skew:.1f} ps above {max_skew:.0f} ps")
    return problems


# The figures of each corner, for the summary line
SUMMARY = []


def main():
    parser = argparse.ArgumentParser(
        description="Measure the clock arrival at every flop and SRAM clock pin of a clock "
                    "(clock gates left out) after clock tree synthesis, at SS and FF, and check "
                    "insertion delay (latest arrival from the clock port) and skew (latest less earliest).")
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="DEF (or OpenROAD database) after clock tree synthesis")
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--spef-ss", type=pathlib.Path, help="parasitics at SS (default: estimated from placement)")
    parser.add_argument("--spef-ff", type=pathlib.Path, help="parasitics at FF (default: estimated from placement)")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--no-derate", action="store_true",
                        help="drop the constraints' timing derates (by default the late derate counts)")
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION_PS, help="cap in ps")
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW_PS, help="cap in ps")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "own_checks" / "clock_check")
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    for path in (args.layout, args.sdc, args.spef_ss, args.spef_ff):
        if path is not None and not path.is_file():
            print(f"clock check: FAIL, {path} does not exist")
            return 1

    # Measure and judge each corner alone
    failures = []
    for corner in CORNERS:
        measured = measure(corner, args, work)
        if measured is None:
            failures.append(f"{corner.upper()}: the measurement failed")
            continue
        for problem in judge(corner, measured, args.max_insertion, args.max_skew):
            print(f"clock check: {corner.upper()}: {problem}")
            failures.append(f"{corner.upper()}: {problem}")

    # Report
    if failures:
        print(f"clock check: FAIL, {len(failures)} problems")
        return 1
    print(f"clock check: PASS, {', '.join(SUMMARY)} (caps {args.max_insertion:.0f} and {args.max_skew:.0f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
