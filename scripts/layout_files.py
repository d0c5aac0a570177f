# Netlist and layout readers
import re

MACRO_PREFIXES = ("fakeram", "fakeregfile")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def cell_kind(master):
    """Sort a cell or macro by what it does."""
    if master.startswith(MACRO_PREFIXES):
        return "sram"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith(("DHL", "DLL")):
        return "latch"
    if master.startswith("ICG"):
        return "clock_gate"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


def threshold(master):
    """The threshold flavour of an ASAP7 cell: L, SL, R or SRAM; None for a macro."""
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return match[1] if match else None


def read_def(path):
    """Components, rows, die and units of a DEF file."""
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [int(number) for number in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        site, x, y, across, up = match.groups()
        rows.append((site, int(x), int(y), int(across), int(up)))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    components = []
    if section:
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M):
            components.append((match[1], match[2]))
        if len(components) != int(section[1]):
            raise ValueError(f"{path}: COMPONENTS says {section[1]}, and {len(components)} were read")
    return {"units": units, "die": die, "rows": rows, "components": components}


def read_lefs(paths):
    """Sizes in um of the macros and sites of LEF files."""
    sizes, sites = {}, {}
    for path in paths:
        text = open(path).read()
        for kind, table in (("MACRO", sizes), ("SITE", sites)):
            for match in re.finditer(rf"^\s*{kind}\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
                if size:
                    table[match[1]] = (float(size[1]), float(size[2]))
    return sizes, sites


def read_verilog_cells(path, top=None):
    """(instance, cell) pairs of a flat structural netlist."""
    text = open(path).read()
    if top:
        module = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.M | re.S)
        if not module:
            raise ValueError(f"{path} has no module {top}")
        text = module[0]
    cells = []
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    for match in pattern.finditer(text):
        if match[1] not in keywords:
            cells.append((match[2].lstrip("\\"), match[1]))
    return cells


def read_cells(path, top=None):
    """(instance, cell) pairs of a DEF or a Verilog netlist, by the file's suffix."""
    if path.endswith(".def"):
        return read_def(path)["components"]
    return read_verilog_cells(path, top)
