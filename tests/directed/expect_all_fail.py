#!/usr/bin/env python3
"""Check that every named directed run failed on an RTL that has the faults.

Reads the verdict lines of tests/directed/run_directed.sh ("NAME: BENCH PASS" or
"NAME: BENCH FAIL: first error"). Exits 0 only if each named run has a line and
every one of them is BENCH FAIL; a missing run, a pass, a line of a run not
named or an unread line fails.

Usage: tests/directed/expect_all_fail.py VERDICTS.txt RUN [RUN ...]
"""

import sys


def main():
    if len(sys.argv) < 3:
        print("expect_all_fail: FAIL, name the verdict file and at least one run")
        return 1
    runs = sys.argv[2:]
    verdicts = {}
    with open(sys.argv[1]) as handle:
        for line in handle.read().splitlines():
            name, _, rest = line.partition(": ")
            if name in runs and rest.startswith("BENCH FAIL"):
                verdicts[name] = "fail"
            elif name in runs and rest == "BENCH PASS":
                verdicts[name] = "pass"
            else:
                print(f"expect_all_fail: FAIL, unread line: {line}")
                return 1
    status = 0
    for name in runs:
        if verdicts.get(name) != "fail":
            print(f"expect_all_fail: FAIL, run {name}: {verdicts.get(name, 'no verdict')}, where it must fail")
            status = 1
    if status == 0:
        print(f"expect_all_fail: PASS, all {len(runs)} directed runs failed on the faulty RTL")
    return status


if __name__ == "__main__":
    sys.exit(main())
