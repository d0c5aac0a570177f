# Instance count
import argparse
import collections
import sys

from layout_files import cell_kind, read_cells

KINDS = ("logic", "buffer", "tie", "flop", "latch", "clock_gate", "sram", "tap", "fill")


def count(path, top):
    """Instances of each kind in a netlist or a DEF."""
    kinds = collections.Counter(cell_kind(cell) for _, cell in read_cells(path, top))
    # Taps and fill hold no logic, so they are left out of the instance count
    instances = sum(number for kind, number in kinds.items() if kind not in ("tap", "fill"))
    return kinds, instances


def main():
    parser = argparse.ArgumentParser(description="Count the instances of a netlist or a placed DEF by kind.")
    parser.add_argument("design", help="a flat Verilog netlist or a DEF")
    parser.add_argument("--top", default="pipit_ssm")
    parser.add_argument("--srams", type=int, help="the number of SRAMs that the design must hold")
    parser.add_argument("--max", type=int, help="the most instances allowed")
    args = parser.parse_args()

    print(f"instance count: reading {args.design}")
    kinds, instances = count(args.design, args.top)
    for kind in KINDS:
        print(f"  {kind:<11} {kinds[kind]:>8}")
    print(f"  {'instances':<11} {instances:>8}  (taps and fill left out)")

    # Compare with the limits
    faults = []
    if args.srams is not None and kinds["sram"] != args.srams:
        faults.append(f"{kinds['sram']} SRAMs found, {args.srams} expected")
    if args.max is not None and instances > args.max:
        faults.append(f"{instances} instances, over the limit of {args.max}")
    for fault in faults:
        print(f"instance count: FAIL: {fault}")
    if faults:
        sys.exit(1)
    limit = f" (at most {args.max})" if args.max is not None else ""
    print(f"instance count: PASS, {instances} instances{limit}, {kinds['sram']} SRAMs")


if __name__ == "__main__":
    main()
