Release 1.4
===========

Release 1.4 is commit 78a195b, tagged ``v1.4``. It carries the power recovery (bank clock gates
in the PO corrector and the buffer control, and a tree sized to its loads; runs/power_recovery.rst)
and two mends after the freeze:

- the write path is held off for the whole of a wobble-path reset, so ``ld_code`` is erase
  while the NCO is stopped (commit ca99424);
- the PO decoder keeps pace with the sweep above four lanes (commits 6b9a554 and 8d9aae3),
  which changes nothing at the chip's four lanes: ``make synth`` of 78a195b gives the netlist
  of ca99424 byte for byte (74,814 logic cells, 9,567 flops).

Its flow is that of release 1.3 with the sized tree and two new stages after the five ECO
passes, the SRAM clock stage (``flow/sram_clock.tcl``) and the port clock stage
(``flow/port_clock.tcl``), which the first two parts of this run asked for.

How the run was made
--------------------

- Checkout: ``git clone`` of the repository into a new folder at ca99424, no ``build/`` folder.
- Environment: ``env -i`` with only ``PATH``, an empty ``HOME``, ``PDK_ROOT=/opt/pdk``,
  ``FLOW_HOME=/opt/orfs/flow`` and ``PYTHON_EXE``; ``bash scripts/install.sh``, then
  ``/usr/bin/time -v make signoff``.
- Part one, commit ca99424, 11:07 to 13:24 UTC: synthesis to the filled GDS. After the fifth
  ECO pass the flow's extraction read setup -0.270 ns in func and mbist, on the read path of
  ``u_buf0_ram0`` (``A_DOUT[2]`` to ``rdata[2]``), which no sizing pass had mended (below). We
  stopped the run at the start of its sign-off, since its slack group would fail.
- The SRAM clock stage was written and tried on a copy of that run's ``5_7_eco`` database,
  where its extraction read setup +0.044 ns and hold +0.081 ns in every mode, and committed
  (78b0df0).
- Part two, commit 78b0df0, in the same clone and build folder (``git pull``): ``make synth``
  ran again, because the PO RTL had changed, found the netlist unchanged and kept its date, so
  make kept every stage through the fifth ECO pass. ``make signoff`` (13:36 UTC) then ran the
  SRAM clock stage, finish, GDS, fill and the sign-off. The sign-off's clocks group failed
  on the port skew in func and mbist (below), while setup, hold, electrical rules, power and
  the other groups that had ended passed. We stopped it at 14:46 UTC, once part three's GDS was
  filled; LVS had passed by then and DRC had not ended.
- The port clock stage was written and tried on a copy of part two's ``5_8_sram_clock``
  database, where its extraction read setup +0.090 ns and hold +0.081 ns in every mode, and
  committed (78a195b).
- Part three, commit 78a195b, again in the same clone and build folder: ``make
  build/bolus_chip/final.gds`` (14:27 UTC) synthesized again with the same result, kept every
  stage through the SRAM clock stage, and ran the port clock stage, finish, GDS and fill. Then
  ``/usr/bin/time -v make signoff`` (14:46 UTC) found the GDS up to date and ran the sign-off
  and the own checks.
- Machine: 15 cores and 47 GB. Part three's flow stages ran while part two's sign-off was
  still running; no two sign-offs overlapped. Beside the run ran the unit benches, syntheses
  and lockstep benches of the RTL changes, the CI script on clean clones of 5f93881, 6f07636
  and 961de5d (four threads), the trials of the two new stages on copies of this run's
  databases, the layout picture, and ``make pinout``, ``make mbist-final`` and ``make
  handoff`` on the final databases of parts two and three.

So the release is one build folder that started empty, but not one uninterrupted ``make
signoff``: make's own rules carried it from ca99424 to 78b0df0 and 78a195b, and only the
stages from the SRAM clock stage on (part two) and from the port clock stage on (part three)
ran at the later commits. The sign-off below is part three's.

Stages
------

