// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic release_stage;

  // RELEASE CHAIN
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      release_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      release_stage <= first_stage;
    end
  end

  // In test mode the chain is bypassed, so scan data shifting through it never resets the domain.
  assign rst_n_out = test_mode ? rst_n_in : release_stage;

endmodule
