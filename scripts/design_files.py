# Design file lists
import argparse
import json
import sys
from pathlib import Path


def ordered(folders):
    """The sources of the folders, packages first since others import them, each group in name order."""
    sources = [path for folder in folders for path in sorted(Path(folder).glob("*.sv"))]
    packages = [str(path) for path in sources if path.name.endswith("_pkg.sv")]
    return packages + [str(path) for path in sources if not path.name.endswith("_pkg.sv")]


def main():
    parser = argparse.ArgumentParser(description="Hold the design description's file lists to the RTL and bench folders, or write them.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="the RTL folder; SRAM models lie below it and are left out")
    parser.add_argument("--bench", nargs="+", default=["model", "tb"], help="the folders of the bench's sources")
    parser.add_argument("--write", action="store_true", help="rewrite the lists instead of checking them")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    wanted = {"files": ordered([args.rtl]), "bench files": ordered(args.bench)}
    listed = {"files": design.get("files", []), "bench files": design.get("bench", {}).get("files", [])}

    # Rewrite the lists
    if args.write:
        design["files"] = wanted["files"]
        design.setdefault("bench", {})["files"] = wanted["bench files"]
        Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
        print(f"design files: wrote {len(wanted['files'])} RTL and {len(wanted['bench files'])} bench files into {args.design}")
        return

    # Compare each list with its folders
    faults = 0
    for key in wanted:
        missing = [name for name in wanted[key] if name not in listed[key]]
        extra = [name for name in listed[key] if name not in wanted[key]]
        for name in missing:
            print(f"design files: {name} is not among the {key}")
        for name in extra:
            print(f"design files: {name} is among the {key} and is not in their folders")
        if not missing and not extra and listed[key] != wanted[key]:
            print(f"design files: the {key} are out of order (packages first, then by name)")
        faults += listed[key] != wanted[key]
    if faults:
        print("design files: FAIL: run scripts/design_files.py --write")
        sys.exit(1)
    print(f"design files: PASS: {len(listed['files'])} RTL and {len(listed['bench files'])} bench files")


if __name__ == "__main__":
    main()
