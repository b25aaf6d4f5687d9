// Unit testbench for po_corrector with a behavioural model of the decode side of ecc_buffer.
module po_corrector_tb;

  parameter int PO_LANES = 8;

  localparam int Rows = 208;
  localparam int Words = 23;
  localparam int Timeout = 200000;
  localparam int SweepCycles = Rows * ((182 + PO_LANES - 1) / PO_LANES);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         decode_start = 1'b0;
  logic         decode_done;
  logic [207:0] decode_flags = '0;
  logic         sweep_req;
  logic [7:0]   sweep_row;
  logic [4:0]   sweep_word;
  logic [1:0]   sweep_count;
  logic [191:0] sweep_data;
  logic         sweep_valid;
  logic         po_write_req;
  logic [7:0]   po_write_row;
  logic [4:0]   po_write_word;
  logic [63:0]  po_write_data;
  logic [7:0]   po_write_mask;
  logic         po_write_grant;
  logic         po_read_req;
  logic [7:0]   po_read_row;
  logic [4:0]   po_read_word;
  logic         po_read_grant;
  logic [63:0]  po_read_data;
  logic         po_read_valid;
  logic [7:0]   po_failed_columns;
  logic [7:0]   po_erasure_rows;
  logic [15:0]  po_sweep_cycles;
  logic         po_busy;

  po_corrector #(
    .PO_LANES(PO_LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .decode_start     (decode_start),
    .decode_select    (1'b0),
    .decode_done      (decode_done),
    .decode_flags     (decode_flags),
    .sweep_req        (sweep_req),
    .sweep_row        (sweep_row),
    .sweep_word       (sweep_word),
    .sweep_count      (sweep_count),
    .sweep_data       (sweep_data),
    .sweep_valid      (sweep_valid),
    .po_write_req     (po_write_req),
    .po_write_row     (po_write_row),
    .po_write_word    (po_write_word),
    .po_write_data    (po_write_data),
    .po_write_mask    (po_write_mask),
    .po_write_grant   (po_write_grant),
    .po_read_req      (po_read_req),
    .po_read_row      (po_read_row),
    .po_read_word     (po_read_word),
    .po_read_grant    (po_read_grant),
    .po_read_data     (po_read_data),
    .po_read_valid    (po_read_valid),
    .po_failed_columns(po_failed_columns),
    .po_erasure_rows  (po_erasure_rows),
    .po_sweep_cycles  (po_sweep_cycles),
    .po_busy          (po_busy)
  );

  // BUFFER MODEL
  // Requests pass one stage before they meet at the macros: the sweep always, a PO write or
  // read in a slot that holds it while it loses. Sweep wins over PO write, PO write over PO
  // read. Data returns four cycles after the stage cycle in which a read wins.
  logic [63:0]  memory [Rows*Words];
  logic [63:0]  expected [Rows*Words];
  logic [207:0] flag_file [1];
  logic [7:0]   status_file [3];
  logic [4:0]   stage_macros;
  logic         stage_valid;
  int           stage_index;
  int           stage_count;
  logic         write_slot_valid;
  int           write_slot_index;
  logic [63:0]  write_slot_data;
  logic [7:0]   write_slot_mask;
  logic         read_slot_valid;
  int           read_slot_index;
  logic         write_leave;
  logic         read_leave;
  logic [191:0] sweep_pipe [4];
  logic [3:0]   sweep_pipe_valid;
  logic [63:0]  read_pipe [4];
  logic [3:0]   read_pipe_valid;

  function automatic int macro_of(int row, int word);
    return (Words * row + word) % 5;
  endfunction

  always_comb begin
    write_leave = write_slot_valid && !stage_macros[write_slot_index % 5];
    read_leave = read_slot_valid && !stage_macros[read_slot_index % 5]
                 && !(write_slot_valid && (write_slot_index % 5) == (read_slot_index % 5));
    po_write_grant = po_write_req && (!write_slot_valid || write_leave);
    po_read_grant = po_read_req && (!read_slot_valid || read_leave);
  end

  always_ff @(posedge clk) begin
    logic [191:0] words;
    logic [4:0]   macros;
    macros = '0;
    if (sweep_req) begin
      for (int k = 0; k < int'(sweep_count); k++) begin
        macros[macro_of(int'(sweep_row), int'(sweep_word) + k)] = 1'b1;
      end
    end
    stage_valid <= sweep_req;
    stage_macros <= macros;
    stage_index <= Words * int'(sweep_row) + int'(sweep_word);
    stage_count <= int'(sweep_count);
    words = '0;
    if (stage_valid) begin
      for (int k = 0; k < stage_count; k++) begin
        words[64*k +: 64] = memory[stage_index + k];
      end
    end

    if (po_write_grant) begin
      write_slot_valid <= 1'b1;
      write_slot_index <= Words * int'(po_write_row) + int'(po_write_word);
      write_slot_data <= po_write_data;
      write_slot_mask <= po_write_mask;
    end else if (write_leave) begin
      write_slot_valid <= 1'b0;
    end
    if (po_read_grant) begin
      read_slot_valid <= 1'b1;
      read_slot_index <= Words * int'(po_read_row) + int'(po_read_word);
    end else if (read_leave) begin
      read_slot_valid <= 1'b0;
    end

    sweep_pipe[0] <= words;
    sweep_pipe[1] <= sweep_pipe[0];
    sweep_pipe[2] <= sweep_pipe[1];
    sweep_pipe[3] <= sweep_pipe[2];
    sweep_pipe_valid <= {sweep_pipe_valid[2:0], stage_valid};
    read_pipe[0] <= read_leave ? memory[read_slot_index] : 64'h0;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    read_pipe[3] <= read_pipe[2];
    read_pipe_valid <= {read_pipe_valid[2:0], read_leave};
    if (write_leave) begin
      for (int b = 0; b < 8; b++) begin
        if (write_slot_mask[b]) memory[write_slot_index][8*b +: 8] <= write_slot_data[8*b +: 8];
      end
    end
  end

  initial begin
    stage_valid = 1'b0;
    stage_macros = '0;
    write_slot_valid = 1'b0;
    read_slot_valid = 1'b0;
    sweep_pipe_valid = '0;
    read_pipe_valid = '0;
  end

  assign sweep_data = sweep_pipe[3];
  assign sweep_valid = sweep_pipe_valid[3];
  assign po_read_data = read_pipe[3];
  assign po_read_valid = read_pipe_valid[3];

  // MEASUREMENT
  longint cycle = 0;
  longint first_sweep = -1;
  longint last_sweep = -1;
  longint stall_cycles = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (sweep_req) begin
      if (first_sweep < 0) first_sweep <= cycle;
      last_sweep <= cycle;
    end else if (first_sweep >= 0 && dut.sweep_active) begin
      stall_cycles <= stall_cycles + 1;
    end
  end

  // CASES
  int errors = 0;
  int sweep_offset = 0;                  // planted error in the expected sweep, for the bad-input run

  function automatic string case_name(input string folder);
    for (int i = folder.len() - 1; i >= 0; i--) begin
      if (folder[i] == "/") return folder.substr(i + 1, folder.len() - 1);
    end
    return folder;
  endfunction

  task automatic run_case(input string folder);
    longint start;
    longint sweep_span;
    int mismatches;
    int expected_sweep;
    $readmemh({folder, "/input.hex"}, memory);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/flags.hex"}, flag_file);
    $readmemh({folder, "/status.hex"}, status_file);
    decode_flags = flag_file[0];
    @(negedge clk);
    first_sweep = -1;
    last_sweep = -1;
    stall_cycles = 0;
    start = cycle;
    decode_start = 1'b1;
    @(negedge clk);
    decode_start = 1'b0;
    while (!decode_done) begin
      @(posedge clk);
      if (cycle - start > Timeout) begin
        $display("FAIL %s: no decode_done after %0d cycles", folder, Timeout);
        $finish;
      end
    end
    mismatches = 0;
    for (int w = 0; w < Rows * Words; w++) begin
      if (memory[w] !== expected[w]) begin
        if (mismatches < 5) $display("  row %0d word %0d: %016x, expected %016x", w / Words, w % Words, memory[w], expected[w]);
        mismatches++;
      end
    end
    $display("%s: sweep_cycles %0d, sweep_stalls %0d, decode_cycles %0d, failed %0d (expected %0d), erasure rows %0d (expected %0d), word mismatches %0d",
             folder, last_sweep - first_sweep + 1, stall_cycles, cycle - start, po_failed_columns, status_file[0],
             po_erasure_rows, status_file[1], mismatches);
    if (mismatches != 0 || po_failed_columns != status_file[0] || po_erasure_rows != status_file[1]) begin
      $display("FAIL %s", folder);
      errors++;
    end
    repeat (5) @(posedge clk);
    if (po_busy) begin
      $display("FAIL %s: still busy after decode_done", folder);
      errors++;
    end
    if (po_failed_columns != status_file[0] || po_erasure_rows != status_file[1]) begin
      $display("FAIL %s: status lost after decode_done", folder);
      errors++;
    end

    // SWEEP LENGTH
    // Blocks whose errors all lie in the flagged rows must sweep one group row a cycle.
    sweep_span = last_sweep - first_sweep + 1;
    expected_sweep = SweepCycles + sweep_offset;
    if (status_file[2] != 0) begin
      $display("SWEEP %s lanes %0d measured %0d expected %0d", case_name(folder), PO_LANES, po_sweep_cycles,
               expected_sweep);
      if (int'(po_sweep_cycles) != expected_sweep) begin
        $display("FAIL %s: po_sweep_cycles %0d, expected %0d", folder, po_sweep_cycles, expected_sweep);
        errors++;
      end
    end else begin
      $display("SWEEP %s lanes %0d measured %0d expected any", case_name(folder), PO_LANES, po_sweep_cycles);
    end
    if (longint'(po_sweep_cycles) != sweep_span) begin
      $display("FAIL %s: po_sweep_cycles %0d, sweep reads span %0d cycles", folder, po_sweep_cycles, sweep_span);
      errors++;
    end
  endtask

  initial begin
    string list;
    string folder;
    int handle;
    int cases = 0;
    if (!$value$plusargs("cases=%s", list)) list = "cases.txt";
    void'($value$plusargs("sweep_offset=%d", sweep_offset));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    handle = $fopen(list, "r");
    if (handle == 0) begin
      $display("FAIL po_corrector lanes %0d: cannot open %s", PO_LANES, list);
      $finish;
    end
    while ($fscanf(handle, "%s", folder) == 1) begin
      run_case(folder);
      cases++;
    end
    $fclose(handle);
    if (cases == 0) errors++;
    if (errors == 0) $display("PASS po_corrector lanes %0d", PO_LANES);
    else $display("FAIL po_corrector lanes %0d: %0d failures in %0d cases", PO_LANES, errors, cases);
    $finish;
  end

endmodule
