Release 1.2
===========

Release 1.2 is commit 9be506a, tagged ``v1.2``. Its flow is that of the clean run of commit
8ab7020 (runs/run_8ab7020.rst) with two changes: the ECO's buffers and nets get names that
begin with a letter, and a name that is not a Verilog identifier stops the stage (commit
ee4daba); and the ECO reads its mode from ``ECO_MODE``, which make does not set, so every pass
repairs in func as before (commit 2804fb9). Its pending list has only the three laser-edge
goals. Its ``make signoff`` ran once from a clean clone of that commit, and every figure of the
README comes from this run unless a row names another.

- Checkout: ``git clone`` of the repository into a new folder at 9be506a, no ``build/`` folder.
- Environment: ``env -i`` with only ``PATH``, an empty ``HOME``, ``PDK_ROOT=/opt/pdk``,
  ``FLOW_HOME=/opt/orfs/flow`` and ``PYTHON_EXE``; ``bash scripts/install.sh``, then
  ``/usr/bin/time -v make signoff``.
- Machine: 15 cores and 48 GB, shared during the run with a second clean run (commit 9b22404,
  runs/run_9b22404.rst), an antenna probe and short global-route sessions
  (runs/closure_trial.rst). The flow pins four threads, and eight for the routing steps.
- Start 2026-12-25 01:54:44 UTC, end 05:12:21 UTC: **3 h 17 min 37 s** wall clock, 20.1 GB
  peak memory. Make exited with status 0.

The verdict line::

   SIGNOFF OPEN bolus_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

**The design is not signed off.** Every group that judges the design passed, and the only
open group is goals, with the three laser-edge figures that stand in signoff/pending. Because
the verdict is not SIGNOFF PASS, ``signoff run signoff/bolus_chip.toml --release`` was not run.

Stages
------

Times are the completion times of each stage's database on the run's clock. Through the ECO
every figure equals that of the clean run of 8ab7020 to the last digit, the detailed route's
violation counts included.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - stage
     - done
     - figures from its log
   * - synthesis, floorplan
     - 01:56
     - 78,795 logic cells, 9,567 flops; core 2754.5 um, die 3455.0 um
   * - placement, scan stitching
     - 02:04
     - 4 chains over 9,567 flops with 6 lockup latches; ``RESULT wns -0.429 tns -1.715``
       (ideal clocks)
   * - clock tree
     - 02:10
     - ``SRAM CLOCKS 10 macro clock pins moved one level up``; ``RESULT wns -0.711 tns -4.225
       hold 0.076``
   * - global route and repair in every mode
     - 02:20
     - overflow 63 routed, 50 after electrical repair, 56 after timing repair; func -3.066 ns as
       routed, -0.748 ns after repair; mbist -0.403 ns; shift hold +0.199 ns
   * - detailed route
     - 03:08
     - 44,981 violations after the first pass, 0 after the fifth; antenna rounds left 7 and 0
       nets
   * - ECO, first pass
     - 03:27
     - func -0.232 ns on the route's extraction, -0.028 ns after sizing; 4 electrical and 2
       long-wire buffers; 110 cells added or resized, 219 nets rerouted, 0 DRC, 0 antennas
   * - ECO, second pass
     - 03:40
     - func -0.492 ns on the first pass's extraction, +0.033 ns after sizing; 1 electrical
       buffer, 9 cells, 19 nets
   * - ECO, third pass
     - 03:47
     - func +0.033 ns on the second pass's extraction; nothing to repair (0 cells); the
       extraction after it reads func and mbist +0.033 ns, shift +15.405 ns, hold +0.047 ns at
       fast
   * - finish, seal ring, GDS, fill
     - 03:58
     - Activ 0.587 mm2, GatPoly 0.015 mm2, Metal1 1.477 mm2 of fill, and every metal above
   * - sign-off
     - 05:08
     - the groups below (DRC and LVS side by side, the last to end)
   * - own checks
     - 05:12
     - below

