#!/usr/bin/env python3
"""Functional ECO: compare gate netlists at their key points, and plan a patch.

A key point is where the combinational logic ends: each register's next state
(from its data input, with the scan enable held at 0), each clock gate's enable
and test enable, each output port and each SRAM input pin. The clock pin of
every register and clock gate is compared too, which holds the clock structure.
The logic is read from the cells' Liberty functions into one structurally
hashed graph of AND and XOR nodes whose inputs are the key-point sources:
register states, input ports, SRAM outputs and clock gate outputs. A key point
of two netlists is

  equal (structure)            when both give it the same node,
  changed (simulation)         when random simulation tells the two apart,
  equal (proved)               when ABC proves them equal (SAT sweeping, then SAT),
  equal (proved at sign-off effort)  when ABC needs the sign-off prover's effort for it
                               (more than a middle effort of 10,000 conflicts a node),
  changed (eqcheck counter-example)  when ABC leaves it open and eqcheck shows a difference,
  undecided by SAT, equal by eqcheck  when ABC leaves it open and eqcheck proves it,
  changed (undecided)          otherwise.

Only the three kinds of equal are: a point that ABC leaves open counts as
changed, whatever eqcheck finds (sign-off proves with ABC), and the plan rebuilds
it with the revised netlist's own structure, so that the sign-off prover meets
the same structure on both sides. The plan rebuilds so the points that took the
sign-off effort on a register bus that has open points too: a prover at that
effort may or may not settle them in another miter.

Subcommands:

  compare  the key points of a revised netlist against a reference; with
           --expect-equal it fails unless ABC proves every key point equal.
  plan     the changed key points between the released and the revised
           synthesised netlists, and a patch of a routed layout's netlist that
           gives each of them its revised function: the revised netlist's fan-in
           cone, copied as new cells, except where a layout net is proved equal
           to a revised net, or one gate of layout nets is (resubstitution), and
           has room for the loads. A point that ABC leaves open is rebuilt with
           the revised structure, reading only layout nets that the prover can
           match in each netlist's own structure. The plan is proved to compute
           the revised function at every changed key point before it is
           written, as Tcl for the ECO stage.

Registers are matched by instance name, and clock gates by the registers they
clock. A register or clock gate that one netlist has and the other lacks stops
the plan: such a change needs a scan flop on a clock gate's leaf net, which this
stage does not make.
"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict


# ---------------------------------------------------------------------------
# Liberty: pins, directions and functions of each cell
# ---------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.functions = {}     # output pin -> expression text
        self.kind = "comb"      # comb, ff, latch, clock_gate, macro
        self.next_state = None  # ff: next state expression
        self.state = None       # ff: name of the state variable
        self.buses = set()      # pins that are buses (macros)


GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    """Read the cells of the given Liberty files; a cell already read is kept.

    The files are read line by line: each group opens on its own line, as in the
    kit's files. Only what the key points need is kept: pin directions, output
    functions, and the kind of cell (logic, flip-flop, latch, clock gate, SRAM).
    """
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            pin = None
            flags = set()
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                opened = GROUP_OPEN.match(line) if opens else None
                if opened:
                    kind = opened.group(1)
                    name = opened.group(2).split(",")[0].strip().strip('"').strip()
                    stack.append(kind)
                    stack.extend(["?"] * (opens - 1))
                    depth = len(stack) - (opens - 1)
                    if kind == "cell" and depth == 2:
                        cell = Cell(name) if name not in cells else None
                        flags = set()
                    elif cell is not None and depth == 3 and kind in ("pin", "bus"):
                        pin = name
                        if kind == "bus":
                            cell.buses.add(name)
                    elif cell is not None and depth == 3 and kind == "ff":
                        flags.add("ff")
                        cell.state = name
                    elif cell is not None and depth == 3 and kind in ("latch", "statetable"):
                        flags.add("latch")
                else:
                    stack.extend(["?"] * opens)
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell is not None:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        depth = len(stack)
                        if depth == 3 and stack[-1] in ("pin", "bus") and pin is not None:
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key == "function":
                                cell.functions[pin] = value
                        elif depth == 3 and stack[-1] == "ff" and key == "next_state":
                            cell.next_state = value
                        elif depth == 2 and key == "clock_gating_integrated_cell":
                            flags.add("clock_gate")
                for _ in range(closes):
                    if not stack:
                        break
                    closed = stack.pop()
                    if closed == "cell" and len(stack) == 1 and cell is not None:
                        if cell.buses:
                            cell.kind = "macro"
                        elif "clock_gate" in flags:
                            cell.kind = "clock_gate"
                        elif "ff" in flags:
                            cell.kind = "ff"
                        elif "latch" in flags:
                            cell.kind = "latch"
                        cells[cell.name] = cell
                        cell = None
                    elif closed in ("pin", "bus") and len(stack) == 2:
                        pin = None
    return cells


# ---------------------------------------------------------------------------
# Boolean expressions of Liberty functions
# ---------------------------------------------------------------------------

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    """Parse a Liberty function into nested tuples.

    Precedence, highest first: ! and postfix ', ^, * & and juxtaposition, + |.
    """
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"bad function '{text}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, parse_xor())
            elif token is not None and token not in ("+", "|", ")", "^"):
                node = ("and", node, parse_xor())
            else:
                return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index[0] != len(tokens):
        raise ValueError(f"trailing tokens in function '{text}'")
    return tree


# ---------------------------------------------------------------------------
# And-inverter graph
# ---------------------------------------------------------------------------

class Aig:
    """Structurally hashed graph of AND and n-input XOR nodes over named inputs.

    A literal is 2 * node + complement; node 0 is constant 0. XOR nodes are kept
    whole: their operands are uncomplemented literals, sorted, none an XOR node
    itself, so that XOR trees that synthesis associated differently (parity and
    CRC logic) hash to one node. The two-level sum of products of an XOR, as
    some cells' functions give it, is recognised as an XOR too.
    """

    # Whether the two-level form of an XOR becomes an XOR node
    DETECT_XOR = True

    def __init__(self):
        self.fanin0 = [0]        # AND: first fanin literal; -1 for inputs; -2 for XOR
        self.fanin1 = [0]
        self.xor_operands = {}   # XOR node -> tuple of operand literals
        self.input_name = {0: None}
        self.inputs = {}
        self.table = {}
        self.xor_table = {}

    def input(self, name):
        literal = self.inputs.get(name)
        if literal is None:
            node = len(self.fanin0)
            self.fanin0.append(-1)
            self.fanin1.append(-1)
            self.input_name[node] = name
            literal = 2 * node
            self.inputs[name] = literal
        return literal

    def is_input(self, node):
        return self.fanin0[node] == -1

    def is_xor(self, node):
        return self.fanin0[node] == -2

    def fanins(self, node):
        if self.fanin0[node] == -2:
            return self.xor_operands[node]
        if self.fanin0[node] == -1:
            return ()
        return (self.fanin0[node], self.fanin1[node])

    def land(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        if a ^ 1 == b:
            return 0
        # !(u & v) & !(!u & !v) is u ^ v
        if self.DETECT_XOR and a & 1 and b & 1:
            x, y = a >> 1, b >> 1
            if self.fanin0[x] >= 0 and self.fanin0[y] >= 0:
                u, v = self.fanin0[x], self.fanin1[x]
                if (self.fanin0[y], self.fanin1[y]) in ((u ^ 1, v ^ 1), (v ^ 1, u ^ 1)):
                    return self.lxor(u, v)
        key = (a, b)
        node = self.table.get(key)
        if node is None:
            node = len(self.fanin0)
            self.fanin0.append(a)
            self.fanin1.append(b)
            self.table[key] = node
        return 2 * node

    def lor(self, a, b):
        return self.land(a ^ 1, b ^ 1) ^ 1

    def lxor(self, a, b):
        polarity = (a & 1) ^ (b & 1)
        operands = set()
        for literal in (a & ~1, b & ~1):
            if literal == 0:
                continue
            node = literal >> 1
            if self.fanin0[node] == -2:
                operands.symmetric_difference_update(self.xor_operands[node])
            else:
                operands.symmetric_difference_update((literal,))
        if not operands:
            return polarity
        if len(operands) == 1:
            return operands.pop() ^ polarity
        key = tuple(sorted(operands))
        node = self.xor_table.get(key)
        if node is None:
            node = len(self.fanin0)
            self.fanin0.append(-2)
            self.fanin1.append(-2)
            self.xor_operands[node] = key
            self.xor_table[key] = node
        return 2 * node + polarity

    def evaluate(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.evaluate(tree[1], values) ^ 1
        left = self.evaluate(tree[1], values)
        right = self.evaluate(tree[2], values)
        if kind == "and":
            return self.land(left, right)
        if kind == "or":
            return self.lor(left, right)
        return self.lxor(left, right)

    def cone_nodes(self, literals):
        """Nodes in the transitive fan-in of the literals, in index (topological) order."""
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            for literal in self.fanins(node):
                stack.append(literal >> 1)
        return sorted(seen)

    def simulate(self, literals, width, seed):
        """Values of the literals under random input patterns, as integers of width bits."""
        rng = random.Random(seed)
        mask = (1 << width) - 1
        values = {0: 0}
        for node in self.cone_nodes(literals):
            kind = self.fanin0[node]
            if kind == -1:
                values[node] = rng.getrandbits(width)
            elif kind == -2:
                value = 0
                for literal in self.xor_operands[node]:
                    value ^= values[literal >> 1]
                values[node] = value
            else:
                b = self.fanin1[node]
                va = values[kind >> 1] ^ (mask if kind & 1 else 0)
                vb = values[b >> 1] ^ (mask if b & 1 else 0)
                values[node] = va & vb
        return {literal: values[literal >> 1] ^ (mask if literal & 1 else 0) for literal in literals}


class PlainAig(Aig):
    """An and-inverter graph that keeps each netlist's own structure: no XOR node.

    XOR logic becomes AND gates as written, and no grouping is undone, so the
    graph shows a prover what ABC's sign-off proof meets. Key points are
    compared in this graph; the XOR graph serves the plan's search for nets.
    """

    DETECT_XOR = False

    def lxor(self, a, b):
        return self.lor(self.land(a, b ^ 1), self.land(a ^ 1, b))


def encode_delta(value):
    out = bytearray()
    while value & ~0x7F:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def write_aiger(aig, outputs, path):
    """Write the cones of the given literals as a binary AIGER file, XOR nodes as AND gates."""
    nodes = aig.cone_nodes(outputs)
    inputs = [node for node in nodes if aig.is_input(node)]
    mapped = {0: 0}
    for position, node in enumerate(inputs):
        mapped[node] = 2 * (position + 1)
    gates = []
    next_var = [len(inputs) + 1]

    def new_and(x, y):
        variable = next_var[0]
        next_var[0] += 1
        gates.append((2 * variable, x, y))
        return 2 * variable

    def new_xor(x, y):
        t0 = new_and(x, y ^ 1)
        t1 = new_and(x ^ 1, y)
        return new_and(t0 ^ 1, t1 ^ 1) ^ 1

    for node in nodes:
        if aig.is_input(node):
            continue
        if aig.is_xor(node):
            operands = [mapped[o >> 1] ^ (o & 1) for o in aig.xor_operands[node]]
            value = operands[0]
            for operand in operands[1:]:
                value = new_xor(value, operand)
            mapped[node] = value
        else:
            a, b = aig.fanin0[node], aig.fanin1[node]
            mapped[node] = new_and(mapped[a >> 1] ^ (a & 1), mapped[b >> 1] ^ (b & 1))

    def lit(literal):
        return mapped[literal >> 1] ^ (literal & 1)

    output_literals = [lit(literal) for literal in outputs]
    body = bytearray()
    for lhs, r0, r1 in gates:
        if r0 < r1:
            r0, r1 = r1, r0
        body += encode_delta(lhs - r0) + encode_delta(r0 - r1)
    header = f"aig {next_var[0] - 1} {len(inputs)} 0 {len(output_literals)} {len(gates)}\n"
    header += "".join(f"{o}\n" for o in output_literals)
    with open(path, "wb") as handle:
        handle.write(header.encode() + bytes(body))
    return len(inputs)


def read_aiger_outputs(path):
    """The output literals of a binary AIGER file."""
    with open(path, "rb") as handle:
        fields = handle.readline().split()
        if not fields or fields[0] != b"aig":
            raise RuntimeError(f"{path} is not a binary AIGER file")
        latches, outputs = int(fields[3]), int(fields[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


def run_abc(command):
    run = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    if run.returncode != 0:
        raise RuntimeError(f"ABC failed: {run.stdout[-2000:]} {run.stderr[-2000:]}")
    return run.stdout


def prove_pairs(aig, pairs, conflicts, work_dir, log, sweep_conflicts=1000):
    """Prove each pair of literals equal; return a list of booleans (True: proved equal).

    The pairs go into one miter with an output for each pair, the XOR of its two
    literals. ABC sweeps the miter (&fraig -x: SAT sweeping, which merges the
    nodes it proves equal) and then solves each output left (&sat -a -z); every
    output proved unsatisfiable becomes constant 0. Any other output is a
    counter-example or undecided, and both count as not proved.
    """
    if not pairs:
        return []
    outputs = [aig.lxor(a, b) for a, b in pairs]
    if any(output in (0, 1) for output in outputs):
        # constant miter outputs: equal (0) or complementary (1), no solver needed
        open_indexes = [i for i, output in enumerate(outputs) if output not in (0, 1)]
        proved = [output == 0 for output in outputs]
        for index, ok in zip(open_indexes, prove_pairs(aig, [pairs[i] for i in open_indexes], conflicts,
                                                       work_dir, log, sweep_conflicts)):
            proved[index] = ok
        return proved
    miter_in = os.path.join(work_dir, "miter.aig")
    miter_out = os.path.join(work_dir, "proved.aig")
    write_aiger(aig, outputs, miter_in)
    if os.path.exists(miter_out):
        os.remove(miter_out)
    run_abc(f"&r {miter_in}; &st; &fraig -x -C {sweep_conflicts}; &sat -a -z -C {conflicts}; &w {miter_out}")
    results = read_aiger_outputs(miter_out)
    if len(results) != len(pairs):
        raise RuntimeError("ABC changed the number of miter outputs")
    proved = [result == 0 for result in results]
    log(f"SAT sweeping and SAT proved {sum(proved)} of {len(pairs)}")
    return proved


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def normalise(name):
    """A name as the netlists and the database share it: without escapes."""
    return name.replace("\\", "")


class Netlist:
    """A flat gate netlist: ports, instances and their pin connections."""

    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}   # name -> (master, {pin: [net, ...] MSB first})
        self.aliases = {}     # assigned net -> source net
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            tokens = tokenize(handle.read())
        position = 0
        count = len(tokens)

        def expect(value):
            nonlocal position
            if tokens[position][1] != value:
                raise ValueError(f"{path}: expected '{value}' near token {position}: {tokens[position:position + 5]}")
            position += 1

        def read_range():
            nonlocal position
            expect("[")
            high = int(tokens[position][1])
            position += 1
            expect(":")
            low = int(tokens[position][1])
            position += 1
            expect("]")
            return high, low

        def read_signal():
            """A connection: a list of net names, MSB first."""
            nonlocal position
            kind, value = tokens[position]
            if value == "{":
                position += 1
                nets = []
                while tokens[position][1] != "}":
                    nets.extend(read_signal())
                    if tokens[position][1] == ",":
                        position += 1
                position += 1
                return nets
            if kind == "number":
                position += 1
                match = re.match(r"(\d+)'[bB]([01_]+)$", value)
                if not match:
                    raise ValueError(f"{path}: unsupported constant {value}")
                bits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
                return [f"1'b{bit}" for bit in bits]
            position += 1
            if position < count and tokens[position][1] == "[":
                position += 1
                high = int(tokens[position][1])
                position += 1
                if tokens[position][1] == ":":
                    position += 1
                    low = int(tokens[position][1])
                    position += 1
                    expect("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                expect("]")
                return [f"{value}[{high}]"]
            width = self.widths.get(value)
            if width is not None:
                high, low = width
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]

        self.widths = {}
        while position < count and tokens[position][1] != "module":
            position += 1
        position += 2
        # header port list
        while tokens[position][1] != ";":
            position += 1
        position += 1
        while position < count:
            kind, value = tokens[position]
            if value == "endmodule":
                break
            if value in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if tokens[position][1] == "[":
                    width = read_range()
                while True:
                    name = tokens[position][1]
                    position += 1
                    if width is not None:
                        self.widths[name] = width
                    bits = [name] if width is None else \
                        [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    if value == "input":
                        self.inputs.extend(bits)
                    elif value == "output":
                        self.outputs.extend(bits)
                    elif value == "inout":
                        raise ValueError(f"{path}: inout port {name} is not supported")
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
                continue
            if value == "assign":
                position += 1
                left = read_signal()
                expect("=")
                right = read_signal()
                expect(";")
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            # an instance: MASTER NAME ( .PIN(signal), ... );
            master = value
            name = tokens[position + 1][1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                if tokens[position][1] == ")":
                    nets = []
                else:
                    nets = read_signal()
                expect(")")
                pins[pin] = nets
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            expect(";")
            self.instances[normalise(name)] = (master, pins)


# ---------------------------------------------------------------------------
# Key points of a netlist in the shared AIG
# ---------------------------------------------------------------------------

class Design:
    """One netlist's nets as AIG literals, and its key points."""

    def __init__(self, netlist, cells, aig, label):
        self.netlist = netlist
        self.cells = cells
        self.aig = aig
        self.label = label
        self.driver = {}         # net -> (instance, pin, bit)
        self.loads = defaultdict(list)
        self.literal = {}        # net -> literal
        self.registers = {}      # instance -> master
        self.clock_gates = {}    # instance -> master
        self.macros = {}         # instance -> master
        self.rename = {}         # clock gate name -> shared name
        self.keypoints = {}      # key point -> literal
        self.keypoint_pin = {}   # key point -> (instance, pin, bit) or ("port", name)
        self._index()

    def cell(self, master):
        cell = self.cells.get(master)
        if cell is None:
            raise KeyError(f"{self.label}: no Liberty cell {master}")
        return cell

    def _index(self):
        for port in self.netlist.inputs:
            self.driver[port] = ("port", port, 0)
        for name, (master, pins) in self.netlist.instances.items():
            if not any(pins.values()):
                continue
            cell = self.cell(master)
            if cell.kind == "ff":
                self.registers[name] = master
            elif cell.kind == "clock_gate":
                self.clock_gates[name] = master
            elif cell.kind == "macro":
                self.macros[name] = master
            elif cell.kind == "latch":
                raise ValueError(f"{self.label}: latch {name} ({master}) is not supported")
            for pin, nets in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise KeyError(f"{self.label}: {master} has no pin {pin}")
                width = len(nets)
                for position, net in enumerate(nets):
                    bit = width - 1 - position
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise ValueError(f"{self.label}: net {net} has several drivers")
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads[net].append((name, pin, bit))

    def net_literal(self, net):
        """The AIG literal of a net, computed through its fan-in."""
        literal = self.literal.get(net)
        if literal is not None:
            return literal
        stack = [net]
        on_stack = set()
        while stack:
            current = stack[-1]
            if current in self.literal:
                stack.pop()
                continue
            value, pending = self._try_net(current)
            if pending:
                if current in on_stack and all(p in on_stack for p in pending):
                    raise ValueError(f"{self.label}: combinational loop at {current}")
                on_stack.add(current)
                stack.extend(pending)
                continue
            self.literal[current] = value
            on_stack.discard(current)
            stack.pop()
        return self.literal[net]

    def _try_net(self, net):
        """The literal of a net if its inputs are known, else the nets still needed."""
        if net in ("1'b0", "1'b1"):
            return int(net[-1]), None
        if net in self.netlist.aliases:
            source = self.netlist.aliases[net]
            if source in self.literal or source.startswith("1'b"):
                return (self.literal[source] if source in self.literal else int(source[-1])), None
            return None, [source]
        driver = self.driver.get(net)
        if driver is None:
            return self.aig.input(f"U:{self.label}:{net}"), None
        instance, pin, bit = driver
        if instance == "port":
            return self.aig.input(f"P:{pin}"), None
        master, pins = self.netlist.instances[instance]
        cell = self.cell(master)
        if cell.kind == "ff":
            tree = parse_cached(cell.functions[pin])
            return self.aig.evaluate(tree, {cell.state: self.aig.input(f"S:{instance}")}), None
        if cell.kind == "clock_gate":
            return self.aig.input(f"G:{self.rename.get(instance, instance)}"), None
        if cell.kind == "macro":
            return self.aig.input(f"M:{instance}/{pin}[{bit}]"), None
        function = cell.functions.get(pin)
        if function is None:
            raise ValueError(f"{self.label}: {master} output {pin} has no function")
        tree = parse_cached(function)
        values = {}
        pending = []
        for variable in tree_variables(tree):
            nets = pins.get(variable)
            if not nets:
                raise ValueError(f"{self.label}: {instance} ({master}) leaves input {variable} open")
            source = nets[0]
            if source.startswith("1'b"):
                values[variable] = int(source[-1])
            elif source in self.literal:
                values[variable] = self.literal[source]
            else:
                pending.append(source)
        if pending:
            return None, pending
        return self.aig.evaluate(tree, values), None

    def pin_literal(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        if not nets:
            return 0
        return self.net_literal(nets[0])

    def build_keypoints(self):
        aig = self.aig
        for name, master in self.registers.items():
            cell = self.cell(master)
            pins = self.netlist.instances[name][1]
            values = {}
            for variable in tree_variables(parse_cached(cell.next_state)):
                if variable == "SE":
                    values[variable] = 0   # functional mode: scan enable low
                else:
                    values[variable] = self.pin_literal(name, variable)
            self.keypoints[f"D:{name}"] = aig.evaluate(parse_cached(cell.next_state), values)
            self.keypoint_pin[f"D:{name}"] = (name, "D", 0)
            self.keypoints[f"CLK:{name}"] = self.pin_literal(name, "CLK")
            self.keypoint_pin[f"CLK:{name}"] = (name, "CLK", 0)
        for name in self.clock_gates:
            shared = self.rename.get(name, name)
            for pin in ("ENA", "SE", "CLK"):
                self.keypoints[f"{pin}:{shared}"] = self.pin_literal(name, pin)
                self.keypoint_pin[f"{pin}:{shared}"] = (name, pin, 0)
        for name, master in self.macros.items():
            cell = self.cell(master)
            for pin, nets in self.netlist.instances[name][1].items():
                if cell.pins[pin] != "input":
                    continue
                width = len(nets)
                for position, net in enumerate(nets):
                    bit = width - 1 - position
                    key = f"MI:{name}/{pin}[{bit}]"
                    self.keypoints[key] = self.net_literal(net)
                    self.keypoint_pin[key] = (name, pin, bit)
        for port in self.netlist.outputs:
            self.keypoints[f"O:{port}"] = self.net_literal(self.port_net(port))
            self.keypoint_pin[f"O:{port}"] = ("port", port, 0)

    def port_net(self, port):
        """The net of an output port: the port's own name, or an instance net written onto it."""
        return port

    def clock_root(self, net):
        """The clock gate or port behind a clock net, through buffers and inverters."""
        for _ in range(256):
            net = self.netlist.aliases.get(net, net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, pin, _ = driver
            if instance == "port":
                return f"P:{pin}"
            master, pins = self.netlist.instances[instance]
            cell = self.cell(master)
            if cell.kind == "clock_gate":
                return f"G:{instance}"
            inputs = [p for p, d in cell.pins.items() if d == "input"]
            if cell.kind != "comb" or len(inputs) != 1 or cell.functions.get(pin) not in (inputs[0], "!" + inputs[0]):
                return f"X:{instance}"
            net = pins[inputs[0]][0]
        return None

    def clock_gate_sinks(self):
        """Each clock gate's registers, found through the clock nets' buffers."""
        sinks = defaultdict(set)
        for name in self.registers:
            root = self.clock_root(self.netlist.instances[name][1]["CLK"][0])
            if root and root.startswith("G:"):
                sinks[root[2:]].add(name)
        return sinks


    def keypoint_net(self, key):
        """The net at a key point's pin."""
        instance, pin, bit = self.keypoint_pin[key]
        if instance == "port":
            return pin
        nets = self.netlist.instances[instance][1][pin]
        return nets[len(nets) - 1 - bit]

    def source_of(self, net):
        """The key-point source name of a net that a register, port, SRAM or clock gate drives, else None."""
        driver = self.driver.get(net)
        if driver is None:
            return f"U:{self.label}:{net}"
        instance, pin, bit = driver
        if instance == "port":
            return f"P:{pin}"
        cell = self.cell(self.netlist.instances[instance][0])
        if cell.kind == "ff":
            return f"Q:{instance}/{pin}"
        if cell.kind == "clock_gate":
            return f"G:{self.rename.get(instance, instance)}"
        if cell.kind == "macro":
            return f"M:{instance}/{pin}[{bit}]"
        return None

    def write_cone_module(self, keys, path, source_index, port_count=None):
        """Write the key points' fan-in as a combinational module named cone.

        Each source is an input named s_N, N from the shared source_index (so that
        two netlists' modules share their ports), and key point i is output k_i.
        With port_count, inputs s_0 to s_(port_count - 1) are all declared, used or not.
        """
        names = {}
        instances = []
        inputs = {}
        stack = []
        for key in keys:
            stack.append(self.keypoint_net(key))
        seen = set()
        while stack:
            net = stack.pop()
            while net in self.netlist.aliases:
                net = self.netlist.aliases[net]
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            source = self.source_of(net)
            if source is not None:
                index = source_index.setdefault(source, len(source_index))
                inputs[net] = f"s_{index}"
                continue
            instance = self.driver[net][0]
            if instance in names:
                continue
            names[instance] = len(names)
            master, pins = self.netlist.instances[instance]
            instances.append(instance)
            cell = self.cell(master)
            for pin, nets in pins.items():
                if cell.pins.get(pin) == "input" and nets:
                    stack.append(nets[0])

        def net_name(net):
            while net in self.netlist.aliases:
                net = self.netlist.aliases[net]
            if net.startswith("1'b"):
                return net
            if net in inputs:
                return inputs[net]
            return wire_name(net)

        wires = {}

        def wire_name(net):
            name = wires.get(net)
            if name is None:
                name = f"w_{len(wires)}"
                wires[net] = name
            return name

        body = []
        for instance in instances:
            master, pins = self.netlist.instances[instance]
            connections = []
            for pin, nets in pins.items():
                if nets:
                    connections.append(f".{pin}({net_name(nets[0])})")
            body.append(f"  {master} g_{names[instance]} ({', '.join(connections)});")
        if port_count is None:
            ports = sorted(set(inputs.values()), key=lambda n: int(n[2:]))
        else:
            ports = [f"s_{i}" for i in range(port_count)]
        outputs = [f"k_{i}" for i in range(len(keys))]
        assigns = [f"  assign k_{i} = {net_name(self.keypoint_net(key))};" for i, key in enumerate(keys)]
        with open(path, "w") as out:
            out.write(f"module cone ({', '.join(ports + outputs)});\n")
            for port in ports:
                out.write(f"  input {port};\n")
            for port in outputs:
                out.write(f"  output {port};\n")
            for name in wires.values():
                out.write(f"  wire {name};\n")
            out.writelines(line + "\n" for line in body + assigns)
            out.write("endmodule\n")
        return len(instances)


_PARSED = {}


def parse_cached(text):
    tree = _PARSED.get(text)
    if tree is None:
        tree = parse_expression(text)
        _PARSED[text] = tree
    return tree


def tree_variables(tree, found=None):
    if found is None:
        found = []
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] in ("and", "or", "xor"):
        tree_variables(tree[1], found)
        tree_variables(tree[2], found)
    elif tree[0] == "not":
        tree_variables(tree[1], found)
    return found


def match_clock_gates(reference, revised):
    """Name the revised netlist's clock gates after the reference's, by the registers they clock.

    Clock gates may feed clock gates; a gate with no register is matched by name.
    Returns the list of problems (empty if every gate matched).
    """
    problems = []
    reference_sinks = {frozenset(v): k for k, v in reference.clock_gate_sinks().items()}
    revised_sinks = revised.clock_gate_sinks()
    for name, sinks in revised_sinks.items():
        match = reference_sinks.get(frozenset(sinks))
        if match is None:
            problems.append(f"clock gate {name} of {revised.label} clocks registers that no gate of "
                            f"{reference.label} clocks alone")
        else:
            revised.rename[name] = match
    for name in revised.clock_gates:
        if name not in revised.rename:
            if name in reference.clock_gates:
                revised.rename[name] = name
            else:
                problems.append(f"clock gate {name} of {revised.label} clocks no register and has no namesake")
    if len(set(revised.rename.values())) != len(revised.rename):
        problems.append("two clock gates of the revised netlist match one of the reference")
    if set(revised.rename.values()) != set(reference.clock_gates):
        missing = set(reference.clock_gates) - set(revised.rename.values())
        problems.append(f"{len(missing)} clock gates of {reference.label} have no match, e.g. {sorted(missing)[:3]}")
    return problems


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def eqcheck_keypoints(reference, revised, keys, libraries, work_dir, log, wall=1200):
    """Compare key points' cones with eqcheck; return {key: verdict}.

    Each netlist's fan-in of the keys is written as a combinational module with
    the sources as inputs (Design.write_cone_module), and eqcheck compares the
    two modules output by output. It lists every output that differs, with a
    witness; the outputs it does not list are proved only when it passes, so a
    failing run is repeated on the unlisted outputs. An answer of neither kind
    leaves the outputs undecided.
    """
    verdicts = {}
    pending = list(keys)
    for attempt in range(8):
        if not pending:
            break
        folder = os.path.join(work_dir, f"eqcheck_{attempt}")
        os.makedirs(os.path.join(folder, "in"), exist_ok=True)
        sources = {}
        reference.write_cone_module(pending, os.path.join(folder, "in", "golden.v"), sources)
        revised.write_cone_module(pending, os.path.join(folder, "in", "candidate.v"), sources)
        count = len(sources)
        reference.write_cone_module(pending, os.path.join(folder, "in", "golden.v"), sources, count)
        revised.write_cone_module(pending, os.path.join(folder, "in", "candidate.v"), sources, count)
        with open(os.path.join(folder, "job.yaml"), "w") as job:
            job.write("input_paths: [in/golden.v, in/candidate.v]\n")
            job.write("verilog_design1_top: cone\nverilog_design2_top: cone\n")
            job.write(f"liberty_files: [{', '.join(os.path.realpath(p) for p in libraries)}]\n")
            job.write("registers: paired\n")
            job.write(f"budget_wall_s: {wall}\nthreads: 4\n")
            job.write(f"max_reported_differences: {len(pending) + 1}\n")
            job.write("report_json: report.json\n")
        run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=os.path.realpath(folder),
                             capture_output=True, text=True)
        if run.returncode == 0:
            for key in pending:
                verdicts[key] = "undecided by SAT, equal by eqcheck"
            log(f"eqcheck proved {len(pending)} key points equal that SAT left undecided")
            pending = []
            break
        listed = set()
        if run.returncode == 1:
            import json
            with open(os.path.join(folder, "report.json")) as handle:
                report = json.load(handle)
            differences = report["comparison"]["differences"]
            if isinstance(differences, str):
                differences = json.loads(differences)
            for difference in differences:
                listed.add(int(difference["golden"][2:]))
        if not listed:
            log(f"eqcheck gave no answer (exit {run.returncode}) on {len(pending)} key points")
            break
        for index in listed:
            verdicts[pending[index]] = "changed (eqcheck counter-example)"
        log(f"eqcheck told {len(listed)} of {len(pending)} key points apart")
        pending = [key for index, key in enumerate(pending) if index not in listed]
    for key in pending:
        verdicts[key] = "changed (undecided)"
    return verdicts


