// ADIP unit detection, sync flywheel and 52-unit word assembly.
module adip_demod (
  input  logic               clk,
  input  logic               rst_n,                // wobble_rst_n
  input  logic               test_enable,
  input  logic               wobble_strobe,
  input  logic signed [21:0] wobble_correlation,
  input  logic               pll_lock,
  output logic               sync_found,
  output logic               word_valid,           // one-cycle pulse
  output logic [51:0]        word                  // nibble 0 in 51:48
);

  // CLOCK GATE
  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wobble_strobe | word_valid),
    .test_enable (test_enable),
    .gated_clk   (gclk)
  );

  // SYNC SEARCH
  // Signs of the last eight wobbles, newest in bit 0, 1 = inverted.
  // Data units never hold four inverted wobbles in a row, so an exact match
  // of the sync pattern can only be a sync unit.
  localparam logic [7:0] SYNC_PATTERN = 8'b1111_0000;

  logic [6:0] sign_window;
  logic [7:0] window_next;
  logic       sync_seen;

  assign window_next = {sign_window, wobble_correlation[21]};
  assign sync_seen = (window_next == SYNC_PATTERN);

  // UNIT POSITION
  logic [6:0] wobble_index;    // 0..92 within the unit
  logic [5:0] unit_index;      // 0..51 within the word
  logic [1:0] miss_count;
  logic       last_wobble;
  logic       last_unit;

  assign last_wobble = (wobble_index == 7'd92);
  assign last_unit = (unit_index == 6'd51);

  // MATCHED FILTER
  // Wobble 0 is inverted in every pattern and is left out. With A the sum
  // of wobbles 1..3, B of 4..5 and C of 6..7 the three correlations are
  // sync = B + C - A, zero = A - B + C, one = A + B - C, so the largest
  // follows from two comparisons.
  logic signed [23:0] sum_a;
  logic signed [23:0] sum_b;
  logic signed [23:0] sum_c;
  logic signed [23:0] correlation_wide;
  logic               unit_is_sync;
  logic               unit_bit;

  assign correlation_wide = 24'(wobble_correlation);
  assign unit_is_sync = (sum_a < sum_b) && (sum_a < sum_c + correlation_wide);
  assign unit_bit = (sum_b > sum_c + correlation_wide);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a <= '0;
      sum_b <= '0;
      sum_c <= '0;
    end else if (wobble_strobe) begin
      case (wobble_index)
        7'd0: begin
          sum_a <= '0;
          sum_b <= '0;
          sum_c <= '0;
        end
        7'd1, 7'd2, 7'd3: sum_a <= sum_a + correlation_wide;
        7'd4, 7'd5:       sum_b <= sum_b + correlation_wide;
        7'd6:             sum_c <= sum_c + correlation_wide;
        default: ;
      endcase
    end
  end

  // FLYWHEEL
  // The search runs only while the PLL is locked, because the signs are
  // random before that. After the first exact sync the position runs free.
  // A sync unit that the matched filter does not confirm is a miss, and
  // the third miss in a row returns to the search.
  logic [50:0] bits;   // b1..b51 after the last data unit

  // The word is read in the cycle of word_valid, long before the next
  // data unit shifts in.
  assign word = {1'b0, bits};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sign_window  <= '0;
      sync_found   <= 1'b0;
      wobble_index <= '0;
      unit_index   <= '0;
      miss_count   <= '0;
      bits         <= '0;
      word_valid   <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      if (wobble_strobe) begin
        sign_window <= window_next[6:0];

        if (!pll_lock) begin
          sync_found <= 1'b0;
          miss_count <= '0;
        end else if (!sync_found) begin
          if (sync_seen) begin
            sync_found   <= 1'b1;
            wobble_index <= 7'd8;
            unit_index   <= '0;
            miss_count   <= '0;
          end
        end else begin
          wobble_index <= last_wobble ? '0 : wobble_index + 7'd1;
          if (last_wobble) unit_index <= last_unit ? '0 : unit_index + 6'd1;

          if (wobble_index == 7'd7) begin
            if (unit_index == '0) begin
              if (unit_is_sync) begin
                miss_count <= '0;
              end else if (miss_count == 2'd2) begin
                sync_found <= 1'b0;
                miss_count <= '0;
              end else begin
                miss_count <= miss_count + 2'd1;
              end
            end else begin
              bits <= {bits[49:0], unit_bit};
              if (last_unit) word_valid <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ASSERTIONS
  position_in_range: assert property (@(posedge gclk) disable iff (!rst_n)
    wobble_index <= 7'd92 && unit_index <= 6'd51);

endmodule
