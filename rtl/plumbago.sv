// ===========================================================================
// plumbago.sv : top level, always-on domain and solver partition
// ===========================================================================

module plumbago
  import plumbago_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    axi_clk,
  input  logic                    axi_rst_n,

  input  logic                    edge_valid,
  output logic                    edge_ready,
  input  logic [31:0]             edge_data,

  output logic                    sample_valid,
  input  logic                    sample_ready,
  output logic [95:0]             sample_data,

  input  logic [15:0]             s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [15:0]             s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  output logic                    rail_req,
  input  logic                    rail_good,
  output logic                    fault_irq,

  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic axi_side_rst_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_axi (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_side_rst_n)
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

  logic        on_write;
  logic        on_wdata;
  logic        fault_clear;
  logic        irq_enable_write;
  logic        irq_enable_wdata;
  logic        power_on;
  logic        rail_lost;
  logic        irq_enable;
  logic [2:0]  power_state;
  logic        solver_on;
  logic        rail_good_sync;
  logic        isolation;
  logic        power_solver_reset;
  logic        solver_clock_enable;

  logic        host_valid;
  logic        host_write;
  logic [13:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        host_error;

  logic        axi_clear;
  logic        axi_core_down;

  axi_slave u_axi (
    .clk            (axi_clk),
    .core_clk       (clk),
    .rst_n          (axi_side_rst_n),
    .core_rst_n     (core_rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .clear          (axi_clear),
    .core_down      (axi_core_down),
    .request        (request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_full    (access_full),
    .pending        (pending),
    .response       (response),
    .response_rdata (response_rdata)
  );

  host_bridge u_bridge (
    .axi_clk          (axi_clk),
    .clk              (clk),
    .rst_n            (core_rst_n),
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

  // ==========================================================================
  // Power control
  // ==========================================================================

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_rail_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (rail_good),
    .q     (rail_good_sync)
  );

  power_ctrl u_power (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .rail_good_sync   (rail_good_sync),
    .on_write         (on_write),
    .on_wdata         (on_wdata),
    .fault_clear      (fault_clear),
    .irq_enable_write (irq_enable_write),
    .irq_enable_wdata (irq_enable_wdata),
    .power_on         (power_on),
    .rail_lost        (rail_lost),
    .irq_enable       (irq_enable),
    .state            (power_state),
    .solver_on        (solver_on),
    .isolation        (isolation),
    .solver_reset     (power_solver_reset),
    .clock_enable     (solver_clock_enable),
    .rail_req         (rail_req),
    .fault_irq        (fault_irq)
  );

  // ==========================================================================
  // Solver partition
  // ==========================================================================

  logic                     solver_clk;
  logic                     solver_rst_n;
  logic                     solver_rst_request_n;
  logic                     solver_rst_sync_n;
  logic                     solver_edge_valid;
  logic                     solver_edge_ready;
  logic                     solver_sample_valid;
  logic                     solver_sample_ready;
  logic [95:0]              solver_sample_data;
  logic                     solver_host_done;
  logic [31:0]              solver_host_rdata;
  logic                     solver_host_error;
  logic [SOLVER_CHAINS-1:0] solver_scan_out;
  logic                     sample_in_valid;
  logic [95:0]              sample_in_data;

  clock_gate u_cg_solver (
    .clk       (clk),
    .enable    (solver_clock_enable),
    .test_mode (test_mode),
    .gclk      (solver_clk)
  );

  // The solver's reset has a synchronizer of its own, placed at the
  // partition's reset pin: its release is timed from one flop with a single
  // load instead of from the core reset tree, and comes two clk cycles after
  // the power controller's, still two cycles ahead of the isolation release.
  // The power controller's reset flop shifts in scan, so test_mode takes the
  // solver reset and the reset of its synchronizer from rst_n alone.
  assign solver_rst_request_n = core_rst_n & (~power_solver_reset | test_mode);

  reset_sync u_rst_solver (
    .clk       (clk),
    .rst_n_in  (solver_rst_request_n),
    .test_mode (test_mode),
    .rst_n_out (solver_rst_sync_n)
  );

  assign solver_rst_n = test_mode ? rst_n : solver_rst_sync_n;

  solver u_solver (
    .clk          (solver_clk),
    .rst_n        (solver_rst_n),
    .edge_valid   (solver_edge_valid),
    .edge_ready   (solver_edge_ready),
    .edge_data    (edge_data),
    .sample_valid (solver_sample_valid),
    .sample_ready (solver_sample_ready),
    .sample_data  (solver_sample_data),
    .host_valid   (host_valid),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_done    (solver_host_done),
    .host_rdata   (solver_host_rdata),
    .host_error   (solver_host_error),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS-1:1]),
    .scan_out     (solver_scan_out)
  );

  // ==========================================================================
  // Isolation clamps
  // ==========================================================================

  // Both sides of the edge handshake close together, so that an event held
  // at power-up is taken once.
  iso_and #(.WIDTH(1)) u_iso_edge_valid (
    .iso (isolation),
    .d   (edge_valid),
    .q   (solver_edge_valid)
  );

  iso_and #(.WIDTH(1)) u_iso_edge_ready (
    .iso (isolation),
    .d   (solver_edge_ready),
    .q   (edge_ready)
  );

  iso_and #(.WIDTH(1)) u_iso_sample_valid (
    .iso (isolation),
    .d   (solver_sample_valid),
    .q   (sample_in_valid)
  );

  iso_and #(.WIDTH(96)) u_iso_sample_data (
    .iso (isolation),
    .d   (solver_sample_data),
    .q   (sample_in_data)
  );

  iso_and #(.WIDTH(1)) u_iso_host_done (
    .iso (isolation),
    .d   (solver_host_done),
    .q   (host_done)
  );

  iso_and #(.WIDTH(32)) u_iso_host_rdata (
    .iso (isolation),
    .d   (solver_host_rdata),
    .q   (host_rdata)
  );

  iso_and #(.WIDTH(1)) u_iso_host_error (
    .iso (isolation),
    .d   (solver_host_error),
    .q   (host_error)
  );

  iso_and #(.WIDTH(SOLVER_CHAINS)) u_iso_scan_out (
    .iso (isolation),
    .d   (solver_scan_out),
    .q   (scan_out[TOP_CHAINS-1:1])
  );

  // Chain 0 is stitched in the netlist
  assign scan_out[0] = 1'b0;

  // ==========================================================================
  // Sample register
  // ==========================================================================

  sample_reg u_sample (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .isolation    (isolation),
    .solver_valid (sample_in_valid),
    .solver_data  (sample_in_data),
    .solver_ready (solver_sample_ready),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_ready (sample_ready)
  );

endmodule
