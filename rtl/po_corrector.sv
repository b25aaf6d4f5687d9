// PO decoder sequencer: block terms, column group sweep and read-modify-write correction.
module po_corrector
  import bolus_gf_pkg::*;
#(
  parameter int PO_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // BLOCK HANDSHAKE
  input  logic         decode_start,
  input  logic         decode_select,
  output logic         decode_done,
  input  logic [207:0] decode_flags,

  // SWEEP READ
  output logic         sweep_req,
  output logic [7:0]   sweep_row,
  output logic [4:0]   sweep_word,
  output logic [1:0]   sweep_count,
  input  logic [191:0] sweep_data,
  input  logic         sweep_valid,

  // CORRECTION WRITE
  output logic         po_write_req,
  output logic [7:0]   po_write_row,
  output logic [4:0]   po_write_word,
  output logic [63:0]  po_write_data,
  output logic [7:0]   po_write_mask,
  input  logic         po_write_grant,

  // CORRECTION READ
  output logic         po_read_req,
  output logic [7:0]   po_read_row,
  output logic [4:0]   po_read_word,
  input  logic         po_read_grant,
  input  logic [63:0]  po_read_data,
  input  logic         po_read_valid,

  // STATUS
  output logic [7:0]   po_failed_columns,
  output logic [7:0]   po_erasure_rows,
  output logic [15:0]  po_sweep_cycles,   // first sweep read to last, of the last block
  output logic         po_busy
);

  localparam int Lanes = PO_LANES;
  localparam int Columns = 182;
  localparam int Groups = (Columns + Lanes - 1) / Lanes;
  localparam logic [7:0] LastGroupBase = 8'((Groups - 1) * Lanes);
  localparam int Depth = 4;                          // corrections in flight

  typedef enum logic [2:0] {
    SetupIdle,
    Scan,
    Settle,
    Constants,
    ConstantsWait,
    Ready
  } setup_t;

  logic       gclk;
  logic       busy;
  setup_t     setup_state;
  logic       chien_idle;
  logic       decode_finish;

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (busy || decode_start || decode_done),
    .test_enable(test_enable),
    .gated_clk  (gclk)
  );

  // BLOCK TERMS
  logic [7:0] scan_row;
  logic [7:0] scan_locator;            // alpha^(207 - row)
  logic [7:0] scan_point;              // alpha^(row + 48)
  logic [7:0] flag_count;
  logic [4:0] erasure_count;
  logic       scan_flag;
  logic       scan_take;
  logic       gamma_clear;
  logic       constants_start;

  assign scan_flag = decode_flags[scan_row];
  assign scan_take = (setup_state == Scan) && scan_flag && (flag_count < 8'd16);
  assign gamma_clear = (setup_state == SetupIdle && decode_start) || (setup_state == Settle && flag_count > 8'd16);
  assign constants_start = (setup_state == Constants);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      setup_state <= SetupIdle;
      scan_row <= 8'd0;
      scan_locator <= 8'h00;
      scan_point <= 8'h00;
      flag_count <= 8'd0;
      erasure_count <= 5'd0;
    end else begin
      case (setup_state)
        SetupIdle: begin
          if (decode_start) begin
            busy <= 1'b1;
            setup_state <= Scan;
            scan_row <= 8'd0;
            scan_locator <= gf256_alpha_pow(207);
            scan_point <= gf256_alpha_pow(48);
            flag_count <= 8'd0;
          end
        end

        Scan: begin
          scan_row <= scan_row + 8'd1;
          scan_locator <= gf256_mul(scan_locator, gf256_alpha_pow(254));
          scan_point <= gf256_mul(scan_point, 8'h02);
          if (scan_flag) flag_count <= flag_count + 8'd1;
          if (scan_row == 8'd207) setup_state <= Settle;
        end

        Settle: begin
          erasure_count <= (flag_count > 8'd16) ? 5'd0 : flag_count[4:0];
          setup_state <= Constants;
        end

        Constants: begin
          setup_state <= ConstantsWait;
        end

        ConstantsWait: begin
          if (chien_idle) setup_state <= Ready;
        end

        Ready: begin
          if (decode_finish) begin
            busy <= 1'b0;
            setup_state <= SetupIdle;
          end
        end

        default: setup_state <= SetupIdle;
      endcase
    end
  end

  // SWEEP REQUESTS
  logic       sweep_active;
  logic [7:0] group_base;              // first column of the group being swept
  logic [7:0] group_last_column;
  logic [4:0] group_first_word;
  logic [4:0] group_last_word;
  logic [7:0] group_columns;
  logic [7:0] pending_base;
  logic [7:0] pending_columns;
  logic [7:0] hold_base;
  logic [7:0] hold_columns;
  logic       last_in_flight;
  logic       sweep_issue;
  logic       sweep_row_last;

  assign group_last_column = (group_base > 8'(Columns - Lanes)) ? 8'(Columns - 1) : group_base + 8'(Lanes - 1);
  assign group_first_word = group_base[7:3];
  assign group_last_word = group_last_column[7:3];
  assign group_columns = group_last_column - group_base + 8'd1;
  assign sweep_row_last = (sweep_row == 8'd207);

  // Row 207 loads the hold bank, so it waits until the key equation has taken every column of it.
  assign sweep_issue = sweep_active && !(sweep_row_last && (hold_columns != 8'd0 || last_in_flight));
  assign sweep_req = sweep_issue;
  assign sweep_word = group_first_word;
  assign sweep_count = 2'(group_last_word - group_first_word + 5'd1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_row <= 8'd0;
      group_base <= 8'd0;
      pending_base <= 8'd0;
      pending_columns <= 8'd0;
    end else if (setup_state == SetupIdle && decode_start) begin
      sweep_active <= 1'b1;
      sweep_row <= 8'd0;
      group_base <= 8'd0;
    end else if (sweep_issue) begin
      if (sweep_row_last) begin
        sweep_row <= 8'd0;
        group_base <= group_base + 8'(Lanes);
        pending_base <= group_base;
        pending_columns <= group_columns;
        if (group_base == LastGroupBase) sweep_active <= 1'b0;
      end else begin
        sweep_row <= sweep_row + 8'd1;
      end
    end
  end

  // SWEEP CYCLE COUNT
  // Row 0 of group 0 never waits, so the cycles with sweep_active high run from the first sweep
  // read to the last one.
  logic [15:0] sweep_cycle_count;
  logic        sweep_final_issue;

  assign sweep_final_issue = sweep_issue && sweep_row_last && (group_base == LastGroupBase);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_cycle_count <= 16'd0;
      po_sweep_cycles <= 16'd0;
    end else if (setup_state == SetupIdle && decode_start) begin
      sweep_cycle_count <= 16'd0;
    end else if (sweep_active) begin
      if (sweep_cycle_count != 16'hffff) begin
        sweep_cycle_count <= sweep_cycle_count + 16'd1;
      end
      if (sweep_final_issue) begin
        po_sweep_cycles <= (sweep_cycle_count == 16'hffff) ? 16'hffff : sweep_cycle_count + 16'd1;
      end
    end
  end

  // SWEEP DATA PIPE
  logic [2:0] pipe_valid;
  logic [2:0] pipe_last;
  logic [2:0] pipe_offset [3];
  logic [Lanes*8-1:0] lane_bytes;
  logic       data_valid;
  logic       data_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 3'b000;
      pipe_last <= 3'b000;
      for (int s = 0; s < 3; s++) begin
        pipe_offset[s] <= 3'd0;
      end
    end else begin
      pipe_valid <= {pipe_valid[1:0], sweep_issue};
      pipe_last <= {pipe_last[1:0], sweep_issue && sweep_row_last};
      pipe_offset[0] <= group_base[2:0];
      pipe_offset[1] <= pipe_offset[0];
      pipe_offset[2] <= pipe_offset[1];
    end
  end

  assign data_valid = pipe_valid[2];
  assign data_last = pipe_last[2];
  assign lane_bytes = sweep_data[8*pipe_offset[2] +: Lanes*8];

  assert property (@(posedge gclk) disable iff (!rst_n) sweep_valid == data_valid);

  // SYNDROME LANES
  logic [127:0] hold_syndromes;
  logic         hold_zero;
  logic         hold_shift;

  po_syndrome #(
    .LANES(Lanes)
  ) u_po_syndrome (
    .clk           (gclk),
    .rst_n         (rst_n),
    .data_valid    (data_valid),
    .data_last     (data_last),
    .data_bytes    (lane_bytes),
    .hold_shift    (hold_shift),
    .hold_syndromes(hold_syndromes),
    .hold_zero     (hold_zero)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_base <= 8'd0;
      hold_columns <= 8'd0;
      last_in_flight <= 1'b0;
    end else begin
      if (sweep_issue && sweep_row_last) begin
        last_in_flight <= 1'b1;
      end else if (data_valid && data_last) begin
        last_in_flight <= 1'b0;
      end
      if (data_valid && data_last) begin
        hold_base <= pending_base;
        hold_columns <= pending_columns;
      end else if (hold_shift) begin
        hold_base <= hold_base + 8'd1;
        hold_columns <= hold_columns - 8'd1;
      end
    end
  end

  // KEY EQUATION
  logic         key_valid;
  logic         key_ready;
  logic         result_valid;
  logic [7:0]   result_index;
  logic [1:0]   result_mode;
  logic [127:0] result_omega;
  logic [135:0] result_psi;
  logic [4:0]   result_degree;
  logic         result_ready;
  logic [127:0] gamma;

  assign key_valid = (setup_state == Ready) && (hold_columns != 8'd0);
  assign hold_shift = key_valid && key_ready;

  po_key_equation u_po_key_equation (
    .clk             (gclk),
    .rst_n           (rst_n),
    .gamma_clear     (gamma_clear),
    .gamma_step      (scan_take),
    .gamma_locator   (scan_locator),
    .erasure_count   (erasure_count),
    .gamma           (gamma),
    .column_valid    (key_valid),
    .column_index    (hold_base),
    .column_syndromes(hold_syndromes),
    .column_zero     (hold_zero),
    .column_ready    (key_ready),
    .result_valid    (result_valid),
    .result_index    (result_index),
    .result_mode     (result_mode),
    .result_omega    (result_omega),
    .result_psi      (result_psi),
    .result_degree   (result_degree),
    .result_ready    (result_ready)
  );

  // CHIEN SEARCH AND FORNEY
  logic       column_finished;
  logic       column_failed;
  logic       correction_valid;
  logic [7:0] correction_row;
  logic [7:0] correction_column;
  logic [7:0] correction_value;
  logic       correction_pop;

  po_chien_forney #(
    .LANES(Lanes)
  ) u_po_chien_forney (
    .clk              (gclk),
    .rst_n            (rst_n),
    .slot_load        (scan_take),
    .slot_point       (scan_point),
    .slot_row         (scan_row),
    .constants_start  (constants_start),
    .gamma            (gamma),
    .erasure_count    (erasure_count),
    .idle             (chien_idle),
    .column_valid     (result_valid),
    .column_index     (result_index),
    .column_mode      (result_mode),
    .column_omega     (result_omega),
    .column_psi       (result_psi),
    .column_degree    (result_degree),
    .column_ready     (result_ready),
    .column_finished  (column_finished),
    .column_failed    (column_failed),
    .correction_valid (correction_valid),
    .correction_row   (correction_row),
    .correction_column(correction_column),
    .correction_value (correction_value),
    .correction_pop   (correction_pop)
  );

  // CORRECTIONS IN FLIGHT
  logic [7:0]  entry_row [Depth];
  logic [4:0]  entry_word [Depth];
  logic [2:0]  entry_byte [Depth];
  logic [7:0]  entry_value [Depth];
  logic [63:0] entry_data [Depth];
  logic [Depth-1:0] entry_used;
  logic [Depth-1:0] entry_filled;
  logic [1:0]  issue_pointer;
  logic [1:0]  data_pointer;
  logic [1:0]  write_pointer;
  logic [4:0]  correction_word;
  logic        hazard;
  logic        ring_full;
  logic        read_issue;

  assign correction_word = correction_column[7:3];
  assign ring_full = entry_used[issue_pointer];

  // A read of a word with a write still queued would miss that write.
  always_comb begin
    hazard = 1'b0;
    for (int e = 0; e < Depth; e++) begin
      if (entry_used[e] && entry_row[e] == correction_row && entry_word[e] == correction_word) hazard = 1'b1;
    end
  end

  assign po_read_req = correction_valid && (correction_value != 8'h00) && !ring_full && !hazard;
  assign po_read_row = correction_row;
  assign po_read_word = correction_word;
  assign read_issue = po_read_req && po_read_grant;
  assign correction_pop = correction_valid && ((correction_value == 8'h00) || read_issue);

  assign po_write_req = entry_used[write_pointer] && entry_filled[write_pointer];
  assign po_write_row = entry_row[write_pointer];
  assign po_write_word = entry_word[write_pointer];
  assign po_write_data = entry_data[write_pointer];
  assign po_write_mask = 8'h01 << entry_byte[write_pointer];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < Depth; e++) begin
        entry_row[e] <= 8'd0;
        entry_word[e] <= 5'd0;
        entry_byte[e] <= 3'd0;
        entry_value[e] <= 8'h00;
        entry_data[e] <= 64'h0;
      end
      entry_used <= '0;
      entry_filled <= '0;
      issue_pointer <= 2'd0;
      data_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      if (read_issue) begin
        entry_row[issue_pointer] <= correction_row;
        entry_word[issue_pointer] <= correction_word;
        entry_byte[issue_pointer] <= correction_column[2:0];
        entry_value[issue_pointer] <= correction_value;
        entry_used[issue_pointer] <= 1'b1;
        issue_pointer <= issue_pointer + 2'd1;
      end
      if (po_read_valid) begin
        entry_data[data_pointer] <= po_read_data ^ (64'(entry_value[data_pointer]) << {entry_byte[data_pointer], 3'b000});
        entry_filled[data_pointer] <= 1'b1;
        data_pointer <= data_pointer + 2'd1;
      end
      if (po_write_req && po_write_grant) begin
        entry_used[write_pointer] <= 1'b0;
        entry_filled[write_pointer] <= 1'b0;
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  // COMPLETION AND STATUS
  logic [7:0] columns_finished;

  assign decode_finish = (columns_finished == 8'(Columns)) && !correction_valid && (entry_used == '0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      columns_finished <= 8'd0;
      po_failed_columns <= 8'd0;
      decode_done <= 1'b0;
    end else begin
      decode_done <= (setup_state == Ready) && decode_finish;
      if (setup_state == SetupIdle && decode_start) begin
        columns_finished <= 8'd0;
        po_failed_columns <= 8'd0;
      end else begin
        if (column_finished) columns_finished <= columns_finished + 8'd1;
        if (column_failed) po_failed_columns <= po_failed_columns + 8'd1;
      end
    end
  end

  assign po_erasure_rows = flag_count;
  assign po_busy = busy;

endmodule
