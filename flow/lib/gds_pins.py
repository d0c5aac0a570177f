# Copy a stream's pin shapes to drawn metal
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(
        description="Copy the top cell's pin shapes from the pin datatype to the drawn datatype of the same "
                    "layer, so that rule decks, which read drawn metal alone, and a parent's wires see them.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    args = parser.parse_args()

    # Read the stream
    layout = db.Layout()
    layout.read(args.input)
    if not layout.has_cell(args.top):
        print(f"gds pins: no cell {args.top} in {args.input}")
        return 1
    top = layout.cell(args.top)

    # Copy each pin layer of the top cell onto its drawn layer
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        drawn = layout.layer(info.layer, args.drawn_datatype)
        count = shapes.size()
        top.shapes(drawn).insert(shapes)
        copied += count
        print(f"gds pins: {count} shapes from {info.layer}/{args.pin_datatype} to {info.layer}/{args.drawn_datatype}")

    # A design without pin shapes is a stream written without pins
    if copied == 0:
        print(f"gds pins: no shapes on datatype {args.pin_datatype} in {args.top}")
        return 1
    layout.write(args.output)
    print(f"gds pins: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
