// ===========================================================================
// exp_unit_sc_view.sv : exp_unit with sc_addr seen only under sc_req
// ===========================================================================

module exp_unit_sc_view (
  input  logic        clk,
  input  logic        rst_n,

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

  logic [8:0] table_addr;

  exp_unit u_exp (
    .test_mode (1'b0),
    .sc_addr   (table_addr),
    .*
  );

  // The table takes its address only with a request.
  assign sc_addr = sc_req ? table_addr : 9'd0;

endmodule
