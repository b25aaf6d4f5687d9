Release 1.3
===========

Release 1.3 is commit 5d24954, tagged ``v1.3``. Its flow is that of the clean run of commit
9b22404 (runs/run_9b22404.rst: all of Metal5 and 0.4 of Metal3 for the global router, the
long-wire buffer on paths under 0.1 ns) with the changes of this release:

- a ``capture`` mode in the SDC and in sign-off (``test_mode`` 1, ``scan_en`` 0, ``rst_n`` 1,
  ``clk_core`` at 50 ns, the tester's timing set on every port), with hold repair in capture at
  the global route and in an ECO pass of its own, so the ECO now makes five passes (func, func,
  mbist, capture, func);
- ``spi_csn`` and ``spi_mosi`` constrained from the falling edge of ``spi_sck`` at 40% of the
  period, as a mode-0 master launches them;
- each side's supply pads placed by their names, and a floorplan check that fails on a supply
  pad standing on another side;
- the locked limits with ``capture`` on the 50 ns ``clk_core`` entry and the 3,455 um outline as
  the die area ceiling.

Its pending list has the three laser-edge goals and the global-route overflow row. Its
``make signoff`` ran once from a clean clone of that commit, and every figure of the README
comes from this run unless a row names another.

- Checkout: ``git clone`` of the repository into a new folder at 5d24954, no ``build/`` folder.
- Environment: ``env -i`` with only ``PATH``, an empty ``HOME``, ``PDK_ROOT=/opt/pdk``,
  ``FLOW_HOME=/opt/orfs/flow`` and ``PYTHON_EXE``; ``bash scripts/install.sh``, then
  ``/usr/bin/time -v make signoff``.
- Machine: 15 cores and 48 GB. No other flow or sign-off ran beside it. Beside the flow's ECO
  stage and the first hour of the sign-off ran the CI script on a second clean clone of the same
  commit (four threads), ``make pinout`` and ``make mbist-final`` on this run's final database
  (while the GDS was filled and sign-off started), and two short timing sessions on its
  extraction (the SPI slack below). The flow pins four threads, and eight for the routing
  steps.
- Start 2026-12-25 13:55:39 UTC, end 18:50:05 UTC: **4 h 54 min 25 s** wall clock, 20.3 GB peak memory. Make
  exited with status 0.

The verdict line::

   SIGNOFF OPEN bolus_chip (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, record

**The design is not signed off.** Every group that judges the design passed, and the only
open group is goals, with the three laser-edge figures that stand in signoff/pending. Because
the verdict is not SIGNOFF PASS, ``signoff run signoff/bolus_chip.toml --release`` was not run.
The mutants group, which stopped with "Text file busy" in a rerun of release 1.2 elsewhere,
started and passed here.

Stages
------

Times are the completion times of each stage's log on the run's clock. Through the tree every
figure equals that of the clean run of 9b22404 and of release 1.2 to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - stage
     - done
     - figures from its log
   * - synthesis, floorplan
     - 13:58
     - 78,795 logic cells, 9,567 flops; core 2754.5 um, die 3455.0 um; every supply pad on the
       side its name gives
   * - placement, scan stitching
     - 14:09
     - ``RESULT wns -0.429 tns -1.715`` (ideal clocks)
   * - clock tree
     - 14:16
     - ``RESULT wns -0.711 tns -4.225 hold 0.076``; mean insertion 3.251 ns at slow, skew
       0.192 ns from the 1st to the 99th percentile
   * - global route and repair in every mode
     - 14:31
     - overflow 0 routed, 4 after electrical repair, 3 after timing repair (9b22404: 0, 4 and
       4); func -2.744 ns as routed, -0.663 ns after repair; mbist -0.496 ns; shift entry hold
       -0.392 ns at fast, +0.081 ns after repair; capture +0.081 ns at entry, nothing to repair
   * - detailed route
     - 15:24
     - 47,097 violations after the first pass, 0 after the fifth; antenna rounds left 1 and 0
       nets
   * - ECO, first pass (func)
     - 15:42
     - func -0.430 ns on the route's extraction, -0.082 ns after sizing; 8 electrical and 11
       long-wire buffers; 121 cells added or resized, 241 nets rerouted, 0 DRC, 0 antennas
   * - ECO, second pass (func)
     - 16:16
     - func -0.281 ns on the first pass's extraction, +0.052 ns after sizing; 11 cells, 24 nets
   * - ECO, third pass (mbist)
     - 16:27
     - mbist -0.236 ns on the second pass's extraction, +0.051 ns after sizing; 4 cells, 14
       nets
   * - ECO, fourth pass (capture)
     - 16:40
     - capture hold +0.026 ns at fast on the third pass's extraction, +0.082 ns after repair;
       5 cells, 10 nets
   * - ECO, fifth pass (func)
     - 16:50
     - func +0.040 ns on the fourth pass's extraction; 0 cells, 2 nets; the extraction after it
       reads func and mbist +0.021 ns, shift and capture +15.260 ns, hold +0.082 ns at fast in
       every mode
   * - finish, seal ring, GDS, fill
     - 17:08
     - as release 1.2
   * - sign-off
     - 18:45
     - the groups below (DRC and LVS side by side, the last to end)
   * - own checks
     - 18:50
     - below

Sign-off by group
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - group
     - result
     - figures
   * - design, bench, coverage, mutants
     - pass
     - 14, 17, 3 and 2 items; the mutants group started and passed in this run
   * - gatesim, equiv, rtl
     - pass
     - 24, 6 and 6 items
   * - size, structure, crossings, placement, macros
     - pass
     - 78,795 cells; crossings 12 of 12 in the four modes
   * - grid, power, ir
     - pass
     - 97.2 mW in the decode phase (12.8 mW of it in the pad cells); static drop 0.492% on VDD
       (5.91 mV) and 0.464% on VSS (5.57 mV) against 1.6%
   * - routing, antenna
     - pass
     - 0 router violations; 0 antenna nets
   * - drc
     - pass
     - done 4,527 s after sign-off began; the kit's extra rules were not run
       (``decks.extra_rules = false``). Not counted: 1,047 markers inside the I/O cells where a
       bond pad meets its cell
   * - lvs
     - pass
     - 25 of 25, comparing 414,802 instances, 98,797 nets and 80 ports, done 5,470 s after
       sign-off began
   * - corners, parasitics, sdc, constrained, exceptions, faults
     - pass
     - sdc 40 of 40 with the capture mode; faults 5 of 5
   * - electrical
     - pass
     - 37 of 37; nothing over a slew, capacitance or fanout limit at any corner
   * - slack
     - pass
     - 72 of 72; setup +0.021 ns at slow in func and mbist (``u_spi_registers``
       ``strategy[129]`` to ``u_ld_output`` ``ld_code[10]``); hold +0.083 ns at fast in every
       mode
   * - clocks
     - pass
     - 32 of 32; port skew at slow 0.278 ns (``clk_core``) in func and mbist against 0.5 ns,
       0.531 ns in shift and capture against 1.5 ns; clock-pin slew 38 ps at typical
   * - goals
     - open (pending rows)
     - 5 of 8; laser edge error 0.1481 T at 2.4x, 0.2457 T at 4x and 0.4865 T at 8x against T/16
   * - lock, frozen, rebuilt, levels, record
     - not applicable
     - lock: the clone has no locked folder beside it to compare with (the committed limits are
       the locked ones, see ``signoff lock`` in the working checkout); 29 figures written to
       runs/signoff.csv

Timing by mode and corner (worst slack in ns, sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.021 / +0.250
     - +3.308 / +0.157
     - +4.070 / +0.083
   * - mbist
     - +0.021 / +0.250
     - +3.308 / +0.157
     - +4.070 / +0.083
   * - shift
     - +15.260 / +0.250
     - +16.647 / +0.157
     - +17.410 / +0.082
   * - capture
     - +15.260 / +0.250
     - +16.647 / +0.157
     - +17.410 / +0.083

Recovery and removal, from sign-off's path reports: +0.851 ns and +0.534 ns at worst (func
and mbist).

Scan capture
------------

The capture mode times every functional path on ``clk_core`` through the test clock
multiplexers, so the paths between the core tree and the ``rc_clk`` and ``spi_sck`` branches,
which ``func`` times as crossings without a hold check, get setup and hold checks of one clock.

Its first timing, on the tree stage's database with placement parasitics and before any hold
repair in a test mode, read -0.610 ns of hold at fast and -0.971 ns at slow. The worst paths
join the core tree to the ``rc_clk`` branch: ``u_rc_fifo.read_gray[0]`` to ``[4]`` into the
first stages of ``u_rc_fifo.u_read_pointer_sync``, which the ``rc_clk`` branch clocks later
than the core tree clocks the ``read_gray`` register. Next come ``u_mbist_controller.bist_address[1]`` to
``[4]`` into the BIST port of ``u_buf1_ram3`` and ``u_buf1_ram4`` (-0.06 ns), a path between
the core tree and the macro clock pins, which capture times because no select register is held
there. At the global route, after the func and mbist repairs, capture entered at -0.392 ns at
fast and -0.682 ns at slow on the same ``read_gray`` paths.

The shift session, which runs before capture at the global route, entered at exactly those
figures and repaired them. The synchronizer stages are scan flops (``sg13g2_sdfrbpq_1``), and
the Liberty's setup and hold checks on their D pin do not depend on the scan enable, so shift
also times the functional paths of the scan flops. The capture session then found nothing to
repair. After the detailed route the capture pass of the ECO still had work: hold +0.026 ns at
fast on the third pass's extraction, repaired to +0.082 ns with 5 cells.

In sign-off the capture mode passes setup and hold at every corner: setup +15.260, +16.647
and +17.410 ns and hold +0.250, +0.157 and +0.083 ns at slow, typical and fast. Its worst hold
at fast is inside the core tree (``u_pi_decoder.flag_row[2]`` to
``u_ecc_buffer.flag_pending_row[2]``), and its setup is bound by ``scan_in[3]`` at the
tester's input time.

SPI inputs
----------

``spi_csn`` and ``spi_mosi`` now count their 40% from the falling edge of ``spi_sck``, which
leaves 5 ns at the pin before the rising edge that samples them. Before, the budget counted
from the rising edge, which allowed 30 ns there and gave a hold check against the same rising
edge that a mode-0 master does not impose. ``spi_miso`` keeps its budget (launched on a rising
edge, 40% before the next). Worst slack at each port on this run's final database and the
flow's extraction after the fifth ECO pass (``scripts/port_slack.tcl``, func), with the
constraints of release 1.2 and of this release:

.. list-table::
   :header-rows: 1

   * - port
     - release 1.2 constraints: setup slow / hold fast
     - release 1.3 constraints: setup slow / hold fast
   * - ``spi_mosi``
     - +29.278 / -0.311
     - +4.278 / +24.689
   * - ``spi_csn``
     - +28.911 / +0.034
     - +3.911 / +25.034
   * - ``spi_miso``
     - +22.367 / +2.351
     - +22.367 / +2.351

Release 1.2 passed hold with the old constraints, so its flow had repaired these paths with
delay, against a hold requirement that the interface does not have; this flow no longer asks
for it. The new constraints leave 3.9 ns of setup at slow, so no change of the input
registers' place or clock branch was needed. On the tree stage's database the same ports read +4.56 and +4.11 ns.
Sign-off's figures for these ports: its func report lists ``spi_mosi`` to ``u_spi_shifter.command_address[0]`` at +4.278 ns at
slow, the figure above, and ``spi_csn`` to ``edge_count[3]`` at +4.415 ns; the +3.911 ns of
``spi_csn`` above is the worst check from that port, recovery included.

Supply pads
-----------

``make pinout`` on this run's database gives every supply pad on the side that its name
gives, for example ``u_pad_w_vdd_0`` at order 12 on the west and ``u_pad_e_vdd_0`` at order
12 on the east. The places of the pads are those of release 1.2; only the names at them
changed, and the stage figures above did not move.

Own checks on the release database
----------------------------------

Run by ``make signoff`` after the sign-off command:

::

   SCAN SHIFT PASS          (4 chains of 2,392, 2,392, 2,392 and 2,391 flops, 0 mismatches)
   FOUR STATE PASS          (no control output unknown after reset, final netlist)
   PASS current density: 0 of 1341895 segments and vias over the limit, worst ratio 0.606 on Metal1 of VSS
   PASS ir map: worst scaled drop 0.615% against 2.0%
   RESULT utilization 0.548 (cells and macros over the core), starting target 0.52
   RESULT port clock skew: worst 0.086 ns between forwarded-clock and interface registers, insertion at most 3.459 ns

IR drop
-------

The method of release 1.2. ``make ir-map`` reads sign-off's solution of each rail at the
decode-phase current, 0.492% on VDD and 0.464% on VSS, 0.615% at 1.25 times the power, against
2%.

.. image:: ir_drop.png

Layout
------

.. image:: layout.png

The filled GDS of the release (``final.gds``), Metal2 to Metal5 only (layers 10, 30, 50 and
67), drawn by flow/picture.py at 800 pixels.

What is still open
------------------

- **Laser goals.** The laser-code slot of half a core cycle (4.72 ns) cannot place edges
  within T/16 above 1x; doc/plan.rst and doc/design_review.rst (CR-1 to CR-4) give the count.
- **Global route overflow (DR-8).** 3 after the global route's repairs (0 as routed); the
  detailed route converges to 0 violations.
- **Antennas under a stricter reading.** This release's GDS was not probed with the stricter
  antenna deck (runs/closure_trial.rst), and no diode stands beside the SRAM inputs.

Not run or not judged
---------------------

- The kit's extra DRC rules (``decks.extra_rules = false``).
- ``signoff run ... --release``, since the verdict is not a pass.
