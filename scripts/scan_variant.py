#!/usr/bin/env python3
"""Make a variant of release 1.1's scheduler for the line-rate probes (DR-24).

The probes behind release 2.0's go or no-go (runs, Line rate) run the bench's
line-rate run on variants of the wheel scan, cycle for cycle. Each variant is
a copy of release 1.1's sources (rtl/, tb/, model/ with the release 1.1 patch
applied) in which:

* the wheel scan is tests/probes/scan_variants/ssm_wheel_scan.sv, with the
  variant's macros defined at its top;
* the occupancy array gains a second snapshot port and a second clear port,
  for the second slot of a paired read;
* the reinsertion takes the scan's step as 0, 1 or 2 slots, clamps late
  inserts to scan + CL, and tells the scan whether a visit or a placement is in
  flight;
* with "wide", the displacement is 8 bits instead of 5 (a wider displacement,
  as the architecture's alternative names it);
* with "read_ahead", the bench's check that the scan never passes now is
  relaxed to the slots that the variant may read ahead.

With no macro set the copy behaves as release 1.1 (the calibration variant):
the same decisions, late inserts, lost ticks and overflows in every window.

Usage: scripts/scan_variant.py --source DIR --output DIR --variant NAME
       scripts/scan_variant.py --list
"""

import argparse
import os
import shutil
import sys

PROBE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "probes",
                     "scan_variants", "ssm_wheel_scan.sv")

# Each variant: the wheel scan's macros, and the extra edits it needs
VARIANTS = {
    "calibration": {"macros": {}},
    "pairs-dr23": {"macros": {"PAIR_RULE": 2}},
    "pairs-clamp6": {"macros": {"PAIR_RULE": 1, "CL": 6}},
    "pairs-dr1-q16": {"macros": {"PAIR_RULE": 3, "QD": 16}},
    "queue-16": {"macros": {"QD": 16}},
    "queue-64-wide": {"macros": {"QD": 64, "LEAD": 200}, "wide": True},
    "pairs-dr1-q64-wide": {"macros": {"PAIR_RULE": 3, "QD": 64, "LEAD": 200}, "wide": True},
    "pairs-dr1-q16-reserve64": {"macros": {"PAIR_RULE": 3, "QD": 16, "RES": 64}},
    "newest-first": {"macros": {"NEWEST": 1}},
    "pairs-gap-add": {"macros": {"PAIR_RULE": 4}},
    "pairs-oracle-q16": {"macros": {"PAIR_RULE": 5, "QD": 16}},
    "pairs-oracle-q16-no-recovery": {"macros": {"PAIR_RULE": 5, "QD": 16, "NORECOVER": 1}},
    "pairs-gap-add-newest-q16-no-recovery": {"macros": {"PAIR_RULE": 4, "NEWEST": 1, "QD": 16, "NORECOVER": 1}},
    "pairs-gap-add-newest-q16-no-recovery-fifo-32": {"macros": {"PAIR_RULE": 4, "NEWEST": 1, "QD": 16, "NORECOVER": 1}, "fifo32": True},
    "newest-first-q16": {"macros": {"NEWEST": 1, "QD": 16}},
    "visit-fifo-32": {"macros": {}, "fifo32": True},
    "queue-16-no-recovery": {"macros": {"QD": 16, "NORECOVER": 1}},
    "newest-first-q16-no-recovery": {"macros": {"NEWEST": 1, "QD": 16, "NORECOVER": 1}},
    "newest-first-q16-no-recovery-fifo-32": {"macros": {"NEWEST": 1, "QD": 16, "NORECOVER": 1}, "fifo32": True},
    "newest-first-fifo-32": {"macros": {"NEWEST": 1}, "fifo32": True},
    "read-ahead-64": {"macros": {"RA": 64}, "read_ahead": True},
}


def edit(path, replacements):
    """Replace each text once in a file; fail if a text is missing."""
    with open(path) as handle:
        text = handle.read()
    for old, new in replacements:
        if old not in text:
            raise SystemExit(f"scan_variant: {os.path.basename(path)} lacks: {old.strip()[:70]}")
        text = text.replace(old, new, 1)
    with open(path, "w") as handle:
        handle.write(text)


