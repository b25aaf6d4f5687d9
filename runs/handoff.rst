Hand-off views of the release database
======================================

Release 1.5
~~~~~~~~~~~

The same targets ran on release 1.5's final database (commit 43059ef, runs/release_1_5.rst) while
its sign-off ran:

- ``make handoff`` passed in 13 min 52 s, with the SDC of every mode. The read-backs give
  ``NETLIST bolus_chip.v 98877 instances, 95149 nets, 10 SRAMs`` (the guard diodes are in the
  netlist, as the SPEF holds their pins), the abstract 3446.0 by 3446.0 um with 76 signal and
  4 supply pins, 80 drivers without parasitics and none of them with a load, and on the
  written SPEF and SDC func and mbist setup +0.0821 ns at slow, hold +0.0808 ns at fast in
  every mode, shift and capture setup +15.5181 ns. The timing models order by corner, clock
  to ``ld_code[0]`` 8.604, 5.313 and 3.629 ns.
- ``make test-handoff``: every bad case caught.
- ``make mbist-final``: ``MBIST_PASS 03ff MBIST_FAIL 0000``, all ten SRAMs.
- ``make pinout`` wrote doc/pinout.rst unchanged: no pad moved.

Release 1.4
~~~~~~~~~~~

The same targets ran on release 1.4's final database (commit 78a195b, runs/release_1_4.rst), in
its clean checkout with its empty HOME, while its sign-off ran:

- ``make handoff`` passed in 16 min 33 s, with the SDC of every mode. The read-backs give
  ``NETLIST bolus_chip.v 94983 instances, 94824 nets, 10 SRAMs``, the abstract 3446.0 by
  3446.0 um with 76 signal and 4 supply pins, 80 drivers without parasitics and none of them
  with a load, and on the written SPEF and SDC func and mbist setup +0.0899 ns at slow, hold
  +0.0812 ns at fast in every mode, shift and capture setup +15.5255 ns. The timing models
  order by corner, clock to ``ld_code[0]`` 8.600, 5.312 and 3.629 ns.
- ``make test-handoff``: every bad case caught.
- ``make mbist-final``: ``MBIST_PASS 03ff MBIST_FAIL 0000``, all ten SRAMs, at zero delay
  with the kit's behavioural SRAM model; ``make test-mbist-final`` caught the stuck bit in
  ``u_buf1_ram2``.
- ``make pinout`` rewrote doc/pinout.rst for the die of 3,446 um (release 1.3: 3,455 um): the
  floorplan sizes the core from the synthesized cells, and the gated RTL has fewer. Every pad
  keeps its side and order, and its position along the side moves by 9 um at most.

Release 1.3
~~~~~~~~~~~

The same targets ran on release 1.3's database (commit 5d24954, runs/release_1_3.rst), in its
clean checkout with its empty HOME. ``make pinout`` and ``make mbist-final`` ran while the GDS
was filled, the others after ``make signoff`` had ended:

- ``make handoff`` passed in 18 min 50 s (18:45 to 19:04 UTC), with the SDC of every mode,
  ``capture`` included. The read-backs give ``NETLIST bolus_chip.v 99103 instances, 98797
  nets, 10 SRAMs``, the abstract 3455.0 by 3455.0 um with 76 signal and 4 supply pins, 77
  drivers without parasitics and none of them with a load, and slack on the written SPEF and
  SDC equal to sign-off's: func and mbist setup +0.0213 ns at slow, hold +0.0825 ns at fast in
  every mode, shift and capture setup +15.2602 ns. The timing models order by corner, clock to
  ``ld_code[0]`` 8.241, 5.085 and 3.472 ns.
- ``make test-handoff``: every bad case caught (8 of 8), 19:05 to 19:06 UTC.
- ``make mbist-final``: ``MBIST_PASS 03ff MBIST_FAIL 0000``, all ten SRAMs, at zero delay
  with the kit's behavioural SRAM model; ``make test-mbist-final`` caught the stuck bit in
  ``u_buf1_ram2``.
- ``make pinout`` wrote doc/pinout.rst with 92 pads at the places of release 1.2. The supply
  pads' names now follow their sides (``u_pad_w_vdd_0`` on the west, ``u_pad_e_vdd_0`` on the
  east), so 16 rows changed their instance names and nothing else.

Release 1.2
~~~~~~~~~~~

The same targets ran on release 1.2's database (commit 9be506a, runs/release_1_2.rst), in its
clean checkout with its empty HOME, after its ``make signoff``:

- ``make handoff`` passed in 15 min 40 s (05:12 to 05:28 UTC, beside the sign-off of a second
  clean run). The read-backs give ``NETLIST bolus_chip.v 99330 instances, 98954 nets, 10
  SRAMs``, the abstract 3455.0 by 3455.0 um with 76 signal and 4 supply pins, 77 drivers
  without parasitics and none of them with a load, and slack on the written SPEF and SDC equal
  to sign-off's: func and mbist setup +0.0325 ns at slow, hold +0.0467 ns at fast in shift and
  mbist. The timing models order by corner, clock to ``ld_code[0]`` 8.389, 5.173 and 3.523 ns.
