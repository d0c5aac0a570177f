#!/usr/bin/env python3
"""Pair ring writes with their acts in the core, and report the latency.

Reads bench logs of the RTL copy that tests/probes/write_latency/write_latency.patch
gives "WLAT" lines (the patch's header lists them). A ring write is a taken write
packet; it reaches the node when the node's input register takes its last data
word (NODE_LAST). Its act is the core's act for that word: the edge at which the
register takes it, or, for the last word of a memory row, the edge at which the
macro writes the row (ACT). The latency is the act's time less the node's time.

The pairing goes in two steps, both in the order that the FIFO and the
configuration master keep:
  node to core   the node's last words, in order, against the configuration
                 master's takes of a packet's last word (TAKE last=1); the
                 addresses must agree
  core to act    each taken register word or row's last word against the next
                 act of that register or row (one queue a register or row)

Writes that do not act are left out and counted by their reason:
  cut            a header came before the packet's last word (NODE_CUT)
  lost (full FIFO)  a word of the packet met a full FIFO (NODE_LAST lost=1, or
                 the core took the word marked lost)
  lost (reset)   a reset of either domain came between the last word at the node
                 and the act
  refused        a stream configuration row with a bad gap, or a stream state
                 row while the port is not idle
  dropped        a write to a read-only or unmapped address
  stage only     the last word is not a row's last word: it is staged, and the
                 row is written by a later write of its last word
A write that is left without its act for no such reason is unpaired; so is an
act or core take without its write. The script exits 1 if any remains.

Usage: write_latency.py [--max-list N] RUN=LOG ...
"""

import argparse
import math
import re
import statistics
import sys

LINE = re.compile(r"^WLAT (\w+) t=([0-9.]+)(.*)$")
FIELD = re.compile(r"(\w+)=(\S+)")

# Reasons a write is left out, in report order
LEFT_OUT = ["cut", "lost (full FIFO)", "lost (reset)", "refused", "dropped", "stage only"]


def row_key(address):
    """The act key of a memory row's last word (interface description, Address map)."""
    if 0x1000 <= address < 0x2000:
        return f"CFG:{(address >> 2) & 0x3FF}"
    if 0x2000 <= address < 0x3000:
        return f"TPL:{(address >> 4) & 0xFF}:{(address >> 2) & 3}"
    if 0x3000 <= address < 0x3800:
        return f"DSC:{(address >> 3) & 0xFF}:{(address >> 2) & 1}"
    if 0x3800 <= address < 0x3C00:
        return f"LST:{(address >> 2) & 0xFF}"
    if 0x4000 <= address < 0x4800:
        return f"ST:{(address >> 1) & 0x3FF}"
    return None


def read_events(path):
    """The probe's lines of one log, as (time, kind, fields), in time order.

    Lines of one time step come in no fixed order across modules, so within a time
    step the core's takes come before the acts that they lead to.
    """
    rank = {"NODE_RESET": 0, "CORE_RESET": 0, "NODE_LAST": 1, "NODE_CUT": 1, "TAKE": 2,
            "ACT": 3, "REFUSE": 3, "END": 4}
    events = []
    with open(path, errors="replace") as handle:
        for text in handle:
            match = LINE.match(text.strip())
            if not match:
                continue
            kind, time, rest = match.group(1), float(match.group(2)), match.group(3)
            if kind not in rank:
                raise ValueError(f"{path}: unknown probe line: {text.strip()}")
            events.append((time, rank[kind], kind, dict(FIELD.findall(rest))))
    events.sort(key=lambda event: (event[0], event[1]))
    return [(time, kind, fields) for time, _, kind, fields in events]


class Write:
    """One ring write: its last word at the node, and what became of it."""

    def __init__(self, run, time, address):
        self.run = run
        self.time = time
        self.address = address
        self.take = None
        self.act = None
        self.reason = None

    def describe(self):
        text = f"{self.run}: write ending at 0x{self.address:04x}, last word at the node at {self.time:.3f} ns"
        if self.act is not None:
            text += f", acts at {self.act:.3f} ns"
        return text


