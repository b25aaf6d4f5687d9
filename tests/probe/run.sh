#!/usr/bin/env bash
# Usage: run.sh [build folder] [run ...]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/probe}
shift || true
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(workload resets mbist pll fifo_overflow wobble_reset_write)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$root"

# BUILD
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $here/pad_models.sv $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
verilator --binary --timing --assert -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-SPECIFYIGN +define+FUNCTIONAL --top-module bolus_probe_tb -Mdir "$build/obj" \
  $models $rtl tb/bolus_tb.sv "$here/bolus_probe_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "probe bench: build failed"; exit 1; }

# RUNS
# At most three at a time. A run passes when its last line is BENCH PASS and nothing failed.
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do wait -n; done
  "$build/obj/Vbolus_probe_tb" +test="$run" +period_ns=9.434 > "$build/$run.log" 2>&1 &
done
wait

# A run listed in signoff/pending as probe:run/test=NAME is a known miss, and must still fail.
status=0
for run in "${runs[@]}"; do
  log=$build/$run.log
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
    result=pass
  else
    result=fail
  fi
  listed=no
  grep -q -E "^probe:run/test=$run[[:space:]]" signoff/pending 2>/dev/null && listed=yes
  first=$(grep -m 1 -E "ERROR|%Error" "$log")
  case "$result/$listed" in
    pass/no)  echo "pass  $run" ;;
    fail/yes) echo "miss  $run (listed): $first" ;;
    pass/yes) echo "FAIL  $run passes, so its row in signoff/pending must go"; status=1 ;;
    fail/no)  echo "FAIL  $run: $first"; status=1 ;;
  esac
  grep -h "^probe:" "$log" | sort | uniq -c | sed 's/^/      /'
done
exit $status
