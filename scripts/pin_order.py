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

# Edge segment of each revision, as fractions of the die edge from its west or south end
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

SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class Pin:
    def __init__(self, name, statement):
        self.name = name
        self.statement = statement
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        self.direction = direction.group(1) if direction else None
        self.shapes = []
        self.box = None
        self.extent = None
        self.layers = []
        self.edge = None
        self.edges = []
        self.low = None
        self.high = None
        self.position = None


def read_def(path):
    # Units, die and pins of a DEF, each pin None without a placed shape (for other scripts)
    units, die, _, pins = read_layout(path)
    return units, die, {name: (pin if pin.box is not None else None) for name, pin in pins.items()}


def read_layout(path):
    # Units, die, core (the rows' bounding box, or None) and every pin of a DEF
    text = path.read_text()

    # Read the units, the die and the rows' bounding box, which is the core
    units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    units = int(units_match.group(1)) if units_match else 1000
    die_match = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die_match:
        raise ValueError(f"{path}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_match.group(1))]
    die = (min(p[0] for p in points), min(p[1] for p in points),
           max(p[0] for p in points), max(p[1] for p in points))
    # A row spans its sites across; its height is the rows' pitch.
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append([int(value) for value in match.groups()])
    core = None
    row_ys = sorted({y for _, y, _, _, _, _ in rows})
    if len(row_ys) > 1:
        pitch = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
        core = (min(x for x, _, _, _, _, _ in rows), row_ys[0],
                max(x + across * step_x for x, _, across, _, step_x, _ in rows),
                max(y + max(up - 1, 0) * step_y for _, y, _, up, _, step_y in rows) + pitch)

    # Read every pin: its statement, and each port's shapes placed on the die
    pins_match = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not pins_match:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for statement in pins_match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ValueError(f"{path}: cannot read the pin statement '{statement[:80]}'")
        name = statement[2:].split()[0].replace("\\", "")
        if name in pins:
            raise ValueError(f"{path}: pin {name} appears twice")
        pin = Pin(name, statement)
        for port in re.split(r"\+\s*PORT\b", statement):
            place = PLACE.search(port)
            shapes = SHAPE.findall(port)
            if not place or not shapes:
                continue
            origin_x, origin_y, orientation = int(place.group(2)), int(place.group(3)), place.group(4)
            for layer, *corner_values in shapes:
                numbers = [int(value) for value in corner_values]
                corners = [ORIENTATIONS[orientation](numbers[0], numbers[1]),
                           ORIENTATIONS[orientation](numbers[2], numbers[3])]
                xs = [origin_x + c[0] for c in corners]
                ys = [origin_y + c[1] for c in corners]
                pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        if pin.shapes:
            # box is the first shape, as the pin table places a pin; extent holds them all
            boxes = [box for _, box in pin.shapes]
            pin.box = boxes[0]
            pin.extent = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                          max(b[2] for b in boxes), max(b[3] for b in boxes))
            pin.layers = sorted({layer for layer, _ in pin.shapes})
        pins[name] = pin
    if len(pins) != int(pins_match.group(1)):
        raise ValueError(f"{path}: PINS says {pins_match.group(1)}, {len(pins)} statements read")
    return units, die, core, pins


def locate(pin, die, box=None):
    # Find the die edge the pin's box (or the box given) touches, its span along
    # that edge, and its place on the boundary counted counterclockwise from the
    # south-west corner. A pin touching two edges is at a corner: edges lists
    # them, and edge is the first.
    x_low, y_low, x_high, y_high = box or pin.box
    die_x_low, die_y_low, die_x_high, die_y_high = die
    width = die_x_high - die_x_low
    height = die_y_high - die_y_low
    pin.edges = [edge for edge, touching in (("east", x_high >= die_x_high), ("south", y_low <= die_y_low),
                                             ("west", x_low <= die_x_low), ("north", y_high >= die_y_high))
                 if touching]
    pin.edge = pin.edges[0] if pin.edges else None
    if pin.edge == "south":
        pin.low, pin.high = x_low, x_high
        pin.position = (x_low + x_high) / 2 - die_x_low
    elif pin.edge == "east":
        pin.low, pin.high = y_low, y_high
        pin.position = width + (y_low + y_high) / 2 - die_y_low
    elif pin.edge == "north":
        pin.low, pin.high = x_low, x_high
        pin.position = width + height + die_x_high - (x_low + x_high) / 2
    elif pin.edge == "west":
        pin.low, pin.high = y_low, y_high
        pin.position = 2 * width + height + die_y_high - (y_low + y_high) / 2


