# Hand-off view checks
#
# pins:  the abstract's pins, the netlist's ports and the pin order table agree
#        in names and directions, and the abstract and the table in edge, layer
#        and position.
# model: port slacks through the timing model under a wrapper top agree with the
#        block's own flat timing, port by port, in every clocked path group, for
#        setup and hold, with the block timed without the CRPR credit that a
#        model cannot carry; the figure with the credit is printed beside it.
#        The slack lists come from scripts/model_timing.tcl.
#
# Each check prints its findings and one summary line, PASS or FAIL with figures,
# and exits nonzero on a failure or on an input it cannot read.
import argparse
import math
import pathlib
import re
import sys

# Positions of the abstract and the table come from the same shapes; this allows
# for the rounding of the written numbers, in um.
POSITION_TOLERANCE_UM = 0.005

# Port groups for the timing model report
PORT_GROUPS = (
    ("hdr_out", r"hdr_data|hdr_desc|hdr_valid"),
    ("hdr_ready", r"hdr_ready"),
    ("port_control", r"port_start|port_stop|time_tick"),
    ("ring_in", r"ring_in_\w+"),
    ("ring_out", r"ring_out_\w+"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
    ("reset", r"rst_n"),
)


class CheckError(Exception):
    pass


def expand_bits(name, first, last):
    # The bits of a bus declared [first:last], in either order
    return [f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]


def read_text(path, what):
    try:
        return path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read the {what}: {error}")


# ---------------------------------------------------------------------------
# pins

def read_lef(path, top):
    # Read the macro's size and each pin's direction, use, and first shape
    text = read_text(path, "abstract")
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: the macro has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, pin_body, end_name = match.groups()
        if end_name != name:
            raise CheckError(f"{path}: PIN {name} ends as {end_name}")
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        layer = re.search(r"LAYER\s+(\S+)\s*;", pin_body)
        rect = re.search(r"RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", pin_body)
        if not (direction and layer and rect):
            raise CheckError(f"{path}: PIN {name} lacks a direction, layer or shape")
        box = tuple(float(value) for value in rect.groups())
        pins[name] = {
            "direction": direction.group(1).lower(),
            "use": use.group(1).lower() if use else "signal",
            "layer": layer.group(1),
            "box": box,
        }
    if not pins:
        raise CheckError(f"{path}: the macro has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def lef_edge(box, size):
    # The die edge that a pin's shape touches, checked in the order of the table's reader
    x_low, y_low, x_high, y_high = box
    width, height = size
    if x_high >= width:
        return "east"
    if y_low <= 0:
        return "south"
    if x_low <= 0:
        return "west"
    if y_high >= height:
        return "north"
    return "none"


def read_netlist_ports(path, top):
    # Read the top module's port declarations and expand buses to bits
    text = read_text(path, "netlist")
    module = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    port_names = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;",
                             module.group(2), re.M):
        direction, high, low, name = match.groups()
        declared.add(name)
        bits = expand_bits(name, int(high), int(low)) if high is not None else [name]
        for bit in bits:
            ports[bit] = direction
    missing = [name for name in port_names if name not in declared]
    if missing:
        raise CheckError(f"{path}: ports without a declaration: {' '.join(missing[:5])}")
    if not ports:
        raise CheckError(f"{path}: module {top} has no ports")
    return ports


def read_pin_table(path):
    # Read the pin order table: index pin direction edge layer x_um y_um
    lines = read_text(path, "pin order").splitlines()
    die = None
    rows = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            found = re.match(r"#\s*die\s+([0-9.]+)\s+x\s+([0-9.]+)\s+um", line)
            if found:
                die = (float(found.group(1)), float(found.group(2)))
            continue
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 7:
            raise CheckError(f"{path}:{number}: expected 7 fields, found {len(fields)}: {line}")
        index, name, direction, edge, layer, x, y = fields
        if name in rows:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        try:
            rows[name] = {"index": None if index == "-" else int(index), "direction": direction, "edge": edge,
                          "layer": layer, "x": float(x), "y": float(y)}
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable numbers: {line}")
    if die is None:
        raise CheckError(f"{path}: no die size line")
    if not rows:
        raise CheckError(f"{path}: no pins")
    return die, rows


def check_pins(args):
    try:
        size, lef = read_lef(args.lef, args.top)
        netlist = read_netlist_ports(args.netlist, args.top)
        die, table = read_pin_table(args.pins)
    except CheckError as error:
        print(f"view pins: {error}")
        print("view pins: FAIL, an input could not be read")
        return 1

    faults = []
    if abs(size[0] - die[0]) > POSITION_TOLERANCE_UM or abs(size[1] - die[1]) > POSITION_TOLERANCE_UM:
        faults.append(f"the abstract is {size[0]} x {size[1]} um and the pin order's die {die[0]} x {die[1]} um")

    # Names: signal pins in all three, supply pins in the abstract and the table
    lef_signals = {name for name, pin in lef.items() if pin["use"] not in ("power", "ground")}
    lef_supplies = set(lef) - lef_signals
    table_supplies = {name for name, row in table.items() if row["edge"] == "none"}
    table_signals = set(table) - table_supplies
    for label, names, other_label, others in (
            ("abstract", lef_signals, "netlist", set(netlist)),
            ("netlist", set(netlist), "abstract", lef_signals),
            ("abstract", lef_signals, "pin order", table_signals),
            ("pin order", table_signals, "abstract", lef_signals),
            ("abstract supply", lef_supplies, "pin order", table_supplies),
            ("pin order supply", table_supplies, "abstract", lef_supplies)):
        for name in sorted(names - others):
            faults.append(f"{label} pin {name} is not in the {other_label}")

    # Directions, edges, layers and positions
    for name in sorted(set(lef) & set(table)):
        pin = lef[name]
        row = table[name]
        if name in netlist and netlist[name] != pin["direction"]:
            faults.append(f"{name} is {netlist[name]} in the netlist and {pin['direction']} in the abstract")
        if row["direction"] != pin["direction"]:
            faults.append(f"{name} is {row['direction']} in the pin order and {pin['direction']} in the abstract")
        edge = lef_edge(pin["box"], size) if name in lef_signals else "none"
        if row["edge"] != edge:
            faults.append(f"{name} is on the {edge} edge in the abstract and the {row['edge']} edge in the pin order")
        if row["layer"] != pin["layer"]:
            faults.append(f"{name} is on {pin['layer']} in the abstract and {row['layer']} in the pin order")
        x = (pin["box"][0] + pin["box"][2]) / 2
        y = (pin["box"][1] + pin["box"][3]) / 2
        distance = math.hypot(x - row["x"], y - row["y"])
        if distance > POSITION_TOLERANCE_UM:
            faults.append(f"{name} is at ({x:.3f}, {y:.3f}) um in the abstract and ({row['x']:.3f}, "
                          f"{row['y']:.3f}) um in the pin order, {distance:.3f} um apart")

    # The index must follow the boundary without gaps
    indices = sorted(row["index"] for row in table.values() if row["index"] is not None)
    if indices != list(range(len(indices))):
        faults.append("the pin order's indices are not 0 to N-1 without gaps")

    for fault in faults[:args.show]:
        print(f"view pins: {fault}")
    if len(faults) > args.show:
        print(f"view pins: ... and {len(faults) - args.show} more")
    edges = {}
    for row in table.values():
        edges[row["edge"]] = edges.get(row["edge"], 0) + 1
    edge_text = ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items()))
    if faults:
        print(f"view pins: FAIL, {len(faults)} disagreements among {len(lef)} abstract pins, {len(netlist)} netlist "
              f"ports and {len(table)} pin order rows")
        return 1
    print(f"view pins: PASS, {len(lef)} abstract pins ({len(lef_supplies)} supply), {len(netlist)} netlist ports and "
          f"{len(table)} pin order rows agree in names and directions, and abstract and pin order in edge, layer and "
          f"position to {POSITION_TOLERANCE_UM} um ({edge_text})")
    return 0


