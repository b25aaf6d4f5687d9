// Write pulse levels for eight slots per clkout_ld period, timed against the NCO phase.
module ws_pulse_generator (
  input  logic         clk,
  input  logic         rst_n,              // write_rst_n
  input  logic         test_enable,
  input  logic         write_enable,

  input  logic [31:0]  nco_phase,          // E5
  input  logic [31:0]  nco_increment,      // E4, added to nco_phase at the next edge
  input  logic [31:0]  nco_frequency,      // NCO_FREQ, sets the slot spacing
  input  logic [371:0] strategy_decoded,

  input  logic [15:0]  channel_bits,
  input  logic [4:0]   channel_count,
  output logic [1:0]   channel_take,

  output logic [15:0]  code_next,          // combinational from nco_phase, for the ld_code register

  input  logic         underrun_clear,
  input  logic         run_length_clear,
  output logic         write_underrun,
  output logic         run_length_error
);

  // The bit pipeline covers channel bits c to c+27, where c is the whole-T part of nco_phase.
  // Bits c to c+7 hold finished waveforms, c+8 to c+10 hold mark descriptors, and the raw bits
  // of c+8 to c+27 give the run length of a mark that starts at c+11 to c+13.
  // The pipeline registers run one cycle behind, so their shift is known from registers and
  // bit 27 of nco_phase, and the code path applies that last shift.
  localparam int WINDOW = 8;
  localparam int DESCRIPTORS = 3;
  localparam int LOOKAHEAD = 20;

  logic                         gclk;
  logic                         pipeline_active;
  logic                         enable_last;         // write_enable of the cycle before
  logic [1:0]                   advance_last;        // bit advance of the cycle before
  logic [WINDOW:0][3:0]         shift;               // one-hot advance_last, per window entry and bits
  logic                         underrun_event;
  logic                         run_length_event;
  logic [LOOKAHEAD-1:0]         bits;                // bit j is channel bit c+8+j
  logic [DESCRIPTORS-1:0]       descriptor_active;
  logic [DESCRIPTORS-1:0][4:0]  descriptor_distance; // bits since the mark start
  logic [DESCRIPTORS-1:0][11:0] descriptor_entry;    // strategy entry one-hot, run length - 3
  logic [WINDOW-1:0][15:0]      window;              // eight 2-bit levels of channel bit c+j
  logic [7:0][30:0]             slot_offset;         // k times NCO_FREQ[27:0]

  // CLOCK GATE
  // Two more clocked cycles after write_enable falls finish the last shift and clear the
  // pipeline.
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (write_enable || enable_last || pipeline_active || underrun_clear || run_length_clear),
    .test_enable(test_enable),
    .gated_clk  (gclk)
  );

  // BIT ADVANCE
  // Whole bits that nco_phase crossed at the last edge. More than 3 T per core cycle is beyond
  // the write path and saturates. The carry out of the fraction in that addition is recovered
  // from bit 27 of the sum, so only the two outcomes of the increment are registered. The
  // one-hot copies are kept apart to limit the load on each. The recovery assumes that
  // nco_phase moved by exactly nco_increment. A wobble reset breaks that at its asynchronous
  // jump, so write_enable is already low at the edge before the jump and stays low until the
  // NCO leaves reset (spi_registers).
  logic       saturated_last;
  logic [1:0] whole_last;
  logic       parity_last;
  logic       carry_last;
  (* keep *) logic [WINDOW:0][3:0] shift_no_carry;
  (* keep *) logic [WINDOW:0][3:0] shift_carry;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
      saturated_last <= 1'b0;
      whole_last <= '0;
      parity_last <= 1'b0;
      shift_no_carry <= '0;
      shift_carry <= '0;
    end else begin
      enable_last <= write_enable;
      saturated_last <= nco_increment[31:27] >= 5'd3;
      whole_last <= nco_increment[28:27];
      parity_last <= nco_phase[27] ^ nco_increment[27];
      for (int copy = 0; copy <= WINDOW; copy++) begin
        if (!write_enable) begin
          shift_no_carry[copy] <= '0;
          shift_carry[copy] <= '0;
        end else if (nco_increment[31:27] >= 5'd3) begin
          shift_no_carry[copy] <= 4'b1000;
          shift_carry[copy] <= 4'b1000;
        end else begin
          shift_no_carry[copy] <= 4'b0001 << nco_increment[28:27];
          shift_carry[copy] <= 4'b0010 << nco_increment[28:27];
        end
      end
    end
  end

  assign carry_last = nco_phase[27] ^ parity_last;
  assign advance_last = saturated_last ? 2'd3 : whole_last + 2'(carry_last);

  for (genvar copy = 0; copy <= WINDOW; copy++) begin : g_shift
    assign shift[copy] = carry_last ? shift_carry[copy] : shift_no_carry[copy];
  end

  // The serializer runs one cycle behind as well, so it takes the bits of the advance before.
  assign channel_take = !enable_last ? 2'd0
                      : (5'(advance_last) > channel_count) ? channel_count[1:0]
                      : advance_last;
  assign underrun_event = enable_last && (5'(advance_last) > channel_count);

  // SLOT OFFSETS
  // NCO_FREQ is static while writing. It is registered here before the odd multiples are
  // formed, to keep the wire from the register block off their adders, and the even multiples
  // are shifts of the same copy.
  logic [27:0] frequency;
  logic [30:0] frequency_times_3;
  logic [30:0] frequency_times_5;
  logic [30:0] frequency_times_7;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      frequency_times_3 <= '0;
      frequency_times_5 <= '0;
      frequency_times_7 <= '0;
    end else begin
      frequency <= nco_frequency[27:0];
      frequency_times_3 <= 31'(frequency) + (31'(frequency) << 1);
      frequency_times_5 <= 31'(frequency) + (31'(frequency) << 2);
      frequency_times_7 <= (31'(frequency) << 3) - 31'(frequency);
    end
  end

  assign slot_offset[0] = '0;
  assign slot_offset[1] = 31'(frequency);
  assign slot_offset[2] = 31'(frequency) << 1;
  assign slot_offset[3] = frequency_times_3;
  assign slot_offset[4] = 31'(frequency) << 2;
  assign slot_offset[5] = frequency_times_5;
  assign slot_offset[6] = frequency_times_3 << 1;
  assign slot_offset[7] = frequency_times_7;

  // CURRENT WINDOW
  // The window of channel bits c to c+7, from the registers of the cycle before. It is all
  // erase when write_enable was low in the cycle before, as every shift bit is then 0.
  logic [DESCRIPTORS-1:0][15:0] descriptor_waveform;
  logic [WINDOW-1:0][15:0]      window_now;

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      window_now[j] = '0;
      for (int step = 0; step < 4; step++) begin
        if (j + step < WINDOW) begin
          window_now[j] = window_now[j] | ({16{shift[j][step]}} & window[j+step]);
        end else begin
          window_now[j] = window_now[j] | ({16{shift[j][step]}} & descriptor_waveform[j+step-WINDOW]);
        end
      end
    end
  end

  // SLOT LEVELS
  // Slot k is at nco_phase + k * NCO_FREQ / 2. The sum is formed at twice the scale so that
  // the half step stays exact, and bits 31:25 give the eighth of T counted from bit c. With
  // NCO_FREQ below 2^28 slot k lies within bits c to c+k, so its multiplexer covers only those.
  // Bits 31:25 are formed for both values of the carry out of bits 24:0, which then selects.
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [25:0] low_sum;
    logic [6:0]  eighth_no_carry;
    logic [6:0]  eighth_carry;
    logic [6:0]  slot_eighth;
    logic [1:0]  slot_level;

    assign low_sum = {1'b0, nco_phase[23:0], 1'b0} + {1'b0, slot_offset[slot][24:0]};
    assign eighth_no_carry = 7'(nco_phase[26:24]) + 7'(slot_offset[slot][30:25]);
    assign eighth_carry = eighth_no_carry + 7'd1;
    assign slot_eighth = low_sum[25] ? eighth_carry : eighth_no_carry;

    always_comb begin
      slot_level = 2'd0;
      for (int j = 0; j <= slot; j++) begin
        if (slot_eighth[6:3] == 4'(j)) begin
          slot_level = window_now[j][2*slot_eighth[2:0] +: 2];
        end
      end
    end

    assign code_next[2*slot +: 2] = write_enable ? slot_level : 2'd0;
  end

  // MARK DESCRIPTORS
  // A mark starts on a 1 after a 0. Its run length, saturated at 15, picks the strategy entry,
  // out-of-range lengths use the nearest entry and set the sticky status.
  logic [DESCRIPTORS-1:0]       new_active;
  logic [DESCRIPTORS-1:0][4:0]  new_distance;
  logic [DESCRIPTORS-1:0][11:0] new_entry;
  logic [DESCRIPTORS-1:0]       new_out_of_range;

  always_comb begin
    logic        previous_active;
    logic [4:0]  previous_distance;
    logic [11:0] previous_entry;
    logic        start;
    logic [3:0]  run_length;
    logic        counting;
    logic [3:0]  entry;

    previous_active = descriptor_active[DESCRIPTORS-1];
    previous_distance = descriptor_distance[DESCRIPTORS-1];
    previous_entry = descriptor_entry[DESCRIPTORS-1];

    for (int i = 0; i < DESCRIPTORS; i++) begin
      start = bits[3+i] && !bits[2+i];

      run_length = '0;
      counting = 1'b1;
      for (int j = 0; j < 15; j++) begin
        if (counting && bits[3+i+j]) begin
          run_length = run_length + 4'd1;
        end else begin
          counting = 1'b0;
        end
      end

      if (run_length < 4'd3) begin
        entry = 4'd0;
      end else if (run_length > 4'd14) begin
        entry = 4'd11;
      end else begin
        entry = run_length - 4'd3;
      end

      // a space of 1T or 2T before the mark also counts as out of range
      new_out_of_range[i] = start && (run_length < 4'd3 || run_length > 4'd14 || bits[1+i] || bits[i]);

      if (start) begin
        new_active[i] = 1'b1;
        new_distance[i] = '0;
        new_entry[i] = 12'b1 << entry;
      end else begin
        new_active[i] = previous_active;
        new_distance[i] = (previous_distance == 5'd31) ? 5'd31 : previous_distance + 5'd1;
        new_entry[i] = previous_entry;
      end

      previous_active = new_active[i];
      previous_distance = new_distance[i];
      previous_entry = new_entry[i];
    end
  end

  // BIT WAVEFORMS
  // Levels: 0 erase, 1 write, 2 bottom, 3 cooling.
  function automatic logic [15:0] bit_waveform(input logic active, input logic [4:0] distance,
                                               input logic [30:0] params);
    logic [2:0] delay;
    logic [4:0] first_end;
    logic [3:0] multipulse_count;
    logic [2:0] multipulse_width;
    logic [7:0] pulse_end;
    logic [7:0] cooling_end;
    logic [7:0] time_eighths;
    logic       in_first;
    logic       in_train;
    logic [15:0] levels;

    {cooling_end, pulse_end, multipulse_width, multipulse_count, first_end, delay} = params;
    levels = '0;
    for (int eighth = 0; eighth < 8; eighth++) begin
      time_eighths = {distance, 3'(eighth)};
      in_first = (time_eighths >= 8'(delay)) && (time_eighths < 8'(first_end));
      in_train = (distance != 5'd0) && (distance <= 5'(multipulse_count)) && (3'(eighth) < multipulse_width);
      if (!active) begin
        levels[2*eighth +: 2] = 2'd0;
      end else if (in_first || in_train) begin
        levels[2*eighth +: 2] = 2'd1;
      end else if (time_eighths < pulse_end) begin
        levels[2*eighth +: 2] = 2'd2;
      end else if (time_eighths < cooling_end) begin
        levels[2*eighth +: 2] = 2'd3;
      end else begin
        levels[2*eighth +: 2] = 2'd0;
      end
    end
    return levels;
  endfunction

  // The entry is one-hot, so the strategy lookup is an AND-OR of the twelve settings.
  for (genvar i = 0; i < DESCRIPTORS; i++) begin : g_waveform
    logic [30:0] params;

    always_comb begin
      params = '0;
      for (int setting = 0; setting < 12; setting++) begin
        params = params | ({31{descriptor_entry[i][setting]}} & strategy_decoded[31*setting +: 31]);
      end
    end

    assign descriptor_waveform[i] = bit_waveform(descriptor_active[i], descriptor_distance[i], params);
  end

  // PIPELINE SHIFT
  // Every stage moves by the advance of the cycle before. Bits beyond the serializer count
  // enter as spaces.
  logic [2:0] incoming;

  assign incoming[0] = (channel_take > 2'd0) && channel_bits[15];
  assign incoming[1] = (channel_take > 2'd1) && channel_bits[14];
  assign incoming[2] = (channel_take > 2'd2) && channel_bits[13];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window_now;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_active <= 1'b0;
      bits <= '0;
      descriptor_active <= '0;
      descriptor_distance <= '1;
      descriptor_entry <= '0;
    end else if (!enable_last) begin
      pipeline_active <= 1'b0;
      bits <= '0;
      descriptor_active <= '0;
      descriptor_distance <= '1;
      descriptor_entry <= '0;
    end else begin
      pipeline_active <= 1'b1;
      for (int j = 0; j < LOOKAHEAD; j++) begin
        bits[j] <= 1'b0;
        for (int step = 0; step < 4; step++) begin
          if (shift[WINDOW][step] && j + step < LOOKAHEAD) begin
            bits[j] <= bits[j+step];
          end else if (shift[WINDOW][step]) begin
            bits[j] <= incoming[j+step-LOOKAHEAD];
          end
        end
      end
      for (int j = 0; j < DESCRIPTORS; j++) begin
        for (int step = 0; step < 4; step++) begin
          if (shift[WINDOW][step] && j + step < DESCRIPTORS) begin
            descriptor_active[j] <= descriptor_active[j+step];
            descriptor_distance[j] <= descriptor_distance[j+step];
            descriptor_entry[j] <= descriptor_entry[j+step];
          end else if (shift[WINDOW][step]) begin
            descriptor_active[j] <= new_active[j+step-DESCRIPTORS];
            descriptor_distance[j] <= new_distance[j+step-DESCRIPTORS];
            descriptor_entry[j] <= new_entry[j+step-DESCRIPTORS];
          end
        end
      end
    end
  end

  // STICKY STATUS
  // An out-of-range mark is flagged one cycle after the descriptor of the cycle before is made.
  always_comb begin
    run_length_event = 1'b0;
    for (int i = 0; i < DESCRIPTORS; i++) begin
      if (2'(i) < advance_last && new_out_of_range[i]) begin
        run_length_event = 1'b1;
      end
    end
    run_length_event = run_length_event && enable_last;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_underrun <= 1'b0;
      run_length_error <= 1'b0;
    end else begin
      write_underrun <= (write_underrun && !underrun_clear) || underrun_event;
      run_length_error <= (run_length_error && !run_length_clear) || run_length_event;
    end
  end

endmodule
