Clean run of commit 9b22404
===========================

Commit 9b22404 is release 1.2's flow (runs/release_1_2.rst) with three changes, each aimed at
a miss of the clean run of commit 3ec4255 (runs/closure_trial.rst, global route layers):

- The global router gets all of Metal5 and 0.4 of Metal3 (``flow/settings/route.tcl``), the
  setting that took the overflow from 56 to 4 in that run.
- The ECO runs four times, and the third pass repairs under the mbist constraints
  (``ECO_MODE=mbist``, make stages 5_3_eco to 5_6_eco). That run had missed by 0.243 ns on a
  path timed in mbist alone, which no func pass sees.
- A logic cell that drives more than 100 fF of routed wire gets a buffer beside it on every
  path under 0.1 ns of slack (``setup_wire_slack``), not only on failing paths. In that run a
  func pass had estimated +0.043 ns and read -0.053 ns once extracted, with an ``o21ai_1``
  taking 1.45 ns to drive its wire on the path from ``nco_phase[1]`` to ``ld_code[10]``.

Its ``make signoff`` ran from a clean clone of the commit, beside the release run.

- Checkout, environment and machine as for release 1.2; start 2026-12-25 01:57:09 UTC.
- The flow ran to the filled GDS in one go (04:02 UTC). The sign-off command was then killed by
  the kernel's out-of-memory killer 1,154 s in, after its sdc group, when both runs' sign-offs
  were at their peak together (18.5 GB resident in this one's Python process). Make went on to
  the own checks, which passed or failed as listed below, and exited with status 2.
- ``make signoff`` was then started again in the same checkout at 05:07 UTC, alone on the
  machine's memory. Make found every stage up to date and rebuilt nothing, so its sign-off ran
  on the databases of the first invocation. It ended at 06:23 UTC (1 h 15 min 11 s, 20.1 GB
  peak memory), and make exited with status 0.

The verdict line of the second invocation::

   SIGNOFF OPEN bolus_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - stage
     - done
     - figures from its log
   * - synthesis to clock tree
     - 02:12
     - equal to release 1.2's to the last digit
   * - global route and repair in every mode
     - 02:20
     - overflow 0 routed, 4 after electrical repair, 4 after timing repair (release 1.2: 63, 50
       and 56); func -2.744 ns as routed, -0.663 ns after repair; mbist -0.501 ns; shift hold
       +0.230 ns
   * - detailed route
     - 03:11
     - 47,016 violations after the first pass, 0 after the ninth (release 1.2: 44,981 and the
       fifth); antenna rounds left 6 and 0 nets
   * - ECO, first pass (func)
     - 03:26
     - func -0.420 ns on the route's extraction, -0.072 ns after sizing; 9 electrical and 9
       long-wire buffers; 119 cells added or resized, 240 nets rerouted, 0 DRC, 0 antennas
   * - ECO, second pass (func)
     - 03:39
     - func -0.115 ns on the first pass's extraction, +0.045 ns after sizing; 1 long-wire
       buffer, 11 cells, 25 nets
   * - ECO, third pass (mbist)
     - 03:46
     - mbist -0.239 ns on the second pass's extraction, +0.050 ns after sizing; 3 cells, 12
       nets
   * - ECO, fourth pass (func)
     - 03:51
     - func +0.050 ns on the third pass's extraction; nothing to repair (0 cells, 0 nets); the
       extraction after it reads func and mbist +0.050 ns, shift +15.288 ns, hold +0.039 ns at
       fast in shift
   * - finish, seal ring, GDS, fill
     - 04:02
     - as release 1.2
   * - sign-off (second invocation)
     - 06:19
     - the groups below

Against the clean run of 3ec4255, which had the same global route to the last digit, the
first pass's long-wire margin buffered 9 cells where that run's buffered 4, and its extraction
read -0.115 ns where that run's read -0.146 ns. The mbist pass then took the BIST path from
-0.239 to +0.050 ns, and the func pass after it found nothing left, where that run ended at
func -0.085 and mbist -0.243 ns.

Sign-off by group
-----------------

Every group passed but goals, which is open on the three laser-edge rows, as in release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - group
     - result
     - figures
   * - slack
     - pass
     - 57 of 57; setup +0.050 ns at slow in func and mbist, from ``u_spi_registers``'s
       ``strategy[129]`` to ``u_ld_output``'s ``ld_code[10]``; hold +0.039 ns at fast in shift,
       from ``u_rc_fifo``'s ``read_gray[2]`` to the first stage of its pointer synchronizer
   * - electrical, clocks
     - pass
     - 28 of 28 and 27 of 27; port skew at slow 0.263 ns in func and 0.512 ns in shift
   * - routing, antenna
     - pass
     - 0 router violations, 0 antenna nets, no net above Metal5
   * - drc
     - pass
     - done 64 minutes after this sign-off began, extra rules not run as before
   * - lvs
     - pass
     - 25 of 25, comparing 414,838 instances, 98,801 nets and 80 ports
   * - rtl, equiv, gatesim, structure, crossings
     - pass
     - rtl 6 of 6, with every compare point proved (release 1.2: one point on random cycles)
   * - power, ir
     - pass
     - 97.2 mW in the decode phase; drop 0.492% on VDD (5.90 mV) and 0.464% on VSS
   * - goals
     - open (pending rows)
     - the laser-edge figures of release 1.2

Timing by mode and corner (worst slack in ns, sign-off's extraction; recovery +0.808 ns and
removal +0.332 ns at worst):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.050 / +0.237
     - +3.327 / +0.149
     - +4.083 / +0.080
   * - shift
     - +15.288 / +0.232
     - +16.667 / +0.108
     - +17.423 / +0.039
   * - mbist
     - +0.050 / +0.237
     - +3.327 / +0.149
     - +4.083 / +0.080

The own checks of the second invocation::

   SCAN SHIFT PASS
   FOUR STATE PASS
   PASS current density: 0 of 1341842 segments and vias over the limit, worst ratio 0.606 on Metal1 of VSS
   PASS ir map: worst scaled drop 0.615% against 2.0%
   RESULT utilization 0.548 (cells and macros over the core), starting target 0.52
   RESULT port clock skew: worst 0.086 ns between forwarded-clock and interface registers, insertion at most 3.459 ns

In the first invocation, before the kill, the groups up to sdc had passed with the same
figures, and scan shift and four-state passed; current density and the IR map failed, since
the ir group had not run.

The global route's last 4
-------------------------

All four overflowing cells come from the electrical repair's reroutes, at the east column's
middle channel mouth. As a trial, one full global route of the repaired netlist on this run's
``5_1_grt`` database, with the same settings (a session of our own, not part of the flow), left
an overflow of 2, and hold at fast on its parasitics fell from +0.081 to +0.024 ns, so the
stage keeps its incremental routes. The overflow stays open (DR-8) with its row in
signoff/pending.

Not run or not judged
---------------------

- The kit's extra DRC rules, as before.
- ``signoff run ... --release``, since the verdict is not a pass.
- This run is not a release: its sign-off ran in a second invocation of make, after the first
  was killed. The hand-off views, the final-netlist MBIST run and their bad cases were made from
  its database in the same checkout between the two invocations (``make handoff`` passed in 14 min 14 s,
  ``NETLIST bolus_chip.v 99126 instances, 98801 nets, 10 SRAMs``; every bad case of
  ``make test-handoff`` caught; ``MBIST_PASS 03ff MBIST_FAIL 0000``, and the planted stuck bit
  caught); the pinout was not written from it.