# ---------------------------------------------------------------------------
# model

def port_group(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, pattern in PORT_GROUPS:
        if re.fullmatch(pattern, base):
            return name
    return base


def read_slacks(path):
    # PORT DIRECTION PATH_GROUP max|min SLACK_PS, one entry per port, group and side
    lines = read_text(path, "slack list").splitlines()
    slacks = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[3] not in ("max", "min"):
            raise CheckError(f"{path}:{number}: unreadable line: {line}")
        port, _, group, side, value = fields
        try:
            slack = float(value)
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable slack: {line}")
        key = (port, group, side)
        if key in slacks:
            raise CheckError(f"{path}:{number}: {port} {group} {side} is listed twice")
        slacks[key] = slack
    if not slacks:
        raise CheckError(f"{path}: no slacks")
    return slacks


def check_model(args):
    # The model cannot carry two things that the block's own timing holds:
    # - the credit for the clock path that a launching register shares with the
    #   reference register of its port's budget (clock reconvergence pessimism
    #   removal, CRPR); so clocked port paths are held to the block timed without
    #   that credit, and the difference with the credit is printed as well;
    # - set_max_delay bounds that ignore clock latency, which the model's arcs,
    #   holding the tree's delay, cannot express; they are printed, not compared.
    clocked = {"compared": 0, "over": 0, "largest": None, "strict_over": 0, "strict_largest": None}
    bounded = {"groups": 0}
    one_sided = 0
    for case in args.case:
        if "=" not in case:
            print(f"model timing: --case wants LABEL=FOLDER, not {case}")
            return 1
        label, folder = case.split("=", 1)
        folder = pathlib.Path(folder)
        try:
            block = read_slacks(folder / "slacks_block.txt")
            model = read_slacks(folder / "slacks_model.txt")
            free = read_slacks(folder / "slacks_block_nocrpr.txt")
        except CheckError as error:
            print(f"model timing: {label}: {error}")
            print("model timing: FAIL, an input could not be read")
            return 1

        # Entries that only one side has: a path the model lost or made up
        for key in sorted(set(block) ^ set(model)):
            side = "block" if key in block else "model"
            print(f"model timing: {label}: {' '.join(key)} is timed only through the {side}")
            one_sided += 1
        for key in sorted(set(block) ^ set(free)):
            print(f"model timing: {label}: {' '.join(key)} is timed with the credit only, or without it only")
            one_sided += 1

        # Compare port by port, and report by port group
        groups = {}
        for key in sorted(set(block) & set(model) & set(free)):
            port, path_group, side = key
            entry = groups.setdefault((port_group(port), path_group, side),
                                      {"ports": 0, "block": math.inf, "model": math.inf, "worst": 0.0,
                                       "strict": 0.0, "over": 0, "strict_over": 0})
            entry["ports"] += 1
            entry["block"] = min(entry["block"], block[key])
            entry["model"] = min(entry["model"], model[key])
            difference = model[key] - free[key]
            strict = model[key] - block[key]
            if abs(difference) > abs(entry["worst"]):
                entry["worst"] = difference
            if abs(strict) > abs(entry["strict"]):
                entry["strict"] = strict
            if abs(difference) > args.tolerance:
                entry["over"] += 1
            if abs(strict) > args.tolerance:
                entry["strict_over"] += 1
        for (group, path_group, side), entry in sorted(groups.items()):
            check = "setup" if side == "max" else "hold"
            where = f"{label} {group} {path_group} {check}"
            head = (f"model timing: {label}: {group:12s} {path_group:10s} {check:5s} {entry['ports']:4d} ports, worst "
                    f"block {entry['block']:9.2f} model {entry['model']:9.2f} ps")
            if path_group == "path_delay":
                bounded["groups"] += 1
                print(f"{head}, largest port difference {entry['strict']:+.2f} ps: not compared (a set_max_delay "
                      f"bound that ignores clock latency)")
                continue
            verdict = "ok" if entry["over"] == 0 else f"OVER on {entry['over']} ports"
            print(f"{head}, largest port difference {entry['worst']:+.2f} ps without the CRPR credit, "
                  f"{entry['strict']:+.2f} ps with it: {verdict}")
            clocked["compared"] += 1
            if entry["over"]:
                clocked["over"] += 1
            if entry["strict_over"]:
                clocked["strict_over"] += 1
            if clocked["largest"] is None or abs(entry["worst"]) > abs(clocked["largest"][0]):
                clocked["largest"] = (entry["worst"], where)
            if clocked["strict_largest"] is None or abs(entry["strict"]) > abs(clocked["strict_largest"][0]):
                clocked["strict_largest"] = (entry["strict"], where)

    if clocked["compared"] == 0:
        print("model timing: FAIL, nothing was compared")
        return 1
    failed = one_sided > 0 or clocked["over"] > 0
    verdict = "FAIL" if failed else "PASS"
    print(f"model timing: {verdict}, {len(args.case)} cases, {clocked['compared']} clocked port group comparisons "
          f"at {args.tolerance:g} ps against the block timed without the CRPR credit: {clocked['over']} over, "
          f"largest {clocked['largest'][0]:+.2f} ps ({clocked['largest'][1]}); {one_sided} entries timed on one "
          f"side only; {bounded['groups']} set_max_delay groups not compared")
    print(f"model timing: against the block's own timing with the CRPR credit, {clocked['strict_over']} of "
          f"{clocked['compared']} comparisons over {args.tolerance:g} ps, largest {clocked['strict_largest'][0]:+.2f} ps "
          f"({clocked['strict_largest'][1]}): "
          + ("not met, the credit that a timing model cannot carry" if clocked["strict_over"] else "met"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views: pins of the abstract, netlist and pin "
                                     "order; port slacks through the timing model against the block's own.")
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="abstract, netlist and pin order agree")
    pins.add_argument("--lef", type=pathlib.Path, required=True)
    pins.add_argument("--netlist", type=pathlib.Path, required=True)
    pins.add_argument("--pins", type=pathlib.Path, required=True, help="pin order table of scripts/pin_table.py")
    pins.add_argument("--top", default="pipit_ssm")
    pins.add_argument("--show", type=int, default=20, help="disagreements to print at most")
    model = commands.add_parser("model", help="port slacks through the timing model against the block's")
    model.add_argument("--case", action="append", required=True,
                       help="LABEL=FOLDER holding slacks_block.txt, slacks_model.txt and "
                            "slacks_block_nocrpr.txt; repeat for each revision, mode and corner")
    model.add_argument("--tolerance", type=float, default=5.0, help="largest difference in ps")
    args = parser.parse_args()
    return check_pins(args) if args.command == "pins" else check_model(args)


if __name__ == "__main__":
    sys.exit(main())
