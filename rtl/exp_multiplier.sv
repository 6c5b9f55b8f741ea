// ===========================================================================
// exp_multiplier.sv : two-stage multiply-add of the exponential unit
// ===========================================================================

module exp_multiplier #(
  parameter int A_WIDTH   = 32,
  parameter int B_WIDTH   = 32,
  parameter int LOW_WIDTH = 16,
  parameter int SUM_WIDTH = 64
) (
  input  logic                        clk,
  input  logic signed [A_WIDTH-1:0]   a,
  input  logic signed [B_WIDTH-1:0]   b,
  input  logic signed [SUM_WIDTH-1:0] addend,
  output logic signed [SUM_WIDTH-1:0] sum
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]    low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;
  logic signed [SUM_WIDTH-1:0]          addend_q;

  // Stage 1: a times the unsigned low part and the signed high part of b
  always_ff @(posedge clk) begin
    low_product  <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high_product <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
    addend_q     <= addend;
  end

  // Stage 2: partial products and addend
  always_ff @(posedge clk) begin
    sum <= (SUM_WIDTH'(high_product) <<< LOW_WIDTH) + SUM_WIDTH'(low_product) + addend_q;
  end

endmodule
