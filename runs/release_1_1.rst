Release 1.1
===========

Release 1.1 is commit 7b18f9a, tagged ``v1.1``. Its flow is release 1.0's with the three
changes of runs/closure_trial.rst (SRAM clock pins one level up the tree, electrical repair
with the SRAM select registers free, a ``buf_16`` after each test clock multiplexer), and its
pending list has no row for the clocks group. Its ``make signoff`` ran once from a clean clone of
that commit, and every figure of the README comes from this run unless a row names another.

- Checkout: ``git clone`` of the repository into a new folder at 7b18f9a, no ``build/`` folder.
- Environment: ``env -i`` with only ``PATH``, an empty ``HOME``, ``PDK_ROOT=/opt/pdk``,
  ``FLOW_HOME=/opt/orfs/flow`` and ``PYTHON_EXE``; ``bash scripts/install.sh``, then
  ``/usr/bin/time -v make signoff``.
- Machine: 15 cores and 48 GB, shared during the run with two trial builds of the flow and a
  second clean run (runs/closure_trial.rst, trials p9 and p10), each of four threads and eight
  for the detailed route. The flow pins four threads, and eight for the detailed route.
- Start 2026-12-24 14:48:06 UTC, end 17:46:38 UTC: **2 h 58 min 31 s** wall clock, 19.7 GB
  peak memory. Make exited with status 0: the verdict is OPEN, not FAIL.

The verdict line::

   SIGNOFF OPEN bolus_chip (not signed off): 27 passed; open: slack, electrical, goals; not applicable: frozen, rebuilt, levels, record

**The design is not signed off.** Every check that failed has its row in signoff/pending:
setup on one path, six electrical pins and the laser-edge goals. Because the verdict is not
SIGNOFF PASS, ``signoff run signoff/bolus_chip.toml --release`` was not run.

Stages
------

Times are the completion times of each stage's database on the run's clock.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - stage
     - done
     - figures from its log
   * - synthesis
     - 14:50
     - 78,795 logic cells, 9,567 flops
   * - floorplan, scan replacement, grid
     - 14:50
     - ``OUTLINE cells 1305811 um2, macros 2639461 um2, core at 52% 2754.5 um, die from pads
       3240.0 um, die 3455.0 um``
   * - placement, scan stitching
     - 14:58
     - 4 chains over 9,567 flops with 6 lockup latches; ``RESULT wns -0.429 tns -1.715``
       (ideal clocks)
   * - clock tree
     - 15:04
     - ``SRAM CLOCKS 10 macro clock pins moved one level up``; ``RESULT wns -0.711 tns -4.225
       hold 0.076``
   * - global route and repair in func
     - 15:15
     - overflow 63 routed, 50 after electrical repair, 56 after timing repair; func -3.066 ns
       as routed, -0.748 ns (TNS -4.611 ns) after repair
   * - repair in mbist and shift
     - 15:18
     - mbist -0.748 ns on entry, -0.403 ns after; shift hold -0.803 ns on entry at slow (release
       1.0: -2.910 ns), +0.199 ns after
   * - detailed route
     - 16:03
     - 44,981 violations after the first pass, 0 after the fifth; antenna repair rounds left 7
       and 0 nets
   * - ECO on the extracted routes
     - 16:25
     - func -0.232 ns on the route's extraction, -0.028 ns after sizing (its own estimate); 104
       cells added or resized, 207 nets rerouted, 0 DRC, 0 antennas; the extraction after it
       reads -0.445 ns in func and mbist, hold +0.041 ns at fast
   * - finish, seal ring, GDS, fill
     - 16:36
     - Activ 0.587 mm2, GatPoly 0.015 mm2, Metal1 to TopMetal2 1.48 to 3.15 mm2 of fill
   * - sign-off
     - 17:42
     - the groups below (DRC and LVS side by side, the last to end)
   * - own checks
     - 17:46
     - below

The tree after its stage, on placement parasitics:

