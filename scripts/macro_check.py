# Macro placement of a revision against the base
import argparse
import pathlib
import re
import sys

# Masters of the SRAM macros
MACRO_MASTERS = ("fakeram_256x128", "fakeregfile_128x64")

# One component statement: name, master, then its attributes up to the semicolon
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
UNPLACED = re.compile(r"\+\s*UNPLACED\b")


class Macro:
    def __init__(self, name, master, status, x, y, orientation):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orientation = orientation

    def place(self, units):
        return f"{self.status} ({self.x / units:.3f}, {self.y / units:.3f}) um {self.orientation}"


def fail(message):
    print(f"macro check: FAIL, {message}")
    sys.exit(1)


def read_macros(path, masters):
    # Read the units and every component whose master is a macro
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units_match:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")

    # Count every statement, so that a line the reader misses cannot pass unseen
    macros = {}
    statements = 0
    for match in COMPONENT.finditer(section.group(2)):
        statements += 1
        name, master, attributes = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        if master not in masters:
            continue
        if name in macros:
            fail(f"{path}: macro {name} appears twice")
        place = PLACEMENT.search(attributes)
        if place:
            macros[name] = Macro(name, master, place.group(1), int(place.group(2)), int(place.group(3)),
                                 place.group(4))
        elif UNPLACED.search(attributes) or "+" not in attributes:
            macros[name] = Macro(name, master, "UNPLACED", None, None, None)
        else:
            fail(f"{path}: cannot read the placement of macro {name}: {attributes.strip()}")
    if statements != int(section.group(1)):
        fail(f"{path}: COMPONENTS says {section.group(1)}, {statements} statements read")
    return int(units_match.group(1)), macros


def main():
    parser = argparse.ArgumentParser(
        description="Check that every macro of a revision's DEF has the same name, master, placement "
                    "status, location and orientation as in the base revision's DEF.")
    parser.add_argument("--base", type=pathlib.Path, required=True, help="DEF of the base revision")
    parser.add_argument("--eco", type=pathlib.Path, required=True, help="DEF of the revision")
    parser.add_argument("--masters", nargs="+", default=list(MACRO_MASTERS), help="macro masters")
    parser.add_argument("--expect", type=int, default=23, help="macros each revision must have")
    args = parser.parse_args()

    # Read both revisions
    masters = set(args.masters)
    print(f"macro check: base {args.base}", flush=True)
    base_units, base = read_macros(args.base, masters)
    print(f"macro check: revision {args.eco}", flush=True)
    eco_units, eco = read_macros(args.eco, masters)
    if base_units != eco_units:
        fail(f"the base has {base_units} database units a micron and the revision {eco_units}")
    units = base_units

    # Compare every macro of either revision
    errors = []
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            errors.append(f"{name} ({base[name].master}) is missing from the revision")
            continue
        if name not in base:
            errors.append(f"{name} ({eco[name].master}) is not in the base")
            continue
        before, after = base[name], eco[name]
        if after.status == "UNPLACED" or before.status == "UNPLACED":
            errors.append(f"{name} is unplaced (base {before.status}, revision {after.status})")
            continue
        if before.master != after.master:
            errors.append(f"{name} is a {before.master} in the base and a {after.master} in the revision")
        if (before.status, before.x, before.y, before.orientation) != (after.status, after.x, after.y,
                                                                       after.orientation):
            errors.append(f"{name} is {before.place(units)} in the base and {after.place(units)} in the revision")

    # Hold both revisions to the expected number of macros
    for label, macros in (("base", base), ("revision", eco)):
        if args.expect is not None and len(macros) != args.expect:
            errors.append(f"the {label} has {len(macros)} macros, {args.expect} expected")

    # Report
    for error in errors:
        print(f"macro check: {error}")
    counts = ", ".join(f"{sum(1 for m in eco.values() if m.master == master)} {master}" for master in sorted(masters))
    if errors:
        print(f"macro check: FAIL, {len(errors)} difference(s) over {len(base)} base and {len(eco)} revision macros")
        return 1
    print(f"macro check: PASS, {len(eco)} macros ({counts}) with the base's name, master, status, "
          f"location and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
