Bolus-ODC interface
===================

Bolus-ODC reads the wobble ADC and the read channel on the west, drives the
laser driver and the sector stream to the host on the east, and takes the
host's write words and SPI on the north. Clock, reset and scan are on the
south. This document gives what is seen at those ports and in the register
map, fully enough to verify from. ``bolus_core`` has the same port names as
``bolus_chip``, which adds the pads.

Ports
-----

Budgets are shares of the period of the port's own clock. Each counts from
an edge of that clock at a pin of the chip, as the table of reference points
gives. An input budget is the largest delay the outside takes after the clock
edge (the least is 0). An output budget is the time the outside needs before
the sampling edge.

.. list-table:: Budget reference points
   :header-rows: 1
   :widths: 22 34 18 26

   * - Interface
     - Ports
     - Edge
     - Counted from
   * - Wobble ADC
     - ``wb_data``
     - rising
     - ``clkout_adc`` pin
   * - Host write words
     - ``wr_data``, ``wr_valid``, ``wr_ready``
     - rising
     - ``clkout_host`` pin
   * - Sector stream
     - ``so_data``, ``so_valid``, ``so_ready``
     - rising
     - ``clkout_host`` pin
   * - Laser driver
     - ``ld_code``
     - rising
     - ``clkout_ld`` pin
   * - Read channel
     - ``rc_data``, ``rc_valid``, ``rc_sync``
     - rising
     - ``rc_clk`` pin
   * - SPI inputs
     - ``spi_csn``, ``spi_mosi``
     - falling
     - ``spi_sck`` pin
   * - SPI output
     - ``spi_miso``
     - rising
     - ``spi_sck`` pin
   * - Reset, test and scan ports in ``func`` and ``mbist``
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - rising
     - ``clk_core`` pin
   * - Every port in ``shift`` and ``capture``
     - all but ``clk_core``
     - rising
     - ``clk_core`` pin, by the tester's timing set

A forwarded clock leaves the chip like data, so the interfaces that it clocks
count from its edge at its own output pin, after the chip's clock tree and pad
delay.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 14 6 6 14 20 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``wb_data``
     - in
     - 10
     - ``clkout_adc``
     - input 50% (18.87 ns)
     - wobble ADC sample, two's complement, captured on phase 2
   * - ``clkout_adc``
     - out
     - 1
     - ``clk_core`` / 4
     - forwarded clock
     - sample clock of the wobble ADC
   * - ``rc_clk``
     - in
     - 1
     - own, up to 14 MHz
     - clock
     - read channel's byte clock, free-running while the channel is enabled
   * - ``rc_data``
     - in
     - 8
     - ``rc_clk`` rising
     - input 40% (28.57 ns at 14 MHz)
     - read-channel byte
   * - ``rc_valid``
     - in
     - 1
     - ``rc_clk`` rising
     - input 40%
     - ``rc_data`` holds a byte
   * - ``rc_sync``
     - in
     - 1
     - ``rc_clk`` rising
     - input 40%
     - high with ``rc_valid`` on the first byte of a block
   * - ``ld_code``
     - out
     - 16
     - ``clkout_ld``
     - output 45% (16.98 ns)
     - laser level of each eighth of the ``clkout_ld`` period, launched on
       phase 0
   * - ``clkout_ld``
     - out
     - 1
     - ``clk_core`` / 4
     - forwarded clock
     - sample clock of the laser driver
   * - ``so_data``
     - out
     - 8
     - ``clkout_host``
     - output 45%
     - sector stream byte, launched on phase 0
   * - ``so_valid``
     - out
     - 1
     - ``clkout_host``
     - output 45%
     - ``so_data`` holds a byte
   * - ``so_ready``
     - in
     - 1
     - ``clkout_host``
     - input 50%
     - host takes a byte, captured on phase 2
   * - ``wr_data``
     - in
     - 8
     - ``clkout_host``
     - input 50%
     - eight channel bits to record, bit 7 first, captured on phase 2
   * - ``wr_valid``
     - in
     - 1
     - ``clkout_host``
     - input 50%
     - ``wr_data`` holds a word
   * - ``wr_ready``
     - out
     - 1
     - ``clkout_host``
     - output 45%
     - chip takes a word, launched on phase 0
   * - ``clkout_host``
     - out
     - 1
     - ``clk_core`` / 4
     - forwarded clock
     - clock of the sector stream and the write words
   * - ``spi_sck``
     - in
     - 1
     - own, up to 20 MHz
     - clock
     - SPI clock, mode 0, runs only while ``spi_csn`` is low
   * - ``spi_csn``
     - in
     - 1
     - ``spi_sck`` falling
     - input 40% (20 ns at 20 MHz)
     - frame select, active low
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sck`` falling
     - input 40%
     - command and write data, MSB first
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sck`` rising
     - output 40% (20 ns at 20 MHz)
     - read data, launched on a rising edge for the next one
   * - ``clk_core``
     - in
     - 1
     - own
     - clock, 106 MHz (20 MHz in ``shift`` and ``capture``)
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - input 40% of ``clk_core``, release bounded to one core period, and
       to one SPI period at the SPI flops
     - chip reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - input 40% of ``clk_core``, case analysis per mode
     - 1 in ``shift`` and ``capture`` only
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - input 40% in ``func`` and ``mbist``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 4
     - ``clk_core``
     - input 40% in ``func`` and ``mbist``
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``clk_core``
     - output 40% in ``func`` and ``mbist``, hold only
     - chain outputs, each following the last flop of its chain in every
       mode

