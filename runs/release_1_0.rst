Release 1.0
===========

Release 1.0 is commit 757ea93, tagged ``v1.0``. Its ``make signoff`` ran once from a clean
clone of that commit, as a new user would run it, and every figure of the README, of
doc/integration.rst and of the hand-off record comes from this run.

- Checkout: ``git clone`` of the repository into a new folder, ``git checkout 757ea93``, no
  ``build/`` folder (make created it empty).
- Environment: ``env -i`` with only ``PATH``, an empty ``HOME``, ``PDK_ROOT=/opt/pdk``,
  ``FLOW_HOME=/opt/orfs/flow`` and ``PYTHON_EXE``; ``bash scripts/install.sh``, then
  ``/usr/bin/time -v make signoff``.
- Machine: 15 cores and 48 GB, shared during the run with a trial build of the flow (four and
  eight threads) and a CI run (three cores). The flow pins four threads, and eight for the
  detailed route.
- Start 2026-12-24 05:56:21 UTC, end 09:10:04 UTC: **3 h 13 min 41 s** wall clock, 20.8 GB
  peak memory. Make exited with status 2, because the sign-off verdict is not a pass.

The verdict line::

   SIGNOFF FAIL bolus_chip (not signed off): 26 passed; failed: clocks; open: slack, electrical, goals; not applicable: frozen, rebuilt, levels, record

**The design is not signed off.** Because the verdict is not SIGNOFF PASS, ``signoff run
signoff/bolus_chip.toml --release`` was not run.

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
     - 05:58
     - 78,795 logic cells, 9,567 flops
   * - floorplan, scan replacement, grid
     - 05:58
     - ``OUTLINE cells 1305811 um2, macros 2639461 um2, core at 52% 2754.5 um, die from pads
       3240.0 um, die 3455.0 um``
   * - placement, scan stitching
     - 06:06
     - 4 chains over 9,567 flops with 6 lockup latches; ``RESULT wns -0.429 tns -1.715``
       (ideal clocks)
   * - clock tree
     - 06:13
     - 402 heads and port branches, 2,211 last-level buffers, 134 balance buffers;
       ``RESULT wns -0.711 tns -5.664 hold 0.074``
   * - global route and repair in func
     - 06:22
     - overflow 63 routed, 65 after electrical repair, 69 after timing repair; func -2.839 ns
       as routed, -0.782 ns (TNS -5.533 ns) after repair, hold met
   * - repair in mbist and shift
     - 06:25
     - mbist -3.858 ns on entry, -0.503 ns after; shift hold -2.910 ns on entry at slow,
       +0.226 ns after
   * - detailed route
     - 07:32
     - 0 violations; antenna repair rounds left 8, 1 and 0 nets
   * - ECO on the extracted routes
     - 07:48
     - 98 cells added or resized, 192 nets rerouted, 0 DRC, 0 antennas; func -0.236 ns
       (TNS -0.936 ns), mbist -0.236 ns, shift met, hold +0.066 ns at fast
   * - finish, seal ring, GDS, fill
     - 08:01
     - Activ 0.587 mm2, GatPoly 0.015 mm2, Metal1 to TopMetal2 1.48 to 3.15 mm2 of fill
   * - sign-off
     - 09:05
     - the groups below (64 minutes, DRC and LVS the longest)
   * - own checks
     - 09:10
     - below

The tree after its stage, on placement parasitics:

::

   TREE slow registers 9334 insertion mean 3.251 min 3.136 max 3.353 skew 0.217 (0.191 from 1st to 99th percentile) ungated mean 3.220 slew worst 57 ps, 0 pins over 150 ps
   TREE typ registers 9334 insertion mean 2.194 min 2.134 max 2.282 skew 0.148 (0.114 from 1st to 99th percentile) ungated mean 2.188 slew worst 36 ps, 0 pins over 150 ps
   TREE fast registers 9334 insertion mean 1.572 min 1.503 max 1.669 skew 0.166 (0.136 from 1st to 99th percentile) ungated mean 1.575 slew worst 24 ps, 0 pins over 150 ps

Each is within the tree plan's budgets of doc/plan.rst (mean insertion 3.7 ns at slow, skew
0.28 ns from the 1st to the 99th percentile, slew 150 ps at typical).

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
     - 12 bench runs pass; mutants and coverage as in CI
   * - gatesim, equiv, rtl
     - pass
     - 24, 6 and 6 items; rtl took 28 minutes
   * - size, structure, crossings, placement, macros
     - pass
     - 78,795 cells against at most 96,000
   * - grid, power, ir
     - pass
     - 97.3 mW in the decode phase; static drop 0.489% on VDD (5.87 mV) and 0.465% on VSS
       (5.58 mV) against 1.6%
   * - routing, antenna
     - pass
     - 0 opens, shorts or rule violations on 98,915 signal nets, none above Metal5; 0 antenna
       nets
   * - drc
     - pass
     - 591 KLayout rules and the density deck, in 60 minutes; the kit's extra rules were not
       run (``decks.extra_rules = false``, as for a design over 10,000 cells). Not counted: 1,047
       recommended-rule markers (Pad.fR, exit length) inside the I/O cells where a bond pad
       meets its cell
   * - lvs
     - pass
     - 25 of 25, comparing 414,753 instances, 98,919 nets and 80 ports, 0 opens, shorts and
       port faults, in 64 minutes
   * - corners, parasitics, sdc, constrained, exceptions, faults
     - pass
     -
   * - slack
     - open (pending row)
     - 55 of 57 items; setup -0.236 ns at slow in func and mbist, from ``u_buf0_ram3``'s
       ``A_DOUT[5]`` to its ``rdata[5]`` register (9 endpoints in func, 0.936 ns in all);
       every hold, recovery, removal and pulse-width item met
   * - electrical
     - open (pending row)
     - 10 of 28 items; slew at slow 19 pins (worst ``A_BIST_EN`` of ``u_buf0_ram0`` at 3.00 ns
       against 1 ns), at typical 12 and at fast 11 (``A_BIST_MEN``); capacitance at slow 11
       pins (worst ``lane_byte[1]`` of the PO syndrome at 360 fF against 300 fF,
       ``A_DOUT[49]`` of ``u_buf0_ram2`` at 84 fF against 64 fF)
   * - clocks
     - **fail**
     - 26 of 27 items; port skew in shift at slow 1.967 ns against 1.5 ns: the
       ``u_rc_capture`` registers on ``clk_core`` through the test clock multiplexer reach
       4.93 ns against a mean of 2.96 ns (10 of 71 port registers over). Every func and mbist
       item and every clock-pin slew passes (37 ps worst at typical)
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
     - -0.236 / +0.264
     - +3.397 / +0.159
     - +4.099 / +0.075
   * - shift
     - +15.463 / +0.264
     - +16.737 / +0.159
     - +17.439 / +0.066
   * - mbist
     - -0.236 / +0.264
     - +3.397 / +0.159
     - +4.099 / +0.066

