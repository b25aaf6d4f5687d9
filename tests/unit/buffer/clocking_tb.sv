// Unit testbench for the clocking wrappers on the kit cell models.
`timescale 1ns / 1ps

module clocking_tb;

  logic clk = 1'b0;
  logic other_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic [2:0] sync_d = '0;
  int errors = 0;

  always #5 clk = ~clk;
  always #17 other_clk = ~other_clk;

  logic [1:0] phase;
  logic [3:0] phase_enable;
  logic clkout_adc;
  logic clkout_ld;
  logic clkout_host;
  logic rst_n_out;
  logic [2:0] sync_q;
  logic muxed_clk;
  logic gated_clk;

  clock_phase u_phase (.clk(clk), .rst_n(rst_n_out), .phase(phase), .phase_enable(phase_enable),
                       .clkout_adc(clkout_adc), .clkout_ld(clkout_ld), .clkout_host(clkout_host));
  reset_sync u_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(rst_n_out));
  sync_2ff #(.WIDTH(3), .RESET_VALUE(3'b101)) u_sync (.clk(clk), .rst_n(rst_n_out), .d(sync_d), .q(sync_q));
  test_clock_mux u_mux (.clk_func(other_clk), .clk_test(clk), .test_mode(test_mode), .clk_out(muxed_clk));
  clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(gated_clk));

  task automatic check(string what, bit condition);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  int gated_edges = 0;
  always @(posedge gated_clk) gated_edges++;

  initial begin
    // reset release after two edges
    #12;
    check("reset held", rst_n_out == 1'b0);
    check("sync reset value", sync_q == 3'b101);
    rst_n = 1'b1;
    @(posedge clk);
    #1 check("release not after one edge", rst_n_out == 1'b0);
    @(posedge clk);
    #1 check("release after two edges", rst_n_out == 1'b1);
    check("phase 0 after reset", phase == 2'd0 && clkout_ld == 1'b1);

    // phase sequence and forwarded clocks
    for (int i = 0; i < 16; i++) begin
      check("phase_enable one-hot", phase_enable == (4'b0001 << phase));
      check("clkout high in phases 0 and 1", clkout_adc == (phase < 2'd2) && clkout_ld == clkout_adc
            && clkout_host == clkout_adc);
      check("phase counts", phase == 2'(i));
      @(posedge clk);
      #1;
    end

    // synchronizer latency
    sync_d = 3'b010;
    @(posedge clk);
    #1 check("sync one edge", sync_q == 3'b000);
    @(posedge clk);
    #1 check("sync two edges", sync_q == 3'b010);

    // asynchronous assertion and test bypass
    #2 rst_n = 1'b0;
    #1 check("asynchronous assertion", rst_n_out == 1'b0);
    test_mode = 1'b1;
    #1 rst_n = 1'b1;
    #1 check("test mode bypass", rst_n_out == 1'b1);
    check("test clock selected", muxed_clk == clk);
    #3 check("test clock follows", muxed_clk == clk);
    test_mode = 1'b0;
    #1 check("functional clock selected", muxed_clk == other_clk);

    // clock gate
    @(negedge clk);
    gated_edges = 0;
    repeat (5) @(negedge clk);
    check("gate closed", gated_edges == 0);
    enable = 1'b1;
    repeat (5) @(negedge clk);
    check("gate open", gated_edges == 5);
    enable = 1'b0;
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    check("test enable opens gate", gated_edges == 8);
    test_enable = 1'b0;
    #3 enable = 1'b1;
    #1 enable = 1'b0;
    repeat (2) @(negedge clk);
    check("no glitch from a pulse while clk is high", gated_edges == 8);

    if (errors == 0) $display("PASS clocking_tb");
    else $display("FAIL clocking_tb: %0d errors", errors);
    $finish;
  end

endmodule
