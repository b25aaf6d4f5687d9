Power breakdown of release 1.3
==============================

Release 1.3 draws 97.2 mW in the decode window of the workload run at typical, against a goal
of 80.0 mW. This record splits that figure by group, unit and register bank, so that every
power change after the freeze can point at the row it acts on.

What was run
------------

``make power-breakdown POWER_RUN=<release 1.3 sign-off folder>`` (scripts/power_breakdown.tcl)
on the routed database of release 1.3's clean run (commit 5d24954, sign-off's exported
``final.odb``), with that run's typical extraction and the per-pin activity of its power run:
``test=workload``, the decode window from 2,708,879 to 2,799,879 ns (9,646 core cycles),
typical corner, 10 pF on every output. The script reads the same Liberty at typical and the same
activity file as sign-off, and then:

- sorts every leaf instance into a group by cell and by its place in the tree of ``clk_core``
  (heads are the clock gates and the ``sg13g2_buf_1`` of ungated groups; below them are the
  ``buf_16`` drivers and ``buf_8`` last-level buffers; the top tree is the trunk, the binary tree,
  the balance padding, the port drivers and the test clock multiplexers);
- splits each register's power into its clock-pin part (its internal power again, with every
  pin but the clock held still) and the rest (data and output internal power, the output net's
  switching, leakage);
- gives each register's clocked share (clock-pin transitions over two per cycle) and its
  loaded share (output transitions per cycle, the share of cycles in which it loads a new
  value), by unit and by bank.

Its total is 96.6 mW, 0.6 mW under sign-off's 97.2 mW. All of the difference is on the ten
SRAMs and the buffers that drive their data pins: sign-off's power run reads a copy of the
SRAM's typical view whose data outputs carry switching power.

By group
--------

.. list-table:: Release 1.3, decode window, typical
   :header-rows: 1

   * - Group
     - mW
   * - Top tree (255 tree and 2 trunk ``buf_16``, 134 balance ``buf_16``, port drivers, test clock multiplexers)
     - 9.47
   * - Heads: 361 clock gates and 22 ungated ``buf_1``
     - 1.77
   * - Tree buffers below the heads: 383 ``buf_16`` drivers, 2,211 ``buf_8`` last-level buffers
     - 24.36
   * - Register clock pins (9,573 registers)
     - 25.03
   * - Register data, output and leakage
     - 8.44
   * - Combinational cells and repair buffers
     - 10.20
   * - SRAMs
     - 4.53
   * - Pad cells
     - 12.80
   * - Total
     - 96.60

Clock and sequential power (the first five rows) is 69.1 mW. Gating and tree sizing can't
touch the last three rows (27.5 mW), so the first five must come down to about 51.7 mW.

The top tree has a fanout of four at its bottom and seven levels, which serves up to 512 heads.
One head more adds an eighth level of 256 ``buf_16``. At 27 uW for each tree buffer here, that
is about 7 mW, so the head count must stay at 512 or below. A new head that is open in every
cycle costs its gate (4.7 uW on average) and its ``buf_16`` driver (19 uW) before any register
hangs on it.

By unit
-------

Heads and the tree below them belong to the unit of their gate, so the sub-modules of the PO
corrector and of the PI decoder show none of their own. Units under 0.1 mW are left out
(0.7 mW in all).

.. list-table:: Release 1.3, decode window, typical
   :header-rows: 1

   * - Unit
     - Registers
     - Heads
     - Clocked
     - Loaded
     - Heads (mW)
     - Below heads (mW)
     - Clock pins (mW)
     - Rest (mW)
   * - ``u_po_corrector``
     - 708
     - 131
     - 0.998
     - 0.037
     - 0.79
     - 14.22
     - 2.61
     - 0.34
   * - ``u_po_corrector.u_po_chien_forney``
     - 1,658
     - 0
     - 0.998
     - 0.027
     - 0
     - 0
     - 6.10
     - 1.56
   * - ``u_po_corrector.u_po_syndrome``
     - 1,064
     - 0
     - 0.998
     - 0.253
     - 0
     - 0
     - 3.92
     - 2.25
   * - ``u_po_corrector.u_po_key_equation``
     - 840
     - 0
     - 0.998
     - 0.046
     - 0
     - 0
     - 3.10
     - 0.84
   * - ``u_ecc_buffer``
     - 1,453
     - 65
     - 0.995
     - 0.077
     - 0.39
     - 5.76
     - 5.34
     - 1.83
   * - ``u_ecc_buffer.u_buf0_ram0`` to ``ram4`` (five)
     - 350
     - 25
     - 0.516
     - 0.123
     - 0.14
     - 0.85
     - 0.67
     - 0.58
   * - ``u_wobble_pll``
     - 310
     - 11
     - 1.000
     - 0.135
     - 0.06
     - 1.10
     - 1.14
     - 0.42
   * - ``u_wobble_frontend``
     - 125
     - 5
     - 1.000
     - 0.124
     - 0.03
     - 0.45
     - 0.46
     - 0.12
   * - ``u_pi_decoder`` with its key equation and Chien search
     - 938
     - 36
     - 0.281
     - 0.008
     - 0.14
     - 1.01
     - 0.97
     - 0.25
   * - ``u_rc_fifo``
     - 191
     - 8
     - 0.300
     - 0.011
     - 0.02
     - 0.31
     - 0.21
     - 0.03
   * - ``u_ws_channel_input``
     - 104
     - 3
     - 0.500
     - 0.000
     - 0.02
     - 0.16
     - 0.19
     - 0.06
   * - ``u_spi_registers``
     - 272
     - 12
     - 0.064
     - 0.000
     - 0.03
     - 0.19
     - 0.06
     - 0.02
   * - ``u_clock_phase``
     - 9
     - 4
     - 1.000
     - 0.556
     - 0.02
     - 0.10
     - 0.03
     - 0.05

