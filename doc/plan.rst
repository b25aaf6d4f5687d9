Bolus-ODC plan
==============

Bolus-ODC is the wobble, write-strategy and ECC controller of an archival
DVD+R/+RW drive. It sits between the drive's analog front end and its host
controller and records and reads at up to 8x. We build it flat in IHP SG13G2
as one chip with its 92-pad ring, on one core clock of 106 MHz, with ten
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs. Synthesis gives 78,697 logic cells
and 9,542 flops against a planned size of about 32,000 cells. The top module
is ``bolus_chip``, which places the pads around ``bolus_core``.

What is seen at the ports and registers is specified in the interface
document. This plan covers the structure, clocking, resets, sizes, floorplan,
power grid, test and verification.

Data flow
---------

Three paths share the core clock and meet only at the NCO phase and at the
register map.

- The read path takes bytes from the read channel on the west (``rc_clk``,
  ``rc_data``, ``rc_valid``, ``rc_sync``) through an asynchronous FIFO into
  the PI decoder, which writes each row into the filling ECC buffer, corrects
  it by RS(182,172) and flags the rows it can't correct. A full buffer is
  then swept column by column by the PO decoder, which corrects by
  RS(208,192) with the PI flags as erasures. The decoded buffer drains through
  the descrambler and the EDC check to the sector stream on the east.
- The wobble path takes 10-bit ADC samples on the west through DC removal and
  a band-pass filter into a digital PLL. Its NCO locks the wobble carrier and
  gives the channel-bit phase. The ADIP demodulator and the RS(13,8) address
  corrector run from the same filtered samples.
- The write path takes 8-bit NRZI channel words from the host on the north,
  turns each mark into a multipulse waveform from the strategy table and
  sends it as 16-bit laser codes on the east, timed against the NCO phase.

The SPI port on the north reaches a register map on ``clk_core`` that holds
the controls, the soft resets, the status of every path and the MBIST
controller.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 42 20

   * - Unit
     - Modules
     - Placed
   * - Clocking and reset
     - ``clock_phase``, ``reset_sync``, wrappers ``clock_gate``,
       ``sync_2ff``, ``test_clock_mux``
     - south band
   * - Wobble front end
     - ``wobble_frontend``, ``wobble_pll``
     - west strip
   * - ADIP
     - ``adip_demod``, ``adip_rs_decoder``
     - west strip
   * - Read channel
     - ``rc_capture`` (on ``rc_clk``), ``rc_fifo``
     - west strip
   * - PI decoder
     - ``pi_decoder``, ``pi_key_equation``, ``pi_chien_forney``
     - west strip
   * - ECC buffer
     - ``ecc_buffer``, ``sram_1024x64`` (wrapper), ``bolus_buffer_pkg``
     - channels and spine
   * - PO decoder
     - ``po_syndrome``, ``po_key_equation``, ``po_chien_forney``,
       ``po_corrector``
     - central spine
   * - Output
     - ``descrambler``, ``edc_check``, ``sector_stream``
     - east strip
   * - Write strategy
     - ``ws_channel_input``, ``ws_strategy_table``, ``ws_pulse_generator``,
       ``ld_output``
     - north band, output at east
   * - SPI
     - ``spi_shifter`` (on ``spi_sck``), ``spi_registers``
     - north band
   * - MBIST
     - ``mbist_controller``, comparator and fail flag in each SRAM wrapper
     - spine and channels

The GF(256) and GF(16) arithmetic is in ``bolus_gf_pkg``. ``PO_LANES`` is a
parameter of ``bolus_core`` (accepted 4 to 12) that sets the number of PO
syndrome lanes and Chien evaluators. It is 4. The sizing rule takes the count
whose synthesized size comes nearest the planned 32,000 cells, and a lane
costs about 2,000 cells, so every count in the range is far above the plan
and the rule gives the smallest. A sweep at 4 lanes takes 208 x 46 = 9,568
cycles, which is the specification's sweep limit. The key equation, Chien
search and write-back of each column group keep pace with the group's
208-cycle sweep (52 cycles a column), so the worst-case correctable block
never stalls it.

Size
~~~~

The first estimate, made at 8 lanes, was about 34,000 cells. The first freeze
at 8 lanes synthesized to 86,478 logic cells and 10,710 flops, and the flat
synthesis at 4 lanes (``make synth``) gives 78,697 logic cells and 9,542
flops. Logic cells leave out buffers, ties, pads and macros, as the flow
counts them.

The split by unit comes from the same synthesis with the module hierarchy
kept (``yosys -c scripts/unit_sizes.tcl`` after ``make synth``), and
``scripts/unit_sizes.py build/bolus_chip/units/unit_stat.txt`` prints the
table below. Without flattening, constants and unused outputs are not
optimized across module boundaries, so the units add up to 85,346 logic
cells and 9,779 flops, 8% and 2% above the flat figures.

.. list-table:: Synthesized size per unit
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - First estimate, 8 lanes
     - Logic cells, 4 lanes
     - Flops, 4 lanes
   * - PO syndrome lanes
     - 4,500
     - 5,878
     - 1,064
   * - PO key equation
     - 5,500
     - 11,210
     - 841
   * - PO Chien search and Forney
     - 4,000
     - 13,694
     - 1,658
   * - PO correction queue and write-back
     - not estimated
     - 5,016
     - 708
   * - PI decoder
     - 4,000
     - 9,162
     - 938
   * - Buffer control, read registers, erasure flags
     - 4,500
     - 18,656
     - 2,392
   * - Wobble front end and ADIP
     - 5,500
     - 7,691
     - 745
   * - Write strategy
     - 3,000
     - 8,729
     - 453
   * - SPI, MBIST and read FIFO
     - 3,000
     - 3,335
     - 603
   * - Output
     - not estimated
     - 1,942
     - 364
   * - Clocking, reset and core top
     - not estimated
     - 33
     - 13
   * - All units
     - 34,000
     - 85,346
     - 9,779

The large units are set by these structures.

- Buffer control holds the 208 erasure flags of each buffer and the 64-bit
  read register of each macro in flops, and every request passes a decode
  stage and a registered macro input stage. Five-way 64-bit bank multiplexers
  feed each consumer.
- The PO Chien search evaluates all 17 terms of the search polynomial in each
  lane with constant multipliers, and the Forney stage keeps 16 roots and the
  16 erasure points, with their rows and coefficients, in flops.
- The PO key equation has 42 general GF(256) multipliers. Sixteen scale the
  erasure locator, one for each coefficient, and 26 form the discrepancy and
  the locator update of Berlekamp-Massey.
- The PI decoder has its own key equation and an 8-lane Chien search, which
  takes a row of 182 bytes in 23 steps.
- The write strategy's pulse generator forms the NCO phase of all eight
  slots of a code with an adder each, and picks each slot's level from the
  waveforms of the channel bits in its window.
- The PO syndrome lanes hold 16 syndromes of 8 bits twice in each lane, in an
  accumulating bank and a hold bank, which is 1,024 of their 1,064 flops.
- The PO correction queue compares each of its four entries with the others
  and with the sweep's next macro, and keeps eight read corrections with
  their row, word, byte, value and read data until they are written.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 18 14 52

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``clk_core``
     - south pad
     - 9.434 ns
     - every unit except the byte capture and the SPI shifter
   * - ``clkout_adc``, ``clkout_ld``, ``clkout_host``
     - registers on ``clk_core``
     - 37.736 ns
     - nothing inside, forwarded to the ADC, laser driver and host
   * - ``rc_clk``
     - west pad
     - 71.43 ns or longer
     - ``rc_capture`` and the write side of ``rc_fifo``
   * - ``spi_sck``
     - north pad
     - 50 ns or longer
     - ``spi_shifter``

Uncertainty is 0.3 ns for setup and 0.05 ns for hold on every clock, and OCV
is 5% early and late on cells and nets.

Phase counter and forwarded clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 26.5 MHz interfaces have no clock tree of their own. ``clock_phase``
counts ``phase`` 0, 1, 2, 3 on every ``clk_core`` edge and gives a one-hot
``phase_enable``. The RTL has one register each for ``clkout_adc`` (west),
``clkout_ld`` (east) and ``clkout_host`` (north, east end). The three are
equal and synthesis merges them, so in the netlist one register
(``u_clock_phase.clkout_host``) drives all three pads. The forwarded clocks
are high while ``phase`` is 0 or 1, so each rises at the core edge where
``phase`` becomes 0. The counter resets to phase 0 and the register to 1, so
the forwarded clocks stand high during ``rst_n`` and first rise four core
cycles after the core reset is released. The SDC creates each as a
divide-by-4 generated clock on its output port.

Every interface register at a 26.5 MHz pad loads on one fixed phase:

.. list-table:: Capture and launch phases (edge n is the n-th core edge after the forwarded clock rises at edge 0)
   :header-rows: 1
   :widths: 14 16 30 40

   * - Edge
     - Phase after it
     - Forwarded clock
     - Interface registers
   * - 0
     - 0
     - rises
     - none
   * - 1
     - 1
     - high
     - launch: ``ld_code``, ``so_data``, ``so_valid``, ``wr_ready``
       (loads with ``phase_enable[0]``)
   * - 2
     - 2
     - falls
     - none
   * - 3
     - 3
     - low
     - capture: ``wb_data``, ``wr_data``, ``wr_valid``, ``so_ready``
       (loads with ``phase_enable[2]``)

The budgets follow from these phases.

- An input that the outside launches at a forwarded-clock edge is captured
  three core cycles (28.30 ns) later. The budget gives the outside 50% of
  37.736 ns (18.87 ns), which leaves 9.43 ns for the forwarded clock's own
  output delay, the input pad and the path to the capture register.