def corner_limits(edge, die, core, clearance, units):
    # The part of the edge that keeps off both corners: the core's span along
    # the edge, or else a given distance from each corner
    die_x_low, die_y_low, die_x_high, die_y_high = die
    along = (die_x_low, die_x_high) if edge in ("south", "north") else (die_y_low, die_y_high)
    if clearance is not None:
        return along[0] + clearance * units, along[1] - clearance * units
    if core is None:
        return None
    return (core[0], core[2]) if edge in ("south", "north") else (core[1], core[3])


def check_revision(revision, path, corner_clearance, output):
    edge, start, end = SEGMENTS[revision]
    print(f"pin order: {revision} revision from {path}", flush=True)
    try:
        units, die, core, pins = read_layout(path)
    except (OSError, ValueError) as error:
        print(f"pin order: {error}")
        return None, 1
    die_x_low, die_y_low, die_x_high, die_y_high = die
    errors = 0

    # Find the segment and the corners' limits in database units
    if edge == "east":
        low = die_y_low + start * (die_y_high - die_y_low)
        high = die_y_low + end * (die_y_high - die_y_low)
    else:
        low = die_x_low + start * (die_x_high - die_x_low)
        high = die_x_low + end * (die_x_high - die_x_low)
    limits = corner_limits(edge, die, core, corner_clearance, units)
    if limits is None:
        print(f"pin order: {path} has no rows to give the core, so the corners cannot be told; "
              f"give --corner-clearance")
        return None, 1
    print(f"pin order: die {(die_x_high - die_x_low) / units:.3f} x {(die_y_high - die_y_low) / units:.3f} um, "
          f"{edge} edge segment from {low / units:.3f} to {high / units:.3f} um, off the corners from "
          f"{limits[0] / units:.3f} to {limits[1] / units:.3f} um", flush=True)

    # Check every header pin
    placed = []
    for name in HEADER_PINS:
        pin = pins.get(name)
        if pin is None:
            print(f"pin order: {name} is missing")
            errors += 1
            continue
        if pin.box is None:
            print(f"pin order: {name} has no placed shape")
            errors += 1
            continue
        wanted = "INPUT" if name == "hdr_ready" else "OUTPUT"
        if pin.direction != wanted:
            print(f"pin order: {name} has direction {pin.direction}, not {wanted}")
            errors += 1
        locate(pin, die, pin.extent)
        if pin.edges != [edge]:
            where = f"on the {' and '.join(pin.edges)} edge{'s' if len(pin.edges) > 1 else ''}" if pin.edges \
                else "not on the die edge"
            print(f"pin order: {name} is {where}, not on the {edge} edge alone")
            errors += 1
            continue
        if pin.low < low or pin.high > high:
            print(f"pin order: {name} from {pin.low / units:.3f} to {pin.high / units:.3f} um is off the segment "
                  f"{low / units:.3f} to {high / units:.3f} um of the {edge} edge")
            errors += 1
            continue
        if pin.low < limits[0] or pin.high > limits[1]:
            print(f"pin order: {name} from {pin.low / units:.3f} to {pin.high / units:.3f} um is on a corner: "
                  f"the {edge} edge is clear of the corners from {limits[0] / units:.3f} "
                  f"to {limits[1] / units:.3f} um")
            errors += 1
            continue
        placed.append(pin)

    # Check that no two pins on the edge overlap on one layer
    on_edge = sorted(placed, key=lambda pin: pin.low)
    for first, second in zip(on_edge, on_edge[1:]):
        shared = set(first.layers) & set(second.layers)
        if second.low < first.high and shared:
            print(f"pin order: {first.name} and {second.name} overlap on {' '.join(sorted(shared))}")
            errors += 1

    # Write the order counterclockwise round the die
    placed.sort(key=lambda pin: pin.position)
    positions = [pin.position for pin in placed]
    if len(set(positions)) != len(positions):
        print(f"pin order: {len(positions) - len(set(positions))} header pins share a place on the boundary")
        errors += 1
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as listing:
        listing.write(f"# Pipit-SSM header pin order, {revision} revision, {edge} edge, counterclockwise\n")
        listing.write("# index, pin, direction, edge, layers, x and y in um, "
                      "place on the boundary counterclockwise from the south-west corner in um\n")
        for index, pin in enumerate(placed):
            x = (pin.extent[0] + pin.extent[2]) / 2 / units
            y = (pin.extent[1] + pin.extent[3]) / 2 / units
            listing.write(f"{index} {pin.name} {pin.direction} {pin.edge} {','.join(pin.layers)} "
                          f"{x:.3f} {y:.3f} {pin.position / units:.3f}\n")
    if placed:
        print(f"pin order: counterclockwise from {placed[0].name} to {placed[-1].name}")
    print(f"pin order: {len(placed)} of {len(HEADER_PINS)} pins on the segment, order written to {output}")
    # Sum up where the row lies and how far it keeps from the corners
    if placed:
        start = min(pin.low for pin in placed) / units
        stop = max(pin.high for pin in placed) / units
        clear = min(min(pin.low - limits[0], limits[1] - pin.high) for pin in placed) / units
        summary = (f"{revision} {len(placed)} on the {edge} edge from {start:.3f} to {stop:.3f} um, "
                   f"{clear:.3f} um inside the corner limits")
    else:
        summary = f"{revision} none on the {edge} edge"
    return ([pin.name for pin in placed], pins, summary), errors


