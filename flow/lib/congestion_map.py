# Global route congestion map
import argparse
import collections
import pathlib
import re
import struct
import sys
import zlib

# Colours from no use to full, then a fixed red beyond it
RAMP = [(0.0, (20, 20, 60)), (0.4, (30, 110, 200)), (0.7, (240, 220, 40)), (1.0, (250, 120, 20))]
OVERFULL = (230, 20, 20)
MACRO = (90, 90, 90)


def read_directions(lef_path):
    # Read each routing layer's preferred direction from the technology LEF
    directions = {}
    layer = None
    for line in pathlib.Path(lef_path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            layer = fields[1]
        elif len(fields) >= 2 and fields[0] == "DIRECTION" and layer:
            directions[layer] = fields[1]
    return directions


def read_def(def_path, directions):
    # Read the die, the track pitch of each layer along its direction, and the macros
    units = 1000
    die = None
    tracks = collections.defaultdict(list)
    macros = []
    in_components = False
    for line in open(def_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "UNITS":
            units = int(fields[3])
        elif fields[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif fields[0] == "TRACKS":
            axis, step, layer = fields[1], int(fields[6]), fields[8]
            # Horizontal wires run on tracks placed along y
            if (directions.get(layer) == "HORIZONTAL") == (axis == "Y"):
                tracks[layer].append(step)
        elif fields[0] == "COMPONENTS":
            in_components = True
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == "COMPONENTS":
            in_components = False
        elif in_components and fields[0] == "-" and len(fields) > 2 and fields[2].startswith("fake"):
            placed = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if placed:
                macros.append((fields[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
    pitches = {layer: min(steps) / len(steps) for layer, steps in tracks.items()}
    return units, die, pitches, macros


def read_adjustments(setup_path):
    # Read the layer adjustments, {LAYER SHARE ...}, from the setup script
    found = re.search(r"set\s+route_layer_adjustments\s+\{([^}]*)\}", pathlib.Path(setup_path).read_text())
    if not found:
        return {}
    words = found.group(1).split()
    return {layer: float(share) for layer, share in zip(words[0::2], words[1::2])}


def read_macro_sizes(lef_paths, units):
    # Read macro sizes from their LEFs, in database units
    sizes = {}
    for path in lef_paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif len(fields) >= 4 and fields[0] == "SIZE" and name:
                sizes[name] = (float(fields[1]) * units, float(fields[3]) * units)
    return sizes


def read_usage(segments_path, tile, directions, columns, rows):
    # Sum wire length per tile and layer from the global route segments
    usage = collections.defaultdict(float)
    for line in open(segments_path):
        fields = line.split()
        if len(fields) != 6:
            continue
        x1, y1, layer1, x2, y2, layer2 = int(fields[0]), int(fields[1]), fields[2], int(fields[3]), int(fields[4]), fields[5]
        if layer1 != layer2:
            continue
        horizontal = y1 == y2
        if directions.get(layer1) != ("HORIZONTAL" if horizontal else "VERTICAL"):
            continue
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        fixed = y1 if horizontal else x1
        fixed_index = fixed // tile
        position = low
        while position < high:
            index = position // tile
            end = min(high, (index + 1) * tile)
            column, row = (index, fixed_index) if horizontal else (fixed_index, index)
            if 0 <= column < columns and 0 <= row < rows:
                usage[(column, row, layer1)] += end - position
            position = end
    return usage


def colour(share):
    # Interpolate the ramp
    if share > 1.0:
        return OVERFULL
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def write_png(path, width, height, pixels):
    # Write an 8-bit RGB PNG without outside libraries
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description="Draw the global routes' use of each layer's tracks, tile by tile "
                                                 "(the fullest layer of each tile), as a PNG, and print the fullest tiles.")
    parser.add_argument("--segments", required=True, help="file of write_global_route_segments")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed stage")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--setup", required=True, help="the block's setup.tcl, for route_layer_adjustments")
    parser.add_argument("--tile", type=float, default=2.16, help="tile side in microns")
    parser.add_argument("--scale", type=int, default=6, help="pixels per tile")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the layout and the routes
    directions = read_directions(args.tech_lef)
    units, die, pitches, macros = read_def(args.def_path, directions)
    if die is None:
        print("congestion map: no DIEAREA in the DEF")
        return 1
    adjust = read_adjustments(args.setup)
    if not adjust:
        print(f"congestion map: no route_layer_adjustments in {args.setup}")
        return 1
    tile = int(round(args.tile * units))
    columns = (die[2] - die[0] + tile - 1) // tile
    rows = (die[3] - die[1] + tile - 1) // tile
    print(f"congestion map: {columns} x {rows} tiles of {args.tile} um, reading {args.segments}", flush=True)
    usage = read_usage(args.segments, tile, directions, columns, rows)

    # Share of each tile's tracks in use, on its fullest layer
    shares = {}
    for (column, row, layer), length in usage.items():
        if layer not in pitches:
            continue
        capacity = (tile / pitches[layer]) * tile * (1.0 - adjust.get(layer, 0.0))
        share = length / capacity if capacity > 0 else float("inf")
        shares[(column, row)] = max(shares.get((column, row), 0.0), share)

    # Mark macro tiles, whose lower layers are blocked
    sizes = read_macro_sizes(args.macro_lef, units)
    macro_tiles = set()
    for master, x, y, orientation in macros:
        width, height = sizes.get(master, (0, 0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        for column in range(int(x // tile), int((x + width) // tile)):
            for row in range(int(y // tile), int((y + height) // tile)):
                macro_tiles.add((column, row))

    # Paint the tiles, north at the top
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            share = shares.get((column, row), 0.0)
            if (column, row) in macro_tiles and share < 0.4:
                pixel = MACRO
            else:
                pixel = colour(share)
            line.extend([pixel] * args.scale)
        pixels.extend([line] * args.scale)
    write_png(args.output, columns * args.scale, rows * args.scale, pixels)

    # Report the fullest tiles
    fullest = sorted(shares.items(), key=lambda item: -item[1])[:5]
    for (column, row), share in fullest:
        print(f"congestion map: tile at {column * args.tile:.1f} {row * args.tile:.1f} um uses {100 * share:.0f}% of its tracks")
    over = sum(1 for share in shares.values() if share > 1.0)
    print(f"congestion map: {over} of {columns * rows} tiles above the estimated capacity (the router counts by gcell edge); wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
