# Pin order table of a routed layout, for the hand-off
#
# Lists every port of the DEF with its direction, edge, layer and position, and
# numbers the edge pins in their order along the die boundary. The shapes and
# edges are read as the header pin order check reads them (scripts/pin_order.py).
import argparse
import pathlib
import re
import sys

import pin_order

# The boundary is walked counterclockwise from the south-west corner.
EDGE_ORDER = ("south", "east", "north", "west")


def read_pin_kinds(path):
    # Read each pin's direction and the layer of its first shape
    text = path.read_text()
    pins_match = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not pins_match:
        raise ValueError(f"{path}: no PINS section")
    kinds = {}
    for statement in pins_match.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement[1:].split()[0].replace("\\", "")
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        kinds[name] = (direction.group(1).lower() if direction else None,
                       layer.group(1) if layer else None,
                       use.group(1).lower() if use else "signal")
    return kinds


def boundary_offset(edge, x, y, die):
    # Distance along the boundary, counterclockwise from the south-west corner
    x_low, y_low, x_high, y_high = die
    width = x_high - x_low
    height = y_high - y_low
    if edge == "south":
        return x - x_low
    if edge == "east":
        return width + (y - y_low)
    if edge == "north":
        return width + height + (x_high - x)
    return 2 * width + height + (y_high - y)


def build_table(def_path):
    # Read the layout and place each pin on its edge
    units, die, shapes = pin_order.read_def(def_path)
    kinds = read_pin_kinds(def_path)
    rows = []
    errors = []
    for name in sorted(shapes):
        pin = shapes[name]
        direction, layer, use = kinds.get(name, (None, None, None))
        if pin is None or direction is None or layer is None:
            errors.append(f"{name} has no placed shape, direction or layer")
            continue
        pin_order.locate(pin, die)
        x = (pin.box[0] + pin.box[2]) / 2
        y = (pin.box[1] + pin.box[3]) / 2
        supply = use in ("power", "ground")
        if pin.edge is None and not supply:
            errors.append(f"{name} is not on the die edge")
            continue
        rows.append({
            "pin": name,
            "direction": direction,
            "edge": pin.edge if pin.edge else "none",
            "layer": layer,
            "x": (x - die[0]) / units,
            "y": (y - die[1]) / units,
            "offset": boundary_offset(pin.edge, x, y, die) / units if pin.edge else None,
            "use": use,
        })

    # Number the edge pins along the boundary; supply pins have no place on it
    on_edge = sorted((row for row in rows if row["offset"] is not None), key=lambda row: (row["offset"], row["pin"]))
    for index, row in enumerate(on_edge):
        row["index"] = index
    die_um = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return rows, die_um, errors


def write_table(rows, die_um, output):
    with open(output, "w") as table:
        table.write("# Pipit-SSM pin order, written by scripts/pin_table.py from the routed layout\n")
        table.write(f"# die {die_um[0]:.3f} x {die_um[1]:.3f} um; positions are pin centres from the die's "
                    "south-west corner\n")
        table.write("# index: order along the die boundary, counterclockwise from the south-west corner;\n")
        table.write("# supply pins are straps over the die (edge none, no index, position of their first strap)\n")
        table.write("# index pin direction edge layer x_um y_um\n")
        ordered = sorted(rows, key=lambda row: (row.get("index", len(rows)), row["pin"]))
        for row in ordered:
            index = str(row["index"]) if "index" in row else "-"
            table.write(f"{index} {row['pin']} {row['direction']} {row['edge']} {row['layer']} "
                        f"{row['x']:.3f} {row['y']:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pin order table of a routed layout's DEF: pin, "
                                     "direction, edge, layer, position and index along the boundary.")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True, help="DEF of the layout")
    parser.add_argument("--output", type=pathlib.Path, required=True, help="table to write")
    args = parser.parse_args()
    try:
        rows, die_um, errors = build_table(args.def_path)
    except (OSError, ValueError) as error:
        print(f"pin table: {error}")
        return 1
    for error in errors:
        print(f"pin table: {error}")
    if errors:
        print(f"pin table: FAIL, {len(errors)} pins could not be placed on the table")
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    write_table(rows, die_um, args.output)
    edges = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGE_ORDER}
    supplies = sum(1 for row in rows if row["edge"] == "none")
    print(f"pin table: {len(rows)} pins ({', '.join(f'{count} {edge}' for edge, count in edges.items())}, "
          f"{supplies} supply) written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