Times are the completion times of each stage's log on the run's clock.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - stage
     - done
     - figures from its log
   * - synthesis, floorplan
     - 11:09
     - 74,814 logic cells, 9,567 flops; core at 52% 2,745.9 um, die 3,446.0 um (release 1.3:
       78,795 cells, die 3,455.0 um)
   * - placement, scan stitching
     - 11:15
     - ``RESULT wns -0.212 tns -1.042 hold -0.103`` (ideal clocks)
   * - clock tree
     - 11:19
     - 439 heads, 7 levels; ``sg13g2_buf_4`` 914, ``buf_2`` 1,676, ``buf_8`` 9 below the
       heads, 43 groups kept for port launch registers, 10 SRAM drivers kept; 434 balance
       buffers; mean insertion 3.635 ns at slow, skew 0.315, 0.198 and 0.215 ns from the 1st
       to the 99th percentile at slow, typical and fast; ``RESULT wns -0.884 tns -2.633 hold
       0.074``, whose worst paths (``so_ready``, ``wr_data``) are the forwarded clock's latency
       mixed across the three corners that the stage loads; with the slow corner alone
       ``so_ready`` reads +2.496 ns
   * - global route and repair in every mode
     - 11:33
     - overflow 22 routed, 22 after electrical repair, 25 after timing repair (release 1.3: 0,
       4 and 3); func -1.266 ns as routed, -0.613 ns after repair; mbist -0.548 ns; shift
       entry hold -0.495 ns at fast, +0.080 ns after repair; capture +0.080 ns at entry
   * - detailed route
     - 12:20
     - 44,763 violations after the first pass, 0 at the end of the route; antenna rounds
       left 5 and 0 nets, each routed again to 0 violations
   * - ECO, first pass (func)
     - 12:37
     - func -0.443 ns on the route's extraction, -0.005 ns after sizing; 13 electrical and 12
       long-wire buffers; 128 cells added or resized, 258 nets rerouted, 0 DRC, 0 antennas
   * - ECO, second pass (func)
     - 12:46
     - func -0.618 ns on the first pass's extraction, -0.012 ns after sizing; 13 cells, 33 nets
   * - ECO, third pass (mbist)
     - 13:00
     - mbist -1.113 ns on the second pass's extraction (the ``u_sector_stream`` clock gate
       enable), -0.008 ns after sizing; 6 cells, 21 nets
   * - ECO, fourth pass (capture)
     - 13:05
     - capture hold +0.081 ns at fast, nothing to repair
   * - ECO, fifth pass (func)
     - 13:13
     - func -0.263 ns on the fourth pass's extraction, -0.009 ns after sizing; 1 cell, 14 nets;
       the extraction after it reads func and mbist -0.270 ns, hold +0.081 ns at fast in every
       mode
   * - SRAM clock stage (part two)
     - 13:50
     - two heads moved; 4 nets rerouted, 0 DRC, 0 antennas; the extraction after it reads func
       and mbist +0.044 ns, shift and capture +15.525 ns, hold +0.081 ns at fast in every mode
   * - finish, seal ring, GDS, fill (part two)
     - 13:57
     - as release 1.3
   * - sign-off (part two, stopped)
     - 14:46
     - every group that had ended passed but clocks: port skew 0.510 ns in func and mbist
       (``ld_code[13]`` at 2.886 ns against a mean of 3.397 ns), limit 0.5 ns; setup
       +0.044 ns, hold and electrical rules met, LVS 25 of 25; DRC had not ended
   * - port clock stage (part three)
     - 14:38
     - two ``sg13g2_buf_8`` in front of ``clkbuf_port_laser`` (laser group 0.169 ns ahead of
       the port mean, then 0.106 and 0.042 ns); 3 nets rerouted, 0 DRC, 0 antennas; the
       extraction after it reads func and mbist +0.090 ns, shift and capture +15.525 ns, hold
       +0.081 ns at fast in every mode
   * - finish, seal ring, GDS, fill (part three)
     - 14:46
     - as release 1.3
   * - sign-off and own checks (part three)
     - 15:44
     - the groups below; 57 min 42 s for ``make signoff``, 19.6 GB peak memory, make exited
       with status 0

