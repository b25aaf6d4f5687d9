#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_readpath}
seed=${SEED:-1}
mkdir -p "$build"

python3 "$here/make_block.py" --seed "$seed" --out "$build/data"

rtl="$root/rtl/bolus_gf_pkg.sv $root/rtl/sync_2ff.sv $here/behavioural/clock_gate.sv"
flags="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN"

verilator $flags --top-module tb_read_channel --Mdir "$build/read_channel" $rtl \
  "$root/rtl/rc_capture.sv" "$root/rtl/rc_fifo.sv" "$root/rtl/pi_key_equation.sv" \
  "$root/rtl/pi_chien_forney.sv" "$root/rtl/pi_decoder.sv" \
  "$here/buffer_model.sv" "$here/tb_read_channel.sv"
"$build/read_channel/Vtb_read_channel" +data="$build/data"
"$build/read_channel/Vtb_read_channel" +data="$build/data" +gaps=1 +rc_half_period=35977

verilator $flags --top-module tb_sector_stream --Mdir "$build/sector_stream" $rtl \
  "$root/rtl/descrambler.sv" "$root/rtl/edc_check.sv" "$root/rtl/sector_stream.sv" \
  "$here/buffer_model.sv" "$here/tb_sector_stream.sv"
"$build/sector_stream/Vtb_sector_stream" +data="$build/data"
