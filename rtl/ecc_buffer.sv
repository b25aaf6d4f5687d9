// Ping-pong ECC block buffers with role control, word placement, arbitration and bank multiplexers.
module ecc_buffer
  import bolus_buffer_pkg::*;
#(
  parameter int PO_LANES = 8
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
  logic         decode_active;
  logic         fill_accept;
  logic         fill_refused;
  logic         new_buffer;
  logic         decode_candidate;
  logic         decode_ready;
  logic         decode_finish;
  logic         drain_finish;
  logic [15:0]  sequence_counter;
  logic [15:0]  block_number [2];
  logic [207:0] erasure_flags [2];
  logic         flag_pending;
  logic         flag_pending_buffer;
  logic [7:0]   flag_pending_row;

  // REQUEST DECODE
  logic [2:0] fill_write_macro;
  logic [9:0] fill_write_address;
  logic [2:0] pi_read_macro;
  logic [9:0] pi_read_address;
  logic [2:0] pi_write_macro;
  logic [9:0] pi_write_address;
  logic [2:0] sweep_macro;
  logic [9:0] sweep_address;
  logic [9:0] sweep_address_next;
  logic [2:0] po_write_macro;
  logic [9:0] po_write_address;
  logic [2:0] po_read_macro;
  logic [9:0] po_read_address;
  logic [2:0] drain_read_macro;
  logic [9:0] drain_read_address;

  logic [4:0] fill_write_hit;
  logic [4:0] pi_read_hit;
  logic [4:0] pi_write_hit;
  logic [4:0] sweep_first;
  logic [4:0] sweep_hit;
  logic [4:0] po_write_hit;
  logic [4:0] po_read_hit;
  logic [4:0] drain_read_hit;

  // GRANTS, INDEX 5 * BUFFER + MACRO
  logic [9:0] grant_sweep;
  logic [9:0] grant_po_write;
  logic [9:0] grant_po_read;
  logic [9:0] grant_drain_read;
  logic [9:0] grant_fill_write;
  logic [9:0] grant_pi_read;
  logic [9:0] grant_pi_write;

  // MACRO PORTS
  logic [9:0]  macro_men;
  logic [9:0]  macro_wen;
  logic [9:0]  macro_ren;
  logic [9:0]  macro_address [10];
  logic [63:0] write_data [2];
  logic [7:0]  write_mask [2];
  logic [9:0][63:0] read_register;
  logic [9:0]  macro_bist_en;
  logic [9:0]  macro_bist_men;
  logic [9:0]  macro_bist_compare;

  // READ PIPELINE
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
  assign pipeline_busy = sweep_tag_valid || po_read_tag_valid || drain_read_tag_valid || pi_read_tag_valid
                      || sweep_select_valid || (|po_read_select) || (|drain_read_select) || (|pi_read_select)
                      || sweep_valid || po_read_valid || drain_read_valid || pi_read_valid;

  assign unit_enable = fill_write_req || pi_read_req || pi_write_req
                    || sweep_req || po_write_req || po_read_req || drain_read_req
                    || fill_start || fill_done || decode_done || drain_done || flag_set || flag_pending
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
  assign decode_active = (role[decode_select] == DECODING) || (role[decode_select] == DRAINING);

  // ROLE SEQUENCE
  assign fill_available = ((role[0] == FREE) || (role[1] == FREE)) && !bist_enable;
  assign fill_accept = fill_start && fill_available;
  assign fill_refused = fill_start && !fill_available;
  assign new_buffer = (role[0] != FREE);

  assign decode_candidate = (role[0] != FULL);
  assign decode_ready = (role[decode_candidate] == FULL)
                     && (role[0] != DECODING) && (role[0] != DRAINING)
                     && (role[1] != DECODING) && (role[1] != DRAINING);
  assign decode_finish = decode_done && (role[decode_select] == DECODING);
  assign drain_finish = drain_done && (role[decode_select] == DRAINING);

  always_comb begin
    role_next[0] = role[0];
    role_next[1] = role[1];
    fill_select_next = fill_select;
    decode_select_next = decode_select;

    if (fill_accept) begin
      role_next[new_buffer] = FILLING;
      fill_select_next = new_buffer;
    end

    if (fill_done && pi_active) begin
      role_next[pi_select] = FULL;
    end

    if (decode_ready) begin
      role_next[decode_candidate] = DECODING;
      decode_select_next = decode_candidate;
    end

    if (decode_finish) begin
      role_next[decode_select] = DRAINING;
    end

    if (drain_finish) begin
      role_next[decode_select] = FREE;
    end

    pi_select_next = (role_next[pi_select] == FILLING) ? pi_select : fill_select_next;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      role[0] <= FREE;
      role[1] <= FREE;
      fill_select <= 1'b0;
      pi_select <= 1'b0;
      decode_select <= 1'b0;
      decode_start <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      role[0] <= role_next[0];
      role[1] <= role_next[1];
      fill_select <= fill_select_next;
      pi_select <= pi_select_next;
      decode_select <= decode_select_next;
      decode_start <= decode_ready;
      drain_start <= decode_finish;
    end
  end

  assign decode_busy = (role[0] == DECODING) || (role[1] == DECODING);
  assign drain_busy = (role[0] == DRAINING) || (role[1] == DRAINING);

  // BLOCK NUMBERS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_counter <= '0;
      dropped_blocks <= '0;
      block_number[0] <= '0;
      block_number[1] <= '0;
      drain_sequence <= '0;
    end else begin
      sequence_counter <= sequence_counter + 16'(fill_start) + 16'(block_dropped);
      dropped_blocks <= dropped_blocks + 16'(fill_refused) + 16'(block_dropped);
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
  // block it belongs to.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flag_pending <= 1'b0;
      flag_pending_buffer <= 1'b0;
      flag_pending_row <= '0;
    end else begin
      flag_pending <= flag_set && pi_active && (flag_row < 8'(ROWS));
      flag_pending_buffer <= pi_select;
      flag_pending_row <= flag_row;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_flags
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        erasure_flags[b] <= '0;
      end else if (fill_accept && (new_buffer == 1'(b))) begin
        erasure_flags[b] <= '0;
      end else if (flag_pending && (flag_pending_buffer == 1'(b))) begin
        erasure_flags[b][flag_pending_row] <= 1'b1;
      end
    end
  end

  assign decode_flags = erasure_flags[decode_select];

  // REQUEST DECODE
  assign fill_write_macro = word_macro(fill_write_row, fill_write_word);
  assign fill_write_address = word_address(fill_write_row, fill_write_word);
  assign pi_read_macro = word_macro(pi_read_row, pi_read_word);
  assign pi_read_address = word_address(pi_read_row, pi_read_word);
  assign pi_write_macro = word_macro(pi_write_row, pi_write_word);
  assign pi_write_address = word_address(pi_write_row, pi_write_word);
  assign sweep_macro = word_macro(sweep_row, sweep_word);
  assign sweep_address = word_address(sweep_row, sweep_word);
  assign sweep_address_next = sweep_address + 10'd1;
  assign po_write_macro = word_macro(po_write_row, po_write_word);
  assign po_write_address = word_address(po_write_row, po_write_word);
  assign po_read_macro = word_macro(po_read_row, po_read_word);
  assign po_read_address = word_address(po_read_row, po_read_word);
  assign drain_read_macro = word_macro(drain_read_row, drain_read_word);
  assign drain_read_address = word_address(drain_read_row, drain_read_word);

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

  assign fill_write_hit = (fill_write_req && fill_active) ? macro_onehot(fill_write_macro) : 5'b00000;
  assign pi_read_hit = (pi_read_req && pi_active) ? macro_onehot(pi_read_macro) : 5'b00000;
  assign pi_write_hit = (pi_write_req && pi_active) ? macro_onehot(pi_write_macro) : 5'b00000;
  assign po_write_hit = (po_write_req && decode_active) ? macro_onehot(po_write_macro) : 5'b00000;
  assign po_read_hit = (po_read_req && decode_active) ? macro_onehot(po_read_macro) : 5'b00000;
  assign drain_read_hit = (drain_read_req && decode_active) ? macro_onehot(drain_read_macro) : 5'b00000;

  // ARBITRATION
  // Decode buffer: sweep, PO write, PO read, drain read. Fill buffer: fill write, PI read,
  // PI write. A PI write also waits for a fill write anywhere in its buffer, because the five
  // macros of a buffer share one write bus.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < MACROS; k++) begin
        grant_sweep[5*b+k] = (decode_select == 1'(b)) && sweep_hit[k];
        grant_po_write[5*b+k] = (decode_select == 1'(b)) && po_write_hit[k] && !sweep_hit[k];
        grant_po_read[5*b+k] = (decode_select == 1'(b)) && po_read_hit[k] && !sweep_hit[k] && !po_write_hit[k];
        grant_drain_read[5*b+k] = (decode_select == 1'(b)) && drain_read_hit[k]
                               && !sweep_hit[k] && !po_write_hit[k] && !po_read_hit[k];
        grant_fill_write[5*b+k] = (fill_select == 1'(b)) && fill_write_hit[k];
        grant_pi_read[5*b+k] = (pi_select == 1'(b)) && pi_read_hit[k]
                            && !((fill_select == 1'(b)) && fill_write_hit[k]);
        grant_pi_write[5*b+k] = (pi_select == 1'(b)) && pi_write_hit[k] && !pi_read_hit[k]
                             && !((fill_select == 1'(b)) && (|fill_write_hit));
      end
    end
  end

  assign pi_read_grant = |grant_pi_read;
  assign pi_write_grant = |grant_pi_write;
  assign po_write_grant = |grant_po_write;
  assign po_read_grant = |grant_po_read;
  assign drain_read_grant = |grant_drain_read;

  // MACRO CONTROL
  assign macro_wen = grant_po_write | grant_fill_write | grant_pi_write;
  assign macro_ren = grant_sweep | grant_po_read | grant_drain_read | grant_pi_read;
  assign macro_men = macro_wen | macro_ren;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < MACROS; k++) begin
        macro_address[5*b+k] = ({10{grant_sweep[5*b+k]}}
                                & ((3'(k) < sweep_macro) ? sweep_address_next : sweep_address))
                             | ({10{grant_po_write[5*b+k]}} & po_write_address)
                             | ({10{grant_po_read[5*b+k]}} & po_read_address)
                             | ({10{grant_drain_read[5*b+k]}} & drain_read_address)
                             | ({10{grant_fill_write[5*b+k]}} & fill_write_address)
                             | ({10{grant_pi_read[5*b+k]}} & pi_read_address)
                             | ({10{grant_pi_write[5*b+k]}} & pi_write_address);
      end
    end
  end

  // WRITE BUS
  // The bus follows the buffer roles and the fill request only, so the data path does not wait
  // for arbitration. The enables decide whether anything is written.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if ((role[b] == FILLING) && (fill_select == 1'(b)) && fill_write_req) begin
        write_data[b] = fill_write_data;
        write_mask[b] = fill_write_mask;
      end else if (role[b] == FILLING) begin
        write_data[b] = pi_write_data;
        write_mask[b] = pi_write_mask;
      end else begin
        write_data[b] = po_write_data;
        write_mask[b] = po_write_mask;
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
      sweep_tag_valid <= sweep_req && decode_active;
      sweep_tag_buffer <= decode_select;
      sweep_tag_macro <= sweep_macro;
      po_read_tag_valid <= po_read_grant;
      po_read_tag_buffer <= decode_select;
      po_read_tag_macro <= po_read_macro;
      drain_read_tag_valid <= drain_read_grant;
      drain_read_tag_buffer <= decode_select;
      drain_read_tag_macro <= drain_read_macro;
      pi_read_tag_valid <= pi_read_grant;
      pi_read_tag_buffer <= pi_select;
      pi_read_tag_macro <= pi_read_macro;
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
    .men            (macro_men[0]),
    .wen            (macro_wen[0]),
    .ren            (macro_ren[0]),
    .addr           (macro_address[0]),
    .wdata          (write_data[0]),
    .wmask          (write_mask[0]),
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
    .men            (macro_men[1]),
    .wen            (macro_wen[1]),
    .ren            (macro_ren[1]),
    .addr           (macro_address[1]),
    .wdata          (write_data[0]),
    .wmask          (write_mask[0]),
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
    .men            (macro_men[2]),
    .wen            (macro_wen[2]),
    .ren            (macro_ren[2]),
    .addr           (macro_address[2]),
    .wdata          (write_data[0]),
    .wmask          (write_mask[0]),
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
    .men            (macro_men[3]),
    .wen            (macro_wen[3]),
    .ren            (macro_ren[3]),
    .addr           (macro_address[3]),
    .wdata          (write_data[0]),
    .wmask          (write_mask[0]),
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
    .men            (macro_men[4]),
    .wen            (macro_wen[4]),
    .ren            (macro_ren[4]),
    .addr           (macro_address[4]),
    .wdata          (write_data[0]),
    .wmask          (write_mask[0]),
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
    .men            (macro_men[5]),
    .wen            (macro_wen[5]),
    .ren            (macro_ren[5]),
    .addr           (macro_address[5]),
    .wdata          (write_data[1]),
    .wmask          (write_mask[1]),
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
    .men            (macro_men[6]),
    .wen            (macro_wen[6]),
    .ren            (macro_ren[6]),
    .addr           (macro_address[6]),
    .wdata          (write_data[1]),
    .wmask          (write_mask[1]),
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
    .men            (macro_men[7]),
    .wen            (macro_wen[7]),
    .ren            (macro_ren[7]),
    .addr           (macro_address[7]),
    .wdata          (write_data[1]),
    .wmask          (write_mask[1]),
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
    .men            (macro_men[8]),
    .wen            (macro_wen[8]),
    .ren            (macro_ren[8]),
    .addr           (macro_address[8]),
    .wdata          (write_data[1]),
    .wmask          (write_mask[1]),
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
    .men            (macro_men[9]),
    .wen            (macro_wen[9]),
    .ren            (macro_ren[9]),
    .addr           (macro_address[9]),
    .wdata          (write_data[1]),
    .wmask          (write_mask[1]),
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

  single_full_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    !((role[0] == FULL) && (role[1] == FULL)));

  roles_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(fill_active && decode_active) || (fill_select != decode_select));

endmodule