def make_variant(source, output, name):
    variant = VARIANTS[name]
    macros = variant["macros"]
    if os.path.exists(output):
        shutil.rmtree(output)
    os.makedirs(output)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(os.path.join(source, folder), os.path.join(output, folder))
    rtl = os.path.join(output, "rtl")

    # the wheel scan, with the variant's macros first
    with open(PROBE) as handle:
        scan = handle.read()
    defines = "".join(f"`define {key} {value}\n" for key, value in sorted(macros.items()))
    with open(os.path.join(rtl, "ssm_wheel_scan.sv"), "w") as handle:
        handle.write(defines + scan)

    # occupancy: the second slot's snapshot and clear
    edit(os.path.join(rtl, "ssm_occupancy.sv"), [
        ("  output logic [3:0]      snapshot_bits,\n",
         "  output logic [3:0]      snapshot_bits,\n  input  logic [8:0]      snapshot_slot2,\n"
         "  output logic [3:0]      snapshot_bits2,\n  input  logic [8:0]      clear_slot2,\n"
         "  input  logic [3:0]      clear_mask2,\n"),
        ("  assign snapshot_bits = occupied[snapshot_slot[1:0]][snapshot_slot[8:2]];",
         "  assign snapshot_bits = occupied[snapshot_slot[1:0]][snapshot_slot[8:2]];\n"
         "  assign snapshot_bits2 = occupied[snapshot_slot2[1:0]][snapshot_slot2[8:2]];"),
        ("    logic       cleared;\n", "    logic       cleared;\n    logic       cleared2;\n"),
        ("    assign cleared = (clear_slot == 9'(slot));",
         "    assign cleared = (clear_slot == 9'(slot));\n    assign cleared2 = (clear_slot2 == 9'(slot));"),
        ("end else if (cleared || placed) begin\n"
         "        bits <= (bits & ~(cleared ? clear_mask : 4'b0000)) | (placed ? set_bits : 4'b0000);",
         "end else if (cleared || cleared2 || placed) begin\n"
         "        bits <= (bits & ~(cleared ? clear_mask : 4'b0000) & ~(cleared2 ? clear_mask2 : 4'b0000))"
         " | (placed ? set_bits : 4'b0000);"),
    ])

    # reinsertion: a step of up to two slots, the clamp, the in-flight flags
    clamp = int(macros.get("CL", 3))
    edit(os.path.join(rtl, "ssm_reinsert.sv"), [
        ("  input  logic              scan_step,",
         "  input  logic [1:0]        scan_step,\n  output logic              visit_busy,\n"
         "  output logic              placement_busy,\n  output logic              before_gap_add,\n"
         "  output logic              placement_clear,\n  output logic              stream0_busy,"),
        ("assign schedule_lead = schedule + ~scan + {14'd0, ~scan_step};",
         "assign schedule_lead = schedule - scan - {13'd0, scan_step};"),
        ("(lead_plain < 15'd3) | (lead_plain > 15'd32001)", f"(lead_plain < 15'd{clamp}) | (lead_plain > 15'd32001)"),
        ("(lead_plain < 15'd2) | (lead_plain > 15'd32000)", f"(lead_plain < 15'd{clamp - 1}) | (lead_plain > 15'd32000)"),
        ("(retry_lead < 15'd3) | (retry_lead > 15'd32001)", f"(retry_lead < 15'd{clamp}) | (retry_lead > 15'd32001)"),
        ("  assign pick_visit = e5_visit;",
         "  assign pick_visit = e5_visit;\n"
         "  assign visit_busy = issue_visit | e3_visit | e4_visit | e5_visit | write_valid;\n"
         "  assign placement_busy = e4_visit | e4_seed | probe_active | retry_ready | e5_visit | e5_seed"
         " | e5_probe | e5_retry | write_valid;\n"
         "  assign before_gap_add = issue_visit | e3_visit | retry_ready;\n"
         "  logic [14:0] guard_e4_lead;\n  logic [14:0] guard_e5_lead;\n"
         "  assign guard_e4_lead = search_start - scan;\n  assign guard_e5_lead = e5_start - scan;\n"
         "  assign placement_clear = (~(take_visit | take_seed | take_probe | take_retry) | ((guard_e4_lead >= 15'd4) & (guard_e4_lead < 15'd32000)))\n"
         "                         & (~(e5_visit | e5_seed | e5_probe | e5_retry) | ((guard_e5_lead >= 15'd3) & (guard_e5_lead < 15'd32000)));\n"
         "  logic write_stream0;\n"
         "  always_ff @(posedge clk) write_stream0 <= place & e5_visit & (e5_stream == 10'd0);\n"
         "  assign stream0_busy = (issue_visit & (issue_stream == 10'd0)) | (e3_visit & (e3_stream == 10'd0))\n"
         "                      | (e4_visit & (e4_stream == 10'd0)) | (e5_visit & (e5_stream == 10'd0))\n"
         "                      | (write_valid & write_stream0);"),
    ])

    # scheduler: wire the new ports
    edit(os.path.join(rtl, "ssm_scheduler.sv"), [
        ("  logic              scan_step;",
         "  logic [1:0]        scan_step;\n  logic              visit_busy;\n"
         "  logic              placement_busy;\n  logic              before_gap_add;\n  logic              placement_clear;\n  logic              stream0_busy;\n  logic [8:0]        snapshot_slot2;\n"
         "  logic [3:0]        snapshot_bits2;\n  logic [8:0]        clear_slot2;\n  logic [3:0]        clear_mask2;"),
        ("    .snapshot_bits (snapshot_bits),\n    .clear_slot    (clear_slot),\n    .clear_mask    (clear_mask),\n",
         "    .snapshot_bits (snapshot_bits),\n    .snapshot_slot2 (snapshot_slot2),\n"
         "    .snapshot_bits2 (snapshot_bits2),\n    .clear_slot    (clear_slot),\n    .clear_mask    (clear_mask),\n"
         "    .clear_slot2   (clear_slot2),\n    .clear_mask2   (clear_mask2),\n"
         "    .visit_busy (visit_busy),\n    .placement_busy (placement_busy),\n"
         "    .before_gap_add (before_gap_add),\n    .placement_clear (placement_clear),\n"
         "    .stream0_busy (stream0_busy),\n"),
        ("    .snapshot_bits (snapshot_bits),\n    .window_start",
         "    .snapshot_bits (snapshot_bits),\n    .snapshot_slot2 (snapshot_slot2),\n"
         "    .snapshot_bits2 (snapshot_bits2),\n    .clear_slot2   (clear_slot2),\n"
         "    .clear_mask2   (clear_mask2),\n    .window_start"),
        ("    .scan_step             (scan_step),",
         "    .scan_step             (scan_step),\n    .visit_busy      (visit_busy),\n"
         "    .placement_busy  (placement_busy),\n    .before_gap_add  (before_gap_add),\n"
         "    .placement_clear (placement_clear),\n    .stream0_busy    (stream0_busy),"),
    ])

    # a displacement of 8 bits
    if variant.get("wide"):
        edit(os.path.join(rtl, "ssm_reinsert.sv"), [
            ("input  logic [4:0]        issue_displacement", "input  logic [7:0]        issue_displacement"),
            ("output logic [4:0]        displacement_value", "output logic [7:0]        displacement_value"),
            ("logic [4:0]  e3_displacement;", "logic [7:0]  e3_displacement;"),
            ("{10'd0, e3_displacement}", "{7'd0, e3_displacement}"),
            ("(placed_offset > 15'd31) ? 5'd31 : placed_offset[4:0]",
             "(placed_offset > 15'd255) ? 8'd255 : placed_offset[7:0]"),
        ])
        edit(os.path.join(rtl, "ssm_scheduler.sv"), [
            ("logic [4:0]        issue_displacement;", "logic [7:0]        issue_displacement;"),
            ("logic [4:0]        displacement_value;", "logic [7:0]        displacement_value;"),
        ])
        edit(os.path.join(rtl, "ssm_displacement.sv"), [
            ("logic [1023:0][4:0] displacement;", "logic [1023:0][7:0] displacement;"),
            ("output logic [4:0] read_value", "output logic [7:0] read_value"),
            ("input  logic [4:0] write_value", "input  logic [7:0] write_value"),
        ])
        edit(os.path.join(rtl, "ssm_wheel_scan.sv"), [
            ("input  logic [4:0]       issue_displacement", "input  logic [7:0]       issue_displacement"),
            ("localparam logic [4:0] LATE_DISPLACEMENT = 5'd8;", "localparam logic [7:0] LATE_DISPLACEMENT = 8'd8;"),
        ])

    # a visit FIFO of 32 visits in the frame expander (16 in release 1.1)
    if variant.get("fifo32"):
        edit(os.path.join(rtl, "ssm_frame_expander.sv"), [
            ("output logic [4:0]  count_next", "output logic [5:0]  count_next"),
            ("localparam int DEPTH = 16;", "localparam int DEPTH = 32;"),
            ("logic [3:0]             fifo_head;", "logic [4:0]             fifo_head;"),
            ("logic [3:0]             fifo_tail;", "logic [4:0]             fifo_tail;"),
            ("logic [4:0]             fifo_count;", "logic [5:0]             fifo_count;"),
            ("assign fifo_empty = (fifo_count == 5'd0);", "assign fifo_empty = (fifo_count == 6'd0);"),
            ("fifo_count + {4'd0, push} - {4'd0, visit_load}", "fifo_count + {5'd0, push} - {5'd0, visit_load}"),
            ("      fifo_head  <= 4'd0;\n      fifo_tail  <= 4'd0;\n      fifo_count <= 5'd0;",
             "      fifo_head  <= 5'd0;\n      fifo_tail  <= 5'd0;\n      fifo_count <= 6'd0;"),
            ("fifo_head  <= fifo_head + {3'd0, visit_load};", "fifo_head  <= fifo_head + {4'd0, visit_load};"),
            ("fifo_tail  <= fifo_tail + {3'd0, push};", "fifo_tail  <= fifo_tail + {4'd0, push};"),
            ("if (push && (fifo_tail == 4'(entry))) begin", "if (push && (fifo_tail == 5'(entry))) begin"),
            ("count_next <= 5'(DEPTH)", "count_next <= 6'(DEPTH)"),
        ])
        edit(os.path.join(rtl, "ssm_reinsert.sv"), [
            ("input  logic [4:0]        visit_fifo_count_next", "input  logic [5:0]        visit_fifo_count_next"),
            ("(({1'b0, visit_fifo_count_next} + {3'b000, visits_in_flight}) <= 6'd15)",
             "(({1'b0, visit_fifo_count_next} + {4'b0000, visits_in_flight}) <= 7'd31)"),
        ])
        edit(os.path.join(rtl, "ssm_scheduler.sv"), [
            ("logic [4:0]        visit_fifo_count_next;", "logic [5:0]        visit_fifo_count_next;"),
        ])
        edit(os.path.join(rtl, "ssm_wheel_scan.sv"), [
            ("input  logic [4:0]       visit_fifo_count_next", "input  logic [5:0]       visit_fifo_count_next"),
        ])

    # the scan may pass now by the read-ahead: the bench's TIME check allows it
    if variant.get("read_ahead"):
        ahead = int(macros["RA"])
        edit(os.path.join(output, "tb", "pipit_ssm_tb.sv"), [
            ("    if (ahead > 256 && ahead != 16'h7FFF) begin",
             f"    if (ahead > 256 && ahead < 32768 - {ahead + 16}) begin"),
        ])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source")
    parser.add_argument("--output")
    parser.add_argument("--variant", choices=sorted(VARIANTS))
    parser.add_argument("--list", action="store_true", help="print the variants' names")
    args = parser.parse_args()
    if args.list:
        print(" ".join(VARIANTS))
        return 0
    if not (args.source and args.output and args.variant):
        parser.error("--source, --output and --variant are needed")
    make_variant(args.source, args.output, args.variant)
    print(f"scan_variant: {args.variant} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
