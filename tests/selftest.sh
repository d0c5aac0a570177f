#!/usr/bin/env bash
# Own check self-test
set -u
cd "$(dirname "$0")/.."

cases=tests/cases
python=${PYTHON:-python3}
passed=0
failed=0

# Run a check and compare its exit with the one expected
expect() {
  local wanted=$1
  local label=$2
  shift 2
  "$@" > build/selftest.log 2>&1
  local status=$?
  if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -ne 0 ]; }; then
    echo "selftest: $label: ${wanted}ed as it should"
    passed=$((passed + 1))
  else
    echo "selftest: $label: wanted $wanted, got exit $status"
    sed 's/^/    /' build/selftest.log
    failed=$((failed + 1))
  fi
}

mkdir -p build

# Utilisation
expect pass "utilisation of a fitting layout" \
  $python scripts/utilisation.py --max 70 --lef $cases/layout_small.lef $cases/layout_fitting.def
expect fail "utilisation of a crowded layout" \
  $python scripts/utilisation.py --max 70 --lef $cases/layout_small.lef $cases/layout_crowded.def
expect fail "utilisation without cell sizes" \
  $python scripts/utilisation.py --max 70 $cases/layout_fitting.def

# SLVT share
expect pass "SLVT share of a fitting layout" \
  $python scripts/slvt_share.py --max 32 $cases/layout_fitting.def
expect fail "SLVT share of an SLVT-heavy netlist" \
  $python scripts/slvt_share.py --max 32 $cases/netlist_slvt_heavy.v

# Instance count
expect pass "instance count with every SRAM" \
  $python scripts/instance_count.py --srams 2 --max 200 $cases/layout_fitting.def
expect fail "instance count with an SRAM lost" \
  $python scripts/instance_count.py --srams 2 --max 200 $cases/layout_crowded.def
expect fail "instance count over the limit" \
  $python scripts/instance_count.py --max 80 $cases/layout_fitting.def

# Design file list
expect pass "design file list" \
  $python scripts/design_files.py --design design.json
expect fail "stale design file list" \
  $python scripts/design_files.py --design $cases/design_stale.json

# Key-point comparison of two gate netlists (the functional ECO's own check)
libs=""
for lib in $(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_LVT_SS_nldm_2*); do
  libs="$libs --lib $lib"
done
expect pass "key points of a netlist built otherwise" \
  $python scripts/feco_cones.py compare $libs --reference $cases/cone_reference.v --revised $cases/cone_equal.v \
  --expect-equal --report build/selftest_cones.txt
expect fail "key points of a netlist with a changed next state" \
  $python scripts/feco_cones.py compare $libs --reference $cases/cone_reference.v --revised $cases/cone_changed.v \
  --expect-equal --report build/selftest_cones.txt
expect fail "key points of a netlist that lost a register" \
  $python scripts/feco_cones.py compare $libs --reference $cases/cone_reference.v --revised $cases/cone_register_lost.v \
  --expect-equal --report build/selftest_cones.txt

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
