#!/usr/bin/env bash
# Usage: run.sh [--patch FILE] [build folder]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
patch_file=
if [ "${1:-}" = "--patch" ]; then
  patch_file=$(realpath "$2")
  shift 2
fi
build=${1:-$root/build/lockstep}
base=${LOCKSTEP_BASE:-5d24954}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

# SOURCES
# The planted fault gets a folder of its own, so the base build is shared with the plain run.
work=$build/work
[ -n "$patch_file" ] && work=$build/fault
for side in "$build/base" "$work"; do
  mkdir -p "$side" && rm -rf "$side/rtl" "$side/tb" "$side/design.json" "$side/runs"
done
git archive "$base" rtl tb design.json | tar -x -C "$build/base" \
  || { echo "cannot take rtl, tb and design.json of $base"; echo "LOCKSTEP FAIL"; exit 1; }

# The base takes the write path's mend for a wobble-path reset, which changes wr_ready in the
# resets run, so that only the bank gates remain between the two sides.
for base_patch in ${LOCKSTEP_BASE_PATCHES-$here/base_write_enable.patch}; do
  patch -d "$build/base" -p1 < "$base_patch" > "$build/base/patch.log" 2>&1 \
    || { cat "$build/base/patch.log"; echo "base patch $base_patch does not apply"; echo "LOCKSTEP FAIL"; exit 1; }
done
cp -r rtl tb design.json "$work/"
if [ -n "$patch_file" ]; then
  patch -d "$work" -p1 < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; echo "planted fault does not apply"; echo "LOCKSTEP FAIL"; exit 1; }
fi
cmp -s "$build/base/tb/bolus_tb.sv" "$work/tb/bolus_tb.sv" \
  || { echo "tb/bolus_tb.sv differs from $base"; echo "LOCKSTEP FAIL"; exit 1; }

# BUILDS
# Same options as the sign-off bench. A build is reused while its command and sources are
# unchanged, which keeps the base build across runs.
build_side() {
  local side=$1
  local rtl
  rtl=$(cd "$side" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || return 1
  local sources="$here/cell_models.sv $root/tests/probe/pad_models.sv
    $kit/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $(for file in $rtl; do echo "$side/$file"; done) $side/tb/bolus_tb.sv $here/trace.sv"
  local command="verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $side/obj --cc --main
    --exe --prefix Vbench --top-module bolus_tb -o bench --x-initial unique --x-assign unique
    --output-groups 4 --output-split-cfuncs 1000 -I$side/tb -I$side/rtl -I$side $sources"
  local stamp
  stamp=$( { echo $command; cat $sources; } | md5sum)
  if [ -x "$side/obj/bench" ] && [ "$(cat "$side/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
    return 0
  fi
  rm -rf "$side/obj"
  $command > "$side/build.log" 2>&1 \
    && make -s -C "$side/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$side/compile.log" 2>&1 \
    && echo "$stamp" > "$side/obj/stamp"
}

build_side "$build/base" & base_build=$!
build_side "$work" & work_build=$!
status=0
wait $base_build || { tail -n 20 "$build/base/build.log" "$build/base/compile.log" 2>/dev/null; echo "base build failed"; status=1; }
wait $work_build || { tail -n 20 "$work/build.log" "$work/compile.log" 2>/dev/null; echo "work build failed"; status=1; }
[ $status -eq 0 ] || { echo "LOCKSTEP FAIL"; exit 1; }

# RUNS
# The bench reads tests/cases from the working tree. No file size limit, because the traces
# of the long tests run to tens of megabytes.
tests=$(python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"] if arg.startswith("+test=")))')
[ -n "$tests" ] || { echo "no +test= plusargs in design.json"; echo "LOCKSTEP FAIL"; exit 1; }
for side in "$build/base" "$work"; do
  mkdir -p "$side/runs"
  for test in $tests; do
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
    prlimit --core=0 --stack=1000000000 "$side/obj/bench" +verilator+seed+1 +test="$test" +period_ns=9.434 \
      +lockstep_trace="$side/runs/$test.trace" > "$side/runs/$test.log" 2>&1 &
  done
done
wait

# COMPARE
python3 "$here/compare.py" "$build/base/runs" "$work/runs" $tests
