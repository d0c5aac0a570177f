# Scan chain test revisions
# Writes into the folder given (the self-test's work folder) revisions of
# scan_case.v, the base, as an ECO might leave them:
#   scan_case_eco.v        buffers and an inverter pair on scan paths, and a port
#                          buffer on the net from a register to the next scan input
#   scan_case_reordered.v  the ring chain's second and third flops swapped in the chain
#   scan_case_inverted.v   one inverter on a scan path
#   scan_case_one_clock.v  every clk flop on the clock port's net, so that each
#                          has the mean clock arrival (for the SDC check)
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
BASE = (HERE / "scan_case.v").read_text()
OUT = pathlib.Path(sys.argv[1])
CELLS_BEFORE = "  BUFx4_ASAP7_75t_L scan_out_buffer_0 (\n"
WIRES_AFTER = "  wire fast_q_2;\n"


def cell(master, name, output, source):
    # One single-input cell, as the netlist draws them
    return f"  {master} {name} (\n    .Y({output}),\n    .A({source})\n  );\n"


def revise(file_name, title, replacements, wires=(), cells=(), everywhere=()):
    text = BASE.replace("// Scan chain test netlist", f"// Scan chain test netlist: {title}\n"
                        f"// Written by scan_cases.py from scan_case.v", 1)
    for old, new in replacements:
        if text.count(old) != 1:
            raise SystemExit(f"'{old}' is not once in scan_case.v")
        text = text.replace(old, new)
    for old, new in everywhere:
        if old not in text:
            raise SystemExit(f"'{old}' is not in scan_case.v")
        text = text.replace(old, new)
    text = text.replace(WIRES_AFTER, WIRES_AFTER + "".join(f"  wire {wire};\n" for wire in wires), 1)
    text = text.replace(CELLS_BEFORE, "".join(cells) + CELLS_BEFORE, 1)
    OUT.mkdir(parents=True, exist_ok=True)
    (OUT / file_name).write_text(text)
    print(f"wrote {OUT / file_name}")


# core[2] drives hdr_data[0] and the next scan input through one new buffer;
# core[3] reaches core[4] through two inverters
revise("scan_case_eco.v", "an ECO's buffers on scan paths",
       [(".SI(core_q_2)", ".SI(core_q_2_port)"), (".SI(core_q_3)", ".SI(core_q_3_nn)")],
       wires=["core_q_2_port", "core_q_3_n", "core_q_3_nn"],
       cells=[cell("BUFx4_ASAP7_75t_L", "eco_port_buffer", "core_q_2_port", "core_q_2"),
              cell("BUFx2_ASAP7_75t_L", "eco_hdr_buffer", "hdr_data[0]", "core_q_2_port"),
              cell("INVx1_ASAP7_75t_L", "eco_inverter_0", "core_q_3_n", "core_q_3"),
              cell("INVx1_ASAP7_75t_L", "eco_inverter_1", "core_q_3_nn", "core_q_3_n")])

# The ring chain runs ring[0], ring[2], ring[1], ring[3]: same length, same polarity
revise("scan_case_reordered.v", "the ring chain reordered",
       [(".SI(ring_q_0)", ".SI(swap_a)"), (".SI(ring_q_1)", ".SI(ring_q_0)"), (".SI(ring_q_2)", ".SI(ring_q_1)"),
        (".SI(swap_a)", ".SI(ring_q_2)")])

# core[3] reaches core[4] through one inverter
revise("scan_case_inverted.v", "an inverter on a scan path",
       [(".SI(core_q_3)", ".SI(core_q_3_n)")],
       wires=["core_q_3_n"],
       cells=[cell("INVx1_ASAP7_75t_L", "eco_inverter_0", "core_q_3_n", "core_q_3")])

# The clock buffer and the clock gate drive nothing
revise("scan_case_one_clock.v", "every clk flop on the clock port",
       [], everywhere=[(".CLK(clk_leaf)", ".CLK(clk)"), (".CLK(clk_gated)", ".CLK(clk)")])