# The conflict limit of the sign-off prover's sweep and SAT (ABC's &fraig -x and &sat)
SIGNOFF_CONFLICTS = 50000


def compare_keypoints(reference, revised, conflicts, work_dir, log, libraries):
    """Classify every key point; return (verdicts, problems)."""
    aig = reference.aig
    problems = []
    only_reference = sorted(set(reference.registers) - set(revised.registers))
    only_revised = sorted(set(revised.registers) - set(reference.registers))
    for name in only_reference:
        problems.append(f"register {name} is in {reference.label} only")
    for name in only_revised:
        problems.append(f"register {name} is in {revised.label} only")
    keys = sorted(set(reference.keypoints) | set(revised.keypoints))
    verdicts = {}
    candidates = []
    for key in keys:
        if key not in reference.keypoints or key not in revised.keypoints:
            verdicts[key] = "missing in " + (revised.label if key in reference.keypoints else reference.label)
            continue
        a = reference.keypoints[key]
        b = revised.keypoints[key]
        if a == b:
            verdicts[key] = "equal (structure)"
        else:
            candidates.append(key)
    log(f"{len(keys)} key points, {len(keys) - len(candidates)} settled by structure, "
        f"{len(candidates)} to simulate")

    # Random simulation: a difference is a counter-example. Rounds go on while
    # they still tell points apart.
    to_prove = list(candidates)
    for round_number in range(16):
        literals = set()
        for key in to_prove:
            literals.add(reference.keypoints[key])
            literals.add(revised.keypoints[key])
        if not literals:
            break
        values = aig.simulate(sorted(literals), 4096, seed=round_number + 1)
        left = []
        for key in to_prove:
            if values[reference.keypoints[key]] != values[revised.keypoints[key]]:
                verdicts[key] = "changed (simulation)"
            else:
                left.append(key)
        told = len(to_prove) - len(left)
        to_prove = left
        if round_number >= 3 and told == 0:
            break
    log(f"simulation told {len(candidates) - len(to_prove)} apart; {len(to_prove)} left to prove")

    # Proof of the rest: a quick pass, a middle one, then the sign-off prover's
    # effort on what is left open; a point that only the last settles lies near
    # that prover's limit
    left = to_prove
    passes = ((1000, conflicts, "quick", "equal (proved)"),
              (10000, 2 * conflicts, "middle", "equal (proved)"),
              (SIGNOFF_CONFLICTS, SIGNOFF_CONFLICTS, "sign-off", "equal (proved at sign-off effort)"))
    for sweep, solve, label, verdict in passes:
        if not left:
            break
        proved = prove_pairs(aig, [(reference.keypoints[k], revised.keypoints[k]) for k in left],
                             solve, work_dir, log, sweep)
        still = []
        for key, ok in zip(left, proved):
            if ok:
                verdicts[key] = verdict
            else:
                still.append(key)
        log(f"ABC at {label} effort proved {len(left) - len(still)}; {len(still)} left")
        left = still

    # eqcheck on what ABC left open
    if left:
        verdicts.update(eqcheck_keypoints(reference, revised, left, libraries, work_dir, log))
    return verdicts, problems


