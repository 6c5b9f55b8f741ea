// ===========================================================================
// stub_lane_array.sv : lane array stand-in driven by the bank testbench
// ===========================================================================

module lane_array (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             ex_valid,
  output logic             ex_start,
  input  logic [4:0]       ex_mode,
  input  logic             ex_tag,
  input  logic             ex_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             ex_busy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [95:0]      ex_dre_m,
  input  logic [59:0]      ex_dre_e,
  input  logic [95:0]      ex_dim_m,
  input  logic [59:0]      ex_dim_e,
  input  logic [95:0]      ex_f_m,
  input  logic [59:0]      ex_f_e,
  input  logic [95:0]      ex_g_re,
  input  logic [95:0]      ex_g_im,
  input  logic [47:0]      ex_g_e,
  input  logic [5:0]       ex_real,
  output logic             coef_req,
  output logic [8:0]       coef_addr,
  output logic             coef_tag,
  input  logic [5:0][31:0] coef_rdata,
  output logic             state_write,
  output logic             write_tag,
  output logic             write_last,
  output logic             lanes_busy,
  output logic             sample_stall,
  output logic [15:0]      loop_max,
  input  logic             loop_clear,
  input  logic             state_we,
  input  logic [2:0]       state_index,
  input  logic [31:0]      state_wdata,
  output logic [191:0]     state_all,
  output logic             sample_valid,
  input  logic             sample_ready,
  output logic [95:0]      sample_data
);

  logic [5:0][31:0] states;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      states <= '0;
    end else if (state_we) begin
      states[state_index] <= state_wdata;
    end
  end

  assign ex_start     = 1'b0;
  assign coef_req     = tb.coef_req;
  assign coef_addr    = tb.coef_addr;
  assign coef_tag     = tb.coef_tag;
  assign state_write  = tb.state_write;
  assign write_tag    = tb.write_tag;
  assign write_last   = tb.write_last;
  assign lanes_busy   = tb.lanes_busy;
  assign sample_stall = tb.sample_stall;
  assign loop_max     = tb.loop_max;
  assign state_all    = states;
  assign sample_valid = 1'b0;
  assign sample_data  = '0;

endmodule
