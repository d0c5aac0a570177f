#!/usr/bin/env python3
"""Write the design file of a speed grade.

The grade's design file is the design's (design.json) with the core clock's
period and target set to the grade's; everything else (sources, bench, model,
macros, specification) is the same. The bench then runs at the grade's period,
as the sign-off command's bench check applies each clock's period.

Usage: scripts/grade_design.py --source design.json --period-ns 1.0526 --output build/design_950.json
"""

import argparse
import json
import sys

CORE_CLOCK = "clk"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    # Exactly one clock entry names the core clock's port
    cores = [clock for clock in design.get("clocks", []) if clock.get("port") == CORE_CLOCK]
    if len(cores) != 1:
        print(f"grade_design: {args.source} has {len(cores)} entries for the clock {CORE_CLOCK}, not one",
              file=sys.stderr)
        return 1
    cores[0]["period_ns"] = args.period_ns
    cores[0]["target_ns"] = args.period_ns

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: wrote {args.output} with {CORE_CLOCK} at {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
