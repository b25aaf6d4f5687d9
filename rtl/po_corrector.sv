// PO decoder sequencer: block terms, column group sweep and read-modify-write correction.
module po_corrector
  import bolus_gf_pkg::*;
  import bolus_buffer_pkg::*;
#(
  parameter int PO_LANES = 4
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
  localparam int Queue = 4;                          // corrections waiting for their read
  localparam int Depth = 8;                          // corrections read and not yet written
  localparam int ReadLatency = 5;                    // sweep_req to sweep_valid
  localparam int Units = (Lanes + 7) / 8;            // key equation and Chien pairs

  typedef enum logic [2:0] {
    SetupIdle,
    Scan,
    ScanEnd,
    Settle,
    Constants,
    ConstantsWait,
    Ready
  } setup_t;

  logic       gclk;
  logic       unit_enable;
  logic       busy;
  logic       block_start;
  setup_t     setup_state;
  logic       chien_idle;
  logic       decode_finish;

  // CLOCK GATE
  // The bank gates in the sub-modules sit beside this one on clk and take the same enable.
  assign unit_enable = busy || decode_start || decode_done;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(test_enable),
    .gated_clk  (gclk)
  );

  // BLOCK TERMS
  // The flag of each row is registered before it is used, because the 208-way select sits
  // behind the buffer select. Row, locator and point follow it one cycle later.
  // Each group of block registers has its own enable, so that no wide decode of setup_state
  // fans out to them. busy is high in every state but SetupIdle.
  logic       scan_step;               // setup_state is Scan
  logic [7:0] scan_row;
  logic [7:0] scan_locator;            // alpha^(207 - row)
  logic [7:0] scan_point;              // alpha^(row + 48)
  logic       flag_valid;
  logic       flag_bit;
  logic [7:0] flag_row;
  logic [7:0] flag_locator;
  logic [7:0] flag_point;
  logic [7:0] flag_count;
  logic       flag_room;               // flag_count below 16
  logic [4:0] erasure_count;
  logic       scan_take;
  logic       gamma_clear;
  logic       constants_start;

  assign block_start = decode_start && !busy;
  assign scan_take = flag_valid && flag_bit && flag_room;
  assign gamma_clear = block_start || (setup_state == Settle && flag_count > 8'd16);
  assign constants_start = (setup_state == Constants);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      setup_state <= SetupIdle;
      erasure_count <= 5'd0;
    end else begin
      case (setup_state)
        SetupIdle: begin
          if (decode_start) begin
            busy <= 1'b1;
            setup_state <= Scan;
          end
        end

        Scan: begin
          if (scan_row == 8'd207) setup_state <= ScanEnd;
        end

        ScanEnd: begin
          setup_state <= Settle;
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

  // Scan registers are used only while scan_step is high, and hold their start values
  // otherwise.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scan_step <= 1'b0;
      scan_row <= 8'd0;
      scan_locator <= 8'h00;
      scan_point <= 8'h00;
    end else begin
      if (block_start) begin
        scan_step <= 1'b1;
      end else if (scan_row == 8'd207) begin
        scan_step <= 1'b0;
      end

      if (scan_step) begin
        scan_row <= scan_row + 8'd1;
        scan_locator <= gf256_mul(scan_locator, gf256_alpha_pow(254));
        scan_point <= gf256_mul(scan_point, 8'h02);
      end else begin
        scan_row <= 8'd0;
        scan_locator <= gf256_alpha_pow(207);
        scan_point <= gf256_alpha_pow(48);
      end
    end
  end

  // flag_valid is high only in Scan and ScanEnd, so it alone enables the count.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flag_count <= 8'd0;
      flag_room <= 1'b0;
    end else if (block_start) begin
      flag_count <= 8'd0;
      flag_room <= 1'b1;
    end else if (flag_valid && flag_bit) begin
      flag_count <= flag_count + 8'd1;
      if (flag_count == 8'd15) flag_room <= 1'b0;
    end
  end

  flag_room_count: assert property (@(posedge gclk) disable iff (!rst_n) !flag_valid || (flag_room == (flag_count < 8'd16)));

  // Row, locator and point are used only with flag_valid, so they load in every cycle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      flag_bit <= 1'b0;
      flag_row <= 8'd0;
      flag_locator <= 8'h00;
      flag_point <= 8'h00;
    end else begin
      flag_valid <= scan_step;
      flag_bit <= decode_flags[scan_row];
      flag_row <= scan_row;
      flag_locator <= scan_locator;
      flag_point <= scan_point;
    end
  end

  scan_step_state: assert property (@(posedge gclk) disable iff (!rst_n) scan_step == (setup_state == Scan));
  busy_state: assert property (@(posedge gclk) disable iff (!rst_n) busy == (setup_state != SetupIdle));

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
  logic       sweep_row_last;          // sweep_row is 207
  logic       hold_waiting;            // hold bank has columns not yet taken

  assign group_last_column = (group_base > 8'(Columns - Lanes)) ? 8'(Columns - 1) : group_base + 8'(Lanes - 1);
  assign group_first_word = group_base[7:3];
  assign group_last_word = group_last_column[7:3];
  assign group_columns = group_last_column - group_base + 8'd1;

  // Row 207 loads the hold bank, so it waits until the key equation has taken every column of
  // it. sweep_issue is a register, loaded below from the next values of these registers.
  assign sweep_req = sweep_issue;
  assign sweep_word = group_first_word;
  assign sweep_count = 2'(group_last_word - group_first_word + 5'd1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_row <= 8'd0;
      sweep_row_last <= 1'b0;
      group_base <= 8'd0;
      pending_base <= 8'd0;
      pending_columns <= 8'd0;
    end else if (block_start) begin
      sweep_active <= 1'b1;
      sweep_row <= 8'd0;
      sweep_row_last <= 1'b0;
      group_base <= 8'd0;
    end else if (sweep_issue) begin
      sweep_row_last <= (sweep_row == 8'd206);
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

  // SWEEP MACROS
  // Word g of row r sits in macro (23r + g) mod 5, so the sweep moves three macros on with
  // each row. The macros it reads in the next cycle are known one cycle early, and correction
  // reads are chosen to avoid them. The buffer moves a sweep request and a granted read
  // through the same stage, so they still meet there in the same cycle. A sweep held at row
  // 207 is assumed to stay held, because it waits for the corrections. A read that meets the
  // sweep when it resumes waits in the buffer.
  logic [4:0] sweep_macros;            // macros of the sweep row, one bit a macro
  logic [4:0] sweep_macros_next;
  logic [4:0] sweep_macros_busy;       // macros the sweep will read in the next cycle
  logic [4:0] next_group_macros;       // first row of the next group, none after the last
  logic [4:0] next_group_macros_next;

  function automatic logic [4:0] first_row_macros(input logic [7:0] base);
    logic [7:0] last_column;
    logic [4:0] first_word;
    logic [1:0] count;
    logic [2:0] shift;
    logic [4:0] span;
    logic [9:0] spread;
    last_column = (base > 8'(Columns - Lanes)) ? 8'(Columns - 1) : base + 8'(Lanes - 1);
    first_word = base[7:3];
    count = 2'(last_column[7:3] - first_word + 5'd1);
    shift = 3'(first_word % 5'd5);
    span = (count == 2'd1) ? 5'b00001 : (count == 2'd2) ? 5'b00011 : 5'b00111;
    spread = {5'b00000, span} << shift;
    return spread[4:0] | spread[9:5];
  endfunction

  always_comb begin
    sweep_macros_next = sweep_macros;
    if (block_start) begin
      sweep_macros_next = first_row_macros(8'd0);
    end else if (sweep_issue && sweep_row_last) begin
      sweep_macros_next = next_group_macros;
    end else if (sweep_issue) begin
      sweep_macros_next = {sweep_macros[1:0], sweep_macros[4:2]};
    end
  end

  // group_base holds for 208 cycles, so its next group's macros can follow a cycle behind.
  assign next_group_macros_next = (group_base == LastGroupBase) ? 5'b00000 : first_row_macros(group_base + 8'(Lanes));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_macros <= 5'b00000;
      next_group_macros <= 5'b00000;
    end else begin
      sweep_macros <= sweep_macros_next;
      next_group_macros <= next_group_macros_next;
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
    end else if (block_start) begin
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
  // Stage ReadLatency - 1 meets sweep_data, and the last stage meets the lane registers of
  // the syndrome bank.
  logic [ReadLatency:0] pipe_valid;
  logic [ReadLatency:0] pipe_last;
  logic [2:0]   pipe_offset [ReadLatency];
  logic [3:0]   pipe_columns [ReadLatency];
  logic [Lanes*8-1:0] lane_bytes;
  logic [Lanes-1:0]   lane_take;
  logic         data_valid;
  logic         data_last;
  logic         hold_load;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_last <= '0;
      for (int s = 0; s < ReadLatency; s++) begin
        pipe_offset[s] <= 3'd0;
        pipe_columns[s] <= 4'd0;
      end
    end else begin
      pipe_valid <= {pipe_valid[ReadLatency-1:0], sweep_issue};
      pipe_last <= {pipe_last[ReadLatency-1:0], sweep_issue && sweep_row_last};
      pipe_offset[0] <= group_base[2:0];
      pipe_columns[0] <= group_columns[3:0];
      for (int s = 1; s < ReadLatency; s++) begin
        pipe_offset[s] <= pipe_offset[s-1];
        pipe_columns[s] <= pipe_columns[s-1];
      end
    end
  end

  assign data_valid = pipe_valid[ReadLatency-1];
  assign data_last = pipe_last[ReadLatency-1];
  assign lane_bytes = sweep_data[8*pipe_offset[ReadLatency-1] +: Lanes*8];
  assign hold_load = pipe_valid[ReadLatency] && pipe_last[ReadLatency];

  // Lanes past column 181 are left idle.
  always_comb begin
    for (int n = 0; n < Lanes; n++) begin
      lane_take[n] = data_valid && (4'(n) < pipe_columns[ReadLatency-1]);
    end
  end

  assert property (@(posedge gclk) disable iff (!rst_n) sweep_valid == data_valid);

  // SYNDROME LANES
  logic [127:0] hold_syndromes;
  logic         hold_zero;
  logic         hold_take;
  logic [Lanes-1:0] hold_shift;        // lanes that move down, the cycle after a take
  logic         hold_moving;

  po_syndrome #(
    .LANES(Lanes)
  ) u_po_syndrome (
    .clk           (gclk),
    .core_clk      (clk),
    .unit_enable   (unit_enable),
    .test_enable   (test_enable),
    .rst_n         (rst_n),
    .data_lanes    (lane_take),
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
      hold_waiting <= 1'b0;
      hold_shift <= '0;
      hold_moving <= 1'b0;
      last_in_flight <= 1'b0;
    end else begin
      for (int n = 0; n < Lanes; n++) begin
        hold_shift[n] <= hold_take && (8'(n + 1) < hold_columns);
      end
      hold_moving <= hold_take;
      if (sweep_issue && sweep_row_last) begin
        last_in_flight <= 1'b1;
      end else if (hold_load) begin
        last_in_flight <= 1'b0;
      end
      if (hold_load) begin
        hold_base <= pending_base;
        hold_columns <= pending_columns;
        hold_waiting <= 1'b1;
      end else if (hold_take) begin
        hold_base <= hold_base + 8'd1;
        hold_columns <= hold_columns - 8'd1;
        hold_waiting <= (hold_columns != 8'd1);
      end
    end
  end

  // SWEEP ISSUE OF THE NEXT CYCLE
  // The sweep request and the macros it reads are registered from the next values of the
  // sweep and hold registers, so the buffer arbitration and the read choice start from flops.
  logic       sweep_active_next;
  logic       sweep_row_last_next;
  logic       last_in_flight_next;
  logic       hold_waiting_next;
  logic       sweep_issue_next;

  assign sweep_active_next = block_start || (sweep_active && !sweep_final_issue);
  assign sweep_row_last_next = block_start ? 1'b0 : sweep_issue ? (sweep_row == 8'd206) : sweep_row_last;
  assign last_in_flight_next = (sweep_issue && sweep_row_last) || (last_in_flight && !hold_load);
  assign hold_waiting_next = hold_load ? 1'b1 : hold_take ? (hold_columns != 8'd1) : hold_waiting;
  assign sweep_issue_next = sweep_active_next && !(sweep_row_last_next && (hold_waiting_next || last_in_flight_next));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_issue <= 1'b0;
    end else begin
      sweep_issue <= sweep_issue_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_macros_busy <= 5'b00000;
    end else if (!sweep_issue_next) begin
      sweep_macros_busy <= 5'b00000;
    end else if (sweep_row_last_next) begin
      sweep_macros_busy <= next_group_macros_next;
    end else begin
      sweep_macros_busy <= {sweep_macros_next[1:0], sweep_macros_next[4:2]};
    end
  end

  sweep_issue_now: assert property (@(posedge gclk) disable iff (!rst_n)
    sweep_issue == (sweep_active && !(sweep_row_last && (hold_waiting || last_in_flight))));

  sweep_macros_busy_now: assert property (@(posedge gclk) disable iff (!rst_n)
    sweep_macros_busy == (!sweep_issue ? 5'b00000 : sweep_row_last ? next_group_macros : {sweep_macros[1:0], sweep_macros[4:2]}));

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

  // The hold bank shifts in the cycle after a take, so its enables leave flops. Lane 0 is
  // offered again only after that shift. With more than one pair, a column goes to the
  // first key equation that is free (see EXTRA PAIRS).
  assign key_valid = (setup_state == Ready) && hold_waiting && !hold_moving;

  if (Units == 1) begin : g_one_take
    assign hold_take = key_valid && key_ready;
  end

  po_key_equation #(
    .EARLY_EXIT(Lanes > 4)
  ) u_po_key_equation (
    .clk             (gclk),
    .core_clk        (clk),
    .unit_enable     (unit_enable),
    .test_enable     (test_enable),
    .rst_n           (rst_n),
    .gamma_clear     (gamma_clear),
    .gamma_step      (scan_take),
    .gamma_locator   (flag_locator),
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
    .core_clk         (clk),
    .unit_enable      (unit_enable),
    .test_enable      (test_enable),
    .rst_n            (rst_n),
    .slot_load        (scan_take),
    .slot_point       (flag_point),
    .slot_row         (flag_row),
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

  // CORRECTION QUEUE
  // Corrections with a zero value are dropped. The others wait here until a read can be
  // issued to a macro the sweep leaves free, in any order, so a correction stream that runs
  // in step with the sweep can't hold every read back.
  logic [Queue-1:0] queue_used;
  logic [7:0]  queue_row [Queue];
  logic [4:0]  queue_word [Queue];
  logic [2:0]  queue_byte [Queue];
  logic [7:0]  queue_value [Queue];
  logic [4:0]  queue_macros [Queue];   // macro of the word, one bit a macro
  logic [Queue-1:0] queue_hazard;
  logic [Queue-1:0] queue_hazard_now;
  logic [Queue-1:0] queue_hazard_held;  // queue_hazard_now of the last cycle
  logic [Queue-1:0] queue_same [Queue]; // entries that hold the same word
  logic [Queue-1:0] queue_candidate;
  logic        queue_space;
  logic [1:0]  queue_free;
  logic        correction_take;
  logic [1:0]  choice;
  logic        choice_valid;

  // READ REQUEST
  logic        read_valid;
  logic [1:0]  read_slot;
  logic [7:0]  read_row;
  logic [4:0]  read_word;
  logic [2:0]  read_byte;
  logic [7:0]  read_value;
  logic        read_issue;

  // READS AND WRITES IN FLIGHT
  logic [7:0]  entry_row [Depth];
  logic [4:0]  entry_word [Depth];
  logic [2:0]  entry_byte [Depth];
  logic [7:0]  entry_value [Depth];
  logic [7:0]  entry_data [Depth];     // byte as read
  logic [Depth-1:0] entry_used;
  logic [Depth-1:0] entry_filled;
  logic [2:0]  issue_pointer;
  logic [2:0]  data_pointer;
  logic [2:0]  write_pointer;
  logic [2:0]  data_pointer_next;
  logic [2:0]  data_byte;              // entry_byte[data_pointer], from a flop
  logic        ring_space;

  // WRITE REQUEST
  logic        write_valid;
  logic [7:0]  write_row;
  logic [4:0]  write_word;
  logic [2:0]  write_byte;
  logic [7:0]  write_data;
  logic        write_issue;
  logic        write_load;
  logic        head_ready;             // entry at write_pointer used and filled
  logic        head_ready_next;

  assign queue_space = !(&queue_used);

  if (Units == 1) begin : g_one_stream
    assign correction_pop = correction_valid && ((correction_value == 8'h00) || queue_space);
    assign correction_take = correction_valid && (correction_value != 8'h00) && queue_space;
  end

  always_comb begin
    queue_free = 2'd0;
    for (int q = Queue - 1; q >= 0; q--) begin
      if (!queue_used[q]) queue_free = 2'(q);
    end
  end

  // A read of a word with a write still queued would miss that write. The read request still
  // holds its queue entry, so its hazard comes from the registered word matches between
  // entries, and read_row, which also runs to the buffer's address decode, stays out of it.
  // The compares with the ring and the write request are registered. A word only enters the
  // ring or the write request from the read request, whose hazard counts in the cycle before,
  // so the registered hazard misses none. It clears one cycle late, and an entry loaded in
  // this cycle waits one cycle for its compares.
  always_comb begin
    for (int q = 0; q < Queue; q++) begin
      queue_hazard_now[q] = (read_valid && queue_same[q][read_slot])
                         || (write_valid && (write_row == queue_row[q]) && (write_word == queue_word[q]));
      for (int e = 0; e < Depth; e++) begin
        if (entry_used[e] && (entry_row[e] == queue_row[q]) && (entry_word[e] == queue_word[q])) begin
          queue_hazard_now[q] = 1'b1;
        end
      end
      queue_hazard[q] = queue_hazard_held[q] || (read_valid && queue_same[q][read_slot]);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_hazard_held <= '0;
    end else begin
      for (int q = 0; q < Queue; q++) begin
        queue_hazard_held[q] <= queue_hazard_now[q] || (correction_take && (queue_free == 2'(q)));
      end
    end
  end

  hazard_covered: assert property (@(posedge gclk) disable iff (!rst_n) (queue_hazard_now & queue_used & ~queue_hazard) == '0);

  // Two free entries now leave one free for the read of the next cycle.
  assign ring_space = !entry_used[issue_pointer] && !entry_used[issue_pointer + 3'd1];

  always_comb begin
    for (int q = 0; q < Queue; q++) begin
      queue_candidate[q] = queue_used[q] && !(read_valid && (read_slot == 2'(q)))
                        && !(|(sweep_macros_busy & queue_macros[q])) && !queue_hazard[q];
    end
    choice = 2'd0;
    for (int q = Queue - 1; q >= 0; q--) begin
      if (queue_candidate[q]) choice = 2'(q);
    end
  end

  assign choice_valid = ring_space && (|queue_candidate);

  if (Units == 1) begin : g_one_queue
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        for (int q = 0; q < Queue; q++) begin
          queue_row[q] <= 8'd0;
          queue_word[q] <= 5'd0;
          queue_byte[q] <= 3'd0;
          queue_value[q] <= 8'h00;
          queue_macros[q] <= 5'b00000;
          queue_same[q] <= '0;
        end
        queue_used <= '0;
      end else begin
        if (correction_take) begin
          for (int q = 0; q < Queue; q++) begin
            if (2'(q) != queue_free) begin
              queue_same[queue_free][q] <= queue_used[q] && (queue_row[q] == correction_row)
                                           && (queue_word[q] == correction_column[7:3]);
              queue_same[q][queue_free] <= queue_used[q] && (queue_row[q] == correction_row)
                                           && (queue_word[q] == correction_column[7:3]);
            end
          end
          queue_row[queue_free] <= correction_row;
          queue_word[queue_free] <= correction_column[7:3];
          queue_byte[queue_free] <= correction_column[2:0];
          queue_value[queue_free] <= correction_value;
          queue_macros[queue_free] <= 5'b00001 << word_macro(correction_row, correction_column[7:3]);
          queue_used[queue_free] <= 1'b1;
        end
        if (read_issue) begin
          queue_used[read_slot] <= 1'b0;
        end
      end
    end
  end

  // READ REQUEST
  // The request leaves a register. The grant only clears it or lets it be replaced.
  assign po_read_req = read_valid;
  assign po_read_row = read_row;
  assign po_read_word = read_word;
  assign read_issue = read_valid && po_read_grant;

  if (Units == 1) begin : g_one_read
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid <= 1'b0;
        read_slot <= 2'd0;
        read_row <= 8'd0;
        read_word <= 5'd0;
        read_byte <= 3'd0;
        read_value <= 8'h00;
      end else if (choice_valid) begin
        read_valid <= 1'b1;
        read_slot <= choice;
        read_row <= queue_row[choice];
        read_word <= queue_word[choice];
        read_byte <= queue_byte[choice];
        read_value <= queue_value[choice];
      end else if (read_issue) begin
        read_valid <= 1'b0;
      end
    end
  end

  // RING
  // An entry is loaded from the read request while it is free and taken into use on the grant.
  if (Units == 1) begin : g_one_ring
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        for (int e = 0; e < Depth; e++) begin
          entry_row[e] <= 8'd0;
          entry_word[e] <= 5'd0;
          entry_byte[e] <= 3'd0;
          entry_value[e] <= 8'h00;
          entry_data[e] <= 8'h00;
        end
        entry_used <= '0;
        entry_filled <= '0;
        issue_pointer <= 3'd0;
        data_pointer <= 3'd0;
        write_pointer <= 3'd0;
      end else begin
        if (read_valid) begin
          entry_row[issue_pointer] <= read_row;
          entry_word[issue_pointer] <= read_word;
          entry_byte[issue_pointer] <= read_byte;
          entry_value[issue_pointer] <= read_value;
        end
        if (read_issue) begin
          entry_used[issue_pointer] <= 1'b1;
          issue_pointer <= issue_pointer + 3'd1;
        end
        if (po_read_valid) begin
          entry_data[data_pointer] <= po_read_data[8*data_byte +: 8];
          entry_filled[data_pointer] <= 1'b1;
          data_pointer <= data_pointer_next;
        end
        if (write_load) begin
          entry_used[write_pointer] <= 1'b0;
          entry_filled[write_pointer] <= 1'b0;
          write_pointer <= write_pointer + 3'd1;
        end
      end
    end
  end

  // The byte select of the returning word comes from a copy of entry_byte[data_pointer], which
  // takes the read request's byte when that entry is loaded in the same cycle.
  assign data_pointer_next = data_pointer + 3'(po_read_valid);

  if (Units == 1) begin : g_one_byte
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        data_byte <= 3'd0;
      end else if (read_valid && (issue_pointer == data_pointer_next)) begin
        data_byte <= read_byte;
      end else begin
        data_byte <= entry_byte[data_pointer_next];
      end
    end

    assert property (@(posedge gclk) disable iff (!rst_n) data_byte == entry_byte[data_pointer]);
  end

  // WRITE REQUEST
  // The oldest filled entry moves to a register of its own, so the write leaves flops too.
  assign write_issue = write_valid && po_write_grant;
  assign write_load = head_ready && (!write_valid || po_write_grant);

  // The head entry's state is registered from its next value, so the grant only reaches the
  // final select. A filled entry is always in use.
  assign head_ready_next = write_load ? (entry_filled[write_pointer + 3'd1]
                                         || (po_read_valid && (data_pointer == write_pointer + 3'd1)))
                                      : (entry_filled[write_pointer]
                                         || (po_read_valid && (data_pointer == write_pointer)));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= head_ready_next;
    end
  end

  head_ready_now: assert property (@(posedge gclk) disable iff (!rst_n)
    head_ready == (entry_used[write_pointer] && entry_filled[write_pointer]));

  assign po_write_req = write_valid;
  assign po_write_row = write_row;
  assign po_write_word = write_word;
  if (Units == 1) begin : g_one_write
    assign po_write_data = {8{write_data}};
    assign po_write_mask = 8'h01 << write_byte;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
        write_row <= 8'd0;
        write_word <= 5'd0;
        write_byte <= 3'd0;
        write_data <= 8'h00;
      end else if (write_load) begin
        write_valid <= 1'b1;
        write_row <= entry_row[write_pointer];
        write_word <= entry_word[write_pointer];
        write_byte <= entry_byte[write_pointer];
        write_data <= entry_data[write_pointer] ^ entry_value[write_pointer];
      end else if (write_issue) begin
        write_valid <= 1'b0;
      end
    end
  end

  assert property (@(posedge gclk) disable iff (!rst_n) !read_valid || !entry_used[issue_pointer]);

  read_holds_entry: assert property (@(posedge gclk) disable iff (!rst_n)
    !read_valid || (queue_used[read_slot] && (queue_row[read_slot] == read_row) && (queue_word[read_slot] == read_word)));

  // COMPLETION AND STATUS
  logic [7:0] columns_finished;

  if (Units == 1) begin : g_one_finish
    assign decode_finish = (columns_finished == 8'(Columns)) && !correction_valid && (queue_used == '0) && (entry_used == '0) && !write_valid;
  end

  if (Units == 1) begin : g_one_status
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        columns_finished <= 8'd0;
        po_failed_columns <= 8'd0;
        decode_done <= 1'b0;
      end else begin
        decode_done <= (setup_state == Ready) && decode_finish;
        if (block_start) begin
          columns_finished <= 8'd0;
        end else if (column_finished) begin
          columns_finished <= columns_finished + 8'd1;
        end
        if (block_start) begin
          po_failed_columns <= 8'd0;
        end else if (column_failed) begin
          po_failed_columns <= po_failed_columns + 8'd1;
        end
      end
    end
  end

  assign po_erasure_rows = flag_count;
  assign po_busy = busy;

  // EXTRA PAIRS
  // Above eight lanes a column has less than 26 cycles, too few for one pair with margin, so
  // a second key equation and Chien pair shares the hold bank. The corrections then go back
  // a word at a time, with the queue, read request, ring and write carrying eight bytes and
  // a byte mask. Where one pair and several differ, the one-pair logic above stays as it
  // was in a g_one_* block, and its form for several pairs is here.
  if (Units > 1) begin : g_units
    localparam int UnitBits = $clog2(Units);

    logic [Units-1:0]    unit_ready;
    logic [Units-1:0]    unit_idle;
    logic [Units-1:0]    unit_finished;
    logic [Units-1:0]    unit_failed;
    logic [Units-1:0]    unit_valid;
    logic [7:0]          unit_row [Units];
    logic [7:0]          unit_column [Units];
    logic [7:0]          unit_value [Units];
    logic [Units-1:0]    unit_pop;
    logic [UnitBits-1:0] pick;                 // unit whose correction goes next
    logic                merged_valid;
    logic [7:0]          merged_row;
    logic [7:0]          merged_column;
    logic                merged_pop;
    logic [1:0]          finished_owed [Units]; // finishes not yet counted
    logic [1:0]          failed_owed [Units];
    logic [Units-1:0]    owed;
    logic [UnitBits-1:0] pass;                 // unit whose finish is counted next
    logic                merged_finished;
    logic                merged_failed;

    assign unit_ready[0] = key_ready;
    assign unit_idle[0] = chien_idle;
    assign unit_finished[0] = column_finished;
    assign unit_failed[0] = column_failed;
    assign unit_valid[0] = correction_valid;
    assign unit_row[0] = correction_row;
    assign unit_column[0] = correction_column;
    assign unit_value[0] = correction_value;
    assign correction_pop = unit_pop[0];

    // COLUMN DISPATCH
    // A pair takes the column only while every pair before it is busy.
    assign hold_take = key_valid && (|unit_ready);

    // PAIRS
    // Each pair builds its own erasure locator and block slots from the same block terms, in
    // the same cycles, so every Chien unit leaves its constants together.
    for (genvar u = 1; u < Units; u++) begin : g_unit
      logic         offer;
      logic         result_valid;
      logic [7:0]   result_index;
      logic [1:0]   result_mode;
      logic [127:0] result_omega;
      logic [135:0] result_psi;
      logic [4:0]   result_degree;
      logic         result_ready;

      assign offer = key_valid && !(|unit_ready[u-1:0]);

      po_key_equation #(
        .EARLY_EXIT(1'b1)
      ) u_po_key_equation (
        .clk             (gclk),
        .core_clk        (clk),
        .unit_enable     (unit_enable),
        .test_enable     (test_enable),
        .rst_n           (rst_n),
        .gamma_clear     (gamma_clear),
        .gamma_step      (scan_take),
        .gamma_locator   (flag_locator),
        .erasure_count   (erasure_count),
        .gamma           (),
        .column_valid    (offer),
        .column_index    (hold_base),
        .column_syndromes(hold_syndromes),
        .column_zero     (hold_zero),
        .column_ready    (unit_ready[u]),
        .result_valid    (result_valid),
        .result_index    (result_index),
        .result_mode     (result_mode),
        .result_omega    (result_omega),
        .result_psi      (result_psi),
        .result_degree   (result_degree),
        .result_ready    (result_ready)
      );

      po_chien_forney #(
        .LANES(Lanes)
      ) u_po_chien_forney (
        .clk              (gclk),
        .core_clk         (clk),
        .unit_enable      (unit_enable),
        .test_enable      (test_enable),
        .rst_n            (rst_n),
        .slot_load        (scan_take),
        .slot_point       (flag_point),
        .slot_row         (flag_row),
        .constants_start  (constants_start),
        .gamma            (gamma),
        .erasure_count    (erasure_count),
        .idle             (unit_idle[u]),
        .column_valid     (result_valid),
        .column_index     (result_index),
        .column_mode      (result_mode),
        .column_omega     (result_omega),
        .column_psi       (result_psi),
        .column_degree    (result_degree),
        .column_ready     (result_ready),
        .column_finished  (unit_finished[u]),
        .column_failed    (unit_failed[u]),
        .correction_valid (unit_valid[u]),
        .correction_row   (unit_row[u]),
        .correction_column(unit_column[u]),
        .correction_value (unit_value[u]),
        .correction_pop   (unit_pop[u])
      );
    end

    units_idle_together: assert property (@(posedge gclk) disable iff (!rst_n)
      setup_state != ConstantsWait || unit_idle == '0 || (&unit_idle));

    // CORRECTION MERGE
    // A pair sends the corrections of an erasure column from the highest row down. The pair
    // with the higher row goes first, which brings the pairs into step within a few rows, and
    // a pair with a correction to the same row and word goes along in the same queue entry
    // under a byte mask. One write then carries the corrections of neighbouring columns, as
    // one byte a write is too slow for twelve lanes and sixteen flagged rows. Corrections of
    // different columns never share a byte, so the queue can take them in any order.
    logic [Units-1:0]    joined;               // pairs whose correction goes with the pick
    logic [7:0]          merged_mask;
    logic [63:0]         merged_bytes;

    always_comb begin
      pick = '0;
      for (int u = 1; u < Units; u++) begin
        if (unit_valid[u] && (!unit_valid[pick] || (unit_row[u] > unit_row[pick]))) pick = UnitBits'(u);
      end
    end

    assign merged_valid = |unit_valid;
    assign merged_row = unit_row[pick];
    assign merged_column = unit_column[pick];

    always_comb begin
      merged_mask = 8'h00;
      merged_bytes = 64'd0;
      for (int u = 0; u < Units; u++) begin
        joined[u] = unit_valid[u] && (unit_row[u] == merged_row) && (unit_column[u][7:3] == merged_column[7:3]);
        if (joined[u] && (unit_value[u] != 8'h00)) begin
          merged_mask[unit_column[u][2:0]] = 1'b1;
          merged_bytes[8*unit_column[u][2:0] +: 8] = unit_value[u];
        end
      end
    end

    // QUEUE JOIN
    // A correction to a word that already waits in the queue is added to that entry, unless
    // the entry sits in the read request. An entry chosen for the read in this cycle takes
    // the correction into the read request as well.
    logic [Queue-1:0] queue_join;
    logic             join_valid;

    // Two entries can hold the same word once a read request has been replaced, so only the
    // first match takes the correction, to avoid applying it twice.
    always_comb begin
      queue_join = '0;
      for (int q = Queue - 1; q >= 0; q--) begin
        if (queue_used[q] && !(read_valid && (read_slot == 2'(q)))
            && (queue_row[q] == merged_row) && (queue_word[q] == merged_column[7:3])) begin
          queue_join = Queue'(1) << q;
        end
      end
    end

    assign join_valid = merged_valid && (merged_mask != 8'h00) && (|queue_join);

    // Zero corrections are popped without an entry.
    assign merged_pop = merged_valid && ((merged_mask == 8'h00) || queue_space || (|queue_join));
    assign correction_take = merged_valid && (merged_mask != 8'h00) && queue_space && !(|queue_join);

    for (genvar u = 0; u < Units; u++) begin : g_pop
      assign unit_pop[u] = merged_pop && joined[u];
    end

    // WIDE QUEUE
    logic [7:0]  queue_mask [Queue];
    logic [63:0] queue_bytes [Queue];

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        for (int q = 0; q < Queue; q++) begin
          queue_row[q] <= 8'd0;
          queue_word[q] <= 5'd0;
          queue_mask[q] <= 8'h00;
          queue_bytes[q] <= 64'd0;
          queue_macros[q] <= 5'b00000;
          queue_same[q] <= '0;
        end
        queue_used <= '0;
      end else begin
        if (correction_take) begin
          for (int q = 0; q < Queue; q++) begin
            if (2'(q) != queue_free) begin
              queue_same[queue_free][q] <= queue_used[q] && (queue_row[q] == merged_row)
                                           && (queue_word[q] == merged_column[7:3]);
              queue_same[q][queue_free] <= queue_used[q] && (queue_row[q] == merged_row)
                                           && (queue_word[q] == merged_column[7:3]);
            end
          end
          queue_row[queue_free] <= merged_row;
          queue_word[queue_free] <= merged_column[7:3];
          queue_mask[queue_free] <= merged_mask;
          queue_bytes[queue_free] <= merged_bytes;
          queue_macros[queue_free] <= 5'b00001 << word_macro(merged_row, merged_column[7:3]);
          queue_used[queue_free] <= 1'b1;
        end
        if (join_valid) begin
          for (int q = 0; q < Queue; q++) begin
            if (queue_join[q]) begin
              queue_mask[q] <= queue_mask[q] | merged_mask;
              queue_bytes[q] <= queue_bytes[q] | merged_bytes;
            end
          end
        end
        if (read_issue) begin
          queue_used[read_slot] <= 1'b0;
        end
      end
    end

    // WIDE READ REQUEST
    logic [7:0]  read_mask;
    logic [63:0] read_bytes;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid <= 1'b0;
        read_slot <= 2'd0;
        read_row <= 8'd0;
        read_word <= 5'd0;
        read_mask <= 8'h00;
        read_bytes <= 64'd0;
      end else if (choice_valid) begin
        read_valid <= 1'b1;
        read_slot <= choice;
        read_row <= queue_row[choice];
        read_word <= queue_word[choice];
        read_mask <= queue_mask[choice] | (join_valid && queue_join[choice] ? merged_mask : 8'h00);
        read_bytes <= queue_bytes[choice] | (join_valid && queue_join[choice] ? merged_bytes : 64'd0);
      end else if (read_issue) begin
        read_valid <= 1'b0;
      end
    end

    // WIDE RING
    // The word read back is added into the entry's correction bytes as it arrives, so the
    // entry holds the word to write from then on.
    logic [7:0]  entry_mask [Depth];
    logic [63:0] entry_bytes [Depth];

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        for (int e = 0; e < Depth; e++) begin
          entry_row[e] <= 8'd0;
          entry_word[e] <= 5'd0;
          entry_mask[e] <= 8'h00;
          entry_bytes[e] <= 64'd0;
        end
        entry_used <= '0;
        entry_filled <= '0;
        issue_pointer <= 3'd0;
        data_pointer <= 3'd0;
        write_pointer <= 3'd0;
      end else begin
        if (read_valid) begin
          entry_row[issue_pointer] <= read_row;
          entry_word[issue_pointer] <= read_word;
          entry_mask[issue_pointer] <= read_mask;
          entry_bytes[issue_pointer] <= read_bytes;
        end
        if (read_issue) begin
          entry_used[issue_pointer] <= 1'b1;
          issue_pointer <= issue_pointer + 3'd1;
        end
        if (po_read_valid) begin
          entry_bytes[data_pointer] <= entry_bytes[data_pointer] ^ po_read_data;
          entry_filled[data_pointer] <= 1'b1;
          data_pointer <= data_pointer_next;
        end
        if (write_load) begin
          entry_used[write_pointer] <= 1'b0;
          entry_filled[write_pointer] <= 1'b0;
          write_pointer <= write_pointer + 3'd1;
        end
      end
    end

    // WIDE WRITE REQUEST
    logic [7:0]  write_mask;
    logic [63:0] write_bytes;

    assign po_write_data = write_bytes;
    assign po_write_mask = write_mask;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
        write_row <= 8'd0;
        write_word <= 5'd0;
        write_mask <= 8'h00;
        write_bytes <= 64'd0;
      end else if (write_load) begin
        write_valid <= 1'b1;
        write_row <= entry_row[write_pointer];
        write_word <= entry_word[write_pointer];
        write_mask <= entry_mask[write_pointer];
        write_bytes <= entry_bytes[write_pointer];
      end else if (write_issue) begin
        write_valid <= 1'b0;
      end
    end

    // COLUMN STATUS MERGE
    // Two pairs can finish a column in the same cycle, so each pair's finishes and failures
    // are held here and counted one a cycle. A failure is counted with a finish of its pair.
    always_comb begin
      pass = '0;
      for (int u = Units - 1; u >= 0; u--) begin
        owed[u] = (finished_owed[u] != 2'd0);
        if (owed[u]) pass = UnitBits'(u);
      end
    end

    assign merged_finished = |owed;
    assign merged_failed = merged_finished && (failed_owed[pass] != 2'd0);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        for (int u = 0; u < Units; u++) begin
          finished_owed[u] <= 2'd0;
          failed_owed[u] <= 2'd0;
        end
      end else begin
        for (int u = 0; u < Units; u++) begin
          finished_owed[u] <= finished_owed[u] + 2'(unit_finished[u])
                              - 2'(merged_finished && (pass == UnitBits'(u)));
          failed_owed[u] <= failed_owed[u] + 2'(unit_failed[u])
                            - 2'(merged_failed && (pass == UnitBits'(u)));
        end
      end
    end

    for (genvar u = 0; u < Units; u++) begin : g_owed
      owed_room: assert property (@(posedge gclk) disable iff (!rst_n)
        !(unit_finished[u] && (finished_owed[u] == 2'd3)));
      failed_with_finish: assert property (@(posedge gclk) disable iff (!rst_n)
        failed_owed[u] <= finished_owed[u]);
    end

    assign decode_finish = (columns_finished == 8'(Columns)) && !merged_valid && (queue_used == '0) && (entry_used == '0) && !write_valid;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        columns_finished <= 8'd0;
        po_failed_columns <= 8'd0;
        decode_done <= 1'b0;
      end else begin
        decode_done <= (setup_state == Ready) && decode_finish;
        if (block_start) begin
          columns_finished <= 8'd0;
        end else if (merged_finished) begin
          columns_finished <= columns_finished + 8'd1;
        end
        if (block_start) begin
          po_failed_columns <= 8'd0;
        end else if (merged_failed) begin
          po_failed_columns <= po_failed_columns + 8'd1;
        end
      end
    end
  end

endmodule