def bus_of(key):
    """A key point's register bus: its name without bit indexes and cell suffix."""
    return re.sub(r"\[\d+\]", "", key.split("$")[0])


def derive_design(design, aig):
    """The same netlist as another design, in another graph, with its clock gates' names."""
    derived = Design(design.netlist, design.cells, aig, design.label)
    derived.rename = dict(design.rename)
    return derived


def load_design(path, cells, aig, label, log):
    start = time.time()
    design = Design(Netlist(path), cells, aig, label)
    log(f"read {label}: {path}, {len(design.netlist.instances)} instances, {len(design.registers)} registers, "
        f"{len(design.clock_gates)} clock gates, {len(design.macros)} SRAMs ({time.time() - start:.1f} s)")
    return design


def summarise(verdicts):
    counts = defaultdict(int)
    for verdict in verdicts.values():
        counts[verdict] += 1
    return counts


def is_change(verdict):
    return not verdict.startswith("equal")


# ---------------------------------------------------------------------------
# Plan: the revised cones on the layout
# ---------------------------------------------------------------------------

def read_def_places(path):
    """Instance origins in DEF units from a DEF's COMPONENTS section."""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\b(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    places[normalise(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    return places


class Planner:
    """Copies the revised netlist's cones onto the layout, reusing layout nets of equal function.

    A revised net is taken from the layout where a usable layout net has its
    function (the same node of the XOR graph, or proved equal; the nearest such
    net to the key point when there are several) and room for its loads (at
    most LOAD_LIMIT pins on the net), or made by one new gate of such nets
    (resubstitution, proved); otherwise its revised driver is copied and the
    driver's inputs are realised the same way. Revised buffers are always
    copied, so that the loads they spread do not gather on one layout net.
    Sources (registers, ports, SRAMs) always exist in the layout, so every cone
    ends on layout nets; a source net that is full gets a new buffer.
    """

    def __init__(self, revised, layout, places, prefix):
        self.strict_reusable = {}   # revised net -> the layout net proved equal in the plain graph
        self.added_loads = defaultdict(int)   # layout or new net -> loads the plan adds
        self.revised = revised
        self.layout = layout
        self.places = places
        self.prefix = prefix
        self.new_cells = []     # (name, master, {pin: net}, revised instance)
        self.net_of = {}        # revised net -> layout or new net
        self.new_nets = []
        self.reused = set()
        self.proved_equal = {}   # revised literal -> equal layout literal, by proof
        self.resubstituted = {}  # revised literal -> (master, layout literals, built literal), by proof
        self.by_literal = defaultdict(list)
        for net in sorted(set(layout.driver) | set(layout.loads)):
            if layout_usable(layout, net):
                self.by_literal[layout.net_literal(net)].append(net)
        self.by_literal = dict(self.by_literal)

    def match_functions(self, nets, conflicts, work_dir, log):
        """Find layout nets equal in function to the revised cones' nets, by proof.

        The revised nets in the fan-in of the given nets that have no layout
        net of the same AIG node are simulated beside every usable layout net;
        a layout net whose simulated values are the same becomes a candidate,
        and each candidate pair is proved equal (SAT sweeping and SAT) before
        the layout net may stand for the revised one. Unproved candidates are
        dropped, so the cone is copied further instead.
        """
        wanted = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            literal = self.revised.net_literal(net)
            if literal in self.by_literal:
                continue
            driver = self.revised.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            master, pins = self.revised.netlist.instances[driver[0]]
            cell = self.revised.cell(master)
            if cell.kind != "comb":
                continue
            wanted.append(literal)
            for pin, connected in pins.items():
                if cell.pins[pin] == "input" and connected and not connected[0].startswith("1'b"):
                    stack.append(connected[0])
        wanted = sorted(set(wanted))
        layout_literals = sorted(self.by_literal)
        width = 2048
        mask = (1 << width) - 1
        values = self.revised.aig.simulate(sorted(set(wanted) | set(layout_literals)), width, seed=7)
        by_signature = defaultdict(list)
        for literal in layout_literals:
            by_signature[values[literal]].append(literal)
        pairs = []
        for literal in wanted:
            signature = values[literal]
            if signature in (0, mask):
                continue
            for candidate in by_signature.get(signature, [])[:4]:
                pairs.append((literal, candidate))
        log(f"{len(wanted)} revised cone nets lack a layout net of the same structure; "
            f"{len(pairs)} candidate layout nets simulate alike")
        proved = prove_pairs(self.revised.aig, pairs, conflicts, work_dir, log)
        matched = 0
        for (literal, candidate), ok in zip(pairs, proved):
            if ok and literal not in self.by_literal:
                self.by_literal[literal] = self.by_literal[candidate]
                self.proved_equal[literal] = candidate
                matched += 1
        log(f"{matched} revised cone nets proved equal to layout nets")

        # Resubstitution: a net that no layout net equals may still be one gate
        # of layout nets (an OR, NOR, AND, NAND or inverter); candidates are found
        # by simulation, as covers of the net's values by nets that imply it,
        # and proved before use
        targets = [literal for literal in wanted if literal not in self.by_literal]
        candidates = self.resubstitution_candidates(targets, layout_literals, values, width)
        pairs = [(target, built) for target, (_, _, built) in candidates.items()]
        log(f"{len(targets)} revised cone nets still lack a layout net; {len(pairs)} have a one-gate "
            "candidate of layout nets")
        proved = prove_pairs(self.revised.aig, pairs, conflicts, work_dir, log)
        for (target, built), ok in zip(pairs, proved):
            if ok:
                master, divisors, _ = candidates[target]
                self.resubstituted[target] = (master, divisors, built)
        log(f"{len(self.resubstituted)} revised cone nets proved equal to one gate of layout nets")

    # One-gate forms: (master, divisor polarity, cover of the net or of its complement)
    RESUB_FORMS = [
        ("INVx1_ASAP7_75t_L", 1, "positive", "complement"),
        ("INVx1_ASAP7_75t_L", 1, "negative", "net"),
        ("OR2x2_ASAP7_75t_L", 2, "positive", "net"),
        ("NOR2x1_ASAP7_75t_L", 2, "positive", "complement"),
        ("NAND2x1_ASAP7_75t_L", 2, "negative", "net"),
        ("AND2x2_ASAP7_75t_L", 2, "negative", "complement"),
        ("OR3x1_ASAP7_75t_L", 3, "positive", "net"),
        ("NOR3x1_ASAP7_75t_L", 3, "positive", "complement"),
        ("NAND3x1_ASAP7_75t_L", 3, "negative", "net"),
        ("AND3x1_ASAP7_75t_L", 3, "negative", "complement"),
    ]

    def resubstitution_candidates(self, targets, pool, values, width):
        """For each target literal, a gate of pool literals whose simulated values match.

        A cover of the target's ones by nets that imply it gives an OR (or, with
        complemented nets, a NAND); a cover of its zeros gives a NOR or an AND.
        Returns {target: (master, [pool literals], built literal)}.
        """
        import numpy
        words = width // 64
        mask = (1 << width) - 1

        def row(value):
            return numpy.frombuffer(value.to_bytes(width // 8, "little"), dtype=numpy.uint64)

        matrix = numpy.array([row(values[literal]) for literal in pool], dtype=numpy.uint64).reshape(-1, words)
        inverse = ~matrix
        first = matrix[:, 0]
        first_inverse = inverse[:, 0]
        nonzero = matrix.any(axis=1)
        nonfull = inverse.any(axis=1)
        found = {}
        for target in targets:
            signature = values[target]
            if signature in (0, mask):
                continue
            best = None
            for side in ("net", "complement"):
                goal = signature if side == "net" else signature ^ mask
                outside = ~row(goal)
                for polarity in ("positive", "negative"):
                    # nets that imply the goal: first on one word, then on all
                    source, source_first, valid = (matrix, first, nonzero) if polarity == "positive" \
                        else (inverse, first_inverse, nonfull)
                    near = numpy.nonzero((source_first & outside[0]) == 0)[0]
                    if len(near) == 0:
                        continue
                    near = near[~((source[near] & outside).any(axis=1)) & valid[near]]
                    if len(near) == 0:
                        continue
                    covers = []
                    for index in near[:400]:
                        value = values[pool[index]]
                        covers.append((value if polarity == "positive" else value ^ mask, pool[index]))
                    chosen = []
                    remaining = goal
                    for _ in range(3):
                        value, literal = max(covers, key=lambda c: (c[0] & remaining).bit_count())
                        if value & remaining == 0:
                            break
                        chosen.append(literal)
                        remaining &= ~value
                        if remaining == 0:
                            break
                    if remaining != 0:
                        continue
                    for master, count, form_polarity, form_side in self.RESUB_FORMS:
                        if count == len(chosen) and form_polarity == polarity and form_side == side:
                            if best is None or len(chosen) < len(best[1]):
                                best = (master, chosen)
            if best is None:
                continue
            master, divisors = best
            cell = self.revised.cell(master)
            inputs = [p for p in ("A", "B", "C") if cell.pins.get(p) == "input"]
            built = self.revised.aig.evaluate(parse_cached(cell.functions["Y"]), dict(zip(inputs, divisors)))
            found[target] = (master, divisors, built)
        return found

    def prove_strict_reuse(self, nets, revised_plain, conflicts, work_dir, log):
        """Find which layout nets a cone rebuilt with the revised structure may read.

        In such a cone a layout net may stand for a revised net only where the
        sign-off prover can tell that they are equal: each revised net of the
        cones that has a layout net of equal function is proved equal to it in
        the plain graph (each netlist's own structure), at the quick effort,
        and only the nets so proved are reused.
        """
        layout_plain = derive_design(self.layout, revised_plain.aig)
        owners = []
        pairs = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found = self.by_literal.get(self.revised.net_literal(net))
            if found:
                owners.append((net, found[0]))
                pairs.append((revised_plain.net_literal(net), layout_plain.net_literal(found[0])))
            stack.extend(self.comb_inputs(net))
        proved = prove_pairs(revised_plain.aig, pairs, conflicts, work_dir, log)
        self.strict_reusable = {net: layout_net for (net, layout_net), ok in zip(owners, proved) if ok}
        log(f"cones rebuilt with the revised structure: {len(seen)} nets, {len(owners)} with a layout net of "
            f"equal function, {len(self.strict_reusable)} of them proved equal in each netlist's own structure")

    def driver_place(self, net):
        driver = self.layout.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return self.places.get(driver[0])

    def choose(self, nets, near):
        """Of layout nets of equal function, the one whose driver lies nearest."""
        if len(nets) == 1 or near is None:
            return nets[0]
        best = None
        best_distance = None
        for net in nets:
            place = self.driver_place(net)
            distance = 10 ** 12 if place is None else abs(place[0] - near[0]) + abs(place[1] - near[1])
            if best is None or distance < best_distance:
                best, best_distance = net, distance
        return best

    # The context of a cone rebuilt with the revised netlist's own structure
    STRICT = ("strict",)

    # Most pins that a layout net may drive once the change reads it; a net over
    # it takes no new loads, and the revised net is copied instead
    LOAD_LIMIT = 16

    def fanout(self, net):
        """The load pins of a revised net."""
        return max(1, len(self.revised.loads.get(net, [])))

    def has_room(self, net, loads):
        """Whether a layout net can take more loads within the limit."""
        return len(self.layout.loads.get(net, [])) + self.added_loads[net] + loads <= self.LOAD_LIMIT

    SOURCE_BUFFER_MASTER = "BUFx4_ASAP7_75t_L"

    def source_buffer(self, literal, nets, near):
        """A new buffer on a source's net, for loads that its own nets have no room for."""
        source = self.choose(nets, near)
        _, made = self.new_cell(self.SOURCE_BUFFER_MASTER, {"A": source, "Y": None}, None)
        self.added_loads[source] += 1
        self.by_literal[literal].append(made["Y"])
        return made["Y"]

    def is_buffer(self, driver):
        """Whether a revised driver is a buffer: a logic cell whose output repeats its one input."""
        instance, pin, _ = driver
        cell = self.revised.cell(self.revised.netlist.instances[instance][0])
        inputs = [p for p, d in cell.pins.items() if d == "input"]
        return cell.kind == "comb" and len(inputs) == 1 and cell.functions.get(pin) == inputs[0]

    def comb_inputs(self, net):
        """The input nets of a revised net's driver, if it is a logic cell; else none."""
        driver = self.revised.driver.get(net)
        if driver is None or driver[0] == "port":
            return []
        master, pins = self.revised.netlist.instances[driver[0]]
        cell = self.revised.cell(master)
        if cell.kind != "comb":
            return []
        return [nets[0] for pin, nets in pins.items() if cell.pins[pin] == "input" and nets
                and not nets[0].startswith("1'b")]

    def realise(self, net, near, context=None):
        """The layout or new net that carries the revised net's function.

        In the strict context (Planner.STRICT) a layout net stands for a revised
        net only where the two were proved equal in each netlist's own structure,
        and no resubstitution is made: the cone keeps the revised structure.
        """
        stack = [net]
        while stack:
            current = stack[-1]
            where = context
            key = (current, where)
            if key in self.net_of:
                stack.pop()
                continue
            literal = self.revised.net_literal(current)
            driver = self.revised.driver.get(current)
            source = driver is None or driver[0] == "port" or \
                self.revised.cell(self.revised.netlist.instances[driver[0]][0]).kind != "comb"
            found = self.by_literal.get(literal)
            if found and not source and self.is_buffer(driver):
                # a revised buffer spreads its input's load: it is copied, so that the
                # nets it serves do not all land on one layout net
                found = []
            if found and where == self.STRICT and not source:
                # the revised structure is kept where the prover could not match the layout's
                found = [self.strict_reusable[current]] if current in self.strict_reusable else []
            if found:
                roomy = [n for n in found if self.has_room(n, self.fanout(current))]
                if not roomy and source:
                    # a source whose nets are full: a new buffer takes the loads
                    roomy = [self.source_buffer(literal, found, near)]
                found = roomy
            if found:
                chosen = self.choose(found, near)
                self.added_loads[chosen] += self.fanout(current)
                self.net_of[key] = chosen
                self.reused.add(key)
                stack.pop()
                continue
            if literal in self.resubstituted and where != self.STRICT and \
                    all(any(self.has_room(n, 1) for n in self.by_literal[d]) for d in self.resubstituted[literal][1]):
                self.gate_of_layout_nets(key, literal, near)
                stack.pop()
                continue
            if source:
                raise ValueError(f"revised net {current} is a source that the layout lacks")
            instance = driver[0]
            master, pins = self.revised.netlist.instances[instance]
            cell = self.revised.cell(master)
            pending = []
            for pin, nets in pins.items():
                if cell.pins[pin] != "input" or not nets:
                    continue
                if nets[0].startswith("1'b"):
                    raise ValueError(f"{instance} has a constant on {pin}; the plan takes only netlists with tie cells")
                if (nets[0], context) not in self.net_of:
                    pending.append(nets[0])
            if pending:
                stack.extend(pending)
                continue
            self.copy(instance, master, pins, cell, where, context)
            stack.pop()
        return self.net_of[(net, context)]

    def new_cell(self, master, connections, origin):
        """Add a new cell; connections maps pins to nets, and None marks the output to make."""
        name = f"{self.prefix}{len(self.new_cells)}"
        made = {}
        for pin, net in connections.items():
            if net is None:
                net = f"{self.prefix}net_{len(self.new_nets)}"
                self.new_nets.append(net)
            made[pin] = net
        self.new_cells.append((name, master, made, origin))
        return name, made

    def gate_of_layout_nets(self, key, literal, near):
        """A new gate of layout nets that stands for a revised net (resubstitution)."""
        master, divisors, _ = self.resubstituted[literal]
        connections = {"Y": None}
        for pin, divisor in zip(("A", "B", "C"), divisors):
            chosen = self.choose([n for n in self.by_literal[divisor] if self.has_room(n, 1)], near)
            self.added_loads[chosen] += 1
            connections[pin] = chosen
        _, made = self.new_cell(master, connections, None)
        self.net_of[key] = made["Y"]

    def copy(self, instance, master, pins, cell, where, context):
        """A copy of a revised gate, its inputs realised in the same context."""
        connections = {}
        outputs = []
        for pin, nets in pins.items():
            if not nets:
                continue
            if cell.pins[pin] == "input":
                connections[pin] = self.net_of[(nets[0], context)]
            else:
                connections[pin] = None
                outputs.append((pin, nets[0]))
        name, made = self.new_cell(master, connections, instance)
        for pin, net in outputs:
            self.net_of[(net, where)] = made[pin]

    def cone(self, net):
        """The new cells that a net's realisation uses (any context)."""
        by_output = {}
        for name, master, connections, _ in self.new_cells:
            cell = self.revised.cell(master)
            for pin, connected in connections.items():
                if cell.pins[pin] == "output":
                    by_output[connected] = (name, [n for p, n in connected_inputs(cell, connections)])
        cells = set()
        stack = [net]
        while stack:
            current = stack.pop()
            entry = by_output.get(current)
            if entry is None or entry[0] in cells:
                continue
            cells.add(entry[0])
            stack.extend(entry[1])
        return cells

    def check(self, targets, conflicts, work_dir, log):
        """Prove that the planned patch computes the revised function at every key point.

        Each new cell's function is evaluated on the nets it is wired to (layout
        nets by their own functions), and the function at each key point's
        planned net is proved equal to the revised netlist's there (SAT sweeping
        and SAT). Returns the number of key points not proved, 0 for a sound plan.
        """
        by_output = {}
        for name, master, connections, _ in self.new_cells:
            cell = self.revised.cell(master)
            for pin, net in connections.items():
                if cell.pins[pin] == "output":
                    by_output[net] = (pin, master, connections)
        value = {}

        def value_of(net):
            if net in value:
                return value[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in value:
                    stack.pop()
                    continue
                if current not in by_output:
                    value[current] = self.layout.net_literal(current)
                    stack.pop()
                    continue
                pin, master, connections = by_output[current]
                cell = self.revised.cell(master)
                inputs = connected_inputs(cell, connections)
                pending = [n for _, n in inputs if n not in value]
                if pending:
                    stack.extend(pending)
                    continue
                values = {p: value[n] for p, n in inputs}
                value[current] = self.revised.aig.evaluate(parse_cached(cell.functions[pin]), values)
                stack.pop()
            return value[net]

        pairs = [(value_of(target), literal) for target, literal in targets]
        open_pairs = [pair for pair in pairs if pair[0] != pair[1]]
        log(f"plan check: {len(pairs) - len(open_pairs)} key points equal to the revision by structure, "
            f"{len(open_pairs)} to prove")
        proved = prove_pairs(self.revised.aig, open_pairs, conflicts, work_dir, log)
        return sum(1 for ok in proved if not ok)


def connected_inputs(cell, connections):
    return [(pin, net) for pin, net in connections.items() if cell.pins.get(pin) == "input"]


def layout_usable(design, net):
    """Whether a layout net may feed new logic: driven by a logic cell or a register, not a clock or scan net."""
    driver = design.driver.get(net)
    if driver is None or driver[0] == "port":
        return False
    master = design.netlist.instances[driver[0]][0]
    if design.cell(master).kind == "clock_gate":
        return False
    # test_mode is a static input that the reset logic reads (the synchronisers'
    # bypass), and a rebuilt cone may read it as the synthesis does; the clocks,
    # the scan enable and the scan inputs stay out of new logic
    name = design.aig.input_name.get(design.net_literal(net) >> 1) or ""
    if name in ("P:clk", "P:ring_clk", "P:scan_en") or name.startswith(("G:", "P:scan_in")):
        return False
    return True


def tcl_quote(text):
    return "{" + text + "}"


def write_plan(path, planner, reconnect, header):
    with open(path, "w") as out:
        out.write(f"# {header}\n")
        out.write("# Generated by scripts/feco_cones.py plan; read by the functional ECO stage.\n")
        out.write("# feco_nets: new nets; feco_cells: {name master {pin net ...}};\n")
        out.write("# feco_reconnect: {instance pin net}, or {port NAME net} for an output port.\n")
        out.write("set feco_nets {\n")
        for net in planner.new_nets:
            out.write(f"  {tcl_quote(net)}\n")
        out.write("}\n")
        out.write("set feco_cells {\n")
        for name, master, connections, _ in planner.new_cells:
            pins = " ".join(f"{pin} {tcl_quote(net)}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{name} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set feco_reconnect {\n")
        for instance, pin, net in reconnect:
            out.write(f"  {{{tcl_quote(instance)} {tcl_quote(pin)} {tcl_quote(net)}}}\n")
        out.write("}\n")


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def make_logger(handle):
    def log(message):
        line = f"feco: {message}"
        print(line, flush=True)
        if handle:
            handle.write(line + "\n")
    return log


def write_verdicts(path, verdicts, problems, title, reference_label, revised_label):
    counts = summarise(verdicts)
    changed = sorted(k for k, v in verdicts.items() if is_change(v))
    with open(path, "w") as out:
        out.write(f"# {title}\n")
        out.write("# Generated by scripts/feco_cones.py.\n")
        out.write(f"# reference: {reference_label}\n# revised:   {revised_label}\n")
        out.write(f"key_points {len(verdicts)}\n")
        for verdict in sorted(counts):
            out.write(f"verdict {verdict.replace(' ', '_')} {counts[verdict]}\n")
        out.write(f"changed {len(changed)}\n")
        for problem in problems:
            out.write(f"problem {problem}\n")
        for key in changed:
            out.write(f"changed_key_point {key} {verdicts[key].replace(' ', '_')}\n")
        for key in sorted(k for k, v in verdicts.items() if v == "equal (proved at sign-off effort)"):
            out.write(f"near_limit_key_point {key} equal_(proved_at_sign-off_effort)\n")
    return changed


def command_compare(args):
    log = make_logger(None)
    cells = read_liberty(args.lib)
    aig = PlainAig()
    reference = load_design(args.reference, cells, aig, "reference", log)
    revised = load_design(args.revised, cells, aig, "revised", log)
    problems = match_clock_gates(reference, revised)
    reference.build_keypoints()
    revised.build_keypoints()
    ignored = 0
    for design in (reference, revised):
        for key in list(design.keypoints):
            if key.startswith("O:") and any(fnmatch.fnmatchcase(key[2:], p) for p in args.ignore_port):
                del design.keypoints[key]
                ignored += 1
    if args.ignore_port:
        log(f"left out {ignored} output port key points that match {' '.join(args.ignore_port)}")
    with tempfile.TemporaryDirectory() as work:
        verdicts, more = compare_keypoints(reference, revised, args.conflicts, work, log, args.lib)
    problems += more
    changed = write_verdicts(args.report, verdicts, problems, "key points of a revised netlist against a reference",
                             args.reference, args.revised)
    for verdict, count in sorted(summarise(verdicts).items()):
        log(f"{count:7d} {verdict}")
    for problem in problems[:20]:
        log(f"problem: {problem}")
    log(f"{len(changed)} key points differ; report {args.report}")
    if args.expect_equal and (changed or problems):
        log("FAIL: the revised netlist differs from the reference at key points")
        return 1
    if args.expect_equal:
        log(f"PASS: all {len(verdicts)} key points are equal")
    return 0


def command_plan(args):
    report = open(args.report, "w")
    log = make_logger(report)
    start = time.time()
    cells = read_liberty(args.lib)
    log(f"read {len(cells)} Liberty cells ({time.time() - start:.1f} s)")
    # The key points are compared in each netlist's own structure, as the
    # sign-off prover meets it
    plain = PlainAig()
    released = load_design(args.released, cells, plain, "released", log)
    revised_plain = load_design(args.revised, cells, plain, "revised", log)
    problems = match_clock_gates(released, revised_plain)
    released.build_keypoints()
    revised_plain.build_keypoints()
    with tempfile.TemporaryDirectory() as work:
        verdicts, more = compare_keypoints(released, revised_plain, args.conflicts, work, log, args.lib)
    problems += more
    changed = write_verdicts(args.keypoints, verdicts, problems,
                             "key points of the revised synthesis against the released one",
                             args.released, args.revised)
    for verdict, count in sorted(summarise(verdicts).items()):
        log(f"key points {verdict}: {count}")
    if problems:
        for problem in problems:
            log(f"problem: {problem}")
        log("STOP: the register or clock gate sets differ; a register to add or remove is not made here")
        report.close()
        return 2
    kinds = {key.split(":")[0] for key in changed} - {"D", "ENA", "O", "MI"}
    if kinds:
        log(f"STOP: key points of kinds {sorted(kinds)} changed (clock pins or test enables): the clock would change")
        report.close()
        return 2

    # The plan searches the layout for nets in the XOR graph, where XOR logic
    # grouped otherwise still meets
    aig = Aig()
    revised = derive_design(revised_plain, aig)
    revised.build_keypoints()
    layout = load_design(args.layout, cells, aig, "layout", log)
    problems = match_clock_gates(released, layout)
    if problems:
        for problem in problems:
            log(f"problem: {problem}")
        log("STOP: the layout's clock gates do not match the released synthesis's")
        report.close()
        return 2

    # The layout's name of each key point's instance
    layout_name = {shared: name for name, shared in layout.rename.items()}
    places = read_def_places(args.layout_def)
    planner = Planner(revised, layout, places, args.prefix)
    with tempfile.TemporaryDirectory() as work:
        planner.match_functions([revised.keypoint_net(key) for key in changed], args.conflicts, work, log)

    def near_of(key):
        kind = key.split(":")[0]
        instance = released.keypoint_pin[key][0]
        if kind == "ENA":
            instance = layout_name.get(instance, instance)
        if instance == "port":
            return None
        if instance not in layout.netlist.instances:
            raise RuntimeError(f"the layout has no instance {instance} for key point {key}")
        return places.get(instance)

    # Key points that ABC could not prove keep the revised structure, and so do
    # the points of the same register bus that ABC proved only at the sign-off
    # effort: that bus was synthesised otherwise, and a prover at that effort may
    # or may not settle those bits in another miter
    open_keys = [key for key in sorted(verdicts) if verdicts[key].startswith(("undecided", "changed (undecided)"))
                 and key.split(":")[0] in ("D", "ENA", "O", "MI")]
    open_buses = {bus_of(key) for key in open_keys}
    strict_keys = sorted(set(open_keys) | {key for key, verdict in verdicts.items()
                                           if verdict == "equal (proved at sign-off effort)"
                                           and bus_of(key) in open_buses})
    changed = sorted(set(changed) | set(strict_keys))
    if strict_keys:
        with tempfile.TemporaryDirectory() as work:
            planner.prove_strict_reuse([revised.keypoint_net(key) for key in strict_keys], revised_plain,
                                       args.conflicts, work, log)

    reconnect = []
    cones = {}
    targets = []
    rebuilt_strict = []
    for key in changed:
        kind = key.split(":")[0]
        instance, pin, bit = released.keypoint_pin[key]
        if kind == "ENA":
            instance = layout_name.get(instance, instance)
        near = near_of(key)
        net = revised.keypoint_net(key)
        if key in strict_keys:
            # a point that ABC could not prove keeps the revised structure
            target = planner.realise(net, near, Planner.STRICT)
            rebuilt_strict.append(key)
        else:
            target = planner.realise(net, near)
        cones[key] = planner.cone(target)
        targets.append((target, revised.net_literal(net)))
        layout_pin = f"{pin}[{bit}]" if kind == "MI" else pin
        reconnect.append((instance if kind != "O" else "port", layout_pin, target))
    with tempfile.TemporaryDirectory() as work:
        failures = planner.check(targets, args.conflicts, work, log)
    if failures:
        raise RuntimeError(f"plan error: {failures} key points of the plan are not proved equal to the revision")
    log(f"plan check: every changed key point of the patched layout computes the revised function")

    header = f"functional ECO plan: {len(changed)} changed key points, {len(planner.new_cells)} new cells"
    write_plan(args.plan, planner, reconnect, header)
    log(f"changed key points: {len(changed)}")
    for key in changed:
        log(f"  cone of {key}: {len(cones[key])} new cells ({verdicts[key]})")
    log(f"new cells: {len(planner.new_cells)} (copies of revised gates, one-gate resubstitutions and "
        f"buffers on full source nets), {len(planner.new_nets)} new nets")
    log(f"revised nets taken from layout nets of equal function: {len(planner.reused)}")
    log(f"key points that SAT left open or proved only at the sign-off effort, rebuilt with the revised "
        f"structure: {len(rebuilt_strict)}")
    masters = defaultdict(int)
    for _, master, _, _ in planner.new_cells:
        masters[master] += 1
    log("new cells by master: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())))
    log(f"plan written to {args.plan} ({time.time() - start:.1f} s)")
    report.close()
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)

    compare = sub.add_parser("compare", help="compare two netlists at their key points")
    compare.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    compare.add_argument("--reference", required=True)
    compare.add_argument("--revised", required=True)
    compare.add_argument("--report", required=True)
    compare.add_argument("--expect-equal", action="store_true", help="fail unless every key point is equal")
    compare.add_argument("--ignore-port", action="append", default=[],
                         help="output ports (a pattern) not compared, such as outputs the layout adds")
    compare.add_argument("--conflicts", type=int, default=10000, help="SAT conflict limit a key point")

    plan = sub.add_parser("plan", help="plan the patch of a layout")
    plan.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    plan.add_argument("--released", required=True, help="the released synthesised netlist")
    plan.add_argument("--revised", required=True, help="the revised synthesised netlist")
    plan.add_argument("--layout", required=True, help="the layout's netlist")
    plan.add_argument("--layout-def", required=True, help="the layout's DEF, for the places of its cells")
    plan.add_argument("--prefix", default="rate_")
    plan.add_argument("--plan", required=True, help="Tcl plan to write")
    plan.add_argument("--keypoints", required=True, help="key point report to write")
    plan.add_argument("--report", required=True, help="log of the plan")
    plan.add_argument("--conflicts", type=int, default=10000, help="SAT conflict limit a key point")

    args = parser.parse_args()
    if args.command == "compare":
        return command_compare(args)
    return command_plan(args)


if __name__ == "__main__":
    sys.exit(main())
