// ===========================================================================
// exp_lanes.sv : exponential unit and lane array as joined in the solver
// ===========================================================================

module exp_lanes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [4:0]   desc_mode,
  input  logic [16:0]  desc_dt,
  input  logic         desc_last,
  input  logic         desc_first,
  input  logic         desc_tag,

  output logic         eig_req,
  output logic [8:0]   eig_addr,
  output logic         eig_tag,
  input  logic [63:0]  eig_rdata,
  output logic         exp_req,
  output logic [8:0]   exp_addr,
  input  logic [31:0]  exp_rdata,
  output logic         sc_req,
  output logic [8:0]   sc_addr,
  input  logic [63:0]  sc_rdata,
  output logic         exp_busy,

  output logic         coef_req,
  output logic [8:0]   coef_addr,
  output logic         coef_tag,
  input  logic [191:0] coef_rdata,

  output logic         state_write,
  output logic         write_tag,
  output logic         write_last,
  output logic         lanes_busy,
  output logic         sample_stall,
  output logic [15:0]  loop_max,
  input  logic         loop_clear,
  input  logic         state_we,
  input  logic [2:0]   state_index,
  input  logic [31:0]  state_wdata,
  output logic [191:0] state_all,

  output logic         sample_valid,
  input  logic         sample_ready,
  output logic [95:0]  sample_data
);

  logic        ex_valid;
  logic        ex_start;
  logic [4:0]  ex_mode;
  logic        ex_tag;
  logic        ex_last;
  logic [95:0] ex_dre_m;
  logic [59:0] ex_dre_e;
  logic [95:0] ex_dim_m;
  logic [59:0] ex_dim_e;
  logic [95:0] ex_f_m;
  logic [59:0] ex_f_e;
  logic [95:0] ex_g_re;
  logic [95:0] ex_g_im;
  logic [47:0] ex_g_e;
  logic [5:0]  ex_real;

  exp_unit u_exp (
    .test_mode (1'b0),
    .busy      (exp_busy),
    .*
  );

  lane_array u_array (
    .ex_busy (exp_busy),
    .*
  );

endmodule