def compare_other_pins(base_pins, eco_pins):
    # Every pin but the header's must be the same statement in both revisions:
    # net, direction, use, shapes, status and place
    header = set(HEADER_PINS)
    errors = 0
    base_names = set(base_pins) - header
    eco_names = set(eco_pins) - header
    for name in sorted(base_names - eco_names):
        print(f"pin order: {name} is in the base, not in the ECO")
        errors += 1
    for name in sorted(eco_names - base_names):
        print(f"pin order: {name} is in the ECO, not in the base")
        errors += 1
    changed = [name for name in sorted(base_names & eco_names)
               if base_pins[name].statement != eco_pins[name].statement]
    for name in changed:
        print(f"pin order: {name} differs from the base:\n    base {base_pins[name].statement[:300]}\n"
              f"    ECO  {eco_pins[name].statement[:300]}")
    errors += len(changed)
    print(f"pin order: {len(base_names & eco_names) - len(changed)} of {len(base_names)} other pins "
          f"unchanged from the base")
    return errors


def main():
    parser = argparse.ArgumentParser(
        description="Check that all 578 header pins lie on their edge segment (base: east edge, "
                    "southern half; ECO: south edge, eastern two thirds), off the corners, that the "
                    "ECO has them in the base's order counterclockwise round the die, that every "
                    "other pin is unchanged from the base, and write the order.")
    parser.add_argument("--base", type=pathlib.Path, help="DEF of the base revision")
    parser.add_argument("--eco", type=pathlib.Path, help="DEF of the ECO revision")
    parser.add_argument("--corner-clearance", type=float,
                        help="least distance in um of a header pin from the die corners along its edge "
                             "(default: the pin lies within the core's span along the edge)")
    parser.add_argument("--output-dir", type=pathlib.Path, default=ROOT / "build" / "own_checks" / "pin_order")
    args = parser.parse_args()
    if not args.base and not args.eco:
        parser.error("give --base, --eco or both")

    # Check each revision given
    results = {}
    errors = 0
    for revision, path in (("base", args.base), ("eco", args.eco)):
        if path is None:
            continue
        result, revision_errors = check_revision(revision, path, args.corner_clearance,
                                                 args.output_dir / f"pin_order_{revision}.txt")
        results[revision] = result
        errors += revision_errors

    # Compare the order of both revisions, and every other pin
    if args.base and args.eco:
        if results["base"] is None or results["eco"] is None:
            print("pin order: a revision could not be read, so the revisions are not compared")
            errors += 1
        else:
            (base_order, base_pins, _), (eco_order, eco_pins, _) = results["base"], results["eco"]
            if base_order != eco_order:
                for index, (base_name, eco_name) in enumerate(zip(base_order, eco_order)):
                    if base_name != eco_name:
                        print(f"pin order: counterclockwise, pin {index} is {base_name} in the base "
                              f"and {eco_name} in the ECO")
                        break
                else:
                    print(f"pin order: the base has {len(base_order)} header pins in order and the ECO "
                          f"{len(eco_order)}")
                errors += 1
            else:
                print(f"pin order: both revisions have the {len(eco_order)} header pins in one order "
                      f"counterclockwise")
            errors += compare_other_pins(base_pins, eco_pins)
    else:
        print("pin order: one revision given, order not compared")

    # Report
    summaries = "; ".join(result[2] for result in results.values() if result is not None)
    if errors:
        print(f"pin order: FAIL, {errors} errors; {summaries}")
        return 1
    compared = ", in one order counterclockwise, other pins unchanged" if len(results) == 2 else ""
    print(f"pin order: PASS, {len(HEADER_PINS)} header pins: {summaries}{compared}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
