Runs
====

Every run below starts from a clean ``build/`` with ``make place``. Slack is at the slow
corner with the SDC's 5% derates, ideal clocks and placement parasitics. Hold is at the fast
corner. Area is the placed standard-cell area with the ten SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `first_placement <first_placement.rst>`_
     - detailed placement
     - -13.02
     - -25699
     - +0.086
     - not estimated
     - not routed
     - 3,994,263 (53%)
   * - `timing_driven_placement <timing_driven_placement.rst>`_
     - global placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - `rtl_timing <rtl_timing.rst>`_
     - global placement (trial)
     - -2.33
     - -88.5
     - not judged
     - not estimated
     - not routed
     - not recorded
   * - `first_clock_tree <first_clock_tree.rst>`_ (first netlist)
     - clock tree, hold repair
     - -13.27
     - -101,465
     - -5.37 (forwarded-clock outputs, not real)
     - not estimated
     - not routed
     - not recorded
   * - `placement_rework <placement_rework.rst>`_
     - detailed placement with timing repair
     - -0.108
     - -0.466
     - -0.214 (ideal clocks)
     - not estimated
     - not routed
     - 4,152,604 (53%)
   * - `port_registers <port_registers.rst>`_
     - clock tree with timing repair
     - -0.187
     - -0.280
     - +0.070
     - 1,856 (trial global route)
     - not routed
     - 4,356,962 (55%)
   * - `first_full_pass <first_full_pass.rst>`_ (first tree of the frozen RTL)
     - GDS and sign-off, no antenna repair
     - -10.22 (sign-off, extracted)
     - -1,485 (setup, sign-off)
     - -1.97 (output hold, sign-off)
     - 2,063
     - 15 router shorts
     - 4,336,196 (55%)
   * - `second_pass <second_pass.rst>`_ (lockup latches, clock gate copies, spine tracks)
     - GDS and sign-off without the decks, no ECO
     - -5.05 (sign-off, extracted)
     - 397 endpoints miss, 372.8 in all (setup, sign-off)
     - -2.76 (shift, at ``wb_data``, sign-off)
     - 343
     - 10 router shorts
     - 4,381,720 (56%)
   * - `third_pass <third_pass.rst>`_ (4 PO lanes, no repair after global route)
     - routed database and sign-off without the decks
     - -3.65 (sign-off, extracted)
     - 375 endpoints miss (setup, sign-off)
     - -0.75 (shift and mbist, at ``A_BIST_ADDR``, sign-off)
     - 30
     - 0 router violations
     - 4,204,976 (55%)
   * - `fourth_pass <fourth_pass.rst>`_ (second 4-lane freeze, constructed clock tree)
     - routed database and sign-off without the decks
     - -2.77 in func, -6.56 in mbist (sign-off, extracted)
     - 214 endpoints miss in func (setup, sign-off)
     - -1.75 (shift, at a synchronizer first stage, sign-off)
     - 78
     - 0 router violations
     - 4,139,210 (54.6%)
   * - `route_repair <route_repair.rst>`_ (4-lane freeze, repair on global routes, ECO)
     - ECO on the routed database, no GDS or sign-off
     - -1.779 (flow's extraction)
     - -92.8 (setup, func)
     - +0.022 (mbist, fast); -2.49 in shift at the tester's inputs
     - 30
     - 0
     - 4,224,274 (56%)
   * - `release_1_0 <release_1_0.rst>`_ (commit 757ea93, ``make signoff`` from a clean clone)
     - filled GDS and full sign-off with the decks; SIGNOFF FAIL (clocks), open slack,
       electrical, goals
     - -0.236 in func and mbist (sign-off, extracted)
     - 9 endpoints miss in func, 0.936 in all (setup, sign-off)
     - +0.066 (mbist and shift, fast, sign-off)
     - 69
     - 0 router violations, DRC and LVS pass
     - 54.8% (``make utilization``)
   * - `closure_trial <closure_trial.rst>`_ (after the release: SRAM clocks, select registers,
       test clock multiplexer buffers; trial p8)
     - ECO on the routed database, sign-off parasitics, electrical, slack and clocks only
     - -0.040 in func and mbist (sign-off, extracted)
     - 3 endpoints miss, 0.063 in all (setup, sign-off)
     - +0.045 (shift and mbist, fast, sign-off)
     - 56
     - 0 router violations
     - not measured
   * - `release_1_1 <release_1_1.rst>`_ (commit 7b18f9a, ``make signoff`` from a clean clone)
     - filled GDS and full sign-off with the decks; SIGNOFF OPEN (slack, electrical, goals)
     - -0.445 in func and mbist (sign-off, extracted)
     - 40 endpoints miss in func, 7.291 in all (setup, sign-off)
     - +0.041 (every mode, fast, sign-off)
     - 56
     - 0 router violations, DRC and LVS pass
     - 54.8% (``make utilization``)
   * - `closure_trial <closure_trial.rst>`_ (after release 1.1: rdata registers at their SRAM,
       trial p9 and a clean run of it)
     - ECO on the routed database, stopped by 3 router shorts
     - +0.074 (ECO's own estimate after sizing, func)
     - 0 (same)
     - +0.082 (same, fast)
     - 425
     - 3 Metal5 shorts of one clock net
     - not measured
   * - `closure_trial <closure_trial.rst>`_ (second ECO pass on a copy of release 1.1)
     - second ECO pass and sign-off's parasitics, electrical, slack and clocks groups
     - -0.027 in func and mbist (sign-off, extracted)
     - 2 endpoints miss, 0.045 in all (setup, sign-off)
     - +0.047 (sign-off)
     - 56
     - 0 router violations
     - not measured
   * - `closure_trial <closure_trial.rst>`_ (long-wire buffers on failing paths, a fourth ECO
       pass on a copy of release 1.1)
     - ECO pass and sign-off's parasitics, electrical, slack and clocks groups
     - +0.033 in func and mbist (sign-off, extracted)
     - 0 (setup, sign-off)
     - +0.047 (sign-off)
     - 56
     - 0 router violations
     - not measured
   * - `run_8ab7020 <run_8ab7020.rst>`_ (commit 8ab7020, ``make signoff`` from a clean clone)
     - filled GDS and full sign-off with the decks; SIGNOFF FAIL (seven groups could not read
       the netlist's ECO names), open goals
     - +0.033 in func and mbist (sign-off, extracted)
     - 0 (setup, sign-off)
     - +0.047 (shift and mbist, fast, sign-off)
     - 56
     - 0 router violations, DRC and LVS pass
     - 54.8% (``make utilization``)
   * - `closure_trial <closure_trial.rst>`_ (global route layers, commit 3ec4255, ``make
       signoff`` from a clean clone)
     - filled GDS and full sign-off with the decks; slack failed, seven groups could not read the
       netlist
     - -0.243 in mbist, -0.085 in func (sign-off, extracted)
     - 3 endpoints miss in mbist, 0.330 in all (setup, sign-off)
     - +0.039 (shift, fast, sign-off)
     - 4
     - 0 router violations, DRC and LVS pass
     - not measured
   * - `release_1_2 <release_1_2.rst>`_ (commit 9be506a, ``make signoff`` from a clean clone)
     - filled GDS and full sign-off with the decks; SIGNOFF OPEN (goals only)
     - +0.033 in func and mbist (sign-off, extracted)
     - 0 (setup, sign-off)
     - +0.047 (shift and mbist, fast, sign-off)
     - 56
     - 0 router violations, DRC and LVS pass
     - 54.8% (``make utilization``)
   * - `run_9b22404 <run_9b22404.rst>`_ (commit 9b22404, ``make signoff`` from a clean clone,
       sign-off run again after the first was killed)
     - filled GDS and full sign-off with the decks; SIGNOFF OPEN (goals only)
     - +0.050 in func and mbist (sign-off, extracted)
     - 0 (setup, sign-off)
     - +0.039 (shift, fast, sign-off)
     - 4 (0 as routed)
     - 0 router violations, DRC and LVS pass
     - 54.8% (``make utilization``)
   * - `release_1_3 <release_1_3.rst>`_ (commit 5d24954, ``make signoff`` from a clean clone)
     - filled GDS and full sign-off with the decks; SIGNOFF OPEN (goals only)
     - +0.021 in func and mbist (sign-off, extracted)
     - 0 (setup, sign-off)
     - +0.083 (every mode, fast, sign-off)
     - 3 (0 as routed)
     - 0 router violations, DRC and LVS pass
     - 54.8% (sign-off's utilisation)
   * - `power_route_trial <power_route_trial.rst>`_ (gated RTL dd732ee, tree of e703bed, working
       build folder)
     - ECO database, unfilled; sign-off power, slack, clocks and electrical only
     - -0.017 in func and mbist (sign-off, extracted; one SRAM read path)
     - -0.017 (setup, sign-off)
     - +0.081 (fast, sign-off)
     - 0 (0 as routed)
     - 0 router violations; DRC and LVS not run
     - not measured
   * - `release_1_4 <release_1_4.rst>`_ (commit 78a195b; one clean clone and build folder,
       carried by make from ca99424 through 78b0df0)
     - filled GDS and full sign-off with the decks; SIGNOFF OPEN (goals only)
     - +0.090 in func and mbist (sign-off, extracted)
     - 0 (setup, sign-off)
     - +0.081 (every mode, fast, sign-off)
     - 25 (22 as routed)
     - 0 router violations, DRC and LVS pass
     - 54.4% (``make utilization``)
   * - `release_1_5 <release_1_5.rst>`_ (commit 43059ef; an empty build folder carried by make
       through 5cc51a8 with the ring change, 83e8a4a and 43059ef)
     - filled GDS and full sign-off with the decks and the own TopMetal2 deck; SIGNOFF OPEN
       (goals only)
     - +0.082 in func and mbist (sign-off, extracted)
     - 0 (setup, sign-off)
     - +0.081 (every mode, fast, sign-off)
     - 30 (28 as routed)
     - 0 router violations, DRC and LVS pass
     - 54.7% (``make utilization``)