In ``shift`` and ``capture`` every port follows the tester's timing set (see
scan test below). The tester strobes ``scan_out`` only in those modes, so in
``func`` and ``mbist`` the pins carry no data and keep only their hold check. The SPI
flops see ``rst_n`` release at least 125 ns before the first ``spi_sck`` edge
(the SPI limits below), so their reset path is bounded to one SPI period. The SDC models the board with a ``sg13g2_buf_8`` driving every
input and a load of 10 pF on every output pad, which is inside the range of
the pads' delay tables but above their Liberty capacitance limit (2.1 pF for
the 16 mA pad). The pad pins must therefore be listed as exceptions with that
reason.

Interface timing
----------------

The 26.5 MHz interfaces
~~~~~~~~~~~~~~~~~~~~~~~

``clkout_adc``, ``clkout_ld`` and ``clkout_host`` come from one phase counter
and are in phase with each other. Each is high for two core cycles and low for
two. The chip launches its outputs on these ports one core cycle after a
forwarded clock's rising edge and captures its inputs three core cycles after
it. The outside must therefore launch on the rising edge and sample on the
rising edge.

- An input must be stable from 18.87 ns after a rising edge at the pin
  (the 50% budget) until that edge's successor. The chip samples it 28.30 ns
  after the edge that launched it.
- An output changes one core cycle after a rising edge and is stable at the
  pin 16.98 ns before the next rising edge (the 45% budget). It holds for one
  core cycle less the clock's output delay after that edge.

During ``rst_n`` the forwarded clocks stand high. They first rise four core
cycles after the core reset is released, which is the sixth rising edge of
``clk_core`` after ``rst_n`` rises. With ``test_mode`` high the reset
synchronizers are bypassed, and the first rise is at the fourth edge.

Valid/ready ports
~~~~~~~~~~~~~~~~~

The sector stream (``so_data``, ``so_valid``, ``so_ready``) and the write words
(``wr_data``, ``wr_valid``, ``wr_ready``) transfer one word at a
``clkout_host`` rising edge at which both valid and ready are high at the
pins. The chip decides each transfer from its own launched signal and the
host's signal captured on phase 2, before that edge. A full rate of one word
each ``clkout_host`` period is possible in both directions.

- The sender holds valid high and the data unchanged from the edge at which it
  raises valid until the edge of the transfer.
- The receiver may raise and lower ready at any edge. A transfer happens only
  at an edge with both high.
- The chip never raises ``so_valid`` or ``wr_ready`` while the logic behind
  the port is in reset. Each is lowered at its launch phase before its path
  enters reset, so neither port transfers while that logic is in reset (see
  resets at the ports).

The host words pass an 8-word FIFO. ``wr_ready`` is launched high when at
least two entries are free, the write path is out of reset and no write-path
reset is pending. With ``write_enable`` at 0 the write path takes 9 words
before ``wr_ready`` stays low. At nominal 8x the NCO takes 1.974 channel bits
a core cycle and the host can deliver 2, a margin of 1.3%.

Read channel
~~~~~~~~~~~~

The read channel forwards ``rc_clk`` with its bytes and has no ready. The chip
takes a byte at every rising edge of ``rc_clk`` with ``rc_valid`` high, and
bytes arrive in the recording order given below. ``rc_sync`` is high with
``rc_valid`` on byte 0 of recorded row 0 of each block. ``rc_clk`` must run
while the read channel is enabled, including through a read-path reset,
because the reset is released only after the ``rc_clk`` side has seen it.

- Bytes are dropped while the read path is in reset, and so are bytes before
  the first ``rc_sync`` after a reset.
- A block is counted by position, 208 x 182 bytes from its ``rc_sync``.
  ``rc_sync`` inside a block is ignored, so a block that loses bytes
  misplaces the rest of its bytes and can take the next block's sync with
  it.
- A block whose ``rc_sync`` finds no free buffer is dropped whole, up to the
  next ``rc_sync``.

The byte rate at 8x is about 12.8 MB/s. The FIFO into the core clock holds 17
bytes, and the core empties it at up to one byte a core cycle. At a block
boundary it holds the next block's first byte for up to about 82 core cycles
while the last row is corrected, which fills about 11 entries at 14 MHz.
``rc_clk`` must therefore not exceed 14 MHz.

