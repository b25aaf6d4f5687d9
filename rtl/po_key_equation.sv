// Erasure-aided Berlekamp-Massey key equation for one PO column at a time.
module po_key_equation
  import bolus_gf_pkg::*;
(
  input  logic         clk,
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
    Psi,
    Omega,
    Done
  } state_t;

  state_t     state;
  logic [3:0] count;
  logic [4:0] step;                // BM iteration, 0 .. 15-f
  logic [4:0] index;               // next T coefficient for the window
  logic [4:0] length;
  logic [7:0] scale;               // gamma of the inversionless update
  logic [7:0] discrepancy;
  logic [7:0] tag;
  logic [1:0] mode;

  logic [7:0] erasure_poly [16];   // Gamma, Gamma_16 is never needed
  logic [7:0] syndrome [16];       // S, then Omega
  logic [7:0] forney [16];         // T = S * Gamma mod x^16
  logic [7:0] locator [9];         // Lambda
  logic [7:0] previous [8];        // B
  logic [7:0] window [9];          // T_(r-j), j = 0..8
  logic [7:0] psi [17];

  logic [7:0] operand_a [17];
  logic [7:0] operand_b [17];
  logic [7:0] product [17];
  logic [7:0] broadcast;
  logic [7:0] discrepancy_sum;
  logic [7:0] next_window;
  logic [3:0] locator_degree;
  logic       last_iteration;
  logic       accept;

  // MULTIPLIER OPERANDS
  always_comb begin
    case (state)
      Forney:  broadcast = syndrome[15];
      Psi:     broadcast = locator[8];
      Omega:   broadcast = locator[8];
      default: broadcast = gamma_locator;
    endcase

    for (int m = 0; m < 17; m++) begin
      operand_a[m] = 8'h00;
      operand_b[m] = 8'h00;
    end

    case (state)
      Discrepancy: begin
        for (int m = 0; m < 9; m++) begin
          operand_a[m] = window[m];
          operand_b[m] = locator[m];
        end
      end
      Update: begin
        for (int m = 0; m < 9; m++) begin
          operand_a[m] = scale;
          operand_b[m] = locator[m];
        end
        for (int m = 0; m < 8; m++) begin
          operand_a[9 + m] = discrepancy;
          operand_b[9 + m] = previous[m];
        end
      end
      Omega: begin
        for (int m = 0; m < 16; m++) begin
          operand_a[m] = broadcast;
          operand_b[m] = forney[m];
        end
      end
      default: begin
        for (int m = 0; m < 16; m++) begin
          operand_a[m] = broadcast;
          operand_b[m] = erasure_poly[m];
        end
      end
    endcase
  end

  // MULTIPLIER BANK
  always_comb begin
    for (int m = 0; m < 17; m++) begin
      product[m] = gf256_mul(operand_a[m], operand_b[m]);
    end
  end

  // DISCREPANCY AND WINDOW INPUT
  always_comb begin
    discrepancy_sum = 8'h00;
    for (int m = 0; m < 9; m++) begin
      discrepancy_sum = discrepancy_sum ^ product[m];
    end
  end

  assign next_window = index[4] ? 8'h00 : forney[index[3:0]];
  assign last_iteration = (step == 5'd15 - erasure_count);

  always_comb begin
    locator_degree = 4'd0;
    for (int j = 1; j < 9; j++) begin
      if (locator[j] != 8'h00) locator_degree = 4'(j);
    end
  end

  assign column_ready = (state == Idle);
  assign accept = column_valid && column_ready;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      count <= 4'd0;
      step <= 5'd0;
      index <= 5'd0;
      length <= 5'd0;
      scale <= 8'h00;
      discrepancy <= 8'h00;
      tag <= 8'h00;
      mode <= ModeSkip;
    end else begin
      case (state)
        Idle: begin
          if (accept) begin
            tag <= column_index;
            count <= 4'd0;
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
            if (erasure_count == 5'd16) begin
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
          discrepancy <= discrepancy_sum;
          state <= Update;
        end

        Update: begin
          if (discrepancy != 8'h00 && {length, 1'b0} <= {1'b0, step}) begin
            length <= step + 5'd1 - length;
            scale <= discrepancy;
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
          end else if ({length, 1'b0} > 6'd16 - {1'b0, erasure_count} || {1'b0, locator_degree} != length) begin
            mode <= ModeFail;
            state <= Done;
          end else begin
            state <= Psi;
          end
        end

        Psi: begin
          count <= count + 4'd1;
          if (count == 4'd8) begin
            count <= 4'd0;
            state <= Omega;
          end
        end

        Omega: begin
          count <= count + 4'd1;
          if (count == 4'd8) begin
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

  // ERASURE LOCATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 16; m++) begin
        erasure_poly[m] <= 8'h00;
      end
    end else if (gamma_clear) begin
      erasure_poly[0] <= 8'h01;
      for (int m = 1; m < 16; m++) begin
        erasure_poly[m] <= 8'h00;
      end
    end else if (gamma_step) begin
      for (int m = 1; m < 16; m++) begin
        erasure_poly[m] <= erasure_poly[m] ^ product[m - 1];
      end
    end
  end

  // SYNDROMES, LATER OMEGA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 16; m++) begin
        syndrome[m] <= 8'h00;
      end
    end else if (accept) begin
      for (int m = 0; m < 16; m++) begin
        syndrome[m] <= column_syndromes[8*m +: 8];
      end
    end else if (state == Forney) begin
      syndrome[0] <= 8'h00;
      for (int m = 1; m < 16; m++) begin
        syndrome[m] <= syndrome[m - 1];
      end
    end else if (state == Omega) begin
      syndrome[0] <= product[0];
      for (int m = 1; m < 16; m++) begin
        syndrome[m] <= syndrome[m - 1] ^ product[m];
      end
    end
  end

  // FORNEY SYNDROMES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 16; m++) begin
        forney[m] <= 8'h00;
      end
    end else if (accept) begin
      for (int m = 0; m < 16; m++) begin
        forney[m] <= 8'h00;
      end
    end else if (state == Forney) begin
      forney[0] <= product[0];
      for (int m = 1; m < 16; m++) begin
        forney[m] <= forney[m - 1] ^ product[m];
      end
    end
  end

  // LOCATOR, CORRECTION POLYNOMIAL AND WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 9; j++) begin
        locator[j] <= 8'h00;
        window[j] <= 8'h00;
      end
      for (int j = 0; j < 8; j++) begin
        previous[j] <= 8'h00;
      end
    end else begin
      case (state)
        BmStart: begin
          for (int j = 0; j < 9; j++) begin
            locator[j] <= (j == 0) ? 8'h01 : 8'h00;
            window[j] <= 8'h00;
          end
          for (int j = 0; j < 8; j++) begin
            previous[j] <= (j == 0) ? 8'h01 : 8'h00;
          end
          window[0] <= forney[erasure_count[3:0]];
        end

        Update: begin
          locator[0] <= product[0];
          for (int j = 1; j < 9; j++) begin
            locator[j] <= product[j] ^ product[8 + j];
          end
          if (discrepancy != 8'h00 && {length, 1'b0} <= {1'b0, step}) begin
            for (int j = 0; j < 8; j++) begin
              previous[j] <= locator[j];
            end
          end else begin
            previous[0] <= 8'h00;
            for (int j = 1; j < 8; j++) begin
              previous[j] <= previous[j - 1];
            end
          end
          window[0] <= next_window;
          for (int j = 1; j < 9; j++) begin
            window[j] <= window[j - 1];
          end
        end

        Psi, Omega: begin
          locator[0] <= locator[8];
          for (int j = 1; j < 9; j++) begin
            locator[j] <= locator[j - 1];
          end
        end

        default: ;
      endcase
    end
  end

  // ERRATA LOCATOR PSI = LAMBDA * GAMMA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 17; m++) begin
        psi[m] <= 8'h00;
      end
    end else if (state == BmEnd) begin
      for (int m = 0; m < 17; m++) begin
        psi[m] <= 8'h00;
      end
    end else if (state == Psi) begin
      psi[0] <= product[0];
      for (int m = 1; m < 16; m++) begin
        psi[m] <= psi[m - 1] ^ product[m];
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
