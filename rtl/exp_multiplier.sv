// ===========================================================================
// exp_multiplier.sv : two-stage multiply-add of the exponential unit
// ===========================================================================

module exp_multiplier #(
  parameter int A_WIDTH      = 32,
  parameter int B_WIDTH      = 32,
  parameter int LOW_WIDTH    = 16,
  parameter int SUM_WIDTH    = 64,
  parameter bit USE_ADDEND   = 1'b1,
  parameter int ADDEND_WIDTH = 64,
  parameter int ADDEND_SHIFT = 0
) (
  input  logic                           clk,
  input  logic signed [A_WIDTH-1:0]      a,
  input  logic signed [B_WIDTH-1:0]      b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [ADDEND_WIDTH-1:0] addend,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [SUM_WIDTH-1:0]    sum
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]    low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;
  logic signed [SUM_WIDTH-1:0]          shifted_addend;

  // Stage 1: a times the unsigned low part and the signed high part of b
  always_ff @(posedge clk) begin
    low_product  <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high_product <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  // The addend waits beside the partial products. Multipliers without one
  // carry no register for it.
  if (USE_ADDEND) begin : g_addend
    logic signed [ADDEND_WIDTH-1:0] addend_q;

    always_ff @(posedge clk) begin
      addend_q <= addend;
    end

    assign shifted_addend = SUM_WIDTH'(addend_q) <<< ADDEND_SHIFT;
  end else begin : g_no_addend
    assign shifted_addend = '0;
  end

  // Stage 2: partial products and addend
  always_ff @(posedge clk) begin
    sum <= (SUM_WIDTH'(high_product) <<< LOW_WIDTH) + SUM_WIDTH'(low_product) + shifted_addend;
  end

endmodule