- ``make test-handoff``: every bad case caught.
- ``make mbist-final``: ``MBIST_PASS 03ff MBIST_FAIL 0000``, all ten SRAMs, at zero delay
  with the kit's behavioural SRAM model; ``make test-mbist-final`` caught the stuck bit in
  ``u_buf1_ram2``.
- ``make pinout`` wrote doc/pinout.rst unchanged (92 pads).

Release 1.1
~~~~~~~~~~~

The same targets ran on release 1.1's database (commit 7b18f9a, runs/release_1_1.rst), in its
clean checkout with its empty HOME, after its ``make signoff``:

- ``make handoff`` passed in 14 min 58 s (898 s, 17:48 to 18:03 UTC, beside two trial builds).
  The read-backs give ``NETLIST bolus_chip.v 99311 instances, 98941 nets, 10 SRAMs``, the
  abstract 3455.0 by 3455.0 um with 76 signal and 4 supply pins, and slack on the written SPEF
  and SDC equal to sign-off's: func and mbist setup -0.4448 ns at slow, hold +0.0414 ns at fast
  (shift +0.0415 ns). The timing models order by corner, clock to ``ld_code[0]`` 8.389, 5.173
  and 3.523 ns.
- ``make test-handoff``: every bad case caught.
- ``make mbist-final``: ``MBIST_PASS 03ff MBIST_FAIL 0000``, all ten SRAMs, at zero delay
  with the kit's behavioural SRAM model; ``make test-mbist-final`` caught the stuck bit in
  ``u_buf1_ram2``.
- ``make pinout`` wrote doc/pinout.rst unchanged: the pad ring and bond pads are those of
  release 1.0.

The rest of this record is release 1.0's.

Release 1.0
~~~~~~~~~~~

We built the hand-off views from the release run's database (release 1.0, commit 757ea93,
runs/release_1_0.rst): ``make handoff`` in the same clean checkout, with its empty HOME, after
``make signoff`` had built ``final.odb``, ``final.def``, ``final.v`` and the filled
``final.gds``. The target wrote every view with ``flow/handoff.tcl`` and read each back once
by the tool that uses it. It passed in 12 minutes 27 s on four threads (2026-12-24, 08:13 to
08:26 UTC), while the sign-off's decks ran beside it. The GDS was not rebuilt, since make found
it up to date.

Views
-----

Files are in ``build/bolus_chip/handoff`` except the GDS, which stays ``build/bolus_chip/final.gds``.
CORNER is one of slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - read back by
     - result
   * - GDS, ``final.gds``
     - the Makefile's ``final.gds`` rule: kit seal ring, Metal1 to TopMetal2 fill
     - KLayout, ``flow/handoff_gds.py``
     - one top cell ``bolus_chip``, 283 cells, 57 layers, 3455 by 3455 um, seal ring and fill
       on all seven metals
   * - abstract, ``bolus_chip.lef``
     - ``write_abstract_lef``
     - OpenROAD, with the kit's LEFs, then ``read_verilog`` and ``link_design`` of each netlist
     - die size, 76 signal pins on the bond pads (TopMetal2) with the ports' directions, 4
       supply pins
   * - netlist, ``bolus_chip.v``
     - ``write_verilog`` without the fill cells
     - the same session
     - 99,286 instances, 98,919 nets, 10 SRAMs
   * - netlist with supplies, ``bolus_chip_pg.v``
     - ``write_verilog -include_pwr_gnd``
     - the same session
     - 414,753 instances (fill cells included), 10 SRAMs
   * - SPEF, ``spef/bolus_chip_CORNER.spef``
     - ``extract_parasitics``, then ``adjust_rc`` on capacitance
     - OpenSTA with the plain netlist and the corner's Liberty, ``report_checks``
     - 98,838 nets; 77 drivers without parasitics, none of which loads a cell
   * - Liberty model, ``lib/bolus_chip_CORNER.lib``
     - ``write_timing_model`` in func, one corner per session
     - OpenSTA, the model as the one cell of a board netlist, ``report_checks``
     - a path to every output; 37 of 42 inputs checked (not the three clocks, ``scan_en``
       and ``test_mode``)
   * - SDC, ``sdc/bolus_chip_MODE_CORNER.sdc``
     - ``write_sdc`` after ``read_constraints`` of each mode
     - OpenSTA in the SPEF read-back
     - the writing session's slacks to 0.1 ps in all nine; the three corners of a mode are
       identical

The plain netlist keeps the 586 antenna diodes, because the SPEF holds their pins. The 77
drivers without parasitics load no cell, as the read-back counts; they were not listed one by
one on this database. On the third pass's database the same count was 807, of which 730 were
clock tree dummy loads that the constructed tree no longer has.

Corners and parasitics
----------------------

Each corner was written in a session with only that corner's Liberty loaded (kit cells, pads
and the flow's SRAM copy). With several corners loaded, the fast model takes the slow
clock-to-output, so the read-back requires the models to order slow, typical, fast at
``ld_code[0]`` with 10 pF. It reads 8.389, 5.169 and 3.516 ns.

