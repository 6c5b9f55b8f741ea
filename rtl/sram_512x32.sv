// ===========================================================================
// sram_512x32.sv : wrapper of the 512 x 32 SRAM macro
// ===========================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Functional port
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm
);

  logic        gclk;
  logic        enable;

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;

  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [31:0] bist_din_q;
  logic [31:0] bist_bm_q;

  logic        capture_q;
  logic [31:0] dout;
  logic [31:0] dout_q;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The clock runs from the cycle of the request until the edge that
  // captures A_DOUT, and for one edge after every change of bist_en.
  assign enable = req
                | bist_men
                | (bist_en ^ bist_en_q)
                | men_q
                | bist_men_q
                | capture_q;

  clock_gate u_cg (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // Control
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      men_q      <= 1'b0;
      wen_q      <= 1'b0;
      ren_q      <= 1'b0;
      bist_en_q  <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      capture_q  <= 1'b0;
    end else begin
      men_q      <= req;
      wen_q      <= req & we;
      ren_q      <= req & ~we;
      bist_en_q  <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      capture_q  <= (men_q & ren_q) | (bist_men_q & bist_ren_q);
    end
  end

  // Address and data
  always_ff @(posedge gclk) begin
    addr_q      <= addr;
    wdata_q     <= wdata;
    bist_addr_q <= bist_addr;
    bist_din_q  <= bist_din;
    bist_bm_q   <= bist_bm;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (gclk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (gclk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (bist_din_q),
    .A_BIST_BM   (bist_bm_q)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  // A_DOUT goes straight into this register, with no load enable, because
  // clock to A_DOUT takes most of the cycle. The macro holds A_DOUT from one
  // read to the next, and the gated clock stops while idle, so rdata keeps
  // the last word read.
  always_ff @(posedge gclk) begin
    dout_q <= dout;
  end

  assign rdata = dout_q;

endmodule
