#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

work=$1
placed_db=$2
hints=$3
num_mod=$4
libs=($5)
shift 5
rtl=("$@")
top=pipit_ssm

# Lay out the work folder
# The checker refuses inputs reached through a link and inputs in its own folder.
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Write the placed netlist
echo "eqcheck: writing the netlist of $placed_db"
PLACED_DB="$placed_db" NETLIST_OUT="$work/in/placed.v" \
  $PNR -exit tools/write_verilog.tcl > "$work/write_verilog.log" 2>&1

# Take the scan outputs off the netlist
# The RTL drives scan_out low and the layout stitches the chains to it.
$PYTHON tools/remove_output_port.py "$work/in/placed.v" "$work/in/net.v" --top $top --port scan_out

# Write the reference, also without the scan outputs
echo "eqcheck: writing the reference at NUM_MOD=$num_mod"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
$SYNTHESIS ref --top $top "${lib_args[@]}" -G NUM_MOD=$num_mod --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

# Copy the synthesis hints
cp -r "$hints" "$work/in/hints"

# Write the job
# Two clocks need the control rule off, and scan_en is held at its functional value.
# The reference holds x where the RTL reads past an array's end, so x may take any value.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "clock_gates: as_enables"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/hints']"
  echo "threads: 4"
  echo "budget_wall_s: 2400"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Run the check in its own folder
# Only exit 0 is a proof; 2 means no answer, which can hide a real fault.
echo "eqcheck: running, log in $work/run.log"
cd "$work"
set +e
$EQUIVALENCE --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E "Verdict|diagnosis" run.log | head -20 || true
echo "eqcheck: exit $status"
exit $status
