// Top-level testbench that reaches inside the chip, around the port-only one.
`timescale 1ns/1ps

// One SRAM's macro pins: no access at the A_CLK edge that launches a change of A_BIST_EN, nor at
// the core edge after it. A_CLK is gated, so an edge counts as the one after only when it comes
// in the next core cycle.
module sram_guard_check (
  input logic   clk,
  input logic   rst_n,
  input longint cycle,
  input logic   men,
  input logic   bist_men,
  input logic   bist_en
);

  logic   access;
  logic   access_before = 1'b0;
  logic   enable_before = 1'b0;
  longint cycle_before = 0;
  bit     known = 1'b0;

  always @(posedge clk) begin
    access = men === 1'b1 || bist_men === 1'b1;
    if (rst_n !== 1'b1) begin
      known = 1'b0;
    end else begin
      if (known && bist_en !== enable_before && access_before)
        bolus_probe_tb.bench.fail($sformatf("%m: macro access at the A_CLK edge that launches an A_BIST_EN change"));
      if (known && bist_en !== enable_before && access && cycle == cycle_before + 1)
        bolus_probe_tb.bench.fail($sformatf("%m: macro access at the core edge after an A_BIST_EN change"));
      known = bist_en === 1'b0 || bist_en === 1'b1;
    end
    access_before = access;
    enable_before = bist_en;
    cycle_before = cycle;
  end

endmodule

module bolus_probe_tb;

  bolus_tb bench ();

  // READ-PATH RESET AT THE SECTOR STREAM
  // At each clkout_host rising edge with so_valid and so_ready high at the pins, the read path
  // must be out of reset (u_core.read_rst_n high) and the sector stream must have taken the
  // transfer as its own (u_sector_stream.so_ready_captured high), in the cycle before the edge.
  logic host_before = 1'b1;
  logic valid_before = 1'b0;
  logic ready_before = 1'b0;
  logic path_before = 1'b0;
  logic taken_before = 1'b0;
  logic read_reset_before = 1'b0;

  always @(negedge bench.clk_core) begin
    if (bench.reset_seen && bench.rst_n === 1'b1 && host_before === 1'b0 && bench.clkout_host === 1'b1
        && valid_before === 1'b1 && ready_before === 1'b1) begin
      if (path_before !== 1'b1)
        bench.fail("sector stream byte transferred at a clkout_host edge with the read path in reset");
      else if (taken_before !== 1'b1)
        bench.fail("sector stream byte transferred that the chip does not count as sent");
    end
    if (bench.dut.u_core.u_spi_registers.control[0] === 1'b1 && read_reset_before === 1'b0)
      $display("probe: read_reset lands at divider phase %0d with so_valid %b", bench.dut.u_core.phase, bench.so_valid);
    read_reset_before = bench.dut.u_core.u_spi_registers.control[0];
    host_before = bench.clkout_host;
    valid_before = bench.so_valid;
    ready_before = bench.so_ready;
    path_before = bench.dut.u_core.read_rst_n;
    taken_before = bench.dut.u_core.u_sector_stream.so_ready_captured;
  end

  // FIFO READ SIDE
  // The hold forces u_pi_decoder.head_blocked, the PI decoder's own wait at a block boundary,
  // which stops its pops. A force on the FIFO's empty flag was tried first and left the FIFO
  // still fetching under Verilator.
  initial bench.fifo_probe = 1'b1;

  always @(bench.rc_fifo_hold) begin
    if (bench.rc_fifo_hold) force bench.dut.u_core.u_pi_decoder.head_blocked = 1'b1;
    else release bench.dut.u_core.u_pi_decoder.head_blocked;
  end

  // sampled at the rising edge, before the edge's own updates
  always @(posedge bench.clk_core) begin
    if (bench.fifo_pop_log && bench.dut.u_core.fifo_pop === 1'b1 && bench.fifo_pops < 64) begin
      bench.fifo_popped[bench.fifo_pops] = bench.dut.u_core.fifo_data[7:0];
      bench.fifo_pops++;
    end
  end

  // PO WRITE-BACK PACE
  // The plan's throughput budget for the worst-case correctable block (16 erasure rows): the
  // write-back of each column group ends within the sweep of the group after it. A write is late
  // from the first sweep read of the second group after its own, or, for the last two groups, one
  // and two group sweeps after the last sweep read.
`define PO_UNIT bench.dut.u_core.u_po_corrector
  localparam int SWEEP_ROWS = 208;
  longint group_start [0:63];            // first sweep read of each group, in sweep order
  int     column_group [0:181];
  int     groups_started = 0;
  longint sweep_end = -1;                // cycle after the last sweep read
  int     paced_writes = 0;
  int     late_writes = 0;

  always @(posedge bench.clk_core) begin
    if (`PO_UNIT.sweep_req === 1'b1 && `PO_UNIT.sweep_row == 8'd0) begin
      if (`PO_UNIT.group_base == 8'd0) begin
        groups_started = 0;
        sweep_end = -1;
        paced_writes = 0;
        late_writes = 0;
      end
      group_start[groups_started] = bench.cycle;
      for (int column = int'(`PO_UNIT.group_base); column < 182; column++) column_group[column] = groups_started;
      groups_started++;
    end
    if (`PO_UNIT.sweep_final_issue === 1'b1) sweep_end = bench.cycle + 1;

    if (`PO_UNIT.po_write_req === 1'b1 && `PO_UNIT.po_write_grant === 1'b1 && `PO_UNIT.po_erasure_rows == 8'd16 && groups_started > 0) begin
      int     column;
      int     group;
      longint deadline;
      column = 8 * int'(`PO_UNIT.po_write_word);
      for (int lane = 0; lane < 8; lane++) if (`PO_UNIT.po_write_mask[lane]) column = 8 * int'(`PO_UNIT.po_write_word) + lane;
      group = column_group[column];
      deadline = -1;
      if (group + 2 < groups_started) deadline = group_start[group + 2];
      else if (sweep_end >= 0) deadline = sweep_end + longint'(SWEEP_ROWS * (group + 2 - groups_started));
      paced_writes++;
      if (deadline >= 0 && bench.cycle >= deadline) begin
        late_writes++;
        if (late_writes <= 3)
          bench.fail($sformatf("PO write-back of column %0d (group %0d) %0d cycles after the sweep of group %0d began",
                               column, group, bench.cycle - deadline, group + 2));
      end
    end
    if (`PO_UNIT.decode_done === 1'b1 && paced_writes > 0 && late_writes == 0)
      $display("probe: PO write-back kept pace with the sweep in a block with 16 erasure rows");
  end

  // WOBBLE SUMS AND LOCK
  // I and Q of a wobble are the sums of the phase detector's in-phase and quadrature products
  // over that wobble. The product of the wrap cycle still belongs to the wobble that ends. The
  // lock counter follows the interface document's rule on those sums.
`define WOBBLE_PLL bench.dut.u_core.u_wobble_pll
  logic signed [21:0] inphase_sum = '0;
  logic signed [21:0] quadrature_sum = '0;
  logic signed [21:0] inphase_total = '0;
  logic signed [21:0] quadrature_total = '0;
  int     lock_count = 0;
  logic   lock = 1'b0;
  int     lock_misses = 0;

  always @(posedge bench.clk_core) begin
    if (!bench.reset_seen || `WOBBLE_PLL.rst_n !== 1'b1) begin
      inphase_sum = '0;
      quadrature_sum = '0;
      lock_count = 0;
      lock = 1'b0;
    end else begin
      if (`WOBBLE_PLL.pll_lock !== lock) begin
        lock_misses++;
        if (lock_misses <= 3) bench.fail($sformatf("pll_lock %b, the lock rule gives %b (count %0d)", `WOBBLE_PLL.pll_lock, lock, lock_count));
      end
      if (`WOBBLE_PLL.wobble_strobe === 1'b1) begin
        logic [21:0] inphase_magnitude;
        logic [21:0] quadrature_magnitude;
        if (`WOBBLE_PLL.wobble_correlation !== inphase_total || `WOBBLE_PLL.quadrature_total !== quadrature_total) begin
          lock_misses++;
          if (lock_misses <= 3)
            bench.fail($sformatf("wobble sums I %0d Q %0d, the products add up to I %0d Q %0d", `WOBBLE_PLL.wobble_correlation,
                                 `WOBBLE_PLL.quadrature_total, inphase_total, quadrature_total));
        end
        inphase_magnitude = inphase_total < 0 ? 22'(-inphase_total) : 22'(inphase_total);
        quadrature_magnitude = quadrature_total < 0 ? 22'(-quadrature_total) : 22'(quadrature_total);
        if (2 * int'(quadrature_magnitude) < int'(inphase_magnitude) && inphase_magnitude >= 22'd1024)
          lock_count = lock_count == 63 ? 63 : lock_count + 1;
        else
          lock_count = lock_count > 4 ? lock_count - 4 : 0;
        if (lock_count == 63 && !lock) $display("probe: pll_lock set by the lock rule");
        if (lock_count == 0 && lock) $display("probe: pll_lock cleared by the lock rule");
        if (lock_count == 63) lock = 1'b1;
        if (lock_count == 0) lock = 1'b0;
      end
      if (`WOBBLE_PLL.phase_wrapped === 1'b1) begin
        inphase_total = inphase_sum + (`WOBBLE_PLL.detector_valid ? 22'(`WOBBLE_PLL.inphase_product) : 22'sd0);
        quadrature_total = quadrature_sum + (`WOBBLE_PLL.detector_valid ? 22'(`WOBBLE_PLL.phase_error) : 22'sd0);
        inphase_sum = '0;
        quadrature_sum = '0;
      end else if (`WOBBLE_PLL.detector_valid === 1'b1) begin
        inphase_sum += 22'(`WOBBLE_PLL.inphase_product);
        quadrature_sum += 22'(`WOBBLE_PLL.phase_error);
      end
    end
  end

  // WOBBLE RESET WHILE WRITING
  // The top bench fails a run it does not know and is locked, so for this run its main
  // sequence is parked in the errors run with rc_clk stopped, where it waits for a block that
  // never comes. The probe bench drives the run and ends the simulation with the verdict lines.
  localparam logic [15:0] WRITE_ENABLE = 16'h0010;
  localparam logic [15:0] WOBBLE_RESET = 16'h0004;
  localparam logic [15:0] SPEED_8X = 16'h0008;
  localparam int WINDOWS = 4;                        // wobble resets at each speed
  localparam logic [31:0] WRITE_NCO [2] = '{32'h04BD_08C6, 32'h0FCB_7290};
  localparam string SPEED_NAME [2] = '{"2.4x", "8x"};
  localparam int WRITE_CYCLES [2][WINDOWS] = '{'{600, 1300, 1950, 2500}, '{750, 1500, 1900, 1400}};
  localparam int HOLD_CYCLES [2][WINDOWS] = '{'{600, 1800, 3000, 1100}, '{3000, 900, 2200, 600}};
  localparam realtime NEVER = 1.0e18;

  string       probe_test = "";
  string       window_name = "";
  bit          watch = 1'b0;
  realtime     reset_edge = NEVER;               // 24th spi_sck edge of the reset frame
  realtime     erase_from = NEVER;               // launches in [erase_from, erase_to] must be erase
  realtime     erase_to = NEVER;
  realtime     resumed = 0;                      // first launch after erase_to with a mark
  int          erase_launches = 0;
  int          erase_misses = 0;
  logic [15:0] code_before = 16'h0000;           // last launch before reset_edge

  // sampled just after each launch edge, one core cycle after clkout_ld rises
  always @(posedge bench.clkout_ld) begin
    realtime     launch;
    logic [15:0] code;
    @(posedge bench.clk_core);
    launch = $realtime;
    #1 code = bench.ld_code;
    if (watch) begin
      if (launch < reset_edge) begin
        code_before = code;
      end else if (launch >= erase_from && launch <= erase_to) begin
        erase_launches++;
        if (code !== 16'h0000) begin
          erase_misses++;
          if (erase_misses <= 3)
            bench.fail($sformatf("%s: ld_code %04h launched in core cycle %0d, erase expected", window_name, code, bench.cycle));
        end
      end else if (launch > erase_to && code !== 16'h0000 && resumed == 0) begin
        resumed = launch;
      end
    end
  end

  task automatic wobble_reset_window(input int speed, input int window);
    logic [15:0] control;
    realtime     release_edge;
    realtime     resume_limit;
    int          resume_cycles;
    int          transfers;
    string       place;

    control = speed == 1 ? WRITE_ENABLE | SPEED_8X : WRITE_ENABLE;
    window_name = $sformatf("wobble reset at %s after %0d cycles of writing", SPEED_NAME[speed], WRITE_CYCLES[speed][window]);
    transfers = bench.wr_transfers;
    bench.wait_cycles(WRITE_CYCLES[speed][window]);
    if (bench.wr_transfers == transfers) bench.fail($sformatf("%s: no write word accepted", window_name));

    // reset
    // CONTROL lands at most 4 core cycles after the 24th edge and the write path follows in the
    // next cycle, so every launch from the 5th cycle on is checked.
    bench.align_phase((window + 2 * speed) % 4);
    erase_launches = 0;
    erase_misses = 0;
    resumed = 0;
    reset_edge = NEVER;
    erase_from = NEVER;
    erase_to = NEVER;
    watch = 1'b1;
    fork
      begin
        repeat (24) @(posedge bench.spi_sck);
        reset_edge = $realtime;
        erase_from = reset_edge + 5.0 * bench.period_ns;
      end
    join_none
    bench.control_write(control | WOBBLE_RESET);
    bench.spi_expect(bench.REG_STATUS, 16'h0080, 16'h0080, {window_name, ", wobble path in reset"});
    bench.wait_cycles(HOLD_CYCLES[speed][window]);

    // release
    // The release can land 3 core cycles after its 24th edge, and the NCO leaves reset one
    // cycle later, so launches up to the 4th cycle are still in reset.
    fork
      begin
        repeat (24) @(posedge bench.spi_sck);
        release_edge = $realtime;
        erase_to = release_edge + 4.0 * bench.period_ns;
      end
    join_none
    bench.control_write(control);

    // writing again
    // The first channel bit is placed 28 bits ahead of the NCO and a space is at most 14T, so a
    // mark starts within 43 bits. The limit allows 48, with five cycles for the landing and eight
    // for the launch register and phase.
    resume_cycles = 5 + int'((48.0 * 134217728.0) / real'(WRITE_NCO[speed])) + 8;
    resume_limit = release_edge + resume_cycles * bench.period_ns;
    while ($realtime < resume_limit && resumed == 0) bench.wait_cycles(1);
    watch = 1'b0;
    if (erase_launches < HOLD_CYCLES[speed][window] / 4)
      bench.fail($sformatf("%s: only %0d launches checked in the reset", window_name, erase_launches));
    if (resumed == 0)
      bench.fail($sformatf("%s: no mark within %0d core cycles of the release", window_name, resume_cycles));
    place = code_before == 16'h0000 ? "space" : "mark";
    $display("probe: %s, held %0d: ld_code %04h before it (%s), %0d of %0d launches not erase, marks again %0d cycles after the release",
             window_name, HOLD_CYCLES[speed][window], code_before, place, erase_misses, erase_launches,
             resumed == 0 ? -1 : bench.cycles_between(release_edge, resumed));
  endtask

  task automatic test_wobble_reset_write();
    int transfers;
    bench.spi_write(bench.REG_LOOP_GAIN, 16'h0000);
    for (int speed = 0; speed < 2; speed++) begin
      bench.control_write(speed == 1 ? SPEED_8X : 16'h0000);
      bench.spi_write(bench.REG_NCO_FREQ_HI, WRITE_NCO[speed][31:16]);
      bench.spi_write(bench.REG_NCO_FREQ_LO, WRITE_NCO[speed][15:0]);
      bench.wr_run = 1'b1;
      bench.wait_cycles(100);
      bench.control_write(speed == 1 ? WRITE_ENABLE | SPEED_8X : WRITE_ENABLE);
      for (int window = 0; window < WINDOWS; window++) wobble_reset_window(speed, window);
      transfers = bench.wr_transfers;
      bench.wait_cycles(600);
      if (bench.wr_transfers == transfers) bench.fail($sformatf("no write word accepted at %s after the last wobble reset", SPEED_NAME[speed]));
      bench.spi_expect(bench.REG_STATUS, 16'h0000, 16'h0480, $sformatf("writing at %s after the wobble resets", SPEED_NAME[speed]));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", probe_test));
    if (probe_test == "wobble_reset_write") begin
      bench.rc_clock_run = 1'b0;
      #1 bench.test_name = "errors";
      wait (bench.reset_seen && bench.phase_check);
      test_wobble_reset_write();
      $display("test %s: %0d errors, %0d core cycles", probe_test, bench.errors, bench.cycle);
      if (bench.errors == 0) $display("BENCH PASS");
      else                   $display("BENCH FAIL");
      $finish;
    end
  end

  // SRAM BIST ENABLE GUARD
`define SRAM_GUARD(ram) \
  sram_guard_check guard_``ram ( \
    .clk     (bench.dut.u_core.u_ecc_buffer.ram.u_macro.A_CLK), \
    .rst_n   (bench.rst_n), \
    .cycle   (bench.cycle), \
    .men     (bench.dut.u_core.u_ecc_buffer.ram.u_macro.A_MEN), \
    .bist_men(bench.dut.u_core.u_ecc_buffer.ram.u_macro.A_BIST_MEN), \
    .bist_en (bench.dut.u_core.u_ecc_buffer.ram.u_macro.A_BIST_EN) \
  );

  `SRAM_GUARD(u_buf0_ram0)
  `SRAM_GUARD(u_buf0_ram1)
  `SRAM_GUARD(u_buf0_ram2)
  `SRAM_GUARD(u_buf0_ram3)
  `SRAM_GUARD(u_buf0_ram4)
  `SRAM_GUARD(u_buf1_ram0)
  `SRAM_GUARD(u_buf1_ram1)
  `SRAM_GUARD(u_buf1_ram2)
  `SRAM_GUARD(u_buf1_ram3)
  `SRAM_GUARD(u_buf1_ram4)

endmodule
