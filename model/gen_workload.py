#!/usr/bin/env python3
# Workload streams for the Pipit-SSM testbench
"""Write tests/cases/workload_streams.hex, the workload's 1,024 streams.

Usage: model/gen_workload.py [output]
"""

import random
import sys

OUTPUT = "tests/cases/workload_streams.hex"
GENERATOR = "model/gen_workload.py"
SCHEDULE_SEED = 18
FIELD_SEED = 11
STREAMS = 1024
SLOTS = 512
LAPS = 64

# All streams have start slot 0, so seeding fills slots 0 to 255 with four
# each. Streams below FIRST_FAST are slow: their first visit moves each to a
# chosen slot, where it stays for the run, its next visit being over 16,000
# slots on. The chosen slots hold about two streams each, with a wall of
# three full slots every WALL_PERIOD slots.
FIRST_FAST = 960
WALL_PERIOD = 64
LAYOUT_ROOM = 990

# The bench checks its own scheduler model against this one's counts here.
REFERENCE_SLOT = 22000

# Fast streams: count, burst range and gap range, upper bounds excluded.
# Gaps keep away from whole laps, where two streams drifting slowly past
# each other would meet lap after lap. The first visit of a fast stream
# comes at the end of the first pass, and its gap takes it past the seeded
# slots. The fast streams spill to depths 1 to 3 against the walls and
# each other.
#
# The offered load is about 1.5 decisions a slot. The scan reads at most one
# slot a cycle and bursts gather in some slots and leave others empty, so a
# load just above one would leave the header bus idle in sparse stretches
# whatever the block did. The surplus keeps the scan behind now, and the
# ticks it cannot take are lost. Placement depends on the gaps alone, so
# the bursts are drawn apart from the schedule.
FAST_CLASSES = [(12, (6, 9), (140, 260)), (44, (8, 9), (300, 420)), (8, (4, 9), (1100, 1450))]

# a visit waiting in the due queue lets the scan run on; targets stay this far past the found slot
SCAN_LEAD = 100


