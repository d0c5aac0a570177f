# Placement picture: standard cells coloured by unit, the SRAM macros named,
# and the worst setup path of a timing report drawn through the cells it passes.
#
# The cells are drawn here into a plain RGB raster; ImageMagick's convert then
# adds what needs anti-aliasing (the text, the path's polyline and its markers)
# and writes the PNG with a reduced palette, which keeps the file small.
#
# Usage:
#   place_picture.py --def DESIGN.def --lef TECH.lef --lef CELLS.lef ... \
#       [--path TIMING.txt] --output PICTURE.png [--width 900]
#
# The unit of a cell is the leading part of its flat instance name
# (u_sched.u_ri.count[3]$_DFF_P_ is in u_sched.u_ri): the second level inside
# the two large blocks, the first level elsewhere. Numbered copies of one
# instance (u_st0 ... u_st7, gen_lane[0] ... gen_lane[2]) share a colour.
# Most gates keep the generated name that synthesis gave them (_123456_) and so
# carry no unit in their name: such a gate takes the unit of the cells it
# connects to, read from the DEF's nets, unless --by-name-only is given.
# Cells that later steps added (clock gates and tree, repair and hold buffers)
# are drawn in one neutral colour; tap, fill and decap cells are left out.
import argparse
import collections
import math
import os
import re
import subprocess
import sys
import time

# Blocks large enough to be coloured by their second level
DEEP_BLOCKS = ("u_sched", "u_hdr")

# Unit colours, distinct on white and from each other, given in legend order
PALETTE = [
    (230, 25, 75), (60, 180, 75), (67, 99, 216), (245, 130, 49), (145, 30, 180),
    (66, 212, 244), (240, 50, 230), (191, 239, 69), (0, 0, 117), (70, 153, 144),
    (154, 99, 36), (128, 0, 0), (255, 225, 25), (128, 128, 0), (0, 150, 220),
    (250, 190, 212), (170, 255, 195), (255, 216, 177), (0, 110, 0), (180, 120, 255),
    (255, 120, 120), (220, 190, 255), (200, 160, 0), (100, 60, 160),
]
NEUTRAL = (150, 150, 150)       # inserted buffers and cells with no unit
BACKGROUND = (255, 255, 255)
OUTSIDE_CORE = (238, 238, 238)  # die area outside the rows
DIE_LINE = (0, 0, 0)
CORE_LINE = (120, 120, 120)
MACRO_FILL = (222, 228, 238)
MACRO_LINE = (40, 40, 60)
START_COLOUR_RGB = (0, 176, 0)   # the path's start marker
END_COLOUR_RGB = (224, 0, 0)     # the path's end marker
START_COLOUR = "#%02x%02x%02x" % START_COLOUR_RGB
END_COLOUR = "#%02x%02x%02x" % END_COLOUR_RGB

# LEF classes of cells without logic; the names cover LEFs that lack the class
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP")
PHYSICAL_NAME = re.compile(r"TAPCELL|FILLER|DECAP|ENDCAP", re.IGNORECASE)

# A gate named by synthesis, with no hierarchy in its name
GENERATED_NAME = re.compile(r"^_\d+_$")

# Nets with more pins than this (resets, enables before buffering) say little
# about where a gate belongs, and the scan pins follow the placement, not the unit
MAX_VOTING_NET_PINS = 16
SKIPPED_VOTING_PINS = ("SI", "SE")

