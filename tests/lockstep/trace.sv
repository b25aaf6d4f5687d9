// Change trace of the chip ports and the gated banks, sampled at the rising edge of clk_core.

package lockstep_pkg;
  int trace_file = 0;

  // Every tracer writes to one file, opened by the first write.
  function automatic int trace_handle();
    string name;
    if (trace_file == 0) begin
      if (!$value$plusargs("lockstep_trace=%s", name)) name = "lockstep.trace";
      trace_file = $fopen(name, "w");
      if (trace_file == 0) $fatal(1, "lockstep: cannot open %s", name);
    end
    return trace_file;
  endfunction
endpackage

// A line "cycle name value" at the first edge and at every edge where the value has changed.
// The cycle counts rising edges of clk_core from time zero.
module lockstep_value #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic [WIDTH-1:0] value
);

  longint           cycle = 0;
  bit               written = 1'b0;
  logic [WIDTH-1:0] last;

  always @(posedge clock) begin
    if (!written || value != last) begin
      $fdisplay(lockstep_pkg::trace_handle(), "%0d %s %h", cycle, NAME, value);
      written = 1'b1;
      last = value;
    end
    cycle++;
  end

  final if (lockstep_pkg::trace_file != 0) $fflush(lockstep_pkg::trace_file);

endmodule

// Unpacked arrays are packed with element 0 in the low bits.
module lockstep_array #(
  parameter string NAME = "",
  parameter int    DEPTH = 1,
  parameter int    WIDTH = 8
) (
  input logic             clock,
  input logic [WIDTH-1:0] value [DEPTH]
);

  logic [DEPTH*WIDTH-1:0] bits;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_pack
    assign bits[i*WIDTH +: WIDTH] = value[i];
  end

  lockstep_value #(.NAME(NAME), .WIDTH(DEPTH * WIDTH)) u_value (.clock(clock), .value(bits));

endmodule

module lockstep_matrix #(
  parameter string NAME = "",
  parameter int    ROWS = 1,
  parameter int    COLUMNS = 1,
  parameter int    WIDTH = 8
) (
  input logic             clock,
  input logic [WIDTH-1:0] value [ROWS][COLUMNS]
);

  logic [ROWS*COLUMNS*WIDTH-1:0] bits;

  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
      assign bits[(r*COLUMNS + c)*WIDTH +: WIDTH] = value[r][c];
    end
  end

  lockstep_value #(.NAME(NAME), .WIDTH(ROWS * COLUMNS * WIDTH)) u_value (.clock(clock), .value(bits));

endmodule