- An output launched at edge 1 is sampled at edge 4, three core cycles
  (28.30 ns) later. The budget keeps 45% (16.98 ns) for the outside, which
  leaves 11.32 ns for the register, the output pad and the skew against the
  forwarded clock. The output changes one core cycle after the sampling edge,
  so the outside sees 9.43 ns of hold less the forwarded clock's delay.

The capture and launch relations are multicycle paths that name the interface
registers' own pins, never whole clocks. Capture is a setup multicycle of 3
at the end with hold 2, so hold is checked at the forwarded edge itself.
Launch is a setup multicycle of 3 at the start with hold 2. The SDC finds
these registers from the ports, so each 26.5 MHz port must be registered
directly at its pad, with no other register in its fan-in or fan-out. Each has a written reason in the SDC
and a testbench assertion on its phase enable. An interface register takes
its reset value only on its own phase enable, through a synchronous clear, so
a soft reset never changes a pin between two forwarded-clock edges.

Asynchronous clocks
~~~~~~~~~~~~~~~~~~~

``rc_clk`` is the read channel's forwarded byte clock, up to 14 MHz. It clocks
only the byte capture registers at the pads and the write side of the Gray
pointer FIFO (9 bits wide, 16 deep) into ``clk_core``. On the core side the
oldest entry waits in a head register, so that the read data and the empty
flag come from flops, and the FIFO holds 17 bytes in all. ``rc_clk`` must run
continuously while the read channel is enabled, and ``rc_valid`` marks the
bytes.

``spi_sck`` runs up to 20 MHz and only while ``spi_csn`` is low. Its flops are
reset directly by ``rst_n`` and get no reset synchronizer, because a
synchronizer on a clock that stops between frames would release only on the
frame's second edge. ``spi_csn`` high clears only the bit counter. Both
releases are timed as recovery, the one from ``spi_csn`` from its port. On the
last edge of a write the shifter loads address and data into a hold register
and flips a request toggle. ``spi_csn`` never clears the hold register, so a
write survives ``spi_csn`` rising soon after the last edge. ``clk_core`` takes
the word after the synchronized toggle changes, and every register of the map
lives on ``clk_core``. A read flips a read toggle after its address byte and
has one dummy byte, so that the read word is stable before ``spi_sck``
launches it.

The crossings are the FIFO's Gray pointers, the two SPI toggles, the FIFO's
drop toggle, the read word (stable while it is shifted out) and the read-path
reset status. Each passes a ``sync_2ff``, and the SDC bounds each with
``set_max_delay -ignore_clock_latency`` and a false hold path.

- The drop toggle flips once for each byte that finds the FIFO full, at most
  once per ``rc_clk`` period (71.43 ns), while its synchronizer and edge
  detect need under three core cycles (28.3 ns), so the core counts every
  drop from one toggle and no Gray counter on ``rc_clk`` is needed.

