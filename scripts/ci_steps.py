# Run make targets as steps, each with its log, and count them
#
# Steps are given in lanes. The steps of one lane run one after another; the
# lanes run side by side, so that the run takes as long as its longest lane.
# A step written TARGET:NEEDED runs only after the step NEEDED of the same run
# passed. With --verdict, each step's line also gives the last line of its log
# that holds a verdict (PASS, FAIL, OPEN), so that one line a check says what
# it found.
import argparse
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

VERDICT = re.compile(r"\b(PASS|FAIL|FAILED|OPEN|PARTIAL|ERROR)\b")


def last_verdict(log):
    lines = log.read_text(errors="replace").splitlines()
    for line in reversed(lines):
        if VERDICT.search(line):
            return line.strip()
    return "no verdict line in the log"


class Run:
    def __init__(self, folder, verdict):
        self.folder = folder
        self.verdict = verdict
        self.results = {}
        self.done = threading.Condition()
        self.print_lock = threading.Lock()

    def say(self, text):
        with self.print_lock:
            print(text, flush=True)

    def wait_for(self, needed):
        # A needed step of another lane may still be running
        with self.done:
            while needed not in self.results:
                self.done.wait()
            return self.results[needed]

    def finish(self, target, result):
        with self.done:
            self.results[target] = result
            self.done.notify_all()

    def lane(self, steps):
        for step in steps:
            target, _, needed = step.partition(":")
            log = self.folder / f"{target}.log"

            # Skip a step whose earlier step did not pass
            if needed and self.wait_for(needed) != "passed":
                log.write_text(f"skipped: {needed} did not pass\n")
                self.say(f"ci: {target:<22} skipped ({needed} did not pass)")
                self.finish(target, "skipped")
                continue

            self.say(f"ci: {target:<22} running, log in {log}")
            start = time.time()
            with open(log, "w") as output:
                status = subprocess.run(["make", target], stdout=output, stderr=subprocess.STDOUT).returncode
            minutes = (time.time() - start) / 60
            result = "passed" if status == 0 else "failed"
            line = f"ci: {target:<22} {result} in {minutes:.1f} min"
            if self.verdict:
                line += f": {last_verdict(log)}"
            if status != 0:
                tail = log.read_text(errors="replace").splitlines()[-15:]
                line += "\n" + "\n".join(f"    {text}" for text in tail)
            self.say(line)
            self.finish(target, result)


def main():
    parser = argparse.ArgumentParser(description="Run make targets in lanes, each with its log, and count them.")
    parser.add_argument("--log", default="build/ci", help="folder for the logs and the summary")
    parser.add_argument("--verdict", action="store_true", help="give each step's last verdict line")
    parser.add_argument("--lane", action="append", required=True,
                        help="steps of one lane, separated by spaces: TARGET, or TARGET:NEEDED")
    args = parser.parse_args()

    folder = Path(args.log)
    folder.mkdir(parents=True, exist_ok=True)
    run = Run(folder, args.verdict)
    start = time.time()
    threads = [threading.Thread(target=run.lane, args=(lane.split(),)) for lane in args.lane]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # Count the steps
    counts = {word: sum(value == word for value in run.results.values()) for word in ("passed", "failed", "skipped")}
    minutes = (time.time() - start) / 60
    summary = f"{counts['passed']} passed, {counts['failed']} failed, {counts['skipped']} skipped"
    (folder / "summary.txt").write_text(summary + "\n")
    print(f"{summary} in {minutes:.1f} min")
    sys.exit(1 if counts["failed"] or counts["skipped"] else 0)


if __name__ == "__main__":
    main()
