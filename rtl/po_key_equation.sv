// Erasure-aided Berlekamp-Massey key equation for one PO column at a time.
module po_key_equation
  import bolus_gf_pkg::*;
#(
  parameter bit EARLY_EXIT = 1'b0       // end BM after one step when T_f..T_15 are zero
) (
  input  logic         clk,
  input  logic         core_clk,          // free clock beside the unit gate
  input  logic         unit_enable,
  input  logic         test_enable,
  input  logic         rst_n,

  // BLOCK TERMS
  input  logic         gamma_clear,       // erasure locator back to 1
  input  logic         gamma_step,        // multiply by (1 + locator x)
  input  logic [7:0]   gamma_locator,
  input  logic [4:0]   erasure_count,     // f, 0..16, fixed during the sweep
  output logic [127:0] gamma,             // coefficient k in bits 8k+7:8k

  // COLUMN IN
  input  logic         column_valid,
  input  logic [7:0]   column_index,
  input  logic [127:0] column_syndromes,
  input  logic         column_zero,
  output logic         column_ready,

  // COLUMN OUT
  output logic         result_valid,
  output logic [7:0]   result_index,
  output logic [1:0]   result_mode,
  output logic [127:0] result_omega,
  output logic [135:0] result_psi,
  output logic [4:0]   result_degree,
  input  logic         result_ready
);

  localparam logic [1:0] ModeSkip = 2'd0;
  localparam logic [1:0] ModeErasures = 2'd1;
  localparam logic [1:0] ModeSearch = 2'd2;
  localparam logic [1:0] ModeFail = 2'd3;

  typedef enum logic [3:0] {
    Idle,
    Forney,
    BmStart,
    Discrepancy,
    Update,
    BmEnd,
    Product,
    Done
  } state_t;

  state_t     state;
  logic [3:0] count;
  logic [4:0] step;                // BM iteration, 0 .. 15-f
  logic [4:0] index;               // next T coefficient for the window
  logic [4:0] length;
  logic [7:0] scale;               // gamma of the inversionless update, then the top of T
  logic [7:0] discrepancy [2];      // one copy a half of the B products
  logic [7:0] tag;
  logic [1:0] mode;
  logic [4:0] last_step;           // 15 - f
  logic [5:0] length_limit;        // 16 - f
  logic       erasures_only;       // f = 16

  logic [7:0] erasure_poly [16];   // Gamma, Gamma_16 is never needed
  logic [7:0] syndrome [16];       // S, then Omega = T * Lambda mod x^16
  logic [7:0] forney [16];         // T = S * Gamma mod x^16
  logic [7:0] locator [9];         // Lambda
  logic [7:0] previous [8];        // B
  logic [7:0] window [9];          // T_(r-j), j = 0..8
  logic [7:0] psi [17];

  logic       busy;
  logic       busy_load;
  logic [7:0] factor [4];           // common factor of the vector products, one copy a quarter
  logic [7:0] factor_next;
  logic       swap;                 // Update takes the length change and keeps Lambda in B
  logic       length_short;         // 2L <= r
  logic       locator_update;       // state is Update
  logic       window_update;        // state is Update or Product
  logic       previous_update;      // state is Update
  logic       omega_step;           // state is Product
  logic       forney_shift;         // state is Product
  logic       psi_step;             // state is Product, count 0 to 8
  logic       product_next;
  logic       bm_continue;          // BmEnd goes on to Product
  logic       gamma_pending;
  logic [7:0] vector_product [16];
  logic [7:0] window_product [9];
  logic [7:0] scale_product [9];
  logic [7:0] omega_term [16];
  logic [7:0] previous_product [8];
  logic [7:0] discrepancy_sum;
  logic [7:0] next_window;
  logic [3:0] locator_degree;
  logic       last_iteration;
  logic       accept;

  // VECTOR PRODUCTS
  // The block products and Psi are a scalar times the erasure locator. The scalar is
  // registered one cycle ahead, so the multipliers start from flops.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      vector_product[m] = gf256_mul(factor[m / 4], erasure_poly[m]);
    end
  end

  // BERLEKAMP-MASSEY PRODUCTS
  always_comb begin
    discrepancy_sum = 8'h00;
    for (int m = 0; m < 9; m++) begin
      window_product[m] = gf256_mul(window[m], locator[m]);
      scale_product[m] = gf256_mul(scale, locator[m]);
      discrepancy_sum = discrepancy_sum ^ window_product[m];
    end
    for (int m = 0; m < 8; m++) begin
      previous_product[m] = gf256_mul(discrepancy[m / 4], previous[m]);
    end
    for (int m = 0; m < 9; m++) begin
      omega_term[m] = scale_product[m];
    end
    for (int m = 9; m < 16; m++) begin
      omega_term[m] = 8'h00;
    end
  end

  assign next_window = index[4] ? 8'h00 : forney[index[3:0]];

  // EARLY EXIT
  // When every error lies in an erasure row, T_f..T_15 are zero, every discrepancy is zero and
  // Lambda stays 1 with length 0. The first Update then ends the pass, which leaves Omega,
  // Psi, mode and degree as the full pass would. The four-lane decoder keeps the full pass,
  // which fits its 52 cycles a column.
  if (EARLY_EXIT) begin : g_early_exit
    logic forney_settled;           // T_f..T_15 all zero

    always_comb begin
      forney_settled = 1'b1;
      for (int m = 0; m < 16; m++) begin
        if ((5'(m) >= erasure_count) && (forney[m] != 8'h00)) forney_settled = 1'b0;
      end
    end

    assign last_iteration = (step == last_step) || forney_settled;
  end else begin : g_full_pass
    assign last_iteration = (step == last_step);
  end

  always_comb begin
    locator_degree = 4'd0;
    for (int j = 1; j < 9; j++) begin
      if (locator[j] != 8'h00) locator_degree = 4'(j);
    end
  end

  assign column_ready = !busy;
  assign accept = column_valid && !busy;

  // IDLE COPIES
  // Two flops are low exactly in Idle, one for the column handshake and one for the column
  // loads, so neither carries the fanout of the other. Synthesis keeps them apart.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      busy_load <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      busy_load <= 1'b1;
    end else if (state == Done && result_ready) begin
      busy <= 1'b0;
      busy_load <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      count <= 4'd0;
      step <= 5'd0;
      index <= 5'd0;
      length <= 5'd0;
      scale <= 8'h00;
      tag <= 8'h00;
      mode <= ModeSkip;
      last_step <= 5'd0;
      length_limit <= 6'd0;
      erasures_only <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          tag <= column_index;
          count <= 4'd0;
          last_step <= 5'd15 - erasure_count;
          length_limit <= 6'd16 - {1'b0, erasure_count};
          erasures_only <= (erasure_count == 5'd16);
          if (accept) begin
            if (column_zero) begin
              mode <= ModeSkip;
              state <= Done;
            end else begin
              state <= Forney;
            end
          end
        end

        Forney: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            if (erasures_only) begin
              mode <= ModeErasures;
              state <= Done;
            end else begin
              state <= BmStart;
            end
          end
        end

        BmStart: begin
          step <= 5'd0;
          index <= erasure_count + 5'd1;
          length <= 5'd0;
          scale <= 8'h01;
          state <= Discrepancy;
        end

        Discrepancy: begin
          state <= Update;
        end

        Update: begin
          if (swap) begin
            length <= step + 5'd1 - length;
            scale <= discrepancy[0];
          end
          step <= step + 5'd1;
          index <= index + 5'd1;
          state <= last_iteration ? BmEnd : Discrepancy;
        end

        BmEnd: begin
          count <= 4'd0;
          if (length == 5'd0) begin
            mode <= ModeErasures;
            state <= Done;
          end else if (!bm_continue) begin
            mode <= ModeFail;
            state <= Done;
          end else begin
            state <= Product;
          end
          scale <= forney[15];
        end

        Product: begin
          count <= count + 4'd1;
          scale <= forney[14];
          if (count == 4'd15) begin
            mode <= ModeSearch;
            state <= Done;
          end
        end

        Done: begin
          if (result_ready) state <= Idle;
        end

        default: state <= Idle;
      endcase
    end
  end

  // VECTOR FACTOR
  // Loaded with the scalar of the next cycle: the erasure locator of a pending block step, the
  // syndrome that shifts to the top, or the locator coefficient that shifts to the top of the
  // window. Each quarter of the bank has its own copy, kept apart in synthesis, because the
  // multipliers behind one copy share its factor terms.
  always_comb begin
    case (state)
      Idle:     factor_next = gamma_step ? gamma_locator : column_syndromes[8*15 +: 8];
      Forney:   factor_next = syndrome[14];
      BmEnd:    factor_next = locator[8];
      Product:  factor_next = window[7];
      default:  factor_next = factor[0];
    endcase
  end

  for (genvar c = 0; c < 4; c++) begin : g_factor
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        factor[c] <= 8'h00;
      end else begin
        factor[c] <= factor_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma_pending <= 1'b0;
    end else begin
      gamma_pending <= gamma_step;
    end
  end

  // ERASURE LOCATOR, SYNDROMES AND FORNEY SYNDROMES
  // Written as AND-OR with one select per source, so no select waits behind another. A block
  // step is applied in the cycle after gamma_step, with the locator already in the factor.
  // gamma_clear arrives late, so it gates the erasure locator last. In Product, Omega is built
  // by Horner steps over T from the top, with T shifting up through the forney register and
  // its top coefficient one cycle ahead in scale. The syndromes are all shifted out by then.
  // The selects are decoded one cycle ahead and kept apart in synthesis.
  logic syndrome_shift;            // state is Forney
  logic syndrome_hold;
  logic forney_step;               // state is Forney
  logic forney_hold;
  logic forney_next;
  logic hold_next;

  assign forney_next = (state == Idle && accept && !column_zero) || (state == Forney && count != 4'd15);
  assign hold_next = (accept || (busy_load && !(state == Done && result_ready))) &&
                     !forney_next && !product_next;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_shift <= 1'b0;
      syndrome_hold <= 1'b0;
      forney_step <= 1'b0;
      forney_hold <= 1'b0;
    end else begin
      syndrome_shift <= forney_next;
      syndrome_hold <= hold_next;
      forney_step <= forney_next;
      forney_hold <= hold_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 16; m++) begin
        erasure_poly[m] <= 8'h00;
        syndrome[m] <= 8'h00;
        forney[m] <= 8'h00;
      end
    end else begin
      erasure_poly[0] <= {7'h00, gamma_clear} | (erasure_poly[0] & {8{!gamma_clear}});
      syndrome[0] <= (column_syndromes[7:0] & {8{!busy_load}}) | (omega_term[0] & {8{omega_step}}) |
                     (syndrome[0] & {8{syndrome_hold}});
      forney[0] <= (vector_product[0] & {8{forney_step}}) | (forney[0] & {8{forney_hold}});
      for (int m = 1; m < 16; m++) begin
        erasure_poly[m] <= (erasure_poly[m] ^ (vector_product[m - 1] & {8{gamma_pending}})) &
                           {8{!gamma_clear}};
        syndrome[m] <= (column_syndromes[8*m +: 8] & {8{!busy_load}}) |
                       (syndrome[m - 1] & {8{syndrome_shift}}) |
                       ((syndrome[m - 1] ^ omega_term[m]) & {8{omega_step}}) |
                       (syndrome[m] & {8{syndrome_hold}});
        forney[m] <= ((forney[m - 1] ^ vector_product[m]) & {8{forney_step}}) |
                     (forney[m - 1] & {8{forney_shift}}) |
                     (forney[m] & {8{forney_hold}});
      end
    end
  end

  // REGISTERED BERLEKAMP-MASSEY CONTROL
  // Update always follows Discrepancy, so its selects and the length test leave flops, and
  // only the zero test of the discrepancy is left for Update. The Product selects are decoded
  // one cycle ahead too. These flags are kept apart in synthesis, although some share their
  // inputs. The discrepancy has two copies, because the B products share its terms.
  for (genvar c = 0; c < 2; c++) begin : g_discrepancy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        discrepancy[c] <= 8'h00;
      end else if (state == Discrepancy) begin
        discrepancy[c] <= discrepancy_sum;
      end
    end
  end

  assign swap = (discrepancy[1] != 8'h00) && length_short;
  assign bm_continue = (length != 5'd0) && ({length, 1'b0} <= length_limit) &&
                       ({1'b0, locator_degree} == length);
  assign product_next = (state == BmEnd && bm_continue) || (state == Product && count != 4'd15);

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_short <= 1'b0;
      locator_update <= 1'b0;
      window_update <= 1'b0;
      previous_update <= 1'b0;
      omega_step <= 1'b0;
      forney_shift <= 1'b0;
      psi_step <= 1'b0;
    end else begin
      length_short <= ({length, 1'b0} <= {1'b0, step});
      locator_update <= (state == Discrepancy);
      window_update <= (state == Discrepancy) || product_next;
      previous_update <= (state == Discrepancy);
      omega_step <= product_next;
      forney_shift <= product_next;
      psi_step <= (state == BmEnd && bm_continue) || (state == Product && count < 4'd8);
    end
  end

  // LOCATOR, CORRECTION POLYNOMIAL AND WINDOW
  // After BmEnd the window holds a copy of Lambda that shifts its coefficients, top first,
  // into the factor for Psi, while Lambda itself stays in place for Omega.
  // Lambda and B load in the same cycles and share a gate. swap only selects the source of B.
  logic locator_enable;
  logic locator_clk;
  logic window_enable;
  logic window_clk;

  assign locator_enable = unit_enable && (state == BmStart || locator_update);
  assign window_enable = unit_enable && (state == BmStart || state == BmEnd || window_update);

  clock_gate u_locator_gate (
    .clk        (core_clk),
    .enable     (locator_enable),
    .test_enable(test_enable),
    .gated_clk  (locator_clk)
  );

  clock_gate u_window_gate (
    .clk        (core_clk),
    .enable     (window_enable),
    .test_enable(test_enable),
    .gated_clk  (window_clk)
  );

  locator_load: assert property (@(posedge core_clk) disable iff (!rst_n)
    locator_enable == (unit_enable && (state == BmStart || state == Update)));

  previous_load: assert property (@(posedge core_clk) disable iff (!rst_n)
    locator_enable == (unit_enable && (state == BmStart || previous_update)));

  window_load: assert property (@(posedge core_clk) disable iff (!rst_n)
    window_enable == (unit_enable && (state == BmStart || state == BmEnd || state == Update || state == Product)));

  always_ff @(posedge locator_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 9; j++) begin
        locator[j] <= 8'h00;
      end
    end else if (state == BmStart) begin
      for (int j = 0; j < 9; j++) begin
        locator[j] <= (j == 0) ? 8'h01 : 8'h00;
      end
    end else begin
      locator[0] <= scale_product[0];
      for (int j = 1; j < 9; j++) begin
        locator[j] <= scale_product[j] ^ previous_product[j - 1];
      end
    end
  end

  always_ff @(posedge locator_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 8; j++) begin
        previous[j] <= 8'h00;
      end
    end else if (state == BmStart) begin
      for (int j = 0; j < 8; j++) begin
        previous[j] <= (j == 0) ? 8'h01 : 8'h00;
      end
    end else if (swap) begin
      for (int j = 0; j < 8; j++) begin
        previous[j] <= locator[j];
      end
    end else begin
      previous[0] <= 8'h00;
      for (int j = 1; j < 8; j++) begin
        previous[j] <= previous[j - 1];
      end
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 9; j++) begin
        window[j] <= 8'h00;
      end
    end else if (state == BmStart) begin
      window[0] <= forney[erasure_count[3:0]];
      for (int j = 1; j < 9; j++) begin
        window[j] <= 8'h00;
      end
    end else if (state == BmEnd) begin
      for (int j = 0; j < 9; j++) begin
        window[j] <= locator[j];
      end
    end else begin
      window[0] <= next_window;
      for (int j = 1; j < 9; j++) begin
        window[j] <= window[j - 1];
      end
    end
  end

  // ERRATA LOCATOR PSI = LAMBDA * GAMMA
  logic psi_enable;
  logic psi_clk;

  assign psi_enable = unit_enable && (state == BmEnd || psi_step);

  clock_gate u_psi_gate (
    .clk        (core_clk),
    .enable     (psi_enable),
    .test_enable(test_enable),
    .gated_clk  (psi_clk)
  );

  psi_load: assert property (@(posedge core_clk) disable iff (!rst_n)
    psi_enable == (unit_enable && (state == BmEnd || (state == Product && count <= 4'd8))));

  always_ff @(posedge psi_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 17; m++) begin
        psi[m] <= 8'h00;
      end
    end else if (state == BmEnd) begin
      for (int m = 0; m < 17; m++) begin
        psi[m] <= 8'h00;
      end
    end else begin
      psi[0] <= vector_product[0];
      for (int m = 1; m < 16; m++) begin
        psi[m] <= psi[m - 1] ^ vector_product[m];
      end
      psi[16] <= psi[15];
    end
  end

  // OUTPUTS
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      gamma[8*m +: 8] = erasure_poly[m];
      result_omega[8*m +: 8] = (mode == ModeErasures) ? forney[m] : syndrome[m];
    end
    for (int m = 0; m < 17; m++) begin
      result_psi[8*m +: 8] = psi[m];
    end
  end

  assign result_valid = (state == Done);
  assign result_index = tag;
  assign result_mode = mode;
  assign result_degree = erasure_count + length;

  // Block terms change only between columns.
  assert property (@(posedge clk) disable iff (!rst_n) !(gamma_clear || gamma_step) || state == Idle);

endmodule
