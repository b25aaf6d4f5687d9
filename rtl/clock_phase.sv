// Core clock phase counter and forwarded 26.5 MHz clock registers.
module clock_phase (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] phase,
  output logic [3:0] phase_enable,
  output logic       clkout_adc,
  output logic       clkout_ld,
  output logic       clkout_host
);

  logic clock_high_next;

  // PHASE COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      phase_enable <= 4'b0001;
    end else begin
      phase <= phase + 2'd1;
      phase_enable <= {phase_enable[2:0], phase_enable[3]};
    end
  end

  // FORWARDED CLOCKS
  // High during phases 0 and 1. The reset value is 1 to match phase 0, so the first period after
  // reset already has full width.
  assign clock_high_next = (phase == 2'd3) || (phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clkout_adc <= 1'b1;
      clkout_ld <= 1'b1;
      clkout_host <= 1'b1;
    end else begin
      clkout_adc <= clock_high_next;
      clkout_ld <= clock_high_next;
      clkout_host <= clock_high_next;
    end
  end

  // ASSERTIONS
  phase_enable_matches: assert property (@(posedge clk) disable iff (!rst_n)
    phase_enable == (4'b0001 << phase));

endmodule
