Design review
=============

The plan was reviewed twice against the requirements, the second time after
the fixes of the first review were in. Each row gives a failing case that was shown
against the plan, its severity, the fix now in the plan or the reason for
none, and the test or run that covers it. Rows DR-1 to DR-12 are from the
first review and R2-1 to R2-5 from the second.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - An SPI write at 20 MHz whose ``spi_csn`` rises 25 ns after the last
       edge is lost, because ``spi_csn`` clears the shifter before the
       synchronized request is seen.
     - serious
     - The last edge loads a hold register and flips a request toggle, and
       ``spi_csn`` never clears the hold register.
     - bench run spi (writes at the least ``spi_csn`` lag, read back)
   * - DR-2
     - The first SPI frame after ``rst_n`` loses two bits to a reset
       synchronizer on the stopped ``spi_sck`` and goes to the wrong address.
     - serious
     - No synchronizer on ``spi_sck``. ``rst_n`` resets its flops directly,
       ``spi_csn`` clears only the bit counter. The release from ``spi_csn``
       is timed as recovery, the one from ``rst_n`` is bounded to one SPI
       period.
     - bench runs spi and resets (a register access in the first frame
       after each reset), and the planted fault ``spi_reset_synchronizer``,
       which the spi run catches
   * - DR-3
     - In scan shift, a 0 passing the second stage of a reset synchronizer
       resets a whole domain and empties the chains.
     - serious
     - In ``test_mode`` every asynchronous reset bypasses its synchronizer
       from ``rst_n``, soft resets and ``spi_csn`` are blocked, and ``rst_n``
       is held high in ``shift``.
     - scan shift simulation of every chain (``make scan-shift``), with 0
       and 1 through every synchronizer stage. It passes all four chains on
       the final netlist of the first full pass, through all 30 synchronizer
       stages (first_full_pass.rst).
   * - DR-4
     - A write-path reset one core cycle before a ``clkout_ld`` edge changes
       ``ld_code`` 9.4 ns before the driver samples it, against 17.0 ns
       needed, and whole-clock multicycle paths hide it.
     - serious
     - Interface registers clear synchronously on their own phase enable
       only, and the multicycle paths name their pins.
     - bench run resets (each soft reset at every divider phase in
       mid-traffic), with the launch-phase check in every run, and the
       planted fault ``ld_code_asynchronous_clear``, which the resets run
       catches
   * - DR-5
     - A read-path reset with ``rc_clk`` stopped, or seen late at 1x, lets
       the write pointer keep its count or jump, so stale bytes enter PI as
       a new block.
     - serious
     - The ``rc_clk`` side is reset first, and the ``clk_core`` side stays
       in reset until the synchronized status shows it.
     - bench run resets (mid-block at the 1x byte rate and at 14 MHz, and
       with ``rc_clk`` stopped, then a clean block)
   * - DR-6
     - At 6 or 12 PO lanes a whole row in one macro makes half the column
       groups straddle two words of one macro, so the sweep takes 9,568
       cycles instead of 6,448 (6,656 instead of 3,328).
     - serious
     - Linear word interleave, macro (w mod 5) at address (w div 5).
     - bench run workload, which measures 9,568 sweep cycles at 4 lanes
       (208 x ceil(182/4)) and fails above that. The earlier 5,320 at 8
       lanes came from corrections issued strictly in order, each losing its
       macro to the sweep. The corrector now picks a queued correction whose macro the
       sweep does not read next. Other lane counts are run in the PO unit
       testbench (``make po-unit``), not in the top-level testbench. At 4, 6,
       8 and 12 lanes it measures 9,568, 6,448, 4,784 and 3,328 sweep cycles
       for every block whose errors lie in the flagged rows (clean, 16
       erasures, and 1, 2, 3, 4, 8, 12, 15 and 16 rows corrupted in every
       byte), each exactly 208 x ceil(182/``PO_LANES``), and the corrected
       data match. Run by hand at 9, 10 and 11 lanes it measures 4,368, 3,952
       and 3,536.
   * - DR-7
     - At 8x one ``clkout_ld`` period holds 7.9 channel bits and up to 14
       edges, which a ten-bit code can't carry.
     - serious
     - ``ld_code[15:0]`` with a two-bit level for each eighth of the period,
       and four I/O supply pads to keep 92 pads.
     - bench run strategy (every run length 3T to 14T at 1x and 8x against
       the model, cycle by cycle)
   * - DR-8
     - Two facing macros' buses in an 80 um channel need 183% of the Metal3
       and Metal5 tracks (109% with shared buses).
     - serious
     - BIST data and mask made in the wrapper from one bit, one write bus a
       buffer, 160 um channels, columns about 2.18 mm. A first global route
       with 120 um channels overflowed at the channel mouths next to the
       spine.
     - flow run: global route of the floorplan with no channel overflow,
       recorded in runs/ with the congestion map. With 160 um channels the
       total overflow fell from 4,346 to 2,063 and the channel mouths are
       nearly clear; what is left is a hot spot in the spine at the height
       of the middle channels. A spine widened to 593 um and routability
       placement gave 1,923 and 2,019, so the band stays. The detailed
       router took the 2,063 route to 15 shorts (first_full_pass.rst). The
       overflow there was vertical, and with 70% of Metal2 and 95% of Metal4
       kept in the spine it fell to 343 on the second pass, at the west
       column's channel mouth, which routed to 10 shorts
       (second_pass.rst). On release 1.0 the global route ends at an
       overflow of 69 (63 as routed), and the detailed route still converges
       to 0 violations with LVS passing (release_1_0.rst); release 1.1
       ends at 56 (63 as routed) with the same result (release_1_1.rst).
       Holding the SRAM read registers at their pins raised it to 425 at
       the middle channels and the detailed route kept three Metal5 shorts
       (closure_trial.rst). With all of Metal5 and 0.4 of Metal3 given to
       the global router, the overflow was 0 as routed and 4 after the
       repairs, all at the east column's middle channel mouth; that clean
       run (commit 3ec4255) routed to 0 violations and passed DRC and LVS
       but missed setup after its ECO, and the settings were not kept
       (closure_trial.rst, global route layers). The clean run of commit
       8ab7020 ends at 56, as release 1.1 (run_8ab7020.rst), and so does
       release 1.2 (release_1_2.rst). Commit 9b22404 takes those settings
       again with an mbist ECO pass, and its clean run routed with 0 as
       routed and 4 after the repairs, and met timing (run_9b22404.rst).
       Release 1.3, on that flow, routed with 0 as routed and 3 after the
       repairs, and its detailed route converged to 0 violations
       (release_1_3.rst). Release 1.4, with the bank gates and the sized
       tree, routed with 22 as routed (8 on Metal3, 14 on Metal5) and 25
       after the repairs, and its detailed route converged to 0 violations
       (release_1_4.rst). Release 1.5, with a diode beside each SRAM and
       pad input, routed with 28 as routed (7 on Metal3, 21 on Metal5) and
       30 after the repairs, and its detailed route converged to 0
       violations (release_1_5.rst). Open until a global route has no
       overflow after its repairs.
   * - DR-9
     - March C- on all ten SRAMs at once draws about 107 mW in the macros,
       and the macro-field drop would be near 3%.
     - serious
     - MBIST tests one macro at a time.
     - gate-level bench run mbist on the final netlist (sign-off's gatesim,
       every SRAM passing), the planted fault ``sram_stuck_bit``, which the
       mbist run reports as a fail of every macro, and the MBIST run's power
       beside the workload's: 50.7 mW against 138.3 mW in the decode phase
       (first_full_pass.rst)
   * - DR-10
     - MBIST starting during a fill write, or the first byte after MBIST in
       the cycle after A_BIST_EN falls, breaks the SRAM's rules, and
       A_BIST_CLK on its own gate times BIST reads against the wrong branch.
     - minor
     - The wrapper guards A_BIST_EN changes by one idle cycle, MBIST starts
       only with the read path in reset, and one gated clock drives A_CLK
       and A_BIST_CLK.
     - bench run mbist (a start refused in traffic, MBIST ended and the read
       path released in mid-traffic) and the planted fault
       ``mbist_start_in_traffic``. The kit's SRAM model does not check
       accesses next to an ``A_BIST_EN`` change, so the probe bench checks
       each macro's pins for them (``sram_guard_check``). With the
       wrapper's guard removed alone, every run still passes that check,
       because the MBIST controller waits three cycles after selecting a
       macro; with that wait removed as well
       (``tests/faults/sram_guard_removed.patch``) it fails at the first
       macro (``make test-probe-bench``). The wrapper's own bench
       (``make sram-guard``) holds both enables high while it toggles
       ``bist_en``, and checks the macro pins at every edge: 927 checks
       pass, and with either term of the guard removed it fails at the
       first change (``make test-sram-guard``).
   * - DR-11
     - Cell area was taken as 0.6 mm2, and with 7,000 scan flops it is about
       0.72 mm2.
     - minor
     - Figures restated (2.54 mm core, 3.24 mm die), outline from the
       synthesized scan netlist.
     - floorplan from the first synthesis (core 2.755 mm, die 3.456 mm),
       outline fixed at RTL freeze
   * - DR-12
     - The 40,000-cycle window holds the decode and the start of the drain,
       so its average dilutes the decode phase.
     - minor
     - The requirement defines peak power by this window and is kept. The
       decode phase's power is reported beside it (see R2-3).
     - power of both windows from the same run: 53.3 mW over the 40,000
       cycles, 138.3 mW in the decode phase (first_full_pass.rst)
   * - R2-1
     - At 8x the fixed slots of ``ld_code`` (4.717 ns) and the channel bits
       (4.78 ns) slip by one slot about every 77 bits, and a 3T mark that
       spans a slip lasts four slots.
     - serious
     - Open. We keep the slot code, since a channel-bit grid at the pins
       would need a 209 MHz forwarded clock. The plan states the edge
       resolution at each speed and that the table expresses only whole
       channel bits at 8x.
     - bench run strategy at 8x against the model, which has the same slots
       (shows the behavior, does not remove it)
   * - R2-2
     - A host stall longer than a block time overruns both ECC buffers, and
       a new block overwrites one that is still draining.
     - serious
     - A block fills only a fully drained buffer, otherwise the whole block
       is dropped, a sticky overrun bit is set and DROPPED_BLOCKS counts it.
       Each block has a sequence number in BLOCK_SEQUENCE.
     - bench run backpressure (host stalls over four blocks, the third
       dropped, gap in BLOCK_SEQUENCE, the next block delivered)
   * - R2-3
     - IR drop and current density checked at the 40,000-cycle average miss
       the decode peak, which the average dilutes.
     - serious
     - Both are checked with the decode phase's own activity window, with
       the other buffer filling. The 40,000-cycle figure stays for throughput
       and is reported beside it.
     - flow run: IR drop and current density on the decode window. The
       drop is 0.78% against 1.6%. Current density fails on 12 Metal1
       shapes of 0.16 um inside small cells, worst 1.20 of the limit
       (first_full_pass.rst). On release 1.0 the drop is 0.49% (0.61% at
       1.25 times, against 2%) and no shape is over the current density
       limit, the worst at 0.625 of it on Metal1 (release_1_0.rst). Closed.
   * - R2-4
     - The unit table ran MBIST on all ten macros at once, while the test
       section ran one at a time.
     - minor
     - One macro at a time, with an assertion that at most one macro's BIST
       memory enable is high.
     - the assertion ``bist_one_macro`` in ``ecc_buffer`` during bench run
       mbist, and the final-netlist MBIST run
   * - R2-5
     - ``wr_ready`` stays high after a write-path reset begins, so the host
       can transfer a word at an edge where the logic behind the port is
       already in reset.
     - serious
     - ``wr_ready`` is cleared first on its launch phase, and the reset
       asserts only after the next ``clkout_host`` edge's transfer is
       resolved.
     - bench run resets (write-path reset at all four starting phases)

