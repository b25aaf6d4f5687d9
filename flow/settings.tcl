# DESIGN
set design bolus_chip
# BUILD_DIR moves a trial synthesis out of the main build folder.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set sdc_file constraints/bolus_chip.sdc
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist

# KIT VIEWS
# The flow reads the views that sign-off reads, so the layout is made with the same LEFs.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $platform/lef/$sram_master.lef]

# The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which stops the resizer
# (RSZ-0169). The flow reads a run-time copy in build/kit with the table's own limit, 0.064 pF.
set libs(slow) [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  build/kit/${sram_master}_slow_1p08V_125C.lib]
set libs(typ) [list \
  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  build/kit/${sram_master}_typ_1p20V_25C.lib]
set libs(fast) [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  build/kit/${sram_master}_fast_1p32V_m55C.lib]

# SYNTHESIS
set clock_period_ps 9434
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# FLOORPLAN
set site CoreSite
set row_height 3.78
set site_width 0.48
set target_utilization 0.52
set scan_flop_area 68.9                  ;# sg13g2_sdfrbp_1, so the outline already holds the scan flops
set pad_length 180.0
set pad_width 80.0
set bondpad_size 70.0
set sealring_offset 70.0
set core_margin 30.0                     ;# pad inner edge to core edge, room for the core ring
set macro_gap 10.0                       ;# between abutting back edges, for the Metal5 straps
set channel_height 160.0                 ;# between facing pin edges, for the pins of two macros and the traffic past them
set macro_halo 10.0
set channel_mouth 40.0                   ;# soft blockage at each end of a channel
set strip_shares {0.26 0.48 0.26}        ;# west strip, spine, east strip of the width left by the columns
set south_share 0.45                     ;# south band of the height left by the columns

# ROUTING
set min_route_layer Metal2
set max_route_layer Metal5
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The spine between the macro columns carries the north-south traffic of all ten SRAMs, and the
# global route's overflow there was vertical (Metal2 and Metal4), so the spine keeps more of
# its vertical tracks. SPINE_ADJUSTMENTS overrides the list for experiments.
set spine_adjustments {Metal2 0.3 Metal4 0.05}
if {[info exists ::env(SPINE_ADJUSTMENTS)]} {
  set spine_adjustments $::env(SPINE_ADJUSTMENTS)
}

# PLACEMENT
set place_density 0.60
set scan_chains 4
set threads 4

# CLOCK TREE
set clock_gate_sinks 64                  ;# registers behind one clock gate, copies beyond
set cts_cluster_size 8                   ;# Liberty fanout limit
set cts_cluster_diameter 60
set cts_buffer_distance 150
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# TIMING REPAIR
set setup_margin 0.05
set hold_margin 0.08
set repair_passes 10

# ROUTING
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp
set antenna_iterations 1                 ;# a second round on the congested route had not ended after 50 minutes
# ANTENNA_ITERATIONS=0 leaves repair out, for a quick first route of a congested placement.
if {[info exists ::env(ANTENNA_ITERATIONS)]} {
  set antenna_iterations $::env(ANTENNA_ITERATIONS)
}
set grt_iterations 10
set route_threads 8
set route_iterations 40
