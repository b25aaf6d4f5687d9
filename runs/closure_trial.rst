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
