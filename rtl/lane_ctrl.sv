// ===========================================================================
// lane_ctrl.sv : sub-interval schedule of the lane array
// ===========================================================================

module lane_ctrl
  import plumbago_pkg::*;
#(
  parameter int LANES = NUM_LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // Exponential unit
  input  logic                        ex_valid,
  input  logic [4:0]                  ex_mode,
  input  logic                        ex_tag,
  input  logic                        ex_last,
  input  logic                        ex_busy,
  output logic                        ex_start,

  // Coefficient reads
  output logic                        coef_req,
  output logic [8:0]                  coef_addr,
  output logic                        coef_tag,

  // Sample output of the hub
  input  logic                        sample_valid,
  input  logic                        sample_ready,

  // Status to bank control
  output logic                        state_write,
  output logic                        write_tag,
  output logic                        write_last,
  output logic                        lanes_busy,
  output logic                        sample_stall,
  output logic [15:0]                 loop_max,
  input  logic                        loop_clear,

  // Lane clocks
  output logic [LANES-1:0]            lane_enable,

  // Lane captures
  output logic                        capture_ex,
  output logic                        capture_exponents,

  // Lane multiplier stage
  output logic                        hold_load,
  output logic                        mul_coef_high,
  output logic                        mul_coef_low,
  output logic                        mul_coef_hold,
  output logic                        mul_d_re,
  output logic                        mul_d_other,
  output logic                        mul_bus,
  output logic                        mul_z_re,
  output logic                        mul_z_im,
  output logic                        mul_row,

  // Lane product and shift stage
  output logic                        shift_gain,
  output logic                        shift_gain_imag,
  output logic                        shift_scale,
  output logic [1:0]                  shift_term,
  output logic                        shift_negate,
  output logic                        shift_row,
  output logic                        shift_load,

  // Lane accumulators
  output logic                        acc_re_load,
  output logic                        acc_re_clear,
  output logic                        acc_re_state,
  output logic                        acc_re_product,
  output logic                        acc_im_load,
  output logic                        acc_im_clear,
  output logic                        acc_im_state,
  output logic                        acc_im_product,
  output logic                        acc_row,

  // Lane exponent and normalization
  output logic [NUM_STATES/LANES-1:0] scale_load,
  output logic                        scale_row,
  output logic                        norm_first,
  output logic                        norm_first_imag,
  output logic                        norm_first_dz,
  output logic                        norm_first_row,
  output logic [NUM_STATES/LANES-1:0] norm_first_re,
  output logic [NUM_STATES/LANES-1:0] norm_first_im,
  output logic                        norm_second_imag,
  output logic                        norm_second_dz,
  output logic                        norm_second_row,
  output logic [NUM_STATES/LANES-1:0] norm_second_re,
  output logic [NUM_STATES/LANES-1:0] norm_second_im,

  // Hub
  output logic                        exponent_load,
  output logic                        bus_load,
  output logic                        bus_state,
  output logic [2:0]                  bus_index,
  output logic                        bus_imag,
  output logic                        hub_write,
  output logic                        hub_write_row,
  output logic                        hub_write_sample,
  output logic                        sample_set
);

  // ===========================================================================
  // Schedule
  // ===========================================================================

  // Cycle numbers of the first multiplier use of each phase. Cycle 0 is the
  // start, which may coincide with the state write of the previous
  // sub-interval in cycle LAST.
  localparam int ROWS       = NUM_STATES / LANES;
  localparam int PROJECTION = 3;
  localparam int SCALING    = (ROWS == 1) ? 17 : PROJECTION + 12 * ROWS;
  localparam int REBUILD    = SCALING + 4 * (ROWS - 1) + 8;
  localparam int LAST       = REBUILD + 12 * (ROWS - 1) + 14;

  localparam logic [3:0] ENTRY_EXPONENTS = 4'd12;

  // Rebuild order: the real parts of modes 0 and 1 go first, because the
  // imaginary parts of dz leave the normalizer two cycles after the real ones.
  function automatic logic [2:0] rebuild_mode(int j);
    if (j == 1 || j == 2) begin
      return 3'd1;
    end else if (j == 3) begin
      return 3'd0;
    end else begin
      return 3'(j / 2);
    end
  endfunction

  function automatic logic rebuild_imag(int j);
    if (j < 2) begin
      return 1'b0;
    end else if (j < 4) begin
      return 1'b1;
    end else begin
      return 1'(j % 2);
    end
  endfunction

  // Reads are issued three cycles ahead of use. Word 6 is read twice, since
  // its imaginary half follows that of word 7. Zero means no read.
  function automatic logic [3:0] rebuild_read(int offset);
    case (offset)
      -3:      return 4'd6;
      -2:      return 4'd7;
      0:       return 4'd6;
      1:       return 4'd8;
      3:       return 4'd9;
      5:       return 4'd10;
      7:       return 4'd11;
      default: return 4'd0;
    endcase
  endfunction

  // ===========================================================================
  // Start
  // ===========================================================================

  logic [6:0] count;
  logic [6:0] count_next;
  logic       idle;
  logic       at_last;
  logic       sample_free;
  logic       start;
  logic       busy;
  logic [4:0] mode_reg;
  logic       tag_reg;
  logic       last_reg;
  logic       read_req;
  logic [3:0] read_entry;

  assign idle    = (count == 7'd0);
  assign at_last = (count == 7'(LAST));

  // A last sub-interval needs the sample output empty by the end of the start
  // cycle, and the write of a last sub-interval in this cycle fills it.
  assign sample_free = (!sample_valid || sample_ready) && !(at_last && last_reg);

  assign start    = (idle || at_last) && ex_valid && (!ex_last || sample_free);
  assign ex_start = start;

  always_comb begin
    if (start) begin
      count_next = 7'd1;
    end else if (idle || at_last) begin
      count_next = 7'd0;
    end else begin
      count_next = count + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      busy     <= 1'b0;
      mode_reg <= '0;
      tag_reg  <= 1'b0;
      last_reg <= 1'b0;
    end else begin
      count <= count_next;
      busy  <= (count_next != 7'd0);
      if (start) begin
        mode_reg <= ex_mode;
        tag_reg  <= ex_tag;
        last_reg <= ex_last;
      end
    end
  end

  assign lanes_busy  = busy;
  assign lane_enable = {LANES{busy || ex_valid}};

  // ===========================================================================
  // Coefficient reads
  // ===========================================================================

  always_comb begin
    coef_req  = start || read_req;
    coef_tag  = tag_reg;
    coef_addr = {mode_reg, read_entry};
    if (start) begin
      coef_tag  = ex_tag;
      coef_addr = {ex_mode, 4'd0};
    end
  end

  // ===========================================================================
  // Controls of the next cycle
  // ===========================================================================

  logic            read_req_next;
  logic [3:0]      read_entry_next;
  logic            capture_ex_next;
  logic            capture_exponents_next;
  logic            hold_load_next;
  logic            mul_coef_high_next;
  logic            mul_coef_low_next;
  logic            mul_coef_hold_next;
  logic            mul_d_re_next;
  logic            mul_d_other_next;
  logic            mul_bus_next;
  logic            mul_z_re_next;
  logic            mul_z_im_next;
  logic            mul_row_next;
  logic            shift_gain_next;
  logic            shift_gain_imag_next;
  logic            shift_scale_next;
  logic [1:0]      shift_term_next;
  logic            shift_rebuild_next;
  logic            shift_negate_next;
  logic            shift_row_next;
  logic            acc_re_load_next;
  logic            acc_re_clear_next;
  logic            acc_re_state_next;
  logic            acc_re_product_next;
  logic            acc_im_load_next;
  logic            acc_im_clear_next;
  logic            acc_im_state_next;
  logic            acc_im_product_next;
  logic            acc_row_next;
  logic            scale_exponent_next;
  logic            scale_row_next;
  logic            norm_first_next;
  logic            norm_first_imag_next;
  logic            norm_first_dz_next;
  logic            norm_first_row_next;
  logic            norm_second_next;
  logic            norm_second_imag_next;
  logic            norm_second_dz_next;
  logic            norm_second_row_next;
  logic            bus_load_next;
  logic            bus_state_next;
  logic [2:0]      bus_index_next;
  logic            bus_imag_next;
  logic            hub_write_next;
  logic            hub_write_row_next;
  logic            hub_write_sample_next;
  logic            sample_set_next;
  logic            shift_load_next;
  logic [ROWS-1:0] scale_load_next;
  logic [ROWS-1:0] norm_first_re_next;
  logic [ROWS-1:0] norm_first_im_next;
  logic [ROWS-1:0] norm_second_re_next;
  logic [ROWS-1:0] norm_second_im_next;

  // The lanes take the exponential results in every cycle where a start can
  // fall, which keeps the start decision off their enables.
  always_comb begin
    read_req_next          = 1'b0;
    read_entry_next        = '0;
    capture_ex_next        = (count_next == 7'd0) || (count_next == 7'(LAST));
    capture_exponents_next = (count_next == 7'd4);
    hold_load_next         = (count_next == 7'd3);
    mul_coef_high_next     = 1'b0;
    mul_coef_low_next      = 1'b0;
    mul_coef_hold_next     = 1'b0;
    mul_d_re_next          = 1'b0;
    mul_d_other_next       = 1'b0;
    mul_bus_next           = 1'b0;
    mul_z_re_next          = 1'b0;
    mul_z_im_next          = 1'b0;
    mul_row_next           = 1'b0;
    shift_gain_next        = 1'b0;
    shift_gain_imag_next   = 1'b0;
    shift_scale_next       = 1'b0;
    shift_term_next        = '0;
    shift_rebuild_next     = 1'b0;
    shift_negate_next      = 1'b0;
    shift_row_next         = 1'b0;
    acc_re_load_next       = 1'b0;
    acc_re_clear_next      = 1'b0;
    acc_re_state_next      = 1'b0;
    acc_re_product_next    = 1'b0;
    acc_im_load_next       = 1'b0;
    acc_im_clear_next      = 1'b0;
    acc_im_state_next      = 1'b0;
    acc_im_product_next    = 1'b0;
    acc_row_next           = 1'b0;
    scale_exponent_next    = 1'b0;
    scale_row_next         = 1'b0;
    norm_first_next        = 1'b0;
    norm_first_imag_next   = 1'b0;
    norm_first_dz_next     = 1'b0;
    norm_first_row_next    = 1'b0;
    norm_second_next       = 1'b0;
    norm_second_imag_next  = 1'b0;
    norm_second_dz_next    = 1'b0;
    norm_second_row_next   = 1'b0;
    bus_load_next          = 1'b0;
    bus_state_next         = 1'b0;
    bus_index_next         = '0;
    bus_imag_next          = 1'b0;
    hub_write_next         = 1'b0;
    hub_write_row_next     = 1'b0;
    hub_write_sample_next  = 1'b0;
    sample_set_next        = 1'b0;

    // Word 12 follows word 0, which the start reads
    if (count_next == 7'd1) begin
      read_req_next   = 1'b1;
      read_entry_next = ENTRY_EXPONENTS;
    end

    for (int q = 0; q < ROWS; q++) begin

      // Projection: word i is read for the products of state i
      for (int i = 0; i < NUM_STATES; i++) begin
        if (int'(count_next) == 12 * q + 2 * i && (q > 0 || i > 0)) begin
          read_req_next   = 1'b1;
          read_entry_next = 4'(i);
        end
        if (int'(count_next) == 2 + 12 * q + 2 * i) begin
          bus_load_next  = 1'b1;
          bus_state_next = 1'b1;
          bus_index_next = 3'(i);
        end
      end

      for (int j = 0; j < 12; j++) begin
        if (int'(count_next) == PROJECTION + 12 * q + j) begin
          mul_coef_high_next = (j % 2 == 0);
          mul_coef_low_next  = (j % 2 == 1) && !(q == 0 && j == 1);
          mul_coef_hold_next = (q == 0 && j == 1);
          mul_bus_next       = 1'b1;
          mul_row_next       = 1'(q);
        end
        if (int'(count_next) == PROJECTION + 12 * q + j + 1) begin
          if (j % 2 == 0) begin
            acc_re_load_next    = 1'b1;
            acc_re_product_next = 1'b1;
            acc_re_clear_next   = (j == 0);
          end else begin
            acc_im_load_next    = 1'b1;
            acc_im_product_next = 1'b1;
            acc_im_clear_next   = (j == 1);
          end
        end
      end

      // Forced terms, added where the accumulator has no product
      if (int'(count_next) == PROJECTION + 12 * q + 2) begin
        shift_gain_next      = 1'b1;
        shift_gain_imag_next = 1'b0;
        shift_row_next       = 1'(q);
      end
      if (int'(count_next) == PROJECTION + 12 * q + 3) begin
        shift_gain_next      = 1'b1;
        shift_gain_imag_next = 1'b1;
        shift_row_next       = 1'(q);
      end
      if (int'(count_next) == PROJECTION + 12 * q + 4) begin
        acc_re_load_next = 1'b1;
      end
      if (int'(count_next) == PROJECTION + 12 * q + 5) begin
        acc_im_load_next = 1'b1;
      end

      // Normalization of z
      if (int'(count_next) == PROJECTION + 12 * q + 12) begin
        norm_first_next      = 1'b1;
        norm_first_imag_next = 1'b0;
        norm_first_row_next  = 1'(q);
      end
      if (int'(count_next) == PROJECTION + 12 * q + 13) begin
        norm_first_next       = 1'b1;
        norm_first_imag_next  = 1'b1;
        norm_first_row_next   = 1'(q);
        norm_second_next      = 1'b1;
        norm_second_imag_next = 1'b0;
        norm_second_row_next  = 1'(q);
      end
      if (int'(count_next) == PROJECTION + 12 * q + 14) begin
        norm_second_next      = 1'b1;
        norm_second_imag_next = 1'b1;
        norm_second_row_next  = 1'(q);
      end

      // Scaling
      if (int'(count_next) == SCALING + 4 * q) begin
        scale_exponent_next = 1'b1;
        scale_row_next      = 1'(q);
      end
      for (int j = 0; j < 4; j++) begin
        if (int'(count_next) == SCALING + 4 * q + j) begin
          mul_d_re_next    = (j == 0 || j == 2);
          mul_d_other_next = (j == 1 || j == 3);
          mul_z_re_next    = (j == 0 || j == 3);
          mul_z_im_next    = (j == 1 || j == 2);
          mul_row_next     = 1'(q);
        end
        if (int'(count_next) == SCALING + 4 * q + j + 1) begin
          shift_scale_next = 1'b1;
          shift_term_next  = 2'(j);
          shift_row_next   = 1'(q);
        end
      end
      if (int'(count_next) == SCALING + 4 * q + 3) begin
        acc_re_load_next  = 1'b1;
        acc_re_clear_next = 1'b1;
      end
      if (int'(count_next) == SCALING + 4 * q + 4) begin
        acc_re_load_next = 1'b1;
      end
      if (int'(count_next) == SCALING + 4 * q + 5) begin
        acc_im_load_next     = 1'b1;
        acc_im_clear_next    = 1'b1;
        norm_first_next      = 1'b1;
        norm_first_imag_next = 1'b0;
        norm_first_dz_next   = 1'b1;
        norm_first_row_next  = 1'(q);
      end
      if (int'(count_next) == SCALING + 4 * q + 6) begin
        acc_im_load_next      = 1'b1;
        norm_second_next      = 1'b1;
        norm_second_imag_next = 1'b0;
        norm_second_dz_next   = 1'b1;
        norm_second_row_next  = 1'(q);
      end
      if (int'(count_next) == SCALING + 4 * q + 7) begin
        norm_first_next      = 1'b1;
        norm_first_imag_next = 1'b1;
        norm_first_dz_next   = 1'b1;
        norm_first_row_next  = 1'(q);
      end
      if (int'(count_next) == SCALING + 4 * q + 8) begin
        norm_second_next      = 1'b1;
        norm_second_imag_next = 1'b1;
        norm_second_dz_next   = 1'b1;
        norm_second_row_next  = 1'(q);
      end

      // Rebuild
      for (int offset = -3; offset <= 7; offset++) begin
        if (int'(count_next) == REBUILD + 12 * q + offset && rebuild_read(offset) != 4'd0) begin
          read_req_next   = 1'b1;
          read_entry_next = rebuild_read(offset);
        end
      end
      for (int j = 0; j < 12; j++) begin
        if (int'(count_next) == REBUILD + 12 * q + j - 1) begin
          bus_load_next  = 1'b1;
          bus_state_next = 1'b0;
          bus_index_next = rebuild_mode(j);
          bus_imag_next  = rebuild_imag(j);
        end
        if (int'(count_next) == REBUILD + 12 * q + j) begin
          mul_coef_high_next = !rebuild_imag(j);
          mul_coef_low_next  = rebuild_imag(j);
          mul_bus_next       = 1'b1;
          mul_row_next       = 1'(q);
        end
        if (int'(count_next) == REBUILD + 12 * q + j + 1) begin
          shift_rebuild_next = 1'b1;
          shift_negate_next  = rebuild_imag(j);
          shift_row_next     = 1'(q);
        end
        if (int'(count_next) == REBUILD + 12 * q + j + 3) begin
          acc_re_load_next  = 1'b1;
          acc_re_state_next = (j == 0);
          acc_im_load_next  = 1'b1;
          acc_im_state_next = (j == 0);
          acc_row_next      = 1'(q);
        end
      end

      // State write, and the sample of the last sub-interval of a step
      if (int'(count_next) == REBUILD + 12 * q + 14) begin
        hub_write_next        = 1'b1;
        hub_write_row_next    = 1'(q);
        hub_write_sample_next = last_reg;
        sample_set_next       = last_reg && (q == ROWS - 1);
      end
    end
  end

  // Lane clock gate enables. Row and part are decoded here, so that the
  // enable of every gate in the lanes comes straight from a flop.
  always_comb begin
    shift_load_next = shift_gain_next || shift_scale_next || shift_rebuild_next;
    for (int q = 0; q < ROWS; q++) begin
      scale_load_next[q]     = scale_exponent_next && (scale_row_next == 1'(q));
      norm_first_re_next[q]  = norm_first_next && !norm_first_imag_next && (norm_first_row_next == 1'(q));
      norm_first_im_next[q]  = norm_first_next && norm_first_imag_next && (norm_first_row_next == 1'(q));
      norm_second_re_next[q] = norm_second_next && !norm_second_imag_next && (norm_second_row_next == 1'(q));
      norm_second_im_next[q] = norm_second_next && norm_second_imag_next && (norm_second_row_next == 1'(q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req          <= 1'b0;
      read_entry        <= '0;
      capture_ex        <= 1'b0;
      capture_exponents <= 1'b0;
      hold_load         <= 1'b0;
      mul_coef_high     <= 1'b0;
      mul_coef_low      <= 1'b0;
      mul_coef_hold     <= 1'b0;
      mul_d_re          <= 1'b0;
      mul_d_other       <= 1'b0;
      mul_bus           <= 1'b0;
      mul_z_re          <= 1'b0;
      mul_z_im          <= 1'b0;
      mul_row           <= 1'b0;
      shift_gain        <= 1'b0;
      shift_gain_imag   <= 1'b0;
      shift_scale       <= 1'b0;
      shift_term        <= '0;
      shift_negate      <= 1'b0;
      shift_row         <= 1'b0;
      shift_load        <= 1'b0;
      acc_re_load       <= 1'b0;
      acc_re_clear      <= 1'b0;
      acc_re_state      <= 1'b0;
      acc_re_product    <= 1'b0;
      acc_im_load       <= 1'b0;
      acc_im_clear      <= 1'b0;
      acc_im_state      <= 1'b0;
      acc_im_product    <= 1'b0;
      acc_row           <= 1'b0;
      scale_load        <= '0;
      scale_row         <= 1'b0;
      norm_first        <= 1'b0;
      norm_first_imag   <= 1'b0;
      norm_first_dz     <= 1'b0;
      norm_first_row    <= 1'b0;
      norm_first_re     <= '0;
      norm_first_im     <= '0;
      norm_second_imag  <= 1'b0;
      norm_second_dz    <= 1'b0;
      norm_second_row   <= 1'b0;
      norm_second_re    <= '0;
      norm_second_im    <= '0;
      exponent_load     <= 1'b0;
      bus_load          <= 1'b0;
      bus_state         <= 1'b0;
      bus_index         <= '0;
      bus_imag          <= 1'b0;
      hub_write         <= 1'b0;
      hub_write_row     <= 1'b0;
      hub_write_sample  <= 1'b0;
      sample_set        <= 1'b0;
    end else begin
      read_req          <= read_req_next;
      read_entry        <= read_entry_next;
      capture_ex        <= capture_ex_next;
      capture_exponents <= capture_exponents_next;
      hold_load         <= hold_load_next;
      mul_coef_high     <= mul_coef_high_next;
      mul_coef_low      <= mul_coef_low_next;
      mul_coef_hold     <= mul_coef_hold_next;
      mul_d_re          <= mul_d_re_next;
      mul_d_other       <= mul_d_other_next;
      mul_bus           <= mul_bus_next;
      mul_z_re          <= mul_z_re_next;
      mul_z_im          <= mul_z_im_next;
      mul_row           <= mul_row_next;
      shift_gain        <= shift_gain_next;
      shift_gain_imag   <= shift_gain_imag_next;
      shift_scale       <= shift_scale_next;
      shift_term        <= shift_term_next;
      shift_negate      <= shift_negate_next;
      shift_row         <= shift_row_next;
      shift_load        <= shift_load_next;
      acc_re_load       <= acc_re_load_next;
      acc_re_clear      <= acc_re_clear_next;
      acc_re_state      <= acc_re_state_next;
      acc_re_product    <= acc_re_product_next;
      acc_im_load       <= acc_im_load_next;
      acc_im_clear      <= acc_im_clear_next;
      acc_im_state      <= acc_im_state_next;
      acc_im_product    <= acc_im_product_next;
      acc_row           <= acc_row_next;
      scale_load        <= scale_load_next;
      scale_row         <= scale_row_next;
      norm_first        <= norm_first_next;
      norm_first_imag   <= norm_first_imag_next;
      norm_first_dz     <= norm_first_dz_next;
      norm_first_row    <= norm_first_row_next;
      norm_first_re     <= norm_first_re_next;
      norm_first_im     <= norm_first_im_next;
      norm_second_imag  <= norm_second_imag_next;
      norm_second_dz    <= norm_second_dz_next;
      norm_second_row   <= norm_second_row_next;
      norm_second_re    <= norm_second_re_next;
      norm_second_im    <= norm_second_im_next;
      exponent_load     <= (count_next == 7'd1);
      bus_load          <= bus_load_next;
      bus_state         <= bus_state_next;
      bus_index         <= bus_index_next;
      bus_imag          <= bus_imag_next;
      hub_write         <= hub_write_next;
      hub_write_row     <= hub_write_row_next;
      hub_write_sample  <= hub_write_sample_next;
      sample_set        <= sample_set_next;
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  logic [15:0] gap;
  logic [15:0] gap_next;
  logic        measure;
  logic        measure_next;
  logic [15:0] loop_max_next;
  logic        loop_raise;
  logic        loop_max_enable;
  logic        loop_max_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write  <= 1'b0;
      write_tag    <= 1'b0;
      write_last   <= 1'b0;
      sample_stall <= 1'b0;
    end else begin
      state_write  <= at_last;
      write_tag    <= tag_reg;
      write_last   <= last_reg;
      sample_stall <= (idle || at_last) && ex_valid && ex_last && sample_valid && !sample_ready;
    end
  end

  // LOOP_MAX: gaps between state writes, counted where the next
  // sub-interval had entered the exponential unit by the earlier write. A
  // late result from the unit then lengthens the gap instead of hiding it.
  always_comb begin
    gap_next     = gap;
    measure_next = measure;
    if (at_last) begin
      gap_next     = 16'd1;
      measure_next = ex_busy;
    end else if (gap != 16'hffff) begin
      gap_next = gap + 16'd1;
    end
  end

  // loop_raise is high in the cycles where a gap raises LOOP_MAX. It is
  // decoded a cycle early from the next counts, because a 16-bit compare
  // is too deep for the enable of a clock gate.
  assign loop_max_next = loop_clear ? '0 : (loop_raise ? gap : loop_max);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap        <= '0;
      measure    <= 1'b0;
      loop_raise <= 1'b0;
    end else begin
      gap        <= gap_next;
      measure    <= measure_next;
      loop_raise <= (count_next == 7'(LAST)) && measure_next && (gap_next > loop_max_next);
    end
  end

  // Also open while rst_n is low, so that loop_max sees clock edges during
  // reset as a free-running register does.
  assign loop_max_enable = loop_clear || loop_raise || !rst_n;

  clock_gate u_cg_loop_max (
    .clk       (clk),
    .enable    (loop_max_enable),
    .test_mode (test_mode),
    .gclk      (loop_max_clk)
  );

  always_ff @(posedge loop_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_max <= '0;
    end else if (loop_clear) begin
      loop_max <= '0;
    end else begin
      loop_max <= gap;
    end
  end

endmodule
