// ===========================================================================
// tb.sv : testbench SRAM models against the kit's, pin for pin
// ===========================================================================

`timescale 1ns / 1ps

module tb;

  localparam int CYCLES = 200000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Pins shared by all four models, 64 bits wide
  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr;
  logic [63:0] din;
  logic [63:0] bm;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;

  logic [31:0] narrow_own;
  logic [31:0] narrow_kit;
  logic [63:0] wide_own;
  logic [63:0] wide_kit;

  // =========================================================================
  // Models
  // =========================================================================

  RM_IHPSG13_1P_512x32_c2_bm_bist u_narrow_own (
    .A_CLK (clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din[31:0]),
    .A_DLY (1'b1), .A_DOUT (narrow_own), .A_BM (bm[31:0]), .A_BIST_CLK (clk), .A_BIST_EN (bist_en),
    .A_BIST_MEN (bist_men), .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN (bist_din[31:0]), .A_BIST_BM (bist_bm[31:0])
  );

  kit_512x32 u_narrow_kit (
    .A_CLK (clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din[31:0]),
    .A_DLY (1'b1), .A_DOUT (narrow_kit), .A_BM (bm[31:0]), .A_BIST_CLK (clk), .A_BIST_EN (bist_en),
    .A_BIST_MEN (bist_men), .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN (bist_din[31:0]), .A_BIST_BM (bist_bm[31:0])
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_wide_own (
    .A_CLK (clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din),
    .A_DLY (1'b1), .A_DOUT (wide_own), .A_BM (bm), .A_BIST_CLK (clk), .A_BIST_EN (bist_en),
    .A_BIST_MEN (bist_men), .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN (bist_din), .A_BIST_BM (bist_bm)
  );

  kit_512x64 u_wide_kit (
    .A_CLK (clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (addr), .A_DIN (din),
    .A_DLY (1'b1), .A_DOUT (wide_kit), .A_BM (bm), .A_BIST_CLK (clk), .A_BIST_EN (bist_en),
    .A_BIST_MEN (bist_men), .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN (bist_din), .A_BIST_BM (bist_bm)
  );

  // =========================================================================
  // Stimulus and compare
  // =========================================================================

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // Mostly full or empty masks, so that reads see whole words written
  function automatic logic [63:0] random_mask();
    case ($urandom_range(3))
      0:       return '0;
      1:       return random64();
      default: return '1;
    endcase
  endfunction

  int mismatches = 0;
  int compared   = 0;
  int functional = 0;
  int bist       = 0;
  int through    = 0;

  initial begin
    {men, wen, ren, bist_en, bist_men, bist_wen, bist_ren} = '0;
    {addr, bist_addr} = '0;
    {din, bm, bist_din, bist_bm} = '0;

    // Fill both ports' view of every word, with the word on A_DOUT
    for (int a = 0; a < 512; a++) begin
      @(negedge clk);
      {men, wen, ren} = 3'b111;
      addr = 9'(a);
      din  = random64();
      bm   = '1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      compared++;
      if (narrow_own !== narrow_kit || wide_own !== wide_kit) begin
        mismatches++;
        if (mismatches <= 5)
          $display("sram_model: cycle %0d: 512x32 %h against the kit's %h, 512x64 %h against %h", cycle,
                   narrow_own, narrow_kit, wide_own, wide_kit);
      end

      if ($urandom_range(63) == 0) bist_en = ~bist_en;
      {men, wen, ren}                = 3'($urandom());
      {bist_men, bist_wen, bist_ren} = 3'($urandom());
      addr      = 9'($urandom_range(15));
      bist_addr = 9'($urandom_range(15));
      if ($urandom_range(7) == 0) addr = 9'($urandom());
      din       = random64();
      bist_din  = random64();
      bm        = random_mask();
      bist_bm   = random_mask();
      if (bist_en ? bist_men : men) begin
        if (bist_en) bist++;
        else         functional++;
        if (bist_en ? bist_wen && bist_ren : wen && ren) through++;
      end
    end

    $display("sram_model: %0d cycles compared, %0d functional and %0d BIST accesses, %0d write-through, %0d mismatches",
             compared, functional, bist, through, mismatches);
    if (mismatches == 0 && compared == CYCLES && functional > 0 && bist > 0 && through > 0)
      $display("sram_model: PASS");
    else
      $display("sram_model: FAIL");
    $finish;
  end

endmodule