Test clocks and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` and ``capture`` a ``test_clock_mux`` in front of each of
``rc_clk`` and ``spi_sck`` selects ``clk_core`` when ``test_mode`` is high, so
every flop shifts and captures on the core clock pad at 20 MHz. Every unit has one ``clock_gate``
(``sg13g2_slgcp_1`` behind the wrapper) whose test enable is ``scan_en``. In the PO corrector
and the buffer control, banks that seldom load also have gates of their own beside the unit's,
on ``clk_core`` (see Power recovery). The phase counter, the reset synchronizers and the SPI
shifter are not gated.

Clock tree
~~~~~~~~~~

The tree of ``clk_core`` is built by our own script from the placement, not by
the tree builder, in three parts that are each balanced by construction.

- Last levels. Every register sits exactly three cells below a head. A head is
  a copy of its unit's clock gate (``sg13g2_slgcp_1``), or a ``sg13g2_buf_1``
  for registers without a gate, which has the gate cell's drive and transition
  and tracks it over the corners. Below each head are a driver and at most
  eight last-level buffers, each clocking at most eight registers within
  80 um. A head serves at most eight such buffers within 300 um and is placed
  among its registers. The driver and the last-level buffers are sized to
  their load (see Power recovery), except in the port groups and the groups
  of registers that launch into a port register, which keep a
  ``sg13g2_buf_16`` driver and ``sg13g2_buf_8`` buffers. An SRAM group keeps
  its ``sg13g2_buf_16`` driver.
- Top tree. A binary tree of ``sg13g2_buf_16`` over the heads, halved by count
  so that every head is at the same depth, with each parent halfway between
  its children and moved off the macros. A trunk with a buffer every 600 um
  joins the root to the pad.
- Port groups. Each 26.5 MHz interface's port registers and its
  forwarded-clock register hang below one driver placed between them, so they
  share the tree down to their last three cells. The forwarded-clock registers
  are moved to the core edge beside their pads first. The driver takes the
  place of a bottom tree buffer. ``clkout_host`` serves both the write words
  and the sector stream, so its group spans more than 1 mm of the north-east
  corner.

Wire lengths still differ where heads are sparse or a tree buffer had to leave
a macro, so the stage measures the arrival at typical and pads the earliest
subtrees with ``sg13g2_buf_8`` up to the 90th percentile, after moving any
later head to an earlier tree net nearby. The test clock multiplexers get
small trees of their own, hooked to the core tree at the depth that puts their
heads level with the others. That balance holds in ``shift`` only, since the
multiplexers pass ``clk_core`` only there, and it is not measured by the
stage.

An SRAM's clock-to-output takes 7.7 ns of the period at slow, so its read
path depends on the skew between the macro's head and the head of its read
registers, which the balancing pads and the macro's head is not. After the
ECO passes, a stage of its own (``flow/sram_clock.tcl``) reads each SRAM's
worst read path on the extraction, and where it has less than 0.08 ns of
slack, moves the macro's head up the tree, one net at a time, until the tree
buffers it passes give what the path lacks. It then repairs hold in
``func``, reroutes the moved nets, and the four modes are timed again on the
new extraction. A second stage (``flow/port_clock.tcl``) does the same for
the port groups. Sign-off holds every port register within 0.5 ns of the
port registers' mean arrival at slow, so a group whose registers lead that
mean by more than 0.1 ns gets ``sg13g2_buf_8`` cells in front of its driver,
one at a time. The group's forwarded-clock register moves with it, so its
interface keeps its timing at the pins.

.. list-table:: Clock tree budgets (``clk_core``, 9.434 ns)
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Budget
     - Basis
   * - Mean insertion, slow
     - 3.7 ns (39%)
     - on-chip variation below the root at most 3% of the period
   * - Insertion, fast
     - 2.0 ns
     - hold delay needed at each input timed from the clock pin
   * - Skew, 1st to 99th percentile, every corner
     - 0.28 ns (3%)
     - setup on the longest paths, hold buffers on the shortest
   * - Port registers to their forwarded-clock register, every corner
     - 0.30 ns
     - the port-skew script's bar, against about 3 ns of hold at the
       forwarded edge
   * - Port registers to the mean arrival of ``clk_core``
     - 0.50 ns
     - the specification's bar for a design with macros
   * - Clock-pin slew, typical
     - 150 ps
     - the specification's, set by the last level's load
   * - Fanout of a clock net
     - 8
     - Liberty's limit, which binds clock nets too

The budgets follow from the period and the constraints.

- The SDC derates cells and nets by 5% early and late. A setup path whose
  launch and capture clocks part at the tree root loses 10% of the insertion
  below the root. We give this at most 3% of the period (0.28 ns), so the
  insertion below the root stays within 2.8 ns at slow. The pad and trunk add
  about 0.9 ns that every register shares, which gives the 3.7 ns.
- The static test inputs in ``func`` and ``mbist`` are timed from the clock's
  edge at its pin with a hold budget of 0. The path from such a pad to its
  register must therefore exceed 1.05 times the insertion at fast, plus the
  50 ps hold uncertainty and the register's hold time (-0.10 ns for
  ``sg13g2_sdfrbpq_1``), and hold repair supplies the difference. At 2.0 ns of
  insertion that is about 2.05 ns for each such input. In ``shift`` the tester
  changes inputs 30 ns after the clock at its pin, which leaves far more.
- Skew costs setup on the longest paths and hold buffers on the shortest. At
  fast, a register that drives the next one directly (a scan chain) holds
  without a buffer for up to 0.20 ns of capture lateness (clock to Q 0.15 ns,
  hold -0.10 ns, uncertainty 0.05 ns). At slow the SRAM read into its register
  has 1.1 ns of slack before skew (7.75 ns access, 0.36 ns setup, 0.3 ns
  uncertainty). We hold the skew to the same 3% of the period as the variation
  and leave the few registers outside the 1st to 99th percentile to timing
  repair.
- The interface budgets (input 50%, output 45% of 37.736 ns) count from the
  forwarded clock's edge at its own output pin, so the chip's share of 9.43 ns
  (inputs) or 11.32 ns (outputs) is taken against that clock's own path from
  the core tree through its register and pad. The inputs are captured three core cycles after the forwarded
  clock rises and the outputs launch one core cycle after it, so hold at these
  pads depends only on the port group's skew. At the fast corner the forwarded
  clock takes 2.2 to 2.6 ns from its register to its pin, which leaves the
  capture registers 2.9 to 3.4 ns of hold at the forwarded edge. The port
  groups share all but their last three cells with the forwarded-clock
  register, which keeps the variation between them near 10% of those cells,
  about 35 ps at fast.
- A ``sg13g2_buf_8`` driving eight registers within 80 um sees about 40 fF and
  switches in under 50 ps at typical, well inside 150 ps.

.. list-table:: Tree of release 1.0 (commit 757ea93), after the tree stage
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Mean insertion
     - Min to max
     - Skew (1st to 99th percentile)
     - Worst clock-pin slew
   * - slow
     - 3.25 ns
     - 3.14 to 3.35 ns
     - 0.19 ns
     - 57 ps
   * - typ
     - 2.19 ns
     - 2.13 to 2.28 ns
     - 0.11 ns
     - 36 ps
   * - fast
     - 1.57 ns
     - 1.50 to 1.67 ns
     - 0.14 ns
     - 24 ps

Resets
------

``rst_n`` enters on the south. It is asserted asynchronously everywhere and
released through a ``reset_sync`` of two flops in the ``clk_core`` and
``rc_clk`` domains. Three soft-reset bits of the CONTROL register give the
path resets on ``clk_core``.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Source
     - Resets
   * - ``rst_core_n``
     - ``rst_n``, synchronized to ``clk_core``
     - the phase counter, the register map, the MBIST controller and every
       path reset below
   * - ``rc_rst_n``
     - ``rst_n`` or ``read_reset``, sequenced, asserted asynchronously,
       released by two ``rc_clk`` flops
     - ``rc_capture`` and the FIFO write side
   * - ``read_rst_n``
     - ``rst_core_n``, ``read_reset`` (sequenced), or the ``rc_clk`` side in
       reset
     - FIFO read side, PI, ECC buffer roles and flags, PO, output path
   * - ``write_rst_n``
     - ``rst_core_n`` or ``write_reset``, sequenced
     - ``ws_*`` and ``ld_output``
   * - ``wobble_rst_n``
     - ``rst_core_n`` or ``wobble_reset``
     - ``wobble_frontend``, ``wobble_pll``, ``adip_*``
   * - SPI domain
     - ``rst_n`` directly, and ``spi_csn`` for the bit counter
     - ``spi_shifter``

No port accepts a transfer while the logic behind it is in reset. The rules
for each reset alone are these.

- ``rst_n`` resets everything. The forwarded clocks stand high, every output
  holds its reset value, and the host must keep ``spi_csn`` high while
  ``rst_n`` is low.
- The read-path reset is sequenced so that the sector stream makes no
  transfer while its logic is in reset. When ``read_reset`` rises,
  ``so_valid`` goes low at its next launch phase, and a sector in flight is
  cut short there. The transfer decided at the ``clkout_host`` edge before
  that phase completes and is counted, and a byte the host did not take is
  withdrawn. Both sides of the path enter reset one core cycle later. Unlike
  the write path, it does not wait for the following ``clkout_host`` edge,
  because ``so_valid`` is already low at the pins and no transfer can
  follow. A request that finds ``so_valid`` low takes the same steps, so a
  host holding ``so_ready`` low can't delay the reset.
- The read-path reset then clears both sides of the FIFO together. It resets
  the ``rc_clk`` side asynchronously through that domain's synchronizer, and
  the ``clk_core`` side stays in reset until the synchronized status shows
  the ``rc_clk`` side in reset. A pending flag set on entry keeps the
  ``clk_core`` side in reset until that status has been seen, so a
  ``rc_clk`` that is slow (1x) or stopped can't let stale bytes in. With
  ``rc_clk`` stopped the read path stays in reset, and STATUS shows it.
  Bytes on the read channel are dropped while either side is in reset. The
  stream resumes with sector 0 of the next block that starts after release.
  The write and wobble paths go on undisturbed.
- The write-path reset is sequenced so that no host transfer is lost
  half-way. When ``write_reset`` rises, ``wr_ready`` goes low at its next
  launch phase. The reset asserts only after the following ``clkout_host``
  rising edge has passed with ``wr_ready`` low. Words accepted before that
  edge are discarded with the channel FIFO. ``ld_code`` goes to 0 (erase
  level) at its next launch phase, unless the probe is on. The read and
  wobble paths go on
  undisturbed.
- The wobble-path reset stops the NCO at its reset phase and clears the PLL
  and ADIP state. Wobble samples are ignored. With the NCO held the channel
  bits have no timing, so the write path's enable is dropped for the whole
  reset, from the cycle the CONTROL write lands, one edge before the NCO
  jumps to its reset phase. The write path then clears its pipeline and
  ``ld_code`` stays erase, as when ``write_enable`` falls, and it stops
  consuming words, so ``wr_ready`` falls once its FIFO is full. On release
  the enable returns with the NCO, as when ``write_enable`` rises. The read
  path goes on undisturbed.

Soft resets never touch the SPI shifter, the register map or the MBIST
controller. Each soft-reset bit is released by writing it 0. The write and
wobble paths leave reset on the next core cycle. The read path leaves reset
once the ``rc_clk`` side has been released by two ``rc_clk`` edges and that
has been synchronized into ``clk_core``. In ``test_mode`` every asynchronous
reset comes straight from ``rst_n`` through a bypass multiplexer after each
synchronizer, and the soft resets and ``spi_csn`` are blocked. ``rst_n`` is
held high in ``shift``, so a chain bit passing a synchronizer can't reset
anything.

Modes
-----

.. list-table:: Modes and case analysis
   :header-rows: 1
   :widths: 10 14 40 36

   * - Mode
     - ``clk_core``
     - Held by case analysis
     - Timed
   * - ``func``
     - 9.434 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 0
     - every functional path, all I/O budgets
   * - ``shift``
     - 50 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``rst_n`` 1
     - the four chains, scan ports, test clock multiplexers
   * - ``capture``
     - 50 ns
     - ``test_mode`` 1, ``scan_en`` 0, ``rst_n`` 1
     - every functional path on ``clk_core``, between the core, ``rc_clk``
       and ``spi_sck`` branches too, and every port at the tester's timing
   * - ``mbist``
     - 9.434 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST select 1
     - SRAM BIST ports at speed, SPI

The BIST select is set on the output of the MBIST controller's select
register, because no port carries it. ``rc_clk``, ``spi_sck`` and the
forwarded clocks are defined in ``func`` and ``mbist`` only. In ``func`` the
paths between the ``clk_core``, ``rc_clk`` and ``spi_sck`` branches are
crossings, bounded in delay and without a hold check. In a capture cycle the
same paths join flops of one clock whose branches arrive at different times,
so ``capture`` gives them setup and hold checks, and the flow repairs hold in
``capture`` beside the other modes.

ECC block and buffer map
------------------------

An ECC block is 208 rows by 182 bytes (37,856 bytes). Rows 0 to 191 are data
and rows 192 to 207 PO parity. Columns 0 to 171 are data and 172 to 181 PI
parity. The field is GF(256) with x^8+x^4+x^3+x^2+1 and alpha = 0x02.

- The PI codeword of row r is the sum of B[r][j] x^(181-j), with generator
  the product of (x + alpha^i) for i = 0 to 9.
- The PO codeword of column c is the sum of B[r][c] x^(207-r), with generator
  the product of (x + alpha^i) for i = 0 to 15.
- Bytes arrive in recording order. Recorded row k (0 to 207) is block row
  12(k div 13) + (k mod 13) when k mod 13 < 12, and block row 192 + (k div 13)
  otherwise, so each recording sector carries its PO row last. Bytes within a
  row arrive in order, and ``rc_sync`` marks byte 0 of recorded row 0.
- Data sector s is block rows 12s to 12s+11, columns 0 to 171, read row by
  row (2,064 bytes): ID (4), IED (2), CPR_MAI (6), main data (2,048) and EDC
  (4).

The scrambler key, the EDC polynomial and the sector stream's content are
given in the interface document, since the host sees them.

Each buffer holds one block in five macros. A row of 182 bytes takes 23 words
of 64 bits, the last with six bytes used. Word g of row r holds bytes 8g to
8g+7, byte 8g in bits 7:0. Its linear index is w = 23r + g, and it sits in
macro (w mod 5) at address (w div 5).

- A buffer holds 208 x 23 = 4,784 words. The last index is 4,783, so a macro
  holds at most 957 words of its 1,024.
- Words w, w+1 and w+2 are in three different macros. A column group of 4 to
  12 lanes spans at most three adjacent words of one row, so it is read in one
  cycle.
- Going down a column group adds 23 to w, which is 3 mod 5, so five rows in
  turn visit all five macros. The sweep leaves the other macros free for the
  other clients in every cycle.
- The 208 erasure flags of each buffer are flops.

Every request is decoded into a register stage (macro one-hot and address)
and arbitrated from those flops in the next cycle. The winners' enables,
addresses and write data are registered again in front of the macros.

- In the decoding buffer the order is sweep, PO write, PO read, drain read.
  The sweep is never refused. Writes go first, so that a read can't overtake
  an older write to the same word.
- PO write and PO read each have a one-entry slot. A PO grant means that the
  buffer has taken the request into its slot. It reaches a macro in the next
  cycle at the earliest, and waits in the slot while it loses its macro.
- A drain read is granted only in a cycle with no sweep or PO request and
  both PO slots empty. Drain and decode never use a buffer at the same time,
  so this order changes no outcome.
- In the filling buffer the order is fill write, PI write, PI read, with a
  one-entry slot each for PI write and PI read. A fill write is never
  refused. A PI write also waits for a fill write to any macro of its buffer,
  because the five macros share one write bus.
- The write bus register of a buffer loads on any write request to it,
  without waiting for the grant, and the registered enables decide what is
  written.

The read path into a consumer is the request stage, the macro input
registers, the SRAM read, a read register per macro in its channel, the
five-way bank multiplexer and a register at the consumer. A sweep read
requested in cycle t, or a drain read granted in cycle t, is usable in cycle
t+5. A PO or PI read is usable five cycles after its grant, or later when it
waits in its slot.

The buffers swap roles per block. One fills (bytes from the FIFO and PI
write-back) while the other decodes (PO sweep and write-back) and then drains
to the sector stream. Decode and drain are sequential, and a decode starts
only when no buffer is decoding or draining, so a full buffer waits for the
other buffer's drain to end. A block fills only a buffer whose drain has
ended. When a block starts (``rc_sync``)
and no buffer has fully drained, the whole incoming block is dropped, the
sticky overrun flag is set and the dropped-block count is incremented. The
block sequence number advances for every block, delivered or dropped, so the
host finds a gap in BLOCK_SEQUENCE.

Throughput and latency
----------------------

.. list-table:: Budgets at 8x
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Core cycles
     - Derivation
   * - Block time
     - about 313,000
     - 16 sectors of 26 frames of 1,488 channel bits (619,008 bits) at
       209.25 Mbit/s is 2.96 ms
   * - Byte rate on the read channel
     - 8.3 a byte
     - 37,856 bytes in one block time, 12.8 MB/s, within 14 MHz
   * - PO syndrome sweep
     - 9,568
     - 208 x ceil(182/4), one row of a column group a cycle
   * - Host drain
     - 131,072
     - 16 x 2,048 bytes at one byte a ``clkout_host`` cycle (4 core cycles)
   * - Block latency limit
     - 200,000
     - last byte in to last user byte out, worst-case correctable block
   * - Left for sweep, key equations, write-back, start-up
     - about 65,000
     - 200,000 less the drain, less the PI finish of the last row and the
       descrambler and EDC start-up
   * - Wobble latency
     - 6 (limit 8)
     - wobble sample input register to laser-code output register

A sweep at other lane counts takes 208 x ceil(182/``PO_LANES``) cycles: 6,448
at 6 lanes, 4,784 at 8 and 3,328 at 12. The key equation and correction of
column group k must finish within the 208 cycles of group k+1's sweep for
every block whose errors lie in its 1 to 16 flagged rows, which at 4 lanes
is 52 cycles a column. One key equation with the full Berlekamp-Massey pass
(52 - 2k cycles a column with k flagged rows) and one Chien and Forney unit
meet that at 4 lanes.

Above 4 lanes a column gets 208/``PO_LANES`` cycles (26 at 8 lanes, 17.3 at
12), and the design changes in three steps, each only where it is needed:

- Above 4 lanes the key equation ends the pass after its first step when
  the Forney syndromes T_f to T_15 are all zero. Every discrepancy is then
  zero, and Lambda = 1 with length 0 is exactly the full pass's result, so
  such a column takes about 22 cycles.
- Above 8 lanes a second key equation and Chien/Forney pair takes a column
  from the hold bank whenever the first pair is busy. Both feed the one
  correction queue and the status counts.
- Above 8 lanes corrections are also written back a word at a time. Each
  pair sends an erasure column's corrections from row 207 down and the merge
  takes the higher row first, so the pairs fall into step, and corrections
  to the same word share one entry under a byte mask. At 12 lanes with 16
  flagged rows a block then needs 1,440 read-modify-writes instead of 2,880.

At 4 lanes the RTL elaborates as before, and synthesis gives the same
netlist as before these steps, byte for byte. Synthesized alone at 12 lanes,
``po_corrector`` grows from about 39,000 cells to 65,500 (the second pair
and the 72-bit write-back entries). The decode then ends less than one group's
sweep after the last sweep read (78 cycles in the workload run). The erasure
locator is common to all columns and is built once per block, in about 246
cycles while the sweep starts. Blocks with errors outside the flagged rows
need a Chien search per column and stall the sweep, and the PO unit
testbench measured at most 13,287 decode cycles for them at 4 lanes.

Corrections wait in a queue of four behind the Chien search and Forney
stage, and the corrector issues the read of any queued correction whose
macro the sweep will not read in the next cycle. Up to eight corrections can
be read and not yet written. Issued strictly in order, the corrections of the
worst-case block would lose their macro to the sweep one after another,
because erasure rows 13 apart put each correction's word one macro on from
the last.

At 4 lanes the top-level workload run measures the worst-case correctable
block at 9,568 sweep cycles and 9,646 cycles from decode start to decode
end, 9,699 cycles from the last byte in to the first byte out and a block
latency of 140,767 cycles against the limit of 200,000. The PI unit
testbench measured at most 82 cycles from the last byte to the end of the
last row's correction.

A buffer is busy for decode and drain, about 141,000 cycles, against a block
time of about 313,000. The host can therefore hold ``so_ready`` low for about
172,000 core cycles (1.6 ms) in each block time at 8x before a block is
dropped.

The wobble path is fixed at six core cycles, because the capture on phase 2
is followed by the launch on phase 0 exactly six edges later.

.. list-table:: Wobble pipeline (edge 0 is the capture of ``wb_data``)
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Register loaded
   * - 0
     - ``wb_data`` input register
   * - 1
     - DC removal output
   * - 2
     - band-pass output
   * - 3
     - phase detector
   * - 4
     - loop filter
   * - 5
     - NCO phase
   * - 6
     - ``ld_code`` output register (launch phase)

Every stage loads on every core cycle, and samples carry a valid bit. Firmware
calibrates this delay once as a constant, so it must not change with speed,
mode or lane count.

Write timing and edge resolution
--------------------------------

``ld_code`` carries a two-bit level for each eighth of the ``clkout_ld``
period, so a slot is half a core cycle (4.717 ns) and fixed in time. Slot
edges follow the NCO phase. The level of a slot is the strategy waveform
sampled at the NCO phase of that slot, truncated to eighths of a channel bit
(T). The edge resolution is therefore one slot, and its size in T grows with
speed.

.. list-table:: Edge resolution
   :header-rows: 1
   :widths: 14 20 22 44

   * - Speed
     - T
     - Slot in T
     - What the strategy table can express
   * - 1x
     - 38.2 ns
     - 0.12 (about T/8)
     - every field at its full T/8 step
   * - 2.4x
     - 15.9 ns
     - 0.30
     - edges to about T/3
   * - 4x
     - 9.56 ns
     - 0.49
     - edges to about T/2
   * - 8x
     - 4.78 ns
     - 0.99
     - one level per channel bit, sampled at a slowly drifting point in the
       bit

At 8x the table can express only whole channel bits. A first pulse delay or
width, a multipulse width or a cooling time that is not a whole number of T
shows in a slot only when the slot's sampling point falls inside it. The
multipulse width field is at most 7/8 T, so at 8x a multipulse train appears
only at those sampling points, and a strategy for 8x should use no
multipulses.

The slot grid and the channel-bit grid also slip against each other. A slot
is 1.3% shorter than T at 8x, so one channel bit in about 77 maps to two
slots. A mark that spans a slip gets one slot more, and a 3T mark then lasts
four slots (18.9 ns against 14.3 ns). This is an open case of the design
review. We keep the slot code, because the laser driver samples on
``clkout_ld``, and a code on the channel-bit grid would need a forwarded
channel-bit clock of 209 MHz at 8x.

A code that lists edges in place of slots does not fit either. An edge needs
its time within the period on a T/16 grid and its new level, which is 7 + 2
bits at 8x, so a 16-bit word carries one edge. The count below takes the
reset strategy of the interface document (a first pulse from T/8 to 7T/8,
pulses of T/2 at each following T, 1 T of cooling) and counts every level
change in the worst placement of one ``clkout_ld`` period.

.. list-table:: Edges in one 37.7 ns period against one 16-bit word
   :header-rows: 1
   :widths: 9 11 12 12 14 14 14 14

   * - Speed
     - T
     - Channel bits
     - Run boundaries
     - Edges, 3T marks and spaces
     - Edges in a multipulse train
     - Bits needed at 9 an edge
     - Fits in 16 bits
   * - 1x
     - 38.2 ns
     - 0.99
     - 1
     - 3
     - 2
     - 27
     - no
   * - 2.4x
     - 15.9 ns
     - 2.37
     - 1
     - 4
     - 5
     - 45
     - no
   * - 4x
     - 9.56 ns
     - 3.95
     - 2
     - 4
     - 8
     - 72
     - no
   * - 8x
     - 4.78 ns
     - 7.9
     - 3
     - 8
     - 16
     - 144
     - no

The first pulse alone puts three level changes (to bottom, to write, to
cooling) inside 7/8 T, so with the reset strategy the word is short at every
speed. At 1x the time field needs only 4 bits, and two changes of 6 bits
fit, which is still one short of that first pulse. If each run boundary were
a single edge, one word a period would be enough at 1x and 2.4x but not at
4x and 8x, and the multipulses of marks of 4T and longer break it at 2.4x as
well. A driver that is sent times in fractions of T must also be told T,
which follows the NCO from 4.78 to 38.2 ns and which no pin carries.

The specification fixes the laser codes as system-synchronous at 26.5 MHz,
the pad count at 92 and the multipulse strategy on chip, and these
requirements conflict. The slot code's slots grow to about one T at 8x, and
an edge list falls short by the count above, so no code within them carries
the strategy's edges at every speed. We keep the slot code and state its
edge error at each speed instead. A slot carries the level of the eighth of T
that its NCO phase falls in (interface document, Laser codes), so an edge
lies up to half a slot from its NCO-timed time, which is NCO_FREQ/2^29 T:
0.062 T at 1x, 0.148 T at 2.4x, 0.247 T at 4x (0x01F96E52) and 0.494 T at 8x
(0x0FCB7290). A bench run measures every laser edge
against its ideal NCO-timed time at 1x, 2.4x, 4x and 8x and prints the worst
error in T as ``FIGURE laser_edge_error_T_<speed>``, and an error above T/16
at any speed is a listed miss. No figure from that run is given here.

Pinout
------

Every signal passes a kit I/O cell: ``sg13g2_IOPadIn`` for inputs,
``sg13g2_IOPadOut16mA`` for outputs and ``sg13g2_IOPadOut30mA`` for the three
forwarded clocks. Core supply enters through six ``sg13g2_IOPadVdd`` and six
``sg13g2_IOPadVss``, one pair each on west and east and two pairs each on
north and south. One ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` pair on
the west and one on the east feed the pad ring, because most outputs switch on
those sides.