::

   TREE slow registers 9334 insertion mean 3.251 min 3.042 max 3.353 skew 0.311 (0.192 from 1st to 99th percentile) ungated mean 3.209 slew worst 85 ps, 0 pins over 150 ps
   TREE typ registers 9334 insertion mean 2.194 min 2.110 max 2.282 skew 0.172 (0.114 from 1st to 99th percentile) ungated mean 2.182 slew worst 58 ps, 0 pins over 150 ps
   TREE fast registers 9334 insertion mean 1.572 min 1.503 max 1.669 skew 0.166 (0.136 from 1st to 99th percentile) ungated mean 1.572 slew worst 43 ps, 0 pins over 150 ps

Each is within the tree plan's budgets of doc/plan.rst (mean insertion 3.7 ns at slow, skew
0.28 ns from the 1st to the 99th percentile, slew 150 ps at typical). The minimum is an SRAM
clock pin, which now sits one level up the tree on purpose.

Through the global route these figures equal trial p8's to the last digit, since p8 was built
from the same placement with the same flow. The detailed route and the ECO differ from p8's
(p8: -0.040 ns after its ECO), as two runs of the detailed route did before (runs/release_1_0.rst).

Sign-off by group
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - group
     - result
     - figures
   * - lock
     - pass
     - the locked limits file is the one in the checkout
   * - design, bench, coverage, mutants
     - pass
     - 17 bench items; lines 98.0%, branches 96.9%; mutants 86.7% (control 75%)
   * - gatesim, equiv, rtl
     - pass
     - 24, 6 and 7 items
   * - size, structure, crossings, placement, macros
     - pass
     - 78,795 cells against at most 96,000
   * - grid, power, ir
     - pass
     - 97.3 mW in the decode phase; static drop 0.503% on VDD (6.04 mV) and 0.463% on VSS
       (5.55 mV) against 1.6%
   * - routing, antenna
     - pass
     - 0 router violations; 0 antenna nets
   * - drc
     - pass
     - 591 KLayout rules and the density deck, done 60 minutes after sign-off began; the kit's extra rules were not
       run (``decks.extra_rules = false``, as for a design over 10,000 cells). Not counted: 1,047
       recommended-rule markers (Pad.fR) inside the I/O cells where a bond pad meets its cell
   * - lvs
     - pass
     - 25 of 25, comparing 414,803 instances, 98,941 nets and 80 ports, 0 opens, shorts and
       port faults, done 66 minutes after sign-off began
   * - corners, parasitics, sdc, constrained, exceptions, faults
     - pass
     -
   * - clocks
     - pass
     - 27 of 27 (release 1.0: failed). Port skew in shift at slow 0.577 ns against 1.5 ns
       (release 1.0: 1.967 ns); in func 0.264 ns against 0.5 ns; clock-pin slew 38 ps at
       typical
   * - slack
     - open (pending row)
     - 55 of 57 items; setup -0.445 ns at slow in func and mbist, from ``u_po_syndrome``'s
       ``lane_last[0]`` to ``hold[473]`` (40 endpoints in func, 7.291 ns in all), through two
       ``sg13g2_buf_1`` fanout buffers that the ECO added, each on about 225 fF once routed;
       every hold, recovery, removal and pulse-width item met
   * - electrical
     - open (pending row)
     - 22 of 28 items; capacitance at slow on 4 ``A_DOUT`` pins (worst ``u_buf0_ram1``
       ``A_DOUT[58]`` at 69.7 fF against 64 fF) and slew at slow on 2 pins of one net
       (``_278797_/Y``, an ``xnor2_1``, and ``_278801_/A1`` at 2.529 ns against 2.507 ns), in
       each mode; nothing at typical or fast (release 1.0: 19, 12 and 11 slew misses)
   * - goals
     - open (pending rows)
     - 5 of 8; laser edge error 0.1481 T at 2.4x, 0.2457 T at 4x and 0.4865 T at 8x against
       T/16 (0.0617 T at 1x passes); PO sweep 9,568 cycles, block latency 140,767 cycles,
       wobble latency 6 cycles, die 11,937,025 um2 pass
   * - frozen, rebuilt, levels, record
     - not applicable
     - 29 figures written to runs/signoff.csv

