# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.08
set repair_passes 10

set electrical_buffer sg13g2_buf_4           ;# beside the driver of a net whose routed wire misses slew or capacitance (flow/eco.tcl)
set setup_wire_cap 100                       ;# fF of routed wire above which a logic cell on a failing path gets a buffer beside it (flow/eco.tcl)
set setup_wire_slack 0.1                     ;# ns: a path under this slack counts as failing there; a pass's estimate missed its extraction by up to 0.09 ns
