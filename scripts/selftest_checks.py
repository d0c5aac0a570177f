# Self-test of the project checks
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases"
WORK = (ROOT / "build" / "own_checks" / "selftest").resolve()
PYTHON = sys.executable


def run(name, command, log_name, environment=None):
    # Run one command with its output in a log
    log_path = WORK / log_name
    print(f"selftest: {name}, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        result = subprocess.run([str(part) for part in command], stdout=log, stderr=subprocess.STDOUT,
                                cwd=WORK, env=environment)
    return result.returncode, log_path.read_text()


def expect(name, command, log_name, must_pass, pattern):
    # Judge a check by its exit status and by the message it must print
    status, text = run(name, command, log_name)
    passed = status == 0
    found = re.search(pattern, text, re.M) is not None
    if passed == must_pass and found:
        outcome = "passed" if passed else "failed"
        print(f"selftest: ok, {outcome} as it must")
        return True
    print(f"selftest: WRONG, exit {status}, '{pattern}' {'seen' if found else 'not seen'}; last lines:")
    for line in text.splitlines()[-8:]:
        print(f"    {line}")
    return False


def write_cases(generator, folder):
    # Write a group's test inputs with their generator; False if it failed
    status, _ = run(f"writing the test inputs of {generator}", [PYTHON, CASES / generator, folder],
                    f"{pathlib.Path(generator).stem}.log")
    if status != 0:
        print(f"selftest: WRONG, {generator} did not write the test inputs")
        return False
    return True


def make_clock_case(name, unbalanced):
    # Build a clock tree on the test layout
    case_dir = WORK / f"clock_{name}"
    environment = dict(os.environ, CASE_DIR=str(case_dir), CASE_UNBALANCED="1" if unbalanced else "0")
    status, _ = run(f"building the {name} clock tree layout",
                    ["openroad", "-no_init", "-exit", "-threads", "4", CASES / "clock_tree_case.tcl"],
                    f"clock_{name}_layout.log", environment)
    if status != 0 or not (case_dir / "clock_case.def").exists():
        print("selftest: WRONG, the clock tree layout was not built")
        return None
    return case_dir


def xcheck_cases():
    # Reset unknown-value check
    xcheck = SCRIPTS / "xcheck.py"
    return [
        expect("xcheck on a top whose header valid has no reset",
               [PYTHON, xcheck, "--design", CASES / "xcheck_no_reset.sv", "--seeds", "1", "--work", WORK / "xcheck_bad"],
               "xcheck_bad.log", False, r"hdr_valid is x"),
        expect("xcheck on the RTL",
               [PYTHON, xcheck, "--seeds", "1", "--work", WORK / "xcheck_rtl"],
               "xcheck_rtl.log", True, r"^xcheck: PASS"),
    ]


def scan_cases():
    # Scan flush test
    scan_flush = SCRIPTS / "scan_flush.py"
    chains = CASES / "scan_case_chains.txt"
    revisions = WORK / "scan_cases"
    if not write_cases("scan_cases.py", revisions):
        return [False]
    return [
        expect("scan flush on a netlist with a broken chain",
               [PYTHON, scan_flush, "--netlist", CASES / "scan_case_broken.v", "--chains", chains,
                "--work", WORK / "scan_broken"],
               "scan_broken.log", False, r"chain  0 .*FAIL.*appear after 4 edges"),
        expect("scan flush on the scan test netlist",
               [PYTHON, scan_flush, "--netlist", CASES / "scan_case.v", "--chains", chains, "--work", WORK / "scan_good"],
               "scan_good.log", True, r"^scan flush: PASS, 3 chains"),
        # Revisions of the test netlist against it as the base
        expect("scan flush on a revision with buffers and inverters on its scan paths",
               [PYTHON, scan_flush, "--netlist", revisions / "scan_case_eco.v", "--base-netlist", CASES / "scan_case.v",
                "--chains", chains, "--work", WORK / "scan_eco"],
               "scan_eco.log", True, r"^scan flush: PASS, 3 chains .* and the base's chains"),
        expect("scan flush on a revision whose ring chain is reordered",
               [PYTHON, scan_flush, "--netlist", revisions / "scan_case_reordered.v", "--base-netlist",
                CASES / "scan_case.v", "--chains", chains, "--work", WORK / "scan_reordered"],
               "scan_reordered.log", False,
               r"scan_in\[1\]: flop 1 is u_case.ring\[1\]\$_DFF_P_ in the base and u_case.ring\[2\]"),
        expect("scan flush on a revision with one inverter on a scan path",
               [PYTHON, scan_flush, "--netlist", revisions / "scan_case_inverted.v", "--base-netlist",
                CASES / "scan_case.v", "--chains", chains, "--work", WORK / "scan_inverted"],
               "scan_inverted.log", False, r"flop 4 .* inverted 0 times \(mod 2\) in the base and 1 in the revision"),
    ]


