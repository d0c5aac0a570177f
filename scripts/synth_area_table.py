#!/usr/bin/env python3
"""Synthesised cells, registers and area of design variants, against a reference.

Reads the synthesis tool's summary line (FLOW-040: cells, registers, area) from
each log and prints one line a variant with its difference from the reference
synthesis. A log without that line fails the script: no figure is left out.

Usage: scripts/synth_area_table.py --reference NAME=synth.log NAME=synth.log ... [--output FILE]
"""

import argparse
import re
import sys

SUMMARY = re.compile(r"\[FLOW-040\] (?P<cells>\d+) cells, (?P<registers>\d+) of them registers, area (?P<area>[\d.]+)")


def read_summary(path):
    """Cells, registers and area from a synthesis log."""
    with open(path, errors="replace") as handle:
        for line in handle:
            match = SUMMARY.search(line)
            if match:
                return int(match.group("cells")), int(match.group("registers")), float(match.group("area"))
    raise ValueError(f"no FLOW-040 summary in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, metavar="NAME=LOG")
    parser.add_argument("variants", nargs="+", metavar="NAME=LOG")
    parser.add_argument("--output")
    args = parser.parse_args()

    status = 0
    lines = []
    reference_name, reference_path = args.reference.split("=", 1)
    try:
        base_cells, base_registers, base_area = read_summary(reference_path)
    except (OSError, ValueError) as error:
        print(f"synth_area_table: FAIL, reference: {error}")
        return 1
    lines.append(f"{reference_name}: {base_cells} cells, {base_registers} registers, area {base_area:.1f} um2")
    for item in args.variants:
        name, path = item.split("=", 1)
        try:
            cells, registers, area = read_summary(path)
        except (OSError, ValueError) as error:
            lines.append(f"{name}: FAIL, {error}")
            status = 1
            continue
        lines.append(f"{name}: {cells} cells ({cells - base_cells:+d}), {registers} registers "
                     f"({registers - base_registers:+d}), area {area:.1f} um2 ({area - base_area:+.1f})")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