def pair_run(run, path):
    """Pair one log's writes; return (writes, unpaired lines, cuts, repeated acts)."""
    events = read_events(path)
    if not events:
        raise ValueError(f"{path}: no probe lines (is the probe's patch on the RTL?)")
    if events[-1][1] != "END":
        raise ValueError(f"{path}: the run has no END line, so it did not finish")
    end_time = events[-1][0]

    writes = []
    unpaired = []
    cuts = 0
    repeats = 0
    at_node = []        # writes whose last word is at the node, not yet taken by the core
    waiting = {}        # act key -> takes waiting for their act, in order
    last_act = {}       # act key -> (time, take) of its last paired act

    for time, kind, fields in events:
        if kind in ("NODE_RESET", "CORE_RESET"):
            if fields["on"] != "1":
                continue
            # A reset of either domain clears the FIFO and the master: every write in
            # flight is lost
            for write in at_node:
                write.reason = "lost (reset)"
            at_node = []
            for queue in waiting.values():
                for take in queue:
                    if take["write"] is not None:
                        take["write"].reason = "lost (reset)"
            waiting = {}
        elif kind == "NODE_CUT":
            cuts += 1
        elif kind == "NODE_LAST":
            write = Write(run, time, int(fields["addr"], 16))
            writes.append(write)
            if fields["lost"] == "1":
                write.reason = "lost (full FIFO)"
            else:
                at_node.append(write)
        elif kind == "TAKE":
            address = int(fields["addr"], 16)
            take = {"time": time, "address": address, "write": None}
            if fields["last"] == "1":
                # the oldest write at the node is this one; any older one with another
                # address never reached the core
                while at_node and at_node[0].address != address:
                    unpaired.append(f"{at_node[0].describe()}: the core took no last word for it")
                    at_node.pop(0)
                if at_node:
                    take["write"] = at_node.pop(0)
                    take["write"].take = time
                else:
                    unpaired.append(f"{run}: core took a last word at 0x{address:04x} at {time:.3f} ns "
                                    "with no write at the node")
            write = take["write"]
            word = fields["kind"]
            if word in ("reg", "row"):
                key = f"REG:{address:04x}" if word == "reg" else row_key(address)
                if key is None:
                    raise ValueError(f"{path}: a row word at 0x{address:04x} is outside the address map")
                waiting.setdefault(key, []).append(take)
            elif write is not None:
                write.reason = {"lost": "lost (full FIFO)", "gap": "refused", "drop": "dropped",
                                "stage": "stage only"}[word]
        elif kind in ("ACT", "REFUSE"):
            key = fields["key"]
            queue = waiting.get(key, [])
            if queue:
                take = queue.pop(0)
                last_act[key] = (time, take)
                write = take["write"]
                if write is not None:
                    if kind == "ACT":
                        write.act = time
                    else:
                        write.reason = "refused"
            elif kind == "ACT" and key in last_act:
                # a second write of the same row with no take between: a chip enable
                # registered for a header memory access repeats the write that the
                # access finished while the stages held (same row, same data)
                repeats += 1
            else:
                unpaired.append(f"{run}: {kind} {key} at {time:.3f} ns with no ring word taken for it")

    # Writes still without an act or a reason
    for write in writes:
        if write.act is None and write.reason is None:
            text = write.describe()
            if write.take is None:
                text += ": not taken by the core"
            else:
                text += f": taken by the core at {write.take:.3f} ns, no act"
            text += f" (run ended at {end_time:.3f} ns)"
            unpaired.append(text)
    return writes, unpaired, cuts, repeats


def percentile(values, fraction):
    """The nearest-rank percentile of sorted values: the smallest value with at least
    that fraction of the values at or below it."""
    rank = max(1, math.ceil(len(values) * fraction))
    return values[rank - 1]


def figures(latencies):
    """Count, median, 99th percentile and maximum, as text."""
    if not latencies:
        return "0 writes"
    ordered = sorted(latencies)
    return (f"{len(ordered)} writes, median {statistics.median(ordered):.3f} ns, "
            f"p99 {percentile(ordered, 0.99):.3f} ns, max {ordered[-1]:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", metavar="RUN=LOG")
    parser.add_argument("--max-list", type=int, default=20, help="unpaired lines to list")
    args = parser.parse_args()

    all_acted = []
    all_unpaired = []
    totals = {reason: 0 for reason in LEFT_OUT}
    total_repeats = 0
    for item in args.runs:
        run, _, path = item.partition("=")
        if not path:
            print(f"write_latency: expected RUN=LOG, got {item}", file=sys.stderr)
            return 1
        try:
            writes, unpaired, cuts, repeats = pair_run(run, path)
        except (OSError, ValueError) as error:
            print(f"write_latency: {error}", file=sys.stderr)
            return 1
        acted = [write for write in writes if write.act is not None and write.reason is None]
        all_acted += acted
        all_unpaired += unpaired
        total_repeats += repeats
        counts = {reason: sum(1 for write in writes if write.reason == reason) for reason in LEFT_OUT}
        counts["cut"] = cuts
        for reason in LEFT_OUT:
            totals[reason] += counts[reason]
        line = f"{run}: {figures([write.act - write.time for write in acted])}"
        if acted:
            worst = max(acted, key=lambda write: write.act - write.time)
            line += f" (0x{worst.address:04x} at {worst.time:.3f} ns)"
        left = ", ".join(f"{reason} {counts[reason]}" for reason in LEFT_OUT if counts[reason])
        print(line + f"; left out: {left or 'none'}; repeated acts {repeats}; unpaired {len(unpaired)}")

    print(f"overall: {figures([write.act - write.time for write in all_acted])}")
    if all_acted:
        worst = max(all_acted, key=lambda write: write.act - write.time)
        print(f"maximum: {worst.act - worst.time:.3f} ns, {worst.describe()}")
    print("left out: " + ", ".join(f"{reason} {totals[reason]}" for reason in LEFT_OUT))
    print(f"repeated acts (a row written again, no ring word between): {total_repeats}")
    print(f"unpaired: {len(all_unpaired)}")
    for text in all_unpaired[:args.max_list]:
        print(f"  {text}")
    if len(all_unpaired) > args.max_list:
        print(f"  and {len(all_unpaired) - args.max_list} more")
    return 1 if all_unpaired else 0


if __name__ == "__main__":
    sys.exit(main())
