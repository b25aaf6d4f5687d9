Global routes
=============

Three global routes with the flow's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 on
Metal4 and Metal5) and ten extra rip-up passes. All ran with the constraints not yet loaded,
because with them the router asks the timer for every net's slack in each pass, which had
taken it past 30 minutes on the first netlist without an end.

.. list-table::
   :header-rows: 1

   * - figure
     - first netlist, 120 um channels
     - frozen RTL, 160 um channels
     - frozen RTL, wider spine, routability placement
   * - overflow, Metal2 / Metal3 / Metal4 / Metal5
     - 772 / 1,368 / 955 / 1,251
     - 745 / 101 / 1,009 / 208
     - 626 / 334 / 776 / 187
   * - total overflow
     - 4,346
     - 2,063
     - 1,923
   * - wire length (um)
     - 10,565,827
     - 11,025,072
     - 10,795,132
   * - router time
     - 5 min 34 s
     - 5 min 19 s
     - 6 min

On the first netlist the markers sat at the mouths of the channels between facing macro
pairs, where every pin of two macros turns toward the spine. Widening the channels from 120 to
160 um cleared most of Metal3 and Metal5 there. The rest is a hot spot on Metal4 and Metal2 in
the spine between the middle macro pairs, where the PO decoder and the bank multiplexers are
placed at the global placer's 60% density next to the busiest channel. The next step is a
lower placement density over that part of the spine.

.. image:: congestion.png
   :width: 400

The third route is that of port_registers.rst: the spine widened from 494 to 593 um and the
placer in routability mode. Its markers sit in one band across the spine at the height of the
channel between the second and third macros of each column, where the buses of four macros
leave their channels into the spine and the cross-column traffic of the bank multiplexers
passes. The wider spine moved the overflow but took only 140 off it. The map shows this third
route: the die, the ten macros in blue and each congestion marker of the router's report in
red. The detailed router cleared the second route's overflow to 15 shorts (first_full_pass.rst),
so the overflow slows routing but has not blocked it.

Antennas
--------

On the first netlist, antenna repair after the global route rerouted the touched nets with the
same ten rip-up passes each time, and one pass of it had not ended after 20 minutes. That run
went on without repair: ``check_antennas`` found 389 nets and 458 pins over the ratio. The flow
now makes two passes.

On the frozen RTL the repair found 411 nets over the ratio, inserted 152 jumpers on 131 nets
and then found 284. Its second pass had not ended 50 minutes later, when the session's runs
stopped, so the frozen RTL has no global-route database yet. Antenna repair on a congested
route is the slow step of this stage and wants the spine hot spot gone first.

Detailed route of the first netlist
-----------------------------------

``flow/detail_route.tcl`` on the first netlist's global route (120 um channels, no antenna
repair), eight threads:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - elapsed
   * - 0
     - 46,975
     - 15 min 47 s
   * - 1
     - 8,275
     - 12 min 11 s
   * - 2
     - 7,289
     - 11 min 20 s
   * - 3
     - 1,659
     - 3 min 45 s
   * - 4 to 9
     - 1,484 to 1,272
     - 10 min in all
   * - 10
     - 1,268
     - 

The router settles near 1,270 violations, which sit where the global route overflowed. The
run was stopped at its eleventh pass, so no routed database, extraction, IR drop or power
run exists yet. A GDS of the global-route stage (cells, grid, fill cells, seal ring and metal
fill, no signal wires) was streamed to shake out the GDS scripts: ``flow/gds.py`` found every
cell's layout, and the kit's seal ring and metal fill ran on it (11 min for the metal fill).
