// ===========================================================================
// exp_unit.sv : D and F of the six modes of a sub-interval
// ===========================================================================

module exp_unit (
  input  logic        clk,
  input  logic        rst_n,

  // Descriptor
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [4:0]  desc_mode,
  input  logic [16:0] desc_dt,
  input  logic        desc_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        desc_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        desc_tag,

  // Eigen bank
  output logic        eig_req,
  output logic [8:0]  eig_addr,
  output logic        eig_tag,
  input  logic [63:0] eig_rdata,

  // Tables
  output logic        exp_req,
  output logic [8:0]  exp_addr,
  input  logic [31:0] exp_rdata,
  output logic        sc_req,
  output logic [8:0]  sc_addr,
  input  logic [63:0] sc_rdata,

  // Results
  output logic        ex_valid,
  input  logic        ex_start,
  output logic [4:0]  ex_mode,
  output logic        ex_tag,
  output logic        ex_last,
  output logic [95:0] ex_dre_m,
  output logic [59:0] ex_dre_e,
  output logic [95:0] ex_dim_m,
  output logic [59:0] ex_dim_e,
  output logic [95:0] ex_f_m,
  output logic [59:0] ex_f_e,
  output logic [95:0] ex_g_re,
  output logic [95:0] ex_g_im,
  output logic [47:0] ex_g_e,
  output logic [5:0]  ex_real,
  output logic        busy
);

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // Mode k does in step s + 2k what mode 0 does in step s, step 0 being the
  // handshake cycle. Each multiplier runs one operation on even steps and one
  // on odd steps, and changes operation once all six modes have passed. A
  // result leaves its multiplier two steps after issue. Issue steps of mode 0:
  //
  //   multiplier   size      even steps        odd steps
  //   u_mul_front  25 x 18   P 8, EA 20        Q 3, NPHI 21
  //   u_mul_main   32 x 34   DTK 6, SC 18      SDR 11, DRE 23
  //   u_mul_wide   32 x 32   CDR 10, DIM 22    DR2 9, SS 21
  //   u_mul_sine   32 x 18   NS 12, F 24       NC 13
  //
  // NS, NC and NPHI are -S, -C and -PHI, and P is issued as sigma times -dt.
  // With these signs no operand needs a negation, and each floor of the
  // specification is folded into the addend of the multiply that forms it.

  localparam logic [5:0] STEP_LAST      = 6'd36;
  localparam logic [5:0] EIG_LAST       = 6'd11;
  localparam logic [5:0] SC_FIRST       = 6'd6;
  localparam logic [5:0] SC_LAST        = 6'd16;
  localparam logic [5:0] EXP_FIRST      = 6'd15;
  localparam logic [5:0] EXP_LAST       = 6'd26;
  localparam logic [5:0] FRONT_SWITCH   = 6'd20;
  localparam logic [5:0] MAIN_SWITCH_EV = 6'd18;
  localparam logic [5:0] MAIN_SWITCH_OD = 6'd23;
  localparam logic [5:0] WIDE_SWITCH    = 6'd21;
  localparam logic [5:0] SINE_SWITCH    = 6'd23;
  localparam int         G_STEP         = 3;
  localparam int         G_E_STEP       = 4;
  localparam int         DRE_ISSUE      = 23;
  localparam int         DIM_STEP       = 24;
  localparam int         DRE_STEP       = 25;
  localparam int         F_STEP         = 26;

  localparam logic signed [31:0] SIN_COS_K   = 32'sd1686629713;
  localparam logic [32:0]        DECAY_LIMIT = 33'd511 << 24;

  logic       busy_q;
  logic       valid_q;
  logic [5:0] step_q;
  logic [5:0] step_next;
  logic       running;
  logic       handshake;
  logic       odd_load;
  logic       even_load;

  assign running    = (step_q != 6'd0);
  assign handshake  = desc_valid && !busy_q;
  assign odd_load   = running && step_q[0];
  assign even_load  = running && !step_q[0];
  assign desc_ready = !busy_q;
  assign busy       = busy_q;
  assign ex_valid   = valid_q;

  always_comb begin
    if (handshake) begin
      step_next = 6'd1;
    end else if (running && (step_q != STEP_LAST)) begin
      step_next = step_q + 6'd1;
    end else begin
      step_next = 6'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      valid_q <= 1'b0;
      step_q  <= 6'd0;
    end else begin
      step_q <= step_next;
      if (handshake) begin
        busy_q <= 1'b1;
      end
      if (step_q == STEP_LAST) begin
        valid_q <= 1'b1;
      end
      if (ex_start && valid_q) begin
        valid_q <= 1'b0;
        busy_q  <= 1'b0;
      end
    end
  end

  // Operand selects of the coming step. They are registered, with a parity
  // copy for each multiplier, to keep the select fan-out out of the first
  // multiplier stage.
  logic front_odd_q;
  logic main_odd_q;
  logic wide_odd_q;
  logic sine_odd_q;
  logic front_late_q;
  logic main_late_q;
  logic wide_late_q;
  logic sine_late_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_odd_q  <= 1'b0;
      main_odd_q   <= 1'b0;
      wide_odd_q   <= 1'b0;
      sine_odd_q   <= 1'b0;
      front_late_q <= 1'b0;
      main_late_q  <= 1'b0;
      wide_late_q  <= 1'b0;
      sine_late_q  <= 1'b0;
    end else begin
      front_odd_q  <= step_next[0];
      main_odd_q   <= step_next[0];
      wide_odd_q   <= step_next[0];
      sine_odd_q   <= step_next[0];
      front_late_q <= (step_next >= FRONT_SWITCH);
      main_late_q  <= step_next[0] ? (step_next >= MAIN_SWITCH_OD) : (step_next >= MAIN_SWITCH_EV);
      wide_late_q  <= (step_next >= WIDE_SWITCH);
      sine_late_q  <= (step_next >= SINE_SWITCH);
    end
  end

  // ===========================================================================
  // Descriptor
  // ===========================================================================

  logic               tag_q;
  logic [4:0]         mode_q;
  logic               last_q;
  logic [16:0]        dt_q;
  logic signed [17:0] dt_negative_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q  <= 1'b0;
      mode_q <= 5'd0;
      last_q <= 1'b0;
    end else if (handshake) begin
      tag_q  <= desc_tag;
      mode_q <= desc_mode;
      last_q <= desc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      dt_q          <= desc_dt;
      dt_negative_q <= -$signed({1'b0, desc_dt});
    end
  end

  assign ex_mode = mode_q;
  assign ex_tag  = tag_q;
  assign ex_last = last_q;

  // ===========================================================================
  // Memory requests
  // ===========================================================================

  // The first eigen word is requested in the handshake cycle, with the tag
  // that u_bank gives there, to keep the schedule inside 38 cycles.
  assign eig_req  = handshake || (running && (step_q <= EIG_LAST));
  assign eig_addr = handshake ? {desc_mode, 4'd0} : {mode_q, step_q[0], step_q[3:1]};
  assign eig_tag  = handshake ? desc_tag : tag_q;

  assign sc_req = even_load && (step_q >= SC_FIRST) && (step_q <= SC_LAST);
  assign exp_req = running && (step_q >= EXP_FIRST) && (step_q <= EXP_LAST);

  // ===========================================================================
  // Multipliers
  // ===========================================================================

  logic signed [24:0] front_a;
  logic signed [17:0] front_b;
  logic signed [47:0] front_addend;
  logic signed [47:0] front_sum;
  logic signed [31:0] main_a;
  logic signed [33:0] main_b;
  logic signed [65:0] main_addend;
  logic signed [65:0] main_sum;
  logic signed [31:0] wide_a;
  logic signed [31:0] wide_b;
  logic signed [63:0] wide_sum;
  logic signed [31:0] sine_a;
  logic signed [17:0] sine_b;
  logic signed [33:0] sine_addend;
  logic signed [63:0] sine_sum;

  exp_multiplier #(
    .A_WIDTH      (25),
    .B_WIDTH      (18),
    .LOW_WIDTH    (9),
    .SUM_WIDTH    (48),
    .ADDEND_WIDTH (48)
  ) u_mul_front (
    .clk    (clk),
    .a      (front_a),
    .b      (front_b),
    .addend (front_addend),
    .sum    (front_sum)
  );

  exp_multiplier #(
    .A_WIDTH      (32),
    .B_WIDTH      (34),
    .LOW_WIDTH    (17),
    .SUM_WIDTH    (66),
    .ADDEND_WIDTH (66)
  ) u_mul_main (
    .clk    (clk),
    .a      (main_a),
    .b      (main_b),
    .addend (main_addend),
    .sum    (main_sum)
  );

  exp_multiplier #(
    .A_WIDTH      (32),
    .B_WIDTH      (32),
    .LOW_WIDTH    (16),
    .SUM_WIDTH    (64),
    .USE_ADDEND   (1'b0),
    .ADDEND_WIDTH (1)
  ) u_mul_wide (
    .clk    (clk),
    .a      (wide_a),
    .b      (wide_b),
    .addend (1'b0),
    .sum    (wide_sum)
  );

  exp_multiplier #(
    .A_WIDTH      (32),
    .B_WIDTH      (18),
    .LOW_WIDTH    (9),
    .SUM_WIDTH    (64),
    .ADDEND_WIDTH (34),
    .ADDEND_SHIFT (30)
  ) u_mul_sine (
    .clk    (clk),
    .a      (sine_a),
    .b      (sine_b),
    .addend (sine_addend),
    .sum    (sine_sum)
  );

  // Result fields
  logic signed [32:0] q_value;
  logic signed [32:0] p_negative;
  logic signed [31:0] ea_value;
  logic signed [31:0] nphi_value;
  logic signed [23:0] dr_value;
  logic signed [24:0] sdr_value;
  logic signed [31:0] sc_value;
  logic signed [33:0] dre_value;
  logic [15:0]        d2_value;
  logic signed [24:0] cdr_value;
  logic [31:0]        s2_value;
  logic signed [31:0] dim_value;
  logic signed [31:0] ns_value;
  logic signed [31:0] nc_value;
  logic signed [47:0] f_value;

  assign q_value    = front_sum[32:0];
  assign p_negative = front_sum[32:0];
  assign ea_value   = front_sum[47:16];
  assign nphi_value = front_sum[41:10];
  assign dr_value   = main_sum[53:30];
  assign sdr_value  = main_sum[54:30];
  assign sc_value   = main_sum[60:29];
  assign dre_value  = main_sum[63:30];
  assign d2_value   = wide_sum[46:31];
  assign cdr_value  = wide_sum[54:30];
  assign s2_value   = wide_sum[60:29];
  assign dim_value  = wide_sum[61:30];
  assign ns_value   = sine_sum[61:30];
  assign nc_value   = sine_sum[61:30];
  assign f_value    = sine_sum[47:0];

  // ===========================================================================
  // Eigen words
  // ===========================================================================

  logic signed [15:0] sigma_q [3];
  logic [6:0]         decay_shift_q [3];
  logic [6:0]         angle_shift_q;
  logic               angle_real_q;
  logic signed [8:0]  decay_place;
  logic signed [8:0]  angle_place;
  logic [6:0]         decay_shift;
  logic [6:0]         angle_shift;

  // Shift places of NA (es + 14) and PH (eo + 15), held to the range in which
  // the result still changes, and kept as right shifts of a 65-bit window.
  always_comb begin
    decay_place = 9'($signed(eig_rdata[7:0])) + 9'sd14;
    angle_place = 9'($signed(eig_rdata[15:8])) + 9'sd15;
    if (decay_place > 9'sd33) begin
      decay_shift = 7'd0;
    end else if (decay_place < -9'sd32) begin
      decay_shift = 7'd65;
    end else begin
      decay_shift = 7'(9'sd33 - decay_place);
    end
    if (angle_place > 9'sd32) begin
      angle_shift = 7'd0;
    end else if (angle_place < -9'sd32) begin
      angle_shift = 7'd64;
    end else begin
      angle_shift = 7'(9'sd32 - angle_place);
    end
  end

  always_ff @(posedge clk) begin
    if (odd_load) begin
      sigma_q[0] <= eig_rdata[63:48];
      sigma_q[1] <= sigma_q[0];
      sigma_q[2] <= sigma_q[1];
    end
    if (even_load) begin
      decay_shift_q[0] <= decay_shift;
      decay_shift_q[1] <= decay_shift_q[0];
      decay_shift_q[2] <= decay_shift_q[1];
      angle_shift_q    <= angle_shift;
      angle_real_q     <= eig_rdata[24];
    end
  end

  // ===========================================================================
  // Half angle (odd steps 5..15)
  // ===========================================================================

  logic signed [64:0] angle_window;
  logic [31:0]        half_angle;
  logic [8:0]         sc_index_q;
  logic signed [22:0] residual_q;

  assign angle_window = $signed({q_value, 32'd0}) >>> angle_shift_q;
  assign half_angle   = angle_real_q ? 32'd0 : angle_window[31:0];

  always_ff @(posedge clk) begin
    if (odd_load) begin
      sc_index_q <= half_angle[31:23] + {8'd0, half_angle[22]};
      residual_q <= half_angle[22:0];
    end
  end

  assign sc_addr = sc_index_q;

  // ===========================================================================
  // Decay argument (even steps 10..20)
  // ===========================================================================

  logic [64:0] decay_window;
  logic [32:0] decay;
  logic [32:0] na_q [7];
  logic [8:0]  i0;
  logic [8:0]  i1;

  assign decay_window = {p_negative[31:0], 33'd0} >> decay_shift_q[2];

  always_comb begin
    if (p_negative[32]) begin
      decay = 33'd0;
    end else if (decay_window >= 65'(DECAY_LIMIT)) begin
      decay = DECAY_LIMIT;
    end else begin
      decay = decay_window[32:0];
    end
  end

  always_ff @(posedge clk) begin
    if (even_load) begin
      na_q[0] <= decay;
      for (int i = 1; i < 7; i++) begin
        na_q[i] <= na_q[i-1];
      end
    end
  end

  assign i0       = na_q[2][32:24];
  assign i1       = (i0 == 9'd511) ? i0 : i0 + 9'd1;
  assign exp_addr = step_q[0] ? i0 : i1;

  // ===========================================================================
  // Table words
  // ===========================================================================

  logic [31:0]        exp_word0_q;
  logic [31:0]        exp_word1_q;
  logic [15:0]        up0_q;
  logic signed [17:0] up_step_q;
  logic [63:0]        sc_word_q [2];

  always_ff @(posedge clk) begin
    if (even_load) begin
      exp_word0_q <= exp_rdata;
      up0_q       <= exp_word0_q[15:0];
      up_step_q   <= $signed({2'b00, exp_word1_q[15:0]}) - $signed({2'b00, exp_word0_q[15:0]});
    end
    if (odd_load) begin
      exp_word1_q  <= exp_rdata;
      sc_word_q[0] <= sc_rdata;
      sc_word_q[1] <= sc_word_q[0];
    end
  end

  // ===========================================================================
  // Intermediate values
  // ===========================================================================

  logic signed [23:0] dr_q [2];
  logic [15:0]        d2_q;
  logic signed [31:0] ns_q [4];
  logic signed [31:0] nc_q [2];
  logic signed [31:0] sc_q;
  logic signed [31:0] ea_q;
  logic signed [65:0] dre_addend_q;
  logic signed [31:0] nphi_q;

  always_ff @(posedge clk) begin
    if (even_load) begin
      dr_q[0] <= dr_value;
      dr_q[1] <= dr_q[0];
      ns_q[0] <= ns_value;
      ns_q[1] <= ns_q[0];
      ns_q[2] <= ns_q[1];
      ns_q[3] <= ns_q[2];
      sc_q    <= sc_value;
      ea_q    <= ea_value;
      // The DRE addend of a complex mode is formed here, a step ahead of its
      // use, because its carry chains leave no time for the operand mux.
      dre_addend_q <= 66'(ea_value) - (66'(ea_value) <<< 30) + 66'sd1073741823 - (66'sd1 <<< 60);
    end
    if (odd_load) begin
      d2_q    <= d2_value;
      nc_q[0] <= nc_value;
      nc_q[1] <= nc_q[0];
      nphi_q  <= nphi_value;
    end
  end

  // ===========================================================================
  // Operands
  // ===========================================================================

  logic signed [31:0] sin_early;
  logic signed [31:0] cos_early;
  logic signed [31:0] sin_late;
  logic signed [31:0] cos_late;
  logic [15:0]        ue;
  logic [16:0]        ue_complement;
  logic [23:0]        fraction_ea;
  logic [23:0]        fraction_phi;
  logic [2:0]         dre_mode;
  logic [7:0]         real_flags;
  logic               dre_real_q;
  logic [31:0]        s2_offset;
  logic signed [33:0] ns_cdr_sum;
  logic signed [33:0] sdr_nc_sum;

  assign sin_early     = sc_word_q[0][63:32];
  assign cos_early     = sc_word_q[0][31:0];
  assign sin_late      = sc_word_q[1][63:32];
  assign cos_late      = sc_word_q[1][31:0];
  assign fraction_ea   = na_q[4][23:0];
  assign fraction_phi  = na_q[5][23:0];
  assign ue            = fraction_ea[23] ? exp_word1_q[31:16] : exp_word0_q[31:16];
  assign ue_complement = 17'h10000 - {1'b0, ue};
  assign dre_mode      = 3'((step_next - 6'(DRE_ISSUE)) >> 1);

  // S2 - 2^31 inverted is 2^31 - S2 less one. The one enters through the addend.
  assign s2_offset = {s2_value[31], ~s2_value[30:0]};

  assign real_flags = {2'b00, ex_real};

  always_ff @(posedge clk) begin
    dre_real_q <= real_flags[dre_mode];
  end

  assign ns_cdr_sum = -(34'(sin_late) + 34'(cdr_value));
  assign sdr_nc_sum = 34'(sdr_value) - 34'(cos_late);

  // Q, -P, EA, -PHI. Omega goes to the side that is not recoded, because it
  // comes straight from the eigen bank.
  always_comb begin
    if (front_odd_q && !front_late_q) begin
      front_a      = 25'($signed(eig_rdata[47:32]));
      front_b      = $signed({1'b0, dt_q});
      front_addend = '0;
    end else if (!front_late_q) begin
      front_a      = 25'(sigma_q[2]);
      front_b      = dt_negative_q;
      front_addend = '0;
    end else if (!front_odd_q) begin
      front_a      = 25'($signed(fraction_ea));
      front_b      = 18'($signed({1'b1, ue}));
      front_addend = {1'b0, ue_complement, 14'd0, 16'hFFFF};
    end else begin
      front_a      = $signed({1'b0, fraction_phi});
      front_b      = up_step_q;
      front_addend = {{8{1'b1}}, up0_q, 24'd0};
    end
  end

  // DR, SIN DR, SC, DRE
  always_comb begin
    if (!main_odd_q && !main_late_q) begin
      main_a      = SIN_COS_K;
      main_b      = 34'(residual_q);
      main_addend = '0;
    end else if (!main_odd_q) begin
      main_a      = ns_q[1];
      main_b      = 34'(nc_q[1]);
      main_addend = '0;
    end else if (!main_late_q) begin
      main_a      = sin_early;
      main_b      = 34'(dr_q[1]);
      main_addend = '0;
    end else if (dre_real_q) begin
      main_a      = nphi_value;
      main_b      = {1'b0, na_q[6]};
      main_addend = 66'sd1073741823;
    end else begin
      main_a      = ea_q;
      main_b      = 34'($signed(s2_offset));
      main_addend = dre_addend_q;
    end
  end

  // D2, COS DR, S2, DIM
  always_comb begin
    if (wide_odd_q && !wide_late_q) begin
      wide_a = 32'(dr_q[0]);
      wide_b = 32'(dr_q[0]);
    end else if (!wide_late_q) begin
      wide_a = cos_early;
      wide_b = 32'(dr_q[0]);
    end else if (wide_odd_q) begin
      wide_a = ns_q[3];
      wide_b = ns_q[3];
    end else begin
      wide_a = sc_q;
      wide_b = ea_value;
    end
  end

  // -S, -C, F. The addend is placed at bit 30.
  always_comb begin
    if (sine_odd_q) begin
      sine_a      = cos_late;
      sine_b      = 18'($signed({1'b0, d2_q}));
      sine_addend = sdr_nc_sum;
    end else if (!sine_late_q) begin
      sine_a      = sin_late;
      sine_b      = 18'($signed({1'b0, d2_q}));
      sine_addend = ns_cdr_sum;
    end else begin
      sine_a      = nphi_q;
      sine_b      = dt_negative_q;
      sine_addend = '0;
    end
  end

  // ===========================================================================
  // Normalization and results
  // ===========================================================================

  logic signed [33:0] d_value;
  logic signed [15:0] d_mantissa;
  logic signed [9:0]  d_exponent;
  logic signed [15:0] f_mantissa;
  logic signed [9:0]  f_exponent;

  // DIM on even steps, DRE on odd steps
  assign d_value = step_q[0] ? dre_value : 34'(dim_value);

  exp_normalizer #(
    .WIDTH  (34),
    .OFFSET (-30)
  ) u_norm_d (
    .value    (d_value),
    .mantissa (d_mantissa),
    .exponent (d_exponent)
  );

  exp_normalizer #(
    .WIDTH  (48),
    .OFFSET (-46)
  ) u_norm_f (
    .value    (f_value),
    .mantissa (f_mantissa),
    .exponent (f_exponent)
  );

  logic [15:0] dre_m_q [6];
  logic [9:0]  dre_e_q [6];
  logic [15:0] dim_m_q [6];
  logic [9:0]  dim_e_q [6];
  logic [15:0] f_m_q [6];
  logic [9:0]  f_e_q [6];
  logic [15:0] g_re_q [6];
  logic [15:0] g_im_q [6];
  logic [7:0]  g_e_q [6];
  logic [5:0]  real_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (step_q == 6'(G_STEP + 2 * k)) begin
        g_re_q[k] <= eig_rdata[31:16];
        g_im_q[k] <= eig_rdata[15:0];
      end
      if (step_q == 6'(G_E_STEP + 2 * k)) begin
        g_e_q[k] <= eig_rdata[23:16];
      end
      if (step_q == 6'(DIM_STEP + 2 * k)) begin
        dim_m_q[k] <= d_mantissa;
        dim_e_q[k] <= d_exponent;
      end
      if (step_q == 6'(DRE_STEP + 2 * k)) begin
        dre_m_q[k] <= d_mantissa;
        dre_e_q[k] <= d_exponent;
      end
      if (step_q == 6'(F_STEP + 2 * k)) begin
        f_m_q[k] <= f_mantissa;
        f_e_q[k] <= f_exponent;
      end
    end
  end

  // The real flags steer the lanes and the DRE operands, so they are reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_q <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (step_q == 6'(G_E_STEP + 2 * k)) begin
          real_q[k] <= eig_rdata[24];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      ex_dre_m[16*k +: 16] = dre_m_q[k];
      ex_dre_e[10*k +: 10] = dre_e_q[k];
      ex_dim_m[16*k +: 16] = dim_m_q[k];
      ex_dim_e[10*k +: 10] = dim_e_q[k];
      ex_f_m[16*k +: 16]   = f_m_q[k];
      ex_f_e[10*k +: 10]   = f_e_q[k];
      ex_g_re[16*k +: 16]  = g_re_q[k];
      ex_g_im[16*k +: 16]  = g_im_q[k];
      ex_g_e[8*k +: 8]     = g_e_q[k];
    end
  end

  assign ex_real = real_q;

endmodule