def clock_cases():
    # Clock insertion delay and skew
    clock_check = SCRIPTS / "clock_check.py"
    balanced = make_clock_case("balanced", False)
    unbalanced = make_clock_case("unbalanced", True)
    results = [balanced is not None, unbalanced is not None]
    if balanced and unbalanced:
        results.append(expect(
            "clock check on the balanced tree",
            [PYTHON, clock_check, "--layout", balanced / "clock_case.def", "--sdc", balanced / "clock_case.sdc",
             "--work", WORK / "clock_check_balanced"],
            "clock_check_balanced.log", True, r"^clock check: PASS"))
        results.append(expect(
            "clock check on the tree with eight delayed flops",
            [PYTHON, clock_check, "--layout", unbalanced / "clock_case.def", "--sdc", unbalanced / "clock_case.sdc",
             "--work", WORK / "clock_check_unbalanced"],
            "clock_check_unbalanced.log", False, r"SS: skew [0-9.]+ ps above 80 ps"))
        results.append(expect(
            "clock check on the balanced tree with a skew cap of 10 ps",
            [PYTHON, clock_check, "--layout", balanced / "clock_case.def", "--sdc", balanced / "clock_case.sdc",
             "--max-skew", "10", "--work", WORK / "clock_check_tight"],
            "clock_check_tight.log", False, r"skew [0-9.]+ ps above 10 ps"))
    return results


def pin_cases():
    # Pin order: the ECO that keeps every rule, then one for each rule broken
    pin_order = SCRIPTS / "pin_order.py"
    layouts = WORK / "pin_order_cases"
    if not write_cases("pin_order_cases.py", layouts):
        return [False]
    cases = [
        ("", "keeping every rule", True, r"^pin order: PASS, 578 header pins"),
        ("_off_segment", "with a pin in the south edge's western third", False,
         r"hdr_data\[100\] .* off the segment"),
        ("_mirrored", "ranked from the south-east corner, reversed counterclockwise", False,
         r"counterclockwise, pin 0 is hdr_data\[0\] in the base and hdr_ready in the ECO"),
        ("_swapped", "with two bits swapped", False,
         r"counterclockwise, pin 5 is hdr_data\[5\] in the base and hdr_data\[6\] in the ECO"),
        ("_corner", "with a pin on the south-east corner", False, r"hdr_ready .* is on a corner"),
        ("_overlap", "with two pins on one place", False, r"hdr_desc\[7\] and hdr_desc\[8\] overlap on M5"),
        ("_missing", "without hdr_valid", False, r"hdr_valid is missing"),
        ("_other_moved", "with the clock pin moved", False, r"clk differs from the base"),
    ]
    return [expect(f"pin order of an ECO {description}",
                   [PYTHON, pin_order, "--base", layouts / "pin_order_base.def", "--eco",
                    layouts / f"pin_order_eco{label}.def", "--output-dir", WORK / f"pin_order{label or '_good'}"],
                   f"pin_order{label or '_good'}.log", must_pass, pattern)
            for label, description, must_pass, pattern in cases]


def macro_cases():
    # Macro placement against the base: one revision that passes, then one for each difference
    macro_check = SCRIPTS / "macro_check.py"
    layouts = WORK / "macro_cases"
    if not write_cases("macro_cases.py", layouts):
        return [False]
    base = layouts / "macro_base.def"
    cases = [
        ("same", "with only standard cells changed", True, r"^macro check: PASS, 3 macros"),
        ("moved", "with a macro moved one site", False,
         r"u_tpl1.u_macro is FIXED \(101.986, 93.360\) um FN in the base and FIXED \(102.040,"),
        ("flipped", "with a macro flipped", False, r"u_cal0.u_macro is .* FN in the base and .* N in the revision"),
        ("master", "with a macro of another master", False,
         r"u_tpl0.u_macro is a fakeram_256x128 in the base and a fakeregfile_128x64"),
        ("missing", "with a macro missing", False, r"u_cal0.u_macro \(fakeregfile_128x64\) is missing from the revision"),
        ("unfixed", "with a macro no longer fixed", False, r"u_tpl0.u_macro is FIXED .* and PLACED .* in the revision"),
    ]
    return [expect(f"macro check on a revision {description}",
                   [PYTHON, macro_check, "--base", base, "--eco", layouts / f"macro_eco_{label}.def", "--expect", "3"],
                   f"macro_{label}.log", must_pass, pattern)
            for label, description, must_pass, pattern in cases]


