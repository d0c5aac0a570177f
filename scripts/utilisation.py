# Core utilisation
import argparse
import sys

from layout_files import cell_kind, read_def, read_lefs


def main():
    parser = argparse.ArgumentParser(description="Cells and SRAMs over the core area of a placed DEF.")
    parser.add_argument("design", help="a placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="a LEF with cell, macro or site sizes (repeat)")
    parser.add_argument("--min", type=float, help="the least utilisation allowed, in percent")
    parser.add_argument("--max", type=float, help="the largest utilisation allowed, in percent")
    args = parser.parse_args()

    print(f"utilisation: reading {args.design}")
    layout = read_def(args.design)
    sizes, sites = read_lefs(args.lef)
    units = layout["units"]

    # Take the core as the rows' bounding box, as the placer does
    if not layout["rows"]:
        print("utilisation: FAIL: the DEF has no rows")
        sys.exit(1)
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up in layout["rows"]:
        if site not in sites:
            print(f"utilisation: FAIL: no LEF gives the size of site {site}")
            sys.exit(1)
        width, height = sites[site]
        left, bottom = min(left, x / units), min(bottom, y / units)
        right, top = max(right, x / units + across * width), max(top, y / units + up * height)
    core = (right - left) * (top - bottom)

    # Add up the cells and SRAMs
    areas = {"cells": 0.0, "taps": 0.0, "srams": 0.0}
    missing = set()
    for _, master in layout["components"]:
        kind = cell_kind(master)
        if kind == "fill":
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        areas["srams" if kind == "sram" else "taps" if kind == "tap" else "cells"] += width * height
    if missing:
        print(f"utilisation: FAIL: no LEF gives the size of {', '.join(sorted(missing)[:5])}")
        sys.exit(1)

    used = areas["cells"] + areas["taps"] + areas["srams"]
    share = 100.0 * used / core
    print(f"  core      {core:12.1f} um2  ({right - left:.2f} x {top - bottom:.2f} um)")
    for name, area in areas.items():
        print(f"  {name:<9} {area:12.1f} um2")
    print(f"  used      {used:12.1f} um2  {share:.1f}%")

    # Compare with the bounds
    if args.min is not None and share < args.min:
        print(f"utilisation: FAIL: {share:.1f}%, under {args.min:g}%")
        sys.exit(1)
    if args.max is not None and share > args.max:
        print(f"utilisation: FAIL: {share:.1f}%, over {args.max:g}%")
        sys.exit(1)
    print(f"utilisation: PASS: {share:.1f}%")


if __name__ == "__main__":
    main()
