Power recovery before routing
=============================

The bank gates and the tree sizing of release 1.4 (doc/plan.rst, Power recovery) were judged
at placement and after the tree, before any detailed route, against release 1.3's own
databases judged the same way. This is not a sign-off figure: sign-off's power run needs a
routed database, and the release run of 1.4 has not been made yet.

What was run
------------

- Release 1.4 side: ``make cts`` from an empty build folder on the gated RTL (the merge of the
  bank gates, dd732ee) with the tree and scan-stitch changes up to commit e703bed, then
  ``make stage-power STAGE=3_place`` and ``make stage-power STAGE=4_cts``.
- Release 1.3 side: the ``3_place`` and ``4_cts`` databases of release 1.3's clean run, with the
  activity that sign-off's power run wrote for each of those netlists, and the same breakdown.
- Tree sizing alone: release 1.3's ``3_place`` database through the new tree stage, judged with
  the activity of release 1.3's own tree-stage netlist.

Every figure is the breakdown's, at typical, in the decode window of the workload run
(2,708,879 to 2,799,879 ns), with placement parasitics. At placement the registers hang
straight from their gates over unbuffered nets, whose slow transitions inflate the register
clock pins, so only the difference between the two placement columns means anything.

By group
--------

.. list-table:: Decode window, typical, placement parasitics (mW)
   :header-rows: 1

   * - Group
     - 1.3 placement
     - 1.4 placement
     - 1.3 tree
     - 1.3 tree, sized
     - 1.4 tree
     - 1.4 tree, final
   * - Top tree
     - 0.02
     - 0.03
     - 9.16
     - 10.62
     - 9.85
     - 9.65
   * - Heads
     - 1.44
     - 1.53
     - 1.77
     - 1.28
     - 1.36
     - 1.38
   * - Below the heads
     - 0
     - 0
     - 24.12
     - 13.20
     - 9.80
     - 9.78
   * - Register clock pins
     - 49.13
     - 35.10
     - 25.03
     - 24.79
     - 16.54
     - 16.54
   * - Register data, output and leakage
     - 19.89
     - 14.27
     - 8.40
     - 8.34
     - 7.31
     - 7.33
   * - Combinational and repair buffers
     - 9.22
     - 8.66
     - 9.63
     - 9.64
     - 9.03
     - 9.00
   * - SRAMs
     - 4.53
     - 4.53
     - 4.53
     - 4.53
     - 4.53
     - 4.53
   * - Pad cells
     - 13.13
     - 13.20
     - 12.83
     - 12.83
     - 12.82
     - 12.82
   * - Total
     - 97.37
     - 77.31
     - 95.47
     - 85.23
     - 71.25
     - 71.05

The column "1.4 tree" is the tree stage of commit e703bed, which the routed trial
(runs/power_route_trial.rst) took on to 73.3 mW at sign-off. "1.4 tree, final" is the tree
stage of commit 378cbfd, in which an SRAM group sizes its last level but keeps its driver and
an SRAM head is never padded, on the balanced scan stitch of 51d092d.

After the tree, clock and sequential power falls from 68.5 to 44.9 mW. Sizing alone takes
10.2 mW off release 1.3's tree, and the bank gates take about 14 mW more, in the register
clock pins and in the quiet subtrees below their heads. Release 1.3's tree
stage read 1.7 mW under its routed sign-off figure (95.5 against 97.2 mW), so the routed
figure of 1.4 is expected near 73 mW.

By unit, after the tree
-----------------------

