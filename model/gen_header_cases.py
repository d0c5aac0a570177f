#!/usr/bin/env python3
# Directed header cases for the Pipit-SSM testbench
"""Write tests/cases/header_cases.hex, directed header cases.

Usage: model/gen_header_cases.py [output]
"""

import random
import sys
import zlib

# Each case is one frame decision: stream configuration and state rows,
# template, descriptor set, list row, the LFSR lane states it uses, and the
# expected header for NUM_MOD 3, 4, 5 and 6. Headers follow the Pipit-SSM
# interface, Header edits, computed with zlib's CRC-32 and plain
# ones'-complement additions, apart from the SystemVerilog model. Case k is
# decision k after the lanes are written, so its lane states are the seeds
# stepped k times; its stream has burst 1, a start slot that puts the
# decisions in case order, and a gap too long for a second visit.
OUTPUT = "tests/cases/header_cases.hex"
GENERATOR = "model/gen_header_cases.py"
SEED = 20261219
RANDOM_CASES = 26
WORDS_PER_CASE = 105
LFSR_TAPS = 0x80200003
NUM_MODS = (3, 4, 5, 6)
MAX_LANES = 6

MOD_OFF, MOD_INC, MOD_LFSR, MOD_LIST = 0, 1, 2, 3
L4_NONE, L4_UDP, L4_TCP, L4_NONE3 = 0, 1, 2, 3


def lfsr_step(state):
    """One step of a lane's LFSR."""
    low_bit = state & 1
    state >>= 1
    if low_bit:
        state ^= LFSR_TAPS
    return state


def ones_add(a, b):
    """16-bit ones'-complement addition with end-around carry."""
    total = a + b
    if total > 0xFFFF:
        total = (total & 0xFFFF) + 1
    return total


def words_of(data):
    """The 32 big-endian 16-bit words of a 64-byte header."""
    return [(data[2 * w] << 8) | data[2 * w + 1] for w in range(32)]


def bytes_of(words):
    out = bytearray()
    for value in words:
        out.append(value >> 8)
        out.append(value & 0xFF)
    return bytes(out)


class Descriptor:
    """One descriptor set as fields."""

    def __init__(self):
        self.records = [(MOD_OFF, 0, 0)] * 6
        self.ipv4_offset = 0
        self.ipv4_enable = 0
        self.l4_offset = 0
        self.l4_kind = L4_NONE
        self.sig_offset = 0
        self.sig_enable = 0

    def bits(self):
        value = 0
        for k, (kind, offset, param) in enumerate(self.records):
            record = kind | (offset << 2) | (param << 7)
            value |= record << (39 * k)
        value |= self.ipv4_offset << 234
        value |= self.ipv4_enable << 239
        value |= self.l4_offset << 240
        value |= self.l4_kind << 245
        value |= self.sig_offset << 247
        value |= self.sig_enable << 252
        return value


def header_for(template, desc, list_row, stream, seq, lanes, num_mod):
    """Expected header of one decision, as 32 words."""
    words = words_of(template)
    old = list(words)

    # modifiers
    for k in range(num_mod):
        kind, offset, param = desc.records[k]
        if kind == MOD_INC:
            value = ((param & 0xFFFF) + (param >> 16) * seq) & 0xFFFF
        elif kind == MOD_LFSR:
            mask = param & 0xFFFF
            value = ((param >> 16) & ~mask & 0xFFFF) | (lanes[k] & mask)
        elif kind == MOD_LIST:
            index = param & 7
            value = (list_row >> (112 - 16 * index)) & 0xFFFF
        else:
            continue
        words[offset] = value

    # signature
    so = desc.sig_offset
    if desc.sig_enable:
        words[so] = stream
        words[so + 1] = seq >> 16
        words[so + 2] = seq & 0xFFFF

    # CRC-32 over the header with the checksum and CRC words as zero
    io = desc.ipv4_offset
    lo = desc.l4_offset
    l4_set = desc.l4_kind in (L4_UDP, L4_TCP)
    if desc.sig_enable:
        view = list(words)
        if desc.ipv4_enable:
            view[io + 5] = 0
        if l4_set:
            view[lo] = 0
        view[so + 3] = 0
        view[so + 4] = 0
        crc = zlib.crc32(bytes_of(view)) & 0xFFFFFFFF
        words[so + 3] = crc >> 16
        words[so + 4] = crc & 0xFFFF

    # IPv4 header checksum
    if desc.ipv4_enable:
        total = 0
        for w in range(io, io + 10):
            if w != io + 5:
                total = ones_add(total, words[w])
        words[io + 5] = ~total & 0xFFFF

    # L4 checksum, RFC 1624 style update from the template's
    if l4_set:
        template_sum = old[lo]
        if desc.l4_kind == L4_UDP and template_sum == 0:
            result = 0
        else:
            total = ~template_sum & 0xFFFF
            for w in range(io + 6, 32):
                if w != lo:
                    total = ones_add(total, ~old[w] & 0xFFFF)
                    total = ones_add(total, words[w])
            result = ~total & 0xFFFF
            if desc.l4_kind == L4_UDP and result == 0:
                result = 0xFFFF
        words[lo] = result

    return words


