# Floorplan and scan check

import argparse
import bisect
import glob
import math
import os
import re
import sys

from layout_files import cell_kind

SRAM_AREA = 18820.0
TARGET_UTILISATION = 0.52
ASPECT_RATIO = 1.4
MIN_CHANNEL = 14.0
KEEP_OUT = 20.0
TAP_REACH = 30.0
CLOCK_PIN_REACH = 5.0
PIN_LAYERS = {"M4", "M5", "M6", "M7"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_PIN_LAYERS = {"M9"}

# Placed cells, taps and macros may fill this much of the core, which leaves
# room for the clock tree and hold buffers.
MAX_PLACED_UTILISATION = 0.70

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


def read_lef_sizes(lef_dir):
    sizes = {}
    classes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = plain(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        location = None
        orient = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units)
            orient = place.group(4)
        components[name] = {"master": master, "location": location, "orient": orient}
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = plain(words[1])
        use = re.search(r"\+ USE (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        location = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "location": location}
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        name = plain(words[1])
        connections = [(plain(c), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        nets[name] = connections
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    design["special_layers"] = special_layers

    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)
    design["rows"] = [(int(x) / units, int(y) / units, int(count) * int(step) / units) for x, y, count, step in rows]

    core = re.search(r"# core area \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if core:
        design["core"] = [int(v) / units for v in core.groups()]
    else:
        xs = [r[0] for r in design["rows"]] + [r[0] + r[2] for r in design["rows"]]
        ys = [r[1] for r in design["rows"]]
        design["core"] = [min(xs), min(ys), max(xs), max(ys) + 0.27]
    return design


def read_setup(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{} ")
    return settings


def read_netlist_area(path, sizes, classes):
    area = 0.0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) in sizes and not classes.get(match.group(1), "").startswith("BLOCK"):
                width, height = sizes[match.group(1)]
                area += width * height
    return area


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "scan_in": words[4], "scan_out": words[5], "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
    return chains


def check_outline(design, synth_area):
    x0, y0, x1, y1 = design["core"]
    width, height = x1 - x0, y1 - y0
    aspect = height / width
    report("aspect", abs(aspect - ASPECT_RATIO) <= 0.01 * ASPECT_RATIO,
           f"core {width:.2f} x {height:.2f} um, height over width {aspect:.3f} (target {ASPECT_RATIO})")
    expected = (synth_area + SRAM_AREA) / TARGET_UTILISATION
    report("outline", abs(width * height - expected) <= 0.01 * expected,
           f"core {width * height:.0f} um2 against ({synth_area:.0f} + {SRAM_AREA:.0f}) / {TARGET_UTILISATION} = {expected:.0f} um2")


def macro_boxes(design, sizes, classes):
    boxes = {}
    for name, component in design["components"].items():
        if classes.get(component["master"], "").startswith("BLOCK"):
            width, height = sizes[component["master"]]
            x, y = component["location"]
            boxes[name] = (x, y, x + width, y + height, component["orient"])
    return boxes


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def check_macros(design, boxes):
    x0, y0, x1, y1 = design["core"]
    report("macro count", len(boxes) == 23, f"{len(boxes)} macros")
    bad_orient = [n for n, b in boxes.items() if b[4] not in ("N", "FN")]
    report("macro orientation", not bad_orient, f"R0 or MY only; others: {bad_orient[:5]}")
    outside = [n for n, b in boxes.items() if b[0] < x0 - 1e-6 or b[1] < y0 - 1e-6 or b[2] > x1 + 1e-6 or b[3] > y1 + 1e-6]
    report("macros inside core", not outside, f"outside: {outside[:5]}")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report("macro overlap", not overlaps, f"overlapping pairs: {overlaps[:3]}")

    # Pins face a channel of at least 14 um; the other face abuts a macro or the core edge
    narrow = []
    loose = []
    for name, (bx0, by0, bx1, by1, orient) in boxes.items():
        pin_west = orient == "N"
        if pin_west:
            front = (bx0 - MIN_CHANNEL, by0, bx0, by1)
            back_edge, back_core = bx1, x1
        else:
            front = (bx1, by0, bx1 + MIN_CHANNEL, by1)
            back_edge, back_core = bx0, x0
        if front[0] < x0 - 1e-6 or front[2] > x1 + 1e-6:
            narrow.append(name)
        elif any(overlap(front, other[:4]) for other_name, other in boxes.items() if other_name != name):
            narrow.append(name)
        abutted = abs(back_edge - back_core) < 1e-3
        for other_name, other in boxes.items():
            if other_name == name or min(by1, other[3]) - max(by0, other[1]) <= 1e-6:
                continue
            if abs((other[0] if pin_west else other[2]) - back_edge) < 1e-3:
                abutted = True
        if not abutted:
            loose.append(name)
    report("pin channels", not narrow, f"macros whose pins face less than {MIN_CHANNEL} um: {narrow[:5]}")
    report("back to back", not loose, f"macros whose back neither abuts a macro nor the core edge: {loose[:5]}")


def check_keep_outs(design, boxes):
    x0, y0, x1, y1 = design["core"]
    die_middle = (design["die"][1] + design["die"][3]) / 2.0
    east = [n for n, b in boxes.items() if b[2] > x1 - KEEP_OUT and b[1] < die_middle]
    report("east keep-out", not east, f"macros within {KEEP_OUT} um of the east edge's southern half: {east}")
    south = [n for n, b in boxes.items() if b[1] < y0 + KEEP_OUT and b[2] > x0 + (x1 - x0) / 3.0]
    report("south keep-out", not south, f"macros within {KEEP_OUT} um of the south edge's eastern two thirds: {south}")


def pin_side(design, location):
    dx0, dy0, dx1, dy1 = design["die"]
    x, y = location
    distances = {"west": x - dx0, "east": dx1 - x, "south": y - dy0, "north": dy1 - y}
    return min(distances, key=distances.get)


def check_pins(design, settings):
    die_middle = (design["die"][1] + design["die"][3]) / 2.0
    pins = design["pins"]
    wrong_side = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = pin_side(design, pin["location"])
        if name.startswith(("hdr_",)):
            want = "east"
        elif name.startswith(("ring_", "port_")) or name in ("clk", "ring_clk", "rst_n", "time_tick"):
            want = "west"
        elif name.startswith("scan_") or name == "test_mode":
            want = "north"
        else:
            want = None
        if want and side != want:
            wrong_side.append(f"{name} {side}")
        if name.startswith("hdr_") and pin["location"][1] > die_middle:
            wrong_side.append(f"{name} north of the middle")
    report("pin sides", not wrong_side, f"misplaced: {wrong_side[:5]}")

    far = [n for n in ("clk", "ring_clk", "rst_n") if abs(pins[n]["location"][1] - die_middle) > CLOCK_PIN_REACH]
    report("clock pins", not far, f"more than {CLOCK_PIN_REACH} um from the west edge's middle: {far}")

    # Header bits in the same order as the later south-edge row, south to north
    order = [f"hdr_data[{b}]" for b in range(512)] + [f"hdr_desc[{b}]" for b in range(64)] + ["hdr_valid", "hdr_ready"]
    positions = [pins[n]["location"][1] for n in order]
    ordered = all(a < b for a, b in zip(positions, positions[1:]))
    report("header pin order", ordered, "hdr_data[0] to hdr_ready from south to north")

    allowed = set(settings["pin_layers_horizontal"].split()) | set(settings["pin_layers_vertical"].split())
    layers = {layer for pin in pins.values() if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
    report("pin layers", layers <= PIN_LAYERS and allowed <= PIN_LAYERS,
           f"signal pins on {sorted(layers)}, flow allows {sorted(allowed)}, limit {sorted(PIN_LAYERS)}")
    supply = {layer for pin in pins.values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report("supply pins", supply and supply <= SUPPLY_PIN_LAYERS, f"supply pins on {sorted(supply)}")


def layer_index(name):
    return int(name.lstrip("M"))


def check_layers(design, settings):
    low, high = settings["signal_layers"].split("-")
    clock_low, clock_high = settings["clock_layers"].split("-")
    report("routing layers", layer_index(high) <= 7 and layer_index(clock_high) <= 7 and layer_index(low) >= 1,
           f"signals {low} to {high}, clocks {clock_low} to {clock_high}, limit M7")
    routed = design["routed_layers"] - {"*"}
    report("routed signal layers", routed <= SIGNAL_LAYERS, f"signal wires on {sorted(routed) or 'none yet'}")
    special = design["special_layers"]
    report("grid layers", {"M8", "M9"} <= special, f"supply wires on {sorted(special)}")


def check_taps(design, classes):
    taps_by_row = {}
    cells_by_row = {}
    for name, component in design["components"].items():
        kind = classes.get(component["master"], "")
        if kind.startswith("BLOCK") or component["location"] is None:
            continue
        x, y = component["location"]
        if "WELLTAP" in kind:
            taps_by_row.setdefault(round(y, 3), []).append(x)
        else:
            cells_by_row.setdefault(round(y, 3), []).append(x)
    worst = 0.0
    for y, xs in cells_by_row.items():
        taps = sorted(taps_by_row.get(y, []))
        if not taps:
            worst = math.inf
            break
        for x in xs:
            index = bisect.bisect_left(taps, x)
            nearby = taps[max(0, index - 1):index + 1]
            worst = max(worst, min(abs(tap - x) for tap in nearby))
    report("tap reach", worst <= TAP_REACH, f"farthest cell {worst:.1f} um from a tap in its row (limit {TAP_REACH})")


def check_chains(design, chains, settings):
    components = design["components"]
    nets = design["nets"]
    count = int(settings["scan_chain_count"])
    report("chain count", len(chains) == count, f"{len(chains)} chains, flow asks {count}")

    # Map each pin to its net
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    plain_flops = {n for n, c in components.items() if c["master"].startswith("DFF")}
    first_stages = {n for n in plain_flops if re.search(r"(^|[./])stage1(\$|\[|_reg|$)", n)}
    report("plain flops", plain_flops == first_stages,
           f"{len(plain_flops)} plain flops, {len(first_stages)} of them synchroniser first stages")

    in_chains = [flop for chain in chains for flop in chain["flops"]]
    report("chain cover", sorted(in_chains) == sorted(scan_flops),
           f"{len(in_chains)} flops in chains, {len(scan_flops)} scan flops in the layout")
    ends = [c["flops"][-1] for c in chains if c["flops"] and c["flops"][-1] in first_stages]
    report("chain ends", not ends and not (set(in_chains) & first_stages), f"chains ending on a first stage: {ends}")

    # Trace each flop's clock back to its port through clock gates and buffers
    def clock_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            for component, pin in nets[net]:
                if component == "PIN":
                    return pin
            for component, pin in nets[net]:
                if pin in ("GCLK", "Y"):
                    master = components[component]["master"]
                    net = net_of.get((component, "CLK" if master.startswith("ICG") else "A"))
                    break
            else:
                return None
        return None

    mixed = []
    for chain in chains:
        clocks = {clock_of(flop) for flop in chain["flops"]}
        if clocks != {chain["clock"]}:
            mixed.append((chain["index"], sorted(str(c) for c in clocks)))
    report("chain clocks", not mixed, f"chains whose flops are not all on their clock: {mixed[:3]}")

    lengths = {}
    for chain in chains:
        lengths.setdefault(chain["clock"], []).append(len(chain["flops"]))
    balanced = all(max(v) - min(v) <= 1 for v in lengths.values())
    report("chain balance", balanced and all(c["length"] == len(c["flops"]) for c in chains),
           ", ".join(f"{clock} {min(v)} to {max(v)}" for clock, v in sorted(lengths.items())))

    # Find the pins that a net reaches through buffers and inverters, which repairs
    # add, each with the number of inversions on the way
    def reachable(net):
        reached = {}
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in nets[current]:
                reached.setdefault((component, pin), inversions)
                if pin != "A" or component == "PIN":
                    continue
                master = components[component]["master"]
                if master.startswith(("BUF", "HB", "INV", "CKINV")):
                    frontier.append((net_of.get((component, "Y")), inversions + ("INV" in master)))
        return reached

    def reaches(net, target):
        reached = reachable(net)
        return target in reached and reached[target] % 2 == 0

    # Follow each chain's wiring from scan_in through SI and QN to scan_out
    broken = []
    for chain in chains:
        net = net_of.get(("PIN", chain["scan_in"]))
        for flop in chain["flops"]:
            if not reaches(net, (flop, "SI")):
                broken.append(f"{chain['index']} at {flop}")
                break
            net = net_of.get((flop, "QN"))
        else:
            if not reaches(net, ("PIN", chain["scan_out"])):
                broken.append(f"{chain['index']} at {chain['scan_out']}")
    report("chain wiring", not broken, f"broken chains: {broken[:3]}")

    # Each SE pin is reached from scan_en without inversion
    from_scan_en = reachable(net_of.get(("PIN", "scan_en")))
    unreached = [flop for flop in sorted(scan_flops) if from_scan_en.get((flop, "SE"), 1) % 2 != 0]
    report("scan enable", not unreached, f"{len(unreached)} SE pins not reached from scan_en, such as {unreached[:2]}")


def check_utilisation(design, sizes, classes, routed=False):
    x0, y0, x1, y1 = design["core"]
    used = 0.0
    for component in design["components"].values():
        # a routed layout is filled; fill and decap cells only take up the room left
        if routed and cell_kind(component["master"]) == "fill":
            continue
        width, height = sizes[component["master"]]
        used += width * height
    utilisation = used / ((x1 - x0) * (y1 - y0))
    report("placed utilisation", utilisation <= MAX_PLACED_UTILISATION,
           f"{100 * utilisation:.1f}% of the core (limit {100 * MAX_PLACED_UTILISATION:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--lef-dir", help="the kit's LEF folder; default $FLOW_HOME/platforms/asap7/lef")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is a routed, filled layout: leave fill out of the placed utilisation")
    args = parser.parse_args()
    if args.lef_dir is None:
        if "FLOW_HOME" not in os.environ:
            parser.error("give --lef-dir or set FLOW_HOME")
        args.lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

    print(f"reading {args.lef_dir}", flush=True)
    sizes, classes = read_lef_sizes(args.lef_dir)
    print(f"reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    settings = read_setup(args.setup)
    synth_area = read_netlist_area(args.netlist, sizes, classes)
    chains = read_chains(args.chains)
    boxes = macro_boxes(design, sizes, classes)

    check_outline(design, synth_area)
    check_utilisation(design, sizes, classes, args.routed)
    check_macros(design, boxes)
    check_keep_outs(design, boxes)
    check_pins(design, settings)
    check_layers(design, settings)
    check_taps(design, classes)
    check_chains(design, chains, settings)

    if failures:
        print(f"floorplan check: FAIL: {', '.join(failures)}")
        return 1
    print("floorplan check: PASS, outline, utilisation, macros, keep-outs, pins, layers, taps and scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
