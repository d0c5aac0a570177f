#!/usr/bin/env bash
# Build the locked bench of a design file with Verilator, with the options of
# tests/directed/run_directed.sh, and run each of its runs (the design file's
# plusargs) at the design file's core clock period.
#
#   tests/probes/write_latency/run_locked.sh DESIGN_JSON OUT_DIR
#
# The design file names the copy's RTL, bench and model; the macro models come
# from rtl/sram of this checkout, as for the directed runs. Each run's log is
# OUT_DIR/NAME.log; one line a run is printed, "NAME: BENCH PASS" or
# "NAME: BENCH FAIL" with the run's first error. Exits 0 only if every run
# passed. The sign-off command's design check refuses system tasks in the RTL,
# so a probe copy with $display lines is run here rather than by that command.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
design=$1
out=$2
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Sources, top, runs and core period from the design file, one item a line
listing=$(python3 - "$design" <<'EOF'
import json
import os
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
print("top " + design["bench"]["top"])
print("period " + str(core[0]["period_ns"]))
for path in design["files"] + design["bench"]["files"]:
    print("file " + path)
# include folders: the design file's own, and each source folder, as the sign-off builds
folders = design["inc"] + design["bench"]["inc"]
for path in design["files"] + design["bench"]["files"]:
    if os.path.dirname(path) not in folders:
        folders.append(os.path.dirname(path))
for folder in folders:
    print("inc " + folder)
for plusargs in design["bench"]["plusargs"]:
    print("run " + plusargs)
EOF
) || exit 1

top=$(echo "$listing" | awk '$1 == "top" {print $2}')
period=$(echo "$listing" | awk '$1 == "period" {print $2}')
files=()
for f in $(echo "$listing" | awk '$1 == "file" {print $2}'); do
  files+=("$root/$f")
done
files+=("$root/rtl/sram/fakeram_256x128.sv" "$root/rtl/sram/fakeregfile_128x64.sv")
runs=$(echo "$listing" | awk '$1 == "run" {print $2}')
includes=()
for d in $(echo "$listing" | awk '$1 == "inc" {print $2}'); do
  includes+=("-I$root/$d")
done

# -O1 as the sign-off builds; no -march=native
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
     -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vlocked \
     --top-module "$top" -o locked --x-initial unique --x-assign unique \
     "${includes[@]}" "${files[@]}" > "$out/compile.log" 2>&1; then
  echo "locked: Verilator failed, see $out/compile.log"
  exit 1
fi
if ! make -s -C "$out/obj" -f Vlocked.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/build.log" 2>&1; then
  echo "locked: the C++ build failed, see $out/build.log"
  exit 1
fi

status=0
for plusargs in $runs; do
  run=${plusargs#+test=}
  (cd "$root" && timeout 600 "$out/obj/locked" +verilator+seed+1 "$plusargs" "+period_ns=$period") \
    > "$out/$run.log" 2>&1
  # the verdict is the bench's BENCH line, with no error line anywhere in the log
  first=$(grep -m 1 -E "ERROR|%Error|BENCH FAIL" "$out/$run.log")
  if grep -q -x "BENCH PASS" "$out/$run.log" && [ -z "$first" ]; then
    echo "$run: BENCH PASS"
  else
    status=1
    echo "$run: BENCH FAIL: ${first:-no BENCH PASS line}"
  fi
done
exit $status
