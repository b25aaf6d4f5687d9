// Write strategy table for 3T to 14T marks, decoded into pulse boundaries in eighths of T.
module ws_strategy_table (
  input  logic [191:0] strategy_table,    // STRATEGY_3T in bits 15:0
  output logic [371:0] strategy_decoded   // 31 bits per entry, 3T in bits 30:0
);

  for (genvar entry = 0; entry < 12; entry++) begin : g_entry
    logic [15:0] setting;
    logic [2:0]  delay;
    logic [3:0]  first_width;
    logic [3:0]  multipulse_count;
    logic [2:0]  multipulse_width;
    logic [1:0]  cooling;
    logic [4:0]  first_end;
    logic [7:0]  train_end;
    logic [7:0]  pulse_end;
    logic [7:0]  cooling_end;

    // FIELDS
    assign setting = strategy_table[16*entry +: 16];
    assign delay = setting[2:0];
    assign first_width = setting[6:3];
    assign multipulse_count = setting[10:7];
    assign multipulse_width = setting[13:11];
    assign cooling = setting[15:14];

    // PULSE BOUNDARIES
    // The mark ends at the later of the two pulse trains, so odd settings never overlap
    // cooling with a write pulse.
    assign first_end = 5'(delay) + 5'(first_width);
    assign train_end = (multipulse_count == 4'd0) ? 8'd0 : {1'b0, multipulse_count, multipulse_width};
    assign pulse_end = (train_end > 8'(first_end)) ? train_end : 8'(first_end);
    assign cooling_end = pulse_end + {4'd0, cooling, 2'd0};

    assign strategy_decoded[31*entry +: 31] = {cooling_end, pulse_end, multipulse_width, multipulse_count,
                                               first_end, delay};
  end

endmodule
