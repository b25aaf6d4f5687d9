Clean run of commit 8ab7020
===========================

Commit 8ab7020 is release 1.1's flow with three ECO changes (runs/closure_trial.rst): a buffer
beside the driver of each net whose routed wire misses slew or capacitance, a buffer beside
each logic cell that drives more than 100 fF of wire on a path that still misses setup, and a
third ECO pass (make stages 5_3_eco, 5_4_eco and 5_5_eco). Its pending list has only the three
laser-edge goals. Its ``make signoff`` ran once from a clean clone of that commit.

- Checkout: ``git clone`` of the repository into a new folder at 8ab7020, no ``build/`` folder.
- Environment: ``env -i`` with only ``PATH``, an empty ``HOME``, ``PDK_ROOT=/opt/pdk``,
  ``FLOW_HOME=/opt/orfs/flow`` and ``PYTHON_EXE``; ``bash scripts/install.sh``, then
  ``/usr/bin/time -v make signoff``.
- Machine: 15 cores and 48 GB, shared during the run with a second clean run (commit 3ec4255),
  a global-route trial and an antenna probe (all in runs/closure_trial.rst).
- Start 2026-12-24 20:54:28 UTC, end 2026-12-25 00:12 UTC: **3 h 17 min 34 s** wall clock,
  15.4 GB peak memory. Make exited with status 2.