A byte that arrives at an ``rc_clk`` edge while the FIFO is full is dropped.
The bytes already in the FIFO are kept and delivered in order. Each such drop
sets STATUS bit 12 (read FIFO overflow) and counts in FIFO_DROPPED, and both
show it within 8 core cycles of the ``rc_clk`` edge that dropped the byte.
Only these drops are counted, not the bytes dropped while the read path is in
reset or before the first ``rc_sync``. The block that lost the byte misplaces
the rest of its bytes, as above.

SPI
~~~

SPI runs in mode 0 (``spi_sck`` idles low, both sides sample on the rising
edge), MSB first. The master changes ``spi_csn`` and ``spi_mosi`` on the
falling edge of ``spi_sck``, and they must be stable at the pins within 40% of
the period after that edge (20 ns at 20 MHz, which leaves 5 ns before the
rising edge that samples them). The chip launches ``spi_miso`` on a rising
edge for the master to sample on the next rising edge, and it is stable at the
pin 40% of the period (20 ns at 20 MHz) before that edge. Registers are 16 bits
wide with a 7-bit address.

.. list-table:: Frames (edges are rising edges of ``spi_sck`` counted from 1 after ``spi_csn`` falls)
   :header-rows: 1
   :widths: 14 18 68

   * - Frame
     - Edges
     - Content
   * - Write
     - 1 to 24
     - ``spi_mosi`` carries 0, ``addr[6:0]``, then ``data[15:0]``. The 24th
       edge loads address and data into the hold register. The register is
       written 3 to 4 core cycles after that edge.
   * - Read
     - 1 to 32
     - ``spi_mosi`` carries 1, ``addr[6:0]`` on edges 1 to 8, then a dummy
       byte. The register is read 3 to 4 core cycles after edge 8. The chip
       launches ``data[15]`` on edge 16 to ``data[0]`` on edge 31, and the
       master samples them on edges 17 to 32. ``spi_miso`` returns to 0 at
       edge 32.

A write frame that ends before its 24th edge has no effect. A read has no side
effect, so a read frame may end at any edge, but ``spi_miso`` then keeps its
last data bit until the first edge of the next frame. Edges after the 32nd
are ignored until ``spi_csn`` rises, so there are no burst accesses.

.. list-table:: SPI timing limits
   :header-rows: 1
   :widths: 60 40

   * - Limit
     - Value
   * - ``spi_sck`` period
     - at least 50 ns
   * - ``spi_sck`` low and high times
     - low for at least half the period, high for at least 20 ns
   * - ``spi_csn`` falling to the first rising edge
     - at least 25 ns
   * - Last rising edge to ``spi_csn`` rising
     - at least 25 ns
   * - ``spi_csn`` high between frames
     - at least 50 ns
   * - ``rst_n`` rising to ``spi_csn`` falling
     - at least 100 ns
   * - ``spi_csn`` while ``rst_n`` is low
     - held high

Frames are served in order. A write lands within 40 ns of its last edge, and
the next frame's read is taken at least 400 ns after its own start, so a read
that follows a write returns the written value. The read word is taken in a
single core cycle, so its 16 bits are coherent.

Laser codes
~~~~~~~~~~~

``ld_code[2k+1:2k]`` is the level of slot k (0 to 7) of the ``clkout_ld``
period, slot 0 first in time. Slot k lasts from k/8 to (k+1)/8 of the period
after the code's sampling edge.

.. list-table:: Levels
   :header-rows: 1
   :widths: 20 80

   * - Code
     - Level
   * - 0
     - erase (also the level of every slot when writing is off)
   * - 1
     - write (peak)
   * - 2
     - bottom
   * - 3
     - cooling

Scan test
~~~~~~~~~

In ``shift`` the tester holds ``test_mode``, ``scan_en`` and ``rst_n`` at 1
and clocks every flop from ``clk_core`` at 20 MHz. Each tester cycle applies
the inputs, strobes ``scan_out`` and then pulses the clock, so a strobe reads
the bit that the previous pulse shifted out. The other outputs are not
compared.

In ``capture`` the tester holds ``test_mode`` and ``rst_n`` at 1 and
``scan_en`` at 0, and runs cycles of the same timing set, strobing every
output. Each clock pulse loads every flop from its functional input. The
``rc_clk`` and ``spi_sck`` flops take ``clk_core`` through the test clock
multiplexers, so paths between those branches and the core tree are timed as
paths of one clock, with setup and hold.

.. list-table:: Tester timing set, shift and capture, 50 ns period
   :header-rows: 1
   :widths: 30 20 24 26

   * - Pins
     - Format
     - Edge in the cycle
     - After the ``clk_core`` rise
   * - ``clk_core``
     - return to zero
     - rise 20 ns, fall 45 ns
     - falls at 25 ns
   * - every other input
     - non-return to zero
     - 0 ns
     - changes at 30 ns
   * - ``scan_out[3:0]``, and every output in ``capture``
     - edge strobe
     - 10 ns
     - strobed at 40 ns