Change review
-------------

After the first full pass the plan changed in two places. ``PO_LANES`` went
from 8 to 4 under the sizing rule, and a laser code that lists edges with
sub-T times was proposed in place of the slot code. Both changes were
reviewed against the requirements in the same way, and rows CR-1 to CR-4
are the result.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CR-1
     - An 8x write with any 16-bit code at one word a ``clkout_ld``
       period. The 37.7 ns period holds 7.9 channel bits, up to three run
       boundaries, eight level changes for 3T marks and spaces with the reset
       strategy and 16 inside a long mark's multipulse train. An edge with a
       sub-T time and its level takes about 9 bits, so a word carries one.
       Counted by run boundaries the code also fails at 4x, and at 2.4x for
       marks of 4T and longer. With the reset strategy it fails at every
       speed, since the first pulse alone is three changes within 7/8 T.
       Moving every edge to a whole T instead errs by up to T/2.
     - serious
     - The edge code is withdrawn and the slot code stays. The plan records
       the count and the conflict between the 26.5 MHz system-synchronous
       codes, the 92 pads and the on-chip multipulse strategy.
     - the count in the plan's section on write timing and edge resolution,
       and the bench run that measures every laser edge against its ideal
       NCO-timed time at 1x, 2.4x, 4x and 8x
       (``FIGURE laser_edge_error_T_<speed>``), a listed miss above T/16
   * - CR-2
     - A driver sent edge times in fractions of T must multiply them by T,
       which follows the NCO from 4.78 to 38.2 ns and is on no pin. An error
       of 1% in T moves the last grid point of an 8x period by 0.38 ns, and a
       stale T after a speed change puts an edge past the end of the period.
       A code that sends only changes leaves the driver at write power when
       a reset arrives in mid-mark.
     - serious
     - Withdrawn with CR-1. The slot code gives the level of every slot in
       every word, so the first word after a reset sets every slot to erase,
       the level with writing off.
     - bench run resets, during an 8x write at each divider phase:
       ``ld_code`` is 0 within 1 ns of ``rst_n`` falling, and 0 at four
       ``clkout_ld`` edges after each write-path reset. That check begins
       after a STATUS read, so a clear within the first ``clkout_ld`` period
       of a write-path reset is not tested.
   * - CR-3
     - At 4 lanes a column group is swept in 208 cycles. A back end that
       takes 100 cycles a column needs 400 a group, so the sweep would stall
       to about 18,000 cycles against the limit of 9,568, while the block
       latency would still pass at about 150,000.
     - serious
     - The key equation, Chien search and write-back of each column group
       keep pace with the group's 208-cycle sweep, 52 cycles a column.
     - bench run workload, which measures ``po_sweep_cycles`` 9,568 at 4
       lanes and is held to that by the specification's goal. The PO unit
       testbench at 4 lanes sweeps the 16-erasure block with no stall.
   * - CR-4
     - The unit table ran MBIST on all ten SRAMs at once while the test
       section ran one at a time, which is ten times apart in macro current.
     - minor
     - One macro at a time in every section.
     - the assertion ``bist_one_macro`` in ``ecc_buffer`` (at most one
       macro's BIST memory enable high), which is live in every bench run,
       during bench run mbist

Power recovery review
---------------------

Release 1.4 brings the decode-phase power to the goal of 80 mW with bank clock gates in the
RTL and a tree sized to its loads. The approach was reviewed first, which gave rows PR-1 to
PR-4. The change plan (which banks get a gate, where each enable comes from, what the tree
does with the new gates) was then reviewed against the specification alone, with concrete
cases worked through it, which gave rows PR-5 to PR-12.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - PR-1
     - A bank gate written inside ``po_key_equation``, ``po_syndrome`` or
       ``po_chien_forney`` takes its unit's gated clock. The tree script
       copies as heads only the gates on the ``clk_core`` root, so the new
       gate hangs under a last-level buffer as a plain sink and drives its
       bank itself, about 1.0 ns and 1.26 ns of slew at slow for 64
       registers.
     - serious
     - Every new gate takes ``clk_core`` (the sub-modules' new ``core_clk``
       input) with the unit's enable as one term of its own enable, and no
       gate hangs below another.
     - tree stage: every register clock pin three cells below a head
       (9,575 register clock pins on the gated RTL), or the stage stops. Clock-pin slew at sign-off on the
       release 1.4 run: 102 ps worst at typical against 150 ps.
   * - PR-2
     - Gating 2,000 to 3,000 registers at about 24 registers a head adds 80
       to 120 heads to 402. Above 512 heads the top tree takes an eighth
       level of 256 ``buf_16``, about 5 mW and 0.13 ns more insertion at
       slow.
     - serious
     - The breakdown gives the top tree (9.47 mW) and the cost of a head
       (gate 4.7 uW, driver 19 uW). The tree stage stops above 512 heads.
     - the breakdown record of release 1.3, and the tree stage's head count
       (456 on the ``clk_core`` root on the gated RTL)
   * - PR-3
     - A mutant that holds one term of a new enable at 1 changes no output
       while the bank keeps a hold multiplexer, and the locked bench can't
       answer it.
     - serious
     - A gated bank has no hold multiplexer, its gate opens exactly when it
       loads, and an assertion beside each gate states the load condition.
     - bench runs with the assertions on (17 of 17), the planted faults
       ``root_slot_gate_open`` and ``erasure_flags_other_buffer`` (caught by
       the workload run), and sign-off's mutants on the gated RTL (26 of 30
       and 15 of 20, no survivor in the new code)
   * - PR-4
     - The worst setup path, ``strategy[129]`` to ``ld_code[10]`` at +0.021
       ns, captures in the laser port group. Sizing that branch down brings
       its clock 23 to 48 ps earlier and the slack below zero.
     - serious
     - Drivers and last-level buffers are sized only outside the port groups,
       which keep their cells.
     - sign-off setup at slow in func and mbist on the release 1.4 run:
       +0.090 ns, the worst path now an SRAM read path, not ``ld_code``
   * - PR-5
     - Keeping the laser port group's cells holds only the capture clock of
       ``ld_code[10]``. Its launch register ``strategy[129]`` sits in a group
       that is sized, whose last-level ``buf_8`` becomes a ``buf_4``: its
       clock comes about 36 ps later at typical and 50 ps at slow, and the
       +0.021 ns slack becomes about -0.03 ns.
     - serious
     - Groups with a register that launches into a port register keep their
       cells too (680 registers, 37 groups on the gated RTL).
     - tree stage report (``PORT LAUNCH``, groups kept); sign-off setup at
       slow on the release 1.4 run, +0.090 ns in func and mbist
   * - PR-6
     - The gates alone save about 15.4 mW net of their heads, against 17.2 mW
       needed, which leaves about 81.8 mW. The plan gave no figure for the
       sizing, and the two savings overlap.
     - serious
     - The sizing was measured on release 1.3's own placement (95.5 to
       85.2 mW at the tree stage), and the two changes together are judged at
       placement and after the tree with the same breakdown.
     - runs/power_breakdown.rst, runs/power_recovery.rst (71.1 mW at the
       tree stage), and sign-off power of a routed trial, 73.3 mW
       (runs/power_route_trial.rst); sign-off power on the release 1.4 run,
       74.27 mW against 80 mW (runs/release_1_4.rst)
   * - PR-7
     - The hold-lane gates were written for four lanes with ``n == 3 ? 0``.
       At ``PO_LANES`` of 8, lane 3 would take zero instead of lane 4's
       syndromes, one column a group would go uncorrected, and lanes 4 to 7
       would get no gate.
     - serious
     - One gate a lane, generated over ``PO_LANES``, with the last lane
       taking zero.
     - PO unit bench at 4, 6, 8 and 12 lanes with the assertions on
   * - PR-8
     - Where a bank loads only while its unit's gate is open, the unit's term
       in the bank's enable is redundant, and a mutant that holds it at 1
       changes nothing. The same holds for the erasure flags.
     - minor
     - None in the design: the unit's enable stays a term of every bank
       gate's enable, as the clock plan asks. The assertion beside each gate
       is written apart from the enable, so that a mutant of any load term
       fails it. A mutant of the unit's term stays an equivalent mutant that
       sign-off's proof may or may not settle.
     - sign-off mutants on the gated RTL: no survivor in the new code in
       this draw
   * - PR-9
     - The verification list had only the top testbench and the unit
       benches. The top testbench checks latency and sweep limits, not exact
       cycles, so an enable one cycle late would stall the correction queue
       and pass every listed run.
     - serious
     - A lockstep check runs release 1.3's RTL and the new RTL side by side
       over all twelve bench runs and compares every chip port and every
       gated bank in every cycle. The base side takes the write path's mend
       for a wobble-path reset, which changes ``wr_ready`` in the resets run
       (first at cycle 22,707 without it). The probe bench, the four-state simulation
       and the scan shift simulation stay in the landing and release runs.
     - ``make lockstep`` (no difference in any run) and ``make
       test-lockstep`` (an erasure flag set one cycle late is found, which
       the bench itself passes)
   * - PR-10
     - The erasure-flag gates take the buffer control's unit enable, an OR of
       about 35 terms in about four levels, then an AND with a load term of
       two levels: five or six levels, against the three-level rule of the
       plan.
     - minor
     - The unit's term stays, as the clock plan asks. The load terms
       themselves are flops and one level. The clock-gating setup check of
       each gate copy is timed in every mode.
     - tree stage timing of commit e703bed at slow on placement parasitics:
       the 14 copies of the
       two erasure-flag gates have +4.365 ns of setup at their enable, the
       tightest new gates (the Chien slot gates) +0.209 ns; sign-off's
       slack group, which times every gate's enable, passes on the release
       1.4 run (72 of 72)
   * - PR-11
     - At release 1.3's fill of about 25 registers a head, the 2,280 gated
       registers take about 90 heads, so the count may reach about 492, not
       the 400 to 430 that the plan gave.
     - minor
     - The head count is read from the tree stage of the gated RTL, and the
       stage stops above 512.
     - tree stage head count: 456 on the ``clk_core`` root on the gated RTL,
       439 on the release 1.4 run
   * - PR-12
     - Sizing by each leaf's load gives neighbouring leaves below one head
       different cells, about 45 ps apart at typical and 65 ps at slow,
       which the balancing step can't remove because it pads whole
       subtrees.
     - minor
     - All last-level buffers of a group take one size, the one its heaviest
       leaf needs.
     - tree stage skew report on the gated RTL, 1st to 99th percentile:
       0.187 ns at slow, 0.133 ns at typical and 0.141 ns at fast, against
       0.28 ns (release 1.3: 0.192, 0.114 and 0.136 ns). The release 1.4
       run's tree stage measured 0.315, 0.198 and 0.215 ns, over the budget
       at slow. Its cause was not analysed