Timing by mode and corner (worst slack in ns, sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - -0.445 / +0.227
     - +3.397 / +0.105
     - +4.099 / +0.041
   * - shift
     - +15.405 / +0.227
     - +16.737 / +0.105
     - +17.439 / +0.041
   * - mbist
     - -0.445 / +0.227
     - +3.397 / +0.105
     - +4.099 / +0.041

Power in the decode phase (window 2,708,879 to 2,799,879 ns of the workload run, typical
corner): 97.3 mW, of which clock 35.6 mW, sequential 33.4 mW, combinational 10.9 mW, SRAMs
4.6 mW and pad cells 12.8 mW; leakage 0.03 mW. The activity comes from a run without cell
delays, so glitch power is left out.

Causes of the misses
--------------------

- **Slack.** The ECO sized func to -0.028 ns on its own estimates, in which the nets it
  reroutes keep their global routes until the next extraction. Two of the fanout buffers that
  its electrical repair added came out on about 225 fF each once detailed-routed, and the
  extraction after the ECO read -0.445 ns. A second ECO pass on that extraction, tried on a copy
  of this database, brought func to -0.027 ns, which sign-off confirmed; the rest is the SRAM
  read path from ``u_buf0_ram3``'s ``A_DOUT[4]`` (runs/closure_trial.rst).
- **Electrical.** The ECO's ``repair_design`` runs on the extracted parasitics but plans its
  buffers on the placement's Steiner trees, by which these six pins are within their limits, and
  so it leaves them: the four ``A_DOUT`` nets run from the macro to capture registers that the
  placer left away from it, and the ``xnor2_1`` drives a routed wire longer than its estimate.
  A session of our own on the second ECO pass's database saw ``repair_design`` find the same
  one slew and four capacitance violations and change nothing.
- **Goals.** The laser-code slot of half a core cycle (4.72 ns) cannot place edges within
  T/16 above 1x; doc/plan.rst and doc/design_review.rst (CR-1 to CR-4) give the count.

Own checks on the release database
----------------------------------

Run by ``make signoff`` after the sign-off command:

::

   SCAN SHIFT PASS          (4 chains of 2,392, 2,392, 2,392 and 2,391 flops, 0 mismatches)
   FOUR STATE PASS          (no control output unknown after reset, final netlist)
   PASS current density: 0 of 1345088 segments and vias over the limit, worst ratio 0.607 on Metal1 of VSS
   PASS ir map: worst scaled drop 0.629% against 2.0%
   RESULT utilization 0.548 (cells and macros over the core), starting target 0.52
   RESULT port clock skew: worst 0.086 ns between forwarded-clock and interface registers, insertion at most 3.459 ns

IR drop and current density
---------------------------

The same method as release 1.0 (runs/release_1_0.rst): a static solution of each rail with
ideal supplies at the twelve core supply pads' TopMetal2 pins and the decode-phase current, the
SRAMs at their typical Liberty power with no drop inside them, the pads' own current left out.
``make ir-map`` reads::

     net  nodes    worst mV   worst %  scaled %  instance  location
     VDD   414727     6.039     0.503     0.629  clkbuf_last_1062  (1999.2, 1163.8)  mean 4.698 mV
     VSS   414717     5.551     0.463     0.578  clkbuf_tree_168  (1459.9, 2641.8)  mean 3.990 mV
   PASS ir map: worst scaled drop 0.629% against 2.0%

.. image:: ir_drop.png

``make current-density`` judges each segment and via of that solution at 1.25 times the
current against 70% of the technology LEF's DC limit: 0 of 1,345,088 over, the worst at 0.607
of the bar on Metal1 of VSS.

Layout
------

.. image:: layout.png

The filled GDS of the release (``final.gds``), Metal2 to Metal5 only (layers 10, 30, 50 and
67), drawn by flow/picture.py at 800 pixels.

Not run or not judged
---------------------

- The kit's extra DRC rules (see above).
- ``signoff run ... --release``, since the verdict is not a pass.
- The hand-off views, the pinout and the final-netlist MBIST run ran after the release in the
  same checkout (runs/handoff.rst).
