// Read-channel byte bus registers at the pads on rc_clk.
module rc_capture (
  input  logic       rc_clk,
  input  logic       rc_rst_n,
  input  logic [7:0] rc_data,
  input  logic       rc_valid,
  input  logic       rc_sync,
  output logic       push,
  output logic [8:0] push_data       // {sync, byte}
);

  // PAD REGISTERS
  logic [7:0] data_q;
  logic valid_q;
  logic sync_q;

  always_ff @(posedge rc_clk or negedge rc_rst_n) begin
    if (!rc_rst_n) begin
      data_q <= '0;
      valid_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      data_q <= rc_data;
      valid_q <= rc_valid;
      sync_q <= rc_sync;
    end
  end

  // FIFO WRITE SIDE
  assign push = valid_q;
  assign push_data = {sync_q, data_q};

endmodule
