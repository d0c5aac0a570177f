# Integration steps
import argparse
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Run make targets one after another, each with its log, and count them.")
    parser.add_argument("--log", default="build/ci", help="folder for the logs and the summary")
    parser.add_argument("steps", nargs="+", help="TARGET, or TARGET:NEEDED to run only after NEEDED passed")
    args = parser.parse_args()

    folder = Path(args.log)
    folder.mkdir(parents=True, exist_ok=True)
    results = {}

    for step in args.steps:
        target, _, needed = step.partition(":")
        log = folder / f"{target}.log"

        # Skip a step whose earlier step did not pass
        if needed and results.get(needed) != "passed":
            results[target] = "skipped"
            log.write_text(f"skipped: {needed} did not pass\n")
            print(f"ci: {target:<16} skipped ({needed} did not pass)", flush=True)
            continue

        # Run the step
        print(f"ci: {target:<16} running, log in {log}", flush=True)
        start = time.time()
        with open(log, "w") as output:
            status = subprocess.run(["make", target], stdout=output, stderr=subprocess.STDOUT).returncode
        minutes = (time.time() - start) / 60
        results[target] = "passed" if status == 0 else "failed"
        print(f"ci: {target:<16} {results[target]} in {minutes:.1f} min", flush=True)
        if status != 0:
            tail = log.read_text(errors="replace").splitlines()[-15:]
            print("\n".join(f"    {line}" for line in tail), flush=True)

    # Count the steps
    counts = {word: sum(value == word for value in results.values()) for word in ("passed", "failed", "skipped")}
    summary = f"{counts['passed']} passed, {counts['failed']} failed, {counts['skipped']} skipped"
    (folder / "summary.txt").write_text(summary + "\n")
    print(summary)
    sys.exit(1 if counts["failed"] or counts["skipped"] else 0)


if __name__ == "__main__":
    main()
