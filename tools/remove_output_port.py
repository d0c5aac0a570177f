# Output port removal
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn an output port of the top into an inner net, for an equivalence check.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    name = re.escape(args.port)

    # Find the top module's header
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"error: {args.netlist} has no module {args.top}")

    # Drop the port from the header
    ports = [port.strip() for port in header[1].split(",")]
    if args.port not in ports:
        sys.exit(f"error: module {args.top} has no port {args.port}")
    kept = ", ".join(port for port in ports if port != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declare it as a net
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{name}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"error: module {args.top} declares no output {args.port}")

    open(args.output, "w").write(text)
    print(f"netlist: output {args.port} of {args.top} made a net in {args.output}")


if __name__ == "__main__":
    main()
