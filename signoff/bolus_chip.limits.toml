# Bolus-ODC chip, the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000 cells

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times peak power, and static drop is linear in current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# CLOCKS
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 9.434                  # 106 MHz

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 50.0                   # scan shift and capture at 20 MHz on the core clock pad

[[timing.clock]]
name = "clkout_*"
modes = ["func", "mbist"]
period_ns = 37.736                 # forwarded clocks, a quarter of the core clock

[[timing.clock]]
name = "rc_clk"
modes = ["func", "mbist"]
period_ns = 71.43                  # read-channel byte clock, up to 14 MHz

[[timing.clock]]
name = "spi_sck"
modes = ["func", "mbist"]
period_ns = 50.0                   # up to 20 MHz

# PORTS
[[timing.port]]
name = "wb_*"
modes = ["func", "mbist"]
input_pct = [0, 50]

[[timing.port]]
name = "wr_*"
modes = ["func", "mbist"]
input_pct = [0, 50]

[[timing.port]]
name = "rc_*"
modes = ["func", "mbist"]
input_pct = [0, 40]

[[timing.port]]
name = "spi_*"
modes = ["func", "mbist"]
input_pct = [0, 40]

[[timing.port]]
name = "ld_*"
modes = ["func", "mbist"]
output_pct = [0, 45]

[[timing.port]]
name = "so_*"
modes = ["func", "mbist"]
output_pct = [0, 45]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_po_sweep_cycles"
max = 9568                         # 208 x ceil(182 / 4), at the 4 PO lanes that come nearest the planned size

[[goal]]
figure = "bench_block_latency_cycles"
max = 200000                       # worst-case correctable block, last byte in to last user byte out

[[goal]]
figure = "bench_wobble_latency_cycles"
max = 8                            # wobble sample input register to laser-code output register

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 11937025                     # 3,455 um square, the outline at RTL freeze (core at 52% utilization)

# POWER
[[goal]]
figure = "power_mw"
max = 80.0                         # decode phase of the workload run at typical; 97.2 mW on release 1.3
