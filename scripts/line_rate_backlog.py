#!/usr/bin/env python3
"""Idealised backlog of the line-rate run's schedules, spread and gathered.

At one tick a cycle the wheel scan never reads ahead of now, and the port
makes at most one decision a cycle. With a scan that never stops and a due
queue without bound, the only decisions lost are those of cycles in which the
queue is empty; once the queue holds the schedule's backlog, none are lost,
but the last visit of a crowded stretch then waits that many cycles, and its
stream keeps its rate only if the displacement (at most 31 slots, Pipit-SSM
interface, Scheduler) absorbs the wait.

The backlog of a periodic schedule is the largest sum of (decisions - 1) over
any stretch of slots: the decisions queued ahead of the last visit of the
stretch. This script counts it for the line-rate run's 2,048-slot pattern
(stream 0 burst 4 every 8 slots, stream 1 at two slots, 1,022 slow streams
once each):

* spread: the places of the bench's full-line phase (at most two due visits
  in a slot);
* gathered: places drawn at random as the probe of gathered due visits draws
  them (off stream 0's slots, at most four slow entries in a slot of the
  wheel), over many draws from a fixed seed.

It models no spill, no retry and no late insert: it is a count of the
schedule, not of the design.

With --write-worst FILE it also writes the places of the gathered draw with
the largest backlog (the first such draw) as a data file for the bench's
line-rate run, which reads it with $readmemh: one hexadecimal word a stream,
streams 0 to 1,023 in order, each the stream's place in the 2,048-slot pattern.

Usage: scripts/line_rate_backlog.py [--draws N] [--seed S] [--write-worst FILE]
"""

import argparse
import random
import sys

PATTERN = 2048
WHEEL = 512
STREAM0_GAP = 8
STREAM0_BURST = 4
STREAM1_PLACES = (11, 11 + 1024)


def empty_pattern():
    """Decisions due in each slot of the pattern from streams 0 and 1."""
    due = [0] * PATTERN
    for slot in range(0, PATTERN, STREAM0_GAP):
        due[slot] += STREAM0_BURST
    for slot in STREAM1_PLACES:
        due[slot] += 1
    return due


def spread_pattern():
    """The bench's full-line places: four slow visits in each 8-slot block."""
    offsets_of_lap = {0: [1, 3, 5, 7], 1: [2, 4, 6, 1], 2: [3, 5, 7, 2], 3: [4, 6, 1, 3]}
    places = []
    for lap in range(4):
        for block in range(64):
            offsets = list(offsets_of_lap[lap])
            # two slow visits share a slot in every eighth block of the first lap
            if lap == 0 and block % 8 == 3:
                offsets[3] = 5
            for offset in offsets:
                places.append(WHEEL * lap + 8 * block + offset)
    # stream 1 takes two of these places; the 1,022 slow streams the rest
    for slot in STREAM1_PLACES:
        places.remove(slot)
    due = empty_pattern()
    for slot in places:
        due[slot] += 1
    return due


def gathered_places(rng):
    """Slow places at random, off stream 0's slots, at most four in a wheel slot.

    The places are drawn in stream order, streams 2 to 1,023, as the bench
    draws them.
    """
    places = []
    wheel_count = [0] * WHEEL
    for slot in STREAM1_PLACES:
        wheel_count[slot % WHEEL] += 1
    for _ in range(1022):
        while True:
            slot = rng.randrange(PATTERN)
            if slot % STREAM0_GAP != 0 and wheel_count[slot % WHEEL] < 4:
                break
        wheel_count[slot % WHEEL] += 1
        places.append(slot)
    return places


def gathered_pattern(places):
    """Decisions due in each slot of the pattern with the given slow places."""
    due = empty_pattern()
    for slot in places:
        due[slot] += 1
    return due


def empty_wheel_share(places):
    """Share of the wheel's 512 slots that hold no entry in any lap, in percent.

    Stream 0 holds the slots 0 mod 8 and stream 1 one slot; a slot of the
    wheel is empty when no stream's place falls in it in any of the four laps.
    """
    used = [False] * WHEEL
    for slot in range(0, WHEEL, STREAM0_GAP):
        used[slot] = True
    for slot in STREAM1_PLACES:
        used[slot % WHEEL] = True
    for slot in places:
        used[slot % WHEEL] = True
    return 100.0 * used.count(False) / WHEEL


def backlog(due):
    """Largest sum of (decisions - 1) over a stretch of the repeating pattern."""
    if sum(due) != PATTERN:
        raise ValueError(f"the pattern holds {sum(due)} decisions, not {PATTERN}")
    total = 0
    lowest = 0
    largest = 0
    # two passes cover every stretch that wraps round the pattern's end
    for _ in range(2):
        for decisions in due:
            total += decisions - 1
            largest = max(largest, total - lowest)
            lowest = min(lowest, total)
    return largest


def write_worst(path, places, draw, args, largest):
    """The worst draw's places as a $readmemh file, one word a stream."""
    words = [0, STREAM1_PLACES[0]] + places
    lines = [
        "// Places of the line-rate run's worst gathered draw (Pipit-SSM line rate, worst places)",
        f"// Generated by scripts/line_rate_backlog.py --draws {args.draws} --seed {args.seed} "
        f"--write-worst {path}",
        f"// Draw {draw + 1} of {args.draws} from seed {args.seed}, the first with the largest "
        f"backlog: {largest} cycles.",
        "// One word a stream, streams 0 to 1,023 in order: the stream's place in the 2,048-slot",
        "// pattern. Stream 0 (burst 4, gap 8) takes the slots 0 mod 8 and stream 1 (gap 1,024)",
        f"// slots {STREAM1_PLACES[0]} and {STREAM1_PLACES[1]:,}; their words hold 0 and "
        f"{STREAM1_PLACES[0]}.",
    ]
    lines += [f"{word:03x}" for word in words]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--draws", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--write-worst", metavar="FILE",
                        help="write the places of the draw with the largest backlog to FILE")
    args = parser.parse_args()

    print(f"spread places (the bench's full-line phase): backlog {backlog(spread_pattern())} cycles")

    rng = random.Random(args.seed)
    results = []
    empty_shares = []
    worst_draw = None
    worst_places = None
    for draw in range(args.draws):
        places = gathered_places(rng)
        value = backlog(gathered_pattern(places))
        empty_shares.append(empty_wheel_share(places))
        # the first draw with the largest backlog is kept
        if worst_draw is None or value > results[worst_draw]:
            worst_draw = draw
            worst_places = places
        results.append(value)
    largest = results[worst_draw]
    results.sort()

    def share(limit):
        return 100.0 * sum(1 for value in results if value <= limit) / len(results)

    def percentile(fraction):
        return results[min(len(results) - 1, int(fraction * len(results)))]

    print(f"gathered places, {args.draws} draws from seed {args.seed}: backlog "
          f"least {results[0]}, median {percentile(0.5)}, 90th percentile {percentile(0.9)}, "
          f"99th percentile {percentile(0.99)}, most {results[-1]} cycles")
    for limit in (8, 27, 31):
        print(f"  draws with a backlog of at most {limit} cycles: {share(limit):.1f}%")
    empty_shares.sort()
    print(f"  wheel slots with no entry in any lap: least {empty_shares[0]:.1f}%, "
          f"median {empty_shares[len(empty_shares) // 2]:.1f}%, most {empty_shares[-1]:.1f}% of 512")

    if args.write_worst:
        write_worst(args.write_worst, worst_places, worst_draw, args, largest)
        print(f"worst draw: draw {worst_draw + 1} of {args.draws}, backlog {largest} cycles, "
              f"places written to {args.write_worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