Power in the decode phase (window 2,708,879 to 2,799,879 ns of the workload run, typical
corner): 97.3 mW, of which clock 35.6 mW, sequential 33.4 mW, combinational 10.9 mW, SRAMs
4.6 mW and pad cells 12.8 mW; leakage 0.03 mW. The activity comes from a run without cell
delays, so glitch power is left out.

Causes of the misses
--------------------

- **Slack.** The SRAM read path: ``A_CLK`` to ``A_DOUT`` is 7.75 ns of the 9.434 ns period
  at slow, the macro's clock pin is among the latest sinks of the tree, and the capture
  register sits far from the macro, so a ``nand2_2`` after ``A_DOUT`` drives a long wire.
- **Electrical.** The SDC holds the SRAM select registers constant in func and mbist, so the
  flow's electrical repair never saw the nets from them to ``A_BIST_EN`` and the BIST port
  logic behind them; sign-off judges slew there in every mode. The capacitance misses are on
  the PO syndrome's ``lane_byte`` registers, on ``bist_en_q`` in shift, and on ``A_DOUT``
  pins, whose kit limit is 64 fF.
- **Clocks.** The test clock multiplexer of ``rc_clk`` (an ``sg13g2_mux2_1``) drives 308 fF
  of wire to the top buffer of its small tree itself, at 1.94 ns of slew and 1.45 ns of delay
  at slow, in shift, where it carries ``clk_core``. Read from a session of our own on
  sign-off's extraction of this database.
- **Goals.** The laser-code slot of half a core cycle (4.72 ns) cannot place edges within
  T/16 above 1x; doc/plan.rst and doc/design_review.rst (CR-1 to CR-4) give the count.

The first two were changed in the flow after the release and tried on a full build
(runs/closure_trial.rst); the third was tried there as well.

Own checks on the release database
----------------------------------

Run by ``make signoff`` after the sign-off command:

::

   SCAN SHIFT PASS          (4 chains of 2,392, 2,392, 2,392 and 2,391 flops, 0 mismatches)
   FOUR STATE PASS          (no control output unknown after reset, final netlist)
   PASS current density: 0 of 1344842 segments and vias over the limit, worst ratio 0.625 on Metal1 of VSS
   PASS ir map: worst scaled drop 0.612% against 2.0%
   RESULT utilization 0.548 (cells and macros over the core), starting target 0.52
   RESULT port clock skew: worst 0.086 ns between forwarded-clock and interface registers, insertion at most 3.479 ns

IR drop and current density
---------------------------

Sign-off's ir group solves the static drop of each rail with ideal supplies at the twelve core
supply pads' TopMetal2 pins, with the current of the decode-phase window of the workload run
(the other buffer filling). The SRAMs draw the current of the kit's typical Liberty power, and
the Liberty has no internal grid, so the drop inside the macros is not included. The pads' own
current is left out. ``make ir-map`` (scripts/ir_map.py) reads the solution:

::

     net  nodes    worst mV   worst %  scaled %  instance  location
     VDD   414677     5.872     0.489     0.612  wire1208  (1999.6, 1163.8)  mean 4.697 mV
     VSS   414667     5.585     0.465     0.582  clkbuf_tree_168  (1459.9, 2641.8)  mean 3.989 mV
   PASS ir map: worst scaled drop 0.612% against 2.0%

The scaled figure is the drop at 1.25 times the power, against the specification's 2% per
rail. The worst drop lies in the spine between the SRAM columns, farthest from the pads:

.. image:: ir_drop.png

``make current-density`` (scripts/current_density.py) judges each segment and via of the
same solution at 1.25 times the current against 70% of the technology LEF's DC limit: 0 of
1,344,842 over, the worst at 0.625 of the bar on Metal1 of VSS. As on the earlier passes, the
highest ratios are the short Metal1 links that the solver draws from a rail into a cell's
pin finger (doc/plan.rst, Power grid); this run did not list the worst shape's location.

Layout
------

.. image:: layout.png

The filled GDS of the release (``final.gds``), Metal2 to Metal5 only (layers 10, 30, 50 and
67), drawn by flow/picture.py at 800 pixels.

Not run or not judged
---------------------

- The kit's extra DRC rules (see above).
- ``signoff run ... --release``, since the verdict is not a pass.
- The release run did not time the hand-off views; ``make handoff``, ``make pinout`` and
  ``make mbist-final`` ran after it in the same checkout (runs/handoff.rst).