.. list-table:: Pads by side
   :header-rows: 1
   :widths: 10 50 14 14 12

   * - Side
     - Signals
     - Signal pads
     - Supply pads
     - Total
   * - West
     - ``wb_data[9:0]``, ``clkout_adc``, ``rc_clk``, ``rc_data[7:0]``,
       ``rc_valid``, ``rc_sync``
     - 22
     - 4
     - 26
   * - East
     - ``ld_code[15:0]``, ``clkout_ld``, ``so_data[7:0]``, ``so_valid``,
       ``so_ready``
     - 27
     - 4
     - 31
   * - North
     - ``wr_data[7:0]``, ``wr_valid``, ``wr_ready``, ``clkout_host``,
       ``spi_sck``, ``spi_csn``, ``spi_mosi``, ``spi_miso``
     - 15
     - 4
     - 19
   * - South
     - ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - 12
     - 4
     - 16
   * - All
     -
     - 76
     - 16
     - 92

The floorplan script sets the exact order. Along each side the pads follow
the data flow, so that each interface is contiguous, its forwarded clock sits
in or beside its group, and the supply pads are spread along the side.

- West, from north to south: the wobble ADC group (``wb_data`` and
  ``clkout_adc``) opposite the wobble front end, then the read-channel group
  with ``rc_clk`` in its middle, opposite ``rc_capture`` and the PI decoder.
