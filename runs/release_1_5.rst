Release 1.5
===========

Release 1.5 is commit 43059ef, tagged ``v1.5``. Its RTL is that of release 1.4 (``make synth``
gives 74,814 logic cells and 9,567 flops, as before), and it changes the layout in three ways:

- the core ring keeps 5.0 um between its 8.0 um VDD and VSS lines, which the kit's
  recommended rule TM2.bR asks beside a TopMetal2 line wider than 5 um; release 1.4 had
  3.0 um, which broke the rule along the whole north and south lines of the ring. The ring
  now stands 2.0 um from the core (4.0 um before), so its outer edge has not moved;
- a diode (``sg13g2_antennanp``) stands beside every signal input of a macro or pad and beside
  every cell input that a macro or pad output drives (doc/plan.rst, Antennas), since the
  router's antenna check sees neither the wire nor the gates inside an SRAM;
- the SRAM and port clock stages lock every cell from before the stage and let the detailed
  placer move every cell that the stage adds. On this run the port clock stage's hold repair
  added a buffer, which the old rule locked off the site grid (DPL-0033).

Sign-off's DRC now also runs the project's deck ``signoff/decks/topmetal2_wide_space.drc`` for
TM2.bR, since the kit's deck misses two wide lines side by side, and ``make signoff`` ends with
two more own checks, ``make check-guard-diodes`` and ``make antenna-strict``.

How the run was made
--------------------

- Checkout: the working repository on a new machine, whose ``build/`` link pointed at an
  empty folder. ``make floorplan`` (07:27 UTC) and ``make cts`` ran on commit 5cc51a8 with the
  ring change already in ``flow/pdn.tcl``, as committed in 83e8a4a; ``make gds`` (07:43 UTC)
  ran from the global route on 83e8a4a, and the port clock stage stopped on DPL-0033 at
  09:42 UTC. After commit 43059ef, ``make gds`` (09:43 UTC) reran the SRAM clock stage, which
  gave the same result line for line, and the stages after it.
- Sign-off: ``env -i`` with only ``PATH``, an empty ``HOME``, ``PDK_ROOT=/opt/pdk``,
  ``FLOW_HOME=/opt/orfs/flow`` and ``PYTHON_EXE``, then ``/usr/bin/time -v make signoff``
  (10:07 UTC), which found the GDS up to date and ran the sign-off command and the own checks.
- Machine: 15 cores and 47 GB. Beside the run ran the CI script on a clean clone of 5d0499b
  (four threads; 20 of 20 steps passed), a first strict antenna reading of the detailed
  route's database (below), and ``make pinout``, ``make mbist-final`` and ``make handoff`` on
  the final database.

So every stage's inputs are those of 43059ef, but the build folder went through three commits
and the run is not one uninterrupted ``make signoff`` from an empty folder.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - stage
     - done
     - figures from its log
   * - synthesis to the clock tree
     - 07:41
     - as release 1.4, line for line: 74,814 logic cells, 9,567 flops; placement ``RESULT wns
       -0.212 tns -1.042 hold -0.103``; tree skew 0.315 ns at slow from the 1st to the 99th
       percentile, ``RESULT wns -0.884 tns -2.633 hold 0.074``
   * - global route and repair in every mode
     - 08:00
     - 3,576 diodes placed before the route, 15 more after its repairs (7 in the mbist
       session); overflow 28 routed (7 on Metal3, 21 on Metal5), 30 after electrical and
       timing repair (release 1.4: 22 and 25); func -1.126 ns as routed, -0.625 ns after
       repair; mbist -0.459 ns; shift entry hold -0.462 ns at fast, +0.081 ns after repair
   * - detailed route
     - 08:40
     - 44,588 violations after the first pass, 0 at the end; antenna rounds left 3 and 0 nets,
       each routed again to 0 violations
   * - ECO passes (func, func, mbist, capture, func)
     - 09:22
     - func -0.324 ns on the route's extraction; 175, 17, 4, 1 and 0 cells added or resized, 13
       diodes for new cells; 0 DRC and 0 antennas after each; the extraction after the fifth
       reads func and mbist -0.292 ns on the read path of ``u_buf0_ram0`` (``A_DOUT[13]``), hold
       +0.081 ns at fast
   * - SRAM clock stage
     - 09:52
     - three heads moved (``u_buf0_ram0`` at -0.292 ns, 0.510 ns earlier; ``u_buf1_ram0`` at
       -0.167 ns, 0.450 ns; ``u_buf0_ram1`` at +0.068 ns, 0.116 ns); the extraction after it
       reads func and mbist -0.003 ns at ``ld_code[10]``, a laser port register
   * - port clock stage
     - 10:00
     - two ``sg13g2_buf_8`` in front of ``clkbuf_port_laser`` (laser group 0.171 ns ahead of
       the port mean, then 0.108 and 0.044 ns), one hold buffer; 5 nets rerouted, 0 DRC, 0
       antennas; the extraction reads func and mbist +0.082 ns, hold +0.081 ns at fast
   * - finish, seal ring, GDS, fill
     - 10:07
     - ``GUARD DIODES 3576 pins, 0 without a diode``; 3,604 guard diodes and 369 from the
       router's repair in the final database
   * - sign-off and own checks
     - 12:40
     - the groups below; 2 h 33 min for ``make signoff``, 1 h 40 min of it the strict antenna
       reading after the rest; 19.7 GB peak memory, make exited with status 0

