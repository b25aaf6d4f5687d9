// Unit testbench of the ADIP RS(13,8) decoder with planted nibble errors.
`timescale 1ps / 1ps

module adip_rs_tb;
  import bolus_gf_pkg::*;

  localparam int TRIALS = 4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        word_valid = 1'b0;
  logic [51:0] word = '0;
  logic [31:0] adip_data;
  logic [2:0]  corrected_count;
  logic        uncorrectable;
  logic [7:0]  word_count;

  always #4717 clk = ~clk;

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

  // ENCODER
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

  // TRIALS
  int failures = 0;
  int counts [5];
  int longest = 0;
  logic [31:0] expected_data = '0;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // Codeword of data 12345678 from the reference model.
    if (adip_encode(32'h1234_5678) != 52'h1234_5678_0F1B_D) begin
      $error("encoder does not match the model: %013h", adip_encode(32'h1234_5678));
      failures++;
    end

    for (int trial = 0; trial < TRIALS; trial++) begin
      logic [31:0] data;
      logic [51:0] codeword;
      logic [12:0] positions;
      int errors;
      int taken;
      int cycles_used;
      logic [7:0] count_before;

      data = $urandom();
      errors = trial % 5;
      codeword = adip_encode(data);
      positions = '0;
      taken = 0;
      while (taken < errors) begin
        int position;
        position = $urandom_range(0, 12);
        if (!positions[position]) begin
          positions[position] = 1'b1;
          codeword[51 - 4 * position -: 4] ^= 4'($urandom_range(1, 15));
          taken++;
        end
      end

      count_before = word_count;
      @(negedge clk);
      word = codeword;
      word_valid = 1'b1;
      @(negedge clk);
      word_valid = 1'b0;
      cycles_used = 1;
      while (word_count == count_before) begin
        @(negedge clk);
        cycles_used++;
      end
      if (cycles_used > longest) longest = cycles_used;

      if (errors <= 2) begin
        expected_data = data;
        if (adip_data != data || corrected_count != 3'(errors) || uncorrectable) begin
          $error("trial %0d: %0d errors gave data %08h count %0d flag %0b, expected %08h",
                 trial, errors, adip_data, corrected_count, uncorrectable, data);
          failures++;
        end
      end else if (errors == 3) begin
        if (!uncorrectable || adip_data != expected_data) begin
          $error("trial %0d: 3 errors not flagged", trial);
          failures++;
        end
      end
      if (errors > 2 && !uncorrectable) counts[errors]++;
    end

    $display("FIGURE rs_decode_cycles_max %0d", longest);
    $display("FIGURE four_error_words_miscorrected %0d of %0d", counts[4], TRIALS / 5);
    if (failures == 0) $display("PASS adip_rs %0d trials", TRIALS);
    else $error("%0d failures", failures);
    $finish;
  end

endmodule
