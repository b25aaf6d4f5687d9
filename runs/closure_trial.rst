Closure trials after release 1.0
================================

Three changes to the flow, tried on two full builds beside the release run, each judged by
sign-off's parasitics, electrical, slack and clocks groups (``signoff run
signoff/bolus_chip.toml --only ...`` with an ``--out`` of its own). Both builds ran by make in
worktrees of the repository, from the floorplan (p7) and from the clock tree of p7's placement
(p8), on the release's RTL and settings. The flow changes are the two flow commits that follow
the release record. Neither build has run through the whole of ``make signoff``: the other
groups, the decks and the own checks were not run on these databases. The release itself (runs/release_1_0.rst) does not contain them.

Trial p7: SRAM clocks and the select registers
----------------------------------------------

Built by make from the floorplan, on the release's RTL and settings, with two changes:

- **SRAM clock pins one level up the tree** (``flow/cts.tcl``, SRAM CLOCKS). On the release run
  the worst setup path is the read from ``u_buf0_ram3``'s ``A_DOUT`` into its ``rdata``
  registers. The macro's clock pin is the latest sink of the tree (3.31 to 3.48 ns at slow on
  the tree stage's placement parasitics, against a register mean of 3.25 ns), the access alone
  is 7.75 ns of the 9.434 ns period, and the paths into the macros have more than 3 ns of slack.
  On the release's tree database a session moved each ``A_CLK`` either to its last-level
  buffer's input net (the ``buf_16`` driver's output) or to the clock gate's output. The first
  took the macros 0.04 to 0.11 ns earlier at a clock-pin slew of at most 85 ps; the second 0.1
  to 0.2 ns earlier, but with the ``sg13g2_slgcp_1`` driving the macro pin at up to 533 ps of
  slew, over the 150 ps bar. The flow takes the first.
- **Electrical repair with the SRAM select registers free** (``flow/common.tcl``,
  ``flow/eco.tcl``). The SDC holds the select registers at 0 in func and at 1 in mbist, so
  their nets to ``A_BIST_EN``, and the BIST port logic behind them, carried no slew in the
  repair's timer. Sign-off judges slew on them and found 19 pins over at slow on the release.
  Repair now frees them, as it already freed ``scan_en`` and ``test_mode``, and sets the mode's
  value again after.

.. list-table:: Release run against trial p7
   :header-rows: 1

   * - figure
     - release (commit 757ea93)
     - trial p7
   * - tree at slow after the tree stage, 1st to 99th percentile skew
     - 0.191 ns
     - 0.192 ns (max to min 0.311 ns, the macros being the earliest sinks)
   * - worst clock-pin slew at slow
     - 57 ps
     - 85 ps (an SRAM clock pin)
   * - global route overflow (routed, after repair)
     - 63, 69
     - 79, 63
   * - WNS and TNS after global-route repair, func
     - -0.782 ns, -5.533 ns
     - -0.749 ns, -4.465 ns
   * - mbist after its repair
     - -0.503 ns
     - -0.437 ns
   * - antenna rounds after the detailed route
     - 8, 1, 0 nets
     - 3, 0 nets
   * - ECO, func on its own extraction
     - -0.236 ns, TNS -0.936 ns
     - -0.068 ns, TNS -0.143 ns
   * - sign-off setup at slow, func and mbist
     - -0.236 ns, 9 and 10 endpoints
     - -0.068 ns, 3 and 4 endpoints
   * - sign-off slew misses at slow
     - 19 pins, worst ``A_BIST_EN`` at 3.00 ns
     - 2 pins, ``A_BIST_DIN[60:61]`` of ``u_buf0_ram0`` at 0.617 ns against 0.595 ns
   * - sign-off slew misses at typical and fast
     - 12 and 11 pins, worst ``A_BIST_MEN``
     - none
   * - sign-off capacitance misses at slow
     - 11 pins, worst ``lane_byte[1]`` at 360 fF
     - 6 pins, worst ``lane_byte[30]`` at 371 fF and ``A_DOUT[58]`` at 71.5 fF
   * - hold, every mode and corner
     - met
     - met (fast +0.059 ns)
   * - sign-off port skew in shift at slow
     - 1.967 ns against 1.5 ns
     - 1.820 ns (not addressed by p7)

