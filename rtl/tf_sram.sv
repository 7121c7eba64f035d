// IHP 256-word single-port SRAM with pin registers and read capture.
module tf_sram #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             clk_mem,
  input  logic             rst,
  input  logic             test_mode,

  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] din,
  input  logic [WIDTH-1:0] bm,

  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_din,

  output logic [WIDTH-1:0] dout_q
);

  // PIN REGISTERS
  logic             men_q;
  logic             wen_q;
  logic             ren_q;
  logic [7:0]       addr_q;
  logic [WIDTH-1:0] din_q;
  logic [WIDTH-1:0] bm_q;
  logic             bist_en_q;
  logic             bist_men_q;
  logic             bist_wen_q;
  logic             bist_ren_q;
  logic [7:0]       bist_addr_q;
  logic             bist_din_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      men_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
    end else begin
      men_q <= men;
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
    end
  end

  always_ff @(posedge clk) begin
    wen_q <= wen;
    ren_q <= ren;
    addr_q <= addr;
    din_q <= din;
    bm_q <= bm;
    bist_wen_q <= bist_wen;
    bist_ren_q <= bist_ren;
    bist_addr_q <= bist_addr;
    bist_din_q <= bist_din;
  end

  // MACRO ENABLES
  logic macro_men;
  logic macro_bist_men;
  logic macro_bist_en;
  logic macro_read;

  assign macro_men = men_q & ~test_mode;
  assign macro_bist_men = bist_men_q & ~test_mode;
  assign macro_bist_en = bist_en_q & ~test_mode;
  assign macro_read = macro_bist_en ? (macro_bist_men & bist_ren_q) : (macro_men & ren_q);

  // MACRO
  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] macro_bist_din;
  logic [WIDTH-1:0] macro_bist_bm;

  assign macro_bist_din = {WIDTH{bist_din_q}};
  assign macro_bist_bm = '1;

  if (WIDTH == 16) begin : g_256x16
    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk_mem),
      .A_MEN       (macro_men),
      .A_WEN       (wen_q),
      .A_REN       (ren_q),
      .A_ADDR      (addr_q),
      .A_DIN       (din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bm_q),
      .A_BIST_CLK  (clk_mem),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (macro_bist_din),
      .A_BIST_BM   (macro_bist_bm)
    );
  end else if (WIDTH == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk_mem),
      .A_MEN       (macro_men),
      .A_WEN       (wen_q),
      .A_REN       (ren_q),
      .A_ADDR      (addr_q),
      .A_DIN       (din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bm_q),
      .A_BIST_CLK  (clk_mem),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (macro_bist_din),
      .A_BIST_BM   (macro_bist_bm)
    );
  end else begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk_mem),
      .A_MEN       (macro_men),
      .A_WEN       (wen_q),
      .A_REN       (ren_q),
      .A_ADDR      (addr_q),
      .A_DIN       (din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bm_q),
      .A_BIST_CLK  (clk_mem),
      .A_BIST_EN   (macro_bist_en),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (macro_bist_din),
      .A_BIST_BM   (macro_bist_bm)
    );
  end

  // READ CAPTURE
  // The capture register follows every macro read, whatever its source, and has no clock gate.
  logic read_pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      dout_q <= macro_dout;
    end
  end

  // BIST SWITCH
  // The datasheet forbids any access in the cycle before and after A_BIST_EN changes.
  assert property (@(posedge clk) disable iff (rst)
    $changed(macro_bist_en) |-> !(macro_men || macro_bist_men) && $past(!(macro_men || macro_bist_men)))
    else $error("tf_sram: macro access next to an A_BIST_EN change");

endmodule
