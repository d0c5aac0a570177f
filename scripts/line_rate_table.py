#!/usr/bin/env python3
"""Table of line-rate runs: each run's windows, figure and probe counts.

Reads the bench logs of the line-rate run (one per design variant) and prints,
for each, the figure ``line_rate_decisions_per_kcycle``, every window's
decisions in its cycles, the streams off their rate, the overflows over the
run, and the wheel-scan probe's line where the variant has one. A log with no
figure, or a window line that does not parse, is reported and makes the script
exit 1: nothing is left out silently.

Usage: scripts/line_rate_table.py NAME=RUN.log [NAME=RUN.log ...] [--output FILE]
"""

import argparse
import re
import sys

WINDOW = re.compile(r"line_rate: (?:(?P<window>.*): )?(?P<decisions>\d+) decisions in (?P<cycles>\d+) cycles")
OFF_RATE = re.compile(r"(?P<count>\d+) streams? off (?:their|its) rate")
OVERFLOWS = re.compile(r"(?:full line over the run|places over the set): .*overflows (?P<count>\d+)")
FIGURE = re.compile(r"^FIGURE line_rate_decisions_per_kcycle (?P<value>\d+)")
PROBE = re.compile(r"^PROBE scan variant (?P<text>.*)$")


def read_run(path):
    """The figure, windows, streams off rate, overflows and probe line of one log."""
    result = {"figure": None, "windows": [], "off": [], "overflows": None, "probe": None, "errors": 0}
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            text = re.sub(r"^\[\d+ ps\] ", "", line)
            match = FIGURE.match(text)
            if match:
                result["figure"] = int(match.group("value"))
                continue
            match = PROBE.match(text)
            if match:
                result["probe"] = match.group("text")
                continue
            if text.startswith("ERROR"):
                result["errors"] += 1
            if "decisions in" in text and text.startswith("line_rate:"):
                match = WINDOW.search(text)
                if not match:
                    raise ValueError(f"{path}: window line not parsed: {text}")
                result["windows"].append(((match.group("window") or "first phase").strip(), int(match.group("decisions")),
                                          int(match.group("cycles"))))
                off = OFF_RATE.search(text)
                if off:
                    result["off"].append(int(off.group("count")))
            match = OVERFLOWS.search(text)
            if match:
                result["overflows"] = (result["overflows"] or 0) + int(match.group("count"))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", metavar="NAME=LOG")
    parser.add_argument("--output")
    args = parser.parse_args()

    lines = []
    status = 0
    for item in args.runs:
        if "=" not in item:
            parser.error(f"not NAME=LOG: {item}")
        name, path = item.split("=", 1)
        try:
            run = read_run(path)
        except (OSError, ValueError) as error:
            lines.append(f"{name}: FAIL, {error}")
            status = 1
            continue
        if run["figure"] is None:
            lines.append(f"{name}: FAIL, no figure in {path}")
            status = 1
            continue
        lines.append(f"{name}: figure {run['figure']}, overflows {run['overflows']} over the run, "
                     f"{run['errors']} error lines")
        for window, decisions, cycles in run["windows"]:
            lines.append(f"    {window}: {decisions} in {cycles}")
        if run["off"]:
            lines.append(f"    streams off their rate, by window: {', '.join(str(count) for count in run['off'])}")
        if run["probe"]:
            lines.append(f"    probe: {run['probe']}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