The tree after its stage, on placement parasitics, equals release 1.1's (runs/release_1_1.rst):
mean insertion 3.251 ns at slow, skew 0.192 ns from the 1st to the 99th percentile, worst
clock-pin slew 58 ps at typical, within the tree plan's budgets of doc/plan.rst.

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
     - 17 bench items; lines 98.0%, branches 96.9%; mutants 86.7% (26 of 30), control 75% (15
       of 20)
   * - gatesim, equiv, rtl
     - pass
     - 24, 6 and 7 items; rtl notes that 1 of 32,205 compare points
       (``u_pi_chien_forney``'s ``root_value[4]``) rests on 20,000 random cycles, not a proof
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
     - 591 KLayout rules and the density deck, done 59 minutes after sign-off began; the kit's
       extra rules were not run (``decks.extra_rules = false``, as for a design over 10,000
       cells). Not counted: 1,047 recommended-rule markers (Pad.fR) inside the I/O cells where a
       bond pad meets its cell
   * - lvs
     - pass
     - 25 of 25, comparing 414,815 instances, 98,954 nets and 80 ports, 0 opens, shorts and
       port faults, done 69 minutes after sign-off began
   * - corners, parasitics, sdc, constrained, exceptions, faults
     - pass
     -
   * - electrical
     - pass
     - 28 of 28; nothing over a slew, capacitance or fanout limit at any corner
   * - slack
     - pass
     - 57 of 57; setup +0.033 ns at slow in func and mbist, on the read path from
       ``u_buf0_ram3``'s ``A_DOUT[7]`` to ``rdata[7]``; hold +0.047 ns at fast in shift and
       mbist
   * - clocks
     - pass
     - 27 of 27; port skew at slow 0.263 ns in func against 0.5 ns and 0.577 ns in shift against
       1.5 ns; clock-pin slew 38 ps at typical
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
     - +0.033 / +0.235
     - +3.397 / +0.147
     - +4.099 / +0.082
   * - shift
     - +15.405 / +0.235
     - +16.737 / +0.126
     - +17.438 / +0.047
   * - mbist
     - +0.033 / +0.235
     - +3.397 / +0.126
     - +4.099 / +0.047

Recovery and removal, from sign-off's path reports: +1.351 ns and +0.345 ns at worst (func
and mbist).

Power in the decode phase (window 2,708,879 to 2,799,879 ns of the workload run, typical
corner): 97.3 mW, of which clock 35.6 mW, sequential 33.4 mW, combinational 10.9 mW, SRAMs
4.6 mW and pad cells 12.8 mW; leakage 0.03 mW. The activity comes from a run without cell
delays, so glitch power is left out.

Own checks on the release database
----------------------------------

Run by ``make signoff`` after the sign-off command:

::

   SCAN SHIFT PASS          (4 chains of 2,392, 2,392, 2,392 and 2,391 flops, 0 mismatches)
   FOUR STATE PASS          (no control output unknown after reset, final netlist)
   PASS current density: 0 of 1345226 segments and vias over the limit, worst ratio 0.607 on Metal1 of VSS
   PASS ir map: worst scaled drop 0.629% against 2.0%
   RESULT utilization 0.548 (cells and macros over the core), starting target 0.52
   RESULT port clock skew: worst 0.086 ns between forwarded-clock and interface registers, insertion at most 3.459 ns

IR drop and current density
---------------------------

The same method as release 1.0 (runs/release_1_0.rst): a static solution of each rail with
ideal supplies at the twelve core supply pads' TopMetal2 pins and the decode-phase current, the
SRAMs at their typical Liberty power with no drop inside them, the pads' own current left out.
``make ir-map`` reads a worst drop of 6.04 mV (0.503%) on VDD and 5.55 mV (0.463%) on VSS,
0.629% at 1.25 times the power, against 2%.

.. image:: ir_drop.png

``make current-density`` judges each segment and via of that solution at 1.25 times the
current against 70% of the technology LEF's DC limit: 0 of 1,345,226 over, the worst at 0.607
of the bar on Metal1 of VSS.

Layout
------

.. image:: layout.png

The filled GDS of the release (``final.gds``), Metal2 to Metal5 only (layers 10, 30, 50 and
67), drawn by flow/picture.py at 800 pixels.

What is still open
------------------

- **Laser goals.** The laser-code slot of half a core cycle (4.72 ns) cannot place edges
  within T/16 above 1x; doc/plan.rst and doc/design_review.rst (CR-1 to CR-4) give the count.
- **Global route overflow (DR-8).** The global route ends at an overflow of 56 after its
  repairs, and the detailed route still converges to 0 violations. The clean run of commit
  9b22404, which gives the global router all of Metal5, routed with 0 and ended at 4
  (runs/run_9b22404.rst).
- **ECO modes.** Every ECO pass of this flow repairs under the func constraints. Its mbist
  paths had slack here; in a route where they do not, they are left as extracted, as in the
  clean run of 3ec4255 (runs/closure_trial.rst). Commit 9b22404 adds an mbist pass.
- **Antennas under a stricter reading.** The probe of runs/closure_trial.rst found two gates
  over Ant.b on the GDS of the 8ab7020 run, whose routes this release shares; sign-off's
  antenna check and the kit's deck pass them. This release's GDS was not probed.

Not run or not judged
---------------------

- The kit's extra DRC rules (see above).
- ``signoff run ... --release``, since the verdict is not a pass.
- The hand-off views, the pinout and the final-netlist MBIST run ran after the release in the
  same checkout (runs/handoff.rst).
