# ROUTING
# All of Metal5 and 0.4 of Metal3 took the global route's overflow from 63 to 0 as routed and
# to 4 after the repairs, but the clean run of that setting (commit 3ec4255) missed setup after
# its ECO in func and mbist, where the run of these settings met it, so the settings stay
# (closure_trial.rst, global route layers).
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The spine between the macro columns carries the north-south traffic of all ten SRAMs, and the
# global route's overflow there was vertical (Metal2 and Metal4), so the spine keeps more of
# its vertical tracks. SPINE_ADJUSTMENTS overrides the list for experiments.
set spine_adjustments {Metal2 0.3 Metal4 0.05}
if {[info exists ::env(SPINE_ADJUSTMENTS)]} {
  set spine_adjustments $::env(SPINE_ADJUSTMENTS)
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp
set antenna_iterations 1                 ;# a second round on the congested route had not ended after 50 minutes
# ANTENNA_ITERATIONS=0 leaves repair out, for a quick first route of a congested placement.
if {[info exists ::env(ANTENNA_ITERATIONS)]} {
  set antenna_iterations $::env(ANTENNA_ITERATIONS)
}
set routed_antenna_rounds 3              ;# diode insertion and reroute after detailed routing
set grt_iterations 10
set route_threads 8
set route_iterations 40
# ROUTE_ITERATIONS cuts the detailed route short, which the ECO's own test uses.
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
