# Modifier lane trial table
import argparse
import hashlib
import re
import sys
from pathlib import Path

from instance_count import count

TARGET = 50000


def synthesis_area(netlist):
    """The cell area that synthesis reported beside the netlist."""
    results = Path(netlist).parent / "results.txt"
    match = re.search(r"^area\s+([\d.]+)", results.read_text(), re.M) if results.exists() else None
    return float(match[1]) if match else None


def lanes(netlist):
    """The NUM_MOD of a trial netlist, from its folder's name."""
    return int(Path(netlist).parent.name)


def main():
    parser = argparse.ArgumentParser(description="Tabulate trial syntheses over NUM_MOD, with instance counts scaled to placement.")
    parser.add_argument("netlists", nargs="+", help="trial netlists, each in a folder named after its NUM_MOD")
    parser.add_argument("--synth", help="the netlist that was placed")
    parser.add_argument("--placed", help="its placed DEF, after scan and repair")
    parser.add_argument("--stamp", help="the floorplan's content stamp, which names the placed netlist's checksum")
    parser.add_argument("--output", required=True, help="the reStructuredText table to write")
    args = parser.parse_args()

    # Measure the growth from synthesis to placement
    growth = None
    placed_from_synth = args.synth and args.placed and Path(args.placed).exists()
    if placed_from_synth and args.stamp:
        digest = hashlib.sha256(Path(args.synth).read_bytes()).hexdigest()
        placed_from_synth = Path(args.stamp).exists() and digest in Path(args.stamp).read_text()
    if placed_from_synth:
        _, synthesized = count(args.synth, "pipit_ssm")
        _, placed = count(args.placed, "pipit_ssm")
        growth = placed / synthesized
        print(f"trial: placement took {synthesized} instances to {placed}, a factor of {growth:.3f}")
    else:
        print("trial: no placement of this netlist, so the counts after placement are left out")

    # Count each trial
    rows = []
    for netlist in sorted(args.netlists, key=lanes):
        kinds, instances = count(netlist, "pipit_ssm")
        area = synthesis_area(netlist)
        logic = kinds["logic"] + kinds["buffer"] + kinds["tie"]
        placed = round(instances * growth) if growth else None
        rows.append([lanes(netlist), instances, logic, kinds["flop"], kinds["clock_gate"], kinds["sram"],
                     f"{area:.0f}" if area else "-", placed if placed else "-"])
        print(f"trial: NUM_MOD={rows[-1][0]}: {instances} instances, {kinds['flop']} flops")

    # Pick the count nearest the planned size
    judged = [row for row in rows if isinstance(row[7], int)] or rows
    column = 7 if isinstance(judged[0][7], int) else 1
    nearest = min(judged, key=lambda row: abs(row[column] - TARGET))

    # Write the table
    header = ["NUM_MOD", "Instances", "Logic cells", "Flops", "Clock gates", "SRAMs", "Cell area (um2)", "After scan and repair"]
    widths = [max(len(str(value)) for value in [name] + [row[at] for row in rows]) for at, name in enumerate(header)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    text = [
        "NUM_MOD trial synthesis",
        "=======================",
        "",
        "Written by scripts/trial_table.py from the trial syntheses (make trial), at the slow corner.",
        "Instances leave out taps and fill. After scan and repair scales each count by the growth",
        "that placement gave the default build" + (f" ({growth:.3f})." if growth else ", which was not measured."),
        "",
        *lines,
        "",
        f"The count nearest the planned {TARGET:,} is {nearest[column]:,}, at NUM_MOD = {nearest[0]}.",
        "",
    ]
    Path(args.output).write_text("\n".join(text))
    print(f"trial: wrote {args.output}; nearest {TARGET} at NUM_MOD={nearest[0]}")


if __name__ == "__main__":
    sys.exit(main())
