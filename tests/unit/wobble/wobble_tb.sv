// Unit testbench of the wobble path and ADIP decoder with a synthetic wobble.
`timescale 1ps / 1ps

module wobble_tb;
  import bolus_gf_pkg::*;

  // SETTINGS
  localparam real CORE_PERIOD_PS = 9434.0;
  localparam real SAMPLE_RATE = 26.5e6;
  localparam logic [31:0] NCO_FREQ_1X = 32'h01F9_6E52;

  int  test_speed_8x;
  int  test_latency;
  int  cycles = 0;
  int  run_cycles;
  real wobble_frequency;
  real amplitude;
  real dc_offset;
  real noise;
  int  words_expected;
  int  offset_ppm;
  int  amplitude_setting;
  int  reset_cycle;

  // CLOCK, RESET, PHASE
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [1:0] phase;
  logic [3:0] phase_enable;

  always #(CORE_PERIOD_PS / 2.0) clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) phase <= '0;
    else        phase <= phase + 2'd1;
  end

  assign phase_enable = 4'b0001 << phase;

  // DEVICE UNDER TEST
  logic signed [9:0]  wb_data;
  logic               speed_8x;
  logic [31:0]        nco_frequency;
  logic [3:0]         proportional_shift;
  logic [3:0]         integral_shift;
  logic               proportional_enable;
  logic               integral_enable;
  logic signed [11:0] bandpass;
  logic               bandpass_valid;
  logic [31:0]        nco_phase;
  logic [31:0]        nco_increment;
  logic               wobble_strobe;
  logic signed [21:0] wobble_correlation;
  logic               pll_lock;
  logic               sync_found;
  logic               word_valid;
  logic [51:0]        word;
  logic [31:0]        adip_data;
  logic [2:0]         corrected_count;
  logic               uncorrectable;
  logic [7:0]         word_count;

  wobble_frontend u_frontend (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .phase_enable   (phase_enable),
    .wb_data        (wb_data),
    .speed_8x       (speed_8x),
    .bandpass       (bandpass),
    .bandpass_valid (bandpass_valid)
  );

  wobble_pll u_pll (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .bandpass            (bandpass),
    .bandpass_valid      (bandpass_valid),
    .nco_frequency       (nco_frequency),
    .proportional_shift  (proportional_shift),
    .integral_shift      (integral_shift),
    .proportional_enable (proportional_enable),
    .integral_enable     (integral_enable),
    .nco_phase           (nco_phase),
    .nco_increment       (nco_increment),
    .wobble_strobe       (wobble_strobe),
    .wobble_correlation  (wobble_correlation),
    .pll_lock            (pll_lock)
  );

  adip_demod u_demod (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .wobble_strobe      (wobble_strobe),
    .wobble_correlation (wobble_correlation),
    .pll_lock           (pll_lock),
    .sync_found         (sync_found),
    .word_valid         (word_valid),
    .word               (word)
  );

  adip_rs_decoder u_rs_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .word_valid      (word_valid),
    .word            (word),
    .adip_data       (adip_data),
    .corrected_count (corrected_count),
    .uncorrectable   (uncorrectable),
    .word_count      (word_count)
  );

  // ADIP WORDS
  // Word k carries data nibbles from a counter, and some words get nibble
  // errors planted after encoding.
  function automatic logic [51:0] adip_encode(input logic [31:0] data);
    logic [3:0] message [13];
    logic [3:0] generator [6];
    logic [3:0] feedback;
    logic [51:0] codeword;
    generator[0] = 4'h1;
    for (int i = 1; i < 6; i++) generator[i] = 4'h0;
    for (int root = 0; root < 5; root++) begin
      for (int i = root + 1; i > 0; i--) generator[i] = generator[i] ^ gf16_mul(generator[i - 1], gf16_alpha_pow(root));
    end
    for (int i = 0; i < 8; i++) message[i] = data[31 - 4 * i -: 4];
    for (int i = 8; i < 13; i++) message[i] = 4'h0;
    for (int i = 0; i < 8; i++) begin
      feedback = message[i];
      for (int j = 1; j < 6; j++) message[i + j] = message[i + j] ^ gf16_mul(feedback, generator[j]);
    end
    for (int i = 0; i < 8; i++) codeword[51 - 4 * i -: 4] = data[31 - 4 * i -: 4];
    for (int i = 8; i < 13; i++) codeword[51 - 4 * i -: 4] = message[i];
    return codeword;
  endfunction

  function automatic logic [31:0] word_data(input int index);
    logic [31:0] value;
    value = 32'h0123_4567 + 32'h0135_79BD * index;
    value[31] = 1'b0;
    return value;
  endfunction

  function automatic int planted_errors(input int index);
    case (index % 6)
      2: return 1;
      3: return 2;
      4: return 3;
      default: return 0;
    endcase
  endfunction

  // Nibble errors avoid the first bit, which is the sync unit and never sent.
  function automatic logic [51:0] word_sent(input int index);
    logic [51:0] codeword;
    int errors;
    codeword = adip_encode(word_data(index));
    errors = planted_errors(index);
    for (int e = 0; e < errors; e++) codeword[51 - 4 * (3 + 4 * e) - 1] ^= 1'b1;
    return codeword;
  endfunction

  function automatic int unit_pattern(input int kind, input int position);
    logic [7:0] pattern;
    case (kind)
      0: pattern = 8'b1111_0000;
      1: pattern = 8'b1000_1100;
      default: pattern = 8'b1000_0011;
    endcase
    return int'(pattern[7 - position]);
  endfunction

  // WOBBLE SOURCE
  // One sample per clkout_adc period, launched at the edge where phase
  // becomes 0. Modulated wobbles are inverted sine periods.
  longint sample_index = 0;
  int     word_index_now = 0;
  int     position_now = 0;

  function automatic real gaussian();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++) sum += $itor($urandom_range(0, 65535)) / 65536.0 - 0.5;
    return sum * 1.732;
  endfunction

  always @(posedge clk) begin
    if (rst_n && phase == 2'd3 && test_latency == 0) begin
      real    time_s;
      real    cycles_done;
      longint wobble;
      int     position;
      int     unit;
      int     word_index;
      int     kind;
      int     inverted;
      real    value;
      logic [51:0] sent;
      time_s = $itor(sample_index) / SAMPLE_RATE;
      cycles_done = time_s * wobble_frequency;
      wobble = longint'($floor(cycles_done));
      position = int'(wobble % 93);
      unit = int'((wobble / 93) % 52);
      word_index = int'(wobble / (93 * 52));
      word_index_now <= word_index;
      position_now <= position;
      inverted = 0;
      if (position < 8) begin
        if (unit == 0) begin
          kind = 0;
        end else begin
          sent = word_sent(word_index);
          kind = sent[51 - unit] ? 2 : 1;
        end
        inverted = unit_pattern(kind, position);
      end
      value = amplitude * $sin(2.0 * 3.14159265358979 * (cycles_done - $itor(wobble)));
      if (inverted != 0) value = -value;
      value = value + dc_offset + noise * gaussian();
      if (value > 511.0) value = 511.0;
      if (value < -512.0) value = -512.0;
      wb_data <= 10'(int'($floor(value + 0.5)));
      sample_index <= sample_index + 1;
    end
  end

  // ADIP RESULT CHECK
  int words_checked = 0;
  int word_failures = 0;
  int first_checked = -1;
  logic [31:0] last_good_data = '0;
  logic [7:0]  previous_count = '0;

  always @(posedge clk) begin
    if (rst_n && word_count != previous_count) begin
      int errors;
      errors = planted_errors(word_index_now);
      if (first_checked < 0) first_checked = word_index_now;
      $display("ADIP word %0d at cycle %0d: data %08h corrected %0d uncorrectable %0b (sent %08h with %0d bad nibbles)",
               word_index_now, cycles, adip_data, corrected_count, uncorrectable, word_data(word_index_now), errors);
      if (errors <= 2) begin
        if (adip_data != word_data(word_index_now) || corrected_count != 3'(errors) || uncorrectable) begin
          $error("word %0d decoded wrongly", word_index_now);
          word_failures++;
        end
        last_good_data = word_data(word_index_now);
      end else begin
        if (!uncorrectable || adip_data != last_good_data) begin
          $error("word %0d with %0d bad nibbles not flagged", word_index_now, errors);
          word_failures++;
        end
      end
      words_checked++;
    end
    if (!rst_n) last_good_data = '0;
    previous_count <= word_count;
  end

  // LOCK MONITOR
  int lock_cycle = -1;
  int unlock_events = 0;
  logic lock_previous = 1'b0;

  always @(posedge clk) begin
    cycles++;
    if (pll_lock && !lock_previous) begin
      if (lock_cycle < 0) lock_cycle = cycles;
      $display("pll_lock rises at cycle %0d", cycles);
    end
    if (!pll_lock && lock_previous) begin
      unlock_events++;
      $display("pll_lock falls at cycle %0d", cycles);
    end
    lock_previous <= pll_lock;
  end

  // PHASE ERROR WHILE LOCKED
  // Taken from the per-wobble sums of plain wobbles well after the
  // modulated ones, since the filters spread each phase inversion.
  real    error_square_sum = 0.0;
  real    error_worst = 0.0;
  int     error_count = 0;
  logic   strobe_previous = 1'b0;

  always @(posedge clk) begin
    if (strobe_previous && pll_lock && position_now >= 20) begin
      real inphase;
      real quadrature;
      real degrees;
      inphase = $itor(wobble_correlation);
      quadrature = $itor(u_pll.quadrature_total);
      if (inphase < 0.0) begin
        inphase = -inphase;
        quadrature = -quadrature;
      end
      degrees = $atan2(quadrature, inphase) * 180.0 / 3.14159265358979;
      error_square_sum += degrees * degrees;
      if (degrees > error_worst) error_worst = degrees;
      if (-degrees > error_worst) error_worst = -degrees;
      error_count++;
    end
    strobe_previous <= wobble_strobe;
  end

  // LATENCY PROBE
  // With NCO_FREQ 0 and the integral path off the phase stays put until the
  // impulse reaches the NCO register.
  task automatic run_latency();
    int change_edge;
    logic [31:0] phase_before;
    wb_data = '0;
    repeat (200) @(posedge clk);
    phase_before = nco_phase;
    if (nco_increment != 32'h0) $error("increment not zero before the impulse");
    @(negedge clk);
    while (!phase_enable[2]) @(negedge clk);
    wb_data = 10'sd400;
    @(posedge clk);
    @(negedge clk);
    if (u_frontend.sample != 10'sd400) $error("input register did not load the impulse");
    wb_data = '0;
    change_edge = -1;
    for (int edge_count = 1; edge_count <= 12 && change_edge < 0; edge_count++) begin
      @(negedge clk);
      if (nco_phase != phase_before) change_edge = edge_count;
    end
    $display("FIGURE impulse_to_nco_phase_edges %0d", change_edge);
    if (change_edge != 5) $error("impulse reached the NCO phase after %0d edges, expected 5", change_edge);
    else $display("PASS latency");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("speed8x=%d", test_speed_8x)) test_speed_8x = 0;
    if (!$value$plusargs("latency=%d", test_latency)) test_latency = 0;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 200000;
    if (!$value$plusargs("words=%d", words_expected)) words_expected = 0;
    if (!$value$plusargs("offset_ppm=%d", offset_ppm)) offset_ppm = 2000;
    if (!$value$plusargs("amplitude=%d", amplitude_setting)) amplitude_setting = 300;
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) reset_cycle = 0;
    begin
      amplitude = $itor(amplitude_setting);
      dc_offset = 37.0;
      noise = 6.0;
      wb_data = '0;
      speed_8x = (test_speed_8x != 0);
      proportional_enable = 1'b1;
      integral_enable = 1'b1;
      if (speed_8x) begin
        nco_frequency = NCO_FREQ_1X * 8;
        proportional_shift = 4'd4;
        integral_shift = 4'd2;
        wobble_frequency = 6.54e6 * (1.0 + $itor(offset_ppm) * 1.0e-6);
      end else begin
        nco_frequency = NCO_FREQ_1X;
        proportional_shift = 4'd7;
        integral_shift = 4'd8;
        wobble_frequency = 817.5e3 * (1.0 + $itor(offset_ppm) * 1.0e-6);
      end
      if (test_latency != 0) begin
        nco_frequency = '0;
        integral_enable = 1'b0;
      end
      repeat (5) @(posedge clk);
      rst_n = 1'b1;

      if (test_latency != 0) begin
        run_latency();
        $finish;
      end

      // A wobble reset in mid-run must be followed by a new lock and words.
      if (reset_cycle > 0) begin
        while (cycles < reset_cycle) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (7) @(negedge clk);
        rst_n = 1'b1;
        $display("wobble reset released at cycle %0d", cycles);
        if (pll_lock || sync_found || word_count != 8'd0) $error("outputs not cleared by the reset");
      end

      while (cycles < run_cycles) @(posedge clk);
      $display("FIGURE lock_cycle %0d", lock_cycle);
      if (error_count > 0)
        $display("FIGURE phase_error_degrees rms %0.2f worst %0.2f over %0d wobbles",
                 $sqrt(error_square_sum / $itor(error_count)), error_worst, error_count);
      $display("FIGURE words_checked %0d first %0d", words_checked, first_checked);
      if (lock_cycle < 0) $error("no lock");
      else if (unlock_events != (reset_cycle > 0 ? 1 : 0)) $error("lock lost %0d times", unlock_events);
      else if (words_checked < words_expected) $error("only %0d ADIP words, expected %0d", words_checked, words_expected);
      else if (word_failures != 0) $error("%0d ADIP word failures", word_failures);
      else $display("PASS lock at cycle %0d, %0d ADIP words", lock_cycle, words_checked);
      $finish;
    end
  end

endmodule
