Routed trial of the power recovery
==================================

One routed run of the gated RTL, to read the power goal and the timing on a routed database
before the release run. It is not a release: it ran in the working build folder, ended at the
unfilled ``final.odb`` and ran four sign-off groups only.

What was run
------------

- Flow: ``make route`` on the RTL of dd732ee with the tree stage of e703bed and the scan stitch
  of 4e443a4 (first stages ahead of their next stage, chains of 2,399, 2,388, 2,393 and 2,387
  flops; the balanced cut of 51d092d came later). Global route, detailed route and the five
  ECO passes, then ``finish.tcl``. No fill, GDS, DRC or LVS.
- Sign-off: ``signoff run signoff/bolus_chip.toml --only power,slack,clocks,electrical --out
  build/dev_signoff -j 8`` on that ``final.odb``, with its own extraction.
- Breakdown: ``make power-breakdown POWER_RUN=build/dev_signoff``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (release run)
     - This trial
   * - ``power_mw``, decode window, typical
     - 97.2
     - 73.3
   * - Global route overflow: as routed, after electrical repair, after repairs
     - 0, 4, 3
     - 0, 0, 0
   * - Detailed route violations after the last iteration
     - 0
     - 0
   * - Setup at slow, func and mbist (sign-off)
     - +0.021 ns
     - -0.017 ns, one endpoint
   * - Hold, worst (sign-off)
     - +0.083 ns
     - +0.081 ns
   * - electrical, clocks
     - 37 of 37, 32 of 32
     - 37 of 37, 32 of 32

The power goal of 80 mW is met with 6.7 mW to spare, and the 1.7 mW between the tree stage's
71.3 mW and the routed figure is what release 1.3 showed too.

.. code-block:: text

   PASS  power        5 of 5 items passed, 420 s
   FAIL  slack        70 of 72 items passed, 281 s
         fail setup/func/slow_1p08V_125C: -0.016993 ns (at least 0), u_core.u_ecc_buffer.u_buf1_ram3.u_macro/A_DOUT[29] to u_core.u_ecc_buffer.u_buf1_ram3.rdata[29]$_DFFE_PN0P_/D; 1 of 20974 endpoints miss, by 0.01699 ns in all
   PASS  clocks       32 of 32 items passed, 475 s
   figures: power_mw=73.292 period_ns=9.434 setup_slack_ns=-0.016993 hold_slack_ns=0.080691

The breakdown of the routed trial (72.7 mW, 0.6 mW under sign-off's figure for the reason
given in runs/power_breakdown.rst), against release 1.3's:

.. list-table:: Decode window, typical, extracted (mW)
   :header-rows: 1

   * - Group
     - Release 1.3
     - Trial
   * - Top tree
     - 9.47
     - 10.24
   * - Heads
     - 1.77
     - 1.40
   * - Below the heads
     - 24.36
     - 10.11
   * - Register clock pins
     - 25.03
     - 16.53
   * - Register data, output and leakage
     - 8.44
     - 7.38
   * - Combinational, SRAMs, pads
     - 27.53
     - 27.05
   * - Total
     - 96.60
     - 72.71

The ECO passes (flow's own extraction, slow):

.. list-table::
   :header-rows: 1

   * - Pass
     - Mode
     - Extracted WNS (ns)
     - Repaired WNS (ns)
   * - 5_3
     - func
     - -0.225
     - -0.225
   * - 5_4
     - func
     - -0.757
     - -0.122
   * - 5_5
     - mbist
     - -0.017
     - -0.017
   * - 5_6
     - capture
     - +15.218
     - +15.218
   * - 5_7
     - func
     - -0.017
     - -0.017

Cause of the setup miss
-----------------------

The one failing endpoint is an SRAM read path, A_DOUT of ``u_buf1_ram3`` into its read-data
register. The macro's clock pin hangs on the driver of its head, one level above the
registers, so that it runs ahead of the registers that capture its data. In this trial the
SRAM groups kept their ``buf_16`` driver and ``buf_8`` last-level buffers while the groups
around them were sized down, so the SRAM heads were early, and the balancing step padded the
macro's head with three ``buf_8``. The macro's clock then arrived at 3.129 ns at slow against
2.853 ns for the read-data register, 0.276 ns late. On release 1.3's tree stage the
same path had +0.123 ns of slack on placement parasitics.

The tree stage was changed after this trial: an SRAM group keeps only its driver, its
last-level buffers are sized like any other, and a head that clocks an SRAM is never padded
by the balancing step. That change was judged at the tree stage only
(runs/power_recovery.rst), not routed.
