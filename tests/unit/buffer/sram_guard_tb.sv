// Unit testbench for the BIST enable guard of sram_1024x64 on the kit SRAM model.
`timescale 1ns / 1ps

module sram_guard_tb;

  localparam int RANDOM_CYCLES = 400;

  // Cycles to hold bist_en after each toggle. Runs of 1 change it on consecutive edges, and a
  // 2 changes it again after a single steady cycle.
  localparam int HOLDS [16] = '{4, 1, 1, 3, 2, 1, 5, 2, 2, 1, 1, 1, 4, 3, 1, 6};

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT PORTS
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [9:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [7:0]  wmask = '1;
  logic [63:0] rdata;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [9:0]  bist_addr = '0;
  logic        bist_background = 1'b0;
  logic        fail;

  sram_1024x64 dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .men            (men),
    .wen            (wen),
    .ren            (ren),
    .addr           (addr),
    .wdata          (wdata),
    .wmask          (wmask),
    .rdata          (rdata),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_background(bist_background),
    .bist_compare   (1'b0),
    .bist_expect    (1'b0),
    .bist_clear     (1'b0),
    .fail           (fail)
  );

  // MACRO PINS
  wire pin_clk = dut.u_macro.A_CLK;
  wire pin_bist_en = dut.u_macro.A_BIST_EN;
  wire pin_men = dut.u_macro.A_MEN;
  wire pin_bist_men = dut.u_macro.A_BIST_MEN;

  // STIMULUS
  int    steady_edges = 3;               // clk edges bist_en has held its value, the next one included
  int    toggles = 0;
  int    drive_cycle = 0;
  string phase = "reset";
  bit [31:0] random_state = 32'h1f2e_3d4c;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Inputs change on the falling edge, half a cycle clear of the macro edge.
  task automatic drive(bit next_bist_en, bit next_men, bit next_bist_men, bit next_ren, bit next_wen);
    bit [31:0] value;
    @(negedge clk);
    if (next_bist_en != bist_en) begin
      steady_edges = 1;
      toggles++;
    end else begin
      steady_edges++;
    end
    value = next_random();
    bist_en = next_bist_en;
    men = next_men;
    bist_men = next_bist_men;
    ren = next_ren;
    wen = next_wen;
    bist_ren = next_ren;
    bist_wen = next_wen;
    addr = value[9:0];
    bist_addr = value[19:10];
    wdata = {value, ~value};
    bist_background = value[31];
    drive_cycle++;
  endtask

  task automatic toggle_pattern(bit next_men, bit next_bist_men, bit next_ren, bit next_wen);
    foreach (HOLDS[i]) begin
      drive(!bist_en, next_men, next_bist_men, next_ren, next_wen);
      repeat (HOLDS[i] - 1) drive(bist_en, next_men, next_bist_men, next_ren, next_wen);
    end
  endtask

  task automatic request_phase(string name, bit next_men, bit next_bist_men, bit next_ren, bit next_wen);
    phase = name;
    toggle_pattern(next_men, next_bist_men, next_ren, next_wen);
    repeat (4) drive(bist_en, next_men, next_bist_men, next_ren, next_wen);
  endtask

  // CHECKS
  int checks = 0;
  int macro_edges = 0;
  int changes = 0;
  int consecutive_changes = 0;
  int follow_checks = 0;
  logic changed_last = 1'b0;             // A_BIST_EN changed at the previous macro edge

  task automatic check(bit condition, string what);
    checks++;
    if (!condition) begin
      $display("SRAM GUARD FAIL: %s, macro edge %0d, drive cycle %0d, %s phase, %0t",
               what, macro_edges, drive_cycle, phase, $time);
      $fatal(1);
    end
  endtask

  // Pins are read at the edge, before the wrapper's registers update, and A_BIST_EN again 1 ns
  // later to see whether it changed at this edge.
  always @(posedge pin_clk) begin
    logic bist_en_before;
    logic bist_en_after;
    logic men_at_edge;
    logic bist_men_at_edge;
    logic requested_men;
    logic requested_bist_men;
    logic functional;
    int   steady;

    bist_en_before = pin_bist_en;
    men_at_edge = pin_men;
    bist_men_at_edge = pin_bist_men;
    requested_men = men;
    requested_bist_men = bist_men;
    functional = !bist_en;
    steady = steady_edges;
    #1;
    bist_en_after = pin_bist_en;
    macro_edges++;

    // edge of a change
    if (bist_en_after !== bist_en_before) begin
      changes++;
      if (changed_last) consecutive_changes++;
      check(men_at_edge === 1'b0, $sformatf("A_MEN high at the A_CLK edge where A_BIST_EN goes %b", bist_en_after));
      check(bist_men_at_edge === 1'b0,
            $sformatf("A_BIST_MEN high at the A_CLK edge where A_BIST_EN goes %b", bist_en_after));
    end

    // edge after a change
    if (changed_last) begin
      check(men_at_edge === 1'b0, "A_MEN high at the A_CLK edge after an A_BIST_EN change");
      check(bist_men_at_edge === 1'b0, "A_BIST_MEN high at the A_CLK edge after an A_BIST_EN change");
    end

    // steady mode
    if (steady >= 3) begin
      follow_checks++;
      if (functional) begin
        check(men_at_edge === requested_men,
              $sformatf("A_MEN %b for men %b with bist_en low for %0d cycles", men_at_edge, requested_men, steady));
      end else begin
        check(bist_men_at_edge === requested_bist_men,
              $sformatf("A_BIST_MEN %b for bist_men %b with bist_en high for %0d cycles", bist_men_at_edge,
                        requested_bist_men, steady));
      end
    end

    changed_last = bist_en_after !== bist_en_before;
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (3) drive(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    rst_n = 1'b1;
    repeat (3) drive(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);

    request_phase("read requests", 1'b1, 1'b1, 1'b1, 1'b0);
    request_phase("write requests", 1'b1, 1'b1, 1'b0, 1'b1);
    request_phase("men only", 1'b1, 1'b0, 1'b1, 1'b0);
    request_phase("bist_men only", 1'b0, 1'b1, 1'b1, 1'b0);
    request_phase("idle requests", 1'b0, 1'b0, 1'b0, 1'b0);

    // random requests, with bist_en toggling in about one cycle of three
    phase = "random";
    repeat (RANDOM_CYCLES) begin
      bit [31:0] value;
      value = next_random();
      drive(value[1:0] == 2'd0 ? !bist_en : bist_en, value[8], value[9], value[10], value[11]);
    end

    phase = "end";
    repeat (4) drive(bist_en, 1'b0, 1'b0, 1'b0, 1'b0);

    // A run that saw no change or no steady edge proves nothing.
    $display("macro edges %0d, bist_en toggles %0d, A_BIST_EN changes %0d (%0d on consecutive edges), steady edges %0d",
             macro_edges, toggles, changes, consecutive_changes, follow_checks);
    if (checks == 0) begin
      $display("SRAM GUARD FAIL: no checks at the macro pins");
      $fatal(1);
    end
    check(changes == toggles, $sformatf("A_BIST_EN changed %0d times for %0d bist_en toggles", changes, toggles));
    check(consecutive_changes > 0, "no A_BIST_EN changes on consecutive edges");
    check(follow_checks > 0, "no macro edge with bist_en steady");
    $display("SRAM GUARD PASS %0d checks", checks);
    $finish;
  end

endmodule
