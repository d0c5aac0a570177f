# Reset unknown-value check
import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "sim_four_state.sh"
BENCH = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"
TOP = "xcheck_tb"


def design_files():
    # List the package first, then the SRAM models and the other modules
    rtl = ROOT / "rtl"
    package = rtl / "ssm_pkg.sv"
    files = [package]
    files += sorted((rtl / "sram").glob("*.sv"))
    files += sorted(path for path in rtl.glob("*.sv") if path != package)
    return files


def run_seed(files, seed, work):
    # Write the file list
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files + [BENCH]))
    log_path = work / f"seed_{seed}.log"
    print(f"xcheck: seed {seed}, log {log_path}", flush=True)

    # Run the simulator
    with open(log_path, "w") as log:
        result = subprocess.run(
            [str(SIMULATE), str(file_list), TOP, str(seed)],
            stdout=log, stderr=subprocess.STDOUT, cwd=work)
    text = log_path.read_text()

    # Show the bench's own lines
    bench_lines = [line for line in text.splitlines() if line.startswith("xcheck:")]
    for line in bench_lines:
        print(f"  {line}")

    # Judge by the bench's verdict; a run without one did not finish
    if "xcheck: PASS" in bench_lines:
        verdict = "pass"
    elif any(line.startswith("xcheck: FAIL") for line in bench_lines):
        verdict = "fail"
    else:
        verdict = "no verdict"
        print(f"  the simulation ended without a verdict (exit {result.returncode}); last lines:")
        for line in text.splitlines()[-10:]:
            print(f"    {line}")
    return verdict


def main():
    parser = argparse.ArgumentParser(
        description="Four-state simulation of pipit_ssm through reset: hdr_valid, "
                    "ring_out_vld and ring_out_sop must never be X or Z once reset has acted.")
    parser.add_argument("--design", nargs="+", type=pathlib.Path,
                        help="design sources in compile order (default: the RTL under rtl/)")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3])
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "own_checks" / "xcheck")
    args = parser.parse_args()

    # Collect the sources
    files = [path.resolve() for path in args.design] if args.design else design_files()
    missing = [path for path in files if not path.is_file()]
    if missing:
        print(f"xcheck: FAIL, missing sources: {' '.join(map(str, missing))}")
        return 1
    print(f"xcheck: {len(files)} design files, seeds {' '.join(map(str, args.seeds))}", flush=True)

    # Run every seed
    failed = []
    for seed in args.seeds:
        verdict = run_seed(files, seed, args.work.resolve())
        if verdict != "pass":
            failed.append(f"seed {seed}: {verdict}")

    # Report
    if failed:
        print(f"xcheck: FAIL ({'; '.join(failed)})")
        return 1
    print(f"xcheck: PASS, {len(args.seeds)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
