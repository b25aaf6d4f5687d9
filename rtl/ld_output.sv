// Laser driver code launch register with the latency probe multiplexer.
module ld_output (
  input  logic        clk,
  input  logic        rst_n,              // write_rst_n, clears on the launch phase only
  input  logic        interface_rst_n,    // rst_core_n
  input  logic        test_enable,
  input  logic [3:0]  phase_enable,
  input  logic        probe,
  input  logic [15:0] code_next,
  input  logic [31:0] nco_phase,
  output logic [15:0] ld_code
);

  logic gclk;

  // The register loads only on the launch phase, so the gate opens for that cycle alone.
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (phase_enable[0]),
    .test_enable(test_enable),
    .gated_clk  (gclk)
  );

  // LAUNCH REGISTER
  always_ff @(posedge gclk or negedge interface_rst_n) begin
    if (!interface_rst_n) begin
      ld_code <= '0;
    end else if (phase_enable[0]) begin
      if (probe) begin
        ld_code <= nco_phase[31:16];
      end else if (!rst_n) begin
        ld_code <= '0;
      end else begin
        ld_code <= code_next;
      end
    end
  end

endmodule
