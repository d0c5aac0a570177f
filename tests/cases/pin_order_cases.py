# Pin order test layouts
# Writes into the folder given (the self-test's work folder) the base (header pins on the east edge's southern half), an ECO with
# them on the south edge's eastern two thirds in the same order counterclockwise,
# and ECOs that each break one rule.
import pathlib
import sys

from def_writer import DIE_WIDTH, def_file

OUT = pathlib.Path(sys.argv[1])

# Header pins in bit order, counterclockwise in both revisions
PINS = ([f"hdr_data[{bit}]" for bit in range(512)]
        + [f"hdr_desc[{bit}]" for bit in range(64)]
        + ["hdr_valid", "hdr_ready"])

# Rows of the core, 2.16 um in from every die edge: the corners lie outside them
ROWS = [
    "ROW ROW_1 asap7sc7p5t 2160 2160 FS DO 3807 BY 1 STEP 54 0 ;",
    "ROW ROW_2 asap7sc7p5t 2160 2430 N DO 3807 BY 1 STEP 54 0 ;",
    "ROW ROW_3 asap7sc7p5t 2160 289170 FS DO 3807 BY 1 STEP 54 0 ;",
]

# Pins that stay where they are: name, direction, layer, x, y
OTHER_PINS = [
    ("clk", "INPUT", "M4", 42, 147804),
    ("scan_in[0]", "INPUT", "M5", 8076, 291558),
    ("ring_out_vld", "OUTPUT", "M4", 42, 150000),
]

# Header rows: the base from 4.14 um up the east edge, the ECO from 74 um along the south edge
BASE_FIRST, BASE_PITCH = 4140, 240
ECO_FIRST, ECO_PITCH = 74000, 230


def pin_line(name, direction, layer, x, y):
    # Draw a 24 x 84 nm shape, across the edge it touches
    if layer in ("M4", "M6"):
        shape = "( -42 -12 ) ( 42 12 )"
    else:
        shape = "( -12 -42 ) ( 12 42 )"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n        + LAYER {layer} {shape}\n        + FIXED ( {x} {y} ) N ;")


def header_place(edge, index):
    # The place of the pin with this index counterclockwise on the edge
    if edge == "east":
        return "M4" if index % 2 == 0 else "M6", DIE_WIDTH - 42, BASE_FIRST + index * BASE_PITCH
    return "M5" if index % 2 == 0 else "M7", ECO_FIRST + index * ECO_PITCH, 42


def write_case(file_name, edge, order=PINS, moved=None, others=OTHER_PINS, drop=None):
    # moved maps a pin to the layer, x and y it takes instead of its place in the row
    lines = list(ROWS)
    pins = []
    for index, name in enumerate(order):
        if name == drop:
            continue
        layer, x, y = (moved or {}).get(name, header_place(edge, index))
        pins.append(pin_line(name, "INPUT" if name == "hdr_ready" else "OUTPUT", layer, x, y))
    pins += [pin_line(*fields) for fields in others]
    lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / file_name).write_text(def_file("pin_order_cases.py", lines))
    print(f"wrote {OUT / file_name}")


# The base and the ECO that keeps every rule
write_case("pin_order_base.def", "east")
write_case("pin_order_eco.def", "south")

# hdr_data[100] at x = 50 um, in the south edge's western third
write_case("pin_order_eco_off_segment.def", "south", moved={"hdr_data[100]": ("M5", 50000, 42)})

# The bus ranked from the south-east corner, as on the east edge: the order
# counterclockwise is reversed
write_case("pin_order_eco_mirrored.def", "south", order=PINS[::-1])

# Two neighbouring bits swapped
swapped = list(PINS)
swapped[5], swapped[6] = swapped[6], swapped[5]
write_case("pin_order_eco_swapped.def", "south", order=swapped)

# hdr_ready 1 um from the south-east corner, east of the core's right end at 207.738 um
write_case("pin_order_eco_corner.def", "south", moved={"hdr_ready": ("M5", DIE_WIDTH - 1000, 42)})

# hdr_desc[7] on the place of hdr_desc[8], on the same layer
desc_8 = header_place("south", PINS.index("hdr_desc[8]"))
write_case("pin_order_eco_overlap.def", "south", moved={"hdr_desc[7]": desc_8})

# hdr_valid left out
write_case("pin_order_eco_missing.def", "south", drop="hdr_valid")

# The clock pin moved 10 um up the west edge
moved_clock = [("clk", "INPUT", "M4", 42, 157804)] + OTHER_PINS[1:]
write_case("pin_order_eco_other_moved.def", "south", others=moved_clock)
