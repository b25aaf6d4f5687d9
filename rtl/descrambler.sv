// Main-data descrambler with the 15-bit sector key sequence.
module descrambler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [3:0] preset_index,   // bits 7..4 of ID byte 3
  input  logic       advance,
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  // PRESET TABLE
  function automatic logic [14:0] preset(input logic [3:0] index);
    case (index)
      4'd0: preset = 15'h0001;
      4'd1: preset = 15'h5500;
      4'd2: preset = 15'h0002;
      4'd3: preset = 15'h2a00;
      4'd4: preset = 15'h0004;
      4'd5: preset = 15'h5400;
      4'd6: preset = 15'h0008;
      4'd7: preset = 15'h2800;
      4'd8: preset = 15'h0010;
      4'd9: preset = 15'h5000;
      4'd10: preset = 15'h0020;
      4'd11: preset = 15'h2001;
      4'd12: preset = 15'h0040;
      4'd13: preset = 15'h4002;
      4'd14: preset = 15'h0080;
      default: preset = 15'h0005;
    endcase
  endfunction

  // EIGHT SHIFTS PER BYTE
  function automatic logic [14:0] next_key(input logic [14:0] value);
    logic [14:0] shifted;
    shifted = value;
    for (int k = 0; k < 8; k++) begin
      shifted = {shifted[13:0], shifted[14] ^ shifted[10]};
    end
    return shifted;
  endfunction

  // KEY REGISTER
  logic [14:0] key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key <= 15'h0001;
    end else if (load) begin
      key <= preset(preset_index);
    end else if (advance) begin
      key <= next_key(key);
    end
  end

  assign data_out = data_in ^ key[7:0];

endmodule