def wall_pattern():
    """Slow streams a slot holds: a wall of three, two free slots, then about two a slot."""
    wall = [4, 4, 4, 0, 0]
    rest = WALL_PERIOD - len(wall)
    need = -(-LAYOUT_ROOM * WALL_PERIOD // SLOTS) - sum(wall)
    spread = [need // rest] * rest
    extra = need - sum(spread)
    for k in range(extra):
        spread[(k * rest) // extra] += 1
    return wall + spread


class Stream:
    def __init__(self, gap, fraction_gap, burst):
        self.gap = gap
        self.fraction_gap = fraction_gap
        self.burst = burst
        self.template_id = 0
        self.dscset = 0
        self.list_base = 0
        self.list_len = 1
        self.frame_len = 64
        self.seq = 0
        self.list_index = 0
        self.fraction = 0


class Wheel:
    """Slot-level scheduler with every target far from the scan."""

    def __init__(self, streams):
        self.streams = streams
        self.entries = [[None] * 4 for _ in range(SLOTS)]
        self.sched = [0] * len(streams)
        self.visits = [0] * len(streams)
        self.spills = [0, 0, 0, 0]
        self.overflows = 0
        self.fullest_after_spill = 0
        self.decisions = 0
        self.scan = 0

    def free_entry(self, slot_time):
        row = self.entries[slot_time % SLOTS]
        for entry in range(4):
            if row[entry] is None:
                return entry
        return None

    def place(self, stream, slot_time):
        entry = self.free_entry(slot_time)
        self.entries[slot_time % SLOTS][entry] = (stream, (slot_time // SLOTS) % LAPS)

    def seed(self):
        for index in range(len(self.streams)):
            slot_time = 0
            while self.free_entry(slot_time) is None:
                slot_time += 1
            self.place(index, slot_time)
            self.sched[index] = slot_time

    def insert(self, index, found, carry):
        stream = self.streams[index]
        target = self.sched[index] + stream.gap + carry
        assert target >= found + SCAN_LEAD, "target too near the scan for an exact model"
        search = target
        while True:
            for depth in range(4):
                if self.free_entry(search + depth) is not None:
                    placed = search + depth
                    if depth:
                        self.spills[depth] += 1
                        used = sum(1 for e in self.entries[placed % SLOTS] if e is not None)
                        self.fullest_after_spill = max(self.fullest_after_spill, used + 1)
                    self.place(index, placed)
                    self.sched[index] = target
                    return
            self.overflows += 1
            search += 4

    def scan_slot(self):
        row = self.entries[self.scan % SLOTS]
        lap = (self.scan // SLOTS) % LAPS
        due = []
        for entry in range(4):
            if row[entry] is not None and row[entry][1] == lap:
                due.append(row[entry][0])
                row[entry] = None
        for index in due:
            stream = self.streams[index]
            self.visits[index] += 1
            self.decisions += stream.burst
            total = stream.fraction + stream.fraction_gap
            stream.fraction = total & 0xFFFFFF
            self.insert(index, self.scan, total >> 24)
        self.scan += 1


def layout_slots():
    """The chosen slot of each slow stream, in stream order."""
    pattern = wall_pattern()
    counts = [pattern[p % WALL_PERIOD] for p in range(SLOTS)]

    # a stream found in slot s may go past the seeded slots or behind s
    order = list(range(256, SLOTS)) + list(range(256))
    chosen = []
    cursor = 0
    for index in range(FIRST_FAST):
        found = index // 4
        while counts[order[cursor]] == 0:
            cursor += 1
        slot = order[cursor]
        assert slot >= 256 or slot < found, "layout needs a seeded slot that is still full"
        counts[slot] -= 1
        chosen.append(slot)
    return chosen


def build_streams():
    schedule = random.Random(SCHEDULE_SEED)
    fields = random.Random(FIELD_SEED)
    streams = []
    chosen = layout_slots()

    # slow streams go to their chosen slot at the first visit and stay
    for index in range(FIRST_FAST):
        found = index // 4
        laps = schedule.randrange(32, 60)
        gap = laps * SLOTS + (chosen[index] - found) % SLOTS
        streams.append(Stream(gap, schedule.getrandbits(24), 1))

    # fast streams carry most of the load
    bursts = []
    for count, burst_range, gaps in FAST_CLASSES:
        for _ in range(count):
            gap = schedule.randrange(*gaps)
            streams.append(Stream(gap, schedule.getrandbits(24), 1))
            bursts.append(burst_range)
    assert len(streams) == STREAMS

    for stream in streams:
        stream.fraction = schedule.getrandbits(24)

    # fields that do not change the schedule, bursts among them; list rows 240 to 255 and 0 to 30
    for index in range(FIRST_FAST):
        streams[index].burst = fields.randrange(1, 3)
    for index in range(FIRST_FAST, STREAMS):
        streams[index].burst = fields.randrange(*bursts[index - FIRST_FAST])
    for stream in streams:
        stream.template_id = fields.randrange(16)
        stream.dscset = fields.randrange(16)
        stream.list_len = fields.randrange(1, 33)
        stream.list_base = fields.randrange(240, 256)
        stream.list_index = fields.randrange(stream.list_len)
        stream.frame_len = fields.randrange(64, 9601)
        stream.seq = fields.getrandbits(32)
    return streams


def cfg_row(stream):
    value = 1
    value |= stream.gap << 1
    value |= stream.fraction_gap << 16
    value |= (stream.burst - 1) << 40
    value |= stream.template_id << 43
    value |= stream.dscset << 51
    value |= stream.list_base << 59
    value |= (stream.list_len - 1) << 67
    value |= 0 << 75
    value |= stream.frame_len << 84
    return value


def state_row(stream):
    return stream.list_index | (stream.fraction << 8) | (stream.seq << 32)


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else OUTPUT
    streams = build_streams()

    cfg_lines = ["%032x" % cfg_row(s) for s in streams]
    state_lines = ["%016x" % state_row(s) for s in streams]

    load = sum(s.burst * (1 << 24) / (s.gap * (1 << 24) + s.fraction_gap) for s in streams)
    print("offered load %.4f decisions a slot" % load)

    wheel = Wheel(streams)
    wheel.seed()
    while wheel.scan <= REFERENCE_SLOT:
        wheel.scan_slot()
    visits = sum(wheel.visits)
    print("to slot %d: visits %d, decisions %d, spills %s, overflows %d, fullest spill slot %d"
          % (REFERENCE_SLOT, visits, wheel.decisions, wheel.spills[1:], wheel.overflows,
             wheel.fullest_after_spill))
    if wheel.overflows or 0 in wheel.spills[1:] or load < 1.0:
        sys.exit("workload does not meet its aims")

    lines = ["// Generated by %s; do not edit. 1,024 configuration rows, 1,024 state rows," % GENERATOR,
             "// then the model's counts at slot %d: visits, spills of depth 1 to 3, overflows." % REFERENCE_SLOT]
    for n in range(STREAMS):
        row = int(cfg_lines[n], 16)
        lines.append(" ".join("%08x" % ((row >> (32 * w)) & 0xFFFFFFFF) for w in range(4)))
    for n in range(STREAMS):
        row = int(state_lines[n], 16)
        lines.append(" ".join("%08x" % ((row >> (32 * w)) & 0xFFFFFFFF) for w in range(2)))
    lines.append("%08x %08x %08x %08x %08x %08x" % (REFERENCE_SLOT, visits, wheel.spills[1], wheel.spills[2],
                                                   wheel.spills[3], wheel.overflows))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s" % output)


if __name__ == "__main__":
    main()
