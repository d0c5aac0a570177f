# Header pin order check
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Header bus pins of the interface description
HEADER_PINS = ([f"hdr_data[{bit}]" for bit in range(512)]
               + [f"hdr_desc[{bit}]" for bit in range(64)]
               + ["hdr_valid", "hdr_ready"])

# Edge segment of each revision, as fractions of the die edge
# The base has the pins on the southern half of the east edge; the ECO moves
# them to the eastern two thirds of the south edge.
SEGMENTS = {
    "base": ("east", 0.0, 0.5),
    "eco": ("south", 1.0 / 3.0, 1.0),
}

# DEF orientations as functions of a point relative to the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Pin:
    def __init__(self, name, box):
        self.name = name
        self.box = box
        self.edge = None
        self.along = None
        self.corner_distance = None


def read_def(path):
    text = path.read_text()

    # Read the units and the die
    units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    units = int(units_match.group(1)) if units_match else 1000
    die_match = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die_match:
        raise ValueError(f"{path}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_match.group(1))]
    die = (min(p[0] for p in points), min(p[1] for p in points),
           max(p[0] for p in points), max(p[1] for p in points))

    # Read the pins' first port: its shape and placement
    pins_match = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not pins_match:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for statement in pins_match.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement[1:].split()[0].replace("\\", "")
        layer = re.search(r"\+\s*LAYER\s+\S+\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not layer or not place:
            pins[name] = None
            continue
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        corners = [ORIENTATIONS[orientation](int(layer.group(i)), int(layer.group(j)))
                   for i, j in ((1, 2), (3, 4))]
        xs = [origin_x + c[0] for c in corners]
        ys = [origin_y + c[1] for c in corners]
        pins[name] = Pin(name, (min(xs), min(ys), max(xs), max(ys)))
    return units, die, pins


def locate(pin, die):
    # Find the die edge the pin shape touches and its place along that edge
    x_low, y_low, x_high, y_high = pin.box
    die_x_low, die_y_low, die_x_high, die_y_high = die
    if x_high >= die_x_high:
        pin.edge = "east"
        pin.along = ((y_low + y_high) / 2, y_low, y_high)
    elif y_low <= die_y_low:
        pin.edge = "south"
        pin.along = ((x_low + x_high) / 2, x_low, x_high)
    elif x_low <= die_x_low:
        pin.edge = "west"
        pin.along = ((y_low + y_high) / 2, y_low, y_high)
    elif y_high >= die_y_high:
        pin.edge = "north"
        pin.along = ((x_low + x_high) / 2, x_low, x_high)

    # Measure along the boundary from the south-east corner
    # The output stage sits in that corner, so both revisions are ranked from it.
    if pin.edge == "east":
        pin.corner_distance = pin.along[0] - die_y_low
    elif pin.edge == "south":
        pin.corner_distance = die_x_high - pin.along[0]


def check_revision(revision, path, output):
    edge, start, end = SEGMENTS[revision]
    print(f"pin order: {revision} revision from {path}", flush=True)
    try:
        units, die, pins = read_def(path)
    except (OSError, ValueError) as error:
        print(f"pin order: {error}")
        return None, 1
    die_x_low, die_y_low, die_x_high, die_y_high = die
    errors = 0

    # Find the segment in database units
    if edge == "east":
        low = die_y_low + start * (die_y_high - die_y_low)
        high = die_y_low + end * (die_y_high - die_y_low)
    else:
        low = die_x_low + start * (die_x_high - die_x_low)
        high = die_x_low + end * (die_x_high - die_x_low)
    print(f"pin order: die {(die_x_high - die_x_low) / units:.3f} x {(die_y_high - die_y_low) / units:.3f} um, "
          f"{edge} edge from {low / units:.3f} to {high / units:.3f} um", flush=True)

    # Check every header pin
    placed = []
    for name in HEADER_PINS:
        pin = pins.get(name)
        if name not in pins:
            print(f"pin order: {name} is missing")
            errors += 1
            continue
        if pin is None:
            print(f"pin order: {name} has no placed shape")
            errors += 1
            continue
        locate(pin, die)
        if pin.edge != edge:
            where = f"on the {pin.edge} edge" if pin.edge else "not on the die edge"
            print(f"pin order: {name} is {where}, not on the {edge} edge")
            errors += 1
            continue
        if pin.along[1] < low or pin.along[2] > high:
            print(f"pin order: {name} at {pin.along[0] / units:.3f} um is off the segment "
                  f"{low / units:.3f} to {high / units:.3f} um of the {edge} edge")
            errors += 1
            continue
        placed.append(pin)

    # Write the order from the south-east corner
    placed.sort(key=lambda pin: pin.corner_distance)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as listing:
        listing.write(f"# Pipit-SSM header pin order, {revision} revision, {edge} edge\n")
        listing.write("# rank, pin, edge, x and y in um, distance from the south-east corner in um\n")
        for rank, pin in enumerate(placed):
            x = (pin.box[0] + pin.box[2]) / 2 / units
            y = (pin.box[1] + pin.box[3]) / 2 / units
            listing.write(f"{rank} {pin.name} {pin.edge} {x:.3f} {y:.3f} {pin.corner_distance / units:.3f}\n")
    print(f"pin order: {len(placed)} of {len(HEADER_PINS)} pins on the segment, order written to {output}")
    return [pin.name for pin in placed], errors


def main():
    parser = argparse.ArgumentParser(
        description="Check that the header pins lie on their edge segment (base: east edge, "
                    "southern half; ECO: south edge, eastern two thirds), that both revisions "
                    "rank the pins in the same order from the south-east corner, and write the order.")
    parser.add_argument("--base", type=pathlib.Path, help="DEF of the base revision")
    parser.add_argument("--eco", type=pathlib.Path, help="DEF of the ECO revision")
    parser.add_argument("--output-dir", type=pathlib.Path, default=ROOT / "build" / "own_checks" / "pin_order")
    args = parser.parse_args()
    if not args.base and not args.eco:
        parser.error("give --base, --eco or both")

    # Check each revision given
    orders = {}
    errors = 0
    for revision, path in (("base", args.base), ("eco", args.eco)):
        if path is None:
            continue
        order, revision_errors = check_revision(revision, path, args.output_dir / f"pin_order_{revision}.txt")
        orders[revision] = order
        errors += revision_errors

    # Compare the order of both revisions
    if args.base and args.eco:
        base_order, eco_order = orders["base"], orders["eco"]
        if base_order is not None and eco_order is not None and base_order != eco_order:
            for rank, (base_name, eco_name) in enumerate(zip(base_order, eco_order)):
                if base_name != eco_name:
                    print(f"pin order: rank {rank} from the corner is {base_name} in the base "
                          f"and {eco_name} in the ECO")
                    break
            else:
                print("pin order: the revisions place different numbers of pins")
            errors += 1
        elif base_order == eco_order:
            print("pin order: both revisions have the same order from the south-east corner")
    else:
        print("pin order: one revision given, order not compared")

    # Report
    if errors:
        print(f"pin order: FAIL, {errors} errors")
        return 1
    print("pin order: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