- East, from north to south: the laser-driver group (``ld_code`` and
  ``clkout_ld``) at the north end, where the wobble-to-laser path arrives from
  the north band, then the sector stream opposite the output strip.
- North, from west to east: SPI above the register map, then the host write
  words, with ``clkout_host`` at the east end near the sector stream, which is
  on the same clock.
- South: ``clk_core`` at the middle of the side below the spine, where the
  clock tree starts, ``rst_n``, ``test_mode`` and ``scan_en`` beside it, and
  the scan ports in pairs toward the corners.

Floorplan
---------

The outline is fixed at RTL freeze from the synthesized scan netlist at the
starting utilization of 52%, or by the pad ring where that is larger. The
plan figures below are the estimate until then.

.. list-table:: Outline estimate
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Derivation
   * - Macros
     - 2.64 mm2
     - 10 x 784.48 um x 336.46 um
   * - Cells
     - 0.72 mm2
     - 7,000 scan flops at 64 um2 and 27,000 others at about 10 um2
   * - Core
     - 2.54 mm square
     - (2.64 + 0.72) mm2 at 52% is 6.46 mm2
   * - Die
     - 3.24 mm square
     - core plus 350 um a side: 70 um bond pad, 70 um seal-ring offset,
       180 um I/O row and 30 um for the core ring
   * - Pad-limited die
     - 3.24 mm
     - 31 pads of 80 um on the east, 120 um clearance and 320 um a side for
       bond pad, seal ring and I/O row, so at the plan figure the core and
       the pad ring set the same die

The clock tree and timing repair will add 15 to 20% to the cell area, which
the 48% of the core left free absorbs.

The first synthesis of the whole RTL has 77,833 logic cells and 9,404 flops,
against the estimate of 34,000 cells, and the PO decoder alone has about
31,000. With 1.31 mm2 of cells (flops counted as scan flops) and 2.64 mm2 of
macros at 52% it gives a core of 2.755 mm and a die of 3.456 mm. The outline
at freeze will therefore be larger than the plan figure, and is taken from
the scan netlist then.

The macros fill most of the core and block Metal1 to Metal4. Signals route on
Metal1 to Metal5, and Metal5 runs east-west, so a signal can cross the macro
field east-west on Metal5 but never north-south.

::

   +--------------------------------------------------------------+
   | north band: SPI, host words, write strategy, register map    |
   +--------+-------------------+-------+-------------------+-----+
   | west   | buffer 0          | spine | buffer 1          | east|
   | wobble | 5 macros stacked  | bank  | 5 macros stacked  | so  |
   | ADIP   | pin edges facing  | mux   | pin edges facing  | EDC |
   | rc, PI | 3 channels        | PO    | 3 channels        | ld  |
   |        |                   | MBIST |                   |     |
   +--------+-------------------+-------+-------------------+-----+
   | south band: clock, reset, phase counter, scan ports          |
   +--------------------------------------------------------------+

- Each column stacks five macros with their long edges east-west. Their 350
  signal pins are on Metal2 along one long edge, so pairs are mirrored to face
  a shared channel of 160 um, and back edges abut with a gap for the grid.
  Five macros of 336.46 um and three channels make a column about 2.18 mm
  tall. A first global route with 120 um channels overflowed where the two
  facing pin rows meet (the first routing run in runs/).
- A channel carries the buffer's shared write bus, the read buses of the
  macros facing it and the BIST controls, on about half of its Metal3 and
  Metal5 tracks. The read registers of each macro are placed in its channel.
- The spine between the columns carries the PO decoder, the bank multiplexers
  and the MBIST controller, and gives the north-south routes that the macros
  block.
- The wobble-to-laser path runs from the west strip through the north band to
  the east, with its pipeline registers placed along the band.
- Soft blockages keep the placer out of the channel mouths.
- The interface registers of the 26.5 MHz ports are placed at their pads.
  The netlist has one forwarded-clock register for all three clock pads (see
  the clocking section), so it can't sit beside each of them.

The flow finds the macros by cell master and the pads by port name, and the
design is flat, so no flat-timing script across a hierarchy is needed.

Power grid
----------

The core supply enters through the twelve core supply pads, six
``sg13g2_IOPadVdd`` and six ``sg13g2_IOPadVss``. A ring of both nets on
TopMetal1 and TopMetal2 lies between the pad ring and the core, with a
TopMetal2 stub to each supply pad. Over the core, TopMetal1 straps run
north-south and TopMetal2 straps east-west, and via stacks take each
TopMetal1 strap down to the Metal1 rails of its net. Over the SRAMs, Metal5
straps cross the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and join the TopMetal1 straps above them. ``VDDARRAY!`` is tied to
the core VDD.

.. list-table:: Grid as built
   :header-rows: 1
   :widths: 16 26 10 14 34

   * - Part
     - Layer
     - Width
     - Pitch per net
     - Placement
   * - Ring
     - TopMetal1 west and east, TopMetal2 north and south
     - 8 um
     - one ring
     - 2 um from the core edge, 5 um between the nets (the kit's TM2.bR
       asks 5 um beside a TopMetal2 line wider than 5 um)
   * - Core straps
     - TopMetal1 north-south
     - 4 um
     - 60 um
     - VDD and VSS alternate every 30 um
   * - Core straps
     - TopMetal2 east-west
     - 4 um
     - 60 um
     - VDD and VSS alternate every 30 um
   * - Rails
     - Metal1 along the rows
     - 0.44 um
     - 7.56 um
     - on every row edge, as wide as the cells' own rails
   * - Macro straps
     - Metal5 east-west over each SRAM
     - 2.18 um
     - 23.94 um
     - 13 a net on each SRAM, 17.6 um free along both long edges, VDD
       11.76 um above VSS

The vias are stacks from Metal1 to TopMetal1 wherever a rail crosses a
TopMetal1 strap of its net (ten Via1 cuts on a 4 um by 0.44 um landing),
TopVia2 arrays where TopMetal1 and TopMetal2 straps cross, Via4 where a macro
strap crosses an SRAM pin, and TopVia1 where it passes under a TopMetal1
strap.

Sizes
~~~~~

We size the grid for static drop and then check current density on it. The
grid was sized on the third pass, whose decode phase drew 104.7 mW, which is
87 mA a net at 1.2 V and 109 mA at 1.25 times. Release 1.0 draws 97.3 mW in
the same window, 12.8 mW of it in the pad cells (81 mA a net at 1.2 V, all
charged to the core grid).

- Each pad carries about 18 mA of that at 1.25 times, and the 8 um ring can
  carry 84 mA (TopMetal1) and 90 mA (TopMetal2) at 70% of its DC limit.
- A TopMetal1 strap feeds a column 60 um wide, about 2.4 mA at 1.25 times
  against 42 mA at 70% of its limit. Width and pitch are set by drop. The
  grid keeps the static drop at 0.64% of VDD and 0.57% of VSS on the third
  pass and at 0.49% and 0.47% on release 1.0 (0.61% at 1.25 times), against
  the limit of 1.6% at the workload's power.
- The pitch is kept at 60 um because every via stack blocks Metal2 to Metal4
  for the strap's width, every 7.56 um along it. The two nets' stacks take
  about 15% of the vertical tracks.
- A rail is fed at every TopMetal1 strap of its net, every 60 um. Its limit at
  70% is 0.31 mA, and the most that any rail carries on the third pass is
  0.13 mA (a ratio of 0.54 at 1.25 times), beside a stack at the mouth of the
  west column's channel.
- An SRAM draws 0.72 mW at the decode phase. In MBIST one macro runs at a
  time at about 10.7 mW, which gives 0.9 mA a strap at 1.25 times against
  3.05 mA for a 2.18 um Metal5 strap at 70%.

Macro straps and the Metal5 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Metal5 is the only free layer over the SRAMs. The global router gives it no
capacity there (its Metal5 resources did not change when the straps did), but
its routing cells along a macro edge reach over the macro, and the detailed
router uses the Metal5 tracks between the pin row and the nearest strap to
take pin nets along the edge. The first grid put the nearest strap 5 um from
each long edge, which left 12 or 13 tracks. On the third pass two ``dout``
nets of the west column's second SRAM (``u_buf0_ram1``, whose pins face the
channel above it) already run in that band with wrong-way jogs. The first full
pass ended detailed routing with 15 Metal5 shorts across the straps of that
macro, and the second with 10 beside the west column. We take the crowded band
as their cause. The third pass itself routed the old straps without a short,
with less traffic.

- 13 straps a net leave 17.6 um (about 40 tracks) free along both long edges,
  since the pin edge is south in R0 and north in MX. The VDD strap nearest the
  pin edge still crosses the short ``VDD!`` pins there, which reach 38.8 um
  into the macro, and every supply pin of the ten SRAMs has a Via4.