Every edge lands within 1 ns of its place, measured against the ``clk_core``
rise at the pins. An input is therefore stable from 19 ns before a rise until
29 ns after it. A bit that a rise shifts out must be valid on ``scan_out`` 39
ns after that rise and stay until 41 ns after it.

The clock reaches the flops 1.5 to 2.7 ns after its rise at the pin at the
fast corner and 2.7 to 5.2 ns after it at the slow corner (after the clock
tree, with placement parasitics). An input that changed at the rise would
overtake the clock at the nearest flops, so the edges are placed from that
range.

- Inputs change 30 ns after the rise, nearly six times the latest clock
  arrival, so their hold does not hinge on the tree. The 20 ns that remain
  before the next rise take the slowest input path, 6.7 ns at the slow corner
  (``scan_in[3]``, most of it hold delay cells), with about 15 ns to spare.
- ``scan_out`` settles at most 11.2 ns after the rise at the slow corner
  (4.6 ns of insertion, 1.2 ns clock to output, 0.7 ns in a buffer and 4.8 ns
  through the pad into 10 pF), 28 ns ahead of the earliest strobe. The strobe comes before the next
  rise, and the next bit appears no earlier than 3.5 ns after that rise at the
  fast corner, so the strobe needs no allowance for the insertion delay.
- The clock is high for half the period, because the lockup latches pass
  chain data from the falling edge to the next rise. The 1 ns edge accuracy is
  added to the uncertainty of those half-cycle transfers.

Write strategy waveform
-----------------------

Host words are eight channel bits each, bit 7 first. A channel bit of 1 is a
mark and a bit of 0 a space, so a mark of n T is a run of n ones. Channel bits
are consumed at the NCO rate, one per T, only while CONTROL.write_enable is 1.

The NCO phase P (32 bits) counts channel bits: P[31:27] is the bit within the
wobble (32 T a wobble) and P[26:24] the eighth of T. A mark starts on a 1
after a 0. Its run length picks the strategy entry, and lengths below 3 use
STRATEGY_3T and lengths above 14 use STRATEGY_14T. With time u in eighths of
T from the mark's leading edge, the level is:

- write (1) for u in [d, d + w1)
- write (1) for u in [8(i+1), 8(i+1) + wm), for each multipulse i = 0 to m-1
- bottom (2) elsewhere in [0, end of the last pulse)
- cooling (3) for 4c eighths after the last pulse ends, which may run into the
  following space
- erase (0) everywhere else

A mark's waveform lasts until the next mark starts, so a new mark cuts off the
cooling tail of the one before it.

Let c be the whole-T channel position of the NCO, P[31:27] extended by its
carries. Slot k of the code launched at an edge is the level at eighth

  8c + floor((2 P[26:0] + k NCO_FREQ[27:0]) / 2^25)

with P taken in the core cycle that ends at that edge. The slot spacing is
NCO_FREQ/2 (two slots a core cycle), from the register and not from the loop
correction, which moves only the channel bits. NCO_FREQ[31:28] is ignored by
the write path, and values of 2^28 and above (more than 2 T a core cycle,
beyond 8x) are not supported.

- When write_enable rises, the first channel bit taken from the FIFO is
  placed at channel position c + 28 of that cycle. Without an underrun the
  stream is contiguous from there.
- With write_enable at 0 every slot is erase and no channel bits are taken,
  so the host can prefill the FIFO. The pipeline is cleared one cycle after
  write_enable falls, so writing always starts from spaces.
- A channel bit that is due while the FIFO is empty is taken as a space and
  sets the write underrun status. The bit at channel position X is due in
  the first core cycle whose c + 27 reaches X, so the bit at c + 28 of one
  cycle is due in the first later cycle in which c has advanced. A word transferred at a ``clkout_host`` rising
  edge can be used from the core cycle that begins at the second core edge
  after it.
- A mark shorter than 3T or longer than 14T, or a mark after a space of 1T or
  2T, sets the run-length status. Long spaces are normal when idle and are
  not flagged.
- With CONTROL.probe at 1, ``ld_code`` carries P[31:16] of the core cycle
  that ends at the launch edge, through the same register, also while the
  write path is in reset. The wobble latency is measured at the pins this
  way.

The resolution this gives at each speed, and what the table can express at
8x, is derived in the plan under write timing and edge resolution.

Sector stream
-------------

The stream carries, for each decoded block, the 2,048 descrambled main-data
bytes of sectors 0 to 15 in order (32,768 bytes). ID, IED, CPR_MAI and EDC
bytes are not streamed. There is no block or sector marker. The host counts
bytes, and BLOCK_SEQUENCE says which block is draining.

Descrambling applies to main-data bytes only. A 15-bit register r is preset
from the table below, indexed by bits 7 to 4 of ID byte 3 (the low byte of the sector number).
For each main-data byte the key is r[7:0], then r shifts eight times as
r <= {r[13:0], r[14] ^ r[10]}.