Extraction follows sign-off: the kit's ``IHP_rcx_patterns.rules``, which are nominal, with
every capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. The first net of
the three SPEFs reads 34.55, 30.85 and 27.15 fF. Each corner is extracted once, in its func
session, which takes under two minutes with the extraction, and the shift and mbist sessions
read that SPEF.

The model is written after the three forwarded clocks are removed. As generated clocks on
output ports they gave arcs from each port to itself whose falling-edge tables held 1.3e13
and 1.2e28 ns. OpenSTA drops such arcs on reading, but another reader might not. Without them,
``clkout_adc``, ``clkout_ld`` and ``clkout_host`` get clock-to-output arcs from ``clk_core``
like the data outputs.

Timing of the views
-------------------

These are the timer's worst slacks on the views, the same in the writing session and in the
OpenSTA read-back. They are recorded here, not judged. Sign-off's slack group of the release
run, on its own extraction of the same database, reads the same worst setup at slow,
-0.236 ns in func and mbist on the read path from ``u_buf0_ram3``'s ``A_DOUT[5]``, and meets
every hold item.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typical setup / hold (ns)
     - fast setup / hold (ns)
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


MBIST on the final netlist
--------------------------

``make mbist-final`` runs the bench's ``+test=mbist`` on ``build/bolus_chip/final.v`` with
Verilator 5.046, at zero delay and without SDF, from random initial values (seed 1). The cells
are the kit's Verilog models in a run-time copy that reads the inputs in place of the
``delayed_*`` nets of the specify blocks, with the kit's sequential primitives replaced by the
flops and latches of ``tests/mbist_final/cell_primitives.v``. With the primitives as they are,
Verilator evaluated them with the combinational logic and had not finished MBIST after 35
minutes. The SRAMs use the kit's ``RM_IHPSG13_1P_1024x64_c2_bm_bist.v`` with ``FUNCTIONAL``,
that is the behavioural core ``RM_IHPSG13_1P_core_behavioral_bm_bist.v``. A passive SPI
monitor bound into the bench prints the result registers as the bench reads them.

::

   FIGURE mbist_start_ns 202422
   FIGURE mbist_end_ns 1171922
   MBIST_PASS 03ff
   MBIST_FAIL 0000
   test mbist: 0 errors, 443127 core cycles
   BENCH PASS

All ten macros pass, and the start and end times are those of the RTL run. This is the
release run's netlist, simulated in the release checkout after ``make signoff``; the target
took 1 minute 54 s. ``make test-mbist-final``
holds bit 0 of ``u_buf1_ram2``'s read data at 1 with a renamed copy of the kit's SRAM model,
and the run fails as it should (2 minutes 17 s on the release netlist):

::

   ERROR 1173672.5 ns: MBIST_PASS: register 04 reads 037f, expected 03ff (mask ffff)
   ERROR 1175422.5 ns: MBIST_FAIL: register 05 reads 0080, expected 0000 (mask ffff)
   FAIL u_buf1_ram2

Pinout
------

``make pinout`` writes ``doc/pinout.rst`` from the release database in 6 s: 92 pads, 26 west,
19 north, 31 east and 16 south, each with its bond pad. The committed table is that output.
It differs from the third pass's table in the die (3455 um, one more than before) and in a
1 um shift of some pads along their side. The supply pads stand where the plan puts them, but
the flow named them in netlist order, so ``u_pad_e_vdd_0`` sat on the west side and
``u_pad_w_vdd_0`` on the south. Since release 1.3 each stands on the side its name gives.

Bad inputs
----------

``make test-handoff`` (87 s, in the release checkout) plants one fault in a copy of each view and expects its
read-back to fail. All eight were caught:

::

   caught gds_unfilled: FAIL no Metal1 fill (8/22)
   caught lef_pin: FAIL abstract has no pin spi_miso
   caught netlist_sram: FAIL netlist holds 9 SRAMs
   caught spef_net: FAIL net of wire6058/X has no parasitics but loads u_pad_n_spi_miso/c2p
   caught sdc_period: FAIL slacks differ from the writing session's: HANDOFF func typ_1p20V_25C setup 3.3972 hold 0.1593
   caught model_arc: FAIL no path through the model to ld_code[0]
   caught model_order: FAIL clock-to-output not slow > typical > fast
   caught pinout_bond: FAIL pad u_pad_n_spi_miso has no bond pad IO_BOND_u_pad_n_spi_miso

What was not checked
--------------------

- The GDS was not run through DRC or LVS by this target; the release run's sign-off ran both
  decks on the same ``final.gds`` and passed them (runs/release_1_0.rst). The abstract's pins
  and obstructions were not compared with the GDS.
- The models were read only by OpenSTA, and only their clock-to-output order and the presence
  of paths were checked, not their arcs against the full netlist's timing. There is no model
  of shift or mbist.
- The SPEFs and SDCs were read only by OpenSTA, and the powered netlist only by OpenROAD.
- The MBIST run used one random start and zero delay. The bench's other runs on the final
  netlist, and runs from other starts, were not made here.
- The timing of the views misses setup at the slow corner by 0.236 ns. That is the design's
  state on this database, not a fault of the views.
