// SPI register map on clk_core with the soft reset sequencing of the three paths.
module spi_registers (
  input  logic         clk,
  input  logic         rst_n,                 // rst_core_n
  input  logic         test_mode,
  input  logic         test_enable,
  input  logic [3:0]   phase_enable,

  // SHIFTER
  input  logic         write_toggle,
  input  logic [6:0]   write_address,
  input  logic [15:0]  write_data,
  input  logic         read_toggle,
  input  logic [6:0]   read_address,
  output logic [15:0]  read_data,

  // CONTROL FIELDS
  output logic         speed_8x,
  output logic         write_enable,
  output logic         probe,
  output logic [31:0]  nco_frequency,
  output logic [3:0]   proportional_shift,
  output logic [3:0]   integral_shift,
  output logic         proportional_enable,
  output logic         integral_enable,
  output logic [191:0] strategy_table,        // entry n-3 in bits 16(n-3)+15 down to 16(n-3)

  // SOFT RESETS
  output logic         rc_reset_request,      // asynchronous reset request to the rc_clk side
  input  logic         rc_rst_n,              // rc_clk side reset, synchronized here
  output logic         read_stop,
  output logic         read_rst_n,
  output logic         write_stop,
  output logic         write_rst_n,
  output logic         wobble_rst_n,
  output logic         read_path_in_reset,

  // STATUS SOURCES
  input  logic         overrun,
  input  logic         pll_lock,
  input  logic         mbist_running,
  input  logic         mbist_done,
  input  logic         decode_busy,
  input  logic         drain_busy,
  input  logic         write_underrun,
  input  logic         run_length_error,
  input  logic         fifo_overflow,
  input  logic [9:0]   mbist_pass,
  input  logic [9:0]   mbist_fail,
  input  logic [15:0]  block_sequence,
  input  logic [15:0]  edc_fail,
  input  logic [7:0]   po_failed_columns,
  input  logic [7:0]   pi_erasure_rows,
  input  logic [15:0]  po_sweep_cycles,
  input  logic [15:0]  dropped_blocks,
  input  logic [15:0]  fifo_dropped,
  input  logic [7:0]   adip_word_count,
  input  logic [2:0]   adip_corrected_count,
  input  logic         adip_uncorrectable,
  input  logic         adip_sync_found,
  input  logic [31:0]  adip_data,

  // PULSES
  output logic         mbist_start,
  output logic         overrun_clear,
  output logic         underrun_clear,
  output logic         run_length_clear,
  output logic         fifo_overflow_clear
);

  // ADDRESSES
  localparam logic [6:0] ADDRESS_ID             = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL        = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS         = 7'h02;
  localparam logic [6:0] ADDRESS_MBIST_CONTROL  = 7'h03;
  localparam logic [6:0] ADDRESS_MBIST_PASS     = 7'h04;
  localparam logic [6:0] ADDRESS_MBIST_FAIL     = 7'h05;
  localparam logic [6:0] ADDRESS_BLOCK_SEQUENCE = 7'h06;
  localparam logic [6:0] ADDRESS_EDC_FAIL       = 7'h07;
  localparam logic [6:0] ADDRESS_PO_FAILED      = 7'h08;
  localparam logic [6:0] ADDRESS_PI_ERASURES    = 7'h09;
  localparam logic [6:0] ADDRESS_DROPPED_BLOCKS = 7'h0A;
  localparam logic [6:0] ADDRESS_PO_SWEEP       = 7'h0B;
  localparam logic [6:0] ADDRESS_NCO_FREQ_HI    = 7'h0C;
  localparam logic [6:0] ADDRESS_NCO_FREQ_LO    = 7'h0D;
  localparam logic [6:0] ADDRESS_LOOP_GAIN      = 7'h0E;
  localparam logic [6:0] ADDRESS_ADIP_STATUS    = 7'h0F;
  localparam logic [6:0] ADDRESS_ADIP_DATA_HI   = 7'h10;
  localparam logic [6:0] ADDRESS_ADIP_DATA_LO   = 7'h11;
  localparam logic [6:0] ADDRESS_STRATEGY_FIRST = 7'h12;
  localparam logic [6:0] ADDRESS_STRATEGY_LAST  = 7'h1D;
  localparam logic [6:0] ADDRESS_FIFO_DROPPED   = 7'h1E;

  // RESET VALUES
  // NCO_FREQ is the 1x wobble, round(2^32 * 817.5 kHz / 106 MHz). LOOP_GAIN is the 1x loop
  // (proportional shift 7, integral shift 8, both paths on).
  localparam logic [31:0] NCO_FREQUENCY_RESET = 32'h01F9_6E52;
  localparam logic [9:0]  LOOP_GAIN_RESET     = 10'h387;

  // Strategy n-2: first pulse at T/8 for 3T/4, n-3 multipulses of T/2, cooling 1T.
  function automatic logic [15:0] strategy_reset(input int unsigned index);
    logic [2:0] delay;
    logic [3:0] first_width;
    logic [3:0] multipulse_count;
    logic [2:0] multipulse_width;
    logic [1:0] cooling;
    delay = 3'd1;
    first_width = 4'd6;
    multipulse_count = 4'(index);
    multipulse_width = 3'd4;
    cooling = 2'd2;
    return {cooling, multipulse_width, multipulse_count, first_width, delay};
  endfunction

  logic        gclk;
  logic        write_seen;
  logic        read_seen;
  logic        write_synchronized;
  logic        read_synchronized;
  logic        write_strobe;
  logic        read_strobe;
  logic [5:0]  control;
  logic [15:0] nco_frequency_high;
  logic [15:0] nco_frequency_low;
  logic [9:0]  loop_gain;
  logic [15:0] strategy [12];
  logic [15:0] read_value;
  logic        rc_out_of_reset;
  logic        rc_in_reset;
  logic        read_reset_request;
  logic        write_reset_request;
  logic        wobble_reset_request;
  logic        read_reset_pending;
  logic        read_stop_launched;
  logic        read_reset_entry;
  logic        read_reset_entered;
  logic        read_reset_register;
  logic        write_reset_register;
  logic        wobble_reset_register;
  logic        stop_launched;
  logic [3:0]  strategy_index;
  logic        strategy_address;

  // TOGGLE SYNCHRONIZERS
  sync_2ff #(.WIDTH(2)) u_sync_toggles (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({write_toggle, read_toggle}),
    .q    ({write_synchronized, read_synchronized})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      write_seen <= write_synchronized;
      read_seen <= read_synchronized;
    end
  end

  assign write_strobe = write_synchronized ^ write_seen;
  assign read_strobe = read_synchronized ^ read_seen;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (write_strobe || read_strobe),
    .test_enable(test_enable),
    .gated_clk  (gclk)
  );

  // WRITABLE REGISTERS
  assign strategy_index = 4'(write_address - ADDRESS_STRATEGY_FIRST);
  assign strategy_address = (write_address >= ADDRESS_STRATEGY_FIRST) && (write_address <= ADDRESS_STRATEGY_LAST);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      nco_frequency_high <= NCO_FREQUENCY_RESET[31:16];
      nco_frequency_low <= NCO_FREQUENCY_RESET[15:0];
      loop_gain <= LOOP_GAIN_RESET;
    end else if (write_strobe) begin
      case (write_address)
        ADDRESS_CONTROL:     control <= write_data[5:0];
        ADDRESS_NCO_FREQ_HI: nco_frequency_high <= write_data;
        ADDRESS_NCO_FREQ_LO: nco_frequency_low <= write_data;
        ADDRESS_LOOP_GAIN:   loop_gain <= write_data[9:0];
        default:             ;
      endcase
    end
  end

  for (genvar entry = 0; entry < 12; entry++) begin : g_strategy
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        strategy[entry] <= strategy_reset(entry);
      end else if (write_strobe && strategy_address && strategy_index == 4'(entry)) begin
        strategy[entry] <= write_data;
      end
    end

    assign strategy_table[16*entry +: 16] = strategy[entry];
  end

  assign speed_8x = control[3];
  // The write path is enabled only while the wobble path is out of reset and not about to
  // enter it: with the NCO held at its reset phase the channel bits have no timing. The
  // request term drops the enable in the cycle CONTROL lands, one edge before the NCO jumps
  // to its reset phase, so no bit advance is taken across the jump. The register term keeps
  // it low until the NCO leaves reset. The write path then clears its pipeline and ld_code
  // stays erase, as when write_enable falls, and starts again as when it rises.
  assign write_enable = control[4] && !wobble_reset_request && !wobble_reset_register;
  assign probe = control[5];
  assign nco_frequency = {nco_frequency_high, nco_frequency_low};
  assign proportional_shift = loop_gain[3:0];
  assign integral_shift = loop_gain[7:4];
  assign proportional_enable = loop_gain[8];
  assign integral_enable = loop_gain[9];

  // PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
      overrun_clear <= 1'b0;
      underrun_clear <= 1'b0;
      run_length_clear <= 1'b0;
      fifo_overflow_clear <= 1'b0;
    end else begin
      mbist_start <= write_strobe && write_address == ADDRESS_MBIST_CONTROL && write_data[0]
                     && read_path_in_reset && !mbist_running;
      overrun_clear <= write_strobe && write_address == ADDRESS_STATUS && write_data[2];
      underrun_clear <= write_strobe && write_address == ADDRESS_STATUS && write_data[10];
      run_length_clear <= write_strobe && write_address == ADDRESS_STATUS && write_data[11];
      fifo_overflow_clear <= write_strobe && write_address == ADDRESS_STATUS && write_data[12];
    end
  end

  // SOFT RESET REQUESTS
  // Test mode blocks the bits, so scan data in CONTROL never resets a path.
  assign read_reset_request = control[0] && !test_mode;
  assign write_reset_request = control[1] && !test_mode;
  assign wobble_reset_request = control[2] && !test_mode;

  // READ PATH RESET
  // read_stop drops so_valid at its next launch, where a byte taken at the clkout_host edge
  // before is still counted. Both sides of the path enter reset in the cycle after that launch,
  // so the sector stream never transfers while its logic is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stop <= 1'b0;
      read_stop_launched <= 1'b0;
    end else begin
      read_stop <= read_reset_request;
      if (!read_reset_request) begin
        read_stop_launched <= 1'b0;
      end else if (phase_enable[0] && read_stop) begin
        read_stop_launched <= 1'b1;
      end
    end
  end

  assign read_reset_entry = read_reset_request && read_stop_launched;

  // The clk_core side stays in reset until the rc_clk side has been seen in reset, so both
  // sides of the FIFO start together even when rc_clk is slow or stopped.
  sync_2ff u_sync_rc_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rc_rst_n),
    .q    (rc_out_of_reset)
  );

  assign rc_in_reset = !rc_out_of_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_reset_entered <= 1'b0;
      read_reset_pending <= 1'b0;
      read_reset_register <= 1'b1;
    end else begin
      read_reset_entered <= read_reset_entry;
      read_reset_pending <= (read_reset_pending || read_reset_entry) && !rc_in_reset;
      read_reset_register <= read_reset_entry || rc_in_reset || read_reset_pending;
    end
  end

  // The request drives an asynchronous reset, so it comes from one flop, and test mode blocks
  // it because that flop shifts scan data.
  assign rc_reset_request = read_reset_entered && !test_mode;

  // WRITE PATH RESET
  // write_stop drops wr_ready at its next launch. The reset follows at the next clkout_host
  // rising edge, which then passes with wr_ready low, so no accepted word is lost to the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stop <= 1'b0;
      stop_launched <= 1'b0;
      write_reset_register <= 1'b1;
    end else begin
      write_stop <= write_reset_request;
      if (!write_reset_request) begin
        stop_launched <= 1'b0;
      end else if (phase_enable[0] && write_stop) begin
        stop_launched <= 1'b1;
      end
      if (!write_reset_request) begin
        write_reset_register <= 1'b0;
      end else if (phase_enable[3] && stop_launched) begin
        write_reset_register <= 1'b1;
      end
    end
  end

  // WOBBLE PATH RESET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wobble_reset_register <= 1'b1;
    end else begin
      wobble_reset_register <= wobble_reset_request;
    end
  end

  // RESET OUTPUTS
  // In test mode the reset registers are scan flops, so each path takes rst_n directly.
  assign read_rst_n = test_mode ? rst_n : !read_reset_register;
  assign write_rst_n = test_mode ? rst_n : !write_reset_register;
  assign wobble_rst_n = test_mode ? rst_n : !wobble_reset_register;
  assign read_path_in_reset = read_reset_register;

  // READ MULTIPLEXER
  always_comb begin
    read_value = '0;
    case (read_address)
      ADDRESS_ID:             read_value = 16'hB01D;
      ADDRESS_CONTROL:        read_value = {10'd0, control};
      ADDRESS_STATUS:         read_value = {3'd0, fifo_overflow, run_length_error, write_underrun, drain_busy, decode_busy,
                                            wobble_reset_register, write_reset_register, mbist_done,
                                            mbist_running, pll_lock, overrun, rc_in_reset,
                                            read_reset_register};
      ADDRESS_MBIST_CONTROL:  read_value = '0;
      ADDRESS_MBIST_PASS:     read_value = {6'd0, mbist_pass};
      ADDRESS_MBIST_FAIL:     read_value = {6'd0, mbist_fail};
      ADDRESS_BLOCK_SEQUENCE: read_value = block_sequence;
      ADDRESS_EDC_FAIL:       read_value = edc_fail;
      ADDRESS_PO_FAILED:      read_value = {8'd0, po_failed_columns};
      ADDRESS_PI_ERASURES:    read_value = {8'd0, pi_erasure_rows};
      ADDRESS_DROPPED_BLOCKS: read_value = dropped_blocks;
      ADDRESS_PO_SWEEP:       read_value = po_sweep_cycles;
      ADDRESS_NCO_FREQ_HI:    read_value = nco_frequency_high;
      ADDRESS_NCO_FREQ_LO:    read_value = nco_frequency_low;
      ADDRESS_LOOP_GAIN:      read_value = {6'd0, loop_gain};
      ADDRESS_ADIP_STATUS:    read_value = {3'd0, adip_sync_found, adip_uncorrectable, adip_corrected_count,
                                            adip_word_count};
      ADDRESS_ADIP_DATA_HI:   read_value = adip_data[31:16];
      ADDRESS_ADIP_DATA_LO:   read_value = adip_data[15:0];
      ADDRESS_FIFO_DROPPED:   read_value = fifo_dropped;
      default: begin
        if (read_address >= ADDRESS_STRATEGY_FIRST && read_address <= ADDRESS_STRATEGY_LAST) begin
          read_value = strategy[4'(read_address - ADDRESS_STRATEGY_FIRST)];
        end
      end
    endcase
  end

  // READ DATA REGISTER
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_strobe) begin
      read_data <= read_value;
    end
  end

  // ASSERTIONS
  write_reset_after_stop: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_reset_register && write_reset_request) || stop_launched);

endmodule