- A strap blocks every track whose centre is less than 0.34 um from its edge
  (half the 0.2 um wire plus the 0.24 um spacing to a wide wire). The first
  grid's 2 um straps at 24 um pitch with VDD 12 um above VSS fell at a
  different phase to the 0.42 um tracks each time, and blocked six or seven
  tracks while covering four or five. Each strap is now 2.18 um wide with its
  lower edge 0.38 um above one track and its upper edge 0.04 um above the
  sixth, so it blocks exactly the six tracks under it, and pitch and VDD step
  are whole tracks (57 and 28).
- Both hold while the SRAMs sit on rows, whose edges lie on Metal5 tracks.
  The PDN stage counts for every Metal5 strap the blocked tracks outside it
  and its distance to the SRAM's long edges, and stops on a blocked track or
  a strap within 17.5 um of an edge. It passes with 260 straps. The old
  settings stop it at 480 tracks and 40 straps.
- The strap ends stay inside the macro outline, so no strap reaches into a
  channel or halo.

The third pass's netlist, built again with this grid and the Metal5 port
pins, routed to 0 violations in the same iterations as the third pass, and
sign-off's routing group passes on it with no short and no net above Metal5. Its static drop is 0.64% of VDD
and 0.57% of VSS, as before.

Limits and checks
~~~~~~~~~~~~~~~~~

Peak power is an 8x read in which a worst-case correctable block decodes while
the other buffer fills and the host drains. The sustained testbench run gives
its activity.

- Static IR drop is limited to 2% per rail at 1.25 times peak power. Drop is
  linear in current, so the limit at the workload's own power is 2% / 1.25 =
  1.6%, and that is the figure the sign-off holds.
- Core supply current density is limited to 70% of the technology LEF's DC
  limit at 1.25 times peak power, which is 56% at the workload's power. Our
  own script checks it on the sign-off's solution of the routed grid.
- The design is flat, so the whole 2% belongs to this level.

The 40,000-cycle window that defines peak power holds the whole decode and the
start of the drain, and its average dilutes the decode phase. IR drop and
current density are therefore checked with the decode phase's own activity
window (the other buffer filling), and the 40,000-cycle figure is reported
beside it for throughput. The SRAM power comes from the kit's Liberty, which
has no internal grid, so drop inside the macros is not included.

The solver joins the pin shapes of each cell at one terminal node. Where a
cell sits on a rail, part of the rail's current therefore takes a short Metal1
link from the rail into one of the cell's pin fingers, through the terminal
nodes of the cells there, and back to the rail further on. No grid shape holds
such a link, so the script judges it at Metal1's minimum width of 0.16 um, and
these links give the highest ratios. On the first full pass 12 segments at
that width were over the limit (worst 1.20, 0.108 mA). On the third pass none
is, and the worst is such a link (0.959, 0.086 mA into an ``o21ai_1`` whose
own supply current is 0.08 uA). In the layout that current stays in the rail.
A trial with 2 um TopMetal1 straps every 30 um moved the worst link only from
0.943 to 0.918, because the link carries the rail's current and not a cell's,
so the grid is not changed for it.

Power recovery
--------------

Release 1.3 drew 97.2 mW in the decode window of the workload run at typical, and the goal is
80.0 mW in the same window, run and corner, with no change of function or of the cycle
behaviour at any port. The breakdown of release 1.3 (runs/power_breakdown.rst) puts 69.1 mW in
the clock tree and the registers. Every unit had one gate, open whenever the unit was busy, so
in the decode window the PO corrector's 4,270 registers and the buffer control's 1,453 were
clocked in over 99% of cycles while fewer than 8% of their register-cycles loaded a new value.
Below each head sat a ``buf_16`` driver and ``buf_8`` last-level buffers whatever their load,
and these drew 24.4 mW, more than the register clock pins. Release 1.4 changes both.

Bank gates
~~~~~~~~~~

Banks that load in under 2% of the window's cycles get a gate of their own. Each gate below
cites its bank's row of the breakdown.

.. list-table:: Bank gates (release 1.4)
   :header-rows: 1
   :widths: 30 10 12 48

   * - Gate
     - Registers
     - Loaded (1.3)
     - Enable, besides the unit's own
   * - ``u_po_syndrome.g_hold[n].u_hold_gate``, one a lane
     - 4 x 128
     - 0.006
     - ``lane_last[n] || hold_shift[n]``
   * - ``u_po_key_equation.u_psi_gate``
     - 136
     - 0
     - ``state == BmEnd || psi_step``
   * - ``u_po_key_equation.u_locator_gate`` (``locator``, ``previous``)
     - 136
     - 0
     - ``state == BmStart || locator_update``
   * - ``u_po_key_equation.u_window_gate``
     - 72
     - 0
     - ``state == BmStart || state == BmEnd || window_update``
   * - ``u_po_chien_forney.u_block_slot_gate`` (``block_point``, ``block_row``)
     - 256
     - 0.0004
     - ``slot_pending``
   * - ``u_po_chien_forney.u_block_coefficient_gate``
     - 128
     - 0.0004
     - ``invert_write``
   * - ``u_po_chien_forney.u_root_slot_gate`` (``root_point``, ``root_row``)
     - 256
     - 0
     - ``pick_valid``
   * - ``u_po_chien_forney.u_root_coefficient_gate``
     - 128
     - 0
     - ``pick_valid || root_rotate``
   * - ``u_po_chien_forney.u_stage_gate`` (``stage_row``, ``stage_value``)
     - 240
     - 0, 0.010
     - ``stage_capture``
   * - ``u_ecc_buffer.gen_flags[b].u_flags_gate``, one a buffer
     - 2 x 208
     - 0
     - ``flags_clear[b] || (flag_pending && flag_pending_buffer == b)``

Every bank gate follows the same rules.

- Its clock is ``clk_core`` itself, the clock of the unit's own gate, so the tree script copies
  it as a head at the common depth. No gate hangs below another gate.
- Its enable is the unit gate's enable AND the bank's load condition. The load terms are flops
  or one to three levels of logic of flops. The PO corrector's unit enable is one OR3 of
  flops, and the buffer control's about four levels.
- The bank has no hold multiplexer. Its D takes the new value in every cycle, and the gate
  opens exactly when the bank loads, so a gate held open corrupts the bank. The erasure flags
  take ``erasure_flags | (1 << flag_pending_row)`` unless cleared.
- An assertion beside each gate states the load condition, where it can in the unit's own
  terms (``state == Product && count <= 8`` for ``psi_step``), so that a change of any load
  term fails it in the bench runs.
- The asynchronous reset still reaches every register, and every gate is closed after reset.
  Synchronizer flops are never gated. ``scan_en`` opens every gate in shift, and in capture each
  gate follows its scan-loaded enable flops.

The hold lanes have a gate each, because a take shifts only the lanes that still hold columns.
They are generated over ``PO_LANES``. At four lanes the 14 gates hold 2,280 registers, of
which about 2,230 are held off in an average decode cycle.

Left on their unit's gate are banks that load in most cycles (the syndrome accumulators, the
key equation's syndrome and factor, the Chien coefficients), banks that rely on a clear that
is not among their load terms (``erasure_poly``, ``forney`` and the Chien accumulator, which
would need flops that anticipate the clear by a cycle), banks whose load comes through about
eight levels of evaluation logic (the Chien terms), and small or many-condition banks (the
correction ring and queue, the buffer control's request, read-data and fill registers). The PI
decoder keeps its one gate, which already holds it off in 72% of the window.

Tree below the heads
~~~~~~~~~~~~~~~~~~~~

Each driver below a head and its last-level buffers are sized to their load. A group's
last-level buffers take one size, the smallest of ``buf_2``, ``buf_4`` and ``buf_8`` whose
output transition at typical stays within 80 ps at the heaviest leaf's load (pin capacitance
plus the clock wire over the pins' half-perimeter). The driver is then the smallest of
``buf_4``, ``buf_8`` and ``buf_16`` by the same rule. One size a group keeps the spread below a
head to what the loads give. Two kinds of group keep ``buf_16`` and ``buf_8``:

- the port groups, whose registers carry the port budgets and the port-skew figures;
- groups with a register that launches into a port register, so that the port paths keep
  their launch clock (the worst setup path of release 1.3 runs from ``strategy[129]`` into
  ``ld_code[10]``).

A group that clocks an SRAM keeps its ``buf_16`` driver, because the macro's clock pin moves
up to it, and sizes its last level. The balancing step never pads a head that clocks an SRAM,
so that the macro stays ahead of the registers that capture its read data. In a routed trial
with the whole SRAM group kept and padded, the macro's clock came 0.28 ns after its read-data
register's and one read path missed setup by 0.017 ns (runs/power_route_trial.rst).

The top tree serves up to 512 heads with seven levels below a fanout of four. One more head
would add an eighth level of 256 ``buf_16``, about 7 mW, so the tree stage stops above 512
heads. It also stops if any register clock pin is not exactly three cells below a head.

Judging before routing
~~~~~~~~~~~~~~~~~~~~~~

Each change is judged by the same breakdown at placement and after the tree, before any
detailed route. ``make stage-power STAGE=3_place`` or ``STAGE=4_cts`` runs sign-off's power
run on the stage's database for the activity of its netlist (the run then stops at
extraction, which finds no routed net) and the breakdown on placement parasitics. Release
1.3's own databases, judged the same way, are the reference. The figures are in
runs/power_recovery.rst.

Scan
----