.. list-table:: Scrambler presets for index 0 to 15 (hex)
   :widths: 12 12 12 12 12 12 12 12

   * - 0001
     - 5500
     - 0002
     - 2A00
     - 0004
     - 5400
     - 0008
     - 2800
   * - 0010
     - 5000
     - 0020
     - 2001
     - 0040
     - 4002
     - 0080
     - 0005

The EDC is CRC-32 with x^32+x^31+x^4+1, preset 0, MSB first, over the 2,060
unscrambled bytes from ID to the end of main data. The four EDC bytes are the
register MSB byte first, so the CRC over all 2,064 bytes is 0. A sector's EDC
result is set in EDC_FAIL before the host can take the sector's last byte.

Register map
------------

Registers are 16 bits wide. Unused bits read 0. Unused addresses (0x1F to
0x7F) read 0, and writes to them and to read-only registers are
ignored. Every register is on ``clk_core``. The writable registers are reset
by ``rst_n`` only. Status is held by the path that produces it and is cleared
by that path's reset, as the summary lists.

.. list-table:: Register summary
   :header-rows: 1
   :widths: 10 24 10 36 20

   * - Address
     - Name
     - Access
     - Content
     - Cleared by
   * - 0x00
     - ID
     - RO
     - 0xB01D
     -
   * - 0x01
     - CONTROL
     - RW
     - soft resets, speed, write enable, latency probe
     - ``rst_n``
   * - 0x02
     - STATUS
     - RO, W1C
     - reset state, sticky errors, MBIST and decode state
     - per bit
   * - 0x03
     - MBIST_CONTROL
     - W
     - MBIST start, reads 0
     -
   * - 0x04
     - MBIST_PASS
     - RO
     - pass bit per macro
     - ``rst_n``
   * - 0x05
     - MBIST_FAIL
     - RO
     - fail bit per macro
     - ``rst_n``
   * - 0x06
     - BLOCK_SEQUENCE
     - RO
     - sequence number of the draining block
     - read path
   * - 0x07
     - EDC_FAIL
     - RO
     - failed sectors of that block
     - read path
   * - 0x08
     - PO_FAILED
     - RO
     - columns left uncorrected by PO
     - read path
   * - 0x09
     - PI_ERASURES
     - RO
     - rows flagged by PI
     - read path
   * - 0x0A
     - DROPPED_BLOCKS
     - RO
     - blocks dropped for overrun
     - read path
   * - 0x0B
     - PO_SWEEP_CYCLES
     - RO
     - length of the last PO sweep
     - read path
   * - 0x0C, 0x0D
     - NCO_FREQ_HI, NCO_FREQ_LO
     - RW
     - NCO increment per core cycle
     - ``rst_n``
   * - 0x0E
     - LOOP_GAIN
     - RW
     - PLL loop filter gains
     - ``rst_n``
   * - 0x0F
     - ADIP_STATUS
     - RO
     - ADIP word count and result
     - wobble path
   * - 0x10, 0x11
     - ADIP_DATA_HI, ADIP_DATA_LO
     - RO
     - last corrected ADIP data nibbles
     - wobble path
   * - 0x12 to 0x1D
     - STRATEGY_3T to STRATEGY_14T
     - RW
     - write strategy of each run length
     - ``rst_n``
   * - 0x1E
     - FIFO_DROPPED
     - RO
     - bytes dropped for a full read-channel FIFO
     - read path

.. list-table:: CONTROL (0x01), reset 0x0000
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Field
     - Function
   * - 0
     - ``read_reset``
     - 1 holds the read path in reset, after ``so_valid`` has fallen
   * - 1
     - ``write_reset``
     - 1 holds the write path in reset, after ``wr_ready`` has fallen
   * - 2
     - ``wobble_reset``
     - 1 holds the wobble path in reset
   * - 3
     - ``speed_8x``
     - selects the 8x band-pass filter (centre 6.6 MHz), 0 the 1x filter
       (centre about 860 kHz)
   * - 4
     - ``write_enable``
     - 1 takes channel bits and sends the strategy waveform on ``ld_code``,
       0 sends erase
   * - 5
     - ``probe``
     - 1 sends the NCO phase on ``ld_code``

In ``test_mode`` the three reset bits are blocked.