Verdict
-------

The sign-off of part three ended with::

   SIGNOFF OPEN bolus_chip (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record

**The design is not signed off.** Every group that judges the design passed, the power goal
(74.27 mW against 80 mW) among them, and the only open group is goals, with the three
laser-edge figures that stand in signoff/pending. Because the verdict is not SIGNOFF PASS,
``signoff run signoff/bolus_chip.toml --release`` was not run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - group
     - result
     - figures
   * - design, bench, coverage, mutants
     - pass
     - 14, 17, 3 and 2 items; lines 98.0%, branches 96.9%; mutants 26 of 30 and 15 of 20 in
       control
   * - gatesim, equiv, rtl
     - pass
     - 24, 6 and 6 items
   * - size, structure, crossings, placement, macros
     - pass
     - crossings 12 of 12
   * - grid, power, ir
     - pass
     - 74.27 mW in the decode window (12.93 mW of it in the pad cells); static drop 0.390% on
       VDD (4.69 mV) and 0.331% on VSS (3.98 mV) against 1.6%
   * - routing, antenna
     - pass
     - 0 router violations; 0 antenna nets
   * - drc
     - pass
     - done 3,212 s after sign-off began; the kit's extra rules were not run
       (``decks.extra_rules = false``). Not counted: 1,047 markers inside the I/O cells where a
       bond pad meets its cell
   * - lvs
     - pass
     - 25 of 25, comparing 407,596 instances, 94,824 nets and 80 ports
   * - corners, parasitics, sdc, constrained, exceptions, faults
     - pass
     - sdc 40 of 40; faults 7 of 7
   * - electrical
     - pass
     - 37 of 37; nothing over a slew, capacitance or fanout limit at any corner
   * - slack
     - pass
     - 72 of 72; setup +0.090 ns at slow in func and mbist (``u_buf0_ram1`` ``A_DOUT`` to
       ``rdata[15]``); hold +0.081 ns at fast in every mode
   * - clocks
     - pass
     - 32 of 32; port skew at slow 0.379 ns (``clk_core``, ``u_wobble_frontend.sample[7]``) in
       func and mbist against 0.5 ns, 0.967 ns in shift and capture against 1.5 ns; clock-pin
       slew 102 ps at typical
   * - goals
     - open (pending rows)
     - 6 of 9: power 74.27 mW, die area, sweep, latency and wobble latency and the 1x laser
       edge pass; laser edge error 0.1481 T at 2.4x, 0.2457 T at 4x and 0.4865 T at 8x against
       T/16
   * - lock, frozen, rebuilt, levels, record
     - not applicable
     - lock: the clone has no locked folder beside it; 29 figures written to runs/signoff.csv

Timing by mode and corner (worst slack in ns, sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.090 / +0.156
     - +3.450 / +0.143
     - +4.158 / +0.081
   * - mbist
     - +0.090 / +0.156
     - +3.450 / +0.143
     - +4.158 / +0.081
   * - shift
     - +15.525 / +0.156
     - +16.789 / +0.143
     - +17.498 / +0.081
   * - capture
     - +15.525 / +0.156
     - +16.789 / +0.143
     - +17.498 / +0.081

Recovery and removal, from sign-off's path reports: +1.015 ns at slow and +0.485 ns at fast at
worst (func).

Own checks on the release database
----------------------------------

Run by ``make signoff`` after the sign-off command::

   SCAN SHIFT PASS          (4 chains of 2,392, 2,392, 2,392 and 2,391 flops, 0 mismatches)
   FOUR STATE PASS          (no control output unknown after reset, final netlist)
   PASS current density: 0 of 1294395 segments and vias over the limit, worst ratio 0.720 on Metal1 of VDD
   PASS ir map: worst scaled drop 0.488% against 2.0%
   RESULT utilization 0.544 (cells and macros over the core), starting target 0.52
   RESULT port clock skew: worst 0.069 ns between forwarded-clock and interface registers, insertion at most 4.017 ns

``scripts/port_slack.tcl`` on the port clock stage's extraction (func): ``spi_mosi`` setup
+4.214 ns at slow, hold +24.703 ns at fast; ``spi_csn`` +3.789 and +25.063 ns; ``spi_miso``
+22.494 and +2.314 ns.

The SRAM read paths
-------------------

After the fifth pass, the read path of ``u_buf0_ram0`` was the only one short at slow. Its
macro is clocked at 3.32 ns through the head of its own branch, which the tree never pads,
while the read registers' head, behind five balance buffers, clocks them at 3.21 ns. The
macro's clock-to-output takes 7.73 ns, and its data pins reach the read registers through two
long-wire buffers, so the path needs more than the 9.43 ns period::

   7.734   11.058 ^ u_core.u_ecc_buffer.u_buf0_ram0.u_macro/A_DOUT[2]
   0.159   11.217 ^ wire9425/X (sg13g2_buf_16)
   0.350   11.567 ^ wire9423/X (sg13g2_buf_16)
   0.698   12.264 v _281028_/Y (sg13g2_nand2_2)
   0.111   12.375 ^ _281029_/Y (sg13g2_o21ai_1)
  -0.270   slack (VIOLATED)

Each ECO pass sized that path to about -0.01 ns on its estimate and read it at -0.26 to
-0.27 ns again once the changed nets were routed and extracted. The worst read path of each
other SRAM, on the same extraction: ``u_buf1_ram0`` +0.019 ns, ``u_buf0_ram1`` +0.090 ns, the
rest +0.159 to +0.766 ns.

The SRAM clock stage moves the head (the macro's clock gate) of every SRAM whose worst read
path has less than 0.08 ns up the tree, one net at a time, until the tree buffers it passes
add up to what the path lacks. On this run::

   SRAM CLOCK u_core.u_ecc_buffer.u_buf0_ram0.u_macro read slack -0.270, head u_core.u_ecc_buffer.u_buf0_ram0.u_clock_gate.u_cell moved to clknet_tree_5, 0.517 ns earlier at its driver
   SRAM CLOCK u_core.u_ecc_buffer.u_buf1_ram0.u_macro read slack 0.019, head u_core.u_ecc_buffer.u_buf1_ram0.u_clock_gate.u_cell moved to clknet_tree_122, 0.226 ns earlier at its driver
   SRAM CLOCK 2 heads moved

The climb for ``u_buf0_ram0`` passed ``clkbuf_tree_12`` and ``clkbuf_tree_10`` (0.30 ns
together, short of the 0.35 ns needed) and stopped after ``clkbuf_tree_6``, so it gives
0.517 ns where 0.35 ns would have served. The macros' inputs and the few registers below the
moved heads are clocked earlier by the same amount; hold repair in func found nothing, and the
four modes' timing after the extraction met setup and hold.

Power
-----

Sign-off's power check reads 74.27 mW in the decode window of the workload run at typical,
against the goal of 80.0 mW (release 1.3: 97.2 mW). ``make power-breakdown`` on this run's
sign-off folder (its exported database, typical extraction and activity) splits it as below;
its total is 73.64 mW, and the gap to sign-off's figure is on the SRAM data pins, as on
release 1.3 (runs/power_breakdown.rst).

.. list-table:: Decode window, typical, mW
   :header-rows: 1

   * - Group
     - Release 1.3
     - Release 1.4
   * - Top tree (trunk, binary tree, balance buffers, port drivers, test clock multiplexers)
     - 9.47
     - 11.43
   * - Heads (clock gates and ungated ``buf_1``)
     - 1.77
     - 1.36
   * - Tree buffers below the heads
     - 24.36
     - 9.87
   * - Register clock pins
     - 25.03
     - 16.52
   * - Register data, output and leakage
     - 8.44
     - 7.30
   * - Combinational cells and repair buffers
     - 10.20
     - 9.71
   * - SRAMs
     - 4.53
     - 4.53
   * - Pad cells
     - 12.80
     - 12.93
   * - Total
     - 96.60
     - 73.64

Clock and sequential power (the first five rows) falls from 69.1 to 46.5 mW. The top tree
grows by 2.0 mW, since it now carries 434 balance buffers against 134 and has 439 heads
against 359.

.. list-table:: By unit, decode window, typical, mW (heads, tree below them, clock pins and the rest)
   :header-rows: 1

   * - Unit
     - Release 1.3
     - Release 1.4
   * - ``u_po_corrector`` (its own registers and every head of the unit)
     - 17.96
     - 7.99
   * - ``u_po_corrector.u_po_chien_forney``
     - 7.66
     - 3.41
   * - ``u_po_corrector.u_po_syndrome``
     - 6.17
     - 4.39
   * - ``u_po_corrector.u_po_key_equation``
     - 3.94
     - 2.46
   * - ``u_ecc_buffer`` (its own registers)
     - 13.32
     - 7.72
   * - ``u_pi_decoder`` with its key equation and Chien search
     - 2.37
     - 1.81

The sub-modules of the PO corrector show heads of their own on release 1.4, because their
bank gates sit inside them, but the breakdown puts almost all of the tree below the PO heads
under ``u_po_corrector`` (4.70 mW, against 0.02 mW under its sub-modules). The four PO rows
are therefore best compared as a sum: 35.73 mW on release 1.3 and 18.25 mW on release 1.4.

Port skew
---------

Part two's sign-off failed clocks on one item in func and mbist::

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.51041 ns (at most 0.5), u_core.u_ld_output.ld_code[13]$_DFFE_PN0P_/CLK at 2.886, mean 3.397; 1 of 50 port registers over

The laser port group (``ld_code`` and the ``clkout_ld`` register below ``clkbuf_port_laser``)
reaches its driver through seven tree levels and one balance buffer. At slow on the flow's
extraction its registers led the mean of the 46 port registers that the stage counts by 0.169 ns,
and sign-off, which compares the earliest register's early arrival with the mean, read
0.510 ns. The port clock stage put two ``sg13g2_buf_8`` in front of ``clkbuf_port_laser``
(the group then 0.042 ns ahead), and part three's sign-off reads 0.379 ns, the earliest port
register now being ``u_wobble_frontend.sample[7]``. The ``clkout_ld`` register moves with its
data, so the laser driver's window at the pins is unchanged, and the setup path into
``ld_code`` gained: func setup rose from +0.044 to +0.090 ns.

IR drop
-------

``make ir-map`` reads sign-off's solution of each rail at the decode-window current, 0.390% on
VDD and 0.331% on VSS, 0.488% at 1.25 times the power, against 2%.

.. image:: ir_drop.png

Layout
------

.. image:: layout.png

The filled GDS of the release (part three's ``final.gds``), Metal2 to Metal5 only (layers 10,
30, 50 and 67), drawn by flow/picture.py at 800 pixels.

What is still open
------------------

- **Laser goals.** The laser-code slot of half a core cycle (4.72 ns) cannot place edges
  within T/16 above 1x; doc/plan.rst and doc/design_review.rst (CR-1 to CR-4) give the count.
- **Global route overflow (DR-8).** 25 after the global route's repairs (22 as routed); the
  detailed route converges to 0 violations.
- **Tree skew.** 0.315 ns at slow after the tree stage against the plan's 0.28 ns; the cause
  was not analysed. The two new stages mend the paths it left short, not the tree.
- **One run.** The release build folder went through three commits; one uninterrupted ``make
  signoff`` of 78a195b from an empty folder has not been made.
- **Antennas under a stricter reading.** This release's GDS was not probed with the stricter
  antenna deck (runs/closure_trial.rst), and no diode stands beside the SRAM inputs.