Every flop is a scan flop. The flow stitches four chains by placement and
balances them to within one flop, as the reference "Chip DFT simulation:
scan chains and ATPG test in detail" recommends in its section "Scan chain
structure and principle", under the scan chain connection rules. The 16
synchronizer first stages are each stitched just ahead of their own next stage,
and the split counts them with it, so the chains still differ by at most one. That section
allows chains to differ by up to 10%, and we hold them closer. The first
synthesis at 4 PO lanes has 9,542 flops, so a chain holds 2,385 or 2,386,
somewhat above the 1,000 to 2,000 flops that the same rules suggest, and one
load takes 119 us at 20 MHz.

- ``scan_in[3:0]`` and ``scan_out[3:0]`` are on the south. ``scan_out`` is
  tied 0 in the RTL, and the flow connects each bit to the last flop of its
  chain, so ``scan_out`` follows that flop in every mode.
- In ``shift`` the ``rc_clk`` and ``spi_sck`` flops shift on ``clk_core``
  through the test clock multiplexers, and the clock gates are open through
  their test enable.
- The ``rc_clk`` and ``spi_sck`` flops sit on trees of their own behind the
  test clock multiplexers, so their arrival in ``shift`` differs from that of
  the core tree. Each chain takes the flops of such a branch in one run, and
  where it passes between branches from one rising-edge flop to another, a
  lockup latch (``sg13g2_dllrq_1``, open while the launching flop's clock is
  low) holds the data for half a shift cycle. The frozen RTL's chains cross
  branches eight times and get eight latches. A falling-edge flop on either
  side already gives the half cycle, and gets no latch.
- No chain ends on a synchronizer's first stage. The chains are stitched
  after global placement, and a check traces them from the scan pads, through
  buffers and lockup latches, and fails where a crossing between rising-edge
  flops has no latch.
- The scan shift simulation runs every chain on the final netlist with a
  pattern that puts 0 and 1 through every synchronizer stage. On the placed
  netlist it passes all four chains, with 0 and 1 through all 30
  synchronizer stages. The final-netlist run is still to come.

MBIST
-----

``mbist_controller`` runs march C- through the BIST ports on one macro at a
time: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). A pass
is 10 operations over 1,024 addresses, 10,240 cycles, so the ten macros take
about 102,400 cycles (0.97 ms) with a few cycles between macros. All ten at
once would draw about 107 mW in the macros, ten times the decode peak at which
the grid is checked, so an assertion holds that at most one macro's BIST memory
enable is high in any cycle.

- SPI starts it with MBIST_CONTROL, which is accepted only while the read path
  is in reset and MBIST is idle. Otherwise the write is ignored.
- The wrapper builds A_BIST_DIN and A_BIST_BM from one background bit, since
  march C- uses solid backgrounds, and compares A_DOUT with the expected
  background one cycle after each BIST read. Each wrapper holds a sticky fail
  flag.
- The wrapper holds A_MEN and A_BIST_MEN low for one cycle on either side of
  a change of A_BIST_EN, and one gated clock drives both A_CLK and
  A_BIST_CLK, since the Liberty times A_DOUT from A_CLK only.
- STATUS shows running and done, MBIST_PASS and MBIST_FAIL give a bit per
  macro.

A final-netlist simulation shows every SRAM passing, and a planted stuck bit
in the SRAM model shows a fail.

Verification plan
-----------------

This plan and the reference model in ``model/`` come before the RTL. The
self-checking top-level testbench is written from this plan and the interface
document by someone other than the RTL's authors. It drives the ports only and
reads the registers over SPI.

The reference model is in Python. It builds sectors and blocks (PO over the
data columns, then PI over all 208 rows), puts them in recording order and
decodes them as the chip must, with PI errors-only, PO with the PI flags as
erasures (errors-only above 16 flags), descrambling and the EDC check. It also
gives ADIP words and the strategy slot code for a given NCO phase. A script
writes the test inputs in ``tests/cases/`` and stops when a block does not
give the status it was built for.

.. list-table:: Test blocks
   :header-rows: 1
   :widths: 22 78

   * - Block
     - Content and expected status
   * - worst
     - 16 rows PI can't correct, one every 13 rows, and 40 rows with 1 to 5
       errors. PI_ERASURES 16, PO_FAILED 0, EDC_FAIL 0.
   * - clean
     - 30 rows with 1 to 5 errors, all corrected by PI
   * - PO failure
     - 4 rows PI can't correct and 7 rows carrying a PI codeword that PI
       can't see, so columns 106 to 110 have 2e+f = 18. PO_FAILED 5,
       PI_ERASURES 4, EDC_FAIL 0x4F35.
   * - many PI failures
     - 20 flagged rows, so PO decodes errors-only. Columns 0 to 9 fail.
       PO_FAILED 10, PI_ERASURES 20, EDC_FAIL 0x003F.

Each run is self-checking and drives the ports only. In every run the
testbench also checks that the three forwarded clocks are equal with a period
of four core cycles, that ``so_data``, ``so_valid``, ``wr_ready`` and
``ld_code`` change only at the core edge after a forwarded clock rises, and
that outputs hold their reset values while ``rst_n`` is low.

The testbench drives each input only inside its budget, so that a capture at
the wrong phase or edge reads wrong data.

- ``wb_data``, ``wr_data``, ``wr_valid`` and ``so_ready`` carry their value
  from 18.87 ns (50% of 37.736 ns) after the forwarded clock rises up to the
  next rising edge, and a random value before.
- ``rc_clk`` is high for 40% of its period. ``rc_data``, ``rc_valid`` and
  ``rc_sync`` are random while it is high and carry the byte from its
  falling edge, 40% of the period after the rising edge.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - workload
     - The worst block is preloaded at 14 MHz and a clean block follows at
       once, while the host drains with ``so_ready`` high and the 8x wobble
       runs with ADIP. Every byte of the worst block against the model, and
       its status. Prints po_sweep_cycles and block_latency_cycles, and marks
       the decode and the 40,000-cycle window for power. Fails when the
       sweep takes more than 9,568 cycles or the block latency exceeds
       200,000.
   * - errors
     - The PO failure block, then the many-failures block, every byte and the
       status of each after its drain. No read byte is dropped at the FIFO
       across the block boundaries at 14 MHz.
   * - backpressure
     - ``so_ready`` held low over four blocks, of which the third must be
       dropped. Overrun and DROPPED_BLOCKS, the overrun clear, BLOCK_SEQUENCE
       with its gap, and the bytes of the delivered blocks.
   * - adip
     - 8x wobble with ADIP units, four words with 0 to 3 bad nibbles,
       ADIP_STATUS and ADIP data. Unit 13 of every word carries one wobble of
       the wrong sign at 1.5 times the amplitude.
   * - strategy
     - Every slot of every code at 1x, across a change from 1x to 8x, and at
       8x, against the model's slot code for a stream with every run length
       3T to 14T for marks and spaces. Underrun and run-length status stay 0.
       Then 2T marks and spaces and an empty FIFO set both bits, writing 0
       leaves them, and writing 1 clears each alone.
   * - mbist
     - A start refused with the read path running, a read-path reset in
       mid-block with write and wobble traffic, MBIST over SPI with all
       macros passing, a release in mid-traffic, then a clean block
   * - resets
     - ``rst_n`` at each divider phase in traffic with an SPI frame in the
       first core cycle after release. 1 ns after ``rst_n`` falls the
       forwarded clocks are high and ``so_valid``, ``wr_ready``, ``ld_code``
       and ``spi_miso`` are 0. Each soft reset at each phase, with a
       transfer or frame right after release. The read-path reset at 14 MHz,
       at the 1x byte rate, with ``rc_clk`` stopped, and in mid-drain with
       the CONTROL write landing at each of the four divider phases. There
       ``so_valid`` is low at the second ``clkout_host`` edge after the
       write lands, and at most one byte transfers after it.
   * - spi
     - The first frame after ``rst_n``, reset values, writes read back with
       ``spi_csn`` rising 25 ns after the last edge, writes to read-only
       registers ignored, the first frame after each soft reset at four
       offsets of ``spi_sck`` against the core clock
   * - latency
     - An impulse on ``wb_data`` with the probe on and the NCO stopped.
       Prints wobble_latency_cycles.
   * - pll
     - Lock at 1x and at 8x with the wobble 0.2% off, the NCO rate from the
       probe codes, and loss of lock without wobble
   * - testmode
     - The first rise of the forwarded clocks after ``rst_n``, in ``func``
       and with ``test_mode`` high, at the edges the interface document
       gives. In test mode, at the 20 MHz shift rate, an ID read shifted on
       ``clk_core`` returns 0xB01D, and a CONTROL write of the three
       soft-reset bits is blocked (``wr_ready`` stays high and the probe
       shows the NCO running).
   * - laser
     - The laser codes at NCO_FREQ 0x01F96E52 times 1, 2.4, 4 and 8, for 400
       channel bits each, with the NCO phase read through the probe before
       each speed. Every level change of the slots is compared with the
       nearest edge of the strategy waveform to the same level, placed in
       continuous time from the NCO phase. A slot shows the level at its
       starting phase, so the ideal edges include a fixed delay of half a
       slot. Prints laser_edge_error_T_1x, _2p4x, _4x and _8x, the worst
       error in T. The T/16 bar is a goal of the sign-off configuration,
       so the run fails only on a code that differs from the slot formula.

The probe bench in ``tests/probe`` (``make probe-bench``) wraps this
testbench unchanged and adds checks and one hold inside the chip, which the
testbench itself must not reach. It runs the workload, resets, mbist and pll
runs above and its own fifo_overflow and wobble_reset_write runs, with its
checks on in all six.

- At every ``clkout_host`` rising edge with ``so_valid`` and ``so_ready``
  high at the pins, the read path is out of reset and the sector stream has
  captured ``so_ready``, so the chip counts the byte as sent (resets run).
- No SRAM access (``A_MEN`` or ``A_BIST_MEN``) at the ``A_CLK`` edge that
  launches a change of ``A_BIST_EN``, nor at the core edge after it, on all
  ten macros (mbist run).