def sdc_cases():
    # Revision SDC budgets, read in the timer on the scan test netlist with every
    # clk flop on the clock port, so that each has the mean clock arrival
    sdc_check = SCRIPTS / "eco_sdc_check.py"
    netlists = WORK / "scan_cases"
    sets = WORK / "sdc_cases"
    if not write_cases("scan_cases.py", netlists) or not write_cases("sdc_cases.py", sets):
        return [False]
    netlist = netlists / "scan_case_one_clock.v"
    constraints = ROOT / "constraints"
    cases = [
        ("good", "with 612 ps and 590 ps in both modes", sets / "good", True,
         r"^eco sdc check: PASS, func and shift: 577 header outputs at 612.0 ps and hdr_ready at 590.0 ps"),
        ("base", "of the base, at 470 ps", None, False,
         r"^eco sdc check: func: -max output delay 470.0 ps, not 612.0 ps: 577 ports"),
        ("shift_left", "with the shift mode left at 470 ps", sets / "shift_left", False,
         r"^eco sdc check: shift: -max input delay 470.0 ps, not 590.0 ps: 1 port \(hdr_ready\)"),
        ("no_reference", "counting from the clock's source", sets / "no_reference", False,
         r"^eco sdc check: func: -max output delay no reference pin"),
    ]
    results = []
    for label, description, folder, must_pass, pattern in cases:
        if folder is None:
            func, shift = constraints / "pipit_ssm_func.sdc", constraints / "pipit_ssm_shift.sdc"
        else:
            func, shift = folder / "pipit_ssm_eco_func.sdc", folder / "pipit_ssm_eco_shift.sdc"
        results.append(expect(f"revision SDC check {description}",
                              [PYTHON, sdc_check, "--netlist", netlist, "--sdc", f"func={func}",
                               "--sdc", f"shift={shift}", "--work", WORK / f"sdc_{label}"],
                              f"sdc_{label}.log", must_pass, pattern))
    return results


def views_cases():
    # Hand-off views: the pin order table, then abstract, netlist and table against each other
    views = CASES / "views"
    pin_table = SCRIPTS / "pin_table.py"
    check_views = SCRIPTS / "check_views.py"
    table = WORK / "views_pins.txt"
    results = []
    results.append(expect(
        "pin table of a layout with a pin inside the die",
        [PYTHON, pin_table, "--def", views / "views_case_inner.def", "--output", WORK / "views_pins_inner.txt"],
        "views_pin_table_inner.log", False, r"scan_in\[1\] is not on the die edge"))
    results.append(expect(
        "pin table of the test layout",
        [PYTHON, pin_table, "--def", views / "views_case.def", "--output", table],
        "views_pin_table.log", True, r"^pin table: 8 pins \(1 south, 3 east, 2 north, 1 west, 1 supply\)"))
    results.append(expect(
        "view pins with a moved abstract pin and a netlist of other ports",
        [PYTHON, check_views, "pins", "--lef", views / "views_case_moved.lef", "--netlist",
         views / "views_case_flipped.v", "--pins", table],
        "views_pins_bad.log", False,
        r"hdr_ready is on the north edge in the abstract and the east edge(.|\n)*^view pins: FAIL, 5 disagreements"))
    results.append(expect(
        "view pins of the test views",
        [PYTHON, check_views, "pins", "--lef", views / "views_case.lef", "--netlist", views / "views_case.v",
         "--pins", table],
        "views_pins_good.log", True, r"^view pins: PASS, 8 abstract pins"))

    # Timing model against the block, on slack lists of the model timing sessions
    results.append(expect(
        "model timing with one port 6.1 ps off",
        [PYTHON, check_views, "model", "--case", f"off={views / 'model_off'}"],
        "views_model_off.log", False, r"hdr_out +clk +hold .*-6\.10 ps.*OVER on 1 ports(.|\n)*^model timing: FAIL"))
    results.append(expect(
        "model timing with a model that lost the scan input arcs",
        [PYTHON, check_views, "model", "--case", f"lost={views / 'model_lost'}"],
        "views_model_lost.log", False, r"scan_in\[0\] clk max is timed only through the block(.|\n)*^model timing: FAIL"))
    results.append(expect(
        "model timing within 5 ps",
        [PYTHON, check_views, "model", "--case", f"good={views / 'model_good'}"],
        "views_model_good.log", True, r"^model timing: PASS, 1 cases, 6 clocked port group comparisons"))

    return results