The verdict line::

   SIGNOFF FAIL bolus_chip (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir; open: goals; not applicable: frozen, rebuilt, levels, record

**The design is not signed off, and this run is not a release.** Every group that judges the
layout and its timing passed: slack, electrical and clocks among them, and DRC and LVS of the
filled GDS. The seven failed groups all stopped at the same place, before judging anything:
sign-off's Yosys could not read ``final.v``::

   final.v:19664: ERROR: syntax error, unexpected TOK_CONSTVAL

The ECO's two new steps named their buffers and nets after the stage, ``5_3_eco_electrical_1``
and so on, and a Verilog identifier cannot begin with a digit. The own checks that read the
same netlist (scan shift, four-state) failed to compile for the same reason, and current
density and the IR map found no IR solution, since the ir group had not made one. The flow now
gives these cells names that begin with a letter and stops on a name that is not an identifier
(``flow/eco.tcl``, commit ee4daba). That guard was run alone in ``tclsh`` on the name
``5_3_eco_electrical_1``, which it rejected ("ECO buffer name 5_3_eco_electrical_1 is not a
Verilog identifier"), and on ``eco5_3_eco_electrical_1``, which it let through; it has not yet
run inside a full ECO.

Stages
------

Times are the completion times of each stage's database on the run's clock. Through the
global route every figure equals release 1.1's to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - stage
     - done
     - figures from its log
   * - synthesis, floorplan
     - 20:56
     - 78,795 logic cells, 9,567 flops; core 2754.5 um, die 3455.0 um
   * - placement, scan stitching
     - 21:06
     - ``RESULT wns -0.429 tns -1.715`` (ideal clocks)
   * - clock tree
     - 21:12
     - ``TREE slow registers 9334 insertion mean 3.251 ... skew 0.311 (0.192 from 1st to 99th
       percentile)``; ``RESULT wns -0.711 tns -4.225 hold 0.076``
   * - global route and repair in every mode
     - 21:24
     - overflow 63 routed, 50 after electrical repair, 56 after timing repair; func -3.066 ns as
       routed, -0.748 ns after repair; mbist -0.403 ns; shift hold +0.199 ns
   * - detailed route
     - 22:14
     - 44,981 violations after the first pass, 0 after the fifth; antenna rounds left 7 and 0
       nets
   * - ECO, first pass
     - 22:35
     - func -0.232 ns on the route's extraction, -0.028 ns after sizing; 4 electrical and 2
       long-wire buffers; 110 cells added or resized, 219 nets rerouted, 0 DRC, 0 antennas
   * - ECO, second pass
     - 22:49
     - func -0.492 ns on the first pass's extraction, +0.033 ns after sizing; 1 electrical
       buffer, 9 cells, 19 nets
   * - ECO, third pass
     - 22:56
     - func +0.033 ns on the second pass's extraction; nothing to repair (0 cells); the
       extraction after it reads func and mbist +0.033 ns, shift +15.405 ns, hold +0.047 ns at
       fast
   * - finish, seal ring, GDS, fill
     - 23:07
     - Activ 0.587 mm2, GatPoly 0.015 mm2, Metal1 to TopMetal2 1.48 to 3.15 mm2 of fill
   * - sign-off
     - 00:12
     - the groups below (DRC and LVS side by side, the last to end)

Sign-off by group
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - group
     - result
     - figures
   * - lock, design, size, bench, placement, coverage, mutants
     - pass
     - 17 bench items
   * - antenna, routing
     - pass
     - 0 antenna nets, 0 router violations
   * - grid, macros, corners, parasitics, sdc, constrained, exceptions, faults
     - pass
     -
   * - electrical
     - pass
     - 28 of 28 (release 1.1: 22 of 28); the four ``A_DOUT`` pins and the ``xnor2_1`` net are
       within their limits
   * - slack
     - pass
     - 57 of 57 (release 1.1: 55 of 57); setup +0.033 ns at slow in func and mbist, on the read
       path from ``u_buf0_ram3``'s ``A_DOUT[7]`` to ``rdata[7]``; hold +0.047 ns at fast
   * - clocks
     - pass
     - 27 of 27
   * - drc
     - pass
     - done 57 minutes after sign-off began
   * - lvs
     - pass
     - 25 of 25, done 62 minutes after sign-off began
   * - goals
     - open (pending rows)
     - 5 of 8; laser edge error 0.1481 T at 2.4x, 0.2457 T at 4x and 0.4865 T at 8x against T/16
   * - rtl, structure, crossings, equiv, gatesim, power, ir
     - failed
     - each stopped on ``final.v`` (above); gatesim passed 12 of its 13 items, the one left being
       the final netlist's build

Timing by mode and corner (worst slack in ns, sign-off's extraction; recovery +1.351 ns and
removal +0.345 ns at worst):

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
     - +17.439 / +0.047
   * - mbist
     - +0.033 / +0.235
     - +3.397 / +0.126
     - +4.099 / +0.047

Of the own checks after the sign-off command, utilization (0.548) and port skew (0.086 ns)
passed; scan shift, four-state, current density and the IR map failed as described above.

The same database with its names mended
---------------------------------------

On a copy of this run's ``5_5_eco.odb``, a session of our own renamed the 7 instances and 7
nets whose names began with a digit (prefix ``eco``) and nothing else, and the finish stage
wrote ``final.odb`` and ``final.v`` again. The GDS was not written again, since names do not
reach it. On that copy, with the commit of the name fix (ee4daba):

::

   signoff run signoff/bolus_chip.toml --only gatesim,equiv,rtl,structure,crossings,power,ir --out <folder>

   PASS  structure    7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   figures: power_mw=97.321

   SCAN SHIFT PASS          (4 chains of 2,392, 2,392, 2,392 and 2,391 flops, 0 mismatches)
   FOUR STATE PASS          (final netlist)
   PASS current density: 0 of 1345226 segments and vias over the limit, worst ratio 0.607 on Metal1 of VSS
   PASS ir map: worst scaled drop 0.629% against 2.0%   (VDD 6.039 mV, 0.503%; VSS 5.551 mV, 0.463%)

The rtl group notes that one of its 32,205 compare points
(``u_pi_chien_forney``'s ``root_value[4]``) rests on 20,000 random cycles rather than a proof.
Together with the groups that passed in the run itself, every group but the laser goals has now
passed on this layout, but in two pieces and with a hand-made rename between them: this is
evidence for the next clean run, not a sign-off, and no ``--record`` was written from it.

Not run or not judged
---------------------

- The kit's extra DRC rules (``decks.extra_rules = false``), as before.
- ``signoff run ... --release``, since the verdict is not a pass.
- The hand-off views, the pinout and the final-netlist MBIST run were not made from this
  database. The layout picture and IR picture in runs/ stay release 1.1's.
