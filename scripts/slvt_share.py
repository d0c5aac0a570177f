# SLVT share of cells
import argparse
import collections
import sys

from layout_files import cell_kind, read_cells, threshold


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells in the SLVT flavour, in a netlist or a DEF.")
    parser.add_argument("design", help="a flat Verilog netlist or a DEF")
    parser.add_argument("--top", default="pipit_ssm")
    parser.add_argument("--max", type=float, default=32.0, help="the largest share allowed, in percent")
    args = parser.parse_args()

    print(f"SLVT share: reading {args.design}")
    flavours = collections.Counter()
    for _, cell in read_cells(args.design, args.top):
        # Count logic cells alone: SRAMs have no flavour, and taps and fill hold no logic
        if cell_kind(cell) in ("sram", "tap", "fill"):
            continue
        flavours[threshold(cell) or "unknown"] += 1

    total = sum(flavours.values())
    if total == 0:
        print("SLVT share: FAIL: no standard cell found")
        sys.exit(1)
    for flavour, number in sorted(flavours.items()):
        print(f"  {flavour:<8} {number:>8}  {100.0 * number / total:5.1f}%")

    # Compare with the limit
    share = 100.0 * flavours["SL"] / total
    if flavours["unknown"]:
        print(f"SLVT share: FAIL: {flavours['unknown']} cells of no known flavour")
        sys.exit(1)
    if share > args.max:
        print(f"SLVT share: FAIL: {share:.1f}% of {total} cells, over {args.max:g}%")
        sys.exit(1)
    print(f"SLVT share: PASS: {share:.1f}% of {total} cells, at most {args.max:g}%")


if __name__ == "__main__":
    main()