.. list-table:: STATUS (0x02)
   :header-rows: 1
   :widths: 8 26 10 56

   * - Bit
     - Field
     - Access
     - Meaning
   * - 0
     - read path in reset
     - RO
     - the sequenced read-path reset has asserted (not at the CONTROL
       write) and ``read_reset`` is still set, or the ``rc_clk`` side is in
       reset, or its reset has been requested and not yet seen
   * - 1
     - read channel in reset
     - RO
     - the ``rc_clk`` side is in reset, as last synchronized
   * - 2
     - overrun
     - W1C
     - a block was dropped because no buffer was free
   * - 3
     - PLL lock
     - RO
     - the PLL is locked (see below)
   * - 4
     - MBIST running
     - RO
     -
   * - 5
     - MBIST done
     - RO
     - set at the end of a run, cleared by the next start
   * - 6
     - write path in reset
     - RO
     - set once the sequenced write-path reset has asserted, not at the
       CONTROL write
   * - 7
     - wobble path in reset
     - RO
     -
   * - 8
     - decode busy
     - RO
     - a buffer is in PO decode
   * - 9
     - drain busy
     - RO
     - a buffer is draining to the sector stream
   * - 10
     - write underrun
     - W1C
     - a channel bit was due and the write FIFO was empty
   * - 11
     - run length out of range
     - W1C
     - a mark outside 3T to 14T, or after a space of 1T or 2T, was sent
   * - 12
     - read FIFO overflow
     - W1C
     - a read-channel byte was dropped because the FIFO was full

Writing 1 to bit 2, 10, 11 or 12 clears it, and writing 0 leaves it. A set
and a clear in the same cycle leave the bit set. Bits 10 and 11 are also
cleared by the write-path reset, and bits 2 and 12 by the read-path reset.
After ``rst_n``, STATUS reads 0 apart from the live bits once ``rc_clk`` has
run, and bits 0 and 1 stay 1 while it has not.

The PLL counts good wobbles. A wobble is good when its in-phase sum I and
quadrature sum Q give 2 abs(Q) < abs(I) (a phase error below 26.6 degrees)
and abs(I) >= 1024, whatever the sign of I. A 6-bit counter goes up 1 on a good
wobble and down 4 on a bad one, saturating at 0 and 63. Lock sets when the
counter reaches 63 and clears when it reaches 0.

.. list-table:: MBIST and decode registers
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Meaning
   * - MBIST_CONTROL (0x03)
     - 0
     - write 1 to start. The write is dropped unless the read path is in
       reset and MBIST is not running.
   * - MBIST_PASS (0x04)
     - 9:0
     - macro passed, valid when MBIST done. Bits 0 to 4 are buffer 0's
       macros 0 to 4, bits 5 to 9 buffer 1's.
   * - MBIST_FAIL (0x05)
     - 9:0
     - macro failed, in the same order
   * - BLOCK_SEQUENCE (0x06)
     - 15:0
     - sequence number of the block now draining, else of the last drained
       block. The count starts at 0 after a read-path reset, advances for
       every block started by ``rc_sync``, dropped or not, and wraps. The
       first block after ``rst_n`` or a read-path reset is number 0.
   * - EDC_FAIL (0x07)
     - 15:0
     - bit s is 1 when sector s of that block failed its EDC. Cleared when a
       drain starts, set before the host can take the sector's last byte,
       kept after the drain.
   * - PO_FAILED (0x08)
     - 7:0
     - columns left uncorrected by PO. Cleared when a decode starts, counted
       during it, kept until the next decode starts.
   * - PI_ERASURES (0x09)
     - 7:0
     - rows flagged by PI in the block being decoded (0 to 208, more than 16
       meaning an errors-only decode). Valid 209 core cycles after the
       decode starts, kept until the next decode starts.
   * - DROPPED_BLOCKS (0x0A)
     - 15:0
     - blocks dropped for overrun, wraps
   * - PO_SWEEP_CYCLES (0x0B)
     - 15:0
     - core cycles from the first sweep read to the last sweep read plus
       one, of the last completed sweep, saturating at 0xFFFF. Updated at
       the last sweep read of each decode.
   * - FIFO_DROPPED (0x1E)
     - 15:0
     - bytes dropped because the read-channel FIFO was full, since the last
       read-path reset or ``rst_n``, saturating at 0xFFFF

A decode starts only when no buffer is decoding or draining. PO_FAILED and
PI_ERASURES therefore describe the block in BLOCK_SEQUENCE from the end of its
decode until the next block's decode starts, which can be right after its
drain ends. BLOCK_SEQUENCE keeps the last drained block during the next
decode. Firmware reads the block registers while drain busy is 1, since the
next drain can start as soon as one ends.

.. list-table:: Wobble registers
   :header-rows: 1
   :widths: 22 10 12 56

   * - Register
     - Bits
     - Reset
     - Meaning
   * - NCO_FREQ_HI (0x0C)
     - 15:0
     - 0x01F9
     - NCO increment per core cycle, bits 31:16
   * - NCO_FREQ_LO (0x0D)
     - 15:0
     - 0x6E52
     - bits 15:0. The reset value, 0x01F96E52, is round(2^32 x 817.5 kHz /
       106 MHz), the 1x wobble. For 8x firmware writes 0x0FCB7290.
   * - LOOP_GAIN (0x0E)
     - 3:0
     - 7
     - kp: the proportional term is the phase error times 2^(15 - kp)
   * -
     - 7:4
     - 8
     - ki: the integrator adds the phase error times 2^(7 - ki) increment
       LSBs a sample, and saturates at +-2^25
   * -
     - 8
     - 1
     - proportional term enable
   * -
     - 9
     - 1
     - integral term enable. 0 also clears the integrator.
   * - ADIP_STATUS (0x0F)
     - 7:0
     - 0
     - ADIP words received, wraps
   * -
     - 10:8
     - 0
     - nibbles corrected in the last word
   * -
     - 11
     - 0
     - last word uncorrectable
   * -
     - 12
     - 0
     - ADIP sync found
   * - ADIP_DATA_HI (0x10)
     - 15:0
     - 0
     - nibbles 0 to 3 of the last corrected word, nibble 0 in bits 15:12
   * - ADIP_DATA_LO (0x11)
     - 15:0
     - 0
     - nibbles 4 to 7

