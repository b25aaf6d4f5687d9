// Ping-pong ECC block buffers with role control, word placement, arbitration and bank multiplexers.
module ecc_buffer
  import bolus_buffer_pkg::*;
#(
  parameter int PO_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,              // read_rst_n
  input  logic         bist_rst_n,         // rst_core_n, for the SRAM wrappers
  input  logic         test_enable,

  // BLOCK ROLES
  output logic         fill_available,
  input  logic         fill_start,
  output logic         fill_select,
  input  logic         fill_done,
  output logic         decode_start,
  output logic         decode_select,
  input  logic         decode_done,
  output logic         drain_start,
  input  logic         drain_done,
  output logic [15:0]  block_sequence,

  // BLOCK STATUS
  input  logic         block_dropped,
  input  logic         overrun_clear,
  output logic         overrun,
  output logic [15:0]  dropped_blocks,
  output logic         decode_busy,
  output logic         drain_busy,
  output logic [15:0]  drain_sequence,

  // ERASURE FLAGS
  input  logic         flag_set,
  input  logic [7:0]   flag_row,
  output logic [207:0] decode_flags,

  // FILL BUFFER CLIENTS
  input  logic         fill_write_req,
  input  logic [7:0]   fill_write_row,
  input  logic [4:0]   fill_write_word,
  input  logic [63:0]  fill_write_data,
  input  logic [7:0]   fill_write_mask,
  input  logic         pi_read_req,
  input  logic [7:0]   pi_read_row,
  input  logic [4:0]   pi_read_word,
  output logic         pi_read_grant,
  input  logic         pi_write_req,
  input  logic [7:0]   pi_write_row,
  input  logic [4:0]   pi_write_word,
  input  logic [63:0]  pi_write_data,
  input  logic [7:0]   pi_write_mask,
  output logic         pi_write_grant,
  output logic [63:0]  pi_read_data,
  output logic         pi_read_valid,

  // DECODE BUFFER CLIENTS
  input  logic         sweep_req,
  input  logic [7:0]   sweep_row,
  input  logic [4:0]   sweep_word,
  input  logic [1:0]   sweep_count,
  output logic [191:0] sweep_data,
  output logic         sweep_valid,
  input  logic         po_write_req,
  input  logic [7:0]   po_write_row,
  input  logic [4:0]   po_write_word,
  input  logic [63:0]  po_write_data,
  input  logic [7:0]   po_write_mask,
  output logic         po_write_grant,
  input  logic         po_read_req,
  input  logic [7:0]   po_read_row,
  input  logic [4:0]   po_read_word,
  output logic         po_read_grant,
  output logic [63:0]  po_read_data,
  output logic         po_read_valid,
  input  logic         drain_read_req,
  input  logic [7:0]   drain_read_row,
  input  logic [4:0]   drain_read_word,
  output logic         drain_read_grant,
  output logic [63:0]  drain_read_data,
  output logic         drain_read_valid,

  // MBIST
  input  logic         bist_enable,
  input  logic [3:0]   bist_macro,         // 0..4 buffer 0, 5..9 buffer 1, others none
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [9:0]   bist_address,
  input  logic         bist_background,
  input  logic         bist_expect,
  input  logic         bist_compare,
  input  logic         bist_clear,
  output logic [9:0]   bist_fail
);

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    FILLING  = 3'd1,
    FULL     = 3'd2,
    DECODING = 3'd3,
    DRAINING = 3'd4
  } role_t;

  function automatic logic [4:0] macro_onehot(input logic [2:0] macro);
    return 5'b00001 << macro;
  endfunction

  function automatic logic [9:0] source_onehot(input logic buffer, input logic [2:0] macro);
    return buffer ? {macro_onehot(macro), 5'b00000} : {5'b00000, macro_onehot(macro)};
  endfunction

  // Address of a word as the base of its row group and the offset in it, added one cycle later.
  function automatic logic [14:0] address_parts(input logic [7:0] row, input logic [4:0] word);
    logic [12:0] row_part;
    logic [7:0] offset;
    row_part = ROW_ROM[13*row +: 13];
    offset = OFFSET_ROM[8*{row_part[2:0], word} +: 8];
    return {row_part[12:3], offset[7:3]};
  endfunction

  function automatic logic [2:0] macro_step(input logic [2:0] macro, input logic [1:0] step);
    logic [3:0] sum;
    sum = 4'(macro) + 4'(step);
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : 3'(sum);
  endfunction

  logic gclk;
  logic unit_enable;

  // ROLE STATE
  role_t        role [2];
  role_t        role_next [2];
  logic         pi_select;
  logic         pi_select_next;
  logic         fill_select_next;
  logic         decode_select_next;
  logic         fill_active;
  logic         pi_active;
  logic         decode_active;         // a buffer decodes or drains, always decode_select
  logic         fill_accept;
  logic         fill_refused;
  logic         new_buffer;
  logic         decode_candidate;
  logic         decode_ready;
  logic         decode_finish;
  logic         drain_finish;
  logic [15:0]  sequence_counter;
  logic [1:0]   drop_step;
  logic [15:0]  block_number [2];
  logic [207:0] erasure_flags [2];
  logic         flag_pending;
  logic [1:0]   flags_clear;           // one bit a buffer
  logic         flags_select;
  logic         flag_pending_buffer;
  logic [7:0]   flag_pending_row;

  // REQUEST DECODE
  logic [2:0] fill_write_macro;
  logic [9:0] fill_write_address;
  logic [2:0] pi_read_macro;
  logic [14:0] pi_read_parts;
  logic [2:0] pi_write_macro;
  logic [14:0] pi_write_parts;
  logic [2:0] sweep_macro;
  logic [9:0] sweep_address;
  logic [2:0] po_write_macro;
  logic [14:0] po_write_parts;
  logic [2:0] po_read_macro;
  logic [14:0] po_read_parts;
  logic [2:0] drain_read_macro;
  logic [14:0] drain_read_parts;

  logic [4:0] sweep_first;
  logic [4:0] sweep_hit;
  logic [4:0] sweep_step;

  // DECODE REQUEST STAGE
  logic        sweep_stage_valid;
  logic [9:0]  sweep_stage_hit;        // index 5 * buffer + macro
  logic [4:0]  sweep_stage_step;       // macros that take the next address
  logic [2:0]  sweep_stage_macro;
  logic [9:0]  sweep_stage_address;
  logic [9:0]  sweep_stage_address_next;
  logic        po_write_slot_valid;
  logic [9:0]  po_write_slot_hit;
  logic [14:0] po_write_slot_parts;
  logic [9:0]  po_write_slot_address;
  logic [63:0] po_write_slot_data;
  logic [7:0]  po_write_slot_mask;
  logic        po_write_leave;
  logic        po_write_open;
  logic        po_write_blocked;       // slot holds a request that loses its macro
  logic        po_read_slot_valid;
  logic [9:0]  po_read_slot_hit;
  logic [2:0]  po_read_slot_macro;
  logic [14:0] po_read_slot_parts;
  logic [9:0]  po_read_slot_address;
  logic        po_read_leave;
  logic        po_read_open;
  logic        po_read_blocked;
  logic        drain_stage_valid;
  logic [9:0]  drain_stage_hit;
  logic [2:0]  drain_stage_macro;
  logic [14:0] drain_stage_parts;
  logic [9:0]  drain_stage_address;

  // FILL REQUEST STAGE
  // Hits carry the buffer, index 5 * buffer + macro.
  logic [1:0]  fill_stage_buffer;      // one bit a buffer
  logic [9:0]  fill_stage_hit;
  logic [9:0]  fill_stage_address;
  logic [63:0] fill_stage_data;
  logic [7:0]  fill_stage_mask;
  logic        pi_write_slot_valid;
  logic [1:0]  pi_write_slot_buffer;
  logic [9:0]  pi_write_slot_hit;
  logic [14:0] pi_write_slot_parts;
  logic [9:0]  pi_write_slot_address;
  logic [63:0] pi_write_slot_data;
  logic [7:0]  pi_write_slot_mask;
  logic        pi_write_leave;
  logic        pi_write_open;
  logic        pi_read_slot_valid;
  logic        pi_read_slot_buffer;
  logic [9:0]  pi_read_slot_hit;
  logic [2:0]  pi_read_slot_macro;
  logic [14:0] pi_read_slot_parts;
  logic [9:0]  pi_read_slot_address;
  logic        pi_read_leave;
  logic        pi_read_open;

  // GRANTS, INDEX 5 * BUFFER + MACRO
  logic [9:0] grant_sweep;
  logic [9:0] grant_po_write;
  logic [9:0] grant_po_read;
  logic [9:0] grant_drain_read;
  logic [9:0] grant_fill_write;
  logic [9:0] grant_pi_read;
  logic [9:0] grant_pi_write;
  logic       decode_request;
  logic [1:0] write_request;

  // MACRO PORTS
  logic [9:0]  macro_men;
  logic [9:0]  macro_wen;
  logic [9:0]  macro_ren;
  logic [9:0]  macro_address [10];
  logic [63:0] write_data [2];
  logic [7:0]  write_mask [2];
  logic [9:0]  request_men;
  logic [9:0]  request_wen;
  logic [9:0]  request_ren;
  logic [9:0]  request_address [10];
  logic [63:0] request_data [2];
  logic [7:0]  request_mask [2];
  logic [9:0][63:0] read_register;
  logic [9:0]  macro_bist_en;
  logic [9:0]  macro_bist_men;
  logic [9:0]  macro_bist_compare;

  // READ PIPELINE
  logic       sweep_request_valid;
  logic       sweep_request_buffer;
  logic [2:0] sweep_request_macro;
  logic       po_read_request_valid;
  logic       po_read_request_buffer;
  logic [2:0] po_read_request_macro;
  logic       drain_read_request_valid;
  logic       drain_read_request_buffer;
  logic [2:0] drain_read_request_macro;
  logic       pi_read_request_valid;
  logic       pi_read_request_buffer;
  logic [2:0] pi_read_request_macro;
  logic       sweep_tag_valid;
  logic       sweep_tag_buffer;
  logic [2:0] sweep_tag_macro;
  logic       po_read_tag_valid;
  logic       po_read_tag_buffer;
  logic [2:0] po_read_tag_macro;
  logic       drain_read_tag_valid;
  logic       drain_read_tag_buffer;
  logic [2:0] drain_read_tag_macro;
  logic       pi_read_tag_valid;
  logic       pi_read_tag_buffer;
  logic [2:0] pi_read_tag_macro;
  logic       sweep_select_valid;
  logic [9:0] sweep_select [3];
  logic [9:0] po_read_select;
  logic [9:0] drain_read_select;
  logic [9:0] pi_read_select;
  logic       pipeline_busy;

  function automatic logic [63:0] bank_mux(input logic [9:0] select, input logic [9:0][63:0] data);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < 10; i++) begin
      value = value | ({64{select[i]}} & data[i]);
    end
    return value;
  endfunction

  // CLOCK GATE
  assign pipeline_busy = (|request_men)
                      || sweep_stage_valid || po_write_slot_valid || po_read_slot_valid || drain_stage_valid
                      || (|fill_stage_buffer) || pi_write_slot_valid || pi_read_slot_valid
                      || sweep_request_valid || po_read_request_valid || drain_read_request_valid || pi_read_request_valid
                      || sweep_tag_valid || po_read_tag_valid || drain_read_tag_valid || pi_read_tag_valid
                      || sweep_select_valid || (|po_read_select) || (|drain_read_select) || (|pi_read_select)
                      || sweep_valid || po_read_valid || drain_read_valid || pi_read_valid;

  assign unit_enable = fill_write_req || pi_read_req || pi_write_req
                    || sweep_req || po_write_req || po_read_req || drain_read_req
                    || fill_start || fill_done || decode_done || drain_done || flag_set || flag_pending || (|flags_clear)
                    || (|drop_step)
                    || block_dropped || overrun_clear
                    || decode_ready || decode_start || drain_start
                    || pipeline_busy;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(test_enable),
    .gated_clk  (gclk)
  );

  // TARGET BUFFERS
  // Fill writes go to the newest buffer in filling. PI read-modify-write and the erasure flags go
  // to the oldest one, because the last row of a block is corrected after the next block has
  // started to fill.
  assign fill_active = (role[fill_select] == FILLING);
  assign pi_active = (role[pi_select] == FILLING);

  // ROLE SEQUENCE
  assign fill_available = ((role[0] == FREE) || (role[1] == FREE)) && !bist_enable;
  assign fill_accept = fill_start && fill_available;
  assign fill_refused = fill_start && !fill_available;
  assign new_buffer = (role[0] != FREE);

  assign decode_candidate = (role[0] != FULL);
  assign decode_ready = (role[decode_candidate] == FULL)
                     && (role[0] != DECODING) && (role[0] != DRAINING)
                     && (role[1] != DECODING) && (role[1] != DRAINING);
  // At most one buffer decodes or drains, so the role alone tells which one finishes, and
  // decode_select with its wide fanout stays out of the role update.
  assign decode_finish = decode_done && decode_busy;
  assign drain_finish = drain_done && drain_busy;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      role_next[b] = role[b];
      if (fill_accept && (new_buffer == 1'(b))) begin
        role_next[b] = FILLING;
      end
      if (fill_done && pi_active && (pi_select == 1'(b))) begin
        role_next[b] = FULL;
      end
      if (decode_ready && (decode_candidate == 1'(b))) begin
        role_next[b] = DECODING;
      end
      if (decode_done && (role[b] == DECODING)) begin
        role_next[b] = DRAINING;
      end
      if (drain_done && (role[b] == DRAINING)) begin
        role_next[b] = FREE;
      end
    end
  end

  // The PI buffer stays while it fills, and otherwise follows the fill buffer.
  assign fill_select_next = fill_accept ? new_buffer : fill_select;
  assign decode_select_next = decode_ready ? decode_candidate : decode_select;
  assign pi_select_next = (pi_active ? !fill_done : (fill_accept && (new_buffer == pi_select))) ? pi_select
                                                                                                : fill_select_next;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      role[0] <= FREE;
      role[1] <= FREE;
      fill_select <= 1'b0;
      pi_select <= 1'b0;
      decode_select <= 1'b0;
      decode_active <= 1'b0;
      decode_start <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      role[0] <= role_next[0];
      role[1] <= role_next[1];
      fill_select <= fill_select_next;
      pi_select <= pi_select_next;
      decode_select <= decode_select_next;
      decode_active <= decode_ready || (decode_active && !drain_finish);
      decode_start <= decode_ready;
      drain_start <= decode_finish;
    end
  end

  assign decode_busy = (role[0] == DECODING) || (role[1] == DECODING);
  assign drain_busy = (role[0] == DRAINING) || (role[1] == DRAINING);

  // BLOCK NUMBERS
  // The dropped-block count takes its step one cycle late, to keep the role decode out of its
  // adder.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_counter <= '0;
      drop_step <= '0;
      dropped_blocks <= '0;
      block_number[0] <= '0;
      block_number[1] <= '0;
      drain_sequence <= '0;
    end else begin
      sequence_counter <= sequence_counter + 16'(fill_start) + 16'(block_dropped);
      drop_step <= 2'(fill_refused) + 2'(block_dropped);
      dropped_blocks <= dropped_blocks + 16'(drop_step);
      if (fill_accept) begin
        block_number[new_buffer] <= sequence_counter;
      end
      if (decode_finish) begin
        drain_sequence <= block_number[decode_select];
      end
    end
  end

  assign block_sequence = block_number[decode_select];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (fill_refused || block_dropped) begin
      overrun <= 1'b1;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end
  end

  // ERASURE FLAGS
  // A flag request is registered first, because the row decode fans out to all 416 flags.
  // It keeps its target buffer, so a flag that arrives with fill_done still lands in the
  // block it belongs to. The clear of a new block's flags is registered too. No flag can
  // reach that buffer before the clear, because a flag takes the PI buffer of its own cycle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flag_pending <= 1'b0;
      flag_pending_buffer <= 1'b0;
      flag_pending_row <= '0;
      flags_clear <= '0;
    end else begin
      flag_pending <= flag_set && pi_active && (flag_row < 8'(ROWS));
      flag_pending_buffer <= pi_select;
      flag_pending_row <= flag_row;
      flags_clear <= fill_accept ? {new_buffer, !new_buffer} : 2'b00;
    end
  end

  // Each buffer's flags have a gate of their own on the free clock, open only for a clear or a
  // set of that buffer, so the bank takes its next value in every clocked cycle.
  for (genvar b = 0; b < 2; b++) begin : gen_flags
    logic flags_enable;
    logic flags_clk;

    assign flags_enable = unit_enable && (flags_clear[b] || (flag_pending && (flag_pending_buffer == 1'(b))));

    clock_gate u_flags_gate (
      .clk        (clk),
      .enable     (flags_enable),
      .test_enable(test_enable),
      .gated_clk  (flags_clk)
    );

    always_ff @(posedge flags_clk or negedge rst_n) begin
      if (!rst_n) begin
        erasure_flags[b] <= '0;
      end else begin
        erasure_flags[b] <= flags_clear[b] ? '0 : (erasure_flags[b] | (208'(1) << flag_pending_row));
      end
    end

    flags_load: assert property (@(posedge clk) disable iff (!rst_n)
      flags_enable == (flags_clear[b] || (flag_pending && (flag_pending_buffer == 1'(b)))));
  end

  // The flags select comes from the role of buffer 1 instead of decode_select, to keep 208
  // loads off that register. The two agree while a buffer decodes or drains.
  assign flags_select = (role[1] == DECODING) || (role[1] == DRAINING);
  assign decode_flags = flags_select ? erasure_flags[1] : erasure_flags[0];

  // REQUEST DECODE
  assign fill_write_macro = word_macro(fill_write_row, fill_write_word);
  assign fill_write_address = word_address(fill_write_row, fill_write_word);
  assign pi_read_macro = word_macro(pi_read_row, pi_read_word);
  assign pi_read_parts = address_parts(pi_read_row, pi_read_word);
  assign pi_write_macro = word_macro(pi_write_row, pi_write_word);
  assign pi_write_parts = address_parts(pi_write_row, pi_write_word);
  assign sweep_macro = word_macro(sweep_row, sweep_word);
  assign sweep_address = word_address(sweep_row, sweep_word);
  assign po_write_macro = word_macro(po_write_row, po_write_word);
  assign po_write_parts = address_parts(po_write_row, po_write_word);
  assign po_read_macro = word_macro(po_read_row, po_read_word);
  assign po_read_parts = address_parts(po_read_row, po_read_word);
  assign drain_read_macro = word_macro(drain_read_row, drain_read_word);
  assign drain_read_parts = address_parts(drain_read_row, drain_read_word);

  // MACRO HITS
  // Sweep words after the first sit in the following macros, wrapping from 4 to 0 with the
  // address one higher.
  assign sweep_first = macro_onehot(sweep_macro);

  always_comb begin
    sweep_hit = '0;
    if (sweep_req && decode_active) begin
      sweep_hit = sweep_first;
      if (sweep_count >= 2'd2) begin
        sweep_hit = sweep_hit | {sweep_first[3:0], sweep_first[4]};
      end
      if (sweep_count == 2'd3) begin
        sweep_hit = sweep_hit | {sweep_first[2:0], sweep_first[4:3]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      sweep_step[k] = 3'(k) < sweep_macro;
    end
  end

  // DECODE GRANTS
  // Sweep, PO and drain requests are decoded into a stage of registers and arbitrated in the
  // next cycle, so no grant waits for the address map. The sweep is never refused. A PO read
  // or write is granted when its slot is free or leaves in this cycle, which depends on flops
  // only, and it waits in the slot while it loses a macro. A drain read waits for a cycle
  // without any sweep or PO request and with both slots empty, so its stage never loses.
  assign decode_request = sweep_req || po_read_req || po_write_req || po_read_slot_valid || po_write_slot_valid;

  assign po_write_grant = po_write_req && decode_active && po_write_open;
  assign po_read_grant = po_read_req && decode_active && po_read_open;
  assign drain_read_grant = drain_read_req && decode_active && !decode_request;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_stage_valid <= 1'b0;
      sweep_stage_hit <= '0;
      sweep_stage_step <= '0;
      sweep_stage_macro <= '0;
      sweep_stage_address <= '0;
      drain_stage_valid <= 1'b0;
      drain_stage_hit <= '0;
      drain_stage_macro <= '0;
      drain_stage_parts <= '0;
    end else begin
      sweep_stage_valid <= sweep_req && decode_active;
      sweep_stage_hit <= decode_select ? {sweep_hit, 5'b00000} : {5'b00000, sweep_hit};
      drain_stage_valid <= drain_read_grant;
      drain_stage_hit <= drain_read_grant ? source_onehot(decode_select, drain_read_macro) : '0;
      if (sweep_req) begin
        sweep_stage_step <= sweep_step;
        sweep_stage_macro <= sweep_macro;
        sweep_stage_address <= sweep_address;
      end
      if (drain_read_req) begin
        drain_stage_macro <= drain_read_macro;
        drain_stage_parts <= drain_read_parts;
      end
    end
  end

  assign sweep_stage_address_next = sweep_stage_address + 10'd1;
  assign drain_stage_address = drain_stage_parts[14:5] + 10'(drain_stage_parts[4:0]);

  // PO SLOTS
  // A write goes ahead of a read in the same macro. The corrector reads a word only after
  // the write of its last correction has been granted, so the older write must not be
  // overtaken by a read that arrives while it still waits in its slot. The slots keep the
  // two parts of the word address, so the row decode and the adder fall in different cycles.
  assign po_write_slot_address = po_write_slot_parts[14:5] + 10'(po_write_slot_parts[4:0]);
  assign po_read_slot_address = po_read_slot_parts[14:5] + 10'(po_read_slot_parts[4:0]);

  assign po_write_leave = |(po_write_slot_hit & ~sweep_stage_hit);
  assign po_read_leave = |(po_read_slot_hit & ~sweep_stage_hit & ~po_write_slot_hit);

  // A slot loads whenever it is empty or its request leaves, with or without a new request,
  // so that only the valid and hit flops wait for the grant. Whether it is open is registered
  // from the next slot and stage hits, so the grant to the corrector leaves flops, and the
  // corrector's own fanout after the grant has the cycle to itself.
  logic [4:0] po_write_hit_next;
  logic [4:0] po_read_hit_next;

  assign po_write_hit_next = po_write_open ? (po_write_grant ? macro_onehot(po_write_macro) : 5'b00000)
                                           : (po_write_slot_hit[9:5] | po_write_slot_hit[4:0]);
  assign po_read_hit_next = po_read_open ? (po_read_grant ? macro_onehot(po_read_macro) : 5'b00000)
                                         : (po_read_slot_hit[9:5] | po_read_slot_hit[4:0]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      po_write_blocked <= 1'b0;
      po_read_blocked <= 1'b0;
    end else begin
      po_write_blocked <= (po_write_hit_next != 5'b00000) && !(|(po_write_hit_next & ~sweep_hit));
      po_read_blocked <= (po_read_hit_next != 5'b00000) && !(|(po_read_hit_next & ~sweep_hit & ~po_write_hit_next));
    end
  end

  assign po_write_open = !po_write_blocked;
  assign po_read_open = !po_read_blocked;

  po_open_now: assert property (@(posedge clk) disable iff (!rst_n)
    (po_write_open == (!po_write_slot_valid || po_write_leave)) && (po_read_open == (!po_read_slot_valid || po_read_leave)));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      po_write_slot_valid <= 1'b0;
      po_write_slot_hit <= '0;
      po_write_slot_parts <= '0;
      po_write_slot_data <= '0;
      po_write_slot_mask <= '0;
      po_read_slot_valid <= 1'b0;
      po_read_slot_hit <= '0;
      po_read_slot_macro <= '0;
      po_read_slot_parts <= '0;
    end else begin
      if (po_write_open) begin
        po_write_slot_valid <= po_write_grant;
        po_write_slot_hit <= po_write_grant ? source_onehot(decode_select, po_write_macro) : '0;
        po_write_slot_parts <= po_write_parts;
        po_write_slot_data <= po_write_data;
        po_write_slot_mask <= po_write_mask;
      end

      if (po_read_open) begin
        po_read_slot_valid <= po_read_grant;
        po_read_slot_hit <= po_read_grant ? source_onehot(decode_select, po_read_macro) : '0;
        po_read_slot_macro <= po_read_macro;
        po_read_slot_parts <= po_read_parts;
      end
    end
  end

  // FILL GRANTS
  // Fill writes, PI reads and PI writes take the same scheme. A fill write is never refused
  // and always leaves its stage. A PI write waits for a fill write anywhere in its buffer,
  // because the five macros of a buffer share one write bus, and goes ahead of a PI read in
  // the same macro. The slots keep the buffer they were granted for, since the last row of a
  // block is corrected while the next block fills the other buffer, and the address in two
  // parts like the PO slots.
  assign pi_write_slot_address = pi_write_slot_parts[14:5] + 10'(pi_write_slot_parts[4:0]);
  assign pi_read_slot_address = pi_read_slot_parts[14:5] + 10'(pi_read_slot_parts[4:0]);

  assign pi_write_leave = |(pi_write_slot_hit & ~{{5{fill_stage_buffer[1]}}, {5{fill_stage_buffer[0]}}});
  assign pi_read_leave = |(pi_read_slot_hit & ~fill_stage_hit & ~pi_write_slot_hit);

  assign pi_read_open = !pi_read_slot_valid || pi_read_leave;
  assign pi_write_open = !pi_write_slot_valid || pi_write_leave;
  assign pi_read_grant = pi_read_req && pi_active && pi_read_open;
  assign pi_write_grant = pi_write_req && pi_active && pi_write_open;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fill_stage_buffer <= '0;
      fill_stage_hit <= '0;
      fill_stage_address <= '0;
      fill_stage_data <= '0;
      fill_stage_mask <= '0;
    end else begin
      fill_stage_buffer <= (fill_write_req && fill_active) ? {fill_select, !fill_select} : 2'b00;
      fill_stage_hit <= (fill_write_req && fill_active) ? source_onehot(fill_select, fill_write_macro) : '0;
      if (fill_write_req) begin
        fill_stage_address <= fill_write_address;
        fill_stage_data <= fill_write_data;
        fill_stage_mask <= fill_write_mask;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pi_write_slot_valid <= 1'b0;
      pi_write_slot_buffer <= '0;
      pi_write_slot_hit <= '0;
      pi_write_slot_parts <= '0;
      pi_write_slot_data <= '0;
      pi_write_slot_mask <= '0;
      pi_read_slot_valid <= 1'b0;
      pi_read_slot_buffer <= 1'b0;
      pi_read_slot_hit <= '0;
      pi_read_slot_macro <= '0;
      pi_read_slot_parts <= '0;
    end else begin
      if (pi_write_open) begin
        pi_write_slot_valid <= pi_write_grant;
        pi_write_slot_buffer <= pi_write_grant ? {pi_select, !pi_select} : 2'b00;
        pi_write_slot_hit <= pi_write_grant ? source_onehot(pi_select, pi_write_macro) : '0;
        pi_write_slot_parts <= pi_write_parts;
        pi_write_slot_data <= pi_write_data;
        pi_write_slot_mask <= pi_write_mask;
      end

      if (pi_read_open) begin
        pi_read_slot_valid <= pi_read_grant;
        pi_read_slot_buffer <= pi_select;
        pi_read_slot_hit <= pi_read_grant ? source_onehot(pi_select, pi_read_macro) : '0;
        pi_read_slot_macro <= pi_read_macro;
        pi_read_slot_parts <= pi_read_parts;
      end
    end
  end

  // ARBITRATION
  // Decode buffer: sweep, PO write, PO read, drain read, all from the stage registers. Fill
  // buffer: fill write, PI write, PI read, from the fill stage and the PI slots. The hits
  // carry their buffer, so no select enters this cycle.
  assign grant_sweep = sweep_stage_hit;
  assign grant_po_write = po_write_slot_hit & ~sweep_stage_hit;
  assign grant_po_read = po_read_slot_hit & ~sweep_stage_hit & ~po_write_slot_hit;
  assign grant_drain_read = drain_stage_hit;
  assign grant_fill_write = fill_stage_hit;
  assign grant_pi_write = pi_write_slot_hit & ~{{5{fill_stage_buffer[1]}}, {5{fill_stage_buffer[0]}}};
  assign grant_pi_read = pi_read_slot_hit & ~fill_stage_hit & ~pi_write_slot_hit;

  // MACRO CONTROL
  assign macro_wen = grant_po_write | grant_fill_write | grant_pi_write;
  assign macro_ren = grant_sweep | grant_po_read | grant_drain_read | grant_pi_read;
  assign macro_men = macro_wen | macro_ren;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < MACROS; k++) begin
        macro_address[5*b+k] = ({10{grant_sweep[5*b+k]}}
                                & (sweep_stage_step[k] ? sweep_stage_address_next : sweep_stage_address))
                             | ({10{grant_po_write[5*b+k]}} & po_write_slot_address)
                             | ({10{grant_po_read[5*b+k]}} & po_read_slot_address)
                             | ({10{grant_drain_read[5*b+k]}} & drain_stage_address)
                             | ({10{grant_fill_write[5*b+k]}} & fill_stage_address)
                             | ({10{grant_pi_read[5*b+k]}} & pi_read_slot_address)
                             | ({10{grant_pi_write[5*b+k]}} & pi_write_slot_address);
      end
    end
  end

  // WRITE BUS
  // The bus follows the stage and slot registers only, so the data path does not wait for
  // arbitration. The enables decide whether anything is written.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (fill_stage_buffer[b]) begin
        write_data[b] = fill_stage_data;
        write_mask[b] = fill_stage_mask;
      end else if (pi_write_slot_buffer[b]) begin
        write_data[b] = pi_write_slot_data;
        write_mask[b] = pi_write_slot_mask;
      end else begin
        write_data[b] = po_write_slot_data;
        write_mask[b] = po_write_slot_mask;
      end
    end
  end

  // MACRO REQUEST REGISTERS
  // Enables, address and write bus are registered in front of the macros, so the arbitration
  // gets a cycle of its own.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      request_men <= '0;
      request_wen <= '0;
      request_ren <= '0;
      for (int i = 0; i < 10; i++) begin
        request_address[i] <= '0;
      end
    end else begin
      request_men <= macro_men;
      request_wen <= macro_wen;
      request_ren <= macro_ren;
      for (int i = 0; i < 10; i++) begin
        if (macro_men[i]) request_address[i] <= macro_address[i];
      end
    end
  end

  // The write bus is registered on any write request of its buffer, without waiting for the
  // grant. The registered enables decide whether it is written.
  for (genvar b = 0; b < 2; b++) begin : gen_write_bus
    assign write_request[b] = fill_stage_buffer[b] || pi_write_slot_buffer[b] || po_write_slot_valid;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        request_data[b] <= '0;
        request_mask[b] <= '0;
      end else if (write_request[b]) begin
        request_data[b] <= write_data[b];
        request_mask[b] <= write_mask[b];
      end
    end
  end

  // BIST SELECT
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      macro_bist_en[i] = bist_enable && (bist_macro == 4'(i));
    end
  end

  assign macro_bist_men = macro_bist_en & {10{bist_men}};
  assign macro_bist_compare = macro_bist_en & {10{bist_compare}};

  // READ TAGS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_request_valid <= 1'b0;
      sweep_request_buffer <= 1'b0;
      sweep_request_macro <= '0;
      po_read_request_valid <= 1'b0;
      po_read_request_buffer <= 1'b0;
      po_read_request_macro <= '0;
      drain_read_request_valid <= 1'b0;
      drain_read_request_buffer <= 1'b0;
      drain_read_request_macro <= '0;
      pi_read_request_valid <= 1'b0;
      pi_read_request_buffer <= 1'b0;
      pi_read_request_macro <= '0;
    end else begin
      sweep_request_valid <= sweep_stage_valid;
      sweep_request_buffer <= decode_select;
      sweep_request_macro <= sweep_stage_macro;
      po_read_request_valid <= po_read_leave;
      po_read_request_buffer <= decode_select;
      po_read_request_macro <= po_read_slot_macro;
      drain_read_request_valid <= drain_stage_valid;
      drain_read_request_buffer <= decode_select;
      drain_read_request_macro <= drain_stage_macro;
      pi_read_request_valid <= pi_read_leave;
      pi_read_request_buffer <= pi_read_slot_buffer;
      pi_read_request_macro <= pi_read_slot_macro;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_tag_valid <= 1'b0;
      sweep_tag_buffer <= 1'b0;
      sweep_tag_macro <= '0;
      po_read_tag_valid <= 1'b0;
      po_read_tag_buffer <= 1'b0;
      po_read_tag_macro <= '0;
      drain_read_tag_valid <= 1'b0;
      drain_read_tag_buffer <= 1'b0;
      drain_read_tag_macro <= '0;
      pi_read_tag_valid <= 1'b0;
      pi_read_tag_buffer <= 1'b0;
      pi_read_tag_macro <= '0;
    end else begin
      sweep_tag_valid <= sweep_request_valid;
      sweep_tag_buffer <= sweep_request_buffer;
      sweep_tag_macro <= sweep_request_macro;
      po_read_tag_valid <= po_read_request_valid;
      po_read_tag_buffer <= po_read_request_buffer;
      po_read_tag_macro <= po_read_request_macro;
      drain_read_tag_valid <= drain_read_request_valid;
      drain_read_tag_buffer <= drain_read_request_buffer;
      drain_read_tag_macro <= drain_read_request_macro;
      pi_read_tag_valid <= pi_read_request_valid;
      pi_read_tag_buffer <= pi_read_request_buffer;
      pi_read_tag_macro <= pi_read_request_macro;
    end
  end

  // BANK SELECT
  // Tags become one-hot selects in the cycle while the macros are read, so that the bank
  // multiplexer after the read registers is a single AND-OR level.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_select_valid <= 1'b0;
      sweep_select[0] <= '0;
      sweep_select[1] <= '0;
      sweep_select[2] <= '0;
      po_read_select <= '0;
      drain_read_select <= '0;
      pi_read_select <= '0;
    end else begin
      sweep_select_valid <= sweep_tag_valid;
      sweep_select[0] <= sweep_tag_valid ? source_onehot(sweep_tag_buffer, sweep_tag_macro) : '0;
      sweep_select[1] <= sweep_tag_valid ? source_onehot(sweep_tag_buffer, macro_step(sweep_tag_macro, 2'd1)) : '0;
      sweep_select[2] <= sweep_tag_valid ? source_onehot(sweep_tag_buffer, macro_step(sweep_tag_macro, 2'd2)) : '0;
      po_read_select <= po_read_tag_valid ? source_onehot(po_read_tag_buffer, po_read_tag_macro) : '0;
      drain_read_select <= drain_read_tag_valid ? source_onehot(drain_read_tag_buffer, drain_read_tag_macro) : '0;
      pi_read_select <= pi_read_tag_valid ? source_onehot(pi_read_tag_buffer, pi_read_tag_macro) : '0;
    end
  end

  // CONSUMER REGISTERS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
      po_read_valid <= 1'b0;
      drain_read_valid <= 1'b0;
      pi_read_valid <= 1'b0;
    end else begin
      sweep_valid <= sweep_select_valid;
      po_read_valid <= |po_read_select;
      drain_read_valid <= |drain_read_select;
      pi_read_valid <= |pi_read_select;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_data <= '0;
    end else if (sweep_select_valid) begin
      sweep_data <= {bank_mux(sweep_select[2], read_register),
                     bank_mux(sweep_select[1], read_register),
                     bank_mux(sweep_select[0], read_register)};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      po_read_data <= '0;
    end else if (|po_read_select) begin
      po_read_data <= bank_mux(po_read_select, read_register);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drain_read_data <= '0;
    end else if (|drain_read_select) begin
      drain_read_data <= bank_mux(drain_read_select, read_register);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pi_read_data <= '0;
    end else if (|pi_read_select) begin
      pi_read_data <= bank_mux(pi_read_select, read_register);
    end
  end

  // SRAM MACROS
  sram_1024x64 u_buf0_ram0 (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .test_enable    (test_enable),
    .men            (request_men[0]),
    .wen            (request_wen[0]),
    .ren            (request_ren[0]),
    .addr           (request_address[0]),
    .wdata          (request_data[0]),
    .wmask          (request_mask[0]),
    .rdata          (read_register[0]),
    .bist_en        (macro_bist_en[0]),
    .bist_men       (macro_bist_men[0]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_address),
    .bist_background(bist_background),
    .bist_compare   (macro_bist_compare[0]),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (bist_fail[0])
  );

  sram_1024x64 u_buf0_ram1 (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .test_enable    (test_enable),
    .men            (request_men[1]),
    .wen            (request_wen[1]),
    .ren            (request_ren[1]),
    .addr           (request_address[1]),
    .wdata          (request_data[0]),
    .wmask          (request_mask[0]),
    .rdata          (read_register[1]),
    .bist_en        (macro_bist_en[1]),
    .bist_men       (macro_bist_men[1]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_address),
    .bist_background(bist_background),
    .bist_compare   (macro_bist_compare[1]),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (bist_fail[1])
  );

  sram_1024x64 u_buf0_ram2 (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .test_enable    (test_enable),
    .men            (request_men[2]),
    .wen            (request_wen[2]),
    .ren            (request_ren[2]),
    .addr           (request_address[2]),
    .wdata          (request_data[0]),
    .wmask          (request_mask[0]),
    .rdata          (read_register[2]),
    .bist_en        (macro_bist_en[2]),
    .bist_men       (macro_bist_men[2]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_address),
    .bist_background(bist_background),
    .bist_compare   (macro_bist_compare[2]),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (bist_fail[2])
  );

  sram_1024x64 u_buf0_ram3 (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .test_enable    (test_enable),
    .men            (request_men[3]),
    .wen            (request_wen[3]),
    .ren            (request_ren[3]),
    .addr           (request_address[3]),
    .wdata          (request_data[0]),
    .wmask          (request_mask[0]),
    .rdata          (read_register[3]),
    .bist_en        (macro_bist_en[3]),
    .bist_men       (macro_bist_men[3]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_address),
    .bist_background(bist_background),
    .bist_compare   (macro_bist_compare[3]),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (bist_fail[3])
  );

  sram_1024x64 u_buf0_ram4 (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .test_enable    (test_enable),
    .men            (request_men[4]),
    .wen            (request_wen[4]),
    .ren            (request_ren[4]),
    .addr           (request_address[4]),
    .wdata          (request_data[0]),
    .wmask          (request_mask[0]),
    .rdata          (read_register[4]),
    .bist_en        (macro_bist_en[4]),
    .bist_men       (macro_bist_men[4]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_address),
    .bist_background(bist_background),
    .bist_compare   (macro_bist_compare[4]),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (bist_fail[4])
  );

  sram_1024x64 u_buf1_ram0 (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .test_enable    (test_enable),
    .men            (request_men[5]),
    .wen            (request_wen[5]),
    .ren            (request_ren[5]),
    .addr           (request_address[5]),
    .wdata          (request_data[1]),
    .wmask          (request_mask[1]),
    .rdata          (read_register[5]),
    .bist_en        (macro_bist_en[5]),
    .bist_men       (macro_bist_men[5]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_address),
    .bist_background(bist_background),
    .bist_compare   (macro_bist_compare[5]),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (bist_fail[5])
  );

  sram_1024x64 u_buf1_ram1 (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .test_enable    (test_enable),
    .men            (request_men[6]),
    .wen            (request_wen[6]),
    .ren            (request_ren[6]),
    .addr           (request_address[6]),
    .wdata          (request_data[1]),
    .wmask          (request_mask[1]),
    .rdata          (read_register[6]),
    .bist_en        (macro_bist_en[6]),
    .bist_men       (macro_bist_men[6]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_address),
    .bist_background(bist_background),
    .bist_compare   (macro_bist_compare[6]),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (bist_fail[6])
  );

  sram_1024x64 u_buf1_ram2 (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .test_enable    (test_enable),
    .men            (request_men[7]),
    .wen            (request_wen[7]),
    .ren            (request_ren[7]),
    .addr           (request_address[7]),
    .wdata          (request_data[1]),
    .wmask          (request_mask[1]),
    .rdata          (read_register[7]),
    .bist_en        (macro_bist_en[7]),
    .bist_men       (macro_bist_men[7]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_address),
    .bist_background(bist_background),
    .bist_compare   (macro_bist_compare[7]),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (bist_fail[7])
  );

  sram_1024x64 u_buf1_ram3 (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .test_enable    (test_enable),
    .men            (request_men[8]),
    .wen            (request_wen[8]),
    .ren            (request_ren[8]),
    .addr           (request_address[8]),
    .wdata          (request_data[1]),
    .wmask          (request_mask[1]),
    .rdata          (read_register[8]),
    .bist_en        (macro_bist_en[8]),
    .bist_men       (macro_bist_men[8]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_address),
    .bist_background(bist_background),
    .bist_compare   (macro_bist_compare[8]),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (bist_fail[8])
  );

  sram_1024x64 u_buf1_ram4 (
    .clk            (clk),
    .rst_n          (bist_rst_n),
    .test_enable    (test_enable),
    .men            (request_men[9]),
    .wen            (request_wen[9]),
    .ren            (request_ren[9]),
    .addr           (request_address[9]),
    .wdata          (request_data[1]),
    .wmask          (request_mask[1]),
    .rdata          (read_register[9]),
    .bist_en        (macro_bist_en[9]),
    .bist_men       (macro_bist_men[9]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_address),
    .bist_background(bist_background),
    .bist_compare   (macro_bist_compare[9]),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .fail           (bist_fail[9])
  );

  // ASSERTIONS
  bist_one_macro: assert property (@(posedge clk) disable iff (!bist_rst_n)
    (macro_bist_men & (macro_bist_men - 10'd1)) == 10'd0);

  one_write_per_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    ((macro_wen[4:0] & (macro_wen[4:0] - 5'd1)) == 5'd0) && ((macro_wen[9:5] & (macro_wen[9:5] - 5'd1)) == 5'd0));

  fill_write_in_window: assert property (@(posedge clk) disable iff (!rst_n)
    !fill_write_req || fill_active);

  sweep_in_window: assert property (@(posedge clk) disable iff (!rst_n)
    !sweep_req || (decode_active && (sweep_count != 2'd0) && (6'(sweep_word) + 6'(sweep_count) <= 6'(WORDS_PER_ROW))));

  decode_active_select: assert property (@(posedge clk) disable iff (!rst_n)
    decode_active == ((role[decode_select] == DECODING) || (role[decode_select] == DRAINING)));

  drain_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !drain_stage_valid || !(sweep_stage_valid || po_write_slot_valid || po_read_slot_valid));

  single_full_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    !((role[0] == FULL) && (role[1] == FULL)));

  roles_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_active && decode_active) || (fill_select != decode_select));

  pi_select_follows_role: assert property (@(posedge clk) disable iff (!rst_n)
    pi_select_next == ((role_next[pi_select] == FILLING) ? pi_select : fill_select_next));

  pi_slots_filling: assert property (@(posedge clk) disable iff (!rst_n)
    (!pi_read_slot_valid || (role[pi_read_slot_buffer] == FILLING))
    && (!pi_write_slot_valid || (role[pi_write_slot_buffer[1]] == FILLING)));

endmodule
