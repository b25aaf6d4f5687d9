// PO syndrome lanes, one column per lane, with an accumulating bank and a hold bank.
module po_syndrome
  import bolus_gf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               data_valid,
  input  logic               data_last,       // row 207 of the group
  input  logic [LANES*8-1:0] data_bytes,      // lane n in bits 8n+7:8n
  input  logic               hold_shift,      // lane 0 of the hold bank taken
  output logic [127:0]       hold_syndromes,  // S_i of hold lane 0 in bits 8i+7:8i
  output logic               hold_zero
);

  logic [7:0] accumulator [LANES][16];
  logic [7:0] hold [LANES][16];
  logic [7:0] update [LANES][16];

  // HORNER STEP
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    for (genvar i = 0; i < 16; i++) begin : g_syndrome
      localparam logic [7:0] Factor = gf256_alpha_pow(i);
      assign update[n][i] = gf256_mul(accumulator[n][i], Factor) ^ data_bytes[8*n +: 8];
    end
  end

  // ACCUMULATING BANK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < LANES; n++) begin
        for (int i = 0; i < 16; i++) begin
          accumulator[n][i] <= 8'h00;
        end
      end
    end else if (data_valid) begin
      for (int n = 0; n < LANES; n++) begin
        for (int i = 0; i < 16; i++) begin
          accumulator[n][i] <= data_last ? 8'h00 : update[n][i];
        end
      end
    end
  end

  // HOLD BANK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < LANES; n++) begin
        for (int i = 0; i < 16; i++) begin
          hold[n][i] <= 8'h00;
        end
      end
    end else if (data_valid && data_last) begin
      hold <= update;
    end else if (hold_shift) begin
      for (int n = 0; n < LANES - 1; n++) begin
        hold[n] <= hold[n + 1];
      end
      for (int i = 0; i < 16; i++) begin
        hold[LANES - 1][i] <= 8'h00;
      end
    end
  end

  // LANE 0 OUTPUT
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      hold_syndromes[8*i +: 8] = hold[0][i];
    end
  end

  assign hold_zero = (hold_syndromes == 128'h0);

  // The sequencer loads the hold bank only after every lane of it has been taken.
  assert property (@(posedge clk) disable iff (!rst_n) !(data_valid && data_last && hold_shift));

endmodule
