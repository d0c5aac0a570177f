# Pin order test layouts
import pathlib

HERE = pathlib.Path(__file__).resolve().parent
UNITS = 1000
DIE_WIDTH = 600 * UNITS
DIE_HEIGHT = 840 * UNITS
PITCH = 648
FIRST = 10 * UNITS

# Rank the pins from the south-east corner
PINS = (["hdr_valid", "hdr_ready"]
        + [f"hdr_desc[{bit}]" for bit in range(64)]
        + [f"hdr_data[{bit}]" for bit in range(512)])

# Place one pin off its segment in the bad case: x = 150 um lies in the western third
OFF_SEGMENT_PIN = "hdr_data[100]"
OFF_SEGMENT_X = 150 * UNITS


def pin_line(name, edge, position):
    # Draw a 72 x 18 nm shape touching the edge
    direction = "INPUT" if name == "hdr_ready" else "OUTPUT"
    if edge == "east":
        shape = "+ LAYER M4 ( -36 -9 ) ( 36 9 )"
        place = f"+ PLACED ( {DIE_WIDTH - 36} {position} ) N"
    else:
        shape = "+ LAYER M5 ( -9 -36 ) ( 9 36 )"
        place = f"+ PLACED ( {position} 36 ) N"
    return f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL {shape} {place} ;"


def write_case(path, edge, moved=None):
    lines = [
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        "DESIGN pipit_ssm ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {DIE_WIDTH} {DIE_HEIGHT} ) ;",
        f"PINS {len(PINS)} ;",
    ]
    for rank, name in enumerate(PINS):
        if edge == "east":
            position = FIRST + rank * PITCH
        else:
            position = DIE_WIDTH - FIRST - rank * PITCH
        if name == moved:
            position = OFF_SEGMENT_X
        lines.append(pin_line(name, edge, position))
    lines += ["END PINS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    print(f"wrote {path}")


# Write the base, the ECO and the ECO with one pin off its segment
write_case(HERE / "pin_order_base.def", "east")
write_case(HERE / "pin_order_eco.def", "south")
write_case(HERE / "pin_order_eco_off_segment.def", "south", OFF_SEGMENT_PIN)
