#!/usr/bin/env python3
"""Check that a bench run failed, and failed on its figure.

Used for the line-rate run of the release 1.1 bench on the released RTL, which
must fail: the run must end in BENCH FAIL and print the figure below the bound.
Prints the run's figure, notes and errors. Exits 1 if the run passed, printed no
figure, or printed one at or above the bound.

Usage: scripts/expect_bench_failure.py --log RUN.log --figure NAME --below N
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--figure", required=True)
    parser.add_argument("--below", type=float, required=True)
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"expect_bench_failure: FAIL, no log: {error}")
        return 1

    figure = None
    verdict = None
    for line in lines:
        match = re.match(r"FIGURE (\S+) (\S+)$", line)
        if match and match.group(1) == args.figure:
            figure = float(match.group(2))
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
        if line.startswith("ERROR") or "line_rate:" in line:
            print("  " + line)

    if figure is None:
        print(f"expect_bench_failure: FAIL, the run printed no FIGURE {args.figure}")
        return 1
    if verdict != "BENCH FAIL":
        print(f"expect_bench_failure: FAIL, the run ended in {verdict}, where it must fail")
        return 1
    if figure >= args.below:
        print(f"expect_bench_failure: FAIL, {args.figure} {figure:g} is not below {args.below:g}")
        return 1
    print(f"expect_bench_failure: PASS, the run failed as it must: {args.figure} {figure:g}, below {args.below:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