LOOP_GAIN resets to 0x0387, the 1x loop (about 14 kHz bandwidth at a wobble
amplitude of 300 LSB). For 8x firmware writes 0x0324 (kp 4, ki 2, about
110 kHz). The loop gain follows the wobble amplitude, since there is no AGC,
so firmware writes NCO_FREQ, LOOP_GAIN and ``speed_8x`` together when it
changes speed.

An uncorrectable ADIP word leaves ADIP_DATA at the last good word, sets bit 11
and sets the corrected count to 0. The word count advances for every word.
All ADIP fields change in the same core cycle.

.. list-table:: STRATEGY_nT (0x12 to 0x1D, n = address - 0x12 + 3)
   :header-rows: 1
   :widths: 10 10 16 64

   * - Bits
     - Field
     - Unit
     - Meaning
   * - 2:0
     - d
     - T/8
     - first pulse delay from the mark's leading edge
   * - 6:3
     - w1
     - T/8
     - first pulse width
   * - 10:7
     - m
     - pulses
     - multipulse count
   * - 13:11
     - wm
     - T/8
     - multipulse width
   * - 15:14
     - c
     - T/2
     - cooling length after the last pulse

Every entry resets to an n-2 strategy: d = 1, w1 = 6, m = n-3, wm = 4 and
c = 2. A mark of n T then has a first pulse from T/8 to 7T/8, n-3 pulses of
T/2 starting at each following whole T, and 1 T of cooling. The reset value is
0xA031 + ((n-3) << 7).

.. list-table:: Strategy reset values
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - 3T
     - 4T
     - 5T
     - 6T
     - 7T
     - 8T
   * - 0xA031
     - 0xA0B1
     - 0xA131
     - 0xA1B1
     - 0xA231
     - 0xA2B1
   * - **9T**
     - **10T**
     - **11T**
     - **12T**
     - **13T**
     - **14T**
   * - 0xA331
     - 0xA3B1
     - 0xA431
     - 0xA4B1
     - 0xA531
     - 0xA5B1

ADIP data
~~~~~~~~~

An ADIP unit is 93 wobbles, of which the first eight are phase modulated
(PW in phase, NW inverted). A sync unit is NW NW NW NW PW PW PW PW, a data 0
NW PW PW PW NW NW PW PW and a data 1 NW PW PW PW PW PW NW NW. The other 85
wobbles are PW. A word is one sync unit and 51 data units. The 52 bits
{0, b1 to b51} form 13 nibbles, the first bit the MSB of nibble 0, coded
RS(13,8) over GF(16) (x^4+x+1, alpha = 2) with codeword sum N_i x^(12-i) and
generator the product of (x + alpha^i) for i = 0 to 4. Nibbles 0 to 7 are data
and 8 to 12 parity, and up to two nibbles are corrected.

The sync search runs only while the PLL is locked and needs an exact match of
the eight signs. After sync the unit and word positions run freely, and the
third missed sync in a row, or a loss of lock, restarts the search. Words are
delivered while sync is found, including words whose own sync was missed.

Resets at the ports
-------------------

