Port registers and the reset bound
==================================

The clock tree of clock_tree_rework.rst left three things that the reports pinned on the
constraints and the tree rather than on the logic. We changed the flow and the SDC, not the RTL,
and ran ``make place`` and ``make cts`` again (flow at commit c3ac96b).

- **One forwarded-clock register.** Synthesis merged the three equal registers of
  ``clock_phase``. ``flow/synth.tcl`` now sets ``keep`` on them and asserts that three remain,
  so each is placed at its own pad.
- **Sector-stream registers late.** The tree builder puts a full tree under each clock gate.
  The sector stream's gate sits in the channel above the east macro column, 1.3 mm from the
  east pads, and its ten port registers saw 3.6 to 4.4 ns of insertion against 2.9 ns at the
  ``clkout_host`` register. Moving them onto buffers fed from the gate's output gained almost
  nothing (3.8 to 4.2 ns), because the weak gate cell then drives the long wire. ``flow/cts.tcl``
  now gives them two copies of the gate beside them, with the gate's own enables and clocked
  from the nearest leaf of the ungated tree. Equivalence proves clock gates as enables, so the
  copies change no function.
- **rst_n.** Its input delay was set against the tree's mean arrival like a synchronous input,
  which took 4.4 ns of its one-period bound. It now counts from the clock pad. The SPI flops,
  which have no reset synchronizer, get one SPI period, since the interface holds ``spi_csn``
  high for 100 ns after ``rst_n`` rises.
- **scan_out.** Outside ``shift`` the pins carry no data. They keep their hold check and lose
  the setup check.

We also placed in routability mode, widened the spine from 494 to 593 um (strip shares 0.26,
0.48, 0.26) and split nets at 1 mm in electrical repair.

.. list-table::
   :header-rows: 1

   * - figure
     - clock_tree_rework.rst
     - this run
   * - placement WNS / TNS (ns)
     - -0.108 / -0.466
     - -0.136 / -0.176
   * - tree WNS / TNS (ns), slow
     - -1.846 / -132.4
     - -0.187 / -0.280
   * - hold after repair (ns), fast
     - +0.058
     - +0.070
   * - hold buffers
     - 1,654
     - 2,253
   * - utilization after the tree
     - 55%
     - 55%
   * - worst port-register skew (``make port-skew``)
     - 0.588 ns
     - 0.293 ns (wobble, fast corner)
   * - global-route overflow of the placement
     - 2,063
     - 1,856

::

   PORT REGISTERS 5 on sector_stream_port_gate_0, a copy of u_core.u_sector_stream.u_clock_gate.u_cell, clocked by clknet_leaf_4_p2c_clk_core
   PORT REGISTERS 5 on sector_stream_port_gate_1, a copy of u_core.u_sector_stream.u_clock_gate.u_cell, clocked by clknet_leaf_4_p2c_clk_core
   TREE wns -0.920 tns -17.334 hold -1.194
   RESULT wns -0.187 tns -0.280 hold 0.070

   side   interface      forwarded    corner  regs clock        ins_min   ins_max   fwd_reg  skew_min  skew_max
   west   wobble         clkout_adc   fast      10 clk_core       1.734     1.942     1.552     0.278     0.293
   east   sector_stream  clkout_host  slow      10 clk_core       2.679     3.007     2.875    -0.040    -0.025
   RESULT port clock skew: worst 0.293 ns between forwarded-clock and interface registers, insertion at most 3.508 ns

The remaining setup misses after the tree are ``ld_code[15]`` (-0.19 ns) and the PO
corrector's ``flag_bit`` (-0.05 ns). The gated branches are still not balanced against each
other: ``report_clock_skew`` reads 3.37 ns on ``clk_core`` between the PO corrector's registers
(5.3 ns of insertion below a gate with 5,406 sinks) and the ECC buffer's gate (2.1 ns). Hold
repair absorbs it with 2,253 buffers. The wobble registers stand 7 ps inside the 300 ps bar at
the fast corner.

The routability mode and the wider spine took the global-route overflow only from 2,063 to
1,856, so the spine between the middle macro pairs is still the hot spot (see
global_route.rst).

Global and detailed route of this tree
--------------------------------------

``flow/global_route.tcl`` at commit 99d019c on this tree: tie cells split (653 ``sg13g2_tiehi``
for one), a 20% slew and capacitance margin in electrical repair at placement parasitics (182
buffers), the global route without timing-driven weights, and one round of antenna repair with
congestion allowed.

::

   [INFO GRT-0012] Found 398 antenna violations.
   [INFO GRT-0302] Inserted 113 jumpers for 104 nets.
   [INFO GRT-0012] Found 300 antenna violations.
   [INFO GRT-0015] Inserted 524 diodes.
   [INFO ANT-0002] Found 30 net violations.
   RESULT wns -2.393 tns -103.485 hold -3.703

The stage took 8 minutes. The overflow was 2,019 (580 / 281 / 755 / 211 on Metal2 to Metal5).
Repair on the global routes had been tried first and stopped: the router reroutes the grid for
every repeater, and it had not ended after ten minutes. On global-route parasitics the worst
setup path is in the ECC buffer's fill slot logic, where a ``nor2b_1`` takes 3.35 ns on a long
net, and the clock reaches the ECC buffer's registers 1 ns later than the tree stage estimated.

The detailed route of this global route converged far more slowly than the first full pass's:
39,908 violations after the first pass, 695 after the fourth and about 400 after 23 passes,
against 15 at the end for the first full pass. It had not ended when this was written, so
this tree has no routed database or sign-off run yet.

