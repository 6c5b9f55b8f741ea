// ===========================================================================
// sram_models.sv : SRAM macro models that check their pin activity
// ===========================================================================

`timescale 1ns / 1ps

module sram_model #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 32
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [DATA_BITS-1:0] A_DIN,
  output wire [DATA_BITS-1:0] A_DOUT,
  input  wire [DATA_BITS-1:0] A_BM,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [DATA_BITS-1:0] A_BIST_DIN,
  input  wire [DATA_BITS-1:0] A_BIST_BM
);

  logic [DATA_BITS-1:0] memory [2**ADDR_BITS];
  logic [DATA_BITS-1:0] dout_q;
  string                name;
  int                   index = -1;
  bit                   clocked = 0;

  // BIST multiplexer
  wire                 clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                 men     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                 wen     = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                 ren     = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [ADDR_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [DATA_BITS-1:0] din     = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [DATA_BITS-1:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire [DATA_BITS-1:0] merged  = (memory[address] & ~mask) | (din & mask);

  // Path of the kit-named instance, without u_core
  initial begin
    name  = $sformatf("%m");
    name  = name.substr(0, name.len() - 8);
    index = sram_activity::enroll(name);
    if (index < 0) $error("%s: no room to count the activity of another macro", name);
  end

  // Access, with the written word on A_DOUT when REN is high too
  always @(posedge clock) begin
    if (men && wen) begin
      memory[address] <= merged;
      if (ren) dout_q <= merged;
    end else if (men && ren) begin
      dout_q <= memory[address];
    end

    // The first edge of a simulation is not judged. A register whose reset
    // is low from time zero sees no reset edge, so in a gate-level run from a
    // random start it is cleared only at its first clock edge, which the
    // macro samples with the register's start value.
    if (sram_activity::armed) begin
      if (men && (wen == ren) && clocked) begin
        sram_activity::violations++;
        $error("%s: enabled with WEN %b and REN %b; an enabled macro must either read or write", name, wen, ren);
      end
      sram_activity::count(index, men, wen, ren);
      if (index >= 0 && sram_activity::idle_run[index] == sram_activity::IDLE_EDGES_MAX + 1) begin
        sram_activity::violations++;
        $error("%s: %0d clock edges in a row with the macro disabled; the clock must stop after %0d", name,
               sram_activity::idle_run[index], sram_activity::IDLE_EDGES_MAX);
      end
    end
    clocked = 1;
  end

  assign A_DOUT = dout_q;

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  sram_model #(.ADDR_BITS(9), .DATA_BITS(32)) u_core (.*);

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_model #(.ADDR_BITS(9), .DATA_BITS(64)) u_core (.*);

endmodule
