// ===========================================================================
// solver.sv : switched-domain partition of plumbago
// ===========================================================================

module solver
  import plumbago_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Edge events
  input  logic                     edge_valid,
  output logic                     edge_ready,
  input  logic [31:0]              edge_data,

  // Samples
  output logic                     sample_valid,
  input  logic                     sample_ready,
  output logic [95:0]              sample_data,

  // Host
  input  logic                     host_valid,
  input  logic                     host_write,
  input  logic [13:0]              host_addr,
  input  logic [31:0]              host_wdata,
  output logic                     host_done,
  output logic [31:0]              host_rdata,
  output logic                     host_error,

  // Test
  input  logic                     test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  input  logic [SOLVER_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SOLVER_CHAINS-1:0] scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic        run;
  logic [3:0]  fifo_level;
  logic        order_error;
  logic        desc_valid;
  logic        desc_ready;
  logic [4:0]  desc_mode;
  logic [16:0] desc_dt;
  logic        desc_last;
  logic        desc_first;
  logic        desc_tag;

  sequencer u_seq (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .edge_valid  (edge_valid),
    .edge_ready  (edge_ready),
    .edge_data   (edge_data),
    .run         (run),
    .fifo_level  (fifo_level),
    .order_error (order_error),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_mode   (desc_mode),
    .desc_dt     (desc_dt),
    .desc_last   (desc_last),
    .desc_first  (desc_first)
  );

  // ===========================================================================
  // Exponential unit
  // ===========================================================================

  logic        exp_busy;
  logic        eig_req;
  logic [8:0]  eig_addr;
  logic        eig_tag;
  logic [63:0] eig_rdata;
  logic        exp_req;
  logic [8:0]  exp_addr;
  logic [31:0] exp_rdata;
  logic        sc_req;
  logic [8:0]  sc_addr;
  logic [63:0] sc_rdata;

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
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_mode  (desc_mode),
    .desc_dt    (desc_dt),
    .desc_last  (desc_last),
    .desc_first (desc_first),
    .desc_tag   (desc_tag),
    .eig_req    (eig_req),
    .eig_addr   (eig_addr),
    .eig_tag    (eig_tag),
    .eig_rdata  (eig_rdata),
    .exp_req    (exp_req),
    .exp_addr   (exp_addr),
    .exp_rdata  (exp_rdata),
    .sc_req     (sc_req),
    .sc_addr    (sc_addr),
    .sc_rdata   (sc_rdata),
    .ex_valid   (ex_valid),
    .ex_start   (ex_start),
    .ex_mode    (ex_mode),
    .ex_tag     (ex_tag),
    .ex_last    (ex_last),
    .ex_dre_m   (ex_dre_m),
    .ex_dre_e   (ex_dre_e),
    .ex_dim_m   (ex_dim_m),
    .ex_dim_e   (ex_dim_e),
    .ex_f_m     (ex_f_m),
    .ex_f_e     (ex_f_e),
    .ex_g_re    (ex_g_re),
    .ex_g_im    (ex_g_im),
    .ex_g_e     (ex_g_e),
    .ex_real    (ex_real),
    .busy       (exp_busy)
  );

  // ===========================================================================
  // Lane array
  // ===========================================================================

  logic             coef_req;
  logic [8:0]       coef_addr;
  logic             coef_tag;
  logic [5:0][31:0] coef_rdata;
  logic             state_write;
  logic             write_tag;
  logic             write_last;
  logic             lanes_busy;
  logic             sample_stall;
  logic [15:0]      loop_max;
  logic             loop_clear;
  logic             state_we;
  logic [2:0]       state_index;
  logic [31:0]      state_wdata;
  logic [191:0]     state_all;
  logic [5:0]       saturate;

  lane_array u_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ex_valid     (ex_valid),
    .ex_start     (ex_start),
    .ex_mode      (ex_mode),
    .ex_tag       (ex_tag),
    .ex_last      (ex_last),
    .ex_busy      (exp_busy),
    .ex_dre_m     (ex_dre_m),
    .ex_dre_e     (ex_dre_e),
    .ex_dim_m     (ex_dim_m),
    .ex_dim_e     (ex_dim_e),
    .ex_f_m       (ex_f_m),
    .ex_f_e       (ex_f_e),
    .ex_g_re      (ex_g_re),
    .ex_g_im      (ex_g_im),
    .ex_g_e       (ex_g_e),
    .ex_real      (ex_real),
    .coef_req     (coef_req),
    .coef_addr    (coef_addr),
    .coef_tag     (coef_tag),
    .coef_rdata   (coef_rdata),
    .state_write  (state_write),
    .write_tag    (write_tag),
    .write_last   (write_last),
    .lanes_busy   (lanes_busy),
    .sample_stall (sample_stall),
    .loop_max     (loop_max),
    .loop_clear   (loop_clear),
    .state_we     (state_we),
    .state_index  (state_index),
    .state_wdata  (state_wdata),
    .state_all    (state_all),
    .saturate     (saturate),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_data  (sample_data)
  );

  // ===========================================================================
  // Bank control and BIST
  // ===========================================================================

  logic              bist_start;
  logic              bist_busy;
  logic              bist_done;
  logic [15:0]       bist_fail;
  logic [15:0]       bist_en;
  logic [15:0]       bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [63:0]       bist_din;
  logic [15:0][63:0] bist_rdata;

  logic [11:0]       coef_mem_req;
  logic [1:0]        coef_mem_we;
  logic [1:0][8:0]   coef_mem_addr;
  logic [31:0]       coef_mem_wdata;
  logic [11:0][31:0] coef_mem_rdata;

  logic [1:0]        eigen_mem_req;
  logic [1:0]        eigen_mem_we;
  logic [1:0][8:0]   eigen_mem_addr;
  logic [63:0]       eigen_mem_wdata;
  logic [63:0]       eigen_mem_wmask;
  logic [1:0][63:0]  eigen_mem_rdata;

  logic              exp_mem_req;
  logic              exp_mem_we;
  logic [8:0]        exp_mem_addr;
  logic [31:0]       exp_mem_wdata;
  logic [31:0]       exp_mem_rdata;

  logic              sc_mem_req;
  logic              sc_mem_we;
  logic [8:0]        sc_mem_addr;
  logic [63:0]       sc_mem_wdata;
  logic [63:0]       sc_mem_wmask;
  logic [63:0]       sc_mem_rdata;

  bank_ctrl u_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .host_valid      (host_valid),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_rdata      (host_rdata),
    .host_error      (host_error),
    .run             (run),
    .fifo_level      (fifo_level),
    .order_error     (order_error),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_first      (desc_first),
    .desc_tag        (desc_tag),
    .exp_busy        (exp_busy),
    .eig_req         (eig_req),
    .eig_addr        (eig_addr),
    .eig_tag         (eig_tag),
    .eig_rdata       (eig_rdata),
    .exp_req         (exp_req),
    .exp_addr        (exp_addr),
    .exp_rdata       (exp_rdata),
    .sc_req          (sc_req),
    .sc_addr         (sc_addr),
    .sc_rdata        (sc_rdata),
    .coef_req        (coef_req),
    .coef_addr       (coef_addr),
    .coef_tag        (coef_tag),
    .coef_rdata      (coef_rdata),
    .state_write     (state_write),
    .write_tag       (write_tag),
    .write_last      (write_last),
    .lanes_busy      (lanes_busy),
    .sample_stall    (sample_stall),
    .loop_max        (loop_max),
    .loop_clear      (loop_clear),
    .state_we        (state_we),
    .state_index     (state_index),
    .state_wdata     (state_wdata),
    .state_all       (state_all),
    .saturate        (saturate),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .coef_mem_req    (coef_mem_req),
    .coef_mem_we     (coef_mem_we),
    .coef_mem_addr   (coef_mem_addr),
    .coef_mem_wdata  (coef_mem_wdata),
    .coef_mem_rdata  (coef_mem_rdata),
    .eigen_mem_req   (eigen_mem_req),
    .eigen_mem_we    (eigen_mem_we),
    .eigen_mem_addr  (eigen_mem_addr),
    .eigen_mem_wdata (eigen_mem_wdata),
    .eigen_mem_wmask (eigen_mem_wmask),
    .eigen_mem_rdata (eigen_mem_rdata),
    .exp_mem_req     (exp_mem_req),
    .exp_mem_we      (exp_mem_we),
    .exp_mem_addr    (exp_mem_addr),
    .exp_mem_wdata   (exp_mem_wdata),
    .exp_mem_rdata   (exp_mem_rdata),
    .sc_mem_req      (sc_mem_req),
    .sc_mem_we       (sc_mem_we),
    .sc_mem_addr     (sc_mem_addr),
    .sc_mem_wdata    (sc_mem_wdata),
    .sc_mem_wmask    (sc_mem_wmask),
    .sc_mem_rdata    (sc_mem_rdata)
  );

  mem_bist u_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     (bist_rdata)
  );

  // BIST read data, numbered as BIST_RESULT
  always_comb begin
    for (int m = 0; m < 12; m++) begin
      bist_rdata[m] = {32'd0, coef_mem_rdata[m]};
    end
    bist_rdata[12] = eigen_mem_rdata[0];
    bist_rdata[13] = eigen_mem_rdata[1];
    bist_rdata[14] = {32'd0, exp_mem_rdata};
    bist_rdata[15] = sc_mem_rdata;
  end

  // ===========================================================================
  // Coefficient banks A
  // ===========================================================================

  sram_512x32 u_coef_a0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[0]),
    .we        (coef_mem_we[0]),
    .addr      (coef_mem_addr[0]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_coef_a1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[1]),
    .we        (coef_mem_we[0]),
    .addr      (coef_mem_addr[0]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[1]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_coef_a2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[2]),
    .we        (coef_mem_we[0]),
    .addr      (coef_mem_addr[0]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[2]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_coef_a3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[3]),
    .we        (coef_mem_we[0]),
    .addr      (coef_mem_addr[0]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[3]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_coef_a4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[4]),
    .we        (coef_mem_we[0]),
    .addr      (coef_mem_addr[0]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[4]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_coef_a5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[5]),
    .we        (coef_mem_we[0]),
    .addr      (coef_mem_addr[0]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[5]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  // ===========================================================================
  // Coefficient banks B
  // ===========================================================================

  sram_512x32 u_coef_b0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[6]),
    .we        (coef_mem_we[1]),
    .addr      (coef_mem_addr[1]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[6]),
    .bist_en   (bist_en[6]),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_coef_b1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[7]),
    .we        (coef_mem_we[1]),
    .addr      (coef_mem_addr[1]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[7]),
    .bist_en   (bist_en[7]),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_coef_b2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[8]),
    .we        (coef_mem_we[1]),
    .addr      (coef_mem_addr[1]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[8]),
    .bist_en   (bist_en[8]),
    .bist_men  (bist_men[8]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_coef_b3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[9]),
    .we        (coef_mem_we[1]),
    .addr      (coef_mem_addr[1]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[9]),
    .bist_en   (bist_en[9]),
    .bist_men  (bist_men[9]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_coef_b4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[10]),
    .we        (coef_mem_we[1]),
    .addr      (coef_mem_addr[1]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[10]),
    .bist_en   (bist_en[10]),
    .bist_men  (bist_men[10]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x32 u_coef_b5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (coef_mem_req[11]),
    .we        (coef_mem_we[1]),
    .addr      (coef_mem_addr[1]),
    .wdata     (coef_mem_wdata),
    .rdata     (coef_mem_rdata[11]),
    .bist_en   (bist_en[11]),
    .bist_men  (bist_men[11]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  // ===========================================================================
  // Eigen banks
  // ===========================================================================

  sram_512x64 u_eigen_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (eigen_mem_req[0]),
    .we        (eigen_mem_we[0]),
    .addr      (eigen_mem_addr[0]),
    .wdata     (eigen_mem_wdata),
    .wmask     (eigen_mem_wmask),
    .rdata     (eigen_mem_rdata[0]),
    .bist_en   (bist_en[12]),
    .bist_men  (bist_men[12]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  sram_512x64 u_eigen_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (eigen_mem_req[1]),
    .we        (eigen_mem_we[1]),
    .addr      (eigen_mem_addr[1]),
    .wdata     (eigen_mem_wdata),
    .wmask     (eigen_mem_wmask),
    .rdata     (eigen_mem_rdata[1]),
    .bist_en   (bist_en[13]),
    .bist_men  (bist_men[13]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

  // ===========================================================================
  // Tables
  // ===========================================================================

  sram_512x32 u_exp_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (exp_mem_req),
    .we        (exp_mem_we),
    .addr      (exp_mem_addr),
    .wdata     (exp_mem_wdata),
    .rdata     (exp_mem_rdata),
    .bist_en   (bist_en[14]),
    .bist_men  (bist_men[14]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0]),
    .bist_bm   ({32{1'b1}})
  );

  sram_512x64 u_sincos_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (sc_mem_req),
    .we        (sc_mem_we),
    .addr      (sc_mem_addr),
    .wdata     (sc_mem_wdata),
    .wmask     (sc_mem_wmask),
    .rdata     (sc_mem_rdata),
    .bist_en   (bist_en[15]),
    .bist_men  (bist_men[15]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   ({64{1'b1}})
  );

endmodule
