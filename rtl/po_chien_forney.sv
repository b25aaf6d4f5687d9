// PO error positions and values: Forney at the erasure rows, or a Chien search then Forney.
module po_chien_forney
  import bolus_gf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // BLOCK TERMS
  input  logic         slot_load,          // next erasure row of the block
  input  logic [7:0]   slot_point,         // alpha^(row + 48), inverse of the row locator
  input  logic [7:0]   slot_row,
  input  logic         constants_start,
  input  logic [127:0] gamma,
  input  logic [4:0]   erasure_count,
  output logic         idle,

  // COLUMN IN
  input  logic         column_valid,
  input  logic [7:0]   column_index,
  input  logic [1:0]   column_mode,
  input  logic [127:0] column_omega,
  input  logic [135:0] column_psi,
  input  logic [4:0]   column_degree,
  output logic         column_ready,

  // COLUMN STATUS
  output logic         column_finished,
  output logic         column_failed,

  // CORRECTIONS, ONE ROW AT A TIME
  output logic         correction_valid,
  output logic [7:0]   correction_row,
  output logic [7:0]   correction_column,
  output logic [7:0]   correction_value,
  input  logic         correction_pop
);

  localparam logic [1:0] ModeErasures = 2'd1;
  localparam logic [1:0] ModeSearch = 2'd2;
  localparam logic [1:0] ModeFail = 2'd3;
  localparam int SearchTerms = 17;
  localparam logic [8:0] Rows = 9'd208;

  typedef enum logic [2:0] {
    Idle,
    ConstantHorner,
    ConstantInvert,
    Search,
    Check,
    Horner,
    Scale,
    Output
  } state_t;

  state_t     state;
  logic [3:0] count;
  logic       search_mode;
  logic [7:0] tag;
  logic [4:0] degree;

  logic [7:0] block_point [16];     // erasure rows of the block, last found in slot 15
  logic [7:0] block_coefficient [16];
  logic [7:0] block_row [16];
  logic [7:0] root_point [16];      // roots of the column, last found in slot 15
  logic [7:0] root_coefficient [16];
  logic [7:0] root_row [16];
  logic [7:0] accumulator [16];
  logic [7:0] coefficient [16];     // Horner input, top first

  logic [7:0] term [SearchTerms];
  logic [7:0] search_row;
  logic [7:0] search_point;
  logic [LANES-1:0] taken;
  logic [4:0] root_count;
  logic       root_overflow;

  logic [7:0] stage_row [16];
  logic [7:0] stage_value [16];
  logic [7:0] stage_column;
  logic [4:0] stage_remaining;

  logic [7:0] operand [16];
  logic [7:0] slot_next [16];
  logic       horner_step;
  logic [7:0] inverse_in;
  logic [7:0] inverse_out;

  logic [7:0] lane_term [LANES][SearchTerms];
  logic [7:0] term_load [SearchTerms];
  logic [7:0] term_step [SearchTerms];
  logic [7:0] value [LANES];
  logic [7:0] odd_value [LANES];
  logic [7:0] lane_point [LANES];
  logic [LANES-1:0] root;
  logic [LANES-1:0] root_rest;
  logic       root_found;
  logic       advance;
  logic       search_last;
  logic [7:0] found_point;
  logic [7:0] found_odd;
  logic [7:0] found_row;
  logic       accept;
  logic       stage_load;

  // SLOT MULTIPLIERS
  assign horner_step = (state == ConstantHorner) || (state == Horner);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      case (state)
        Scale:   operand[j] = search_mode ? root_coefficient[j] : block_coefficient[j];
        Horner:  operand[j] = search_mode ? root_point[j] : block_point[j];
        default: operand[j] = block_point[j];
      endcase
      slot_next[j] = gf256_mul(accumulator[j], operand[j]) ^ (horner_step ? coefficient[15] : 8'h00);
    end
  end

  // SHARED INVERSE
  assign inverse_in = (state == ConstantInvert) ? accumulator[15] : root_coefficient[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_out <= 8'h00;
    end else begin
      inverse_out <= gf256_inv(inverse_in);
    end
  end

  // CHIEN EVALUATORS
  for (genvar m = 0; m < LANES; m++) begin : g_evaluator
    localparam logic [7:0] PointFactor = gf256_alpha_pow(m);
    for (genvar k = 0; k < SearchTerms; k++) begin : g_term
      localparam logic [7:0] Factor = gf256_alpha_pow(k * m);
      assign lane_term[m][k] = gf256_mul(term[k], Factor);
    end
    assign lane_point[m] = gf256_mul(search_point, PointFactor);
  end

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      value[m] = 8'h00;
      odd_value[m] = 8'h00;
      for (int k = 0; k < SearchTerms; k++) begin
        value[m] = value[m] ^ lane_term[m][k];
        if (k % 2 == 1) odd_value[m] = odd_value[m] ^ lane_term[m][k];
      end
      root[m] = (value[m] == 8'h00) && ({1'b0, search_row} + 9'(m) < Rows) && !taken[m];
    end
  end

  // SEARCH TERM LOAD AND STEP
  for (genvar k = 0; k < SearchTerms; k++) begin : g_search_term
    localparam logic [7:0] LoadFactor = gf256_alpha_pow(48 * k);
    localparam logic [7:0] StepFactor = gf256_alpha_pow(k * LANES);
    assign term_load[k] = gf256_mul(column_psi[8*k +: 8], LoadFactor);
    assign term_step[k] = gf256_mul(term[k], StepFactor);
  end

  // FIRST ROOT OF THIS STEP
  always_comb begin
    found_point = 8'h00;
    found_odd = 8'h00;
    found_row = 8'h00;
    root_rest = root;
    for (int m = LANES - 1; m >= 0; m--) begin
      if (root[m]) begin
        found_point = lane_point[m];
        found_odd = odd_value[m];
        found_row = search_row + 8'(m);
        root_rest = root & ~(LANES'(1) << m);
      end
    end
  end

  assign root_found = (state == Search) && (root != '0);
  assign advance = (state == Search) && (root_rest == '0);
  assign search_last = ({1'b0, search_row} + 9'(LANES) >= Rows);

  assign column_ready = (state == Idle);
  assign accept = column_valid && column_ready;
  assign idle = (state == Idle);
  assign stage_load = (state == Output) && (stage_remaining == 5'd0);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      count <= 4'd0;
      search_mode <= 1'b0;
      tag <= 8'h00;
      degree <= 5'd0;
      column_finished <= 1'b0;
      column_failed <= 1'b0;
    end else begin
      column_finished <= 1'b0;
      column_failed <= 1'b0;
      case (state)
        Idle: begin
          count <= 4'd0;
          if (constants_start) begin
            state <= ConstantHorner;
          end else if (accept) begin
            tag <= column_index;
            degree <= column_degree;
            search_mode <= (column_mode == ModeSearch);
            case (column_mode)
              ModeErasures: state <= Horner;
              ModeSearch:   state <= Search;
              ModeFail: begin
                column_finished <= 1'b1;
                column_failed <= 1'b1;
              end
              default: column_finished <= 1'b1;
            endcase
          end
        end

        ConstantHorner: begin
          count <= count + 4'd1;
          if (count == 4'd15) state <= ConstantInvert;
        end

        ConstantInvert: begin
          count <= count + 4'd1;
          if (count == 4'd15) state <= Idle;
        end

        Search: begin
          if (advance && search_last) state <= Check;
        end

        Check: begin
          if (root_overflow || root_count != degree) begin
            column_finished <= 1'b1;
            column_failed <= 1'b1;
            state <= Idle;
          end else begin
            state <= Horner;
          end
        end

        Horner: begin
          count <= count + 4'd1;
          if (count == 4'd15) state <= Scale;
        end

        Scale: begin
          state <= Output;
        end

        Output: begin
          if (stage_load) begin
            column_finished <= 1'b1;
            state <= Idle;
          end
        end

        default: state <= Idle;
      endcase
    end
  end

  // HORNER COEFFICIENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        coefficient[k] <= 8'h00;
      end
    end else if (state == Idle && constants_start) begin
      for (int k = 0; k < 16; k++) begin
        coefficient[k] <= (k % 2 == 1) ? gamma[8*k +: 8] : 8'h00;
      end
    end else if (accept) begin
      for (int k = 0; k < 16; k++) begin
        coefficient[k] <= column_omega[8*k +: 8];
      end
    end else if (horner_step) begin
      coefficient[0] <= 8'h00;
      for (int k = 1; k < 16; k++) begin
        coefficient[k] <= coefficient[k - 1];
      end
    end
  end

  // SLOT ACCUMULATORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        accumulator[j] <= 8'h00;
      end
    end else if ((state == Idle && constants_start) || accept) begin
      for (int j = 0; j < 16; j++) begin
        accumulator[j] <= 8'h00;
      end
    end else if (horner_step || state == Scale) begin
      accumulator <= slot_next;
    end else if (state == ConstantInvert) begin
      accumulator[0] <= 8'h00;
      for (int j = 1; j < 16; j++) begin
        accumulator[j] <= accumulator[j - 1];
      end
    end
  end

  // BLOCK SLOTS
  // The inverse table output is registered, so the shift into the coefficients runs one cycle
  // behind the accumulator shift and takes its first value in the cycle after ConstantInvert starts.
  logic invert_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invert_write <= 1'b0;
    end else begin
      invert_write <= (state == ConstantInvert);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        block_point[j] <= 8'h00;
        block_row[j] <= 8'h00;
        block_coefficient[j] <= 8'h00;
      end
    end else begin
      if (slot_load) begin
        for (int j = 0; j < 15; j++) begin
          block_point[j] <= block_point[j + 1];
          block_row[j] <= block_row[j + 1];
        end
        block_point[15] <= slot_point;
        block_row[15] <= slot_row;
      end
      if (invert_write) begin
        block_coefficient[0] <= inverse_out;
        for (int j = 1; j < 16; j++) begin
          block_coefficient[j] <= block_coefficient[j - 1];
        end
      end
    end
  end

  // CHIEN SEARCH REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SearchTerms; k++) begin
        term[k] <= 8'h00;
      end
      search_row <= 8'h00;
      search_point <= 8'h00;
      taken <= '0;
      root_count <= 5'd0;
      root_overflow <= 1'b0;
    end else if (accept) begin
      for (int k = 0; k < SearchTerms; k++) begin
        term[k] <= term_load[k];
      end
      search_row <= 8'h00;
      search_point <= gf256_alpha_pow(48);
      taken <= '0;
      root_count <= 5'd0;
      root_overflow <= 1'b0;
    end else if (state == Search) begin
      if (root_found) begin
        root_count <= root_count + 5'd1;
        if (root_count == 5'd16) root_overflow <= 1'b1;
      end
      if (advance) begin
        for (int k = 0; k < SearchTerms; k++) begin
          term[k] <= term_step[k];
        end
        search_row <= search_row + 8'(LANES);
        search_point <= gf256_mul(search_point, gf256_alpha_pow(LANES));
        taken <= '0;
      end else begin
        taken <= taken | (root & ~root_rest);
      end
    end
  end

  // ROOT SLOTS
  // The root coefficients are inverted in place during Check and the Horner steps. With the
  // registered inverse the ring has 17 stages, so those 17 cycles bring every slot back to its
  // place inverted once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        root_point[j] <= 8'h00;
        root_coefficient[j] <= 8'h00;
        root_row[j] <= 8'h00;
      end
    end else if (root_found) begin
      for (int j = 0; j < 15; j++) begin
        root_point[j] <= root_point[j + 1];
        root_coefficient[j] <= root_coefficient[j + 1];
        root_row[j] <= root_row[j + 1];
      end
      root_point[15] <= found_point;
      root_coefficient[15] <= found_odd;
      root_row[15] <= found_row;
    end else if ((state == Check || state == Horner) && search_mode) begin
      for (int j = 1; j < 16; j++) begin
        root_coefficient[j] <= root_coefficient[j - 1];
      end
      root_coefficient[0] <= inverse_out;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        stage_row[j] <= 8'h00;
        stage_value[j] <= 8'h00;
      end
      stage_column <= 8'h00;
      stage_remaining <= 5'd0;
    end else if (stage_load) begin
      for (int j = 0; j < 16; j++) begin
        stage_row[j] <= search_mode ? root_row[j] : block_row[j];
        stage_value[j] <= accumulator[j];
      end
      stage_column <= tag;
      stage_remaining <= search_mode ? root_count : erasure_count;
    end else if (correction_pop) begin
      for (int j = 1; j < 16; j++) begin
        stage_row[j] <= stage_row[j - 1];
        stage_value[j] <= stage_value[j - 1];
      end
      stage_remaining <= stage_remaining - 5'd1;
    end
  end

  assign correction_valid = (stage_remaining != 5'd0);
  assign correction_row = stage_row[15];
  assign correction_column = stage_column;
  assign correction_value = stage_value[15];

endmodule