The PO corrector's 4,270 registers and the buffer control's 1,453 are clocked in over 99% of
the window, and fewer than 8% of their register-cycles load a new value. Together they draw
49 mW of the 69.1. In the PO corrector a register held off saves its clock pin (3.7 uW) and its
share of the driver and last level below its head (3.3 uW), about 7 uW in all. The wobble
units run at the sweep's pace and load a new value in 13% of register-cycles, and the PI
decoder is already held off in 72% of the window by its own gate.

By bank
-------

Banks of 32 registers or more in the PO corrector and the buffer control, as the report gives
them (``BANK`` lines). Loaded is the share of register-cycles that load a new value.

.. list-table:: Release 1.3, decode window, typical
   :header-rows: 1

   * - Bank
     - Registers
     - Loaded
     - Clock pins (mW)
   * - ``u_po_syndrome.accumulator``
     - 512
     - 0.490
     - 1.89
   * - ``u_po_syndrome.hold``
     - 512
     - 0.006
     - 1.89
   * - ``u_ecc_buffer.erasure_flags``
     - 416
     - 0.000
     - 1.53
   * - ``u_po_key_equation.psi``
     - 136
     - 0.000
     - 0.50
   * - ``u_po_chien_forney.term``
     - 136
     - 0.000
     - 0.50
   * - ``u_po_chien_forney.block_point``, ``block_row``, ``block_coefficient``
     - 3 x 128
     - 0.0004
     - 1.41
   * - ``u_po_chien_forney.root_point``, ``root_row``, ``root_coefficient``
     - 3 x 128
     - 0.000
     - 1.41
   * - ``u_po_chien_forney.stage_row``, ``stage_value``
     - 2 x 120
     - 0.000, 0.010
     - 0.88
   * - ``u_po_key_equation.locator``, ``previous``, ``window``
     - 72, 64, 72
     - 0.000
     - 0.77
   * - ``u_po_key_equation.erasure_poly``
     - 128
     - 0.0004
     - 0.47
   * - ``u_po_key_equation.forney``, ``syndrome``
     - 2 x 128
     - 0.160, 0.092
     - 0.94
   * - ``u_po_chien_forney.accumulator``, ``coefficient``
     - 2 x 128
     - 0.171, 0.125
     - 0.94
   * - ``u_ecc_buffer.request_data``, ``request_address``
     - 128, 100
     - 0.156, 0.080
     - 0.84
   * - ``u_ecc_buffer`` read data (``po``, ``pi``, ``drain``), ``fill_stage_data``
     - 4 x 64
     - 0.150, 0, 0, 0.008
     - 0.94
   * - ``u_po_corrector`` correction ring (``entry_row``, ``entry_value``, ``entry_data``, ``entry_word``)
     - 232
     - 0.001 to 0.023
     - 0.85

Reading against the count
-------------------------

To reach 80 mW, clock and sequential power must lose about 17.2 mW. At 7 uW a register, that
is about 2,500 registers held off in every decode cycle if nothing else changes. The banks
above that load in under 2% of the window hold 2,280 registers (the hold lanes, the erasure
flags, the Chien block and root slots and stage registers, and the key equation's psi,
locator, previous and window), so gating alone falls just short.

The second lever is the tree itself. Every driver below a head is a ``buf_16`` and every
last-level buffer a ``buf_8``, whatever its load, and these draw 24.4 mW, more than the
register clock pins. Sized to their loads they draw less whether or not their registers are
gated. A trial on release 1.3's own placement (below) puts that at about 10 mW.

.. list-table:: Tree sizing alone, on release 1.3's placement and tree-stage activity (placement parasitics)
   :header-rows: 1

   * - Group (mW)
     - Release 1.3 tree
     - Sized below the heads
   * - Top tree
     - 9.16
     - 10.62
   * - Heads
     - 1.77
     - 1.28
   * - Below the heads
     - 24.12
     - 13.20
   * - Register clock pins
     - 25.03
     - 24.79
   * - Register data, output and leakage
     - 8.40
     - 8.34
   * - Total, with combinational, SRAMs and pads
     - 95.47
     - 85.23

Both columns come from ``make stage-power STAGE=4_cts`` style runs: release 1.3's ``4_cts``
database, and a tree stage with the sizing step built from release 1.3's ``3_place``
database, each with the activity of release 1.3's tree-stage netlist (whose register and tree
names the sized tree keeps). The top tree grows by 1.5 mW because the balancing step adds 81
more ``buf_16`` in front of the groups that keep their cells (port groups, their launch
registers and the SRAM groups).
