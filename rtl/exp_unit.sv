// ===========================================================================
// exp_unit.sv : D and F of the six modes of a sub-interval
// ===========================================================================

module exp_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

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

  // Mode k does in step s + 4k what mode 0 does in step s, step 0 being the
  // handshake cycle. Each multiplier runs one operation in each of the four
  // steps of a group, and changes the operation in a place of the group once
  // all six modes have passed. A result leaves its multiplier two steps after
  // issue. Issue steps of mode 0:
  //
  //   multiplier   size      step 4n    step 4n+1   step 4n+2   step 4n+3
  //   u_mul_main   32 x 34   D2 8       SDR 9       DTK 6       Q 3
  //                          EA 32      NPHI 33     SS 30       DRE 35
  //   u_mul_wide   32 x 32   NS 12      P 5         CDR 10      NC 11
  //                                     SC 29       DIM 34      F 35
  //
  // Reads of mode 0: eigen words in steps 0 (handshake) and 1, the sine-cosine
  // word in step 6, exponential words i0 and i1 in steps 26 and 27. The data
  // of a read arrives three steps later and stays until the next read of the
  // same memory returns, four steps on.
  //
  // NS, NC and NPHI are -S, -C and -PHI, and P is issued as sigma times -dt.
  // With these signs no operand needs a negation, and each floor of the
  // specification is folded into the addend of the multiply that forms it.

  localparam logic [5:0] STEP_LAST = 6'd57;
  localparam logic [5:0] EIG_LAST  = 6'd21;
  localparam logic [5:0] SC_FIRST  = 6'd6;
  localparam logic [5:0] SC_LAST   = 6'd26;
  localparam logic [5:0] EXP_FIRST = 6'd26;
  localparam logic [5:0] EXP_LAST  = 6'd47;

  localparam logic [5:0] Q_ISSUE    = 6'd3;
  localparam logic [5:0] P_ISSUE    = 6'd5;
  localparam logic [5:0] DTK_ISSUE  = 6'd6;
  localparam logic [5:0] D2_ISSUE   = 6'd8;
  localparam logic [5:0] SDR_ISSUE  = 6'd9;
  localparam logic [5:0] CDR_ISSUE  = 6'd10;
  localparam logic [5:0] NC_ISSUE   = 6'd11;
  localparam logic [5:0] NS_ISSUE   = 6'd12;
  localparam logic [5:0] SC_ISSUE   = 6'd29;
  localparam logic [5:0] SS_ISSUE   = 6'd30;
  localparam logic [5:0] EA_ISSUE   = 6'd32;
  localparam logic [5:0] NPHI_ISSUE = 6'd33;
  localparam logic [5:0] DIM_ISSUE  = 6'd34;
  localparam logic [5:0] DRE_ISSUE  = 6'd35;
  localparam logic [5:0] F_ISSUE    = 6'd35;

  localparam int G_STEP   = 3;
  localparam int G_E_STEP = 4;
  localparam int DIM_STEP = 36;
  localparam int DRE_STEP = 37;

  localparam logic signed [31:0] SIN_COS_K   = 32'sd1686629713;
  localparam logic [32:0]        DECAY_LIMIT = 33'd511 << 24;

  logic       busy_q;
  logic       valid_q;
  logic [5:0] step_q;
  logic [5:0] step_next;
  logic       running;
  logic       handshake;
  logic [3:0] place_q;

  assign running    = (step_q != 6'd0);
  assign handshake  = desc_valid && !busy_q;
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

  // Place of the running step in its group of four. It enables the clock
  // gates of the intermediate registers, so it is decoded from step_next and
  // registered, to reach the gates straight from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_q <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        place_q[n] <= (step_next != 6'd0) && (step_next[1:0] == 2'(n));
      end
    end
  end

  // An operation issued first in step s for mode 0 is issued in s + 4k for
  // mode k.
  function automatic logic issues(logic [5:0] step, logic [5:0] first);
    return (step[1:0] == first[1:0]) && (step >= first) && (step <= first + 6'd20);
  endfunction

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  logic descriptor_clk;
  logic place0_clk;
  logic place1_clk;
  logic place2_clk;
  logic place3_clk;

  // The handshake enables its gate without a register. It is a single AND of
  // the sequencer's valid flop and busy_q.
  clock_gate u_cg_descriptor (
    .clk       (clk),
    .enable    (handshake),
    .test_mode (test_mode),
    .gclk      (descriptor_clk)
  );

  clock_gate u_cg_place0 (
    .clk       (clk),
    .enable    (place_q[0]),
    .test_mode (test_mode),
    .gclk      (place0_clk)
  );

  clock_gate u_cg_place1 (
    .clk       (clk),
    .enable    (place_q[1]),
    .test_mode (test_mode),
    .gclk      (place1_clk)
  );

  clock_gate u_cg_place2 (
    .clk       (clk),
    .enable    (place_q[2]),
    .test_mode (test_mode),
    .gclk      (place2_clk)
  );

  clock_gate u_cg_place3 (
    .clk       (clk),
    .enable    (place_q[3]),
    .test_mode (test_mode),
    .gclk      (place3_clk)
  );

  // ===========================================================================
  // Descriptor
  // ===========================================================================

  logic               tag_q;
  logic [4:0]         mode_q;
  logic               last_q;
  logic [16:0]        dt_q;
  logic signed [17:0] dt_negative_q;

  // The registers with a reset stay on the free clock with their enable, so
  // that the reset acts at any edge and the gate opens only for the others.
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

  always_ff @(posedge descriptor_clk) begin
    dt_q          <= desc_dt;
    dt_negative_q <= -$signed({1'b0, desc_dt});
  end

  assign ex_mode = mode_q;
  assign ex_tag  = tag_q;
  assign ex_last = last_q;

  // ===========================================================================
  // Memory requests
  // ===========================================================================

  // The first eigen word is requested in the handshake cycle, with the tag
  // that u_bank gives there. Mode k reads its value word in step 4k and its
  // exponent word in step 4k + 1.
  assign eig_req  = handshake || (running && (step_q <= EIG_LAST) && !step_q[1]);
  assign eig_addr = handshake ? {desc_mode, 4'd0} : {mode_q, step_q[0], step_q[4:2]};
  assign eig_tag  = handshake ? desc_tag : tag_q;

  assign sc_req  = place_q[2] && (step_q >= SC_FIRST) && (step_q <= SC_LAST);
  assign exp_req = running && step_q[1] && (step_q >= EXP_FIRST) && (step_q <= EXP_LAST);

  // ===========================================================================
  // Multipliers
  // ===========================================================================

  logic signed [31:0] main_a;
  logic signed [33:0] main_b;
  logic signed [65:0] main_addend;
  logic signed [65:0] main_sum;
  logic signed [31:0] wide_a;
  logic signed [31:0] wide_b;
  logic signed [33:0] wide_addend;
  logic signed [63:0] wide_sum;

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
    .ADDEND_WIDTH (34),
    .ADDEND_SHIFT (30)
  ) u_mul_wide (
    .clk    (clk),
    .a      (wide_a),
    .b      (wide_b),
    .addend (wide_addend),
    .sum    (wide_sum)
  );

  // Result fields
  logic signed [32:0] q_value;
  logic signed [23:0] dr_value;
  logic [15:0]        d2_value;
  logic signed [24:0] sdr_value;
  logic [31:0]        s2_value;
  logic signed [31:0] ea_value;
  logic signed [31:0] nphi_value;
  logic signed [33:0] dre_value;
  logic signed [32:0] p_negative;
  logic signed [24:0] cdr_value;
  logic signed [31:0] nc_value;
  logic signed [31:0] ns_value;
  logic signed [31:0] sc_value;
  logic signed [31:0] dim_value;
  logic signed [47:0] f_value;

  assign q_value    = main_sum[32:0];
  assign dr_value   = main_sum[53:30];
  assign d2_value   = main_sum[46:31];
  assign sdr_value  = main_sum[54:30];
  assign s2_value   = main_sum[60:29];
  assign ea_value   = main_sum[47:16];
  assign nphi_value = main_sum[41:10];
  assign dre_value  = main_sum[63:30];
  assign p_negative = wide_sum[32:0];
  assign cdr_value  = wide_sum[54:30];
  assign nc_value   = wide_sum[61:30];
  assign ns_value   = wide_sum[61:30];
  assign sc_value   = wide_sum[60:29];
  assign dim_value  = wide_sum[61:30];
  assign f_value    = wide_sum[47:0];

  // ===========================================================================
  // Eigen words
  // ===========================================================================

  logic signed [15:0] sigma_q;
  logic [6:0]         decay_shift_q;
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

  always_ff @(posedge place0_clk) begin
    decay_shift_q <= decay_shift;
    angle_shift_q <= angle_shift;
    angle_real_q  <= eig_rdata[24];
  end

  always_ff @(posedge place3_clk) begin
    sigma_q <= eig_rdata[63:48];
  end

  // ===========================================================================
  // Half angle (steps 5 + 4k)
  // ===========================================================================

  logic signed [64:0] angle_window;
  logic [31:0]        half_angle;
  logic [8:0]         sc_index_q;
  logic signed [22:0] residual_q;

  assign angle_window = $signed({q_value, 32'd0}) >>> angle_shift_q;
  assign half_angle   = angle_real_q ? 32'd0 : angle_window[31:0];

  always_ff @(posedge place1_clk) begin
    sc_index_q <= half_angle[31:23] + {8'd0, half_angle[22]};
    residual_q <= half_angle[22:0];
  end

  assign sc_addr = sc_index_q;

  // ===========================================================================
  // Decay argument (steps 7 + 4k)
  // ===========================================================================

  logic [64:0] decay_window;
  logic [32:0] decay;
  logic [32:0] na_q [7];
  logic [8:0]  i0;
  logic [8:0]  i1;

  assign decay_window = {p_negative[31:0], 33'd0} >> decay_shift_q;

  always_comb begin
    if (p_negative[32]) begin
      decay = 33'd0;
    end else if (decay_window >= 65'(DECAY_LIMIT)) begin
      decay = DECAY_LIMIT;
    end else begin
      decay = decay_window[32:0];
    end
  end

  always_ff @(posedge place3_clk) begin
    na_q[0] <= decay;
    for (int i = 1; i < 7; i++) begin
      na_q[i] <= na_q[i-1];
    end
  end

  assign i0       = na_q[4][32:24];
  assign i1       = (i0 == 9'd511) ? i0 : i0 + 9'd1;
  assign exp_addr = step_q[0] ? i1 : i0;

  // ===========================================================================
  // Table words
  // ===========================================================================

  logic [31:0]        exp_word0_q;
  logic [15:0]        ue_q;
  logic [15:0]        up0_q;
  logic signed [17:0] up_step_q;
  logic [63:0]        sc_word_q;

  // Word i0 arrives in step 29 + 4k and word i1 a step later.
  always_ff @(posedge place1_clk) begin
    exp_word0_q <= exp_rdata;
    // The wide multiplier takes the sine-cosine word from this copy,
    // because the wire from the table's capture register leaves it too
    // little time.
    sc_word_q <= sc_rdata;
  end

  always_ff @(posedge place2_clk) begin
    ue_q      <= na_q[5][23] ? exp_rdata[31:16] : exp_word0_q[31:16];
    up0_q     <= exp_word0_q[15:0];
    up_step_q <= $signed({2'b00, exp_rdata[15:0]}) - $signed({2'b00, exp_word0_q[15:0]});
  end

  // ===========================================================================
  // Intermediate values
  // ===========================================================================

  logic signed [23:0] dr_q;
  logic [15:0]        d2_q;
  logic signed [31:0] nc_q [4];
  logic signed [31:0] ns_q [4];
  logic signed [31:0] sc_q;
  logic [31:0]        s2_offset_q;
  logic signed [31:0] ea_q;
  logic signed [65:0] dre_addend_q;

  always_ff @(posedge place0_clk) begin
    dr_q <= dr_value;
    // S2 - 2^31 inverted is 2^31 - S2 less one. The one enters through the
    // DRE addend.
    s2_offset_q <= {s2_value[31], ~s2_value[30:0]};
  end

  always_ff @(posedge place1_clk) begin
    nc_q[0] <= nc_value;
    for (int i = 1; i < 4; i++) begin
      nc_q[i] <= nc_q[i-1];
    end
  end

  always_ff @(posedge place2_clk) begin
    d2_q    <= d2_value;
    ns_q[0] <= ns_value;
    for (int i = 1; i < 4; i++) begin
      ns_q[i] <= ns_q[i-1];
    end
    ea_q <= ea_value;
    // The DRE addend of a complex mode is formed a step ahead of its use,
    // because its carry chains leave no time for the operand mux.
    dre_addend_q <= 66'(ea_value) - (66'(ea_value) <<< 30) + 66'sd1073741823 - (66'sd1 <<< 60);
  end

  always_ff @(posedge place3_clk) begin
    sc_q <= sc_value;
  end

  // ===========================================================================
  // Operand selects
  // ===========================================================================

  // Each multiplier input is an AND-OR of its sources under a one-hot select
  // that is registered a step ahead, one copy for each input and two for
  // each input of u_mul_main, to keep the select decode and its fan-out out
  // of the first multiplier stage.
  localparam int MAIN_A_OMEGA    = 0;
  localparam int MAIN_A_K        = 1;
  localparam int MAIN_A_DR       = 2;
  localparam int MAIN_A_SIN      = 3;
  localparam int MAIN_A_NS       = 4;
  localparam int MAIN_A_FRACTION = 5;
  localparam int MAIN_A_EA       = 6;
  localparam int MAIN_A_NPHI     = 7;

  localparam int MAIN_B_DT        = 0;
  localparam int MAIN_B_RESIDUAL  = 1;
  localparam int MAIN_B_DR        = 2;
  localparam int MAIN_B_DR_HELD   = 3;
  localparam int MAIN_B_NS        = 4;
  localparam int MAIN_B_UE        = 5;
  localparam int MAIN_B_UP_STEP   = 6;
  localparam int MAIN_B_S2_OFFSET = 7;
  localparam int MAIN_B_NA        = 8;

  localparam int MAIN_ADD_EA      = 0;
  localparam int MAIN_ADD_NPHI    = 1;
  localparam int MAIN_ADD_COMPLEX = 2;
  localparam int MAIN_ADD_REAL    = 3;

  localparam int WIDE_A_SIGMA = 0;
  localparam int WIDE_A_COS   = 1;
  localparam int WIDE_A_SIN   = 2;
  localparam int WIDE_A_NS    = 3;
  localparam int WIDE_A_SC    = 4;
  localparam int WIDE_A_NPHI  = 5;

  localparam int WIDE_B_DT_NEGATIVE = 0;
  localparam int WIDE_B_DR          = 1;
  localparam int WIDE_B_D2          = 2;
  localparam int WIDE_B_NC          = 3;
  localparam int WIDE_B_EA          = 4;

  localparam int WIDE_ADD_NC = 0;
  localparam int WIDE_ADD_NS = 1;

  logic [2:0] dre_mode;
  logic [7:0] real_flags;
  logic       dre_next;
  logic       dre_real_next;
  logic [7:0] main_a_next;
  logic [8:0] main_b_next;
  logic [3:0] main_add_next;
  logic [5:0] wide_a_next;
  logic [4:0] wide_b_next;
  logic [1:0] wide_add_next;
  logic [7:0] main_a_select_q [2];
  logic       fraction_signed_q;
  logic [8:0] main_b_select_q [2];
  logic [3:0] main_add_select_q;
  logic [5:0] wide_a_select_q;
  logic [4:0] wide_b_select_q;
  logic [1:0] wide_add_select_q;

  assign real_flags    = {2'b00, ex_real};
  assign dre_mode      = 3'((step_next - DRE_ISSUE) >> 2);
  assign dre_next      = issues(step_next, DRE_ISSUE);
  assign dre_real_next = real_flags[dre_mode];

  // Q, DTK, D2, SDR, SS, EA, NPHI, DRE
  always_comb begin
    main_a_next = '0;
    main_a_next[MAIN_A_OMEGA]    = issues(step_next, Q_ISSUE);
    main_a_next[MAIN_A_K]        = issues(step_next, DTK_ISSUE);
    main_a_next[MAIN_A_DR]       = issues(step_next, D2_ISSUE);
    main_a_next[MAIN_A_SIN]      = issues(step_next, SDR_ISSUE);
    main_a_next[MAIN_A_NS]       = issues(step_next, SS_ISSUE);
    main_a_next[MAIN_A_FRACTION] = issues(step_next, EA_ISSUE) || issues(step_next, NPHI_ISSUE);
    main_a_next[MAIN_A_EA]       = dre_next && !dre_real_next;
    main_a_next[MAIN_A_NPHI]     = dre_next && dre_real_next;

    main_b_next = '0;
    main_b_next[MAIN_B_DT]        = issues(step_next, Q_ISSUE);
    main_b_next[MAIN_B_RESIDUAL]  = issues(step_next, DTK_ISSUE);
    main_b_next[MAIN_B_DR]        = issues(step_next, D2_ISSUE);
    main_b_next[MAIN_B_DR_HELD]   = issues(step_next, SDR_ISSUE);
    main_b_next[MAIN_B_NS]        = issues(step_next, SS_ISSUE);
    main_b_next[MAIN_B_UE]        = issues(step_next, EA_ISSUE);
    main_b_next[MAIN_B_UP_STEP]   = issues(step_next, NPHI_ISSUE);
    main_b_next[MAIN_B_S2_OFFSET] = dre_next && !dre_real_next;
    main_b_next[MAIN_B_NA]        = dre_next && dre_real_next;

    main_add_next = '0;
    main_add_next[MAIN_ADD_EA]      = issues(step_next, EA_ISSUE);
    main_add_next[MAIN_ADD_NPHI]    = issues(step_next, NPHI_ISSUE);
    main_add_next[MAIN_ADD_COMPLEX] = dre_next && !dre_real_next;
    main_add_next[MAIN_ADD_REAL]    = dre_next && dre_real_next;
  end

  // P, CDR, NC, NS, SC, DIM, F
  always_comb begin
    wide_a_next = '0;
    wide_a_next[WIDE_A_SIGMA] = issues(step_next, P_ISSUE);
    wide_a_next[WIDE_A_COS]   = issues(step_next, CDR_ISSUE) || issues(step_next, NC_ISSUE);
    wide_a_next[WIDE_A_SIN]   = issues(step_next, NS_ISSUE);
    wide_a_next[WIDE_A_NS]    = issues(step_next, SC_ISSUE);
    wide_a_next[WIDE_A_SC]    = issues(step_next, DIM_ISSUE);
    wide_a_next[WIDE_A_NPHI]  = issues(step_next, F_ISSUE);

    wide_b_next = '0;
    wide_b_next[WIDE_B_DT_NEGATIVE] = issues(step_next, P_ISSUE) || issues(step_next, F_ISSUE);
    wide_b_next[WIDE_B_DR]          = issues(step_next, CDR_ISSUE);
    wide_b_next[WIDE_B_D2]          = issues(step_next, NC_ISSUE) || issues(step_next, NS_ISSUE);
    wide_b_next[WIDE_B_NC]          = issues(step_next, SC_ISSUE);
    wide_b_next[WIDE_B_EA]          = issues(step_next, DIM_ISSUE);

    wide_add_next = '0;
    wide_add_next[WIDE_ADD_NC] = issues(step_next, NC_ISSUE);
    wide_add_next[WIDE_ADD_NS] = issues(step_next, NS_ISSUE);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_a_select_q[0] <= '0;
      main_a_select_q[1] <= '0;
      fraction_signed_q  <= 1'b0;
      main_b_select_q[0] <= '0;
      main_b_select_q[1] <= '0;
      main_add_select_q  <= '0;
      wide_a_select_q    <= '0;
      wide_b_select_q    <= '0;
      wide_add_select_q  <= '0;
    end else begin
      main_a_select_q[0] <= main_a_next;
      main_a_select_q[1] <= main_a_next;
      fraction_signed_q  <= issues(step_next, EA_ISSUE);
      main_b_select_q[0] <= main_b_next;
      main_b_select_q[1] <= main_b_next;
      main_add_select_q  <= main_add_next;
      wide_a_select_q    <= wide_a_next;
      wide_b_select_q    <= wide_b_next;
      wide_add_select_q  <= wide_add_next;
    end
  end

  // ===========================================================================
  // Operands
  // ===========================================================================

  logic signed [31:0] omega;
  logic signed [31:0] sin_direct;
  logic signed [31:0] sin_held;
  logic signed [31:0] cos_held;
  logic [23:0]        fraction;
  logic [16:0]        ue_complement;
  logic signed [33:0] ns_cdr_sum;
  logic signed [33:0] sdr_nc_sum;
  logic [31:0]        main_a_source [8];
  logic [33:0]        main_b_source [9];

  assign omega         = 32'($signed(eig_rdata[47:32]));
  assign sin_direct    = sc_rdata[63:32];
  assign sin_held      = sc_word_q[63:32];
  assign cos_held      = sc_word_q[31:0];
  assign fraction      = na_q[6][23:0];
  assign ue_complement = 17'h10000 - {1'b0, ue_q};
  assign sdr_nc_sum    = 34'(sdr_value) - 34'(cos_held);

  // -(S + CDR) is written as one sum of three rows, so that it takes a
  // single carry chain after CDR leaves the multiplier.
  assign ns_cdr_sum = ~34'(sin_held) + ~34'(cdr_value) + 34'sd2;

  // Q, DTK, D2, SDR, SS, EA, NPHI, DRE. The fraction is d for EA, with
  // dF - 2^24 where dF >= 2^23, and dF itself for NPHI.
  assign main_a_source[MAIN_A_OMEGA]    = omega;
  assign main_a_source[MAIN_A_K]        = SIN_COS_K;
  assign main_a_source[MAIN_A_DR]       = 32'(dr_value);
  assign main_a_source[MAIN_A_SIN]      = sin_direct;
  assign main_a_source[MAIN_A_NS]       = ns_q[3];
  assign main_a_source[MAIN_A_FRACTION] = {{8{fraction_signed_q && fraction[23]}}, fraction};
  assign main_a_source[MAIN_A_EA]       = ea_q;
  assign main_a_source[MAIN_A_NPHI]     = nphi_value;

  assign main_b_source[MAIN_B_DT]        = {17'd0, dt_q};
  assign main_b_source[MAIN_B_RESIDUAL]  = 34'(residual_q);
  assign main_b_source[MAIN_B_DR]        = 34'(dr_value);
  assign main_b_source[MAIN_B_DR_HELD]   = 34'(dr_q);
  assign main_b_source[MAIN_B_NS]        = 34'(ns_q[3]);
  assign main_b_source[MAIN_B_UE]        = {{18{1'b1}}, ue_q};
  assign main_b_source[MAIN_B_UP_STEP]   = 34'(up_step_q);
  assign main_b_source[MAIN_B_S2_OFFSET] = 34'($signed(s2_offset_q));
  assign main_b_source[MAIN_B_NA]        = {1'b0, na_q[6]};

  // The low and the high half of each input take a copy of the select each.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      main_a[i] = 1'b0;
      for (int n = 0; n < 8; n++) begin
        main_a[i] = main_a[i] | (main_a_select_q[i / 16][n] & main_a_source[n][i]);
      end
    end
    for (int i = 0; i < 34; i++) begin
      main_b[i] = 1'b0;
      for (int n = 0; n < 9; n++) begin
        main_b[i] = main_b[i] | (main_b_select_q[i / 17][n] & main_b_source[n][i]);
      end
    end
  end

  // The EA addend is (2^16 - UE) 2^30 + 2^16 - 1 and the NPHI addend is
  // UP[i0] 2^24 - 2^40.
  assign main_addend = ({66{main_add_select_q[MAIN_ADD_EA]}} & {19'd0, ue_complement, 14'd0, 16'hFFFF})
                     | ({66{main_add_select_q[MAIN_ADD_NPHI]}} & {{26{1'b1}}, up0_q, 24'd0})
                     | ({66{main_add_select_q[MAIN_ADD_COMPLEX]}} & dre_addend_q)
                     | ({66{main_add_select_q[MAIN_ADD_REAL]}} & 66'sd1073741823);

  // P, CDR, NC, NS, SC, DIM, F
  assign wide_a = ({32{wide_a_select_q[WIDE_A_SIGMA]}} & 32'(sigma_q))
                | ({32{wide_a_select_q[WIDE_A_COS]}} & cos_held)
                | ({32{wide_a_select_q[WIDE_A_SIN]}} & sin_held)
                | ({32{wide_a_select_q[WIDE_A_NS]}} & ns_q[3])
                | ({32{wide_a_select_q[WIDE_A_SC]}} & sc_q)
                | ({32{wide_a_select_q[WIDE_A_NPHI]}} & nphi_value);

  assign wide_b = ({32{wide_b_select_q[WIDE_B_DT_NEGATIVE]}} & 32'(dt_negative_q))
                | ({32{wide_b_select_q[WIDE_B_DR]}} & 32'(dr_q))
                | ({32{wide_b_select_q[WIDE_B_D2]}} & {16'd0, d2_q})
                | ({32{wide_b_select_q[WIDE_B_NC]}} & nc_q[3])
                | ({32{wide_b_select_q[WIDE_B_EA]}} & ea_value);

  // The addend is placed at bit 30.
  assign wide_addend = ({34{wide_add_select_q[WIDE_ADD_NC]}} & sdr_nc_sum)
                     | ({34{wide_add_select_q[WIDE_ADD_NS]}} & ns_cdr_sum);

  // ===========================================================================
  // Normalization and results
  // ===========================================================================

  logic               dre_turn_q;
  logic signed [33:0] d_value;
  logic signed [15:0] d_mantissa;
  logic signed [9:0]  d_exponent;
  logic signed [15:0] f_mantissa;
  logic signed [9:0]  f_exponent;

  // DIM on even steps, DRE on odd steps. The parity has a copy of its own
  // here, away from the fan-out of step_q.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dre_turn_q <= 1'b0;
    end else begin
      dre_turn_q <= step_next[0];
    end
  end

  assign d_value = dre_turn_q ? dre_value : 34'(dim_value);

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

  logic [5:0] gain_load;
  logic [5:0] gain_exponent_load;
  logic [5:0] dim_load;
  logic [5:0] dre_load;

  // Result loads of mode k
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      gain_load[k]          = (step_q == 6'(G_STEP + 4 * k));
      gain_exponent_load[k] = (step_q == 6'(G_E_STEP + 4 * k));
      dim_load[k]           = (step_q == 6'(DIM_STEP + 4 * k));
      dre_load[k]           = (step_q == 6'(DRE_STEP + 4 * k));
    end
  end

  // Each mode's results sit behind four gates of their own, one for each
  // step in which they load. F loads with DRE.
  for (genvar k = 0; k < 6; k++) begin : g_mode
    logic        gain_clk;
    logic        gain_exponent_clk;
    logic        dim_clk;
    logic        dre_clk;
    logic [15:0] g_re_q;
    logic [15:0] g_im_q;
    logic [7:0]  g_e_q;
    logic        real_q;
    logic [15:0] dim_m_q;
    logic [9:0]  dim_e_q;
    logic [15:0] dre_m_q;
    logic [9:0]  dre_e_q;
    logic [15:0] f_m_q;
    logic [9:0]  f_e_q;

    clock_gate u_cg_gain (
      .clk       (clk),
      .enable    (gain_load[k]),
      .test_mode (test_mode),
      .gclk      (gain_clk)
    );

    clock_gate u_cg_gain_exponent (
      .clk       (clk),
      .enable    (gain_exponent_load[k]),
      .test_mode (test_mode),
      .gclk      (gain_exponent_clk)
    );

    clock_gate u_cg_dim (
      .clk       (clk),
      .enable    (dim_load[k]),
      .test_mode (test_mode),
      .gclk      (dim_clk)
    );

    clock_gate u_cg_dre (
      .clk       (clk),
      .enable    (dre_load[k]),
      .test_mode (test_mode),
      .gclk      (dre_clk)
    );

    // Gain
    always_ff @(posedge gain_clk) begin
      g_re_q <= eig_rdata[31:16];
      g_im_q <= eig_rdata[15:0];
    end

    always_ff @(posedge gain_exponent_clk) begin
      g_e_q <= eig_rdata[23:16];
    end

    // The real flags steer the lanes and the DRE operands, so they are reset,
    // and stay on the free clock with their enable.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        real_q <= 1'b0;
      end else if (gain_exponent_load[k]) begin
        real_q <= eig_rdata[24];
      end
    end

    // D and F
    always_ff @(posedge dim_clk) begin
      dim_m_q <= d_mantissa;
      dim_e_q <= d_exponent;
    end

    always_ff @(posedge dre_clk) begin
      dre_m_q <= d_mantissa;
      dre_e_q <= d_exponent;
      f_m_q   <= f_mantissa;
      f_e_q   <= f_exponent;
    end

    assign ex_dre_m[16*k +: 16] = dre_m_q;
    assign ex_dre_e[10*k +: 10] = dre_e_q;
    assign ex_dim_m[16*k +: 16] = dim_m_q;
    assign ex_dim_e[10*k +: 10] = dim_e_q;
    assign ex_f_m[16*k +: 16]   = f_m_q;
    assign ex_f_e[10*k +: 10]   = f_e_q;
    assign ex_g_re[16*k +: 16]  = g_re_q;
    assign ex_g_im[16*k +: 16]  = g_im_q;
    assign ex_g_e[8*k +: 8]     = g_e_q;
    assign ex_real[k]           = real_q;
  end

endmodule
