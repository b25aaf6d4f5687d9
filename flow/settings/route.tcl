# ROUTING
# Metal5 carries no pin access, so the global router gets all its tracks, and Metal3 gets 0.4:
# with 0.5 and 0.15 the global route of release 1.1 ended at an overflow of 63, horizontal, on
# Metal5 (49) and Metal3 (14), at the mouths of the middle channels beside the spine. With 0.4
# and 0.0 the clean run of commit 3ec4255 routed with no overflow and 4 after the repairs; it
# missed setup after an ECO that repaired in func alone (closure_trial.rst, global route
# layers), which the ECO's mbist pass and its long-wire margin now address (flow/eco.tcl).
set layer_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.0}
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
# A guarded pin's diode stands within this distance of it (flow/common.tcl, guard diodes). The
# macros' 10 um halo sets the least; on the first trial placement along the crowded pin edges
# the detailed placer put the last diodes up to 75 um away.
set guard_diode_reach 80.0              ;# um, Manhattan, pin to the diode's pin
set routed_antenna_rounds 3              ;# diode insertion and reroute after detailed routing
set grt_iterations 10
set route_threads 8
set route_iterations 40
# ROUTE_ITERATIONS cuts the detailed route short, which the ECO's own test uses.
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
