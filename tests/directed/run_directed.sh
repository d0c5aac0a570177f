#!/usr/bin/env bash
# Build the directed bench on an RTL folder with Verilator, as the sign-off's
# bench check builds the locked bench, and run the named runs.
#
#   tests/directed/run_directed.sh RTL_DIR OUT_DIR [RUN ...]
#
# RTL_DIR holds the design's .sv files (rtl/ or a copy of a past release's);
# the bench, model and directed runs come from this checkout: the directed
# bench is written into OUT_DIR from the locked testbench
# (tests/directed/directed_bench.py). Each run's log is
# OUT_DIR/NAME.log; one line a run is printed: "NAME: BENCH PASS" or
# "NAME: BENCH FAIL" with the run's first error. Exits 0 only if every run
# printed BENCH PASS and no error.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "$1" && pwd)
out=$2
shift 2
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(drain_headers reset_core_only cut_pair held_bus_ring retry_far not_ready_write ended_reads)
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)

# the package first, then the other design files in name order
files=("$rtl/ssm_pkg.sv")
for f in $(ls "$rtl"/*.sv | sort); do
  [ "$(basename "$f")" = "ssm_pkg.sv" ] || files+=("$f")
done
files+=("$root/rtl/sram/fakeram_256x128.sv" "$root/rtl/sram/fakeregfile_128x64.sv")
files+=("$root/model/ssm_model_pkg.sv" "$root/tb/pipit_ssm_bench_pkg.sv" "$root/tb/ssm_header_monitor.sv"
        "$root/tb/ssm_ring_master.sv" "$root/tb/ssm_ring_monitor.sv" "$out/pipit_ssm_directed_tb.sv")
if ! python3 "$root/tests/directed/directed_bench.py" --bench "$root/tb/pipit_ssm_tb.sv" \
     --output "$out/pipit_ssm_directed_tb.sv"; then
  exit 1
fi

# -O1 as the sign-off builds; no -march=native
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vdirected \
     --top-module pipit_ssm_directed_tb -o directed --x-initial unique --x-assign unique \
     -I"$root/tests/directed" -I"$root/tb" -I"$root/model" "${files[@]}" > "$out/compile.log" 2>&1; then
  echo "directed: Verilator failed, see $out/compile.log"
  exit 1
fi
if ! make -s -C "$out/obj" -f Vdirected.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/build.log" 2>&1; then
  echo "directed: the C++ build failed, see $out/build.log"
  exit 1
fi

status=0
for run in "${runs[@]}"; do
  (cd "$root" && timeout 300 "$out/obj/directed" +verilator+seed+1 "+test=$run" +period_ns=1.176) > "$out/$run.log" 2>&1
  # Verilator prints its own report after $finish, so the verdict is the bench's
  # BENCH line, with no BENCH FAIL and no error line anywhere in the log
  first=$(grep -m 1 -E "ERROR|%Error|BENCH FAIL" "$out/$run.log")
  if grep -q -x "BENCH PASS" "$out/$run.log" && [ -z "$first" ]; then
    echo "$run: BENCH PASS"
  else
    status=1
    echo "$run: BENCH FAIL: ${first:-no BENCH PASS line}"
  fi
done
exit $status
