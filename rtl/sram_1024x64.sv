// One 1024x64 single-port SRAM macro with its read register, BIST guard and comparator.
module sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // FUNCTIONAL PORT
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wmask,             // byte mask, bit k enables bits 8k+7:8k
  output logic [63:0] rdata,             // read register, loaded the cycle after the read

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_background,
  input  logic        bist_compare,      // the cycle after a BIST read
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        fail
);

  logic        gclk;
  logic        gate_enable;
  logic        bist_en_q;
  logic        bist_en_qq;
  logic        guard;
  logic        macro_men;
  logic        macro_bist_men;
  logic        read_pending;
  logic        compare_q;
  logic        expect_q;
  logic [63:0] bit_mask;
  logic [63:0] dout;

  // CLOCK GATE
  assign gate_enable = men || bist_en || bist_en_q || bist_en_qq || read_pending || compare_q || bist_clear;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gclk)
  );

  // BIST ENABLE GUARD
  // The macro allows no access on the edges just before and just after A_BIST_EN changes.
  // A_BIST_EN comes from bist_en_q, so both enables are held low while bist_en differs from
  // bist_en_q and while bist_en_q differs from bist_en_qq.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_en_qq <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_en_qq <= bist_en_q;
    end
  end

  assign guard = (bist_en != bist_en_q) || (bist_en_q != bist_en_qq);
  assign macro_men = men && !guard;
  assign macro_bist_men = bist_men && !guard;

  // BYTE MASK
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bit_mask[8*k +: 8] = {8{wmask[k]}};
    end
  end

  // MACRO
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK      (gclk),
    .A_MEN      (macro_men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (bit_mask),
    .A_BIST_CLK (gclk),
    .A_BIST_EN  (bist_en_q),
    .A_BIST_MEN (macro_bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN ({64{bist_background}}),
    .A_BIST_BM  ({64{1'b1}})
  );

  // READ REGISTER
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (bist_en_q) begin
      read_pending <= macro_bist_men && bist_ren && !bist_wen;
    end else begin
      read_pending <= macro_men && ren && !wen;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_pending) begin
      rdata <= dout;
    end
  end

  // COMPARATOR
  // The compare runs on the read register, one cycle after the controller's compare strobe,
  // to keep the 7.4 ns macro access out of the 64-bit reduction.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      compare_q <= bist_compare;
      expect_q <= bist_expect;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (compare_q && (rdata != {64{expect_q}})) begin
      fail <= 1'b1;
    end
  end

endmodule
