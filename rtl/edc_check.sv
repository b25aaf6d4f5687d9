// Sector EDC: CRC-32 x^32+x^31+x^4+1, one byte a cycle, MSB first.
module edc_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       byte_valid,
  input  logic       first,          // byte 0 of the sector, register starts from 0
  input  logic [7:0] data_in,
  output logic       remainder_zero
);

  localparam logic [31:0] POLYNOMIAL = 32'h8000_0011;

  // BYTE UPDATE
  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] remainder;
    remainder = value;
    for (int b = 7; b >= 0; b--) begin
      if (remainder[31] ^ data[b]) remainder = {remainder[30:0], 1'b0} ^ POLYNOMIAL;
      else remainder = {remainder[30:0], 1'b0};
    end
    return remainder;
  endfunction

  // REMAINDER REGISTER
  logic [31:0] remainder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (byte_valid) begin
      remainder <= crc_byte(first ? 32'h0 : remainder, data_in);
    end
  end

  assign remainder_zero = remainder == 32'h0;

endmodule
