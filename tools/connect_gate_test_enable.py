# Clock gate test enable
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Connect the test enable of every clock gate to the scan enable port.")
    parser.add_argument("netlist", help="netlist written by synthesis")
    parser.add_argument("output", help="netlist with the test enables connected")
    parser.add_argument("--port", default="scan_en", help="scan enable input of the top")
    parser.add_argument("--cell", default="ICG", help="name start of the clock gate cells")
    parser.add_argument("--pin", default="SE", help="test enable pin of the clock gate")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Check that the port exists
    if not re.search(rf"^\s*input\s+{re.escape(args.port)}\s*;", text, re.M):
        sys.exit(f"error: {args.netlist} has no input {args.port}")

    # Rewire the pin inside each clock gate instance
    instance = re.compile(rf"(^\s*{re.escape(args.cell)}\w*\s+\S+\s*\((?:[^;])*?\);)", re.M | re.S)
    pin = re.compile(rf"\.{re.escape(args.pin)}\(\s*[^)]*\)")
    count = 0

    def rewire(match):
        nonlocal count
        block, found = pin.subn(f".{args.pin}({args.port})", match[1])
        if found != 1:
            sys.exit(f"error: a clock gate has {found} {args.pin} pins: {match[1][:80]}")
        count += 1
        return block

    # The synthesis tool ties each gate's test enable low and can't name a port for it,
    # so the pins are rewired here: scan needs the gates open while the chains shift.
    text = instance.sub(rewire, text)
    open(args.output, "w").write(text)
    print(f"clock gates: {count} {args.pin} pins connected to {args.port}")


if __name__ == "__main__":
    main()
