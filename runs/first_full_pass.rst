First full pass of the frozen RTL
=================================

The frozen RTL's first clock tree (clock_tree_rework.rst) went through global route, detailed
route, finish and GDS with the flow of commit 6a8b2e6, with antenna repair left out
(``ANTENNA_ITERATIONS=0``) to reach a routed database in one sitting. Sign-off then ran on it
in groups, each with its own output folder. This pass is a dirty one: its purpose was to get
real reports, and its constraints and tree are older than the ones the flow now has.

Routing
-------

The global route had 2,063 of overflow. The detailed router took 60 minutes on eight threads
and stopped after its 40 passes at 15 shorts, all on Metal5 over the second macro of the west
column, where three signal nets jog across the macro grid's Metal5 straps.

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - elapsed
   * - 0
     - 39,734
     - 12 min 45 s
   * - 1
     - 7,239
     - 13 min 45 s
   * - 2
     - 6,290
     - 14 min 39 s
   * - 3
     - 269
     - 5 min 5 s
   * - 4 to 39
     - 151 down to 15
     - 14 min in all

Wire length 8,485,539 um, 852,394 vias. ``check_antennas`` after routing found 379 nets
over the ratio, as expected without repair.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, crossings, placement, macros, grid
     - pass
   * - equiv (final netlist against the synthesized one)
     - pass
   * - gatesim (eleven runs on both netlists, four starts each)
     - pass, 301 s, after the bench fix below
   * - power (decode window, typical corner)
     - pass, 138.3 mW (clock 58.5 mW, macros 9.0 mW, pads 12.9 mW)
   * - ir
     - pass, 0.78% (9.4 mV) against the 1.6% limit
   * - corners, parasitics, exceptions
     - pass
   * - rtl (final netlist against the RTL)
     - fail: 1,493 of 10,848 registers and 2 outputs differ. The outputs are ``clkout_adc``
       and ``clkout_ld``, whose registers synthesis had merged into ``clkout_host``. The
       registers are not explained yet.
   * - antenna
     - fail: 379 nets, no repair in this pass
   * - routing
     - fail: 15 shorts on Metal5, and the top-layer item (bond-pad pins on TopMetal2, a
       ``tool:`` row)
   * - slack
     - fail: setup -10.2 ns at slow (a ``nand4_1`` on a long route), recovery -1.76 ns
       (soft read-path reset), hold -0.76 ns at SRAM ``A_DIN``, output hold -1.97 ns at
       ``ld_code``, shift hold -1.21 ns
   * - clocks
     - fail: port-register skew 1.78 ns at slow against 0.5 ns, clock-pin slew 533 ps at
       typical on 24 pins against 150 ps
   * - electrical
     - fail: 1,931 slew and 367 capacitance misses at slow, one tie-high net on 640 SRAM
       pins (9.8 ns), two clock buffers with 16 and 32 loads
   * - sdc
     - fail: the read-channel, SPI, scan and reset budgets read against the pin edge were
       shifted by the tree's mean arrival

Power windows and current density
---------------------------------

The same database's power in three windows, each a ``signoff run --only power`` with the
window set by ``-D``:

.. list-table::
   :header-rows: 1

   * - run and window
     - power (mW)
   * - workload, decode phase (the grid's window)
     - 138.3
   * - workload, 40,000 cycles from the decode start (``-D power_to=window_end_ns``)
     - 53.3
   * - mbist, from the start to the end of MBIST (``-D power_run=test=mbist``)
     - 50.7

``make current-density`` on this run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
(1.25 times the decode-phase current against 70% of the LEF's DC limit) fails: 12 of 1,478,626
segments and vias are over, all on Metal1 at 0.16 um, the worst at a ratio of 1.20 (0.108 mA).
Every wider segment and every via is at most 0.375 of its limit (TopMetal1 next to a supply
pad).

::

   FAIL current density: 12 of 1478626 segments and vias over the limit, worst ratio 1.200 on Metal1 of VDD

Fixes taken into the flow
-------------------------

- The bench judged sector-stream and write-word transfers from time zero, and every gate-level
  run from a random start failed at 42.5 ns. It now starts judging at the first ``rst_n``.
- Output hold at ``ld_code`` was checked at the forwarded clock's own edge, one core cycle
  stricter than the launch on ``phase_enable[0]`` (see the interface specification). The SDC
  now checks it one core cycle before the launch.
- Pads on ``clk_core``, ``rc_clk`` and ``spi_sck`` are timed from the edge at the clock pin.
- Tie cells are split to one a load, electrical repair runs again on the global routes, and
  clock nets over eight loads are split after the tree.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift NETLIST=build/p1/final.v``
     - pass: four chains of 2,677 flops, 0 and 1 through all 30 synchronizer stages, 256 s
   * - ``make four-state`` on the final netlist
     - pass: no control output unknown after reset
   * - ``make utilization``
     - 55.2% (1,696,734 um2 of cells and 2,639,461 um2 of macros over 7,858,429 um2)
   * - ``make port-skew`` with sign-off's extracted parasitics
     - worst 457 ps (sector stream against ``clkout_host`` at slow), over the 300 ps bar

Sign-off's own port-register item reads 1.78 ns on the same database, because it measures
from the mean arrival of all ``clk_core`` registers (4.27 ns at slow), which the PO corrector's
5,406 sinks behind one gate pull late.

Decks
-----

``signoff run --only lvs`` took 98 minutes and passes 24 of its 25 items. The one failure is
the Metal5 short of the routing check (VDD, VSS and net ``_169012_``).

``signoff run --only drc`` was run again on the same GDS and ended after 12,046 s (3 h 21
min). The front-end extra deck, which runs flat in one thread, took the whole time, and the
other decks had ended after 1 h 30 min.
3 of its 10 items pass. Every failure is a density rule:

.. list-table::
   :header-rows: 1

   * - deck
     - markers
   * - density
     - AFil.g (global Activ 32.3% against 35%), M2.j (global Metal2 33.3% against 35%), and
       45 windows of 800 um under 25% on one layer (M2Fil.h 14, M5Fil.h 13, M3Fil.h 5,
       M1Fil.h 4, M4Fil.h 4), for example Metal2 at 19.0% over (1600, 2400) to
       (2400, 3200) um
   * - back end
     - 1,047 Pad.fR, where a bond pad meets its I/O cell; sign-off notes these and does not
       count them
   * - front end, wells, extra decks 0 to 5
     - none

The flow fills metal with the kit's filler and leaves Activ out, because the kit's Activ fill
had not ended after 27 minutes at this size. The windows that miss lie over the SRAM columns
and the spine, where the fill outside the macros has to carry the window. An own fill in tiles
is the next step.

Record
------

``runs/signoff.csv`` holds the figures of the sign-off run on this database with the
configuration and constraints of commit 99d019c, all checks but the decks (``--record``, 40
minutes). It is the reference for the record check until the next full run.

Not done in this pass: antenna repair, the shift-mode hold misses (scan paths between clock
branches), clock-pin slew after routing, the density fill, and the ``rtl`` register
differences.
