include = "signoff/bolus_chip.limits.toml"
design = "design.json"
patience = 6

# POWER RUNS
# The decode window is the one the grid is judged at. The same run's 40,000-cycle window
# (-D power_to=window_end_ns) and the MBIST run (-D power_run=test=mbist -D power_from=0
# -D power_to=...) are reported beside it.
[vars]
power_run = "test=workload"
power_from = "decode_start_ns"
power_to = "decode_end_ns"
layout_odb = "build/bolus_chip/final.odb"   # -D layout_odb=build/bolus_chip/4_cts.odb --only activity gives an unrouted stage's activity

# DECKS
# The extra rules run flat in one thread and took 3 h 21 min of the first full pass's drc,
# with no marker. A release over 10,000 cells leaves them out, and so does this run.
[decks]
extra_rules = false
# The kit's recommended TopMetal2 rule TM2.bR, which the kit deck misses between two wide lines
# (the deck's own comment gives the reason).
own = ["signoff/decks/topmetal2_wide_space.drc"]

[files]
synth = "build/bolus_chip/synth.v"
odb = "$layout_odb"
gds = "build/bolus_chip/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bolus_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bolus_chip.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bolus_chip.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bolus_chip.sdc"]

# PAD LIBRARIES
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# BOARD
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

# BUDGETS THE REQUIREMENTS LEAVE OPEN
[[timing.port]]
name = "so_ready"
modes = ["func", "mbist"]
input_pct = [0, 50]

[[timing.port]]
name = "wr_ready"
modes = ["func", "mbist"]
output_pct = [0, 45]

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

# TESTER TIMING SET
# In shift and capture, inputs change 30 ns and outputs are strobed 40 ns after the clk_core
# rise at the pin, each within 1 ns.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [29, 31]
output_ns = [9, 11]

# PINS WITH LIMITS NO CELL MEETS
# The board load of 10 pF is above the output pads' own max_capacitance (2.1 pF at 16 mA,
# 2.6 pF at 30 mA) but inside their delay tables, which reach 15 pF.
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "10 pF board load on every output pad, inside the pad's delay tables but above its max_capacitance"

# The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which no wire or gate meets;
# its own tables reach 0.064 pF.
[[timing.macro_pin]]
name = ["u_core.u_ecc_buffer.u_buf*_ram*.u_macro/A_DOUT*"]
reason = "the SRAM Liberty's A_DOUT max_capacitance is 6.4e-14 pF, a unit slip against its own tables that reach 0.064 pF"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rc_fifo.read_gray", "u_core.u_rc_fifo.write_gray", "u_core.u_rc_fifo.drop_toggle", "u_core.u_spi_shifter.read_toggle", "u_core.u_spi_shifter.write_toggle"]
reason = "Gray pointers and the drop toggle of the read-channel FIFO and the SPI request toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reset_rc.release_stage", "u_core.u_spi_registers.read_reset_entered"]
reason = "the read-path reset enters the rc_clk domain through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rc_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_shifter.write_address", "u_core.u_spi_shifter.write_data", "u_core.u_spi_shifter.command_address"]
reason = "held in the shifter until the core has seen the synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_registers.read_data"]
reason = "the read word is loaded within two core cycles of the synchronized read toggle and held while the host shifts it out, at least 16 spi_sck periods later; the SDC bounds the path to one core period"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "rst_n is asynchronous; it clears every domain directly and its release passes each domain's reset synchronizer, except the SPI flops, which release while spi_sck is stopped (design review DR-2) and whose recovery is timed"

# SCAN
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches where a scan chain passes between the core clock tree and a test clock multiplexer's tree, stitched after global placement"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# POWER
[power]
mode = "func"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# FAULTS
[[fault]]
name = "spi_reset_synchronizer"
patch = "tests/faults/spi_reset_sync.patch"
fails = "bench:run/test=spi"

[[fault]]
name = "ld_code_asynchronous_clear"
patch = "tests/faults/ld_code_async_clear.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "mbist_start_in_traffic"
patch = "tests/faults/mbist_start_in_traffic.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "sram_stuck_bit"
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench:run/test=mbist"

[[fault]]
name = "root_slot_gate_open"
patch = "tests/faults/root_slot_gate_open.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "erasure_flags_other_buffer"
patch = "tests/faults/erasure_flags_other_buffer.patch"
fails = "bench:run/test=workload"

# The synthesized netlist is edited in place, because a new synthesis for one lost reset
# would take about four minutes.
[[fault]]
name = "spi_miso_without_reset"
build = "python3 tests/faults/drop_flop_reset.py build/bolus_chip/synth.v u_spi_shifter.spi_miso"
needs = ["build/bolus_chip/synth.v"]
command = "make four-state"
says = "FAIL spi_miso: X or Z"

# LASER EDGES
# Worst ld_code level change against its ideal NCO-timed edge, in T, from the bench's laser run.
# The bar is the specification's T/16; the run itself only prints the figures.
[[goal]]
figure = "bench_laser_edge_error_T_1x"
max = 0.0625

[[goal]]
figure = "bench_laser_edge_error_T_2p4x"
max = 0.0625

[[goal]]
figure = "bench_laser_edge_error_T_4x"
max = 0.0625

[[goal]]
figure = "bench_laser_edge_error_T_8x"
max = 0.0625