Verdict
-------

The sign-off ended with::

   SIGNOFF OPEN bolus_chip (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

**The design is not signed off.** Every group that judges the design passed, and the only open
group is goals, with the three laser-edge figures that stand in signoff/pending. Because the
verdict is not SIGNOFF PASS, ``signoff run signoff/bolus_chip.toml --release`` was not run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - group
     - result
     - figures
   * - lock, design, bench, coverage, mutants
     - pass
     - lock 3 of 3; lines 98.0%, branches 96.9%; mutants 26 of 30 and 15 of 20 in control
   * - gatesim, equiv, rtl
     - pass
     - 24, 6 and 6 items
   * - grid, power, ir
     - pass
     - 74.40 mW in the decode window (12.93 mW of it in the pad cells; release 1.4: 74.27 mW);
       static drop 0.398% on VDD (4.78 mV) and 0.333% on VSS (3.99 mV) against 1.6%
   * - routing, antenna
     - pass
     - 0 router violations; 0 antenna nets
   * - drc
     - pass
     - 4 of 4, the own TopMetal2 deck among them (``own/topmetal2_wide_space``: no marker);
       2,881 s. The kit's extra rules were not run (``decks.extra_rules = false``). Not
       counted: 1,047 markers inside the I/O cells where a bond pad meets its cell
   * - lvs
     - pass
     - 25 of 25, comparing 411,882 instances, 95,149 nets and 80 ports
   * - electrical
     - pass
     - 37 of 37; nothing over a slew, capacitance or fanout limit at any corner
   * - slack
     - pass
     - 72 of 72; setup +0.082 ns at slow in func and mbist (``u_buf0_ram0`` ``A_DOUT[13]`` to
       ``rdata[13]``); hold +0.081 ns at fast in every mode
   * - clocks
     - pass
     - 32 of 32; port skew at slow 0.387 ns (``clk_core``, ``u_wobble_frontend.sample[7]``) in
       func and mbist against 0.5 ns, 0.994 ns in shift and capture against 1.5 ns; clock-pin
       slew 102 ps at typical
   * - goals
     - open (pending rows)
     - 6 of 9: laser edge error 0.1481 T at 2.4x, 0.2457 T at 4x and 0.4865 T at 8x against
       T/16
   * - faults, corners, parasitics, sdc, constrained, exceptions, size, structure, crossings,
       placement, macros
     - pass
     - sdc 40 of 40; faults 7 of 7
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
   * - func and mbist
     - +0.082 / +0.207
     - +3.429 / +0.147
     - +4.150 / +0.081
   * - shift and capture
     - +15.518 / +0.207
     - +16.780 / +0.147
     - +17.489 / +0.081

Recovery and removal, from sign-off's path reports: +1.101 ns at slow and +0.480 ns at fast at
worst (func and mbist). ``scripts/port_slack.tcl`` on the port clock stage's extraction (func):
``spi_mosi`` setup +4.187 ns at slow, hold +24.712 ns at fast; ``spi_csn`` +3.809 and
+25.055 ns; ``spi_miso`` +22.475 and +2.320 ns.

Own checks on the release database
----------------------------------

Run by ``make signoff`` after the sign-off command::

   SCAN SHIFT PASS          (4 chains of 2,392, 2,392, 2,392 and 2,391 flops, 0 mismatches)
   FOUR STATE PASS          (no control output unknown after reset, final netlist)
   PASS current density: 0 of 1295932 segments and vias over the limit, worst ratio 0.636 on Metal1 of VDD
   PASS ir map: worst scaled drop 0.498% against 2.0%
   RESULT utilization 0.547 (cells and macros over the core), starting target 0.52
   RESULT port clock skew: worst 0.074 ns between forwarded-clock and interface registers, insertion at most 4.014 ns
   GUARD DIODES 3576 pins, 0 without a diode within 80.0 um
   PASS every pin has its diode
   ANTENNA STRICT /var/cache/bolus/build/bolus_chip/final.gds in 6006 s
   STANDS Ant.b_Metal2 214.8 at (2401.605, 2245.01), at or below 220
   STANDS Ant.b_Metal2 214.8 at (2401.605, 2246.61), at or below 220
   (the same two gates at 214.8 from Metal3 to TopMetal2)
   MARKERS total 12 in 31 categories, 12 at or below the ratio limit
   PASS .../antenna_strict/antenna.lyrdb: no marker over the ratio limit, 12 at or below it

``make test-guard-diodes-final`` deleted the one diode on the net of ``u_buf0_ram0``'s
``A_DIN[32]`` in a copy of the final database, and the check failed as it should.

Antennas under the strict reading
---------------------------------

``make antenna-strict`` ran the kit's antenna deck on the filled GDS in the copy that counts a
diode or a driver only from the metal that joins it, in 6,006 s (1 h 40 min, one thread). It
left one input over the kit's Ant.b of 200: the two gates of one input inside
``u_buf1_ram3``, at (2401.6, 2245.0) and (2401.6, 2246.6), 45 um below the macro's pin edge
and under its address pins (``A_ADDR[3]`` and ``A_BIST_ADDR[3]`` stand at x 2400.93 to
2401.70), at a cumulative ratio of 214.8 from Metal2 up: 0.9 on Metal1 and 213.9 on Metal2,
and 0 from Metal3, where the diode and the driver join, so the 213.9 can only be the SRAM's own
Metal2 wire with the route's Metal2 from the pin to its first via up. It stands at or below the 220
that the customer accepts in this reading, and it is a known issue of this release (README,
Status). No marker is over 220, and no other rule of the deck has a marker.

The same reading of the detailed route's database (``5_2_route``, streamed without fill; 26 min)
gave the same input at the same ratio and nothing else, so the ECO passes and the two clock
stages added none. The layout of release 1.4, without guard diodes, was not read here; the
customer's reading of it reported two SRAM address inputs at 233 and 231 on Metal3.

What would remove the last one was not tried: a diode joined to the pin on Metal2 needs a
route that the router does not promise, and the halo keeps the diode at least 10 um from the
pin edge.

Hand-off
--------

``make handoff`` passed in 13 min 52 s beside the sign-off; its read-backs give ``NETLIST
bolus_chip.v 98877 instances, 95149 nets, 10 SRAMs``, the abstract 3446.0 by 3446.0 um with 76
signal and 4 supply pins, and on the written SPEF and SDC func and mbist setup +0.0821 ns at
slow, hold +0.0808 ns at fast in every mode, shift and capture setup +15.5181 ns. The timing
models order by corner, clock to ``ld_code[0]`` 8.604, 5.313 and 3.629 ns. ``make
test-handoff`` caught every bad case. ``make mbist-final``: ``MBIST_PASS 03ff MBIST_FAIL
0000``. ``make pinout`` wrote doc/pinout.rst unchanged.

Layout
------

.. image:: layout.png

The filled GDS of the release, Metal2 to Metal5 only (layers 10, 30, 50 and 67), drawn by
flow/picture.py at 800 pixels.

What is still open
------------------

- **Laser goals.** The laser-code slot of half a core cycle (4.72 ns) cannot place edges
  within T/16 above 1x; doc/plan.rst and doc/design_review.rst (CR-1 to CR-4) give the count.
- **Global route overflow (DR-8).** 30 after the global route's repairs (28 as routed); the
  detailed route converges to 0 violations.
- **Tree skew.** 0.315 ns at slow after the tree stage against the plan's 0.28 ns; the cause
  was not analysed.
- **One run.** The build folder went through three commits; one uninterrupted ``make
  signoff`` of 43059ef from an empty folder has not been made.
- **Antenna, strict reading (known issue).** One input inside ``u_buf1_ram3`` at a cumulative
  ratio of 214.8 from Metal2, over the kit's 200 and at or below the 220 accepted in this
  reading (above).
- **Guard diode distance.** A diode counts for a pin within 80 um; along the crowded SRAM pin
  edges the placer cannot put every diode nearer, and the router joins some of them only
  through Metal3 or above (see the strict reading).
