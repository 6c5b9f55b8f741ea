// ===========================================================================
// lane_array.sv : lanes, schedule and state hub of the solver
// ===========================================================================

module lane_array
  import plumbago_pkg::*;
#(
  parameter int LANES = NUM_LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Exponential unit
  input  logic                     ex_valid,
  output logic                     ex_start,
  input  logic [4:0]               ex_mode,
  input  logic                     ex_tag,
  input  logic                     ex_last,
  input  logic                     ex_busy,
  input  logic [NUM_STATES*16-1:0] ex_dre_m,
  input  logic [NUM_STATES*10-1:0] ex_dre_e,
  input  logic [NUM_STATES*16-1:0] ex_dim_m,
  input  logic [NUM_STATES*10-1:0] ex_dim_e,
  input  logic [NUM_STATES*16-1:0] ex_f_m,
  input  logic [NUM_STATES*10-1:0] ex_f_e,
  input  logic [NUM_STATES*16-1:0] ex_g_re,
  input  logic [NUM_STATES*16-1:0] ex_g_im,
  input  logic [NUM_STATES*8-1:0]  ex_g_e,
  input  logic [NUM_STATES-1:0]    ex_real,

  // Coefficient banks
  output logic                     coef_req,
  output logic [8:0]               coef_addr,
  output logic                     coef_tag,
  input  logic [NUM_STATES*32-1:0] coef_rdata,

  // Bank control
  output logic                     state_write,
  output logic                     write_tag,
  output logic                     write_last,
  output logic                     lanes_busy,
  output logic                     sample_stall,
  output logic [15:0]              loop_max,
  input  logic                     loop_clear,
  input  logic                     state_we,
  input  logic [2:0]               state_index,
  input  logic [31:0]              state_wdata,
  output logic [NUM_STATES*32-1:0] state_all,
  output logic [NUM_STATES-1:0]    saturate,

  // Sample port
  output logic                     sample_valid,
  input  logic                     sample_ready,
  output logic [NUM_STATES*16-1:0] sample_data
);

  // Lane l serves rows and modes l + LANES * q. Only three and six lanes
  // are legal. At three lanes the upper lanes are not built.
  localparam int ROWS = NUM_STATES / LANES;

  // ===========================================================================
  // Shared controls
  // ===========================================================================

  logic             capture_ex;
  logic             capture_exponents;
  logic             hold_load;
  logic             mul_coef_high;
  logic             mul_coef_low;
  logic             mul_coef_hold;
  logic             mul_d_re;
  logic             mul_d_other;
  logic             mul_bus;
  logic             mul_z_re;
  logic             mul_z_im;
  logic             mul_row;
  logic             shift_gain;
  logic             shift_gain_imag;
  logic             shift_scale;
  logic [1:0]       shift_term;
  logic             shift_negate;
  logic             shift_row;
  logic             shift_load;
  logic             acc_re_load;
  logic             acc_re_clear;
  logic             acc_re_state;
  logic             acc_re_product;
  logic             acc_im_load;
  logic             acc_im_clear;
  logic             acc_im_state;
  logic             acc_im_product;
  logic             acc_row;
  logic [ROWS-1:0]  scale_load;
  logic             scale_row;
  logic             norm_first;
  logic             norm_first_imag;
  logic             norm_first_dz;
  logic             norm_first_row;
  logic [ROWS-1:0]  norm_first_re;
  logic [ROWS-1:0]  norm_first_im;
  logic             norm_second_imag;
  logic             norm_second_dz;
  logic             norm_second_row;
  logic [ROWS-1:0]  norm_second_re;
  logic [ROWS-1:0]  norm_second_im;
  logic             exponent_load;
  logic             bus_load;
  logic             bus_state;
  logic [2:0]       bus_index;
  logic             bus_imag;
  logic             hub_write;
  logic             hub_write_row;
  logic             hub_write_sample;
  logic             sample_set;
  logic [4:0]       block_exponent;
  logic [15:0]      bus_mantissa;
  logic [9:0]       bus_exponent;
  logic [LANES-1:0] loop_enable;

  // ===========================================================================
  // Schedule
  // ===========================================================================

  lane_ctrl #(
    .LANES (LANES)
  ) u_loop (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .ex_valid         (ex_valid),
    .ex_mode          (ex_mode),
    .ex_tag           (ex_tag),
    .ex_last          (ex_last),
    .ex_busy          (ex_busy),
    .ex_start         (ex_start),
    .coef_req         (coef_req),
    .coef_addr        (coef_addr),
    .coef_tag         (coef_tag),
    .sample_valid     (sample_valid),
    .sample_ready     (sample_ready),
    .state_write      (state_write),
    .write_tag        (write_tag),
    .write_last       (write_last),
    .lanes_busy       (lanes_busy),
    .sample_stall     (sample_stall),
    .loop_max         (loop_max),
    .loop_clear       (loop_clear),
    .lane_enable      (loop_enable),
    .capture_ex       (capture_ex),
    .capture_exponents(capture_exponents),
    .hold_load        (hold_load),
    .mul_coef_high    (mul_coef_high),
    .mul_coef_low     (mul_coef_low),
    .mul_coef_hold    (mul_coef_hold),
    .mul_d_re         (mul_d_re),
    .mul_d_other      (mul_d_other),
    .mul_bus          (mul_bus),
    .mul_z_re         (mul_z_re),
    .mul_z_im         (mul_z_im),
    .mul_row          (mul_row),
    .shift_gain       (shift_gain),
    .shift_gain_imag  (shift_gain_imag),
    .shift_scale      (shift_scale),
    .shift_term       (shift_term),
    .shift_negate     (shift_negate),
    .shift_row        (shift_row),
    .shift_load       (shift_load),
    .acc_re_load      (acc_re_load),
    .acc_re_clear     (acc_re_clear),
    .acc_re_state     (acc_re_state),
    .acc_re_product   (acc_re_product),
    .acc_im_load      (acc_im_load),
    .acc_im_clear     (acc_im_clear),
    .acc_im_state     (acc_im_state),
    .acc_im_product   (acc_im_product),
    .acc_row          (acc_row),
    .scale_load       (scale_load),
    .scale_row        (scale_row),
    .norm_first       (norm_first),
    .norm_first_imag  (norm_first_imag),
    .norm_first_dz    (norm_first_dz),
    .norm_first_row   (norm_first_row),
    .norm_first_re    (norm_first_re),
    .norm_first_im    (norm_first_im),
    .norm_second_imag (norm_second_imag),
    .norm_second_dz   (norm_second_dz),
    .norm_second_row  (norm_second_row),
    .norm_second_re   (norm_second_re),
    .norm_second_im   (norm_second_im),
    .exponent_load    (exponent_load),
    .bus_load         (bus_load),
    .bus_state        (bus_state),
    .bus_index        (bus_index),
    .bus_imag         (bus_imag),
    .hub_write        (hub_write),
    .hub_write_row    (hub_write_row),
    .hub_write_sample (hub_write_sample),
    .sample_set       (sample_set)
  );

  // ===========================================================================
  // Lane inputs
  // ===========================================================================

  logic [LANES-1:0]                 lane_enable;
  logic [LANES-1:0]                 lane_clk;
  logic [LANES-1:0][ROWS-1:0][15:0] lane_dre_m;
  logic [LANES-1:0][ROWS-1:0][9:0]  lane_dre_e;
  logic [LANES-1:0][ROWS-1:0][15:0] lane_dim_m;
  logic [LANES-1:0][ROWS-1:0][9:0]  lane_dim_e;
  logic [LANES-1:0][ROWS-1:0][15:0] lane_f_m;
  logic [LANES-1:0][ROWS-1:0][9:0]  lane_f_e;
  logic [LANES-1:0][ROWS-1:0][15:0] lane_g_re;
  logic [LANES-1:0][ROWS-1:0][15:0] lane_g_im;
  logic [LANES-1:0][ROWS-1:0][7:0]  lane_g_e;
  logic [LANES-1:0][ROWS-1:0]       lane_real;
  logic [LANES-1:0][ROWS-1:0][31:0] lane_coef;
  logic [LANES-1:0][ROWS-1:0][31:0] lane_state;

  always_comb begin
    lane_enable = '0;
    lane_dre_m  = '0;
    lane_dre_e  = '0;
    lane_dim_m  = '0;
    lane_dim_e  = '0;
    lane_f_m    = '0;
    lane_f_e    = '0;
    lane_g_re   = '0;
    lane_g_im   = '0;
    lane_g_e    = '0;
    lane_real   = '0;
    lane_coef   = '0;
    lane_state  = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_enable[l] = loop_enable[l];
      for (int q = 0; q < ROWS; q++) begin
        lane_dre_m[l][q] = ex_dre_m[16 * (l + LANES * q) +: 16];
        lane_dre_e[l][q] = ex_dre_e[10 * (l + LANES * q) +: 10];
        lane_dim_m[l][q] = ex_dim_m[16 * (l + LANES * q) +: 16];
        lane_dim_e[l][q] = ex_dim_e[10 * (l + LANES * q) +: 10];
        lane_f_m[l][q]   = ex_f_m[16 * (l + LANES * q) +: 16];
        lane_f_e[l][q]   = ex_f_e[10 * (l + LANES * q) +: 10];
        lane_g_re[l][q]  = ex_g_re[16 * (l + LANES * q) +: 16];
        lane_g_im[l][q]  = ex_g_im[16 * (l + LANES * q) +: 16];
        lane_g_e[l][q]   = ex_g_e[8 * (l + LANES * q) +: 8];
        lane_real[l][q]  = ex_real[l + LANES * q];
        lane_coef[l][q]  = coef_rdata[32 * (l + LANES * q) +: 32];
        lane_state[l][q] = state_all[32 * (l + LANES * q) +: 32];
      end
    end
  end

  // ===========================================================================
  // Lane clock gates
  // ===========================================================================

  clock_gate u_cg_lane0 (
    .clk       (clk),
    .enable    (lane_enable[0]),
    .test_mode (test_mode),
    .gclk      (lane_clk[0])
  );

  clock_gate u_cg_lane1 (
    .clk       (clk),
    .enable    (lane_enable[1]),
    .test_mode (test_mode),
    .gclk      (lane_clk[1])
  );

  clock_gate u_cg_lane2 (
    .clk       (clk),
    .enable    (lane_enable[2]),
    .test_mode (test_mode),
    .gclk      (lane_clk[2])
  );

  if (LANES == 6) begin : g_upper_gates

    clock_gate u_cg_lane3 (
      .clk       (clk),
      .enable    (lane_enable[3]),
      .test_mode (test_mode),
      .gclk      (lane_clk[3])
    );

    clock_gate u_cg_lane4 (
      .clk       (clk),
      .enable    (lane_enable[4]),
      .test_mode (test_mode),
      .gclk      (lane_clk[4])
    );

    clock_gate u_cg_lane5 (
      .clk       (clk),
      .enable    (lane_enable[5]),
      .test_mode (test_mode),
      .gclk      (lane_clk[5])
    );

  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [LANES-1:0][ROWS-1:0][15:0] lane_dz_re_m;
  logic [LANES-1:0][ROWS-1:0][9:0]  lane_dz_re_e;
  logic [LANES-1:0][ROWS-1:0][15:0] lane_dz_im_m;
  logic [LANES-1:0][ROWS-1:0][9:0]  lane_dz_im_e;
  logic [LANES-1:0][31:0]           lane_result;
  logic [LANES-1:0][15:0]           lane_sample;

  lane #(
    .ROWS (ROWS)
  ) u_lane0 (
    .clk        (lane_clk[0]),
    .ex_dre_m   (lane_dre_m[0]),
    .ex_dre_e   (lane_dre_e[0]),
    .ex_dim_m   (lane_dim_m[0]),
    .ex_dim_e   (lane_dim_e[0]),
    .ex_f_m     (lane_f_m[0]),
    .ex_f_e     (lane_f_e[0]),
    .ex_g_re    (lane_g_re[0]),
    .ex_g_im    (lane_g_im[0]),
    .ex_g_e     (lane_g_e[0]),
    .ex_real    (lane_real[0]),
    .coef_rdata (lane_coef[0]),
    .state      (lane_state[0]),
    .dz_re_m    (lane_dz_re_m[0]),
    .dz_re_e    (lane_dz_re_e[0]),
    .dz_im_m    (lane_dz_im_m[0]),
    .dz_im_e    (lane_dz_im_e[0]),
    .result     (lane_result[0]),
    .sample     (lane_sample[0]),
    .*
  );

  lane #(
    .ROWS (ROWS)
  ) u_lane1 (
    .clk        (lane_clk[1]),
    .ex_dre_m   (lane_dre_m[1]),
    .ex_dre_e   (lane_dre_e[1]),
    .ex_dim_m   (lane_dim_m[1]),
    .ex_dim_e   (lane_dim_e[1]),
    .ex_f_m     (lane_f_m[1]),
    .ex_f_e     (lane_f_e[1]),
    .ex_g_re    (lane_g_re[1]),
    .ex_g_im    (lane_g_im[1]),
    .ex_g_e     (lane_g_e[1]),
    .ex_real    (lane_real[1]),
    .coef_rdata (lane_coef[1]),
    .state      (lane_state[1]),
    .dz_re_m    (lane_dz_re_m[1]),
    .dz_re_e    (lane_dz_re_e[1]),
    .dz_im_m    (lane_dz_im_m[1]),
    .dz_im_e    (lane_dz_im_e[1]),
    .result     (lane_result[1]),
    .sample     (lane_sample[1]),
    .*
  );

  lane #(
    .ROWS (ROWS)
  ) u_lane2 (
    .clk        (lane_clk[2]),
    .ex_dre_m   (lane_dre_m[2]),
    .ex_dre_e   (lane_dre_e[2]),
    .ex_dim_m   (lane_dim_m[2]),
    .ex_dim_e   (lane_dim_e[2]),
    .ex_f_m     (lane_f_m[2]),
    .ex_f_e     (lane_f_e[2]),
    .ex_g_re    (lane_g_re[2]),
    .ex_g_im    (lane_g_im[2]),
    .ex_g_e     (lane_g_e[2]),
    .ex_real    (lane_real[2]),
    .coef_rdata (lane_coef[2]),
    .state      (lane_state[2]),
    .dz_re_m    (lane_dz_re_m[2]),
    .dz_re_e    (lane_dz_re_e[2]),
    .dz_im_m    (lane_dz_im_m[2]),
    .dz_im_e    (lane_dz_im_e[2]),
    .result     (lane_result[2]),
    .sample     (lane_sample[2]),
    .*
  );

  if (LANES == 6) begin : g_upper_lanes

    lane #(
      .ROWS (ROWS)
    ) u_lane3 (
      .clk        (lane_clk[3]),
      .ex_dre_m   (lane_dre_m[3]),
      .ex_dre_e   (lane_dre_e[3]),
      .ex_dim_m   (lane_dim_m[3]),
      .ex_dim_e   (lane_dim_e[3]),
      .ex_f_m     (lane_f_m[3]),
      .ex_f_e     (lane_f_e[3]),
      .ex_g_re    (lane_g_re[3]),
      .ex_g_im    (lane_g_im[3]),
      .ex_g_e     (lane_g_e[3]),
      .ex_real    (lane_real[3]),
      .coef_rdata (lane_coef[3]),
      .state      (lane_state[3]),
      .dz_re_m    (lane_dz_re_m[3]),
      .dz_re_e    (lane_dz_re_e[3]),
      .dz_im_m    (lane_dz_im_m[3]),
      .dz_im_e    (lane_dz_im_e[3]),
      .result     (lane_result[3]),
      .sample     (lane_sample[3]),
      .*
    );

    lane #(
      .ROWS (ROWS)
    ) u_lane4 (
      .clk        (lane_clk[4]),
      .ex_dre_m   (lane_dre_m[4]),
      .ex_dre_e   (lane_dre_e[4]),
      .ex_dim_m   (lane_dim_m[4]),
      .ex_dim_e   (lane_dim_e[4]),
      .ex_f_m     (lane_f_m[4]),
      .ex_f_e     (lane_f_e[4]),
      .ex_g_re    (lane_g_re[4]),
      .ex_g_im    (lane_g_im[4]),
      .ex_g_e     (lane_g_e[4]),
      .ex_real    (lane_real[4]),
      .coef_rdata (lane_coef[4]),
      .state      (lane_state[4]),
      .dz_re_m    (lane_dz_re_m[4]),
      .dz_re_e    (lane_dz_re_e[4]),
      .dz_im_m    (lane_dz_im_m[4]),
      .dz_im_e    (lane_dz_im_e[4]),
      .result     (lane_result[4]),
      .sample     (lane_sample[4]),
      .*
    );

    lane #(
      .ROWS (ROWS)
    ) u_lane5 (
      .clk        (lane_clk[5]),
      .ex_dre_m   (lane_dre_m[5]),
      .ex_dre_e   (lane_dre_e[5]),
      .ex_dim_m   (lane_dim_m[5]),
      .ex_dim_e   (lane_dim_e[5]),
      .ex_f_m     (lane_f_m[5]),
      .ex_f_e     (lane_f_e[5]),
      .ex_g_re    (lane_g_re[5]),
      .ex_g_im    (lane_g_im[5]),
      .ex_g_e     (lane_g_e[5]),
      .ex_real    (lane_real[5]),
      .coef_rdata (lane_coef[5]),
      .state      (lane_state[5]),
      .dz_re_m    (lane_dz_re_m[5]),
      .dz_re_e    (lane_dz_re_e[5]),
      .dz_im_m    (lane_dz_im_m[5]),
      .dz_im_e    (lane_dz_im_e[5]),
      .result     (lane_result[5]),
      .sample     (lane_sample[5]),
      .*
    );

  end

  // ===========================================================================
  // Mode and row order for the hub
  // ===========================================================================

  logic [NUM_STATES-1:0][15:0] mode_dz_re_m;
  logic [NUM_STATES-1:0][9:0]  mode_dz_re_e;
  logic [NUM_STATES-1:0][15:0] mode_dz_im_m;
  logic [NUM_STATES-1:0][9:0]  mode_dz_im_e;
  logic [NUM_STATES-1:0][31:0] row_result;
  logic [NUM_STATES-1:0][15:0] row_sample;

  always_comb begin
    for (int k = 0; k < NUM_STATES; k++) begin
      mode_dz_re_m[k] = lane_dz_re_m[k % LANES][k / LANES];
      mode_dz_re_e[k] = lane_dz_re_e[k % LANES][k / LANES];
      mode_dz_im_m[k] = lane_dz_im_m[k % LANES][k / LANES];
      mode_dz_im_e[k] = lane_dz_im_e[k % LANES][k / LANES];
      row_result[k]   = lane_result[k % LANES];
      row_sample[k]   = lane_sample[k % LANES];
    end
  end

  // ===========================================================================
  // State hub
  // ===========================================================================

  state_hub #(
    .LANES (LANES)
  ) u_hub (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .state_we       (state_we),
    .state_index    (state_index),
    .state_wdata    (state_wdata),
    .state_all      (state_all),
    .exponent_load  (exponent_load),
    .block_exponent (block_exponent),
    .bus_load       (bus_load),
    .bus_state      (bus_state),
    .bus_index      (bus_index),
    .bus_imag       (bus_imag),
    .mode_dz_re_m   (mode_dz_re_m),
    .mode_dz_re_e   (mode_dz_re_e),
    .mode_dz_im_m   (mode_dz_im_m),
    .mode_dz_im_e   (mode_dz_im_e),
    .bus_mantissa   (bus_mantissa),
    .bus_exponent   (bus_exponent),
    .write          (hub_write),
    .write_row      (hub_write_row),
    .write_sample   (hub_write_sample),
    .sample_set     (sample_set),
    .row_result     (row_result),
    .row_sample     (row_sample),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_data    (sample_data)
  );

  // ===========================================================================
  // Saturation flags
  // ===========================================================================

  sat_flags #(
    .LANES (LANES)
  ) u_sat (
    .clk         (clk),
    .rst_n       (rst_n),
    .state_we    (state_we),
    .state_index (state_index),
    .write       (hub_write),
    .write_row   (hub_write_row),
    .state_all   (state_all),
    .saturate    (saturate)
  );

endmodule
