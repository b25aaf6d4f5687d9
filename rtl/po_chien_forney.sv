// PO error positions and values: Forney at the erasure rows, or a Chien search then Forney.
module po_chien_forney
  import bolus_gf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         core_clk,           // free clock beside the unit gate
  input  logic         unit_enable,
  input  logic         test_enable,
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
  localparam int Copies = 7;
  localparam int CopyEval = 4;          // search row and point, taken roots, root count
  localparam int CopyLow = 5;           // low half of the lane sums and of the coefficients
  localparam int CopyHigh = 6;
  localparam logic [8:0] Rows = 9'd208;

  typedef enum logic [3:0] {
    Idle,
    ConstantHorner,
    ConstantInvert,
    Search,
    Drain,
    Check,
    Horner,
    Scale,
    Output
  } state_t;

  state_t     state;
  state_t     state_next;
  state_t     state_coarse;         // state_next without the Search and Drain exits
  logic [3:0] count;
  logic       search_mode;
  logic [1:0] operand_root;         // search_mode for the slot multipliers, one copy a half
  logic [7:0] tag;
  logic [4:0] degree;

  logic       slot_pending;         // slot inputs, registered
  logic [7:0] slot_pending_point;
  logic [7:0] slot_pending_row;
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
  logic [7:0] lane_value [LANES];   // lane sums of the step before
  logic [LANES-1:0] lane_valid;     // lane row of the step before is in the block
  logic [7:0] eval_odd [LANES];
  logic [LANES-1:0] taken;          // roots of the step before already taken
  logic       pick_valid;           // root taken in the cycle before
  logic [7:0] pick_point;
  logic [7:0] pick_odd;
  logic [7:0] pick_row;
  logic [4:0] root_count;
  logic       root_overflow;

  logic [7:0] stage_row [15];       // behind the output register, next in slot 14
  logic [7:0] stage_value [15];
  logic [14:0] stage_mark;          // slot that the next pop moves out, one-hot, before pop_pending
  logic [14:0] mark_now;            // stage_mark after the pop of the cycle before
  logic       pop_pending;          // correction_pop, registered
  logic [14:0] stage_filled;        // slots holding a correction

  logic       busy;
  logic [Copies-1:0] busy_copy;     // busy, one copy a load group
  logic [Copies-1:0] search_copy;   // state is Search, one copy a load group
  logic       accumulate;
  logic       accumulator_hold;
  logic       coefficient_hold;
  logic       horner_step;
  logic [1:0] scale_step;           // one copy a half of the slot multipliers
  logic       invert_shift;
  logic       root_rotate;

  logic [7:0] operand [16];
  logic [7:0] slot_next [16];
  logic [7:0] block_inverse;
  logic [7:0] root_inverse;

  logic [7:0] lane_term [LANES][SearchTerms];
  logic [7:0] term_load [SearchTerms];
  logic [7:0] term_step [SearchTerms];
  logic [7:0] value [LANES];
  logic [7:0] odd_value [LANES];
  logic [7:0] lane_point [LANES];
  logic [LANES-1:0] lane_root;
  (* keep *) logic [LANES-1:0] eval_root;  // roots of the step before, not yet taken
  logic [LANES-1:0] eval_rest;
  (* keep *) logic eval_many;       // more than one of them
  (* keep *) logic [Copies-1:0] step_enable;
  logic       search_step;
  logic       search_last;
  logic [7:0] found_point;
  logic [7:0] found_odd;
  logic [7:0] found_row;
  logic       accept;
  logic       stage_load;
  logic       stage_capture;        // stage_load, for the stage slots alone
  logic       output_copy;          // state is Output, for stage_capture alone
  logic [4:0] stage_count;

  // SLOT MULTIPLIERS
  // The top coefficient is added without a select. It is zero in Scale, the only other
  // accumulate step, because the Horner steps have shifted every coefficient out by then.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (scale_step[j / 8]) begin
        operand[j] = operand_root[j / 8] ? root_coefficient[j] : block_coefficient[j];
      end else begin
        operand[j] = operand_root[j / 8] ? root_point[j] : block_point[j];
      end
      slot_next[j] = gf256_mul(accumulator[j], operand[j]) ^ coefficient[15];
    end
  end

  // INVERSES
  // One table for the block slots and one for the root slots, so neither input waits for a
  // select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_inverse <= 8'h00;
      root_inverse <= 8'h00;
    end else begin
      block_inverse <= gf256_inv(accumulator[15]);
      root_inverse <= gf256_inv(root_coefficient[15]);
    end
  end

  // CHIEN EVALUATORS
  for (genvar m = 0; m < LANES; m++) begin : g_evaluator
    localparam logic [7:0] PointFactor = gf256_alpha_pow(m - LANES);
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
    end
  end

  // SEARCH TERM LOAD AND STEP
  for (genvar k = 0; k < SearchTerms; k++) begin : g_search_term
    localparam logic [7:0] LoadFactor = gf256_alpha_pow(48 * k);
    localparam logic [7:0] StepFactor = gf256_alpha_pow(k * LANES);
    assign term_load[k] = gf256_mul(column_psi[8*k +: 8], LoadFactor);
    assign term_step[k] = gf256_mul(term[k], StepFactor);
  end

  // FIRST ROOT OF THE EVALUATED STEP
  // The lane sums are registered before the roots are taken, so a step with several roots
  // holds the search until all but the last are taken. The search row and point have moved
  // on by one step by then, hence the offset of one step in the lane points and rows. The
  // roots, their count and the step enables are kept as nets in synthesis, so the search step
  // is decoded once from them.
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      lane_root[m] = (lane_value[m] == 8'h00) && lane_valid[m];
    end
  end

  assign eval_root = lane_root & ~taken;

  always_comb begin
    found_point = 8'h00;
    found_odd = 8'h00;
    found_row = 8'h00;
    for (int m = LANES - 1; m >= 0; m--) begin
      if (eval_root[m]) begin
        found_point = lane_point[m];
        found_odd = eval_odd[m];
        found_row = search_row + 8'(m - LANES);
      end
    end
  end

  function automatic logic several(input logic [LANES-1:0] mask);
    several = 1'b0;
    for (int a = 0; a < LANES; a++) begin
      for (int b = a + 1; b < LANES; b++) begin
        several = several || (mask[a] && mask[b]);
      end
    end
  endfunction

  assign eval_rest = eval_root & (eval_root - LANES'(1));
  assign eval_many = several(eval_root);
  assign search_step = search_copy[CopyEval] && !eval_many;

  for (genvar c = 0; c < Copies; c++) begin : g_step
    assign step_enable[c] = search_copy[c] && !eval_many;
  end
  assign search_last = ({1'b0, search_row} + 9'(LANES) >= Rows);

  assign column_ready = !busy;
  assign accept = column_valid && !busy;
  assign idle = !busy;
  assign stage_count = search_mode ? root_count : erasure_count;
  assign stage_load = (state == Output) && !correction_valid;
  assign stage_capture = output_copy && !correction_valid;

  // NEXT STATE
  // The exits from Search and Drain wait for the evaluated roots, so they are added last, and
  // the flags that treat Search, Drain and Check alike are decoded without them.
  always_comb begin
    state_coarse = state;
    case (state)
      Idle: begin
        if (constants_start) begin
          state_coarse = ConstantHorner;
        end else if (accept && column_mode == ModeErasures) begin
          state_coarse = Horner;
        end else if (accept && column_mode == ModeSearch) begin
          state_coarse = Search;
        end
      end

      ConstantHorner: begin
        if (count == 4'd15) state_coarse = ConstantInvert;
      end

      ConstantInvert: begin
        if (count == 4'd15) state_coarse = Idle;
      end

      Search, Drain: ;

      Check: begin
        state_coarse = (root_overflow || root_count != degree) ? Idle : Horner;
      end

      Horner: begin
        if (count == 4'd15) state_coarse = Scale;
      end

      Scale: begin
        state_coarse = Output;
      end

      Output: begin
        if (stage_load) state_coarse = Idle;
      end

      default: state_coarse = Idle;
    endcase
  end

  always_comb begin
    state_next = state_coarse;
    if (state == Search && search_step && search_last) state_next = Drain;
    if (state == Drain && eval_root == '0) state_next = Check;
  end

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
      state <= state_next;
      column_finished <= 1'b0;
      column_failed <= 1'b0;
      case (state)
        Idle: begin
          count <= 4'd0;
          tag <= column_index;
          degree <= column_degree;
          search_mode <= (column_mode == ModeSearch) && !constants_start;
          if (accept && !constants_start) begin
            if (column_mode == ModeFail) begin
              column_finished <= 1'b1;
              column_failed <= 1'b1;
            end else if (column_mode != ModeErasures && column_mode != ModeSearch) begin
              column_finished <= 1'b1;
            end
          end
        end

        ConstantHorner, ConstantInvert, Horner: begin
          count <= count + 4'd1;
        end

        Check: begin
          if (root_overflow || root_count != degree) begin
            column_finished <= 1'b1;
            column_failed <= 1'b1;
          end
        end

        Output: begin
          if (stage_load) column_finished <= 1'b1;
        end

        default: ;
      endcase
    end
  end

  // REGISTERED CONTROL
  // Decoded from the next state, so the wide registers below are steered straight from flops.
  // Only root_rotate and the Search copies need the exits from Search and Drain.
  // These flops are kept apart in synthesis from the copies below that share their inputs.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      accumulator_hold <= 1'b0;
      coefficient_hold <= 1'b0;
      horner_step <= 1'b0;
      invert_shift <= 1'b0;
      root_rotate <= 1'b0;
    end else begin
      accumulate <= (state_coarse == ConstantHorner) || (state_coarse == Horner) || (state_coarse == Scale);
      accumulator_hold <= (state_coarse == Search) || (state_coarse == Drain) ||
                          (state_coarse == Check) || (state_coarse == Output);
      coefficient_hold <= (state_coarse == ConstantInvert) || (state_coarse == Search) ||
                          (state_coarse == Drain) || (state_coarse == Check) ||
                          (state_coarse == Scale) || (state_coarse == Output);
      horner_step <= (state_coarse == ConstantHorner) || (state_coarse == Horner);
      invert_shift <= (state_coarse == ConstantInvert);
      root_rotate <= search_mode && state != Idle && (state_next == Check || state_next == Horner);
    end
  end

  // CONTROL COPIES
  // The busy flag, the Search state and the operand selects are each held in several flops,
  // kept apart in synthesis, so that no single flop steers a whole bank.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      output_copy <= 1'b0;
    end else begin
      busy <= (state_coarse != Idle);
      output_copy <= (state_coarse == Output);
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_operand_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scale_step[c] <= 1'b0;
        operand_root[c] <= 1'b0;
      end else begin
        scale_step[c] <= (state_coarse == Scale);
        operand_root[c] <= search_mode && state != Idle && (state_coarse == Horner || state_coarse == Scale);
      end
    end
  end

  for (genvar c = 0; c < Copies; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_copy[c] <= 1'b0;
        search_copy[c] <= 1'b0;
      end else begin
        busy_copy[c] <= (state_coarse != Idle);
        search_copy[c] <= (state_next == Search);
      end
    end
  end

  // HORNER COEFFICIENTS AND SLOT ACCUMULATORS
  // Written as one-hot AND-OR with registered selects, so no select waits for another. The
  // accumulators clear in Idle, where no select is high.
  logic [7:0] coefficient_load [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (constants_start) begin
        coefficient_load[k] = (k % 2 == 1) ? gamma[8*k +: 8] : 8'h00;
      end else begin
        coefficient_load[k] = column_omega[8*k +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        coefficient[k] <= 8'h00;
        accumulator[k] <= 8'h00;
      end
    end else begin
      coefficient[0] <= (coefficient_load[0] & {8{!busy_copy[CopyLow]}}) |
                        (coefficient[0] & {8{coefficient_hold}});
      accumulator[0] <= (slot_next[0] & {8{accumulate}}) | (accumulator[0] & {8{accumulator_hold}});
      for (int k = 1; k < 16; k++) begin
        coefficient[k] <= (coefficient_load[k] & {8{!busy_copy[k < 8 ? CopyLow : CopyHigh]}}) |
                          (coefficient[k - 1] & {8{horner_step}}) |
                          (coefficient[k] & {8{coefficient_hold}});
        accumulator[k] <= (slot_next[k] & {8{accumulate}}) | (accumulator[k - 1] & {8{invert_shift}}) |
                          (accumulator[k] & {8{accumulator_hold}});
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
      slot_pending <= 1'b0;
      slot_pending_point <= 8'h00;
      slot_pending_row <= 8'h00;
    end else begin
      invert_write <= invert_shift;
      slot_pending <= slot_load;
      slot_pending_point <= slot_point;
      slot_pending_row <= slot_row;
    end
  end

  logic block_slot_enable;
  logic block_slot_clk;
  logic block_coefficient_enable;
  logic block_coefficient_clk;

  assign block_slot_enable = unit_enable && slot_pending;
  assign block_coefficient_enable = unit_enable && invert_write;

  clock_gate u_block_slot_gate (
    .clk        (core_clk),
    .enable     (block_slot_enable),
    .test_enable(test_enable),
    .gated_clk  (block_slot_clk)
  );

  clock_gate u_block_coefficient_gate (
    .clk        (core_clk),
    .enable     (block_coefficient_enable),
    .test_enable(test_enable),
    .gated_clk  (block_coefficient_clk)
  );

  block_slot_load: assert property (@(posedge core_clk) disable iff (!rst_n)
    block_slot_enable == (unit_enable && slot_pending));

  block_coefficient_load: assert property (@(posedge core_clk) disable iff (!rst_n)
    block_coefficient_enable == (unit_enable && invert_write));

  always_ff @(posedge block_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        block_point[j] <= 8'h00;
        block_row[j] <= 8'h00;
      end
    end else begin
      for (int j = 0; j < 15; j++) begin
        block_point[j] <= block_point[j + 1];
        block_row[j] <= block_row[j + 1];
      end
      block_point[15] <= slot_pending_point;
      block_row[15] <= slot_pending_row;
    end
  end

  always_ff @(posedge block_coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        block_coefficient[j] <= 8'h00;
      end
    end else begin
      block_coefficient[0] <= block_inverse;
      for (int j = 1; j < 16; j++) begin
        block_coefficient[j] <= block_coefficient[j - 1];
      end
    end
  end

  // CHIEN SEARCH REGISTERS
  // Term k is steered by copy 4k/17, so each copy loads four or five terms.
  for (genvar k = 0; k < SearchTerms; k++) begin : g_term_register
    localparam int Copy = k * 4 / SearchTerms;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        term[k] <= 8'h00;
      end else if (!busy_copy[Copy]) begin
        term[k] <= term_load[k];
      end else if (step_enable[Copy]) begin
        term[k] <= term_step[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_row <= 8'h00;
      search_point <= 8'h00;
    end else if (!busy_copy[CopyEval]) begin
      search_row <= 8'h00;
      search_point <= gf256_alpha_pow(48);
    end else if (search_step) begin
      search_row <= search_row + 8'(LANES);
      search_point <= gf256_mul(search_point, gf256_alpha_pow(LANES));
    end
  end

  // EVALUATED STEP
  for (genvar m = 0; m < LANES; m++) begin : g_lane_register
    localparam int Copy = (m < LANES / 2) ? CopyLow : CopyHigh;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_value[m] <= 8'h00;
        eval_odd[m] <= 8'h00;
      end else if (step_enable[Copy]) begin
        lane_value[m] <= value[m];
        eval_odd[m] <= odd_value[m];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[m] <= 1'b0;
      end else if (!busy_copy[Copy]) begin
        lane_valid[m] <= 1'b0;
      end else if (step_enable[Copy]) begin
        lane_valid[m] <= ({1'b0, search_row} + 9'(m) < Rows);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
    end else if (!busy_copy[CopyEval] || search_step) begin
      taken <= '0;
    end else begin
      taken <= taken | (eval_root & ~eval_rest);
    end
  end

  // TAKEN ROOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_point <= 8'h00;
      pick_odd <= 8'h00;
      pick_row <= 8'h00;
    end else begin
      pick_valid <= (eval_root != '0);
      pick_point <= found_point;
      pick_odd <= found_odd;
      pick_row <= found_row;
    end
  end

  // ROOT COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count <= 5'd0;
      root_overflow <= 1'b0;
    end else if (!busy_copy[CopyEval]) begin
      root_count <= 5'd0;
      root_overflow <= 1'b0;
    end else if (pick_valid) begin
      root_count <= root_count + 5'd1;
      if (root_count == 5'd16) root_overflow <= 1'b1;
    end
  end

  // ROOT SLOTS
  // The root coefficients are inverted in place during Check and the Horner steps. With the
  // registered inverse the ring has 17 stages, so those 17 cycles bring every slot back to its
  // place inverted once.
  logic root_slot_enable;
  logic root_slot_clk;
  logic root_coefficient_enable;
  logic root_coefficient_clk;

  assign root_slot_enable = unit_enable && pick_valid;
  assign root_coefficient_enable = unit_enable && (pick_valid || root_rotate);

  clock_gate u_root_slot_gate (
    .clk        (core_clk),
    .enable     (root_slot_enable),
    .test_enable(test_enable),
    .gated_clk  (root_slot_clk)
  );

  clock_gate u_root_coefficient_gate (
    .clk        (core_clk),
    .enable     (root_coefficient_enable),
    .test_enable(test_enable),
    .gated_clk  (root_coefficient_clk)
  );

  root_slot_load: assert property (@(posedge core_clk) disable iff (!rst_n)
    root_slot_enable == (unit_enable && pick_valid));

  root_coefficient_load: assert property (@(posedge core_clk) disable iff (!rst_n)
    root_coefficient_enable == (unit_enable && (pick_valid || root_rotate)));

  always_ff @(posedge root_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        root_point[j] <= 8'h00;
        root_row[j] <= 8'h00;
      end
    end else begin
      for (int j = 0; j < 15; j++) begin
        root_point[j] <= root_point[j + 1];
        root_row[j] <= root_row[j + 1];
      end
      root_point[15] <= pick_point;
      root_row[15] <= pick_row;
    end
  end

  always_ff @(posedge root_coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        root_coefficient[j] <= 8'h00;
      end
    end else if (pick_valid) begin
      for (int j = 0; j < 15; j++) begin
        root_coefficient[j] <= root_coefficient[j + 1];
      end
      root_coefficient[15] <= pick_odd;
    end else begin
      for (int j = 1; j < 16; j++) begin
        root_coefficient[j] <= root_coefficient[j - 1];
      end
      root_coefficient[0] <= root_inverse;
    end
  end

  // OUTPUT STAGE
  // The corrections leave from registers, and a pop only moves the next entry into them, so
  // the pop arriving late from the write-back ring sees no more than a load enable. The slot
  // to move is marked one-hot, which keeps a pointer decode out of the select, and the
  // selected entry is kept as a net in synthesis, so the pop is not folded into the select.
  // The stage slots load on their own copy of stage_load, which keeps their fanout off the
  // output registers. The mark moves in the cycle after a pop, so a pop loads only the output
  // registers and pop_pending.
  (* keep *) logic [7:0] stage_next_row;
  (* keep *) logic [7:0] stage_next_value;

  assign mark_now = pop_pending ? (stage_mark >> 1) : stage_mark;

  always_comb begin
    stage_next_row = 8'h00;
    stage_next_value = 8'h00;
    for (int j = 0; j < 15; j++) begin
      stage_next_row = stage_next_row | (stage_row[j] & {8{mark_now[j]}});
      stage_next_value = stage_next_value | (stage_value[j] & {8{mark_now[j]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_pending <= 1'b0;
      stage_mark <= '0;
    end else begin
      pop_pending <= correction_pop;
      stage_mark <= stage_load ? (15'(1) << 14) : mark_now;
    end
  end

  logic stage_enable;
  logic stage_clk;

  assign stage_enable = unit_enable && stage_capture;

  clock_gate u_stage_gate (
    .clk        (core_clk),
    .enable     (stage_enable),
    .test_enable(test_enable),
    .gated_clk  (stage_clk)
  );

  stage_capture_load: assert property (@(posedge core_clk) disable iff (!rst_n)
    stage_enable == (unit_enable && stage_load));

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 15; j++) begin
        stage_row[j] <= 8'h00;
        stage_value[j] <= 8'h00;
      end
    end else begin
      for (int j = 0; j < 15; j++) begin
        stage_row[j] <= search_mode ? root_row[j] : block_row[j];
        stage_value[j] <= accumulator[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_filled <= '0;
      correction_valid <= 1'b0;
      correction_row <= 8'h00;
      correction_column <= 8'h00;
      correction_value <= 8'h00;
    end else if (stage_load) begin
      for (int j = 0; j < 15; j++) begin
        stage_filled[j] <= (5'(j) + stage_count >= 5'd16);
      end
      correction_valid <= (stage_count != 5'd0);
      correction_row <= search_mode ? root_row[15] : block_row[15];
      correction_column <= tag;
      correction_value <= accumulator[15];
    end else if (correction_pop) begin
      // The last pop loads a stale entry behind a cleared valid, which keeps the pop off any
      // select but this one.
      correction_valid <= ((mark_now & stage_filled) != '0);
      correction_row <= stage_next_row;
      correction_value <= stage_next_value;
    end
  end

endmodule