def cfg_row(enable, gap, fraction_gap, burst, template_id, dscset, list_base, list_len,
            start_slot, frame_len):
    value = enable
    value |= gap << 1
    value |= fraction_gap << 16
    value |= (burst - 1) << 40
    value |= template_id << 43
    value |= dscset << 51
    value |= list_base << 59
    value |= (list_len - 1) << 67
    value |= start_slot << 75
    value |= frame_len << 84
    return value


def row_words(value, count):
    """A row as ring words, word w holding bits 32w + 31 to 32w."""
    return [(value >> (32 * w)) & 0xFFFFFFFF for w in range(count)]


def template_words(template):
    """A template as its 16 ring words: row w / 4, word w mod 4."""
    out = []
    for row in range(4):
        chunk = template[16 * row:16 * row + 16]
        value = int.from_bytes(chunk, "big")
        out.extend(row_words(value, 4))
    return out


def header_words(words):
    """A header as 16 words, the first holding bits 511 to 480."""
    return [(words[2 * n] << 16) | words[2 * n + 1] for n in range(16)]


def special_words_apart(desc):
    """True when the signature, IPv4 checksum and L4 checksum words do not overlap."""
    taken = []
    if desc.sig_enable:
        taken += range(desc.sig_offset, desc.sig_offset + 5)
    if desc.ipv4_enable:
        taken.append(desc.ipv4_offset + 5)
    if desc.l4_kind in (L4_UDP, L4_TCP):
        taken.append(desc.l4_offset)
    return len(taken) == len(set(taken))


def random_desc(rng, sig, ipv4, l4_kind):
    desc = Descriptor()
    records = []
    for _ in range(6):
        kind = rng.randrange(4)
        records.append((kind, rng.randrange(32), rng.getrandbits(32)))
    desc.records = records
    desc.sig_enable = sig
    desc.ipv4_enable = ipv4
    desc.l4_kind = l4_kind

    # offsets inside the header, with the written fields apart
    while True:
        desc.sig_offset = rng.randrange(28)
        desc.ipv4_offset = rng.randrange(23)
        desc.l4_offset = rng.randrange(32)
        if special_words_apart(desc):
            return desc


