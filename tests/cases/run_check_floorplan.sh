#!/bin/sh
# The floorplan check passes on the placed design and fails on a copy with a turned macro,
# an open channel mouth, a bypassed lockup latch and two supply pads on each other's sides.
set -e
build=${BUILD_DIR:-build/bolus_chip}
openroad -exit -no_splash -log $build/bad_floorplan.log tests/cases/bad_floorplan.tcl > /dev/null
openroad -exit -no_splash -log $build/check_floorplan.log scripts/check_floorplan.tcl > /dev/null
if CHECK_ODB=$build/bad_floorplan.odb openroad -exit -no_splash -log $build/check_bad_floorplan.log \
    scripts/check_floorplan.tcl > /dev/null; then
  echo "check_floorplan passed a bad floorplan"
  exit 1
fi
for expected in "u_buf0_ram1.u_macro is R0, expected MX" "soft blockages, expected 12" \
    "without a lockup latch" "supply pad u_pad_w_vdd_0 is on side E"; do
  if ! grep -q "FAIL.*$expected" $build/check_bad_floorplan.log; then
    echo "check_floorplan missed: $expected"
    exit 1
  fi
done
grep FAIL $build/check_bad_floorplan.log
echo "check_floorplan: good passes, bad fails"