.. list-table:: Tree stage, decode window, typical (mW below the heads, clock pins and the rest)
   :header-rows: 1

   * - Unit
     - Clocked, 1.3
     - Clocked, 1.4
     - Total, 1.3
     - Total, 1.4
   * - ``u_po_corrector`` (its own registers and the unit gate's tree)
     - 0.998
     - 0.998
     - 17.80
     - 8.06
   * - ``u_po_corrector.u_po_chien_forney``
     - 0.998
     - 0.395
     - 7.67
     - 3.43
   * - ``u_po_corrector.u_po_syndrome``
     - 0.998
     - 0.524
     - 6.12
     - 4.31
   * - ``u_po_corrector.u_po_key_equation``
     - 0.998
     - 0.590
     - 3.93
     - 2.45
   * - ``u_ecc_buffer``
     - 0.995
     - 0.710
     - 13.21
     - 7.72
   * - ``u_wobble_pll``
     - 1.000
     - 1.000
     - 2.76
     - 2.52
   * - ``u_pi_decoder``
     - 0.281
     - 0.281
     - 1.76
     - 1.23

Clocked is the share of cycles in which a register's clock pin sees an edge. The loaded share
of every unit is unchanged, as it must be when the function is. The wobble units and the PI
decoder gain only from the sizing.

The tree stage
--------------

.. list-table:: Tree stage report
   :header-rows: 1

   * - Item
     - Release 1.3
     - 1.4 (e703bed)
     - 1.4 final (378cbfd)
   * - Heads on the ``clk_core`` root
     - 359
     - 448
     - 456
   * - Last-level buffers
     - 2,211
     - 2,527
     - 2,521
   * - Cells sized below the heads (``buf_2``, ``buf_4``, ``buf_8``)
     - none
     - 1,733, 913, 12 (49 groups kept)
     - 1,722, 961, 11 (37 groups and 12 SRAM drivers kept)
   * - Balance buffers
     - 134 ``buf_16``
     - 326 ``buf_8``
     - 304 ``buf_8``
   * - Skew at slow, typical, fast (1st to 99th percentile, ns)
     - 0.192, 0.114, 0.136
     - 0.210, 0.199, 0.185
     - 0.187, 0.133, 0.141
   * - Mean insertion at slow (ns)
     - 3.251
     - 3.234
     - 3.274
   * - Worst clock-pin slew at typical (ps)
     - 58
     - 99
     - 100
   * - Slack after the stage's repair (setup, hold; ns)
     - -0.711, +0.076
     - -0.395, +0.074
     - -0.273, +0.076

On e703bed, skew at typical rose from 0.114 to 0.199 ns. A trial with no driver smaller than
``buf_8`` gave the same skew (0.199 ns at typical), so the spread did not come from the
drivers, and that trial was not kept. It came from the groups that kept their cells (port
groups, their launch registers and the SRAM groups), which ran ahead of the sized ones and
were padded. With the SRAM groups sized below their driver (378cbfd), skew is back to 0.133 ns
at typical and 0.187 ns at slow, within the 0.28 ns budget. The registers below an SRAM head
are no longer padded, so the earliest register now arrives 0.4 ns ahead of the mean at slow
(2.859 against 3.274 ns); hold repair at the stage covers them (+0.076 ns).

The SRAM read paths at slow on placement parasitics, worst of each macro's read-data
registers: on 378cbfd they range from -0.208 ns (``u_buf0_ram0``) to +0.606 ns, against
-0.178 to +0.374 ns on release 1.3's tree stage, and ``u_buf1_ram3``, which failed the routed
trial, reads -0.017 ns, against -0.120 ns in an intermediate tree stage whose SRAM heads were still
padded. On ``u_buf0_ram0`` the macro's own
head arrives 0.39 ns after the head of its read-data registers on an unpadded branch, and its
A_DOUT net runs through two long-wire buffers. Whether the ECO passes close these paths, as
they did on release 1.3, has not been routed.

Function
--------

- The locked testbench passes on the gated RTL, 17 of 17 runs, with every figure of release
  1.3 (PO sweep 9,568 cycles, decode 9,646, block latency 140,767).
- ``make lockstep`` compares release 1.3's RTL with the gated RTL over all twelve bench runs,
  every chip port and every gated bank in every cycle, and finds no difference.
- The PO unit bench passes at 4, 6, 8 and 12 lanes, and the buffer unit benches pass.
- Sign-off's mutants on the gated RTL pass (26 of 30 and 15 of 20 in control logic), with no
  survivor in the new code, and the planted faults on a gate held open are caught.

Not run
-------

The final tree stage (378cbfd) was not routed here. The tree of e703bed was, in the routed trial
(runs/power_route_trial.rst), with four sign-off groups. The hold and setup figures above are
the tree stage's own, on placement parasitics. The release 1.4 run routed and signed off the
final tree on the RTL of ca99424 (runs/release_1_4.rst): 74.27 mW at sign-off, with its
breakdown against release 1.3 by group and unit in that record.
