#!/bin/sh
# Usage: run.sh [build folder]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit/control}
mkdir -p "$build"
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert"

verilator $flags --top-module spi_tb -Mdir "$build/spi" \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/clock_phase.sv" \
  "$root/rtl/spi_shifter.sv" "$root/rtl/spi_registers.sv" \
  "$here/clock_gate_model.sv" "$here/spi_tb.sv"
"$build/spi/Vspi_tb" | tee "$build/spi.log"
grep -q "^PASS" "$build/spi.log"

verilator $flags --top-module write_tb -Mdir "$build/write" \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/clock_phase.sv" \
  "$root/rtl/spi_registers.sv" "$root/rtl/ws_channel_input.sv" "$root/rtl/ws_strategy_table.sv" \
  "$root/rtl/ws_pulse_generator.sv" "$root/rtl/ld_output.sv" \
  "$here/clock_gate_model.sv" "$here/write_tb.sv"
for run in "+mode=waveform +speed=1" "+mode=waveform +speed=8" "+mode=reset"; do
  "$build/write/Vwrite_tb" $run | tee "$build/write.log"
  grep -q "^PASS" "$build/write.log"
done
