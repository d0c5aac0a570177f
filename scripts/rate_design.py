#!/usr/bin/env python3
"""Write the design file of the release 1.1 copy.

The copy is rtl/, tb/ and model/ with eco/rate.patch applied, under build/rate/src.
Its design file is the released one with every source, bench and model path moved
into the copy; the rest (top, clocks, reset, macros, flow, data, specification)
stays as released.

With --released-rtl the design keeps the released RTL and model and takes only the
copy's bench: release 1.0 under the release 1.1 bench, for the line-rate run that
must fail on it. --runs keeps only the named bench runs; --data adds folders
that the copy's bench reads data from; --add-runs adds runs that a probe's patch
gave the copy's bench.

Usage: scripts/rate_design.py --source design.json --copy build/rate/src --output build/rate/design.json
       [--released-rtl] [--runs line_rate ...] [--data FOLDER ...] [--add-runs NAME ...]
"""

import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/", "model/")


def moved(path, copy):
    """The copy's path of a released source, or the path itself if it is not copied."""
    if path.startswith(COPIED):
        return os.path.join(copy, path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--released-rtl", action="store_true",
                        help="keep the released RTL and model; take only the copy's bench")
    parser.add_argument("--runs", nargs="+", help="bench runs to keep, by test name")
    parser.add_argument("--data", nargs="+", default=[], help="data folders that the copy's bench reads")
    parser.add_argument("--add-runs", nargs="+", default=[],
                        help="bench runs that a probe's patch adds to the copy's bench, by test name")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    if not args.released_rtl:
        design["files"] = [moved(path, args.copy) for path in design["files"]]
        design["model"] = moved(design["model"], args.copy)
    bench_files = []
    for path in design["bench"]["files"]:
        if path.startswith("tb/") or not args.released_rtl:
            bench_files.append(moved(path, args.copy))
        else:
            bench_files.append(path)
    design["bench"]["files"] = bench_files

    for name in args.add_runs:
        design["bench"]["plusargs"].append("+test=" + name)

    if args.runs:
        wanted = ["+test=" + name for name in args.runs]
        kept = [plusargs for plusargs in design["bench"]["plusargs"] if plusargs in wanted]
        if len(kept) != len(wanted):
            print("rate_design: a named run is not in the bench: " + " ".join(args.runs), file=sys.stderr)
            return 1
        design["bench"]["plusargs"] = kept

    for folder in args.data:
        if folder not in design["bench"]["data"]:
            design["bench"]["data"].append(folder)

    # every path that the copy names must exist
    missing = [path for path in design["files"] + design["bench"]["files"] + [design["model"]] + design["bench"]["data"]
               if not os.path.exists(path)]
    if missing:
        print("rate_design: missing in the copy: " + ", ".join(missing), file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"rate_design: wrote {args.output} ({len(design['files'])} sources)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
