// ===========================================================================
// lane.sv : multiply-accumulate lane of the state loop
// ===========================================================================

module lane #(
  parameter int ROWS = 1
) (
  input  logic                  clk,
  input  logic                  test_mode,

  // Exponential unit results of the served modes
  input  logic [ROWS-1:0][15:0] ex_dre_m,
  input  logic [ROWS-1:0][9:0]  ex_dre_e,
  input  logic [ROWS-1:0][15:0] ex_dim_m,
  input  logic [ROWS-1:0][9:0]  ex_dim_e,
  input  logic [ROWS-1:0][15:0] ex_f_m,
  input  logic [ROWS-1:0][9:0]  ex_f_e,
  input  logic [ROWS-1:0][15:0] ex_g_re,
  input  logic [ROWS-1:0][15:0] ex_g_im,
  input  logic [ROWS-1:0][7:0]  ex_g_e,
  input  logic [ROWS-1:0]       ex_real,

  // Coefficient words, states and hub broadcast
  input  logic [ROWS-1:0][31:0] coef_rdata,
  input  logic [ROWS-1:0][31:0] state,
  input  logic [4:0]            block_exponent,
  input  logic [15:0]           bus_mantissa,
  input  logic [9:0]            bus_exponent,

  // Captures
  input  logic                  capture_ex,
  input  logic                  capture_exponents,

  // Multiplier stage
  input  logic                  hold_load,
  input  logic                  mul_coef_high,
  input  logic                  mul_coef_low,
  input  logic                  mul_coef_hold,
  input  logic                  mul_d_re,
  input  logic                  mul_d_other,
  input  logic                  mul_bus,
  input  logic                  mul_z_re,
  input  logic                  mul_z_im,
  input  logic                  mul_row,

  // Product and shift amount stage
  input  logic                  shift_gain,
  input  logic                  shift_gain_imag,
  input  logic                  shift_scale,
  input  logic [1:0]            shift_term,
  input  logic                  shift_negate,
  input  logic                  shift_row,
  input  logic                  shift_load,

  // Accumulators
  input  logic                  acc_re_load,
  input  logic                  acc_re_clear,
  input  logic                  acc_re_state,
  input  logic                  acc_re_product,
  input  logic                  acc_im_load,
  input  logic                  acc_im_clear,
  input  logic                  acc_im_state,
  input  logic                  acc_im_product,
  input  logic                  acc_row,

  // Scaling exponent and normalization
  input  logic [ROWS-1:0]       scale_load,
  input  logic                  scale_row,
  input  logic                  norm_first,
  input  logic                  norm_first_imag,
  input  logic                  norm_first_dz,
  input  logic                  norm_first_row,
  input  logic [ROWS-1:0]       norm_first_re,
  input  logic [ROWS-1:0]       norm_first_im,
  input  logic                  norm_second_imag,
  input  logic                  norm_second_dz,
  input  logic                  norm_second_row,
  input  logic [ROWS-1:0]       norm_second_re,
  input  logic [ROWS-1:0]       norm_second_im,

  // Results
  output logic [ROWS-1:0][15:0] dz_re_m,
  output logic [ROWS-1:0][9:0]  dz_re_e,
  output logic [ROWS-1:0][15:0] dz_im_m,
  output logic [ROWS-1:0][9:0]  dz_im_e,
  output logic [31:0]           result,
  output logic [15:0]           sample
);

  // ===========================================================================
  // Sizes
  // ===========================================================================

  // The specification's accumulator width, which keeps every sum exact
  localparam int ACC_WIDTH  = 50;
  localparam int TERM_WIDTH = 45;

  // Row selects reduce to zero where the lane serves one row
  localparam logic ROW_MASK = 1'(ROWS - 1);

  localparam logic signed [TERM_WIDTH-1:0] TERM_MAX = {1'b0, {(TERM_WIDTH-1){1'b1}}};
  localparam logic signed [TERM_WIDTH-1:0] TERM_MIN = {1'b1, {(TERM_WIDTH-1){1'b0}}};

  // ===========================================================================
  // Mode registers
  // ===========================================================================

  // dim_f holds Im D of a complex mode and F of a real one, so that the
  // second scaling product reads the same registers in both cases.
  logic [ROWS-1:0][15:0] dre_m;
  logic [ROWS-1:0][9:0]  dre_e;
  logic [ROWS-1:0][15:0] dim_f_m;
  logic [ROWS-1:0][9:0]  dim_f_e;
  logic [ROWS-1:0][15:0] g_re;
  logic [ROWS-1:0][15:0] g_im;
  logic [ROWS-1:0][7:0]  g_e;
  logic [ROWS-1:0]       is_real;
  logic [ROWS-1:0][9:0]  projection_exp;
  logic [ROWS-1:0][7:0]  rebuild_exp;
  logic [ROWS-1:0][9:0]  scale_exp;
  logic                  mode_clk;
  logic                  exponents_clk;

  clock_gate u_cg_mode (
    .clk       (clk),
    .enable    (capture_ex),
    .test_mode (test_mode),
    .gclk      (mode_clk)
  );

  always_ff @(posedge mode_clk) begin
    for (int q = 0; q < ROWS; q++) begin
      dre_m[q]   <= ex_dre_m[q];
      dre_e[q]   <= ex_dre_e[q];
      dim_f_m[q] <= ex_real[q] ? ex_f_m[q] : ex_dim_m[q];
      dim_f_e[q] <= ex_real[q] ? ex_f_e[q] : ex_dim_e[q];
      g_re[q]    <= ex_g_re[q];
      g_im[q]    <= ex_g_im[q];
      g_e[q]     <= ex_g_e[q];
      is_real[q] <= ex_real[q];
    end
  end

  // Exponents of the coefficient rows: Ep = eI + ex, eV
  clock_gate u_cg_exponents (
    .clk       (clk),
    .enable    (capture_exponents),
    .test_mode (test_mode),
    .gclk      (exponents_clk)
  );

  always_ff @(posedge exponents_clk) begin
    for (int q = 0; q < ROWS; q++) begin
      projection_exp[q] <= 10'($signed(coef_rdata[q][7:0])) + 10'(block_exponent);
      rebuild_exp[q]    <= coef_rdata[q][15:8];
    end
  end

  // ===========================================================================
  // Multiplier, first stage
  // ===========================================================================

  // z, then dz, of each served mode
  logic [ROWS-1:0][15:0] value_re_m;
  logic [ROWS-1:0][9:0]  value_re_e;
  logic [ROWS-1:0][15:0] value_im_m;
  logic [ROWS-1:0][9:0]  value_im_e;

  logic               mul_select;
  logic [31:0]        coef_word;
  logic [15:0]        coef_hold;
  logic [15:0]        operand_a;
  logic [15:0]        operand_b;
  logic signed [23:0] partial_high;
  logic signed [24:0] partial_low;
  logic               coef_hold_clk;

  assign mul_select = mul_row & ROW_MASK;
  assign coef_word  = coef_rdata[mul_select];

  // The imaginary half of the first word is kept, because word 12 takes the
  // read data in the following cycle.
  clock_gate u_cg_coef_hold (
    .clk       (clk),
    .enable    (hold_load),
    .test_mode (test_mode),
    .gclk      (coef_hold_clk)
  );

  always_ff @(posedge coef_hold_clk) begin
    coef_hold <= coef_word[15:0];
  end

  // One-hot operand selects
  assign operand_a = ({16{mul_coef_high}} & coef_word[31:16])
                   | ({16{mul_coef_low}}  & coef_word[15:0])
                   | ({16{mul_coef_hold}} & coef_hold)
                   | ({16{mul_d_re}}      & dre_m[mul_select])
                   | ({16{mul_d_other}}   & dim_f_m[mul_select]);
  assign operand_b = ({16{mul_bus}}  & bus_mantissa)
                   | ({16{mul_z_re}} & value_re_m[mul_select])
                   | ({16{mul_z_im}} & value_im_m[mul_select]);

  // Upper and lower bytes of the first operand
  always_ff @(posedge clk) begin
    partial_high <= 24'($signed(operand_a[15:8]) * $signed(operand_b));
    partial_low  <= 25'($signed({1'b0, operand_a[7:0]}) * $signed(operand_b));
  end

  // ===========================================================================
  // Multiplier, second stage and shift amount
  // ===========================================================================

  logic               shift_select;
  logic               negate;
  logic               zero;
  logic signed [23:0] high_sign;
  logic signed [24:0] low_sign;
  logic signed [31:0] product;
  logic signed [9:0]  exponent_a;
  logic signed [9:0]  exponent_b;
  logic signed [9:0]  exponent_c;
  logic signed [9:0]  shift_amount;
  logic [5:0]         left_next;
  logic [4:0]         right_next;
  logic signed [31:0] term_operand;
  logic [5:0]         term_left;
  logic [4:0]         term_right;
  logic               shift_clk;

  assign shift_select = shift_row & ROW_MASK;

  // p2 of a complex mode is negated, p3 and p4 of a real mode are zero
  assign negate = shift_negate || (shift_scale && shift_term == 2'd1 && !is_real[shift_select]);
  assign zero   = shift_scale && shift_term[1] && is_real[shift_select];

  // -(h 2^8 + l) = ~h 2^8 + ~l + 257, one carry chain
  assign high_sign = negate ? ~partial_high : partial_high;
  assign low_sign  = negate ? ~partial_low : partial_low;
  assign product   = zero ? 32'sd0 : (32'(high_sign) <<< 8) + 32'(low_sign) + (negate ? 32'sd257 : 32'sd0);

  // Shift amount: s = a + b - c
  always_comb begin
    exponent_a = 10'($signed(rebuild_exp[shift_select]));
    exponent_b = $signed(bus_exponent);
    exponent_c = '0;
    if (shift_gain) begin
      exponent_a = 10'($signed(g_e[shift_select]));
      exponent_b = '0;
      exponent_c = $signed(projection_exp[shift_select]);
    end else if (shift_scale) begin
      exponent_a = $signed(shift_term[0] ? dim_f_e[shift_select] : dre_e[shift_select]);
      exponent_b = $signed((shift_term[0] ^ shift_term[1]) ? value_im_e[shift_select] : value_re_e[shift_select]);
      exponent_c = $signed(scale_exp[shift_select]);
    end
  end

  assign shift_amount = exponent_a + exponent_b - exponent_c;

  // Left shifts stop at 45 and right shifts at 31, which gives the same term.
  always_comb begin
    left_next  = '0;
    right_next = '0;
    if (shift_amount > 10'sd45) begin
      left_next = 6'd45;
    end else if (shift_amount >= 10'sd0) begin
      left_next = shift_amount[5:0];
    end else if (shift_amount < -10'sd31) begin
      right_next = 5'd31;
    end else begin
      right_next = 5'(-shift_amount);
    end
  end

  // Loads on a gain, scaling or rebuild term
  clock_gate u_cg_shift (
    .clk       (clk),
    .enable    (shift_load),
    .test_mode (test_mode),
    .gclk      (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    term_left  <= left_next;
    term_right <= right_next;
    if (shift_gain) begin
      if (is_real[shift_select]) begin
        term_operand <= '0;
      end else if (shift_gain_imag) begin
        term_operand <= 32'($signed(g_im[shift_select]));
      end else begin
        term_operand <= 32'($signed(g_re[shift_select]));
      end
    end else begin
      term_operand <= product;
    end
  end

  // ===========================================================================
  // Term shifter
  // ===========================================================================

  logic signed [TERM_WIDTH-1:0] operand_wide;
  logic signed [TERM_WIDTH-1:0] shifted_right;
  logic signed [TERM_WIDTH-1:0] shifted;
  logic [30:0]                  overflow_mask;
  logic                         overflow;
  logic signed [TERM_WIDTH-1:0] term;

  assign operand_wide  = TERM_WIDTH'(term_operand);
  assign shifted_right = operand_wide >>> term_right;
  assign shifted       = shifted_right <<< term_left;

  // Bits of the operand that land at or above bit 44 must match its sign
  always_comb begin
    for (int j = 0; j < 31; j++) begin
      overflow_mask[j] = (7'(j) + 7'(term_left)) >= 7'd44;
    end
  end

  always_comb begin
    if (term_left == 6'd45) begin
      overflow = (term_operand != 0);
    end else begin
      overflow = |(overflow_mask & (term_operand[30:0] ^ {31{term_operand[31]}}));
    end
  end

  always_ff @(posedge clk) begin
    if (overflow) begin
      term <= term_operand[31] ? TERM_MIN : TERM_MAX;
    end else begin
      term <= shifted;
    end
  end

  // ===========================================================================
  // Accumulators
  // ===========================================================================

  logic                        acc_select;
  logic signed [ACC_WIDTH-1:0] acc_re;
  logic signed [ACC_WIDTH-1:0] acc_im;
  logic signed [ACC_WIDTH-1:0] state_wide;
  logic signed [ACC_WIDTH-1:0] term_wide;
  logic signed [ACC_WIDTH-1:0] partial_high_wide;
  logic signed [ACC_WIDTH-1:0] partial_low_wide;
  logic signed [ACC_WIDTH-1:0] re_base;
  logic signed [ACC_WIDTH-1:0] re_addend;
  logic signed [ACC_WIDTH-1:0] re_extra;
  logic signed [ACC_WIDTH-1:0] re_sum;
  logic signed [ACC_WIDTH-1:0] im_base;
  logic signed [ACC_WIDTH-1:0] im_addend;
  logic signed [ACC_WIDTH-1:0] im_extra;
  logic signed [ACC_WIDTH-1:0] im_sum;
  logic                        acc_re_clk;
  logic                        acc_im_clk;

  assign acc_select        = acc_row & ROW_MASK;
  assign state_wide        = ACC_WIDTH'($signed(state[acc_select]));
  assign term_wide         = ACC_WIDTH'(term);
  assign partial_high_wide = ACC_WIDTH'(partial_high) <<< 8;
  assign partial_low_wide  = ACC_WIDTH'(partial_low);

  // Real part, rebuild and state
  always_comb begin
    re_base   = acc_re;
    re_addend = term_wide;
    re_extra  = '0;
    if (acc_re_state) begin
      re_base = state_wide;
    end else if (acc_re_clear) begin
      re_base = '0;
    end
    if (acc_re_product) begin
      re_addend = partial_high_wide;
      re_extra  = partial_low_wide;
    end
  end

  assign re_sum = re_base + re_addend + re_extra;

  // Imaginary part, and the state plus 2^15 for the sample during the rebuild
  always_comb begin
    im_base   = acc_im;
    im_addend = term_wide;
    im_extra  = '0;
    if (acc_im_state) begin
      im_base  = state_wide;
      im_extra = ACC_WIDTH'(32768);
    end else if (acc_im_clear) begin
      im_base = '0;
    end
    if (acc_im_product) begin
      im_addend = partial_high_wide;
      im_extra  = partial_low_wide;
    end
  end

  assign im_sum = im_base + im_addend + im_extra;

  clock_gate u_cg_acc_re (
    .clk       (clk),
    .enable    (acc_re_load),
    .test_mode (test_mode),
    .gclk      (acc_re_clk)
  );

  clock_gate u_cg_acc_im (
    .clk       (clk),
    .enable    (acc_im_load),
    .test_mode (test_mode),
    .gclk      (acc_im_clk)
  );

  always_ff @(posedge acc_re_clk) begin
    acc_re <= re_sum;
  end

  always_ff @(posedge acc_im_clk) begin
    acc_im <= im_sum;
  end

  // State and sample of the last rebuild term
  always_comb begin
    if (re_sum > ACC_WIDTH'(32'sh7fff_ffff)) begin
      result = 32'h7fff_ffff;
    end else if (re_sum < -ACC_WIDTH'(33'sh0_8000_0000)) begin
      result = 32'h8000_0000;
    end else begin
      result = re_sum[31:0];
    end
  end

  always_comb begin
    if (im_sum > ACC_WIDTH'(32'sh7fff_ffff)) begin
      sample = 16'h7fff;
    end else if (im_sum < -ACC_WIDTH'(33'sh0_8000_0000)) begin
      sample = 16'h8000;
    end else begin
      sample = im_sum[31:16];
    end
  end

  // ===========================================================================
  // Scaling exponent: Es = max(e1, e2, e3, e4) - 14
  // ===========================================================================

  // For a real mode the imaginary z registers hold the gain, so e2 = F_e + eg
  // comes from the same registers as Dim_e + zim_e.
  logic              scale_select;
  logic signed [9:0] z_re_exp;
  logic signed [9:0] z_im_exp;
  logic signed [9:0] d_re_exp;
  logic signed [9:0] d_other_exp;
  logic signed [9:0] z_max;
  logic signed [9:0] d_max;
  logic signed [9:0] complex_exp;
  logic signed [9:0] real_first;
  logic signed [9:0] real_second;
  logic signed [9:0] real_exp;
  logic [ROWS-1:0]   scale_exponent_clk;

  assign scale_select = scale_row & ROW_MASK;
  assign z_re_exp     = $signed(value_re_e[scale_select]);
  assign z_im_exp     = $signed(value_im_e[scale_select]);
  assign d_re_exp     = $signed(dre_e[scale_select]);
  assign d_other_exp  = $signed(dim_f_e[scale_select]);
  assign z_max        = (z_re_exp > z_im_exp) ? z_re_exp : z_im_exp;
  assign d_max        = (d_re_exp > d_other_exp) ? d_re_exp : d_other_exp;
  assign complex_exp  = d_max + z_max - 10'sd14;
  assign real_first   = d_re_exp + z_re_exp - 10'sd14;
  assign real_second  = d_other_exp + z_im_exp - 10'sd14;
  assign real_exp     = (real_first > real_second) ? real_first : real_second;

  for (genvar q = 0; q < ROWS; q++) begin : g_scale

    clock_gate u_cg_scale_exponent (
      .clk       (clk),
      .enable    (scale_load[q]),
      .test_mode (test_mode),
      .gclk      (scale_exponent_clk[q])
    );

    always_ff @(posedge scale_exponent_clk[q]) begin
      scale_exp[q] <= is_real[scale_select] ? real_exp : complex_exp;
    end

  end

  // ===========================================================================
  // Normalization, first stage: shift count and exponent
  // ===========================================================================

  logic                        first_select;
  logic signed [ACC_WIDTH-1:0] first_value;
  logic [ACC_WIDTH-2:0]        sign_change;
  logic [5:0]                  count_next;
  logic [5:0]                  norm_count;
  logic [9:0]                  base_exp;
  logic [9:0]                  value_exp;
  logic [ROWS-1:0]             value_re_exponent_clk;
  logic [ROWS-1:0]             value_im_exponent_clk;

  assign first_select = norm_first_row & ROW_MASK;
  assign first_value  = norm_first_imag ? acc_im : acc_re;
  assign sign_change  = first_value[ACC_WIDTH-1:1] ^ first_value[ACC_WIDTH-2:0];

  // n = (highest sign change at or above bit 15) - 14
  always_comb begin
    count_next = '0;
    for (int p = 15; p < ACC_WIDTH - 1; p++) begin
      if (sign_change[p]) begin
        count_next = 6'(p - 14);
      end
    end
  end

  assign base_exp  = norm_first_dz ? scale_exp[first_select] : projection_exp[first_select];
  assign value_exp = base_exp + 10'(count_next);

  // Shift count, six flops, too few for a gate of their own
  always_ff @(posedge clk) begin
    if (norm_first) begin
      norm_count <= count_next;
    end
  end

  for (genvar q = 0; q < ROWS; q++) begin : g_first

    clock_gate u_cg_value_re_exponent (
      .clk       (clk),
      .enable    (norm_first_re[q]),
      .test_mode (test_mode),
      .gclk      (value_re_exponent_clk[q])
    );

    clock_gate u_cg_value_im_exponent (
      .clk       (clk),
      .enable    (norm_first_im[q]),
      .test_mode (test_mode),
      .gclk      (value_im_exponent_clk[q])
    );

    always_ff @(posedge value_re_exponent_clk[q]) begin
      value_re_e[q] <= value_exp;
    end

    always_ff @(posedge value_im_exponent_clk[q]) begin
      if (is_real[first_select] && !norm_first_dz) begin
        value_im_e[q] <= 10'($signed(g_e[first_select]));
      end else begin
        value_im_e[q] <= value_exp;
      end
    end

  end

  // ===========================================================================
  // Normalization, second stage: rounded mantissa
  // ===========================================================================

  logic                        second_select;
  logic signed [ACC_WIDTH-1:0] second_value;
  logic signed [ACC_WIDTH:0]   doubled;
  logic signed [16:0]          shifted_low;
  logic signed [16:0]          halved;
  logic [15:0]                 mantissa;
  logic [ROWS-1:0]             value_re_mantissa_clk;
  logic [ROWS-1:0]             value_im_mantissa_clk;

  assign second_select = norm_second_row & ROW_MASK;
  assign second_value  = norm_second_imag ? acc_im : acc_re;
  assign doubled       = {second_value, 1'b0};
  assign shifted_low   = 17'(doubled >>> norm_count);

  // ((v >>> (n-1)) + 1) >>> 1, and v itself where n = 0
  assign halved   = 17'((18'(shifted_low) + 18'(norm_count != 0)) >>> 1);
  assign mantissa = (halved == 17'sh0_8000) ? 16'h7fff : halved[15:0];

  for (genvar q = 0; q < ROWS; q++) begin : g_second

    clock_gate u_cg_value_re_mantissa (
      .clk       (clk),
      .enable    (norm_second_re[q]),
      .test_mode (test_mode),
      .gclk      (value_re_mantissa_clk[q])
    );

    clock_gate u_cg_value_im_mantissa (
      .clk       (clk),
      .enable    (norm_second_im[q]),
      .test_mode (test_mode),
      .gclk      (value_im_mantissa_clk[q])
    );

    always_ff @(posedge value_re_mantissa_clk[q]) begin
      value_re_m[q] <= mantissa;
    end

    always_ff @(posedge value_im_mantissa_clk[q]) begin
      if (is_real[second_select] && !norm_second_dz) begin
        value_im_m[q] <= g_re[second_select];
      end else begin
        value_im_m[q] <= mantissa;
      end
    end

  end

  assign dz_re_m = value_re_m;
  assign dz_re_e = value_re_e;
  assign dz_im_m = value_im_m;
  assign dz_im_e = value_im_e;

endmodule