def directed_cases(rng):
    """Cases written for one rule each; the rest of each case is random."""
    cases = []

    # UDP: template checksum 0x0001, covered word 0x0000 to 0x0001, gives 0xFFFF
    template = bytearray(rng.getrandbits(8) for _ in range(64))
    desc = Descriptor()
    desc.ipv4_offset = 7
    desc.l4_kind = L4_UDP
    desc.l4_offset = 20
    template[40:42] = b"\x00\x01"
    template[50:52] = b"\x00\x00"
    desc.records = [(MOD_INC, 25, 0x00000001)] + [(MOD_OFF, 0, 0)] * 5
    cases.append(("udp_ffff", bytes(template), desc))

    # TCP: the same update is sent as computed, 0x0000
    desc_tcp = Descriptor()
    desc_tcp.__dict__.update(desc.__dict__)
    desc_tcp.l4_kind = L4_TCP
    cases.append(("tcp_zero", bytes(template), desc_tcp))

    # UDP: a template checksum of 0 stays 0 while covered words change
    template = bytearray(rng.getrandbits(8) for _ in range(64))
    template[60:62] = b"\x00\x00"
    desc = Descriptor()
    desc.ipv4_offset = 3
    desc.ipv4_enable = 1
    desc.l4_kind = L4_UDP
    desc.l4_offset = 30
    desc.records = [(MOD_INC, 12, 0x01230456), (MOD_LFSR, 20, 0xA5A50F0F), (MOD_OFF, 0, 0),
                    (MOD_LIST, 28, 0x00000005), (MOD_INC, 14, 0x0007FFF0), (MOD_LIST, 15, 6)]
    desc.sig_enable = 1
    desc.sig_offset = 16
    cases.append(("udp_zero_stays", bytes(template), desc))

    # L4 kind 3 is none: the L4 word is neither updated nor zeroed for the CRC
    desc = random_desc(rng, 1, 1, L4_NONE3)
    cases.append(("l4_kind3", bytes(rng.getrandbits(8) for _ in range(64)), desc))

    # signature at word 0 and at word 27, the highest
    for offset in (0, 27):
        desc = random_desc(rng, 1, 0, L4_NONE)
        desc.sig_offset = offset
        cases.append(("sig_at_%d" % offset, bytes(rng.getrandbits(8) for _ in range(64)), desc))

    # IPv4 header at word 22, the highest, with TCP over the rest
    desc = random_desc(rng, 1, 1, L4_TCP)
    desc.ipv4_offset = 22
    desc.sig_offset = 2
    desc.l4_offset = 31
    cases.append(("ipv4_at_22", bytes(rng.getrandbits(8) for _ in range(64)), desc))

    # all records on one word: the last record within NUM_MOD wins
    desc = Descriptor()
    desc.records = [(MOD_INC, 9, 0x00011111), (MOD_LFSR, 9, 0x1234FFFF), (MOD_LIST, 9, 2),
                    (MOD_INC, 9, 0x00FF0003), (MOD_LFSR, 9, 0xFFFF0000), (MOD_LIST, 9, 7)]
    cases.append(("last_record_wins", bytes(rng.getrandbits(8) for _ in range(64)), desc))

    # records under the signature, the IPv4 checksum and the CRC words are overwritten
    desc = Descriptor()
    desc.sig_enable = 1
    desc.sig_offset = 4
    desc.ipv4_enable = 1
    desc.ipv4_offset = 12
    desc.l4_kind = L4_UDP
    desc.l4_offset = 26
    desc.records = [(MOD_INC, 4, 0x7777AAAA), (MOD_LFSR, 8, 0x0000FFFF), (MOD_LIST, 17, 1),
                    (MOD_INC, 5, 0x12345678), (MOD_INC, 7, 0x0F0F0F0F), (MOD_LFSR, 6, 0xFFFFFFFF)]
    cases.append(("overwritten_records", bytes(rng.getrandbits(8) for _ in range(64)), desc))

    # every list word index, LFSR masks of all ones and all zeros
    desc = Descriptor()
    desc.records = [(MOD_LIST, 0, 0), (MOD_LIST, 31, 7), (MOD_LFSR, 16, 0x0000FFFF),
                    (MOD_LFSR, 17, 0xBEEF0000), (MOD_LIST, 2, 3), (MOD_LIST, 3, 4)]
    cases.append(("list_and_lfsr_masks", bytes(rng.getrandbits(8) for _ in range(64)), desc))

    # no edits at all: the header is the template
    cases.append(("template_only", bytes(rng.getrandbits(8) for _ in range(64)), Descriptor()))

    return cases


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else OUTPUT
    rng = random.Random(SEED)

    cases = directed_cases(rng)
    for n in range(RANDOM_CASES):
        desc = random_desc(rng, rng.randrange(2), rng.randrange(2), rng.randrange(4))
        cases.append(("random_%d" % n, bytes(rng.getrandbits(8) for _ in range(64)), desc))

    # lane seeds for decision 0
    lanes = [rng.getrandbits(32) | 1 for _ in range(MAX_LANES)]

    streams = rng.sample(range(1, 1024), len(cases))
    template_ids = rng.sample(range(256), len(cases))
    dscsets = rng.sample(range(256), len(cases))
    list_rows = rng.sample(range(256), len(cases))

    lines = ["// Generated by %s; do not edit. %d cases of %d words." % (GENERATOR, len(cases), WORDS_PER_CASE),
             "%08x" % len(cases)]
    print("header cases: %d" % len(cases))
    for k, (name, template, desc) in enumerate(cases):
        assert special_words_apart(desc), name
        stream = streams[k]
        list_len = rng.randrange(1, 257)
        list_index = rng.randrange(list_len)
        list_base = (list_rows[k] - list_index) % 256
        seq = rng.choice([rng.getrandbits(32), rng.getrandbits(16), 0xFFFFFFFF, 0])
        fraction = rng.getrandbits(24)
        list_row = rng.getrandbits(128)

        # the decisions follow slot order, two slots apart
        row = cfg_row(1, 1000, rng.getrandbits(24), 1, template_ids[k], dscsets[k], list_base,
                      list_len, 2 * k + 1, rng.randrange(64, 16384))
        state = list_index | (fraction << 8) | (seq << 32)

        words = [stream]
        words += row_words(row, 4)
        words += row_words(state, 2)
        words += template_words(template)
        words += row_words(desc.bits(), 8)
        words += row_words(list_row, 4)
        words += lanes
        for num_mod in NUM_MODS:
            header = header_for(template, desc, list_row, stream, seq, lanes, num_mod)
            words += header_words(header)
        assert len(words) == WORDS_PER_CASE

        lines.append("// case %d %s" % (k, name))
        lines.extend("%08x" % value for value in words)
        print("  case %2d %-20s stream %4d seq %08x" % (k, name, stream, seq))

        # every lane steps once for each decision
        lanes = [lfsr_step(value) for value in lanes]

    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s" % output)


if __name__ == "__main__":
    main()
