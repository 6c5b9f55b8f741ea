// ===========================================================================
// exp_normalizer.sv : rounding to a 16-bit mantissa and exponent
// ===========================================================================

module exp_normalizer #(
  parameter int WIDTH  = 34,
  parameter int OFFSET = -30
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [15:0]      mantissa,
  output logic signed [9:0]       exponent
);

  logic [WIDTH-1:0]        magnitude;
  logic [5:0]              shift;
  logic signed [WIDTH:0]   doubled;
  logic signed [WIDTH:0]   scaled;
  logic signed [17:0]      incremented;
  logic signed [16:0]      rounded;

  // Shift: bit length of the magnitude less 15
  always_comb begin
    magnitude = value ^ {WIDTH{value[WIDTH-1]}};
    shift     = '0;
    for (int i = 15; i < WIDTH - 1; i++) begin
      if (magnitude[i]) begin
        shift = 6'(i - 14);
      end
    end
  end

  // Round half up: floor((2 v / 2^n + 1) / 2) = floor((v + 2^(n-1)) / 2^n)
  always_comb begin
    doubled     = {value, 1'b0};
    scaled      = doubled >>> shift;
    incremented = 18'(scaled) + 18'sd1;
    rounded     = 17'(incremented >>> 1);
  end

  // A carry out of the rounding is held at the largest mantissa
  assign mantissa = (rounded == 17'sd32768) ? 16'sd32767 : rounded[15:0];
  assign exponent = 10'(OFFSET) + 10'($signed({1'b0, shift}));

endmodule
