// PO syndrome lanes, one column per lane, with an accumulating bank and a hold bank.
module po_syndrome
  import bolus_gf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               core_clk,        // free clock beside the unit gate
  input  logic               unit_enable,
  input  logic               test_enable,
  input  logic               rst_n,
  input  logic [LANES-1:0]   data_lanes,      // lanes that take this row
  input  logic               data_last,       // row 207 of the group
  input  logic [LANES*8-1:0] data_bytes,      // lane n in bits 8n+7:8n
  input  logic [LANES-1:0]   hold_shift,      // lanes that take the next lane's syndromes
  output logic [127:0]       hold_syndromes,  // S_i of hold lane 0 in bits 8i+7:8i
  output logic               hold_zero
);

  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_last;
  logic [7:0] lane_byte [LANES];
  logic [7:0] accumulator [LANES][16];
  logic [7:0] hold [LANES][16];
  logic [7:0] update [LANES][16];
  logic [LANES-1:0] hold_enable;
  logic [LANES-1:0] hold_clk;

  // LANE REGISTERS
  // Every lane has its own valid and last flops, so no enable reaches more than one lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_last <= '0;
    end else begin
      lane_valid <= data_lanes;
      lane_last <= data_lanes & {LANES{data_last}};
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_lane_byte
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_byte[n] <= 8'h00;
      end else if (data_lanes[n]) begin
        lane_byte[n] <= data_bytes[8*n +: 8];
      end
    end
  end

  // HORNER STEP
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    for (genvar i = 0; i < 16; i++) begin : g_syndrome
      localparam logic [7:0] Factor = gf256_alpha_pow(i);
      assign update[n][i] = gf256_mul(accumulator[n][i], Factor) ^ lane_byte[n];
    end
  end

  // ACCUMULATING BANK
  for (genvar n = 0; n < LANES; n++) begin : g_accumulator
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 16; i++) begin
          accumulator[n][i] <= 8'h00;
        end
      end else if (lane_valid[n]) begin
        for (int i = 0; i < 16; i++) begin
          accumulator[n][i] <= lane_last[n] ? 8'h00 : update[n][i];
        end
      end
    end
  end

  // HOLD BANK
  // Each lane has its own gate, because a take shifts only the lanes that still hold columns.
  for (genvar n = 0; n < LANES; n++) begin : g_hold
    assign hold_enable[n] = unit_enable && (lane_last[n] || hold_shift[n]);

    clock_gate u_hold_gate (
      .clk        (core_clk),
      .enable     (hold_enable[n]),
      .test_enable(test_enable),
      .gated_clk  (hold_clk[n])
    );

    hold_lane_load: assert property (@(posedge core_clk) disable iff (!rst_n)
      hold_enable[n] == (unit_enable && (lane_last[n] || hold_shift[n])));

    always_ff @(posedge hold_clk[n] or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 16; i++) begin
          hold[n][i] <= 8'h00;
        end
      end else begin
        for (int i = 0; i < 16; i++) begin
          hold[n][i] <= lane_last[n] ? update[n][i] : (n == LANES - 1) ? 8'h00 : hold[(n + 1) % LANES][i];
        end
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
  assert property (@(posedge clk) disable iff (!rst_n) !((|lane_last) && (|hold_shift)));

endmodule
