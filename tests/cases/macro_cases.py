# Macro check test layouts
# Writes into the folder given (the self-test's work folder) macro_base.def and its revisions: one that moves only standard cells,
# and one for each way a macro can differ from the base.
import pathlib
import sys

from def_writer import def_file

OUT = pathlib.Path(sys.argv[1])

# Three macros and two standard cells: name, master, status, x, y, orientation
BASE = [
    ("u_hdr.u_tpl0.u_macro", "fakeram_256x128", "FIXED", 85266, 93360, "N"),
    ("u_hdr.u_tpl1.u_macro", "fakeram_256x128", "FIXED", 101986, 93360, "FN"),
    ("u_sched.u_cal0.u_macro", "fakeregfile_128x64", "FIXED", 173330, 255840, "FN"),
    ("u_os.skid_q\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "PLACED", 200000, 4320, "N"),
    ("port_buffer_hdr_ready", "BUFx4_ASAP7_75t_L", "PLACED", 205000, 143640, "FS"),
]


def component(name, master, status, x, y, orientation, split):
    # Write one component, on two lines when split, as some writers do
    if split:
        return f"    - {name} {master}\n      + {status} ( {x} {y} ) {orientation} ;"
    return f"    - {name} {master} + {status} ( {x} {y} ) {orientation} ;"


def write_case(file_name, components, split=False):
    lines = [f"COMPONENTS {len(components)} ;"]
    lines += [component(*fields, split) for fields in components]
    lines.append("END COMPONENTS")
    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / file_name).write_text(def_file("macro_cases.py", lines))
    print(f"wrote {OUT / file_name}")


def changed(index, **fields):
    # The base with one component's fields replaced
    names = ("name", "master", "status", "x", "y", "orientation")
    components = [list(fields_of) for fields_of in BASE]
    for key, value in fields.items():
        components[index][names.index(key)] = value
    return [tuple(fields_of) for fields_of in components]


write_case("macro_base.def", BASE)
# Standard cells moved and resized, statements split over lines: macros unchanged
write_case("macro_eco_same.def", changed(4, master="BUFx6f_ASAP7_75t_L", x=204000), split=True)
write_case("macro_eco_moved.def", changed(1, x=101986 + 54))
write_case("macro_eco_flipped.def", changed(2, orientation="N"))
write_case("macro_eco_master.def", changed(0, master="fakeregfile_128x64"))
write_case("macro_eco_missing.def", BASE[:2] + BASE[3:])
write_case("macro_eco_unfixed.def", changed(0, status="PLACED"))
