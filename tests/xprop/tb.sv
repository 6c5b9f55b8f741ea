// ===========================================================================
// tb.sv : unknown-value check of plumbago outputs after reset
// ===========================================================================

`timescale 1ns / 1ps

module xprop_tb;

  `include "harness.svh"

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    bench_name = "xprop";

    // Before reset the registers must still be unknown, or the run is not
    // four-state and proves nothing.
    repeat (4) @(negedge clk);
    if (!$isunknown({rail_req, fault_irq, s_axi_bvalid, s_axi_rvalid, s_axi_awready}))
      fail("outputs known before any reset: registers did not start unknown");

    reset_all();
    watch_control = 1;
    note("reset done, control outputs watched");
    repeat (40) @(negedge clk);

    // Always-on registers and decode errors
    expect_read(REG_ID, ID_VALUE, '1, "(ID)");
    expect_read(REG_POWER_STATUS, 32'h0000_0060, 32'h0000_00F7, "(POWER_STATUS after reset)");
    reg_write(REG_IRQ_ENABLE, 32'h1, OKAY, "(IRQ_ENABLE)");
    expect_read(REG_IRQ_ENABLE, 32'h1, '1, "(IRQ_ENABLE)");
    reg_read(REG_STATUS, data, SLVERR, "(solver off)");
    reg_read(UNMAPPED, data, DECERR, "(unmapped)");

    // Power-up through the load switch
    power_up();
    watch_data = 1;
    note("solver on, sample and response data watched");

    // A few accesses on each side
    expect_read(REG_ID, ID_VALUE, '1, "(ID)");
    read_status(status);
    if ($isunknown(status)) fail($sformatf("STATUS 0x%08h holds unknown bits", status));
    reg_write(REG_STATE0, 32'h1234_5678, OKAY, "(STATE0)");
    expect_read(REG_STATE0, 32'h1234_5678, '1, "(STATE0)");
    reg_read(REG_STEP_COUNT, data, OKAY, "(STEP_COUNT)");
    if ($isunknown(data)) fail($sformatf("STEP_COUNT 0x%08h holds unknown bits", data));
    reg_read(REG_LOOP_MAX, data, OKAY, "(LOOP_MAX)");
    reg_write(REG_CTRL, CTRL_RUN, SLVERR, "(RUN without tables)");
    reg_write(REG_IRQ_ENABLE, 32'h0, SLVERR, "(partial strobes)", 4'h3);
    reg_read(UNMAPPED, data, DECERR, "(unmapped)");
    expect_read(REG_FAULT, 32'h0, '1, "(FAULT)");

    repeat (100) @(negedge clk);
    finish_bench();
  end

endmodule