def floorplan_cases():
    # Floorplan and scan targets on the flow's placed layout, then on two copies
    # of it, each broken in one way: an SRAM moved into the south edge's pin zone,
    # and a chain list that has lost one flop. The placed layout must exist.
    check = SCRIPTS / "check_floorplan.py"
    flow = ROOT / "build" / "flow"
    placed = flow / "4_place.def"
    netlist = ROOT / "build" / "synth" / "pipit_ssm.v"
    chains = flow / "scan_chains.txt"
    setup = ROOT / "flow" / "pipit_ssm" / "setup.tcl"
    for path in (placed, netlist, chains):
        if not path.is_file():
            print(f"selftest: WRONG, {path} is missing: make place builds it")
            return [False]
    folder = WORK / "floorplan_cases"
    folder.mkdir(parents=True, exist_ok=True)

    # An SRAM in the south edge's eastern two thirds
    text = placed.read_text()
    line = "- u_hdr.u_lst.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) FN ;"
    if line not in text:
        print("selftest: WRONG, the placed layout no longer has the list memory where this case expects it")
        return [False]
    moved = folder / "sram_in_pin_zone.def"
    moved.write_text(text.replace(line, "- u_hdr.u_lst.u_macro fakeram_256x128 + FIXED ( 100000 2160 ) FN ;"))

    # A chain list without the last flop of chain 1
    lines = chains.read_text().splitlines()
    start = lines.index(next(line for line in lines if line.startswith("chain 1 ")))
    end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith("chain ")), len(lines))
    short = folder / "chain_short.txt"
    short.write_text("\n".join(lines[:end - 1] + lines[end:]) + "\n")

    cases = [
        ("placed", "on the placed layout", placed, chains, True, r"^floorplan check: PASS"),
        ("sram", "with an SRAM in the south pin zone", moved, chains, False,
         r"south keep-out(.|\n)*^floorplan check: FAIL"),
        ("chain", "with a flop lost from the chain list", placed, short, False,
         r"chain cover(.|\n)*^floorplan check: FAIL"),
    ]
    return [expect(f"floorplan check {description}",
                   [PYTHON, check, "--def", layout, "--netlist", netlist, "--chains", chain_list, "--setup", setup],
                   f"floorplan_{label}.log", must_pass, pattern)
            for label, description, layout, chain_list, must_pass, pattern in cases]


def expect_failure_cases():
    # The check that a bench run failed on its figure (the release 1.1 line-rate run
    # on the released RTL), on three written logs: a run that failed with its figure
    # below the bound, a run that passed, and a failed run that printed no figure
    check = SCRIPTS / "expect_bench_failure.py"
    folder = WORK / "expect_failure_cases"
    folder.mkdir(parents=True, exist_ok=True)
    logs = {
        "failed": "ERROR at 1 ps, cycle 1: full line: 996 decisions\nFIGURE line_rate_decisions_per_kcycle 996\nBENCH FAIL\n",
        "passed": "FIGURE line_rate_decisions_per_kcycle 1000\nBENCH PASS\n",
        "no_figure": "ERROR at 1 ps, cycle 1: watchdog\nBENCH FAIL\n",
    }
    for name, text in logs.items():
        (folder / f"{name}.log").write_text(text)
    cases = [
        ("failed", "failed below the bound", True, r"^expect_bench_failure: PASS"),
        ("passed", "passed", False, r"^expect_bench_failure: FAIL, the run ended in BENCH PASS"),
        ("no_figure", "failed with no figure", False, r"^expect_bench_failure: FAIL, the run printed no FIGURE"),
    ]
    return [expect(f"expected bench failure on a run that {description}",
                   [PYTHON, check, "--log", folder / f"{name}.log", "--figure", "line_rate_decisions_per_kcycle",
                    "--below", "1000"],
                   f"expect_failure_{name}.log", must_pass, pattern)
            for name, description, must_pass, pattern in cases]


GROUPS = {
    "xcheck": xcheck_cases,
    "scan": scan_cases,
    "clock": clock_cases,
    "pin": pin_cases,
    "macro": macro_cases,
    "sdc": sdc_cases,
    "views": views_cases,
    "floorplan": floorplan_cases,
    "expect": expect_failure_cases,
}


def main():
    parser = argparse.ArgumentParser(description="Show each project check failing on its bad input.")
    parser.add_argument("--only", nargs="+", choices=sorted(GROUPS), help="run only these groups")
    args = parser.parse_args()
    WORK.mkdir(parents=True, exist_ok=True)
    results = []
    for name, group in GROUPS.items():
        if args.only is None or name in args.only:
            results += group()

    # Report
    passed = sum(1 for result in results if result)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
