// Wobble sample capture, DC removal and band-pass filter.
module wobble_frontend (
  input  logic               clk,
  input  logic               rst_n,             // wobble_rst_n
  input  logic               test_enable,
  input  logic [3:0]         phase_enable,
  input  logic signed [9:0]  wb_data,
  input  logic               speed_8x,
  output logic signed [11:0] bandpass,          // integer part, E2
  output logic               bandpass_valid
);

  // CLOCK GATE
  logic clock_enable;
  logic gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) clock_enable <= 1'b0;
    else        clock_enable <= 1'b1;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gclk)
  );

  // E0 INPUT REGISTER
  logic signed [9:0] sample;
  logic              sample_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample       <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= phase_enable[2];
      if (phase_enable[2]) sample <= wb_data;
    end
  end

  // E1 DC REMOVAL
  // The average carries 8 fraction bits and moves by 1/256 of the output
  // per sample, a high-pass corner near 16 kHz.
  logic signed [18:0] dc_average;
  logic signed [10:0] dc_removed;
  logic               dc_valid;
  logic signed [10:0] dc_next;

  assign dc_next = 11'(sample) - 11'(dc_average[18:8]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dc_removed <= '0;
      dc_valid   <= 1'b0;
      dc_average <= '0;
    end else begin
      dc_valid <= sample_valid;
      if (sample_valid) dc_removed <= dc_next;
      if (dc_valid) dc_average <= dc_average + 19'(dc_removed);
    end
  end

  // E2 BAND-PASS
  // Resonator y = g (x[n] - x[n-2]) + a1 y[n-1] - a2 y[n-2], 8 fraction bits.
  // 1x: a1 = 2 - 2^-3 - 2^-5 - 2^-8, a2 = 1 - 2^-3 + 2^-8, g = 2^-4.
  // 8x: a1 = 0, a2 = 2^-2, g = 2^-1 - 2^-3.
  logic signed [10:0] history_1;
  logic signed [10:0] history_2;
  logic signed [19:0] filter_out;
  logic signed [19:0] filter_previous;
  logic signed [19:0] feedback;
  logic               filter_valid;
  logic signed [11:0] difference;
  logic signed [19:0] difference_wide;
  logic signed [19:0] input_term;
  logic signed [19:0] feedback_1x;
  logic signed [19:0] feedback_8x;

  assign difference = 12'(dc_removed) - 12'(history_2);
  assign difference_wide = 20'(difference) <<< 8;

  always_comb begin
    if (speed_8x) input_term = (difference_wide >>> 1) - (difference_wide >>> 3);
    else          input_term = difference_wide >>> 4;
  end

  // The feedback sum is registered in the cycle after each output, because
  // samples come every fourth cycle and a full recursion would not fit one.
  assign feedback_1x = (filter_out <<< 1) - (filter_out >>> 3) - (filter_out >>> 5) - (filter_out >>> 8)
                     - filter_previous + (filter_previous >>> 3) - (filter_previous >>> 8);
  assign feedback_8x = -(filter_previous >>> 2);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      history_1       <= '0;
      history_2       <= '0;
      filter_out      <= '0;
      filter_previous <= '0;
      feedback        <= '0;
      filter_valid    <= 1'b0;
    end else begin
      filter_valid <= dc_valid;
      if (dc_valid) begin
        filter_out      <= feedback + input_term;
        filter_previous <= filter_out;
        history_1       <= dc_removed;
        history_2       <= history_1;
      end
      if (filter_valid) begin
        if (speed_8x) feedback <= feedback_8x;
        else          feedback <= feedback_1x;
      end
    end
  end

  // OUTPUT
  assign bandpass = filter_out[19:8];
  assign bandpass_valid = filter_valid;

endmodule