# An OpenSTA pin line: edge, then "instance/pin (master)" or "port (in)"
PIN_LINE = re.compile(r"\s[\^v]\s+(\S+)\s+\(([^()]*)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack\s+\((MET|VIOLATED)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# A pin's first shape: LAYER name [MASK n] [SPACING n] ( x y ) ( x y )
PIN_SHAPE = re.compile(r"LAYER\s+\S+(?:\s+[A-Z]+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    # One clear line on stderr and a non-zero exit
    sys.exit(f"place_picture: error: {message}")


def unescape(name):
    # DEF escapes brackets and other specials with a backslash; reports do not
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------- LEF


def read_lefs(paths):
    # Size and class of every macro, and the row site's height
    masters = {}
    site_height = None
    for path in paths:
        macro = None
        site = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                    masters[macro] = {"size": None, "class": ""}
                elif fields[0] == "SITE" and len(fields) > 1 and macro is None:
                    site = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] in (macro, site):
                    macro = None
                    site = None
                elif fields[0] == "CLASS" and macro and not masters[macro]["class"]:
                    masters[macro]["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif fields[0] == "SIZE" and len(fields) >= 4:
                    size = (float(fields[1]), float(fields[3]))
                    if macro and masters[macro]["size"] is None:
                        masters[macro]["size"] = size
                    elif site and site_height is None:
                        site_height = size[1]
    return masters, site_height


# ---------------------------------------------------------------- DEF


def statements(lines, first):
    # Join a section's lines into statements ("- name ... ;"), one at a time
    text = first
    while not text.rstrip().endswith(";"):
        line = next(lines, None)
        if line is None:
            fail(f"the DEF ends inside a statement: {first[:80]}")
        text += " " + line
    return text


def pin_position(text):
    # A pin's placement point moved to the centre of its first shape, turned
    # by the placement's orientation
    placed = PLACEMENT.search(text)
    if not placed:
        return None
    x, y, orient = int(placed.group(2)), int(placed.group(3)), placed.group(4)
    shape = PIN_SHAPE.search(text)
    if shape:
        cx = (int(shape.group(1)) + int(shape.group(3))) / 2
        cy = (int(shape.group(2)) + int(shape.group(4))) / 2
        turned = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
                  "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}
        dx, dy = turned.get(orient, (cx, cy))
        x, y = x + dx, y + dy
    return (x, y)


def read_def(path, read_nets):
    # Stream the DEF once: outline, rows, components, pins and, where asked,
    # each net's connections (its routing, which is most of a routed DEF, is skipped)
    design = {"name": "", "units": 1000, "die": None, "rows": [], "components": {},
              "component_count": 0, "pins": {}, "nets": []}
    section = None
    collecting = None
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                fields = stripped.split()
                keyword = fields[0]
                if keyword == "DESIGN" and len(fields) > 1:
                    design["name"] = fields[1]
                elif keyword == "UNITS":
                    design["units"] = int(fields[3])
                elif keyword == "DIEAREA":
                    numbers = [int(v) for v in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "ROW":
                    # ROW name site x y orient DO nx BY ny STEP sx sy
                    design["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]),
                                           int(fields[9]), int(fields[11]) if len(fields) > 11 else 0))
                elif keyword in ("COMPONENTS", "PINS"):
                    section = keyword
                elif keyword == "NETS":
                    if not read_nets:
                        break
                    section = keyword
                elif keyword in ("SPECIALNETS", "VIAS", "BLOCKAGES", "GROUPS", "REGIONS",
                                 "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES",
                                 "SCANCHAINS", "PINPROPERTIES"):
                    section = "SKIP"
                continue
            if stripped.startswith("END "):
                if section == "PINS" and not read_nets:
                    break
                section = None
                collecting = None
                continue
            if section == "COMPONENTS" and stripped.startswith("-"):
                text = statements(lines, stripped)
                fields = text.split()
                name, master = unescape(fields[1]), fields[2]
                placed = PLACEMENT.search(text)
                design["component_count"] += 1
                if placed:
                    design["components"][name] = (master, int(placed.group(2)), int(placed.group(3)),
                                                  placed.group(4))
                else:
                    design["components"][name] = (master, None, None, None)
            elif section == "PINS" and stripped.startswith("-"):
                text = statements(lines, stripped)
                design["pins"][unescape(text.split()[1])] = pin_position(text)
            elif section == "NETS":
                # Connections come first, up to the first "+" or the closing ";"
                if stripped.startswith("-"):
                    collecting = [stripped]
                    design["nets"].append(collecting)
                elif collecting is not None:
                    collecting.append(stripped)
                else:
                    continue
                if "+" in stripped or stripped.endswith(";"):
                    collecting = None
    return design


# ---------------------------------------------------------------- units


def group_part(part):
    # u_st6 -> (u_st, "6"); gen_lane[2] -> (gen_lane, "[2]"); u_disp -> (u_disp, "")
    indexed = re.match(r"^(.*?)(\[\d+\])$", part)
    if indexed:
        return indexed.group(1), indexed.group(2)
    numbered = re.match(r"^(.*?[A-Za-z_])(\d+)$", part)
    if numbered:
        return numbered.group(1), numbered.group(2)
    return part, ""


def unit_of(name, copies):
    # The unit key of a hierarchical name, or None for a name without hierarchy;
    # copies collects each key's copy numbers for the legend
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] in DEEP_BLOCKS:
        if len(parts) < 3:
            # A register of the block itself, in no sub-unit
            return parts[0]
        base, index = group_part(parts[1])
        key = parts[0] + "." + base
    else:
        base, index = group_part(parts[0])
        key = base
    if index:
        copies[key].add(index)
    return key


def unit_label(key, copies):
    # u_sched.u_st with copies 0..7 -> u_sched.u_st0-7; gen_lane [0]..[2] -> gen_lane[0-2]
    indexes = copies.get(key)
    if not indexes:
        if key in DEEP_BLOCKS:
            return key + ", other"
        return key
    bracketed = all(i.startswith("[") for i in indexes)
    numbers = sorted(int(i.strip("[]")) for i in indexes)
    if len(numbers) == 1:
        span = str(numbers[0])
    elif numbers == list(range(numbers[0], numbers[-1] + 1)):
        span = f"{numbers[0]}-{numbers[-1]}"
    else:
        span = ",".join(str(n) for n in numbers)
    return key + (f"[{span}]" if bracketed else span)


def infer_units(labels, generated, nets):
    # Give each generated gate the unit most of its neighbours have, growing
    # outwards from the named cells one net at a time; returns how many gained one
    neighbours = collections.defaultdict(list)
    for net in nets:
        cells = []
        for instance, pin in CONNECTION.findall(" ".join(net)):
            if instance == "PIN" or pin in SKIPPED_VOTING_PINS:
                continue
            cells.append(unescape(instance))
        if len(cells) < 2 or len(cells) > MAX_VOTING_NET_PINS:
            continue
        for cell in cells:
            if cell in generated:
                neighbours[cell].extend(c for c in cells if c != cell)
    pending = set(generated)
    gained = 0
    while True:
        found = {}
        for cell in pending:
            votes = collections.Counter(labels[c] for c in neighbours.get(cell, ()) if c in labels)
            if votes:
                # Most votes; a tie goes to the first unit by name, so runs repeat
                found[cell] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        labels.update(found)
        pending.difference_update(found)
        gained += len(found)
    return gained


# ---------------------------------------------------------------- timing path


def read_paths(path):
    # Every path of an OpenSTA "report_checks -format full" report, with the
    # pin lines of its data arrival part
    paths = []
    current = None
    arriving = False
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                current = {"start": unescape(line.split()[1]), "end": "", "group": "", "type": "",
                           "pins": [], "slack": None}
                paths.append(current)
                arriving = True
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = unescape(line.split()[1])
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            elif line.startswith("Path Type:"):
                current["type"] = line.split(":", 1)[1].strip()
            elif "data arrival time" in line:
                arriving = False
            elif SLACK_LINE.match(line):
                current["slack"] = float(SLACK_LINE.match(line).group(1))
            elif arriving:
                pin = PIN_LINE.search(line)
                if pin and pin.group(2) != "net":
                    current["pins"].append((unescape(pin.group(1)), pin.group(2)))
    return paths


def worst_path(paths):
    # The setup (max) path with the least slack; reports list groups one by one,
    # so the first path is not always the worst
    setup = [p for p in paths if p["pins"] and p["slack"] is not None and p["type"] in ("max", "")]
    if not setup:
        return None
    return min(setup, key=lambda p: p["slack"])


def path_points(path, design):
    # The path's instances (or ports) in order, from its startpoint on; a clock
    # path printed before the startpoint is left out
    names = []
    for name, kind in path["pins"]:
        if kind in ("in", "out", "inout"):
            names.append(("port", name))
        else:
            names.append(("cell", name.rsplit("/", 1)[0]))
    starts = [i for i, (kind, name) in enumerate(names) if name == path["start"]]
    if starts:
        names = names[starts[0]:]
    points = []
    for kind, name in names:
        if points and points[-1][1] == name:
            continue
        points.append((kind, name))
    located = []
    missing = []
    unplaced = []
    for kind, name in points:
        if kind == "port":
            position = design["pins"].get(name)
            known = name in design["pins"]
        else:
            position = design["centres"].get(name)
            known = name in design["components"]
        if position is not None:
            located.append((name, position))
        elif known:
            unplaced.append(name)
        else:
            missing.append(name)
    for names, what in ((missing, "not in the DEF"), (unplaced, "not placed in the DEF")):
        if names:
            shown = ", ".join(names[:5]) + (" ..." if len(names) > 5 else "")
            fail(f"{len(names)} of the timing path's {len(points)} instances and ports are {what}: {shown}")
    return located


# ---------------------------------------------------------------- drawing


class Raster:
    # A plain RGB picture, filled with rectangles
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.height, y1)
        if x1 <= x0 or y1 <= y0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            at = (y * self.width + x0) * 3
            self.pixels[at:at + len(run)] = run

    def outline(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def write_ppm(self, path):
        with open(path, "wb") as out:
            out.write(b"P6\n%d %d\n255\n" % (self.width, self.height))
            out.write(self.pixels)


def quoted(text):
    # ImageMagick reads % and \ in annotate text as escapes, and @ as a file
    text = text.replace("\\", "\\\\").replace("%", "%%")
    return " " + text if text.startswith("@") else text


def shorten(text, most):
    # Keep a long name's ends
    if len(text) <= most:
        return text
    keep = most - 3
    return text[:keep // 2] + "..." + text[-(keep - keep // 2):]


def display_name(name):
    # Drop the cell-type suffix that synthesis appends to registers
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def macro_labels(names):
    # u_sched.u_st6.u_macro -> st6: the wrapper's name without its u_ prefix
    def short(name, depth):
        parts = name.split(".")
        if len(parts) > 1:
            parts = parts[:-1]
        picked = [re.sub(r"^u_", "", p) for p in parts[-depth:]]
        return ".".join(picked)
    labels = {name: short(name, 1) for name in names}
    counts = collections.Counter(labels.values())
    for name in names:
        if counts[labels[name]] > 1:
            labels[name] = short(name, 2)
    return labels


def sort_components(design, masters):
    # Macros, logic cells (name, box) and a count of the physical-only cells;
    # each placed component's centre is kept for the timing path
    unknown = sorted({c[0] for c in design["components"].values() if c[0] not in masters})
    if unknown:
        fail(f"{len(unknown)} masters not in the LEFs given, e.g. {', '.join(unknown[:3])}")
    units_per_um = design["units"]
    macros = []
    cells = []
    physical = 0
    unplaced = 0
    design["centres"] = {}
    for name, (master, x, y, orient) in design["components"].items():
        info = masters[master]
        if x is None:
            unplaced += 1
            continue
        if info["size"] is None:
            fail(f"master {master} has no SIZE in the LEFs given")
        width, height = info["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + round(width * units_per_um), y + round(height * units_per_um))
        design["centres"][name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if info["class"].startswith("BLOCK"):
            macros.append((name, box))
        elif any(word in info["class"] for word in PHYSICAL_CLASSES) or PHYSICAL_NAME.search(master):
            physical += 1
        else:
            cells.append((name, box))
    return macros, cells, physical, unplaced


class Frame:
    # Die coordinates (database units) to pixels: the die on the left, its top
    # at the top, the legend in a column on the right
    MARGIN = 12
    LEGEND_WIDTH = 290

    def __init__(self, die, width):
        self.x0, self.y0, self.x1, self.y1 = die
        self.width = width
        self.scale = (width - self.LEGEND_WIDTH - 2 * self.MARGIN) / (self.x1 - self.x0)
        die_height = round((self.y1 - self.y0) * self.scale)
        # Tall enough for the legend where the die is wide
        self.height = max(die_height + 2 * self.MARGIN + 1, 700)
        self.legend_x = width - self.LEGEND_WIDTH + 6

    def px(self, x):
        return self.MARGIN + math.floor((x - self.x0) * self.scale)

    def py(self, y):
        return self.MARGIN + math.floor((self.y1 - y) * self.scale)

    def point(self, x, y):
        # Unrounded, for the anti-aliased path
        return (self.MARGIN + (x - self.x0) * self.scale, self.MARGIN + (self.y1 - y) * self.scale)


def draw_layout(raster, frame, design, site_height, cells, macros, labels, colours, counts):
    # Die, core, cells and macros into the raster
    raster.fill(frame.px(frame.x0), frame.py(frame.y1), frame.px(frame.x1), frame.py(frame.y0), OUTSIDE_CORE)
    if design["rows"]:
        # The core is the rows' extent: ROW x y nx ny step
        rows = design["rows"]
        row_height = round((site_height or 0.27) * design["units"])
        left = min(r[0] for r in rows)
        bottom = min(r[1] for r in rows)
        right = max(r[0] + r[2] * max(r[4], 1) for r in rows)
        top = max(r[1] + row_height for r in rows)
        raster.fill(frame.px(left), frame.py(top), frame.px(right), frame.py(bottom), BACKGROUND)
        raster.outline(frame.px(left), frame.py(top), frame.px(right) + 1, frame.py(bottom) + 1, CORE_LINE)

    # Cells: neutral ones first, then the units from the largest, so that
    # small units stay visible; each at least one pixel
    order = {key: i for i, key in enumerate(sorted(colours, key=lambda k: -counts[k]))}
    cells.sort(key=lambda cell: order[labels[cell[0]]] if cell[0] in labels else -1)
    for name, (x0, y0, x1, y1) in cells:
        colour = colours[labels[name]] if name in labels else NEUTRAL
        left, top = frame.px(x0), frame.py(y1)
        raster.fill(left, top, max(frame.px(x1), left + 1), max(frame.py(y0), top + 1), colour)

    # Macros: filled pale and outlined
    for name, (x0, y0, x1, y1) in macros:
        raster.fill(frame.px(x0), frame.py(y1), frame.px(x1), frame.py(y0), MACRO_FILL)
        raster.outline(frame.px(x0), frame.py(y1), frame.px(x1), frame.py(y0), MACRO_LINE, 2)
    raster.outline(frame.px(frame.x0), frame.py(frame.y1), frame.px(frame.x1) + 1, frame.py(frame.y0) + 1,
                   DIE_LINE, 2)


def main():
    parser = argparse.ArgumentParser(
        description="Draw a placed or routed DEF: cells coloured by unit, macros named, "
                    "and the worst setup path of a timing report.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF (repeat)")
    parser.add_argument("--path", help="timing report (OpenSTA report_checks -format full); optional")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--title", help="title line (default: design and DEF file name)")
    parser.add_argument("--time-unit", default="ps", help="time unit of the report, for the legend")
    parser.add_argument("--by-name-only", action="store_true",
                        help="colour only cells whose names carry their unit; skip reading the nets")
    parser.add_argument("--convert", default="convert", help="ImageMagick convert command")
    parser.add_argument("--font", default="DejaVu-Sans", help="ImageMagick font name")
    parser.add_argument("--bold-font", default="DejaVu-Sans-Bold", help="ImageMagick font name for titles")
    args = parser.parse_args()
    started = time.time()
    if args.width < 2 * Frame.LEGEND_WIDTH:
        fail(f"--width {args.width} leaves no room for the die beside the legend; give {2 * Frame.LEGEND_WIDTH} or more")

    # Inputs: the timing report first, since it is small and may be the fault
    path = None
    if args.path:
        path = worst_path(read_paths(args.path))
        if path is None:
            fail(f"no setup timing path in {args.path}")
    masters, site_height = read_lefs(args.lef)
    design = read_def(args.def_path, read_nets=not args.by_name_only)
    if design["component_count"] == 0:
        fail(f"no components in {args.def_path}")
    if design["die"] is None:
        fail(f"no DIEAREA in {args.def_path}")
    macros, cells, physical, unplaced = sort_components(design, masters)
    located = path_points(path, design) if path else None

    # Units by name, then the generated gates by their connections
    copies = collections.defaultdict(set)
    labels = {}
    generated = set()
    for name, _ in cells:
        unit = unit_of(name, copies)
        if unit:
            labels[name] = unit
        elif GENERATED_NAME.match(name):
            generated.add(name)
    named = len(labels)
    gained = 0
    if not args.by_name_only:
        gained = infer_units(labels, generated, design["nets"])
    design["nets"] = None
    counts = collections.Counter(labels.get(name) for name, _ in cells)

    # Colours in legend order: the deep blocks' units, then the others, each by name
    keys = sorted(set(labels.values()),
                  key=lambda k: (0 if k.split(".")[0] in DEEP_BLOCKS else 1, k.split(".")[0],
                                 0 if "." in k else 1, k))
    colours = {key: PALETTE[i % len(PALETTE)] for i, key in enumerate(keys)}
    if len(keys) > len(PALETTE):
        print(f"place_picture: warning: {len(keys)} units share {len(PALETTE)} colours")

    frame = Frame(design["die"], args.width)
    raster = Raster(frame.width, frame.height, BACKGROUND)
    draw_layout(raster, frame, design, site_height, cells, macros, labels, colours, counts)

    # Legend: swatches into the raster, text for ImageMagick, top to bottom
    units_per_um = design["units"]
    texts = []          # (x, y, pointsize, bold, colour, text), top-left anchored
    x = frame.legend_x
    y = Frame.MARGIN
    swatch = 12
    title = args.title or f"{design['name']}: {os.path.basename(args.def_path)}"
    texts.append((x, y, 15, True, "black", title))
    y += 22
    die_text = (f"die {(frame.x1 - frame.x0) / units_per_um:.1f} x {(frame.y1 - frame.y0) / units_per_um:.1f} um, "
                f"{len(cells)} cells, {len(macros)} macros")
    texts.append((x, y, 11, False, "black", die_text))
    y += 16
    bar = round(50 * units_per_um * frame.scale)
    raster.fill(x, y + 5, x + bar, y + 8, DIE_LINE)
    texts.append((x + bar + 6, y, 11, False, "black", "50 um"))
    y += 22
    texts.append((x, y, 12, True, "black", "Units (cells)"))
    y += 18
    for key in keys:
        raster.fill(x, y + 1, x + swatch, y + 1 + swatch, colours[key])
        texts.append((x + swatch + 6, y, 12, False, "black", f"{unit_label(key, copies)}  ({counts[key]})"))
        y += 17
    raster.fill(x, y + 1, x + swatch, y + 1 + swatch, NEUTRAL)
    texts.append((x + swatch + 6, y, 12, False, "black", f"no unit  ({counts[None]})"))
    y += 17
    raster.fill(x, y + 1, x + swatch, y + 1 + swatch, MACRO_FILL)
    raster.outline(x, y + 1, x + swatch, y + 1 + swatch, MACRO_LINE, 2)
    texts.append((x + swatch + 6, y, 12, False, "black", f"SRAM macro  ({len(macros)})"))
    y += 20
    # What "no unit" holds: cells that later steps added (flat names), and
    # generated gates that no named cell reaches
    added = sum(1 for name, _ in cells if name not in labels and name not in generated)
    unreached = len(generated) - gained
    note = [f"No unit: {added} cells added by later steps",
            "(clock gates and tree, repair, hold buffers)"]
    if args.by_name_only:
        note += [f"and {unreached} gates named by synthesis;",
                 "cells coloured by instance name only."]
    else:
        note += [f"and {unreached} gates that reach no named cell.",
                 f"The {len(generated)} gates named by synthesis",
                 "take the unit of the cells they connect to."]
    note += ["Tap, fill and decap cells left out."]
    for text in note:
        texts.append((x, y, 10, False, "gray30", text))
        y += 14
    y += 8
    markers = []        # (x, y, colour): the path's start and end in the legend
    if located:
        group = f" ({path['group']})" if path["group"] else ""
        texts.append((x, y, 12, True, "black", f"Worst setup path{group}"))
        y += 17
        texts.append((x + 22, y, 12, False, "black",
                      f"slack {path['slack']:.2f} {args.time_unit}, {len(located)} cells and ports"))
        sample_y = y + 7
        y += 17
        texts.append((x + 22, y, 11, False, "black", "start " + shorten(display_name(located[0][0]), 38)))
        markers.append((x + 8, y + 7, START_COLOUR))
        y += 15
        texts.append((x + 22, y, 11, False, "black", "end " + shorten(display_name(located[-1][0]), 40)))
        markers.append((x + 8, y + 7, END_COLOUR))
        y += 15
    if y > frame.height:
        fail("the legend does not fit the picture; give a larger --width")

    # ImageMagick's drawing: the path, its markers, the macro names, the legend text
    draw = ["-stroke", "none"]
    if located:
        points = [frame.point(cx, cy) for _, (cx, cy) in located]
        polyline = "polyline " + " ".join(f"{px:.1f},{py:.1f}" for px, py in points)
        # A white casing keeps the black line visible on the dark units
        draw += ["-fill", "none", "-stroke", "white", "-strokewidth", "6", "-draw", polyline,
                 "-stroke", "black", "-strokewidth", "2.5", "-draw", polyline,
                 "-draw", f"line {x},{sample_y} {x + 16},{sample_y}"]
        draw += ["-stroke", "black", "-strokewidth", "1.5"]
        for (px, py), colour in ((points[0], START_COLOUR), (points[-1], END_COLOUR)):
            draw += ["-fill", colour, "-draw", f"circle {px:.1f},{py:.1f} {px + 4.5:.1f},{py:.1f}"]
        for mx, my, colour in markers:
            draw += ["-fill", colour, "-draw", f"circle {mx},{my} {mx + 5},{my}"]
        draw += ["-stroke", "none"]
    # Macro names, centred (gravity center offsets count from the picture's
    # centre) and turned upright where the macro is too narrow for them
    short_names = macro_labels([name for name, _ in macros])
    draw += ["-gravity", "center", "-fill", "black", "-font", args.bold_font, "-pointsize", "12"]
    for name, (x0, y0, x1, y1) in macros:
        label = short_names[name]
        dx = (frame.px(x0) + frame.px(x1)) / 2 - frame.width / 2
        dy = (frame.py(y1) + frame.py(y0)) / 2 - frame.height / 2
        upright = frame.px(x1) - frame.px(x0) < 0.65 * 12 * len(label) + 4
        angle = "270x270" if upright else "0x0"
        draw += ["-annotate", f"{angle}{dx:+.0f}{dy:+.0f}", quoted(label)]
    draw += ["-gravity", "northwest"]
    for tx, ty, pointsize, bold, colour, text in texts:
        draw += ["-font", args.bold_font if bold else args.font, "-fill", colour,
                 "-pointsize", str(pointsize), "-annotate", f"+{tx}+{ty}", quoted(text)]
    render(args, raster, draw, list(colours.values()))

    # Summary
    print(f"place_picture: {args.output}: {frame.width}x{frame.height} px, {os.path.getsize(args.output)} bytes, "
          f"{time.time() - started:.1f} s")
    print(f"place_picture: {len(cells)} cells ({named} by name, {gained} by connection, "
          f"{counts[None]} without unit), {physical} physical cells left out, {unplaced} unplaced, "
          f"{len(macros)} macros")
    if located:
        print(f"place_picture: worst setup path {path['start']} -> {path['end']}, "
              f"slack {path['slack']} {args.time_unit}, {len(located)} points")
    return 0


def render(args, raster, draw, unit_colours):
    # Write the raster, let ImageMagick draw on it, and write the PNG with a
    # fixed palette: the drawn colours and a grey ramp for the text's edges, so
    # that no unit colour is merged into another however few pixels it has
    if os.path.dirname(args.output):
        os.makedirs(os.path.dirname(args.output), exist_ok=True)
    if os.path.exists(args.output):
        # No picture from an earlier run is left behind should this one fail
        os.remove(args.output)
    temporary = args.output + ".tmp.ppm"
    raster.write_ppm(temporary)
    palette = [BACKGROUND, OUTSIDE_CORE, DIE_LINE, CORE_LINE, MACRO_FILL, MACRO_LINE, NEUTRAL,
               START_COLOUR_RGB, END_COLOUR_RGB] + unit_colours
    palette += [(level, level, level) for level in range(0, 256, 8)]
    palette_image = Raster(len(palette), 1, BACKGROUND)
    for i, colour in enumerate(palette):
        palette_image.fill(i, 0, i + 1, 1, colour)
    palette_path = args.output + ".palette.ppm"
    palette_image.write_ppm(palette_path)
    command = [args.convert, temporary, "-font", args.font] + draw
    command += ["+dither", "-remap", palette_path, "-strip", "PNG8:" + args.output]
    try:
        done = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        done = None
    finally:
        os.remove(temporary)
        os.remove(palette_path)
    if done is None:
        fail(f"ImageMagick's {args.convert} was not found")
    if done.returncode != 0 or not os.path.exists(args.output):
        fail(f"{args.convert} failed: {done.stderr.strip()}")


if __name__ == "__main__":
    sys.exit(main())
