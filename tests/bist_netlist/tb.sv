// ===========================================================================
// tb.sv : memory BIST of the sixteen macros started over AXI
// ===========================================================================

`timescale 1ns / 1ps

module bist_tb;

  `include "harness.svh"

  // March C- takes ten accesses a word, and the seven groups run one after
  // the other, so a complete run cannot be shorter than this.
  localparam int MARCH_CYCLES = 7 * 10 * 512;
  localparam int BIST_TIMEOUT = 80000;
  localparam int POLL_CYCLES  = 500;

  string macro_names [16] = '{
    "u_coef_a0", "u_coef_a1", "u_coef_a2", "u_coef_a3", "u_coef_a4", "u_coef_a5",
    "u_coef_b0", "u_coef_b1", "u_coef_b2", "u_coef_b3", "u_coef_b4", "u_coef_b5",
    "u_eigen_a", "u_eigen_b", "u_exp_table", "u_sincos_table"};

  initial begin
    logic [31:0] status;
    logic [31:0] data;
    longint      started;
    longint      took;
    bench_name = "bist_netlist";

    reset_all();
    watch_control = 1;
    power_up();
    watch_data = 1;

    // Tables marked valid
    reg_write(WIN_EXP, 32'h0000_0000, OKAY, "(exponential table word 0)");
    reg_write(REG_CTRL, CTRL_LOADED, OKAY, "(TABLES_LOADED)");
    read_status(status);
    if (status[ST_TABLES_VALID] !== 1'b1 || status[ST_BIST_BUSY] !== 1'b0 ||
        status[ST_BIST_DONE] !== 1'b0)
      fail($sformatf("STATUS 0x%08h before BIST", status));

    // Start and refusals
    reg_write(REG_CTRL, CTRL_BIST_START, OKAY, "(BIST_START)");
    started = cycle;
    read_status(status);
    if (status[ST_BIST_BUSY] !== 1'b1 && status[ST_BIST_DONE] !== 1'b1)
      fail($sformatf("STATUS 0x%08h just after BIST_START: not busy", status));
    reg_write(REG_CTRL, CTRL_BIST_START, SLVERR, "(BIST_START while BIST runs)");
    reg_read(WIN_EXP, data, SLVERR, "(table read while BIST runs)");

    // Completion
    do begin
      repeat (POLL_CYCLES) @(negedge clk);
      read_status(status);
      if (cycle - started > BIST_TIMEOUT) begin
        fail($sformatf("BIST not done after %0d cycles: STATUS 0x%08h", BIST_TIMEOUT, status));
        finish_bench();
      end
    end while (status[ST_BIST_DONE] !== 1'b1);
    took = cycle - started;
    note($sformatf("BIST done within %0d cycles of the start", took));

    if (status[ST_BIST_BUSY] !== 1'b0 || status[ST_BIST_FAIL] !== 1'b0 ||
        status[ST_TABLES_VALID] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after BIST: busy, fail or tables valid set", status));
    if (took < MARCH_CYCLES)
      fail($sformatf("BIST done after %0d cycles, shorter than March C- over seven groups (%0d)",
                     took, MARCH_CYCLES));

    reg_read(REG_BIST_RESULT, data, OKAY, "(BIST_RESULT)");
    if (data !== 32'h0) begin
      fail($sformatf("BIST_RESULT 0x%08h", data));
      for (int n = 0; n < 16; n++)
        if (data[n] !== 1'b0) note($sformatf("macro %0d failed: %s", n, macro_names[n]));
    end else begin
      note("BIST_RESULT 0: all sixteen macros passed");
    end

    repeat (100) @(negedge clk);
    finish_bench();
  end

endmodule