- In a block with 16 erasure rows, every PO write-back of a column group is
  granted before the first sweep read of the second group after it, and for
  the last two groups within one and two group sweeps (208 cycles each) of
  the last sweep read. This is the throughput budget above (workload run).
- I and Q of every wobble equal the sums of the phase detector's in-phase
  and quadrature products over that wobble, the product of the wrap cycle
  included, and ``pll_lock`` follows the lock rule of the interface document
  on them (every run with a wobble).
- The fifo_overflow run forces the PI decoder's boundary hold and sends
  bursts at 14 MHz. The first 17 bytes of each burst leave the FIFO in order
  once the hold ends. Register reads during each burst check that the rest
  count in FIFO_DROPPED and set STATUS bit 12 within 8 core cycles. Bit 12
  is cleared by writing 1 and the count is not, the count saturates at
  0xFFFF, and the read-path reset and ``rst_n`` clear both. Bytes dropped by
  the read-path reset are not counted. The run's test code is in the
  testbench, which fails it when no probe bench holds the FIFO.
- The wobble_reset_write run writes at 2.4x (NCO_FREQ 0x04BD08C6) and at 8x
  (0x0FCB7290, with ``speed_8x``), with LOOP_GAIN at 0, the strategy table at
  its reset values and host words at full rate. At each speed it sets
  ``wobble_reset`` four times, after 600 to 2,500 cycles of writing and for
  600 to 3,000 cycles, so that the reset comes in marks and in spaces. With
  the NCO held the channel bits have no timing, so every ``ld_code`` launch
  from the fifth core cycle after the frame's 24th ``spi_sck`` edge to the
  fourth after the release frame's 24th edge must be erase. A mark must show
  within 48 channel bits of the release (94 core cycles at 2.4x, 37 at 8x),
  host words must transfer again and STATUS shows no underrun. The testbench
  does not know this run, so the probe bench parks the testbench in its
  errors run with ``rc_clk`` stopped and ends the simulation itself.

A probe run that fails on the RTL stands in ``signoff/pending`` as
``probe:run/test=NAME``. The script still runs it and fails once it passes,
so that the row is removed.

Outside the testbench, the scan shift simulation runs every chain (see the
scan section), and the final-netlist MBIST run shows every SRAM passing and a
planted stuck bit failing. A short four-state simulation in Icarus shows that
no control output is unknown after reset. Icarus can't compile the RTL
(packed array parameters, unpacked array assignment), so this simulation
runs on the synthesized netlist. Other lane counts are run in the PO unit
testbench (``make po-unit``) at 4, 6, 8 and 12 lanes, and not in the
top-level testbench. For every block whose errors all lie in the flagged
rows, among them blocks with 1 to 16 flagged rows corrupted in every byte,
it checks that ``po_sweep_cycles`` is exactly 208 x ceil(182/``PO_LANES``).
The bench passes at all four lane counts. Run by hand with
``tests/unit/po/run.sh``, it also passes at 9, 10 and 11 lanes.

Sign-off's mutant draw runs the testbench alone and catches 26 of 30
overall and 15 of 20 in control logic. We applied each survivor by hand in a
copy of the RTL. Two of them change only what happens inside the chip, and
the probe bench catches both:

- ``wobble_pll`` quadrature sum bit 0 stuck at 1 between samples: Q of a
  wobble grows by up to one LSB a sample, which moves the lock decision only
  next to its boundary, and the specification gives no scaling of Q against
  I that a test at the pins could reach. The wobble sum check fails on it
  (``tests/faults/quadrature_sum_bit.patch``).
- ``po_corrector`` ring check with bit 1 of ``issue_pointer + 1`` stuck at 0:
  at four of the eight ring positions a correction read waits for an empty
  ring. The block still decodes correctly and the sweep never waits, and the
  first byte of the worst-case block comes 56 cycles later (9,755 cycles),
  well inside the latency limit. Each group's write-back then ends about 30
  cycles after the sweep of the second group after it has begun, where the
  RTL ends it about 67 cycles before, so the write-back pace check fails
  (``tests/faults/po_ring_space.patch``).

The other seven change no output in any legal use, or change only a cycle
that the specification leaves open:

- ``spi_shifter`` edge limit 32 changed to 40: no logic uses the counts from
  32 to 40, so no output changes.
- ``spi_registers`` read-path pending flag that never holds itself: the
  ``rc_clk`` side enters reset asynchronously one cycle after entry, and the
  synchronized status shows it two cycles later. The flag matters only when
  ``read_reset`` is cleared within three core cycles of entry, and two
  CONTROL writes are at least one frame (about 127 core cycles) apart.
- ``po_chien_forney`` ``invert_shift`` without reset: the flop is rewritten
  at the first clock after reset, and its old value at that clock only moves
  zeros, because the accumulators and the registered inverse are reset and
  the inverse of 0 is 0.
- The SRAM wrapper's guard without its first term (``bist_en`` against
  ``bist_en_q``): no access comes near a change of a macro's BIST enable.
  MBIST starts only with the read path in reset, the controller waits after
  selecting each macro, and fill is offered only once the BIST enable has
  fallen, a few cycles after the last macro's. The wrapper's own bench
  (``make sram-guard``) fails on this mutant at the first change of
  ``bist_en``, but sign-off's draw runs the top-level testbench only.
- ``pi_decoder`` decode end without waiting for reads in flight (the case
  item of ``DECODE_FINISH`` no longer matches, so the state returns to idle at
  once): those reads return five cycles after their grant, or a few cycles
  later from their slot, and the next row can't end sooner than 182 cycles
  later. Only on a block's last row would the block pass to the PO decoder a
  few cycles early, which no requirement bounds. No test block ends on a row
  that PI fails with reads in flight.
- ``wobble_frontend`` clock enable stuck at 1: the front end takes a sample
  at the first core edge after the wobble path leaves reset, one edge before
  the PLL runs. The first sample taken moves by one cycle, inside the
  one-cycle uncertainty of the CONTROL write's landing.
- ``wobble_frontend`` ``filter_valid`` stuck at 1 as the select of the
  feedback update: the feedback term is rewritten in every cycle, which
  gives the same value while the speed holds. Only a sample that follows a
  change of ``speed_8x`` within three cycles differs, filtered with the new
  speed's feedback term instead of the old one. The specification leaves
  that sample open, and firmware re-locks the loop after a speed change.

Sign-off's faults check plants five faults of our own in a copy of the
project, and each must fail a check that passes without it. Three are RTL
patches in ``tests/faults/`` that undo fixes from the design review:

- a reset synchronizer on ``spi_sck`` in front of the SPI shifter (DR-2),
  caught in the spi run at the first frame after ``rst_n``
- ``ld_code`` cleared asynchronously by the write-path reset (DR-4), caught
  by the launch-phase check in the resets run
- an MBIST start accepted with the read path running (DR-10), caught in the
  mbist run

The fourth sticks bit 0 of every SRAM read at 1 in the SRAM wrapper, and
MBIST then reports every macro failed in the mbist run (DR-9). This is a
stuck bit in the RTL, not in the final netlist's SRAM model, which is the
kit's own. The fifth ties off the reset of the ``spi_miso`` flop in the
synthesized netlist, and the four-state simulation then reports
``spi_miso`` unknown.
The kit's SRAM model does not check accesses next to an ``A_BIST_EN``
change, so the probe bench checks the macro pins for them (DR-10). Removing
the wrapper's guard alone still passes that check, because the MBIST
controller waits three cycles after selecting a macro and no functional
access reaches a macro while MBIST runs. With the controller's wait removed
as well (``tests/faults/sram_guard_removed.patch``), the check fails at the
first macro. ``make test-probe-bench`` runs that case, and the two faults
above for the write-back pace and wobble sum checks, each in the probe run
where its check applies. No fault is planted for the crossing or structure
checks yet. The guard itself has a bench of its own on the wrapper
(``tests/unit/buffer/sram_guard_tb.sv``), which toggles ``bist_en`` with
both enables held high and checks the macro pins at every edge. With
either term of the guard removed it fails at the first change
(``make test-sram-guard``).

Flow
----

The flow is our own Yosys and OpenROAD Tcl, one script per stage with a
checkpoint, driven by make. CI runs the lock, design and bench checks with
mutants and coverage, the flow through global placement, the early sign-off on
the placed database, and the own checks on their bad inputs.

Antennas
~~~~~~~~

The router's antenna check sees neither the wire nor the gates inside an SRAM
or a pad, and the driver inside a macro or pad protects a gate only from the
metal that joins it. So every signal input of a macro or pad has a diode
(``sg13g2_antennanp``) on its net, and so has every standard-cell input that a
macro or pad output drives: 3,576 pins at the global route stage, 2,860 of them
SRAM inputs. The global route stage places them before routing and again
after each repair, and each later stage that adds cells places the diodes its
new cells need, before its detailed placement. A diode guards a pin within
80 um (Manhattan, pin to the diode's pin): the macros' 10 um halo sets the
least distance, and along the crowded pin edges the first trial placement put
the last diodes up to 75 um away. ``make check-guard-diodes`` judges the final
database. The router's own repair (``repair_antennas``, diodes only, with a
30% margin on the global routes and up to three rounds after each detailed
route) then handles what ``check_antennas`` sees.

``make antenna-strict`` runs the kit's KLayout antenna deck on the filled GDS in
a copy, made at run time in the build folder, that counts a diode or a driver
only from the metal that joins it (``scripts/antenna_strict.sh`` gives the three
edits), and fails on a marker over a cumulative ratio of 220 or on a marker of
any other rule. A marker from the kit's Ant.b of 200 up to 220 stands and is
listed with its ratio and place. Sign-off's DRC also runs an own deck,
``signoff/decks/topmetal2_wide_space.drc``, for the kit's recommended rule
TM2.bR, which the kit's deck misses between two wide lines.