The remaining setup miss is the same read path, now 0.068 ns short. Its report on the trial
reads (slow corner, sign-off's extraction)::

   2.9805 ^ u_core.u_ecc_buffer.u_buf0_ram3.u_macro/A_CLK
   7.7804  10.7610 ^ u_core.u_ecc_buffer.u_buf0_ram3.u_macro/A_DOUT[1]
   172.0883 fF  0.8744  0.7133  11.4743 v _294329_/Y (sg13g2_nand2_2)
   0.2685  11.7428 ^ _294331_/Y (sg13g2_o21ai_1)
   capture clock at rdata[1]/CLK 2.710 ns after the edge, CRPR 0.198 ns, setup 0.366 ns

The macro's clock path still passes one balance buffer (``clkbuf_pad_49``), which the balance
step placed before the macro moved, and the ``nand2_2`` after ``A_DOUT`` drives 172 fF to a
capture register that the placer left about 0.9 mm away, by its fanout. Either is worth more
than the 0.068 ns: leaving the macros out of the balance step's padding, or holding the
``rdata`` registers at their macro in placement.

The capacitance misses were not traced on this database. The ECO repairs electrical rules
before it sizes (a repair after sizing stopped on a net whose global route no longer reached
its pins), so sizing may load a net again after its repair; whether that is the cause at
``lane_byte[30]`` was not checked. The ``A_DOUT`` limit of 64 fF is the kit's, which the flow
reads from its copy of the SRAM Liberty.

Trial p8: a buffer after each test clock multiplexer
----------------------------------------------------

Built by make from p7's placement (the clock tree stage onward), with p7's changes and one
more in ``flow/cts.tcl``: a ``buf_16`` beside each test clock multiplexer drives the wire to
the multiplexer's own small tree. On the release run the ``rc_clk`` multiplexer, an
``sg13g2_mux2_1``, drove 308 fF of wire to its tree's top buffer itself, at 1.94 ns of slew and
1.45 ns of delay at slow (a session of our own on sign-off's extraction of the release
database), and the ``rc_capture`` registers received ``clk_core`` in shift 1.97 ns after the
mean of the port registers.

.. list-table:: Release run, p7 and p8
   :header-rows: 1

   * - figure
     - release
     - p7
     - p8
   * - global route overflow (routed, after repair)
     - 63, 69
     - 79, 63
     - 63, 56
   * - shift hold at slow on entry to its repair at the global route
     - -2.910 ns
     - -2.996 ns
     - -0.803 ns
   * - ECO, func on the flow's extraction
     - -0.236 ns
     - -0.068 ns
     - -0.040 ns (TNS -0.057 ns)
   * - sign-off setup at slow, func and mbist
     - -0.236 ns, 9 endpoints
     - -0.068 ns, 3 endpoints
     - -0.040 ns, 3 endpoints (``u_buf0_ram3`` ``A_DOUT[4]`` to ``rdata[4]``)
   * - sign-off hold, worst of every mode and corner
     - +0.066 ns
     - +0.059 ns
     - +0.045 ns (shift and mbist, fast)
   * - sign-off port skew in shift at slow
     - 1.967 ns (fail)
     - 1.820 ns (fail)
     - 0.541 ns; the clocks group passes 27 of 27
   * - sign-off slew misses (slow, typical, fast)
     - 19, 12, 11
     - 2, 0, 0
     - 0, 0, 0
   * - sign-off capacitance misses at slow
     - 11
     - 6
     - 4, all ``A_DOUT`` pins, worst ``u_buf0_ram1`` ``A_DOUT[58]`` at 68.6 fF against 64 fF
   * - detailed route
     - 0 violations, 0 antennas
     - 0 violations, 0 antennas
     - 0 violations, 0 antennas

On p8 the sign-off groups run read::

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   25 of 28 items passed
   OPEN  slack        55 of 57 items passed
   PASS  clocks       27 of 27 items passed

What is left in these groups is the same SRAM read path, 0.040 ns short, and four ``A_DOUT``
nets a few femtofarads over the kit's 64 fF, both from capture registers placed away from
their macro. The next step is to hold each wrapper's ``rdata`` registers beside their macro in
placement and to leave the macros out of the balance step's padding; neither has been tried.
Because this build was not taken through ``make signoff``, its DRC, LVS, power, IR and the other
groups are not known, and the release's pending rows still describe release 1.0.

Trial p9: rdata registers at their SRAM
---------------------------------------

The next step named above, tried after the clean run of commit 7b18f9a had started (that run is
release 1.1, runs/release_1_1.rst, whose flow is p8's). Global placement moves each register
that an ``A_DOUT`` pin reaches through at most three gates, with those gates, to the channel
just outside the macro's halo in front of the pin, and legalization takes the rest
(``flow/global_place.tcl``, READ REGISTERS, now behind the setting ``sram_read_registers``,
which is 0). The clock tree stage then stopped on its fanout check: one clock gate's
``buf_16`` driver already had eight last-level buffers, and the SRAM clock pin moved onto it
made nine. ``flow/cts.tcl`` now gives such a macro a ``buf_16`` of its own from the same gate
output (1 of 10 on this placement; none on the release's placement, where no such driver is full).

Built by make in a worktree from p8's floorplan, then from a clean clone of the trial's commit
with ``make signoff``; both agree to the last figure through the global route, as the flow is
deterministic there.

.. list-table:: Release 1.1 (p8's flow) against p9, from their logs
   :header-rows: 1

   * - figure
     - release 1.1
     - p9
   * - placement log
     - registers where the placer put them
     - ``READ REGISTERS 640 registers and 1096 gates moved to their SRAM pins, the farthest
       register by 2022 um``
   * - placement, ideal clocks
     - -0.429 ns
     - -0.380 ns
   * - clock tree, mean and 1st to 99th percentile skew at slow
     - 3.251 ns, 0.192 ns
     - 3.159 ns, 0.177 ns
   * - global route overflow (routed, electrical, repaired)
     - 63, 50, 56
     - 430, 420, 425
   * - func after global-route repair
     - -0.748 ns
     - -0.698 ns
   * - worst SRAM read path after the global route's repairs, func at slow (a session of our
       own on each 5_1_grt database)
     - +0.012 ns (``u_buf0_ram3``); the ten macros +0.012 to +0.369 ns
     - +0.525 to +0.733 ns
   * - ECO, func on the detailed route's extraction, then sized
     - -0.232 ns, then -0.028 ns
     - -0.437 ns, then +0.074 ns (TNS 0)
   * - detailed route
     - 0 violations
     - 3 Metal5 shorts, all of ``clknet_tree_130`` with VSS, which 40 passes did not clear;
       the ECO's route kept them and stopped the flow with its FAIL line

So holding the registers at their macro takes the read path from the worst in the design to
more than 0.5 ns of slack, and the ECO closed func setup on that database. It costs global
route overflow: the 430 lie almost all in the middle channels between ``u_buf*_ram1`` and
``u_buf*_ram2``, within 200 um of the spine (Metal3 169, Metal5 246, horizontal), where p8 had
53 and 8. The three shorts are wrong-way Metal5 jogs of one clock tree net across the VSS strap
nearest the pin edge of ``u_buf0_ram2`` (x 1239 to 1256 um, y 1627.9 to 1630.1 um, 17.9 um
inside the edge). That net runs from ``clkbuf_tree_130`` east of the column (1453, 2075) to
``clkbuf_tree_131`` in the channel below the macro (1228, 1595), which the tree builder put
there because the gates of the moved registers now sit in that channel. With the channel mouth
full, the route crossed over the macro on Metal5, the only layer free there, and had to come
down through the strap to reach the channel. This is the same kind of short that the second
pass had beside the west column (doc/plan.rst, the grid over the SRAMs).

Trial p10: clock nets below Metal5
----------------------------------

p9's database from its clock tree, with clock nets routed on Metal2 to Metal4 only, so that no
clock wire can use the layer over the SRAMs. The global route ended at an overflow of 463 routed
and 434 after repair (p9: 430 and 425), func -0.727 ns after repair.

ECO: a second pass
------------------

On release 1.1 the ECO sized func to -0.028 ns on its own estimates, but the extraction after it
read -0.445 ns, on a path that the ECO itself had made: ``u_po_syndrome``'s ``lane_last[0]``
to ``hold[473]`` runs through ``fanout16196`` and ``fanout16187``, ``sg13g2_buf_1`` cells that
the ECO's electrical repair added, each driving about 225 fF once routed (1.12 and 1.13 ns).
The ECO judges the nets it reroutes on their global routes until the next extraction, and these
came out longer. Sign-off read the same -0.445 ns (release 1.1, slack).

On a copy of the release's database a second ECO pass ran on the first pass's extraction
(``ECO_FROM=5_3_eco ECO_TO=5_4_eco``)::

   EXTRACTED func wns -0.445 tns -7.291 hold_slow 0.227 hold_fast 0.041
   SIZED func wns -0.027 tns -0.045 hold_slow 0.227 hold_fast 0.041
   REPAIRED func wns -0.027 tns -0.045 hold_slow 0.235 hold_fast 0.082
   ECO 5 cells added or resized
   ECO 12 nets to reroute
   ECO DRC 0 antennas 0

and the extraction of its result read ``EXTRACTED func wns -0.027 tns -0.045``, as the pass had
estimated; what is left is the SRAM read path of p8. The flow now runs the ECO twice (make
stages 5_3_eco and 5_4_eco, and ``flow/finish.tcl`` reads 5_4_eco).

After the finish stage on that copy, sign-off's parasitics, electrical, slack and clocks groups
read::

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   22 of 28 items passed
   OPEN  slack        55 of 57 items passed
   PASS  clocks       27 of 27 items passed

with setup -0.027 ns in func and mbist from ``u_buf0_ram3``'s ``A_DOUT[4]`` to ``rdata[4]``
(2 endpoints, 0.045 ns in all), hold +0.047 ns, and the electrical misses of the release
unchanged: 4 ``A_DOUT`` capacitance pins and the slew of one ``xnor2_1`` net. A session of our
own on the second pass's database, with its extraction read, found the same one slew and four
capacitance violations before ``repair_design`` and after it: the repair reported them and
changed nothing, since it plans buffers on the placement's Steiner trees, by which these nets
are within their limits. No ``make signoff`` has run with the second pass; the other groups,
the decks and the own checks were not run on this database.

The detailed route ended after its 40 passes with 2 violations, both Metal5 shorts of one
clock tree net, ``clknet_tree_213``, across the VSS and VDD straps nearest the pin edge of
``u_buf1_ram2`` (x 2046.5 um, y 1627.9 to 1630.1 and 1639.6 to 1641.8 um), the mirror of p9's
place in the east column. The layer range set for clock nets in the global router did not keep
the detailed router off Metal5 for that net, so this change does not remove the cause, and it
was not kept. The build was stopped in its ECO, which would have ended on the same shorts.
What is left for the read-register placement is the congestion at the middle channels' inner
ends, which sends tree nets over the macros: leaving the registers of the bits nearest the
spine where the placer put them, or keeping tree buffers out of the channels, are the next
things to try, neither tried yet.

ECO: electrical misses on routed wires
--------------------------------------

The six electrical pins of release 1.1 survive the ECO because ``repair_design`` plans its
buffers on the placement's Steiner trees, by which these nets are within their limits (see
the second pass above). The ECO now ends its repairs with a step of its own
(``flow/eco.tcl``, ELECTRICAL MISSES ON ROUTED WIRES): every net with a slew or capacitance
miss at slow, pad pins facing the board left out as sign-off leaves them, gets an
``sg13g2_buf_4`` beside its driver that takes all its loads, so the driver, an SRAM output
among them, sees a short wire; the nets are found before any is changed, so that two pins of
one net get one buffer. The step stops on a report line it cannot read.

Tried as a third ECO pass on the copy of release 1.1 that had the second pass
(``ECO_FROM=5_4_eco ECO_TO=5_6_eco``), then its extraction, the finish stage and sign-off's
parasitics, electrical and slack groups::

   ELECTRICAL 5 buffers beside the drivers of nets with a miss on routed wires
   ECO 5 cells added or resized
   ECO 12 nets to reroute
   ECO DRC 0 antennas 0

   FAIL  electrical   28 of 29 items passed
           fail pending/*: nothing fails under the pending row bolus_chip:electrical: remove the row
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        55 of 57 items passed

Every electrical item passes in every mode and corner; what fails is the pending row, which
describes release 1.1 and must go on the next full run with this step. Setup is unchanged at
-0.027 ns on the ``u_buf0_ram3`` read path, and every hold item passes. A first version of the
step, which changed each net as it found it, put a second buffer behind the first on the
``xnor2_1`` net, whose two pins were both listed; the version kept finds the nets first.
The other groups, the decks and the own checks were not run on this database.

ECO: long wires on paths that still miss setup
----------------------------------------------

After the passes above, the one path left was the read path from ``u_buf0_ram3``'s
``A_DOUT[4]`` to ``rdata[4]`` at -0.027 ns (and ``rdata[1]`` behind it). Its report in
sign-off's slack group shows where the time goes: A_CLK to A_DOUT takes 7.75 ns, and the
``sg13g2_nand2_2`` beside the macro drives 184 fF of routed wire, 618 um to the ``o21ai_1``
ahead of the register (0.72 ns, a 0.93 ns slew, and 0.28 ns in the ``o21ai_1`` behind it). The
ECO's sizing cannot help, as the kit has no larger nand2, and its buffering pass reported
"Unable to repair all setup violations" with the net unchanged.

The ECO now has a step after the electrical one (``flow/eco.tcl``, SETUP MISSES ON LONG
WIRES): on every path that still misses setup at slow after the repairs, each logic cell that
drives more than 100 fF of wire (``setup_wire_cap``) gets an ``sg13g2_buf_4`` beside it that
takes all its loads. Buffers are left to sizing and pad cells to the board. Tried as a fourth
pass on the same copy (``ECO_FROM=5_6_eco ECO_TO=5_7_eco``), then the finish stage and
sign-off's parasitics, electrical, slack and clocks groups::

   EXTRACTED func wns -0.027 tns -0.045 hold_slow 0.235 hold_fast 0.081
   REPAIRED func wns -0.027 tns -0.045 hold_slow 0.235 hold_fast 0.081
   ELECTRICAL 0 buffers beside the drivers of nets with a miss on routed wires
   SETUP 2 buffers beside logic cells that drive long wires on paths that miss setup
   ECO 3 cells added or resized
   ECO 8 nets to reroute
   ECO DRC 0 antennas 0

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   FAIL  slack        57 of 58 items passed
           fail pending/*: nothing fails under the pending row bolus_chip:slack: remove the row
   PASS  clocks       27 of 27 items passed
   figures: period_ns=9.434 setup_slack_ns=0.033369 hold_slack_ns=0.047058

Setup is met at +0.033 ns and hold at +0.047 ns; the one fail is the slack row of the pending
list, which described release 1.1. The flow now runs the ECO three times (make stages 5_3_eco,
5_4_eco and 5_5_eco; ``flow/finish.tcl`` reads 5_5_eco), each pass with both steps, and the
slack row is off the pending list. This is a copy with four passes, not the flow's three, and
the other groups, the decks and the own checks were not run on it.

Global route layers
-------------------

Release 1.1's global route ended at an overflow of 63 as routed (Metal5 49, Metal3 14), 50
after the electrical repair and 56 after the timing repair. The congestion report of its first
route, rerun on the release's tree database (a session of ``flow/global_route.tcl`` up to the
first ``global_route``), puts all 59 overflowing cells on horizontal layers at the height of the
middle channels (y 1447 to 1613 um): most at the east column's channel mouth (x 2016 to
2110 um, every 28.8 um, where strap vias take one track from a cell) and some at the west
column's (x 1354 to 1390 um), with capacities of 20 to 23 tracks and one or two over. Metal5
carries no pin access and was 11% used, against an adjustment of 0.15. The same first route
with other adjustments for Metal3 and Metal5 (Metal2 0.65 and Metal4 0.15 kept):

.. list-table::
   :header-rows: 1

   * - Metal3
     - Metal5
     - overflow, first route
   * - 0.5
     - 0.15
     - 63 (release 1.1)
   * - 0.5
     - 0.05
     - 15
   * - 0.5
     - 0.0
     - 4
   * - 0.45
     - 0.0
     - 6
   * - 0.4
     - 0.0
     - 0

The whole stage with 0.4 and 0.0 on the same database::

   OVERFLOW ROUTED 0
   ROUTED func wns -2.744 tns -180.572 hold_slow -0.053 hold_fast -0.053
   OVERFLOW ELECTRICAL 4
   OVERFLOW REPAIRED 4
   REPAIRED func wns -0.663 tns -3.903 hold_slow 0.230 hold_fast 0.081

against 63, 50 and 56 and -3.066 / -0.748 ns on release 1.1. The 4 left are single tracks at
the east column's middle channel mouth (x 2044.8 to 2109.6 um, y 1526 to 1591 um) on nets that
the electrical repair rerouted.

Commit 3ec4255 made these the flow's settings, and its ``make signoff`` ran once from a clean
clone (2026-12-24 21:13 UTC on, beside the clean run of 8ab7020, runs/run_8ab7020.rst). Its
global route equalled the figures above. The detailed route took 47,016 violations after its
first pass to 0 after the ninth (release 1.1: the fifth), and the antenna rounds ended at 0.
The ECO passes read::

   EXTRACTED func wns -0.420   SIZED -0.072   SETUP 4 buffers   ECO 114 cells, 230 nets
   EXTRACTED func wns -0.146   SIZED +0.020                     ECO 12 cells, 37 nets
   EXTRACTED func wns -0.096   SIZED +0.043                     ECO 2 cells, 14 nets
   EXTRACTED func -0.085, mbist -0.243, shift +15.288; hold +0.039 at fast (after the third)

Sign-off passed DRC, LVS (25 of 25), routing, antenna, electrical and clocks, and failed slack:
func -0.085 ns from ``u_wobble_pll``'s ``nco_phase[1]`` to ``u_ld_output``'s ``ld_code[10]``,
and mbist -0.243 ns from ``u_mbist_controller``'s ``bist_enable`` to ``u_buf1_ram2``'s
``A_MEN`` (3 endpoints). The ECO repairs under the func constraints only, so a path that is
timed in mbist alone is left as the extraction finds it; this is a gap of the ECO that the
8ab7020 run did not meet only because its mbist paths had slack. The rtl, structure,
crossings, equiv, gatesim, power and ir groups stopped on the netlist's names, as in that run.
With the ECO closing timing in the 8ab7020 run and not here, the settings went back to 0.5 and
0.15 (commit 0e67df4); the overflow of 56 stays open (DR-8).

Stricter antenna reading of the release 1.1 GDS
-----------------------------------------------

Sign-off's antenna group judges the routed database with OpenROAD's ``check_antennas``, and
its DRC runs the kit's KLayout antenna deck, which gives a gate the credit of a diode anywhere
on its net. During manufacture a diode that only a higher metal joins does not yet protect the
gate while the lower metals are etched. As a probe, the kit's ``antenna.drc`` was run on
release 1.1's ``final.gds`` (topcell ``bolus_chip``, KLayout in batch, one thread, 2 h 6 min,
6.0 GB peak) in a copy that credits a diode only where it is joined at or below the layer being
judged (its ``has_diode`` term set to 0, and each layer's ratio set to 0 where a diode of more
than 0.16 um2 is joined on that layer's net). It reports two gates, each as two polygons, under
Ant.b (cumulative metal area to gate area, at most 200) on Metal3 and, being cumulative, on
every layer above:

- an input of ``_299038_`` (``sg13g2_nor4_1`` at 1549.9, 2264.2 um, in the spine, inputs
  ``net9998``, ``net9994`` and ``read_register[206]`` and ``[203]``): Metal1 1.50, Metal2 0.60
  and Metal3 198.52, 200.6 in all;
- an input gate inside ``u_buf1_ram0`` at (2408.4, 806.5) um, under the pins ``A_BIST_ADDR[3]``
  (``net15679``) and ``A_ADDR[2]`` of its bottom edge: Metal1 0.91, Metal2 67.26, Metal3 134.61
  and Metal4 44.63, 247.4 in all.

Neither is seen by the kit's deck or by ``check_antennas``, which both passed on this GDS. The
probe is not part of the flow and no repair was made for it. The SRAM input is the one well
over the limit; a diode beside that pin, joined on Metal2, is the repair to try.

The same probe on the GDS of the clean run of commit 8ab7020 (2026-12-25, 1 h 59 min, 5.9 GB
peak) reports the same two gates with the same ratios to the last digit (200.6 and 247.4),
since that run's global route equals release 1.1's and these nets kept their routes.

ECO in mbist
------------

The ECO reads and repairs the func constraints only, which left the clean run of 3ec4255 with
mbist -0.243 ns from ``bist_enable`` to ``u_buf1_ram2``'s ``A_MEN``, a path timed in mbist
alone. ``flow/eco.tcl`` now takes the mode from ``ECO_MODE`` (func unless set); the make
stages do not set it, so the flow is unchanged. On a copy of that run's ``5_5_eco`` database:

.. list-table::
   :header-rows: 1

   * - pass
     - on entry (extracted)
     - after sizing (estimate)
     - after it (extracted)
   * - mbist, 5_5 to 5_6
     - mbist -0.243
     - mbist +0.043; 2 cells, 14 nets, 0 DRC
     - func -0.036, mbist -0.036
   * - func, 5_6 to 5_7
     - func -0.036
     - func +0.043; 1 cell, 7 nets, 0 DRC
     - func -0.053, mbist -0.053

The mbist pass closed the BIST path, and its resizing took the func path from
``u_wobble_pll``'s ``nco_phase[1]`` to ``ld_code[10]`` from -0.085 to -0.036 ns. The func pass
after it then estimated +0.043 ns on the global routes of the nets it changed and read -0.053 ns
once they were routed and extracted: on this path each pass's estimate misses its extraction
by about 0.09 ns, so further passes do not converge. An mbist pass is the right addition for
the mbist-only paths; the ld_code path needs its own cause found (where its rerouted nets go),
not more passes. Sign-off was not run on these databases.

Commit 9b22404 makes an mbist pass the third of four, and gives the long-wire step a margin of
0.1 ns for that path's cause (an ``o21ai_1`` taking 1.45 ns on its wire). Its clean run, with
this run's global route to the last digit, ended the ECO at +0.050 ns in func and mbist, which
sign-off confirmed (runs/run_9b22404.rst).
