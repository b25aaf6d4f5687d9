# PLACEMENT
set place_density 0.60
set scan_chains 4

set sram_read_registers 0               ;# 1 moves the rdata registers to their SRAM pins (flow/global_place.tcl)
