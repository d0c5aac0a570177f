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

# The grade's design file: the core clock must be found once
expect pass "grade design file from the design file" \
  $python scripts/grade_design.py --source design.json --period-ns 1.0526 --output build/selftest_design_950.json
expect fail "grade design file from a design file without the core clock" \
  $python scripts/grade_design.py --source $cases/design_stale.json --period-ns 1.0526 --output build/selftest_design_950.json

# A past release's lock, from its tree: this checkout's tree holds the bench, so
# a lock of its files is made; an empty tree holds none, so none can be made
rm -rf build/selftest_lock build/selftest_empty_tree
mkdir -p build/selftest_lock/tb build/selftest_empty_tree
cp tb/pipit_ssm_tb.sv build/selftest_lock/tb/
expect pass "release lock from a tree that holds the locked files" \
  $python scripts/release_lock.py --lock build/selftest_lock --tree . --output build/selftest_lock_out
expect fail "release lock from a tree that holds none of them" \
  $python scripts/release_lock.py --lock build/selftest_lock --tree build/selftest_empty_tree --output build/selftest_lock_out

# The directed runs on a past release's RTL: every named run must have failed
mkdir -p build/selftest_directed
printf 'not_ready_write: BENCH FAIL: ERROR at 1 ps\nended_reads: BENCH FAIL: ERROR at 2 ps\n' \
  > build/selftest_directed/all_failed.txt
printf 'not_ready_write: BENCH FAIL: ERROR at 1 ps\nended_reads: BENCH PASS\n' > build/selftest_directed/one_passed.txt
printf 'not_ready_write: BENCH FAIL: ERROR at 1 ps\n' > build/selftest_directed/one_missing.txt
expect pass "directed runs that all failed on a past release" \
  $python tests/directed/expect_all_fail.py build/selftest_directed/all_failed.txt not_ready_write ended_reads
expect fail "directed runs of which one passed on a past release" \
  $python tests/directed/expect_all_fail.py build/selftest_directed/one_passed.txt not_ready_write ended_reads
expect fail "directed runs of which one has no verdict" \
  $python tests/directed/expect_all_fail.py build/selftest_directed/one_missing.txt not_ready_write ended_reads

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
