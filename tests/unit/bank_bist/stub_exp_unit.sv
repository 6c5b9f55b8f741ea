// ===========================================================================
// stub_exp_unit.sv : exponential unit stand-in driven by the bank testbench
// ===========================================================================

module exp_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [4:0]  desc_mode,
  input  logic [16:0] desc_dt,
  input  logic        desc_last,
  input  logic        desc_first,
  input  logic        desc_tag,
  output logic        eig_req,
  output logic [8:0]  eig_addr,
  output logic        eig_tag,
  input  logic [63:0] eig_rdata,
  output logic        exp_req,
  output logic [8:0]  exp_addr,
  input  logic [31:0] exp_rdata,
  output logic        sc_req,
  output logic [8:0]  sc_addr,
  input  logic [63:0] sc_rdata,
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

  assign desc_ready = tb.desc_ready;
  assign eig_req    = tb.eig_req;
  assign eig_addr   = tb.eig_addr;
  assign eig_tag    = tb.eig_tag;
  assign exp_req    = tb.exp_req;
  assign exp_addr   = tb.exp_addr;
  assign sc_req     = tb.sc_req;
  assign sc_addr    = tb.sc_addr;
  assign ex_valid   = 1'b0;
  assign ex_mode    = 5'd0;
  assign ex_tag     = 1'b0;
  assign ex_last    = 1'b0;
  assign ex_dre_m   = '0;
  assign ex_dre_e   = '0;
  assign ex_dim_m   = '0;
  assign ex_dim_e   = '0;
  assign ex_f_m     = '0;
  assign ex_f_e     = '0;
  assign ex_g_re    = '0;
  assign ex_g_im    = '0;
  assign ex_g_e     = '0;
  assign ex_real    = '0;
  assign busy       = tb.exp_busy;

endmodule
