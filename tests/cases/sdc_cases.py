# Revision SDC test sets
# Writes into the folder given (the self-test's work folder) one folder per
# case, each with a functional and a shift SDC made from the base's constraints
# with the header budgets changed:
#   good          612 ps out and 590 ps in, in both modes
#   shift_left    the shift mode left at the base's 470 ps
#   no_reference  612 ps and 590 ps counted from the clock's source, not its mean arrival
import pathlib
import shutil
import sys

HERE = pathlib.Path(__file__).resolve().parent
CONSTRAINTS = HERE.parent.parent / "constraints"
OUT = pathlib.Path(sys.argv[1])

# The header lines of the base's port constraints, -max then -min
OUTPUT_LINES = ("set_output_delay {*}$core_outside -max 470 $header_outputs",
                "set_output_delay {*}$core_outside -min 0 $header_outputs")
INPUT_LINES = ("set_input_delay {*}$core_outside -max 470 [get_ports hdr_ready]",
               "set_input_delay {*}$core_outside -min 0 [get_ports hdr_ready]")


def ports_text(output_budget, input_budget, reference):
    # The base's port constraints with other header budgets
    # The timer keeps one reference pin for a port's -max and -min, so the case
    # without one leaves it out of both.
    text = (CONSTRAINTS / "pipit_ssm_ports.sdc").read_text()
    outside = "{*}$core_outside" if reference else "-clock clk"
    changes = [
        (OUTPUT_LINES[0], f"set_output_delay {outside} -max {output_budget} $header_outputs"),
        (OUTPUT_LINES[1], f"set_output_delay {outside} -min 0 $header_outputs"),
        (INPUT_LINES[0], f"set_input_delay {outside} -max {input_budget} [get_ports hdr_ready]"),
        (INPUT_LINES[1], f"set_input_delay {outside} -min 0 [get_ports hdr_ready]"),
    ]
    for old, new in changes:
        if text.count(old) != 1:
            raise SystemExit(f"'{old}' is not once in pipit_ssm_ports.sdc")
        text = text.replace(old, new)
    return text


def write_case(name, budgets, reference=True):
    # budgets maps each mode to its output and input budgets
    folder = OUT / name
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copy(CONSTRAINTS / "pipit_ssm_crossings.sdc", folder)
    for mode, (output_budget, input_budget) in budgets.items():
        ports = f"pipit_ssm_eco_ports_{mode}.sdc"
        (folder / ports).write_text(ports_text(output_budget, input_budget, reference))
        mode_text = (CONSTRAINTS / f"pipit_ssm_{mode}.sdc").read_text()
        if mode_text.count("pipit_ssm_ports.sdc") != 1:
            raise SystemExit(f"pipit_ssm_{mode}.sdc does not source pipit_ssm_ports.sdc once")
        (folder / f"pipit_ssm_eco_{mode}.sdc").write_text(mode_text.replace("pipit_ssm_ports.sdc", ports))
    print(f"wrote {folder}")


write_case("good", {"func": (612, 590), "shift": (612, 590)})
write_case("shift_left", {"func": (612, 590), "shift": (470, 470)})
write_case("no_reference", {"func": (612, 590), "shift": (612, 590)}, reference=False)
