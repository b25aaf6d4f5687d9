// Serial RS(13,8) decoder for ADIP words over GF(16).
module adip_rs_decoder
  import bolus_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,                // wobble_rst_n
  input  logic        test_enable,
  input  logic        word_valid,
  input  logic [51:0] word,                 // nibble 0 in 51:48
  output logic [31:0] adip_data,            // nibbles 0..7 of the last corrected word
  output logic [2:0]  corrected_count,
  output logic        uncorrectable,
  output logic [7:0]  word_count
);

  typedef enum logic [2:0] {
    IDLE,
    SYNDROME,
    KEY_PRODUCTS,
    KEY_LOCATOR,
    KEY_VALUE,
    SEARCH,
    CHECK,
    FINISH
  } state_t;

  state_t      state;
  logic        busy;
  logic        gclk;

  assign busy = (state != IDLE);

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | word_valid),
    .test_enable (test_enable),
    .gated_clk   (gclk)
  );

  // CONSTANT MULTIPLIERS
  localparam logic [3:0] ALPHA_1  = gf16_alpha_pow(1);
  localparam logic [3:0] ALPHA_2  = gf16_alpha_pow(2);
  localparam logic [3:0] ALPHA_3  = gf16_alpha_pow(3);
  localparam logic [3:0] ALPHA_4  = gf16_alpha_pow(4);
  localparam logic [3:0] ALPHA_6  = gf16_alpha_pow(6);
  localparam logic [3:0] ALPHA_12 = gf16_alpha_pow(12);
  localparam logic [3:0] ALPHA_14 = gf16_alpha_pow(14);

  // DATAPATH REGISTERS
  logic [51:0] codeword;         // rotates one nibble per step, current nibble on top
  logic [3:0]  step;             // 0..12
  logic        last_step;
  logic [3:0]  syndrome [5];
  logic [3:0]  determinant;
  logic [3:0]  numerator_1;
  logic [3:0]  numerator_2;
  logic [3:0]  lambda_1;
  logic [3:0]  lambda_2;
  logic [3:0]  term_1;           // lambda_1 X^-1 at the current position
  logic [3:0]  term_2;           // lambda_2 X^-2
  logic [3:0]  value_slope;      // S0 X / lambda_1
  logic [3:0]  value_offset;     // (S1 + lambda_1 S0) / lambda_1
  logic [2:0]  root_count;

  // SYNDROME STEP
  logic [3:0] current;
  logic [3:0] syndrome_next [5];
  logic       syndrome_zero;

  assign current = codeword[51:48];
  assign last_step = (step == 4'd12);

  always_comb begin
    syndrome_next[0] = syndrome[0] ^ current;
    syndrome_next[1] = gf16_mul(syndrome[1], ALPHA_1) ^ current;
    syndrome_next[2] = gf16_mul(syndrome[2], ALPHA_2) ^ current;
    syndrome_next[3] = gf16_mul(syndrome[3], ALPHA_3) ^ current;
    syndrome_next[4] = gf16_mul(syndrome[4], ALPHA_4) ^ current;
  end

  assign syndrome_zero = ((syndrome[0] | syndrome[1] | syndrome[2] | syndrome[3] | syndrome[4]) == 4'h0);

  // KEY EQUATION
  // Two errors when S1^2 + S0 S2 is not zero, else one error at S1 / S0.
  logic       two_errors;
  logic [3:0] denominator_inverse;
  logic [3:0] lambda_1_inverse;

  assign two_errors = (determinant != 4'h0);
  assign denominator_inverse = gf16_inv(two_errors ? determinant : syndrome[0]);
  assign lambda_1_inverse = gf16_inv(lambda_1);

  // SEARCH STEP
  logic       root;
  logic [3:0] error_value;
  logic [1:0] degree;

  assign root = ((4'h1 ^ term_1 ^ term_2) == 4'h0);
  assign error_value = value_slope ^ value_offset;
  assign degree = (lambda_2 != 4'h0) ? 2'd2 : 2'd1;

  // SEQUENCER
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      codeword        <= '0;
      step            <= '0;
      for (int j = 0; j < 5; j++) syndrome[j] <= '0;
      determinant     <= '0;
      numerator_1     <= '0;
      numerator_2     <= '0;
      lambda_1        <= '0;
      lambda_2        <= '0;
      term_1          <= '0;
      term_2          <= '0;
      value_slope     <= '0;
      value_offset    <= '0;
      root_count      <= '0;
      adip_data       <= '0;
      corrected_count <= '0;
      uncorrectable   <= 1'b0;
      word_count      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (word_valid) begin
            codeword <= word;
            for (int j = 0; j < 5; j++) syndrome[j] <= '0;
            state    <= SYNDROME;
          end
        end

        SYNDROME: begin
          for (int j = 0; j < 5; j++) syndrome[j] <= syndrome_next[j];
          codeword <= {codeword[47:0], current};
          step     <= last_step ? 4'd0 : step + 4'd1;
          if (last_step) state <= KEY_PRODUCTS;
        end

        KEY_PRODUCTS: begin
          determinant <= gf16_mul(syndrome[1], syndrome[1]) ^ gf16_mul(syndrome[0], syndrome[2]);
          numerator_1 <= gf16_mul(syndrome[0], syndrome[3]) ^ gf16_mul(syndrome[1], syndrome[2]);
          numerator_2 <= gf16_mul(syndrome[1], syndrome[3]) ^ gf16_mul(syndrome[2], syndrome[2]);
          root_count  <= '0;
          if (syndrome_zero) begin
            adip_data       <= codeword[51:20];
            corrected_count <= '0;
            uncorrectable   <= 1'b0;
            word_count      <= word_count + 8'd1;
            state           <= IDLE;
          end else begin
            state <= KEY_LOCATOR;
          end
        end

        KEY_LOCATOR: begin
          lambda_1 <= gf16_mul(two_errors ? numerator_1 : syndrome[1], denominator_inverse);
          lambda_2 <= two_errors ? gf16_mul(numerator_2, denominator_inverse) : 4'h0;
          state    <= KEY_VALUE;
        end

        KEY_VALUE: begin
          term_1       <= gf16_mul(lambda_1, ALPHA_3);
          term_2       <= gf16_mul(lambda_2, ALPHA_6);
          value_slope  <= gf16_mul(gf16_mul(syndrome[0], lambda_1_inverse), ALPHA_12);
          value_offset <= gf16_mul(syndrome[1] ^ gf16_mul(lambda_1, syndrome[0]), lambda_1_inverse);
          state        <= SEARCH;
        end

        // Nibble i has locator X = alpha^(12-i). The correction rotates
        // through the word, so the check pass reads the corrected nibbles.
        SEARCH: begin
          codeword    <= {codeword[47:0], root ? current ^ error_value : current};
          term_1      <= gf16_mul(term_1, ALPHA_1);
          term_2      <= gf16_mul(term_2, ALPHA_2);
          value_slope <= gf16_mul(value_slope, ALPHA_14);
          if (root) root_count <= root_count + 3'd1;
          step        <= last_step ? 4'd0 : step + 4'd1;
          if (last_step) begin
            for (int j = 0; j < 5; j++) syndrome[j] <= '0;
            state <= CHECK;
          end
        end

        CHECK: begin
          for (int j = 0; j < 5; j++) syndrome[j] <= syndrome_next[j];
          codeword <= {codeword[47:0], current};
          step     <= last_step ? 4'd0 : step + 4'd1;
          if (last_step) state <= FINISH;
        end

        FINISH: begin
          word_count <= word_count + 8'd1;
          state      <= IDLE;
          if (syndrome_zero && lambda_1 != 4'h0 && root_count == 3'(degree)) begin
            adip_data       <= codeword[51:20];
            corrected_count <= root_count;
            uncorrectable   <= 1'b0;
          end else begin
            corrected_count <= '0;
            uncorrectable   <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ASSERTIONS
  step_in_range: assert property (@(posedge gclk) disable iff (!rst_n)
    step <= 4'd12);

  no_word_while_busy: assert property (@(posedge clk) disable iff (!rst_n)
    !(word_valid && busy));

endmodule
