#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/po}
lanes=${2:-8}
shift $(($# < 2 ? $# : 2))
mkdir -p "$build"

python3 "$here/po_vectors.py" "$build/cases"
ls -dv "$build"/cases/* > "$build/cases.txt"

verilator --binary --timing -j "${VERILATOR_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
  -GPO_LANES="$lanes" --top-module po_corrector_tb -Mdir "$build/obj_$lanes" \
  "$root/rtl/bolus_gf_pkg.sv" "$root/rtl/bolus_buffer_pkg.sv" "$root/rtl/po_syndrome.sv" "$root/rtl/po_key_equation.sv" \
  "$root/rtl/po_chien_forney.sv" "$root/rtl/po_corrector.sv" \
  "$here/clock_gate_model.sv" "$here/po_corrector_tb.sv"

# Extra arguments go to the bench as plusargs.
"$build/obj_$lanes/Vpo_corrector_tb" +cases="$build/cases.txt" "$@" | tee "$build/run_$lanes.log"
grep -q "^PASS" "$build/run_$lanes.log"