// CHIP PORTS
bind bolus_chip lockstep_value #("wb_data", 10)     lockstep_wb_data     (clk_core, wb_data);
bind bolus_chip lockstep_value #("clkout_adc", 1)   lockstep_clkout_adc  (clk_core, clkout_adc);
bind bolus_chip lockstep_value #("rc_clk", 1)       lockstep_rc_clk      (clk_core, rc_clk);
bind bolus_chip lockstep_value #("rc_data", 8)      lockstep_rc_data     (clk_core, rc_data);
bind bolus_chip lockstep_value #("rc_valid", 1)     lockstep_rc_valid    (clk_core, rc_valid);
bind bolus_chip lockstep_value #("rc_sync", 1)      lockstep_rc_sync     (clk_core, rc_sync);
bind bolus_chip lockstep_value #("ld_code", 16)     lockstep_ld_code     (clk_core, ld_code);
bind bolus_chip lockstep_value #("clkout_ld", 1)    lockstep_clkout_ld   (clk_core, clkout_ld);
bind bolus_chip lockstep_value #("so_data", 8)      lockstep_so_data     (clk_core, so_data);
bind bolus_chip lockstep_value #("so_valid", 1)     lockstep_so_valid    (clk_core, so_valid);
bind bolus_chip lockstep_value #("so_ready", 1)     lockstep_so_ready    (clk_core, so_ready);
bind bolus_chip lockstep_value #("wr_data", 8)      lockstep_wr_data     (clk_core, wr_data);
bind bolus_chip lockstep_value #("wr_valid", 1)     lockstep_wr_valid    (clk_core, wr_valid);
bind bolus_chip lockstep_value #("wr_ready", 1)     lockstep_wr_ready    (clk_core, wr_ready);
bind bolus_chip lockstep_value #("clkout_host", 1)  lockstep_clkout_host (clk_core, clkout_host);
bind bolus_chip lockstep_value #("spi_sck", 1)      lockstep_spi_sck     (clk_core, spi_sck);
bind bolus_chip lockstep_value #("spi_csn", 1)      lockstep_spi_csn     (clk_core, spi_csn);
bind bolus_chip lockstep_value #("spi_mosi", 1)     lockstep_spi_mosi    (clk_core, spi_mosi);
bind bolus_chip lockstep_value #("spi_miso", 1)     lockstep_spi_miso    (clk_core, spi_miso);
bind bolus_chip lockstep_value #("clk_core", 1)     lockstep_clk_core    (clk_core, clk_core);
bind bolus_chip lockstep_value #("rst_n", 1)        lockstep_rst_n       (clk_core, rst_n);
bind bolus_chip lockstep_value #("test_mode", 1)    lockstep_test_mode   (clk_core, test_mode);
bind bolus_chip lockstep_value #("scan_en", 1)      lockstep_scan_en     (clk_core, scan_en);
bind bolus_chip lockstep_value #("scan_in", 4)      lockstep_scan_in     (clk_core, scan_in);
bind bolus_chip lockstep_value #("scan_out", 4)     lockstep_scan_out    (clk_core, scan_out);

// GATED BANKS
// The banks sit below gated clocks, so they take clk_core by an upward reference to the chip.
bind po_syndrome lockstep_matrix #("po_syndrome.hold", LANES, 16, 8)
  lockstep_hold (bolus_chip.clk_core, hold);

bind po_key_equation lockstep_array #("po_key_equation.psi", 17, 8)
  lockstep_psi (bolus_chip.clk_core, psi);
bind po_key_equation lockstep_array #("po_key_equation.locator", 9, 8)
  lockstep_locator (bolus_chip.clk_core, locator);
bind po_key_equation lockstep_array #("po_key_equation.previous", 8, 8)
  lockstep_previous (bolus_chip.clk_core, previous);
bind po_key_equation lockstep_array #("po_key_equation.window", 9, 8)
  lockstep_window (bolus_chip.clk_core, window);

bind po_chien_forney lockstep_array #("po_chien_forney.block_point", 16, 8)
  lockstep_block_point (bolus_chip.clk_core, block_point);
bind po_chien_forney lockstep_array #("po_chien_forney.block_row", 16, 8)
  lockstep_block_row (bolus_chip.clk_core, block_row);
bind po_chien_forney lockstep_array #("po_chien_forney.block_coefficient", 16, 8)
  lockstep_block_coefficient (bolus_chip.clk_core, block_coefficient);
bind po_chien_forney lockstep_array #("po_chien_forney.root_point", 16, 8)
  lockstep_root_point (bolus_chip.clk_core, root_point);
bind po_chien_forney lockstep_array #("po_chien_forney.root_row", 16, 8)
  lockstep_root_row (bolus_chip.clk_core, root_row);
bind po_chien_forney lockstep_array #("po_chien_forney.root_coefficient", 16, 8)
  lockstep_root_coefficient (bolus_chip.clk_core, root_coefficient);
bind po_chien_forney lockstep_array #("po_chien_forney.stage_row", 15, 8)
  lockstep_stage_row (bolus_chip.clk_core, stage_row);
bind po_chien_forney lockstep_array #("po_chien_forney.stage_value", 15, 8)
  lockstep_stage_value (bolus_chip.clk_core, stage_value);

bind ecc_buffer lockstep_array #("ecc_buffer.erasure_flags", 2, 208)
  lockstep_erasure_flags (bolus_chip.clk_core, erasure_flags);
