Second pass: lockup latches, clock gate copies and the spine
============================================================

The frozen RTL went through the flow again from the stitched placement, with three changes
that the first full pass and the port-register tree called for (flow at commit 04c5e69, stages
run by hand in order in one build folder):

- **Lockup latches.** Each chain takes the ``rc_clk`` and ``spi_sck`` flops of a test clock
  multiplexer's tree in one run. The chains then cross between the core tree and those trees
  8 times instead of 76, and each crossing gets an ``sg13g2_dllrq_1`` (2, 0, 4 and 2 on chains
  0 to 3).
- **Clock gate copies.** Every gate with more than 64 registers is copied by register groups
  (172 copies, 90 of them for the PO corrector's 5,408 registers).
- **Spine tracks.** The global router keeps 70% of Metal2 and 95% of Metal4 in the spine and
  35% and 85% elsewhere.

The ECO stage was not run on this pass, so its timing is that of the detailed route.

Clock tree
----------

Arrival at the ``clk_core`` registers after the tree, slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - port_registers.rst
     - this pass
   * - mean arrival of all 10,710 registers
     - 4.62 ns
     - 3.93 ns
   * - latest branch (mean)
     - 5.30 ns (PO corrector, one gate)
     - 5.11 ns (one SRAM wrapper's gate)
   * - ungated registers (mean)
     - 3.11 ns
     - 3.00 ns
   * - tree WNS / TNS (ns)
     - -0.187 / -0.280
     - -1.127 / -58.0
   * - hold buffers
     - 2,253
     - 1,348

The copies shortened the gated branches, but the core tree above them now reaches about 200
gates, so every gated branch starts later and the ungated registers, the forwarded-clock
registers among them, stay near 3.0 ns. ``make port-skew`` reads 0.978 ns (the write
interface against ``clkout_host``, slow corner) against 0.293 ns on the port-register tree,
because the interface registers sit behind gate copies at 3.3 to 4.0 ns and the
forwarded-clock registers do not. The next step is to delay the three forwarded-clock
registers' clock pins by about 0.8 ns after the tree, which moves them toward both the
interface registers and the mean arrival that sign-off measures against.

Global and detailed route
-------------------------

::

   SPINE 1456.9 to 2050.5 adjustments Metal2 0.3 Metal4 0.05
   [INFO GRT-0012] Found 421 antenna violations.
   [INFO GRT-0302] Inserted 200 jumpers for 172 nets.
   [INFO GRT-0015] Inserted 429 diodes.
   [INFO ANT-0002] Found 30 net violations.
   RESULT wns -2.061 tns -70.161 hold -0.635

The overflow was 343 (8, 137, 21 and 177 on Metal2 to Metal5), against 2,019 on the
port-register tree. What remains is horizontal, at the spine's mouth of the west column's
channel between the first and second macros. On the port-register tree itself the spine
setting alone took the overflow from 2,019 to 288 and WNS from -2.39 to -1.56 ns.

A first try reduced the spine by a region adjustment on top of the layer's; the router reads
a region's adjustment as a further cut, and the overflow rose to 15,300. A second try with
regions that reached the die's edge reported 9.85 million Metal2 resources against 1.77
million tracks, so the regions now stop at the core's edge.

The detailed route took 50 minutes on eight threads and ended with 10 shorts:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - elapsed
   * - 0
     - 44,023
     - 13 min 41 s
   * - 1
     - 12,925
     - 11 min 41 s
   * - 2
     - 11,601
     - 11 min 18 s
   * - 3
     - 341
     - 4 min 2 s
   * - 4 to 39
     - 110 down to 10
     - 9 min in all

``check_antennas`` after routing found 115 nets over the ratio, against 30 after the global
route's repair.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift on the final netlist
     - pass, all four chains with 0 and 1 through all 30 synchronizer stages and the 8 latches
       (5,355 shift cycles, 328 s)
   * - utilization (``make utilization``)
     - 55.8% (cells 1,742,259 um2 and macros 2,639,461 um2 over a 7,858,429 um2 core)
   * - port skew (``make port-skew``)
     - 0.978 ns, over the 300 ps bar (see above)

Sign-off
--------

``signoff run --only timing,layout,equiv,structure,crossings,size,gatesim --record`` on the
final database (flow at commit 04c5e69, 32 minutes with six jobs):

.. list-table::
   :header-rows: 1

   * - check
     - first full pass
     - this pass
   * - size, structure (8 latches listed), crossings, placement, macros, grid
     - pass
     - pass
   * - equiv, gatesim
     - pass
     - pass
   * - power, ir
     - pass, 138.3 mW
     - pass, 144.7 mW
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass
   * - clocks
     - fail: port registers 1.78 ns from the mean arrival, 24 clock pins over 150 ps
     - fail on slew only: 78 clock pins over 150 ps at typical, worst 854 ps at an ECC
       buffer register; every port-register item passes
   * - slack, setup at slow
     - -10.2 ns (-14.1 ns in mbist)
     - -5.05 ns in func and mbist, ECC buffer request address, 397 endpoints
   * - slack, hold
     - -3.69 ns (shift), -0.76 ns (func)
     - -2.76 ns in shift at ``wb_data[8]`` (pin-edge budget), -0.81 ns in func at a scan-data
       (SCD) pin at slow
   * - electrical, slew / capacitance at slow
     - 1,931 / 367
     - 258 / 95, worst ``A_BIST_MEN`` of an SRAM at 6.5 ns
   * - antenna
     - 379 nets (no repair)
     - 115 nets
   * - routing
     - 15 Metal5 shorts
     - 10 Metal5 shorts, where signal nets cross the macro grid's straps beside the west column;
       the top-layer item stays a ``tool:`` row

The worst setup path is the one seen at global route: an ``xnor2_1`` in the ECC buffer's slot
compare drives a long net (3.55 ns after the global route). These are the misses that an ECO
round on the routed database has to mend. A draft of that stage (repair on sign-off's SPEF,
then an incremental route) left 8,000 to 9,000 router violations around the spine after two
hours on the first full pass's database, mostly Metal4 shorts from 600 new long-wire buffers,
and was stopped. It is not part of the flow yet.

Not run on this pass: drc, lvs, power, ir, bench, coverage, mutants, faults and rtl. The DRC
of the first full pass's GDS was run again in this session to completion for the record (see
first_full_pass.rst).
