// ===========================================================================
// host_path.sv : host path of release 1.8, with tree delays
// ===========================================================================

`timescale 1ns/1ps

module host_path #(
  parameter realtime SYNC_DELAY          = 0.2,
  parameter realtime CORE_SYNC_DELAY     = 0.2,
  parameter realtime CORE_AXI_SYNC_DELAY = 0.2,
  parameter realtime CLK_SIDE_DELAY      = 0.2,
  parameter realtime AXI_SIDE_DELAY      = 0.2,
  parameter realtime STAGING_DELAY       = 0.2,
  parameter bit      GATES               = 1'b0,
  parameter realtime READY_DELAY         = 0.0,
  parameter realtime STATE_DELAY         = 0.0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        test_mode,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        core_rst_n,

  output logic        on_write,
  output logic        on_wdata,
  output logic        fault_clear,
  output logic        irq_enable_write,
  output logic        irq_enable_wdata,
  input  logic        power_on,
  input  logic        rail_lost,
  input  logic        irq_enable,
  input  logic [2:0]  power_state,
  input  logic        rail_good_sync,
  input  logic        isolation,
  input  logic        power_solver_reset,
  input  logic        rail_req,
  input  logic        solver_on,

  output logic        host_valid,
  output logic        host_write,
  output logic [13:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata,
  input  logic        host_error
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic axi_side_rst_n;
  logic core_rst_axi_n;

  logic core_sync_rst_n;
  logic core_axi_sync_rst_n;
  logic axi_sync_rst_n;
  logic bridge_rst_n;
  logic slave_rst_n;
  logic slave_core_rst_n;

  // Tree delay of each reset net at each unit that reads it
  assign #(CORE_SYNC_DELAY)     core_sync_rst_n     = rst_n;
  assign #(CORE_AXI_SYNC_DELAY) core_axi_sync_rst_n = rst_n;
  assign #(SYNC_DELAY)          axi_sync_rst_n      = axi_rst_n;
  assign #(CLK_SIDE_DELAY)      bridge_rst_n        = core_rst_n;
  assign #(STAGING_DELAY)       slave_rst_n         = axi_side_rst_n;
  assign #(AXI_SIDE_DELAY)      slave_core_rst_n    = core_rst_axi_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (core_sync_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_axi (
    .clk       (axi_clk),
    .rst_n_in  (axi_sync_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_side_rst_n)
  );

  reset_sync u_rst_core_axi (
    .clk       (axi_clk),
    .rst_n_in  (core_axi_sync_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_axi_n)
  );

  // ==========================================================================
  // Host access
  // ==========================================================================

  logic        request;
  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_full;
  logic        pending;
  logic [1:0]  response;
  logic [31:0] response_rdata;
  logic        axi_clear;
  logic        axi_core_down;

  // Slave as RTL, or as its gate netlist with the data of its readies' or
  // its state's flops late by the delays. The other ports connect by name
  // (.*). clk, rst_n and core_rst_n must stay explicit, since those names
  // belong to other nets here.
  if (GATES) begin : gates
    axi_slave_gates #(
      .READY_DELAY (READY_DELAY),
      .STATE_DELAY (STATE_DELAY)
    ) u_axi (
      .clk        (axi_clk),
      .core_clk   (clk),
      .rst_n      (slave_rst_n),
      .core_rst_n (slave_core_rst_n),
      .clear      (axi_clear),
      .core_down  (axi_core_down),
      .*
    );
  end else begin : rtl
    axi_slave u_axi (
      .clk        (axi_clk),
      .core_clk   (clk),
      .rst_n      (slave_rst_n),
      .core_rst_n (slave_core_rst_n),
      .clear      (axi_clear),
      .core_down  (axi_core_down),
      .*
    );
  end

  host_bridge u_bridge (
    .axi_clk          (axi_clk),
    .clk              (clk),
    .rst_n            (bridge_rst_n),
    .axi_clear        (axi_clear),
    .axi_core_down    (axi_core_down),
    .request          (request),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_full      (access_full),
    .pending          (pending),
    .response         (response),
    .response_rdata   (response_rdata),
    .on_write         (on_write),
    .on_wdata         (on_wdata),
    .fault_clear      (fault_clear),
    .irq_enable_write (irq_enable_write),
    .irq_enable_wdata (irq_enable_wdata),
    .power_on         (power_on),
    .rail_lost        (rail_lost),
    .irq_enable       (irq_enable),
    .power_state      (power_state),
    .rail_good_sync   (rail_good_sync),
    .isolation        (isolation),
    .solver_reset     (power_solver_reset),
    .rail_req         (rail_req),
    .solver_on        (solver_on),
    .host_valid       (host_valid),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_done        (host_done),
    .host_rdata       (host_rdata),
    .host_error       (host_error)
  );

endmodule