.. list-table:: What each reset does at the ports
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Seen at the ports
   * - ``rst_n``
     - Forwarded clocks stand high, ``ld_code``, ``so_valid``, ``wr_ready``
       and ``spi_miso`` are 0, the registers take their reset values. Read
       bytes, wobble samples and SPI frames are ignored.
   * - read path
     - ``so_valid`` falls at its next launch phase. A byte on the pins that
       the host takes at the ``clkout_host`` edge before that phase is a
       normal transfer of the stream. A byte it does not take is withdrawn.
       The reset asserts one core cycle after that launch phase, 3 to 6 core
       cycles after the CONTROL write lands, so no byte transfers while the
       path is in reset. When ``so_valid`` is already low the sequence is the
       same, and it never waits for ``so_ready``. No byte is launched while
       the path is in reset. Read bytes are dropped, and after release the
       next ``rc_sync`` starts a block, whose sector 0 is the next byte the
       stream sends. STATUS bits 0, 1 and 12, overrun, BLOCK_SEQUENCE,
       EDC_FAIL, PO_FAILED, PI_ERASURES, DROPPED_BLOCKS, PO_SWEEP_CYCLES and
       FIFO_DROPPED are cleared. After ``read_reset`` is cleared, the bytes
       at the first two ``rc_clk`` edges are dropped, and a block can start
       from the third.
   * - write path
     - ``wr_ready`` falls at its next launch phase. The reset asserts at the
       following ``clkout_host`` rising edge, 5 to 8 core cycles after the
       CONTROL write lands, and that edge passes with ``wr_ready`` low. Words
       accepted before it are discarded with the FIFO. ``ld_code`` goes to
       erase at its next launch phase (unless the probe is on). STATUS bits
       10 and 11 are cleared. When the bit is cleared the path leaves reset
       on the next core cycle, and ``wr_ready`` rises at the next launch
       phase.
   * - wobble path
     - Wobble samples are ignored and the NCO holds its reset phase, so the
       write path takes no channel bits. ADIP_STATUS, ADIP_DATA and PLL lock
       are cleared. With ``write_enable`` set, the write path stops in the
       core cycle the CONTROL write lands, as when ``write_enable`` falls.
       Channel bits already in its pipeline are discarded, and ``ld_code``
       is erase at every launch phase from the next one until the release
       (unless the probe is on). The path leaves reset one core cycle after
       the bit is cleared, and lock and ADIP sync are found again from the
       samples. Writing then starts again in that cycle as when
       ``write_enable`` rises, with the NCO from its reset phase and the
       next channel bit not yet taken.

A read-path reset is released about two ``rc_clk`` periods and two or three
core cycles after ``read_reset`` is cleared, once the ``rc_clk`` side is out of
reset and that has been synchronized. With ``rc_clk`` stopped it is not
released, and STATUS bit 0 stays 1. Soft resets never touch SPI, the writable
registers or MBIST.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is this.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - SPI write to CONTROL during traffic
     - takes effect 3 to 4 core cycles after the 24th edge. Soft resets then
       follow their own sequences. ``speed_8x``, ``write_enable`` and
       ``probe`` act from the next core cycle, and ``ld_code`` shows them at
       its next launch phase.
   * - SPI read of a register while the hardware changes it
     - returns the value of one core cycle, 3 to 4 core cycles after the 8th
       edge, all 16 bits from that cycle
   * - W1C write to STATUS in the cycle a sticky bit is set
     - the bit stays set
   * - NCO_FREQ written as two registers
     - each half takes effect on its own, so between the two frames the NCO
       runs at the mixed value. Firmware writes NCO_FREQ with the write path
       idle, or accepts one frame time of the mixed rate.
   * - ADIP_DATA read as two registers
     - each read is coherent on its own, and a new word can arrive between
       them. Words are about 0.7 ms apart at 8x. Firmware reads the word
       count before and after and reads again when it changed.
   * - Write to STRATEGY_nT while writing
     - marks already in the pipeline (up to 28 channel bits ahead) may mix
       old and new entries. Firmware changes the table with write_enable at
       0.
   * - Fill write against PI correction in the filling buffer
     - fill has priority and is never refused. A PI write waits while a fill
       write goes to any macro of its buffer, and a PI read waits while a
       fill write or a PI write takes its macro. PI reads and writes a row
       only after the row's last fill write, so they never meet on one word.
   * - PO write-back against the sweep in the decoding buffer
     - the sweep is never refused, and a PO write goes ahead of a PO read.
       PO corrections are byte-masked read-modify-writes of their own
       column's byte, so the order against sweep reads of the next column
       group is free. A PO read is not issued while a read or write of the
       same word is still in flight.
   * - PO write-back against drain
     - sequential by roles. A drain starts only after the decode has ended,
       with its last write done, and a drain read is granted only in a cycle
       with no sweep or PO request pending.
   * - Fill against decode or drain
     - different buffers, so the order is free
   * - MBIST start against traffic
     - a start is accepted only with the read path in reset and MBIST not
       running, otherwise the write is dropped. If the read path is released
       while MBIST runs, no buffer is offered for filling until MBIST ends,
       so every block that starts meanwhile is dropped as an overrun.
   * - Two soft resets at once
     - each path follows its own sequence, and the order is free
   * - ``rst_n`` during a soft reset
     - ``rst_n`` wins and clears CONTROL
   * - A block starts while no buffer is free
     - the whole block is dropped. Overrun is set, DROPPED_BLOCKS and the
       sequence number advance, and the next ``rc_sync`` that finds a free
       buffer starts a fill. With no byte waiting ahead of the sync in the
       read-channel FIFO, a drain whose last transfer comes by one ``rc_clk``
       period after the sync's ``rc_clk`` edge frees its buffer for the
       block, and one more than a core cycle later does not. When the last
       transfer comes within that core cycle (7.6 to 8.6 core cycles after
       the edge at 14 MHz), the block is either kept or dropped, and
       DROPPED_BLOCKS shows which.
