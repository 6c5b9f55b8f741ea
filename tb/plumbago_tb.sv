// ===========================================================================
// plumbago_tb.sv : self-checking top-level testbench of plumbago
// ===========================================================================

`timescale 1ns / 1ps

module plumbago_tb;

  // =========================================================================
  // Address map and register fields
  // =========================================================================

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_POWER_CTRL   = 16'h0004;
  localparam logic [15:0] REG_POWER_STATUS = 16'h0008;
  localparam logic [15:0] REG_FAULT        = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE   = 16'h0010;
  localparam logic [15:0] REG_CTRL         = 16'h0100;
  localparam logic [15:0] REG_STATUS       = 16'h0104;
  localparam logic [15:0] REG_BIST_RESULT  = 16'h0108;
  localparam logic [15:0] REG_STEP_COUNT   = 16'h010C;
  localparam logic [15:0] REG_LOOP_MAX     = 16'h0110;
  localparam logic [15:0] REG_SUB_COUNT    = 16'h0114;
  localparam logic [15:0] REG_SWAP_STEP    = 16'h0118;
  localparam logic [15:0] REG_STATE0       = 16'h0120;

  localparam logic [15:0] WIN_EIGEN        = 16'h1000;
  localparam logic [15:0] WIN_EXP          = 16'h2000;
  localparam logic [15:0] WIN_SINCOS       = 16'h3000;
  localparam logic [15:0] WIN_COEF         = 16'h4000;

  localparam logic [31:0] ID_VALUE         = 32'h504C_4D01;

  localparam logic [31:0] CTRL_RUN         = 32'h1;
  localparam logic [31:0] CTRL_SWAP        = 32'h2;
  localparam logic [31:0] CTRL_BIST        = 32'h4;
  localparam logic [31:0] CTRL_LOADED      = 32'h8;
  localparam logic [31:0] CTRL_HALT_SAT    = 32'h10;

  localparam int ST_RUN                    = 0;
  localparam int ST_BUSY                   = 1;
  localparam int ST_SWAP_PENDING           = 2;
  localparam int ST_ACTIVE_BANK            = 3;
  localparam int ST_TABLES_VALID           = 4;
  localparam int ST_BIST_BUSY              = 5;
  localparam int ST_BIST_DONE              = 6;
  localparam int ST_BIST_FAIL              = 7;
  localparam int ST_ORDER_ERROR            = 8;
  localparam int ST_SAMPLE_STALL           = 9;
  localparam int ST_SATURATED              = 10;

  // STATUS bits 15:10, SATURATED0 to SATURATED5 (release 1.3)
  localparam logic [31:0] SAT_BITS         = 32'h0000_FC00;

  localparam int PS_RAIL_GOOD              = 4;
  localparam int PS_ISO                    = 5;
  localparam int PS_RESET                  = 6;
  localparam int PS_RAIL_REQ               = 7;

  localparam logic [2:0] PWR_OFF           = 3'd0;
  localparam logic [2:0] PWR_RAMP          = 3'd2;
  localparam logic [2:0] PWR_ON            = 3'd5;

  localparam logic [1:0] OKAY              = 2'b00;
  localparam logic [1:0] SLVERR            = 2'b10;
  localparam logic [1:0] DECERR            = 2'b11;

  // =========================================================================
  // Bench limits
  // =========================================================================

  localparam int LANES         = plumbago_pkg::NUM_LANES;
  localparam int LOOP_SCHEDULE = (LANES == 6) ? 39 : 65;
  localparam int LOOP_LIMIT    = (LANES == 6) ? 40 : 76;
  localparam int STEP_CYCLES   = (LANES == 6) ? 120 : 240;
  localparam int RAMP_CYCLES   = 64 + 4 + 4;
  localparam int BIST_CYCLES   = 35871;
  localparam int BIST_SLACK    = 40;
  localparam int MAX_WRITES    = 16384;
  localparam int MAX_EVENTS    = 32768;
  localparam int MAX_STEPS     = 8192;
  localparam int MAX_SUBS      = 16384;
  localparam int AXI_TIMEOUT   = 4000;
  localparam int MAX_ERRORS    = 20;

  // =========================================================================
  // Ports and design
  // =========================================================================

  logic        clk;
  logic        rst_n;
  logic        axi_clk;
  logic        axi_rst_n;
  logic        edge_valid;
  logic        edge_ready;
  logic [31:0] edge_data;
  logic        sample_valid;
  logic        sample_ready;
  logic [95:0] sample_data;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        rail_req;
  logic        rail_good;
  logic        fault_irq;
  logic        test_mode;
  logic        scan_en;
  logic [30:0] scan_in;
  logic [30:0] scan_out;

  logic        rail_drop;
  logic        rail_glitch;

  plumbago dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .edge_valid    (edge_valid),
    .edge_ready    (edge_ready),
    .edge_data     (edge_data),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .rail_req      (rail_req),
    .rail_good     (rail_good),
    .fault_irq     (fault_irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  load_switch u_switch (
    .rail_req   (rail_req),
    .force_low  (rail_drop),
    .force_high (rail_glitch),
    .rail_good  (rail_good)
  );

  // =========================================================================
  // Clocks, cycle count and watchdog
  // =========================================================================

  real    period_ns  = 8.333;
  real    settle_ns  = 1.0;
  longint cycle      = 0;
  string  test_name  = "";
  string  feed_name  = "";
  int     errors     = 0;
  int     sat_checks = 0;

  // axi_clk toggles on every rising edge of clk, so both rise together.
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    settle_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 12000.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog expired after %0.0f us in run %s", limit_us, test_name);
    $finish;
  end

  // =========================================================================
  // Reporting
  // =========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] t=%0t cycle=%0d: %s", test_name, $time, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE [%s] cycle=%0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_bench();
    if (sram_activity::violations != 0)
      fail($sformatf("%0d macro activity violations", sram_activity::violations));
    note($sformatf("at most %0d clock edges in a row with a macro disabled", sram_activity::largest_idle_run()));
    note($sformatf("%0d checks of the SATURATED bits against the expected flags", sat_checks));
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  initial begin
    wait (errors >= MAX_ERRORS);
    $display("BENCH FAIL: stopped after %0d errors", errors);
    $finish;
  end

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      2'b11:   return "DECERR";
      default: return "X";
    endcase
  endfunction

  function automatic real absr(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // =========================================================================
  // Macro activity
  // =========================================================================

  localparam int MACROS       = 16;
  localparam int MARCH_READS  = 5 * 512;
  localparam int MARCH_WRITES = 5 * 512;
  localparam int EXP_READS    = 12;
  localparam int SINCOS_READS = 6;
  localparam int EIGEN_READS  = 12;

  int     exp_macro        = -1;
  int     sincos_macro     = -1;
  int     eigen_a_macro    = -1;
  int     eigen_b_macro    = -1;
  int     host_eigen_reads = 0;
  longint base_reads [MACROS];
  longint base_writes[MACROS];

  function automatic int macro_named(string part);
    int index = sram_activity::find(part);
    if (index < 0) fail($sformatf("no macro model found for %s", part));
    return index;
  endfunction

  // Gate-level runs start from random state, so the models judge nothing
  // until a reset has acted.
  function automatic void arm_macro_checks();
    sram_activity::arm();
    if (sram_activity::macros != MACROS)
      fail($sformatf("%0d macro models counting activity, expected %0d", sram_activity::macros, MACROS));
    exp_macro     = macro_named("u_exp_table");
    sincos_macro  = macro_named("u_sincos_table");
    eigen_a_macro = macro_named("u_eigen_a");
    eigen_b_macro = macro_named("u_eigen_b");
  endfunction

  function automatic void mark_macros();
    for (int m = 0; m < MACROS; m++) begin
      base_reads[m]  = sram_activity::reads[m];
      base_writes[m] = sram_activity::writes[m];
    end
    host_eigen_reads = 0;
  endfunction

  function automatic longint reads_since(int index);
    return (index < 0) ? -1 : sram_activity::reads[index] - base_reads[index];
  endfunction

  function automatic longint writes_since(int index);
    return (index < 0) ? -1 : sram_activity::writes[index] - base_writes[index];
  endfunction

  // One March C- pass writes and reads every word five times.
  function automatic void check_march_counts();
    for (int m = 0; m < sram_activity::macros && m < MACROS; m++)
      if (reads_since(m) != MARCH_READS || writes_since(m) != MARCH_WRITES)
        fail($sformatf("%s: %0d reads and %0d writes in a BIST pass, expected %0d and %0d", sram_activity::path[m],
                       reads_since(m), writes_since(m), MARCH_READS, MARCH_WRITES));
  endfunction

  // Every sub-interval reads the eigen words of its six modes twice, the
  // sine-cosine table once a mode and the exponential table twice a mode.
  function automatic void check_table_reads(int subs, string what);
    longint eigen = reads_since(eigen_a_macro) + reads_since(eigen_b_macro) - host_eigen_reads;
    if (reads_since(exp_macro) != EXP_READS * subs || writes_since(exp_macro) != 0)
      fail($sformatf("%s: %0d reads and %0d writes of the exponential table in %0d sub-intervals, expected %0d reads",
                     what, reads_since(exp_macro), writes_since(exp_macro), subs, EXP_READS * subs));
    if (reads_since(sincos_macro) != SINCOS_READS * subs || writes_since(sincos_macro) != 0)
      fail($sformatf("%s: %0d reads and %0d writes of the sine-cosine table in %0d sub-intervals, expected %0d reads",
                     what, reads_since(sincos_macro), writes_since(sincos_macro), subs, SINCOS_READS * subs));
    if (eigen != EIGEN_READS * subs)
      fail($sformatf("%s: %0d eigen bank reads besides the host's in %0d sub-intervals, expected %0d", what, eigen,
                     subs, EIGEN_READS * subs));
  endfunction

  // =========================================================================
  // Pseudo-random numbers
  // =========================================================================

  logic [31:0] rng_state = 32'h2545_F491;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  // =========================================================================
  // Timing helpers
  // =========================================================================

  // Everything the bench drives changes on a falling clk edge, and every
  // output is sampled settle_ns later, so no race with the design's edges.
  task automatic clk_wait(int count);
    repeat (count) @(negedge clk);
  endtask

  // Falling clk edge inside the high phase of axi_clk
  task automatic axi_tick();
    @(negedge clk);
    while (axi_clk !== 1'b1) @(negedge clk);
  endtask

  // =========================================================================
  // AXI master
  // =========================================================================

  bit          monitors_on  = 0;
  bit          aw_pend      = 0;
  bit          w_pend       = 0;
  bit          ar_pend      = 0;
  logic [15:0] aw_addr_q    = '0;
  logic [31:0] w_data_q     = '0;
  logic [3:0]  w_strb_q     = '0;
  logic [15:0] ar_addr_q    = '0;
  bit          bready_ctl   = 1;
  bit          rready_ctl   = 1;
  int          aw_count     = 0;
  int          w_count      = 0;
  int          ar_count     = 0;
  int          b_count      = 0;
  int          r_count      = 0;
  int          b_open       = 0;
  int          r_open       = 0;
  logic [1:0]  b_resp_q     = '0;
  logic [1:0]  r_resp_q     = '0;
  logic [31:0] r_data_q     = '0;
  longint      b_cycle_q    = 0;
  longint      r_cycle_q    = 0;
  longint      aw_hs_cycle  = 0;
  longint      w_hs_cycle   = 0;
  longint      ar_hs_cycle  = 0;

  initial begin : axi_driver
    bit          b_hold;
    bit          r_hold;
    logic [1:0]  b_resp_hold;
    logic [1:0]  r_resp_hold;
    logic [31:0] r_data_hold;
    b_hold        = 0;
    r_hold        = 0;
    b_resp_hold   = '0;
    r_resp_hold   = '0;
    r_data_hold   = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
    forever begin
      axi_tick();
      s_axi_awvalid = aw_pend;
      s_axi_awaddr  = aw_addr_q;
      s_axi_wvalid  = w_pend;
      s_axi_wdata   = w_data_q;
      s_axi_wstrb   = w_strb_q;
      s_axi_arvalid = ar_pend;
      s_axi_araddr  = ar_addr_q;
      s_axi_bready  = bready_ctl;
      s_axi_rready  = rready_ctl;
      #(settle_ns);

      if (!axi_rst_n) begin
        if (monitors_on && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid ||
                            s_axi_rvalid || s_axi_bresp != 2'b00 || s_axi_rresp != 2'b00 ||
                            s_axi_rdata != 32'h0))
          fail("an AXI output is not low while axi_rst_n is low");
        b_hold = 0;
        r_hold = 0;
      end else begin
        // Response channel rules
        if (monitors_on) begin
          if (b_hold && !(s_axi_bvalid && s_axi_bresp == b_resp_hold))
            fail("BVALID dropped or BRESP changed before BREADY");
          if (r_hold && !(s_axi_rvalid && s_axi_rresp == r_resp_hold && s_axi_rdata == r_data_hold))
            fail("RVALID dropped or RDATA/RRESP changed before RREADY");
          if (s_axi_bvalid && s_axi_bresp == 2'b01) fail("EXOKAY write response");
          if (s_axi_rvalid && s_axi_rresp == 2'b01) fail("EXOKAY read response");
          if (s_axi_rvalid && s_axi_rresp != OKAY && s_axi_rdata != 32'h0)
            fail($sformatf("%s read returned 0x%08h, not zero", resp_name(s_axi_rresp), s_axi_rdata));
        end
        b_hold      = s_axi_bvalid && !s_axi_bready;
        b_resp_hold = s_axi_bresp;
        r_hold      = s_axi_rvalid && !s_axi_rready;
        r_resp_hold = s_axi_rresp;
        r_data_hold = s_axi_rdata;

        // Handshakes, completed at the coming rising edge
        if (s_axi_awvalid && s_axi_awready) begin
          aw_pend = 0;
          aw_count++;
          b_open++;
          aw_hs_cycle = cycle;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_pend = 0;
          w_count++;
          w_hs_cycle = cycle;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          ar_pend = 0;
          ar_count++;
          r_open++;
          ar_hs_cycle = cycle;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          if (b_open == 0 && monitors_on) fail("write response with no write outstanding");
          b_open    = (b_open > 0) ? b_open - 1 : 0;
          b_resp_q  = s_axi_bresp;
          b_cycle_q = cycle;
          b_count++;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          if (r_open == 0 && monitors_on) fail("read response with no read outstanding");
          r_open    = (r_open > 0) ? r_open - 1 : 0;
          r_resp_q  = s_axi_rresp;
          r_data_q  = s_axi_rdata;
          r_cycle_q = cycle;
          r_count++;
        end
      end
    end
  end

  // Requests
  task automatic start_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    aw_addr_q = addr;
    w_data_q  = data;
    w_strb_q  = strb;
    aw_pend   = 1;
    w_pend    = 1;
  endtask

  task automatic start_read(logic [15:0] addr);
    ar_addr_q = addr;
    ar_pend   = 1;
  endtask

  task automatic wait_b(int target, output logic [1:0] resp);
    int waited = 0;
    while (b_count < target) begin
      @(negedge clk);
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response within %0d cycles (address 0x%04h)", AXI_TIMEOUT, aw_addr_q));
        aw_pend = 0;
        w_pend  = 0;
        resp    = 2'bxx;
        return;
      end
    end
    resp = b_resp_q;
  endtask

  task automatic wait_r(int target, output logic [31:0] data, output logic [1:0] resp);
    int waited = 0;
    while (r_count < target) begin
      @(negedge clk);
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response within %0d cycles (address 0x%04h)", AXI_TIMEOUT, ar_addr_q));
        ar_pend = 0;
        data    = 'x;
        resp    = 2'bxx;
        return;
      end
    end
    data = r_data_q;
    resp = r_resp_q;
  endtask

  task automatic axi_write(logic [15:0] addr, logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strb = 4'hF);
    int target = b_count + 1;
    start_write(addr, data, strb);
    wait_b(target, resp);
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int target = r_count + 1;
    start_read(addr);
    wait_r(target, data, resp);
  endtask

  // =========================================================================
  // Register access server
  // =========================================================================

  // Checked accesses are handed to one process, so that the AXI sequence and
  // its checks exist once rather than at every call.
  int          acc_go       = 0;
  int          acc_done     = 0;
  bit          acc_write    = 0;
  logic [15:0] acc_addr     = '0;
  logic [31:0] acc_data     = '0;
  logic [3:0]  acc_strb     = '0;
  logic [1:0]  acc_expected = '0;
  bit          acc_compare  = 0;
  logic [31:0] acc_mask     = '0;
  string       acc_what     = "";
  logic [31:0] acc_rdata    = '0;
  logic [1:0]  acc_resp     = '0;

  initial begin : access_server
    forever begin
      wait (acc_go != acc_done);
      if (acc_write) begin
        axi_write(acc_addr, acc_data, acc_resp, acc_strb);
        if (acc_resp !== acc_expected)
          fail($sformatf("write 0x%04h = 0x%08h strobes %04b %s: %s, expected %s", acc_addr, acc_data,
                         acc_strb, acc_what, resp_name(acc_resp), resp_name(acc_expected)));
      end else begin
        axi_read(acc_addr, acc_rdata, acc_resp);
        if (acc_resp === OKAY && acc_addr >= WIN_EIGEN && acc_addr < WIN_EXP) host_eigen_reads++;
        if (acc_resp !== acc_expected)
          fail($sformatf("read 0x%04h %s: %s, expected %s", acc_addr, acc_what, resp_name(acc_resp),
                         resp_name(acc_expected)));
        else if (acc_compare && (acc_rdata & acc_mask) !== (acc_data & acc_mask))
          fail($sformatf("read 0x%04h %s: 0x%08h, expected 0x%08h (mask 0x%08h)", acc_addr, acc_what,
                         acc_rdata, acc_data, acc_mask));
      end
      acc_done++;
    end
  end

  task automatic host_access(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strb,
                             logic [1:0] expected, bit compare, logic [31:0] mask, string what);
    acc_write    = write;
    acc_addr     = addr;
    acc_data     = data;
    acc_strb     = strb;
    acc_expected = expected;
    acc_compare  = compare;
    acc_mask     = mask;
    acc_what     = what;
    acc_go++;
    wait (acc_done == acc_go);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, logic [1:0] expected = OKAY,
                           string what = "");
    host_access(1, addr, data, 4'hF, expected, 0, '0, what);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data,
                          input logic [1:0] expected = OKAY, input string what = "");
    host_access(0, addr, '0, 4'hF, expected, 0, '0, what);
    data = acc_rdata;
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] value, logic [31:0] mask = '1,
                             string what = "");
    host_access(0, addr, value, 4'hF, OKAY, 1, mask, what);
  endtask

  task automatic write_strobed(logic [15:0] addr, logic [31:0] data, logic [3:0] strb,
                               logic [1:0] expected, string what = "");
    host_access(1, addr, data, strb, expected, 0, '0, what);
  endtask

  // =========================================================================
  // Edge feeder and sequencing model
  // =========================================================================

  logic [31:0] edge_q[$];
  longint      edge_when[$];
  int          edges_taken = 0;
  bit          edge_hs     = 0;
  longint      edge_hs_cycle = 0;
  bit          run_flag    = 0;
  bit          halt_flag   = 0;

  // Cycle of every handshake, and edge_ready in every cycle while the log
  // is on. With room in the edge FIFO, edge_ready shows RUN.
  int          edge_hs_count = 0;
  longint      edge_hs_at[int];
  bit          ready_log_on  = 0;
  bit          ready_at[longint];

  // Expected sequencer state, advanced by every event the design accepts
  int          model_t         = 0;
  logic [4:0]  model_mode      = '0;
  int          model_steps     = 0;
  int          model_subs      = 0;
  int          model_step_run  = 0;
  bit          model_order_err = 0;
  int          model_step_subs[$];

  function automatic void model_take(logic [31:0] event_word);
    int when;
    if (event_word[31]) begin
      model_subs++;
      model_step_subs.push_back(model_step_run + 1);
      model_step_run = 0;
      model_steps++;
      model_t = 0;
    end else begin
      when = int'(event_word[15:0]);
      if (when < model_t) begin
        model_order_err = 1;
        when = model_t;
      end
      if (when > model_t) begin
        model_subs++;
        model_step_run++;
      end
      model_t    = when;
      model_mode = event_word[20:16];
    end
  endfunction

  function automatic void model_reset();
    model_t        = 0;
    model_mode     = '0;
    model_step_run = 0;
  endfunction

  initial begin : edge_feeder
    edge_valid = 1'b0;
    edge_data  = '0;
    forever begin
      @(negedge clk);
      if (edge_hs && edge_q.size() != 0) begin
        model_take(edge_q[0]);
        void'(edge_q.pop_front());
        void'(edge_when.pop_front());
        edges_taken++;
      end
      if (edge_q.size() != 0 && cycle >= edge_when[0]) begin
        edge_valid = 1'b1;
        edge_data  = edge_q[0];
      end else begin
        edge_valid = 1'b0;
      end
      #(settle_ns);
      edge_hs = edge_valid && edge_ready;
      if (edge_hs) begin
        edge_hs_cycle = cycle;
        edge_hs_at[edge_hs_count] = cycle;
        edge_hs_count++;
      end
      if (ready_log_on) ready_at[cycle] = edge_ready;
      if (monitors_on && edge_ready && !rail_req) fail("edge_ready high while rail_req is low");
      if (monitors_on && edge_ready && !run_flag) fail("edge_ready high while RUN is clear");
    end
  end

  function automatic logic [31:0] ev_edge(int when, int mode);
    return {1'b0, 10'b0, 5'(mode), 16'(when)};
  endfunction

  function automatic logic [31:0] ev_end();
    return 32'h8000_0000;
  endfunction

  task automatic push_event(logic [31:0] event_word, longint not_before = 0);
    edge_q.push_back(event_word);
    edge_when.push_back(not_before);
  endtask

  task automatic edge_flush();
    edge_q.delete();
    edge_when.delete();
  endtask

  task automatic wait_edges_sent(int timeout_cycles);
    int waited = 0;
    while (edge_q.size() != 0) begin
      @(negedge clk);
      if (++waited > timeout_cycles) begin
        fail($sformatf("%0d edge events still waiting after %0d cycles", edge_q.size(), timeout_cycles));
        return;
      end
    end
    @(negedge clk);
  endtask

  // =========================================================================
  // Sample receiver
  // =========================================================================

  logic [95:0] got_sample[$];
  longint      got_cycle[$];
  bit          sample_ready_ctl = 1;

  initial begin : sample_receiver
    bit          offered;
    logic [95:0] offered_data;
    offered      = 0;
    offered_data = '0;
    sample_ready = 1'b1;
    forever begin
      @(negedge clk);
      sample_ready = sample_ready_ctl;
      #(settle_ns);
      if (monitors_on && rst_n && offered && !(sample_valid && sample_data == offered_data))
        fail($sformatf("offered sample %h withdrawn or changed before it was taken", offered_data));
      offered      = rst_n && sample_valid && !sample_ready;
      offered_data = sample_data;
      if (sample_valid && sample_ready) begin
        got_sample.push_back(sample_data);
        got_cycle.push_back(cycle);
      end
    end
  end

  task automatic wait_samples(int target, int timeout_cycles, string what);
    int waited = 0;
    while (got_sample.size() < target) begin
      @(negedge clk);
      if (++waited > timeout_cycles) begin
        fail($sformatf("%s: %0d samples after %0d cycles, expected %0d", what, got_sample.size(),
                       timeout_cycles, target));
        return;
      end
    end
  endtask

  function automatic logic [15:0] sample_of(logic signed [31:0] x);
    longint value = (longint'(x) + 64'sd32768) >>> 16;
    if (value > 32767)  value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  function automatic logic [95:0] sample_from_states(logic [191:0] states);
    logic [95:0] sample;
    for (int i = 0; i < 6; i++) sample[16*i +: 16] = sample_of(states[32*i +: 32]);
    return sample;
  endfunction

  // =========================================================================
  // Rail and fault monitor
  // =========================================================================

  bit     power_on_requested    = 0;
  bit     fault_irq_allowed     = 0;
  bit     rail_low_seen         = 0;
  int     rail_low_run          = 0;
  longint rail_req_rise_cycle   = 0;
  longint rail_req_fall_cycle   = 0;
  longint rail_good_rise_cycle  = 0;
  longint rail_good_fall_cycle  = 0;
  longint edge_ready_fall_cycle = 0;

  initial begin : rail_monitor
    bit rail_req_q;
    bit rail_good_q;
    bit edge_ready_q;
    rail_req_q   = 0;
    rail_good_q  = 0;
    edge_ready_q = 0;
    forever begin
      @(negedge clk);
      #(settle_ns);
      rail_low_run = rail_good ? 0 : rail_low_run + 1;
      if (rail_low_run >= 2) rail_low_seen = 1;
      if (rail_good && !rail_good_q) rail_good_rise_cycle = cycle;
      if (!rail_good && rail_good_q) rail_good_fall_cycle = cycle;
      if (rail_req && !rail_req_q) begin
        if (monitors_on && !rail_low_seen) fail("rail_req rose before rail_good was seen low");
        if (monitors_on && !power_on_requested) fail("rail_req rose without POWER_CTRL.ON");
        rail_req_rise_cycle = cycle;
      end
      if (!rail_req && rail_req_q) begin
        rail_req_fall_cycle = cycle;
        rail_low_seen       = 0;
        rail_low_run        = rail_good ? 0 : 1;
      end
      if (!edge_ready && edge_ready_q) edge_ready_fall_cycle = cycle;
      if (monitors_on && rst_n && fault_irq && !fault_irq_allowed) fail("fault_irq raised unexpectedly");
      rail_req_q   = rail_req;
      rail_good_q  = rail_good;
      edge_ready_q = edge_ready;
    end
  end

  // =========================================================================
  // Saturation flags (release 1.3)
  // =========================================================================

  // The model's flags of every sub-interval of a case stand in its flags.hex,
  // bit i for SATURATED<i>. sat_cum_lo[n] and sat_cum_hi[n] are the flags
  // that the first n sub-intervals set, the least and the most over the files
  // loaded: the swap case has a file for each step at which the swap may land.
  // sat_expected is STATUS[15:10] as the runs so far leave it.
  logic [15:0] flags_mem  [0:MAX_SUBS];
  logic [5:0]  sat_cum_lo [0:MAX_SUBS];
  logic [5:0]  sat_cum_hi [0:MAX_SUBS];
  int          sat_subs       = 0;
  logic [5:0]  sat_expected   = '0;
  int          sat_steps_seen = 0;
  int          sat_subs_seen  = 0;
  bit          host_run       = 0;

  // The case files stand beside this file, in the tree that the design
  // files name (an ECO's patched copy, or the project itself).
  string       case_root      = "tests/cases/";

  function automatic string tree_root();
    string here = `__FILE__;
    string tail = "tb/plumbago_tb.sv";
    if (here.len() > tail.len() && here.substr(here.len() - tail.len(), here.len() - 1) == tail)
      return here.substr(0, here.len() - tail.len() - 1);
    return "";
  endfunction

  function automatic void check_sat(logic [31:0] status, logic [5:0] expected, string what);
    sat_checks++;
    if (status[15:10] !== expected)
      fail($sformatf("%s: SATURATED5..0 %06b, expected %06b (STATUS 0x%08h)", what, status[15:10], expected,
                     status));
  endfunction

  // A read while sub-intervals run: at least lo and at most hi of the case's
  // sub-intervals have written their states.
  function automatic void check_sat_bracket(logic [31:0] status, int lo, int hi, string what);
    logic [5:0] least;
    logic [5:0] most;
    if (lo > sat_subs) lo = sat_subs;
    if (hi > sat_subs) hi = sat_subs;
    least = sat_expected | sat_cum_lo[lo];
    most  = sat_expected | sat_cum_hi[hi];
    sat_checks++;
    if (status[15:10] !== (status[15:10] & most) || (status[15:10] & least) !== least)
      fail($sformatf("%s: SATURATED5..0 %06b with %0d to %0d sub-intervals run, expected at least %06b, at most %06b",
                     what, status[15:10], lo, hi, least, most));
  endfunction

  task automatic load_flags(string path, bit first);
    int count;
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    flags_mem[0] = '1;
    $readmemh(path, flags_mem);
    count = int'(flags_mem[0]);
    if (flags_mem[0] == '1 || count > MAX_SUBS || (!first && count != sat_subs)) begin
      fail($sformatf("%s: bad count 0x%0h", path, flags_mem[0]));
      return;
    end
    sat_subs = count;
    if (first) begin
      sat_cum_lo[0] = '0;
      sat_cum_hi[0] = '0;
    end
    begin
      logic [5:0] cum = '0;
      for (int n = 1; n <= count; n++) begin
        cum = cum | flags_mem[n][5:0];
        sat_cum_lo[n] = first ? cum : (sat_cum_lo[n] & cum);
        sat_cum_hi[n] = first ? cum : (sat_cum_hi[n] | cum);
      end
    end
  endtask

  // =========================================================================
  // Register helpers
  // =========================================================================

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status, OKAY, "(STATUS)");
  endtask

  // A write that leaves HALT_SAT set while a flag is set leaves RUN clear.
  task automatic ctrl_write(logic [31:0] value, logic [1:0] expected = OKAY, string what = "");
    bit run_before  = run_flag;
    bit halt_before = halt_flag;
    bit runs        = value[0] && !(value[4] && sat_expected != 6'h0);
    if (runs) run_flag = 1;
    host_access(1, REG_CTRL, value, 4'hF, expected, 0, '0, {"(CTRL) ", what});
    run_flag  = (acc_resp === OKAY) ? runs : run_before;
    halt_flag = (acc_resp === OKAY) ? value[4] : halt_before;
  endtask

  task automatic expect_ctrl(string what);
    expect_read(REG_CTRL, {27'd0, halt_flag, 3'd0, run_flag}, '1, what);
  endtask

  task automatic wait_idle(int max_polls = 400);
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_status(status);
      if (++polls > max_polls) begin
        fail($sformatf("solver still busy after %0d polls (STATUS 0x%08h)", max_polls, status));
        return;
      end
    end while (status[ST_BUSY]);
  endtask

  // The SATURATED bits are checked before they are cleared, so that every
  // run's flags, and any that a host access set, are seen.
  task automatic clear_sticky();
    logic [31:0] status;
    read_status(status);
    check_sat(status, sat_expected, "before the sticky bits are cleared");
    reg_write(REG_STATUS, (32'h1 << ST_ORDER_ERROR) | (32'h1 << ST_SAMPLE_STALL) | SAT_BITS, OKAY,
              "(clear ORDER_ERROR, SAMPLE_STALL and SATURATED)");
    expect_read(REG_STATUS, 32'h0, (32'h1 << ST_ORDER_ERROR) | (32'h1 << ST_SAMPLE_STALL) | SAT_BITS,
                "sticky bits after W1C");
    model_order_err = 0;
    sat_expected    = '0;
  endtask

  function automatic logic [15:0] coef_addr(int row, int mode, int entry);
    return WIN_COEF + 16'(row * 'h800) + 16'((mode * 16 + entry) * 4);
  endfunction

  function automatic logic [15:0] eigen_addr(int mode, int entry, int half);
    return WIN_EIGEN + 16'((mode * 16 + entry) * 8 + half * 4);
  endfunction

  // =========================================================================
  // Resets and power
  // =========================================================================

  task automatic reset_both();
    monitors_on = 0;
    rst_n       = 1'b0;
    axi_rst_n   = 1'b0;
    aw_pend     = 0;
    w_pend      = 0;
    ar_pend     = 0;
    b_open      = 0;
    r_open      = 0;
    run_flag    = 0;
    halt_flag   = 0;
    clk_wait(8);
    rst_n       = 1'b1;
    axi_rst_n   = 1'b1;
    clk_wait(8);
    monitors_on = 1;
    model_reset();
    sat_expected = '0;
    arm_macro_checks();
  endtask

  task automatic power_on(bit check_timing = 0);
    logic [31:0] status;
    longint      reached;
    int          polls = 0;
    power_on_requested = 1;
    reg_write(REG_POWER_CTRL, 32'h1, OKAY, "(POWER_CTRL.ON)");
    do begin
      reg_read(REG_POWER_STATUS, status);
      if (++polls > 400) begin
        fail($sformatf("power-up did not reach ON (POWER_STATUS 0x%08h)", status));
        return;
      end
    end while (status[2:0] != PWR_ON);
    reached = cycle;
    if (status[PS_ISO] || status[PS_RESET] || !status[PS_RAIL_REQ] || !status[PS_RAIL_GOOD])
      fail($sformatf("POWER_STATUS 0x%08h in ON", status));
    if (!rail_req) fail("rail_req low in ON");
    if (check_timing) begin
      if (reached - rail_good_rise_cycle < RAMP_CYCLES)
        fail($sformatf("solver released %0d cycles after rail_good rose, before the %0d-cycle ramp wait",
                       reached - rail_good_rise_cycle, RAMP_CYCLES));
      if (reached - rail_good_rise_cycle > RAMP_CYCLES + 40)
        fail($sformatf("solver released only %0d cycles after rail_good rose",
                       reached - rail_good_rise_cycle));
    end
    run_flag  = 0;
    halt_flag = 0;
    model_reset();
    sat_expected = '0;
  endtask

  task automatic power_off();
    logic [31:0] status;
    int          polls = 0;
    power_on_requested = 0;
    reg_write(REG_POWER_CTRL, 32'h0, OKAY, "(POWER_CTRL off)");
    do begin
      reg_read(REG_POWER_STATUS, status);
      if (++polls > 200) begin
        fail($sformatf("power-down did not reach OFF (POWER_STATUS 0x%08h)", status));
        return;
      end
    end while (status[2:0] != PWR_OFF || status[PS_RAIL_REQ]);
    if (!status[PS_ISO] || !status[PS_RESET])
      fail($sformatf("POWER_STATUS 0x%08h in OFF: isolation and reset must be asserted", status));
    if (rail_req) fail("rail_req high in OFF");
  endtask

  task automatic wait_rail_good(bit level, int timeout_cycles);
    int waited = 0;
    while (rail_good !== level) begin
      @(negedge clk);
      if (++waited > timeout_cycles) begin
        fail($sformatf("rail_good not %0d after %0d cycles", level, timeout_cycles));
        return;
      end
    end
  endtask

  task automatic bring_up();
    logic [31:0] status;
    reset_both();
    expect_read(REG_ID, ID_VALUE, '1, "(ID)");
    expect_read(REG_POWER_STATUS, {24'h0, 1'b0, 1'b1, 1'b1, 2'b00, PWR_OFF},
                32'h0000_00E7, "(POWER_STATUS after reset)");
    reg_read(REG_STATUS, status, SLVERR, "(solver off)");
    power_on();
    read_status(status);
    if (status[ST_RUN] || status[ST_BUSY] || status[ST_SWAP_PENDING] || status[ST_TABLES_VALID] ||
        status[ST_BIST_BUSY] || status[19:16] != 4'd0)
      fail($sformatf("STATUS 0x%08h after power-up", status));
    check_sat(status, 6'h0, "after power-up");
  endtask

  // =========================================================================
  // Case files
  // =========================================================================

  logic [47:0]  writes_mem  [0:MAX_WRITES];
  logic [31:0]  init_mem    [0:6];
  logic [31:0]  events_mem  [0:MAX_EVENTS];
  logic [95:0]  samples_mem [0:MAX_STEPS];
  logic [191:0] states_mem  [0:MAX_STEPS];
  logic [31:0]  base_mem    [0:1];

  string case_name    = "";
  int    case_events  = 0;
  int    case_steps   = 0;
  int    case_writes  = 0;

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic require_file(string path);
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_bench();
    end
  endtask

  task automatic load_writes(string path);
    require_file(path);
    writes_mem[0] = '1;
    $readmemh(path, writes_mem);
    if (writes_mem[0] == '1 || writes_mem[0] > MAX_WRITES) begin
      fail($sformatf("%s: bad count 0x%0h", path, writes_mem[0]));
      finish_bench();
    end
    case_writes = int'(writes_mem[0]);
  endtask

  task automatic load_samples(string path, int steps);
    require_file(path);
    samples_mem[0] = '1;
    $readmemh(path, samples_mem);
    if (samples_mem[0] != 96'(steps)) begin
      fail($sformatf("%s holds %0d samples, the events hold %0d steps", path, samples_mem[0], steps));
      finish_bench();
    end
  endtask

  task automatic load_states(string path, int steps);
    require_file(path);
    states_mem[0] = '1;
    $readmemh(path, states_mem);
    if (states_mem[0] != 192'(steps)) begin
      fail($sformatf("%s holds %0d states, the events hold %0d steps", path, states_mem[0], steps));
      finish_bench();
    end
  endtask

  task automatic load_case(string name, bit with_results = 1);
    string dir = {case_root, name, "/"};
    case_name = name;
    require_file({dir, "axi.hex"});
    require_file({dir, "init.hex"});
    require_file({dir, "events.hex"});
    events_mem[0] = '1;
    $readmemh({dir, "events.hex"}, events_mem);
    if (events_mem[0] == '1 || events_mem[0] > MAX_EVENTS) begin
      fail($sformatf("%sevents.hex: bad count 0x%0h", dir, events_mem[0]));
      finish_bench();
    end
    case_events = int'(events_mem[0]);
    case_steps  = 0;
    for (int i = 1; i <= case_events; i++) if (events_mem[i][31]) case_steps++;
    if (case_steps == 0 || case_steps > MAX_STEPS || !events_mem[case_events][31]) begin
      fail($sformatf("%sevents.hex: %0d steps, last event 0x%08h; a case must end on a step boundary",
                     dir, case_steps, events_mem[case_events]));
      finish_bench();
    end
    init_mem[0] = '1;
    $readmemh({dir, "init.hex"}, init_mem);
    if (init_mem[0] != 32'd6) begin
      fail($sformatf("%sinit.hex: count 0x%0h, expected 6", dir, init_mem[0]));
      finish_bench();
    end
    if (with_results) begin
      load_samples({dir, "samples.hex"}, case_steps);
      load_states({dir, "states.hex"}, case_steps);
      load_flags({dir, "flags.hex"}, 1);
    end
  endtask

  task automatic write_all(string what);
    for (int i = 1; i <= case_writes; i++)
      reg_write(writes_mem[i][47:32], writes_mem[i][31:0], OKAY, what);
  endtask

  // =========================================================================
  // Operating points and runs of steps
  // =========================================================================

  task automatic load_tables();
    load_writes({case_root, "tables/axi.hex"});
    write_all("(tables)");
    ctrl_write(CTRL_LOADED, OKAY, "(TABLES_LOADED)");
    expect_read(REG_STATUS, 32'h1 << ST_TABLES_VALID, 32'h1 << ST_TABLES_VALID, "TABLES_VALID after loading");
  endtask

  // Word 0 of each table alone, which is all that real modes with sigma 0
  // read. Complex modes at rest do not depend on their D.
  task automatic load_min_tables();
    reg_write(WIN_EXP, 32'h0, OKAY, "(exp table word 0)");
    reg_write(WIN_SINCOS, 32'h4000_0000, OKAY, "(COS[0])");
    reg_write(WIN_SINCOS + 16'h4, 32'h0, OKAY, "(SIN[0])");
    ctrl_write(CTRL_LOADED, OKAY, "(TABLES_LOADED)");
  endtask

  task automatic swap_in();
    logic [31:0] earlier;
    logic [31:0] later;
    read_status(earlier);
    if (earlier[ST_SWAP_PENDING] || earlier[ST_RUN] || earlier[ST_BUSY])
      fail($sformatf("STATUS 0x%08h before a swap of a stopped solver", earlier));
    ctrl_write(CTRL_SWAP, OKAY, "(swap while stopped)");
    read_status(later);
    if (later[ST_ACTIVE_BANK] == earlier[ST_ACTIVE_BANK] || later[ST_SWAP_PENDING])
      fail($sformatf("swap while stopped: STATUS 0x%08h before, 0x%08h after", earlier, later));
    check_swap_step("swap while stopped");
  endtask

  // The next step to run is the first with the new bank
  task automatic check_swap_step(string what);
    logic [31:0] steps;
    logic [31:0] swap_step;
    reg_read(REG_STEP_COUNT, steps);
    reg_read(REG_SWAP_STEP, swap_step);
    if (swap_step !== steps)
      fail($sformatf("%s: SWAP_STEP %0d, STEP_COUNT %0d", what, swap_step, steps));
  endtask

  task automatic write_states(logic [191:0] states);
    for (int i = 0; i < 6; i++) reg_write(REG_STATE0 + 16'(4 * i), states[32*i +: 32], OKAY, "(state)");
    for (int i = 0; i < 6; i++) expect_read(REG_STATE0 + 16'(4 * i), states[32*i +: 32], '1, "(state read back)");
  endtask

  task automatic check_states(logic [191:0] expected, string what);
    logic [31:0] value;
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_STATE0 + 16'(4 * i), value);
      if (value !== expected[32*i +: 32])
        fail($sformatf("%s: STATE%0d = 0x%08h, expected 0x%08h", what, i, value, expected[32*i +: 32]));
    end
  endtask

  // Counters at the start of a run of steps
  int          base_sample     = 0;
  int          base_steps      = 0;
  int          base_subs       = 0;
  logic [31:0] base_step_reg   = '0;
  logic [31:0] base_sub_reg    = '0;

  task automatic go();
    if (model_t != 0) fail("the previous events did not end on a step boundary");
    if (model_mode != 0) push_event(ev_edge(0, 0));
    clear_sticky();
    reg_read(REG_STEP_COUNT, base_step_reg);
    reg_read(REG_SUB_COUNT, base_sub_reg);
    base_steps  = model_steps;
    base_subs   = model_subs;
    base_sample = got_sample.size();
    sat_steps_seen = 0;
    sat_subs_seen  = 0;
    mark_macros();
    ctrl_write(CTRL_RUN, OKAY, "(RUN)");
  endtask

  // Stops the solver and checks the counters and sticky bits
  task automatic finish(bit expect_stall, string what);
    logic [31:0] status;
    logic [31:0] value;
    int          steps;
    wait_edges_sent(20000);
    steps = model_steps - base_steps;
    wait_samples(base_sample + steps, 2000 + 400 * steps, what);
    ctrl_write(32'h0, OKAY, "(stop)");
    wait_idle();
    clk_wait(40);
    if (got_sample.size() != base_sample + steps)
      fail($sformatf("%s: %0d samples, expected %0d", what, got_sample.size() - base_sample, steps));
    reg_read(REG_STEP_COUNT, value);
    if (value - base_step_reg != 32'(steps))
      fail($sformatf("%s: STEP_COUNT advanced by %0d, expected %0d", what, value - base_step_reg, steps));
    reg_read(REG_SUB_COUNT, value);
    if (value - base_sub_reg != 32'(model_subs - base_subs))
      fail($sformatf("%s: SUBINTERVAL_COUNT advanced by %0d, expected %0d", what, value - base_sub_reg,
                     model_subs - base_subs));
    read_status(status);
    if (status[ST_ORDER_ERROR] != model_order_err)
      fail($sformatf("%s: ORDER_ERROR %0d, expected %0d", what, status[ST_ORDER_ERROR], model_order_err));
    if (status[ST_SAMPLE_STALL] != expect_stall)
      fail($sformatf("%s: SAMPLE_STALL %0d, expected %0d", what, status[ST_SAMPLE_STALL], expect_stall));
    if (status[19:16] != 4'd0) fail($sformatf("%s: edge FIFO level %0d after the run", what, status[19:16]));
    check_sat(status, sat_expected, {what, ": after the run"});
    check_table_reads(model_subs - base_subs, what);
  endtask

  // Sub-intervals of the current run whose step has given its sample, and
  // which have therefore written their states
  function automatic int subs_done();
    while (sat_steps_seen < got_sample.size() - base_sample && base_steps + sat_steps_seen < model_step_subs.size()) begin
      sat_subs_seen += model_step_subs[base_steps + sat_steps_seen];
      sat_steps_seen++;
    end
    return sat_subs_seen;
  endfunction

  // One read of STATUS while a case runs, against the model's flags of the
  // sub-intervals that have certainly run and of those that may have
  task automatic sat_monitor_read(string what);
    logic [31:0] status;
    int          lo;
    lo = subs_done();
    reg_read(REG_STATUS, status, OKAY, "(STATUS while stepping)");
    check_sat_bracket(status, lo, model_subs - base_subs, what);
  endtask

  // =========================================================================
  // Model cases
  // =========================================================================

  // Loads the operating point into the shadow bank, swaps it in and sets the
  // initial state.
  task automatic case_begin(string name, bit with_results = 1);
    logic [191:0] states;
    load_case(name, with_results);
    load_writes({case_root, name, "/axi.hex"});
    write_all({"(", name, " operating point)"});
    swap_in();
    for (int i = 0; i < 6; i++) states[32*i +: 32] = init_mem[i + 1];
    write_states(states);
  endtask

  task automatic push_case_events(bit paced);
    longint start = cycle + 20;
    int     step  = 0;
    longint when;
    for (int i = 1; i <= case_events; i++) begin
      when = 0;
      if (paced) begin
        if (events_mem[i][31]) when = start + longint'(step + 1) * STEP_CYCLES;
        else when = start + longint'(step) * STEP_CYCLES + ((longint'(events_mem[i][15:0]) * STEP_CYCLES) >> 16);
      end
      push_event(events_mem[i], when);
      if (events_mem[i][31]) step++;
    end
  endtask

  task automatic case_go(bit paced);
    go();
    push_case_events(paced);
  endtask

  // STATUS is read over and over while the case runs, unless the workload's
  // host traffic holds the port, which reads it itself.
  localparam int SAT_POLL_GAP = 6;

  task automatic case_wait();
    longint start = cycle;
    longint limit = 4000 + 600 * case_steps;
    if (!host_run)
      while (got_sample.size() < base_sample + case_steps && cycle - start < limit) begin
        sat_monitor_read(case_name);
        clk_wait(SAT_POLL_GAP);
      end
    wait_samples(base_sample + case_steps, 4000 + 600 * case_steps, case_name);
  endtask

  task automatic check_case_samples();
    int bad = 0;
    for (int i = 0; i < case_steps && base_sample + i < got_sample.size(); i++) begin
      if (got_sample[base_sample + i] !== samples_mem[i + 1]) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("%s step %0d: sample %h, expected %h", case_name, i,
                         got_sample[base_sample + i], samples_mem[i + 1]));
      end
    end
    if (bad > 5) fail($sformatf("%s: %0d samples differ in all", case_name, bad));
  endtask

  task automatic case_finish(bit expect_stall);
    if (sat_subs != model_subs - base_subs)
      fail($sformatf("%s: the flags file holds %0d sub-intervals, the run %0d", case_name, sat_subs,
                     model_subs - base_subs));
    if (sat_cum_lo[sat_subs] !== sat_cum_hi[sat_subs]) fail($sformatf("%s: flags of more than one file", case_name));
    sat_expected = sat_expected | sat_cum_hi[sat_subs];
    finish(expect_stall, case_name);
    check_case_samples();
    check_states(states_mem[case_steps], {case_name, " final state"});
  endtask

  task automatic case_full(string name);
    case_begin(name);
    case_go(0);
    case_wait();
    case_finish(0);
    note($sformatf("case %s: %0d steps checked", name, case_steps));
  endtask

  // =========================================================================
  // Diagonal operating point
  // =========================================================================

  // V and Vinv are identity in switch modes 0 and 1. Modes 0 to 2 are damped
  // complex modes whose state starts at rest (z = -c), so they must not move.
  // Modes 3 to 5 are lossless real modes with b T = 2^16, so each
  // sub-interval adds exactly dt and each step adds 65536 to the state,
  // as long as every sub-interval of 32768 or more is even. Switch mode 2,
  // where it is loaded, turns modes 3 to 5 into complex modes with sigma,
  // omega and c all zero, so D = 0 and those states hold. At three lanes
  // each lane runs one complex and one real mode of every sub-interval.
  // The rest states mix ones and zeros over the bits that reach the
  // broadcast mantissas, so a bit lost on the way moves a state off rest.
  localparam int DIAG_REST [3] = '{12346 * 256, -9086 * 256, 15034 * 256};
  localparam int DIAG_RAMP [3] = '{-768000, -512000, -256000};
  localparam int DIAG_OMEGA[3] = '{7864, 18350, 28836};

  logic [191:0] diag_start    = '0;
  int           diag_sample0  = 0;
  int           diag_held[$];

  function automatic logic [31:0] diag_coef(int row, int entry);
    if (entry < 6)   return (entry == row) ? 32'h4000_0000 : 32'h0;
    if (entry < 12)  return (entry - 6 == row) ? 32'h4000_0000 : 32'h0;
    if (entry == 12) return 32'h0000_F2F2;
    return 32'h0;
  endfunction

  task automatic write_diag_point(bit with_hold = 0);
    logic [15:0] gain;
    for (int mode = 0; mode < (with_hold ? 3 : 2); mode++) begin
      for (int row = 0; row < 6; row++)
        for (int entry = 0; entry < 13; entry++)
          reg_write(coef_addr(row, mode, entry), diag_coef(row, entry), OKAY, "(diagonal point)");
      for (int k = 0; k < 6; k++) begin
        if (k < 3) begin
          gain = 16'(-(DIAG_REST[k] / 256));
          reg_write(eigen_addr(mode, k, 0), {gain, 16'h0}, OKAY, "(diagonal point)");
          reg_write(eigen_addr(mode, k, 1), {16'hC000, 16'(DIAG_OMEGA[k])}, OKAY, "(diagonal point)");
          reg_write(eigen_addr(mode, 8 + k, 0), {7'b0, 1'b0, 8'd8, 8'hEE, 8'hF1}, OKAY, "(diagonal point)");
        end else if (mode == 2) begin
          reg_write(eigen_addr(mode, k, 0), 32'h0, OKAY, "(diagonal point)");
          reg_write(eigen_addr(mode, k, 1), 32'h0, OKAY, "(diagonal point)");
          reg_write(eigen_addr(mode, 8 + k, 0), 32'h0, OKAY, "(diagonal point)");
        end else begin
          reg_write(eigen_addr(mode, k, 0), {16'd1, 16'h0}, OKAY, "(diagonal point)");
          reg_write(eigen_addr(mode, k, 1), 32'h0, OKAY, "(diagonal point)");
          reg_write(eigen_addr(mode, 8 + k, 0), {7'b0, 1'b1, 8'd16, 8'h00, 8'h00}, OKAY, "(diagonal point)");
        end
        reg_write(eigen_addr(mode, 8 + k, 1), 32'h0, OKAY, "(diagonal point)");
      end
    end
  endtask

  // A step that push_diag_steps did not write runs in modes 0 and 1 alone.
  function automatic logic [191:0] diag_state(int steps);
    logic [191:0] states = diag_start;
    int           ramp   = 0;
    for (int s = 0; s < steps; s++) ramp += 65536 - ((s < diag_held.size()) ? diag_held[s] : 0);
    for (int r = 3; r < 6; r++) states[32*r +: 32] = diag_start[32*r +: 32] + 32'(ramp);
    return states;
  endfunction

  task automatic diag_begin(bit with_hold = 0);
    write_diag_point(with_hold);
    swap_in();
    diag_held.delete();
    for (int r = 0; r < 3; r++) diag_start[32*r +: 32] = DIAG_REST[r];
    for (int r = 3; r < 6; r++) diag_start[32*r +: 32] = DIAG_RAMP[r - 3];
    write_states(diag_start);
    diag_sample0 = got_sample.size();
  endtask

  function automatic int even_time();
    return 2 * int'(rand32() % 32768);
  endfunction

  // Steps of modes 0 and 1: 0 end events only, 1 a mix of edge patterns,
  // 2 five edges in every step, 3 modes 0 and 1 each followed by mode 2
  task automatic push_diag_steps(int steps, int style, longint not_before = 0);
    int times[5];
    int kind;
    int swap;
    int held;
    for (int s = 0; s < steps; s++) begin
      kind = (style == 0) ? 0 : (style == 2) ? 5 : (style == 3) ? 6 : int'(rand32() % 6);
      held = 0;
      for (int i = 0; i < 5; i++) times[i] = even_time();
      for (int i = 1; i < 5; i++)
        for (int j = i; j > 0 && times[j] < times[j-1]; j--) begin
          swap = times[j]; times[j] = times[j-1]; times[j-1] = swap;
        end
      case (kind)
        1: begin
          push_event(ev_edge(times[1], 1), not_before);
          push_event(ev_edge(times[3], 0), not_before);
        end
        2: begin
          push_event(ev_edge(0, 1), not_before);
          push_event(ev_edge(times[2], 0), not_before);
        end
        3: begin
          push_event(ev_edge(times[2], 1), not_before);
          push_event(ev_edge(times[2], 0), not_before);
          push_event(ev_edge(times[4], 1), not_before);
        end
        4: begin
          push_event(ev_edge(times[3], 1), not_before);
          push_event(ev_edge(times[1], 0), not_before);
        end
        5: for (int i = 0; i < 5; i++) push_event(ev_edge(times[i], i % 2), not_before);
        6: begin
          push_event(ev_edge(times[0], 2), not_before);
          push_event(ev_edge(times[1], 1), not_before);
          push_event(ev_edge(times[2], 2), not_before);
          push_event(ev_edge(times[3], 0), not_before);
          held = (times[1] - times[0]) + (times[3] - times[2]);
        end
        default: ;
      endcase
      push_event(ev_end(), not_before);
      diag_held.push_back(held);
    end
  endtask

  task automatic diag_check_samples(int first, int count);
    logic [95:0] expected;
    int          bad = 0;
    for (int i = 0; i < count; i++) begin
      expected = sample_from_states(diag_state(first + i + 1));
      if (diag_sample0 + first + i >= got_sample.size()) begin
        fail($sformatf("diagonal point: sample %0d missing", first + i));
        return;
      end
      if (got_sample[diag_sample0 + first + i] !== expected) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("diagonal point step %0d: sample %h, expected %h", first + i,
                         got_sample[diag_sample0 + first + i], expected));
      end
    end
  endtask

  task automatic diag_finish(bit expect_stall, string what);
    int steps;
    finish(expect_stall, what);
    steps = got_sample.size() - diag_sample0;
    diag_check_samples(0, steps);
    check_states(diag_state(steps), {what, " final state"});
  endtask

  // =========================================================================
  // Oscillator point
  // =========================================================================

  // States 0 and 1 form a lossless rotation of 1/16 turn per step through a
  // conjugate pair of modes (V = [1 1; j -j], Vinv = V^-1). The other rows
  // are zero, so states 2 to 5 stay put.
  task automatic load_osc_point();
    for (int row = 0; row < 6; row++)
      for (int entry = 0; entry < 13; entry++) begin
        logic [31:0] word = 32'h0;
        if (row == 0 && entry == 0)  word = 32'h4000_0000;
        if (row == 0 && entry == 1)  word = 32'h0000_C000;
        if (row == 1 && entry == 0)  word = 32'h4000_0000;
        if (row == 1 && entry == 1)  word = 32'h0000_4000;
        if (row == 0 && entry == 6)  word = 32'h4000_0000;
        if (row == 0 && entry == 7)  word = 32'h4000_0000;
        if (row == 1 && entry == 6)  word = 32'h0000_4000;
        if (row == 1 && entry == 7)  word = 32'h0000_C000;
        if (entry == 12)             word = 32'h0000_F2F1;
        reg_write(coef_addr(row, 0, entry), word, OKAY, "(oscillator point)");
      end
    for (int k = 0; k < 6; k++) begin
      reg_write(eigen_addr(0, k, 0), 32'h0, OKAY, "(oscillator point)");
      reg_write(eigen_addr(0, k, 1), (k == 0) ? 32'h0000_4000 : (k == 1) ? 32'h0000_C000 : 32'h0,
                OKAY, "(oscillator point)");
      reg_write(eigen_addr(0, 8 + k, 0), {16'h0, 8'hEE, 8'h00}, OKAY, "(oscillator point)");
      reg_write(eigen_addr(0, 8 + k, 1), 32'h0, OKAY, "(oscillator point)");
    end
    swap_in();
  endtask

  task automatic osc_run(int steps);
    logic [191:0] start = '0;
    logic [31:0]  value;
    real          angle;
    real          expected0;
    real          expected1;
    real          x0;
    real          x1;
    real          radius;
    int           bad = 0;
    load_osc_point();
    start[31:0] = 32'h4000_0000;
    write_states(start);
    go();
    for (int s = 0; s < steps; s++) push_event(ev_end());
    wait_samples(base_sample + steps, 2000 + 200 * steps, "oscillator");
    finish(0, "oscillator");
    for (int i = 0; i < steps && base_sample + i < got_sample.size(); i++) begin
      logic [95:0] sample = got_sample[base_sample + i];
      angle     = 2.0 * 3.14159265358979 * real'(i + 1) / 16.0;
      expected0 = 16384.0 * $cos(angle);
      expected1 = -16384.0 * $sin(angle);
      if (absr(real'($signed(sample[15:0])) - expected0) > 164.0 ||
          absr(real'($signed(sample[31:16])) - expected1) > 164.0 || sample[95:32] != '0) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("oscillator step %0d: sample %h, expected about %0.0f, %0.0f", i, sample,
                         expected0, expected1));
      end
    end
    reg_read(REG_STATE0, value);
    x0 = real'($signed(value));
    reg_read(REG_STATE0 + 16'h4, value);
    x1 = real'($signed(value));
    radius = $sqrt(x0 * x0 + x1 * x1) / 1073741824.0;
    note($sformatf("oscillator: amplitude %0.6f of the start after %0d steps", radius, steps));
    if (radius < 0.995 || radius > 1.005)
      fail($sformatf("oscillator amplitude %0.6f after %0d steps, expected 1 within 0.5%%", radius, steps));
  endtask

  // =========================================================================
  // Run: workload
  // =========================================================================

  bit     host_idle    = 1;
  localparam int SAT_HOST_EVERY = 32;
  int     host_writes  = 0;
  longint host_last    = 0;
  longint host_gap_max = 0;

  // Random words into the shadow windows, each read back
  task automatic host_traffic();
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] back;
    logic [1:0]  resp;
    int          window;
    int          sat_lo;
    host_idle    = 0;
    host_last    = cycle;
    host_gap_max = 0;
    while (host_run) begin
      window = int'(rand32() % 7);
      if (window < 6) addr = coef_addr(window, 0, 0) + 16'((rand32() % 512) * 4);
      else            addr = WIN_EIGEN + 16'((rand32() % 1024) * 4);
      data = rand32();
      axi_write(addr, data, resp);
      if (cycle - host_last > host_gap_max) host_gap_max = cycle - host_last;
      host_last = cycle;
      if (resp !== OKAY)
        fail($sformatf("shadow write 0x%04h with no swap pending: %s", addr, resp_name(resp)));
      axi_read(addr, back, resp);
      if (window == 6) host_eigen_reads++;
      if (resp !== OKAY || back !== data)
        fail($sformatf("shadow read 0x%04h: %s 0x%08h, expected 0x%08h", addr, resp_name(resp), back, data));
      host_writes++;
      // The saturation flags against the model while the case runs, at a
      // rate that leaves the shadow traffic, and so the workload's power,
      // nearly as it was
      if (host_writes % SAT_HOST_EVERY == 0) begin
        sat_lo = subs_done();
        axi_read(REG_STATUS, back, resp);
        if (resp !== OKAY) fail($sformatf("STATUS read during the workload: %s", resp_name(resp)));
        else check_sat_bracket(back, sat_lo, model_subs - base_subs, case_name);
      end
    end
    host_idle = 1;
  endtask

  // Two edges in every step and the events queued ahead, so the solver runs
  // three sub-intervals a step back to back while the host writes the
  // shadow banks.
  task automatic run_workload();
    logic [31:0] value;
    int          loop_max;
    int          gap;
    int          gap_max = 0;
    int          uneven  = 0;
    bring_up();
    load_tables();
    case_begin("workload");
    reg_write(REG_LOOP_MAX, 32'h0, OKAY, "(clear LOOP_MAX)");
    expect_read(REG_LOOP_MAX, 32'h0, '1, "(LOOP_MAX after clearing)");
    case_go(0);
    host_run    = 1;
    host_writes = 0;
    fork
      host_traffic();
    join_none
    case_wait();
    host_run = 0;
    wait (host_idle);
    case_finish(0);

    reg_read(REG_LOOP_MAX, value);
    loop_max = int'(value);
    $display("FIGURE sub_interval_cycles %0d", loop_max);
    if (loop_max > LOOP_LIMIT)
      fail($sformatf("LOOP_MAX %0d exceeds %0d cycles", loop_max, LOOP_LIMIT));
    if (loop_max < LOOP_SCHEDULE)
      fail($sformatf("LOOP_MAX %0d is below the %0d-cycle schedule", loop_max, LOOP_SCHEDULE));

    // Samples of back-to-back steps are no further apart than their
    // sub-intervals allow. LOOP_MAX must cover every gap, so that a late
    // exponential unit cannot hide from it.
    for (int i = 0; i < case_steps; i++)
      if (model_step_subs[base_steps + i] != 3) uneven++;
    if (uneven != 0) fail($sformatf("%0d workload steps without three sub-intervals", uneven));
    for (int i = 3; i < case_steps; i++) begin
      gap = int'(got_cycle[base_sample + i] - got_cycle[base_sample + i - 1]);
      if (gap > gap_max) gap_max = gap;
      if (gap > model_step_subs[base_steps + i] * LOOP_LIMIT)
        fail($sformatf("step %0d: samples %0d cycles apart for %0d sub-intervals", i, gap,
                       model_step_subs[base_steps + i]));
      if (gap > model_step_subs[base_steps + i] * loop_max)
        fail($sformatf("step %0d: samples %0d cycles apart for %0d sub-intervals, beyond LOOP_MAX %0d", i,
                       gap, model_step_subs[base_steps + i], loop_max));
    end
    note($sformatf("samples at most %0d cycles apart", gap_max));

    note($sformatf("host wrote %0d shadow words during %0d steps, at most %0d cycles apart", host_writes,
                   case_steps, host_gap_max));
    if (host_writes < case_steps)
      fail($sformatf("host traffic too sparse: %0d writes in %0d steps", host_writes, case_steps));
    if (host_gap_max > 3 * LOOP_SCHEDULE)
      fail($sformatf("%0d cycles without a shadow write, longer than a step", host_gap_max));
    reg_write(REG_LOOP_MAX, 32'h1234, OKAY, "(clear LOOP_MAX)");
    expect_read(REG_LOOP_MAX, 32'h0, '1, "(LOOP_MAX after a write)");
  endtask

  // =========================================================================
  // Run: resets
  // =========================================================================

  // Asserts axi_rst_n on a tick and releases it between ticks
  task automatic axi_reset_pulse(int ticks);
    axi_tick();
    axi_rst_n = 1'b0;
    aw_pend   = 0;
    w_pend    = 0;
    ar_pend   = 0;
    b_open    = 0;
    r_open    = 0;
    repeat (ticks) axi_tick();
    @(posedge clk);
    #(settle_ns);
    axi_rst_n = 1'b1;
  endtask

  // The tick that sees a handshake comes half a clk cycle before axi_clk
  // falls, so the third rising clk edge after it is the first one after the
  // handshake edge, which takes the access. The reset is released before the
  // next axi_clk edge, so that the slave restarts as early as it can.
  task automatic axi_reset_after_take();
    repeat (3) @(posedge clk);
    #(settle_ns);
    axi_rst_n = 1'b0;
    aw_pend   = 0;
    w_pend    = 0;
    ar_pend   = 0;
    b_open    = 0;
    r_open    = 0;
    @(negedge clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_ticks_for(ref int counter, input int target, input string what);
    int waited = 0;
    while (counter < target) begin
      axi_tick();
      #(2.0 * settle_ns);
      if (++waited > 200) begin
        fail($sformatf("%s not accepted", what));
        return;
      end
    end
  endtask

  task automatic axi_reset_tests();
    logic [15:0] probe       = coef_addr(0, 31, 15);
    logic [15:0] eigen_probe = eigen_addr(31, 15, 0);
    logic [31:0] data;
    logic [1:0]  resp;
    int          count;
    int          waited;

    // A: response already on the bus when axi_rst_n asserts
    reg_write(probe, 32'hA5A5_0001, OKAY, "(probe)");
    bready_ctl = 0;
    count = aw_count + 1;
    start_write(probe, 32'hA5A5_0002);
    wait_ticks_for(aw_count, count, "write before axi_rst_n");
    waited = 0;
    do begin
      axi_tick();
      #(2.0 * settle_ns);
      if (++waited > 200) begin
        fail("no write response before axi_rst_n");
        break;
      end
    end while (!s_axi_bvalid);
    axi_reset_pulse(6);
    bready_ctl = 1;
    count = r_count + 1;
    start_read(probe);
    for (int edges = 1; edges <= 3; edges++) begin
      axi_tick();
      #(2.0 * settle_ns);
      if (s_axi_arready !== (edges == 3))
        fail($sformatf("ARREADY %b at axi_clk edge %0d after axi_rst_n rose, expected high from edge 3",
                       s_axi_arready, edges));
    end
    wait_r(count, data, resp);
    if (resp !== OKAY || data !== 32'hA5A5_0002)
      fail($sformatf("read in the first cycle after axi_rst_n: %s 0x%08h, expected OKAY 0xA5A50002",
                     resp_name(resp), data));

    // B: write just accepted when axi_rst_n asserts
    count = aw_count + 1;
    start_write(probe, 32'hA5A5_0003);
    wait_ticks_for(aw_count, count, "write before axi_rst_n");
    axi_reset_pulse(6);
    reg_read(probe, data);
    if (data !== 32'hA5A5_0002 && data !== 32'hA5A5_0003)
      fail($sformatf("write cut by axi_rst_n left 0x%08h", data));
    else if (data == 32'hA5A5_0003)
      note("write cut one AXI cycle after acceptance was completed in the clk domain");
    else
      note("write cut one AXI cycle after acceptance was dropped");

    // C: read just accepted when axi_rst_n asserts
    count = ar_count + 1;
    start_read(REG_STEP_COUNT);
    wait_ticks_for(ar_count, count, "read before axi_rst_n");
    count = r_count;
    axi_reset_pulse(6);
    repeat (20) axi_tick();
    if (r_count != count || b_open != 0) fail("stale response after axi_rst_n");
    expect_read(REG_ID, ID_VALUE, '1, "(ID after axi_rst_n)");

    // D: shadow-bank write taken on clk when axi_rst_n asserts
    count = aw_count + 1;
    start_write(probe, 32'hA5A5_0004);
    wait_ticks_for(aw_count, count, "shadow-bank write before axi_rst_n");
    axi_reset_after_take();
    count = b_count;
    expect_read(probe, 32'hA5A5_0004, '1, "(shadow-bank write taken before axi_rst_n)");
    if (b_count != count) fail("response of a shadow-bank write cut by axi_rst_n was not dropped");

    // E: shadow-bank read taken on clk when axi_rst_n asserts
    count = ar_count + 1;
    start_read(probe);
    wait_ticks_for(ar_count, count, "shadow-bank read before axi_rst_n");
    axi_reset_after_take();
    count = r_count;
    reg_write(eigen_probe, 32'hA5A5_0005, OKAY, "(first access after a shadow-bank read cut by axi_rst_n)");
    if (r_count != count) fail("response of a shadow-bank read cut by axi_rst_n was not dropped");
    expect_read(eigen_probe, 32'hA5A5_0005, '1, "(eigen shadow after a shadow-bank read cut by axi_rst_n)");
    expect_read(probe, 32'hA5A5_0004, '1, "(shadow-bank read cut by axi_rst_n)");
  endtask

  // Cuts the access in flight with rst_n just after the edge that accepts
  // it, before the clk domain can have taken it.
  task automatic cut_by_core_reset(bit is_write, logic [15:0] addr, logic [31:0] data, string what);
    logic [31:0] value;
    logic [1:0]  resp;
    int          target;
    if (is_write) begin
      target = aw_count + 1;
      start_write(addr, data);
      while (aw_count < target || w_pend) begin
        @(negedge clk);
        #(2.0 * settle_ns);
      end
    end else begin
      target = ar_count + 1;
      start_read(addr);
      while (ar_count < target) begin
        @(negedge clk);
        #(2.0 * settle_ns);
      end
    end
    @(posedge clk);
    #(settle_ns);
    rst_n              = 1'b0;
    run_flag           = 0;
    power_on_requested = 0;
    sram_activity::restart_runs();
    if (is_write) begin
      wait_b(b_count + 1, resp);
      if (resp !== SLVERR) fail($sformatf("%s cut by rst_n: %s, expected SLVERR", what, resp_name(resp)));
    end else begin
      wait_r(r_count + 1, value, resp);
      if (resp !== SLVERR || value !== 32'h0)
        fail($sformatf("%s cut by rst_n: %s 0x%08h, expected SLVERR 0", what, resp_name(resp), value));
    end
  endtask

  task automatic core_reset_tests();
    logic [31:0] status;
    int          target;

    // F: read cut by rst_n while stepping, then a write held through the reset
    go();
    for (int s = 0; s < 60; s++) push_event(ev_end());
    wait_samples(base_sample + 3, 4000, "steps before rst_n");
    cut_by_core_reset(0, REG_STEP_COUNT, 32'h0, "STEP_COUNT read");
    clk_wait(2);
    if (edge_ready || rail_req) fail("edge_ready or rail_req high during rst_n");
    edge_flush();
    target = aw_count;
    start_write(REG_IRQ_ENABLE, 32'h1);
    for (int tick = 0; tick < 16; tick++) begin
      axi_tick();
      #(2.0 * settle_ns);
      if (tick >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high while the core reset is asserted");
    end
    if (aw_count != target) fail("write accepted during the core reset");
    @(negedge clk);
    #(1.5 * settle_ns);
    rst_n = 1'b1;
    begin
      logic [1:0] resp;
      wait_b(b_count + 1, resp);
      if (resp !== OKAY) fail($sformatf("write held through rst_n: %s", resp_name(resp)));
    end
    expect_read(REG_IRQ_ENABLE, 32'h1, '1, "(written right after rst_n)");
    expect_read(REG_POWER_STATUS, {24'h0, 1'b0, 1'b1, 1'b1, 2'b00, PWR_OFF}, 32'h0000_00E7,
                "(POWER_STATUS after rst_n)");
    reg_read(REG_STATUS, status, SLVERR, "(solver off after rst_n)");
    reg_write(REG_CTRL, CTRL_LOADED, SLVERR, "(solver off after rst_n)");
    model_reset();

    // G: POWER_CTRL write cut by rst_n must not run afterwards
    cut_by_core_reset(1, REG_POWER_CTRL, 32'h1, "POWER_CTRL write");
    clk_wait(10);
    rst_n = 1'b1;
    clk_wait(300);
    expect_read(REG_POWER_CTRL, 32'h0, 32'h1, "(POWER_CTRL after a cut write)");
    if (rail_req) fail("rail_req high after a POWER_CTRL write cut by rst_n");

    // H: solver write cut by rst_n
    power_on();
    cut_by_core_reset(1, REG_LOOP_MAX, 32'h0, "LOOP_MAX write");
    clk_wait(6);
    rst_n = 1'b1;
    clk_wait(6);
    expect_read(REG_POWER_STATUS, {24'h0, 1'b0, 1'b1, 1'b1, 2'b00, PWR_OFF}, 32'h0000_00E7,
                "(POWER_STATUS after rst_n)");
    reg_read(REG_LOOP_MAX, status, SLVERR, "(solver off after rst_n)");
    model_reset();
  endtask

  // rst_n at each cycle offset from the edge that starts a step, with a
  // fresh power-up each time. The offsets span a sub-interval, so some
  // resets fall while a table read is between its request and its macro edge.
  localparam int SWEEP_CYCLES = 70;

  task automatic reset_sweep();
    int taken;
    int waited;
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      power_on();
      ctrl_write(CTRL_LOADED, OKAY, "(TABLES_LOADED)");
      taken = edges_taken;
      push_event(ev_end());
      go();
      waited = 0;
      while (edges_taken == taken) begin
        @(negedge clk);
        if (++waited > 400) begin
          fail("step not started before the swept reset");
          break;
        end
      end
      clk_wait(offset);
      rst_n              = 1'b0;
      run_flag           = 0;
      power_on_requested = 0;
      sram_activity::restart_runs();
      clk_wait(4);
      edge_flush();
      model_reset();
      rst_n = 1'b1;
      clk_wait(4);
    end
  endtask

  task automatic run_resets();
    bring_up();
    load_tables();
    reg_write(REG_IRQ_ENABLE, 32'h1, OKAY, "(IRQ_ENABLE)");
    case_begin("dab");
    case_go(0);
    wait_samples(base_sample + (case_steps + 2) / 3, 4000 + 600 * case_steps, "dab");
    if (got_sample.size() - base_sample >= case_steps) note("dab case ended before the axi_rst_n tests");
    axi_reset_tests();
    expect_read(REG_IRQ_ENABLE, 32'h1, '1, "(IRQ_ENABLE across axi_rst_n)");
    case_wait();
    case_finish(0);
    note($sformatf("case dab: %0d steps checked across axi_rst_n", case_steps));

    core_reset_tests();
    reset_sweep();

    power_on();
    load_min_tables();
    diag_begin();
    go();
    push_diag_steps(4, 1);
    diag_finish(0, "restart after rst_n");
  endtask

  // =========================================================================
  // Run: swap
  // =========================================================================

  // Both banks hold the diagonal point. SWAP_STEP is read back to back from
  // the request on, so that some reads fall while the old bank's last
  // sub-interval is still in the lanes.
  task automatic swap_while_stepping();
    logic [31:0] previous;
    logic [31:0] requested;
    logic [31:0] value;
    logic [31:0] taken;
    logic [31:0] status;
    logic [31:0] steps;
    int          polls = 0;
    diag_begin();
    write_diag_point();
    reg_read(REG_SWAP_STEP, previous);
    go();
    push_diag_steps(12, 1);
    wait_samples(diag_sample0 + 2, 4000, "steps before the swap");
    reg_read(REG_STEP_COUNT, requested);
    ctrl_write(CTRL_RUN | CTRL_SWAP, OKAY, "(swap while stepping)");
    do begin
      reg_read(REG_SWAP_STEP, taken);
      if (++polls > 400) begin
        fail("SWAP_STEP unchanged 400 reads after a swap while stepping");
        break;
      end
    end while (taken == previous);
    read_status(status);
    if (status[ST_SWAP_PENDING])
      fail($sformatf("SWAP_STEP changed to %0d while the swap was pending", taken));
    reg_read(REG_SWAP_STEP, value);
    reg_read(REG_STEP_COUNT, steps);
    note($sformatf("swap while stepping: requested at step %0d, SWAP_STEP %0d, now at %0d", requested,
                   taken, steps));
    if (value !== taken || taken < requested + 1 || taken > steps)
      fail($sformatf("SWAP_STEP read %0d, then %0d, for a swap requested at step %0d, read back at %0d",
                     taken, value, requested, steps));
    diag_finish(0, "swap while stepping");
  endtask

  // Both banks hold the diagonal point, so the results do not depend on
  // when the swap lands.
  task automatic swap_while_stopping();
    logic [31:0] active0;
    logic [31:0] status;
    int          polls = 0;
    diag_begin();
    write_diag_point();
    read_status(active0);
    go();
    push_diag_steps(12, 1);
    wait_samples(diag_sample0 + 2, 4000, "steps before the swap");
    ctrl_write(CTRL_RUN | CTRL_SWAP, OKAY, "(swap while running)");
    ctrl_write(32'h0, OKAY, "(RUN cleared with the swap pending)");
    do begin
      read_status(status);
      if (++polls > 400) begin
        fail("swap still pending after RUN was cleared");
        break;
      end
    end while (status[ST_SWAP_PENDING] || status[ST_BUSY]);
    if (status[ST_ACTIVE_BANK] == active0[ST_ACTIVE_BANK] || status[ST_RUN])
      fail($sformatf("STATUS 0x%08h after a swap pending when RUN was cleared, from 0x%08h", status, active0));
    check_swap_step("swap pending while RUN was cleared");
    ctrl_write(CTRL_RUN, OKAY, "(RUN again)");
    diag_finish(0, "swap pending while RUN was cleared");
  endtask

  task automatic run_swap(bit paced);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] active0;
    logic [15:0] probe_addr;
    logic [31:0] probe_data;
    string       dir = {case_root, "swap/"};
    int          swap_base;
    int          k;
    int          trigger;
    int          polls;

    for (int i = 0; i < 8; i++) begin
      require_file($sformatf("%ssamples_%0d.hex", dir, i));
      require_file($sformatf("%sstates_%0d.hex", dir, i));
      require_file($sformatf("%sflags_%0d.hex", dir, i));
    end
    require_file({dir, "axi_b.hex"});
    require_file({dir, "swap_base.hex"});
    base_mem[0] = '1;
    $readmemh({dir, "swap_base.hex"}, base_mem);
    if (base_mem[0] != 32'd1) begin
      fail($sformatf("%sswap_base.hex: count 0x%0h, expected 1", dir, base_mem[0]));
      finish_bench();
    end
    swap_base = int'(base_mem[1]);

    bring_up();
    load_tables();
    case_begin("swap", 0);
    read_status(active0);

    // The first write of point A marks a word of the bank that goes back to shadow
    load_writes({dir, "axi.hex"});
    probe_addr = writes_mem[1][47:32];
    probe_data = writes_mem[1][31:0];
    if (!(probe_addr >= WIN_COEF && probe_addr < 16'h7000) && !(probe_addr >= WIN_EIGEN && probe_addr < WIN_EXP))
      fail($sformatf("first write of the swap point, 0x%04h, is not a shadow word", probe_addr));
    load_writes({dir, "axi_b.hex"});
    write_all("(swap point B)");
    for (int i = 0; i < 8; i++) load_flags($sformatf("%sflags_%0d.hex", dir, i), i == 0);

    case_go(paced);
    // Queued events land the swap at k = 0, and events in real time, with a
    // later request, at k > 0.
    trigger = paced ? swap_base + 2 : (swap_base > 0) ? swap_base - 1 : 0;
    wait_samples(base_sample + trigger, 4000 + 600 * trigger, "swap");
    ctrl_write(CTRL_RUN | CTRL_SWAP, OKAY, "(swap while running)");
    ctrl_write(CTRL_RUN | CTRL_SWAP, OKAY, "(swap again while pending)");
    reg_write(probe_addr, ~probe_data, SLVERR, "(shadow write while a swap is pending)");
    read_status(status);
    if (!status[ST_SWAP_PENDING])
      fail($sformatf("SWAP_PENDING clear right after a swap with steps in flight (STATUS 0x%08h)", status));
    polls = 0;
    do begin
      read_status(status);
      if (++polls > 400) begin
        fail("swap still pending after 400 polls");
        break;
      end
    end while (status[ST_SWAP_PENDING]);
    case_wait();

    reg_read(REG_SWAP_STEP, value);
    k = int'(value - base_step_reg) - swap_base;
    note($sformatf("swap took effect at step %0d (k = %0d), events %s", int'(value - base_step_reg), k,
                   feed_name));
    if (k < 0 || k > 7) begin
      fail($sformatf("SWAP_STEP %0d is outside steps %0d to %0d of the case", value, swap_base, swap_base + 7));
      k = 0;
    end
    load_samples($sformatf("%ssamples_%0d.hex", dir, k), case_steps);
    load_states($sformatf("%sstates_%0d.hex", dir, k), case_steps);
    load_flags($sformatf("%sflags_%0d.hex", dir, k), 1);
    case_finish(0);
    read_status(status);
    if (status[ST_ACTIVE_BANK] != active0[ST_ACTIVE_BANK] ^ 1'b1 || status[ST_SWAP_PENDING])
      fail($sformatf("STATUS 0x%08h after one swap from 0x%08h: a second SWAP while pending must do nothing",
                     status, active0));
    expect_read(probe_addr, probe_data, '1, "(shadow word refused while the swap was pending)");
    if (!paced) begin
      swap_while_stepping();
      swap_while_stopping();
    end
  endtask

  // =========================================================================
  // Run: modes
  // =========================================================================

  // Complex modes started away from rest approach -c, and each whole step
  // multiplies x + c by exp(sigma T) cos(omega T).
  task automatic diag_direction();
    logic [191:0] start;
    logic [31:0]  value;
    real          factor;
    real          expected;
    int           steps = 4;
    int           done  = got_sample.size() - diag_sample0;
    start = diag_state(done);
    for (int r = 0; r < 3; r++) start[32*r +: 32] = 32'h0;
    write_states(start);
    go();
    for (int s = 0; s < steps; s++) push_event(ev_end());
    finish(0, "complex modes away from rest");
    for (int r = 0; r < 6; r++) begin
      reg_read(REG_STATE0 + 16'(4 * r), value);
      if (r < 3) begin
        factor   = $exp(-0.5) * $cos(2.0 * 3.14159265358979 * real'(DIAG_OMEGA[r]) / 262144.0);
        expected = real'(DIAG_REST[r]) * (1.0 - factor ** steps);
        if (absr(real'($signed(value)) - expected) > 1.0e-3 * absr(real'(DIAG_REST[r])))
          fail($sformatf("complex mode %0d from zero: state %0d after %0d steps, expected about %0.0f",
                         r, $signed(value), steps, expected));
      end else if (value !== start[32*r +: 32] + 32'(65536 * steps)) begin
        fail($sformatf("real mode %0d: state 0x%08h, expected 0x%08h", r, value,
                       start[32*r +: 32] + 32'(65536 * steps)));
      end
    end
  endtask

  // Switch mode 3 holds modes 0 to 2 (sigma, omega and c zero) and gives the
  // real modes 3 to 5 a gain of +1, -1 and -1. Their states start near the
  // ends of the range and saturate in the first step. The first sum of
  // state 5 lands less than 2^15 below -2^31, so the state saturates while
  // the sum that rounds its sample does not.
  localparam int          SAT_GAIN [3] = '{1, -1, -1};
  localparam logic [31:0] SAT_START[3] = '{32'h7FFF_D8EF, 32'h8000_2710, 32'h8000_9C40};

  function automatic logic [191:0] sat_step(logic [191:0] states);
    longint value;
    for (int r = 3; r < 6; r++) begin
      value = longint'($signed(states[32*r +: 32])) + 64'sd65536 * SAT_GAIN[r - 3];
      if (value > 64'sd2147483647)  value = 64'sd2147483647;
      if (value < -64'sd2147483648) value = -64'sd2147483648;
      states[32*r +: 32] = 32'(value);
    end
    return states;
  endfunction

  task automatic diag_saturation();
    logic [191:0] states;
    logic [95:0]  expected;
    int           steps = 4;
    for (int row = 0; row < 6; row++)
      for (int entry = 0; entry < 13; entry++)
        reg_write(coef_addr(row, 3, entry), diag_coef(row, entry), OKAY, "(saturation mode)");
    for (int k = 0; k < 6; k++) begin
      reg_write(eigen_addr(3, k, 0), (k < 3) ? 32'h0 : {16'(SAT_GAIN[k - 3]), 16'h0}, OKAY,
                "(saturation mode)");
      reg_write(eigen_addr(3, k, 1), 32'h0, OKAY, "(saturation mode)");
      reg_write(eigen_addr(3, 8 + k, 0), (k < 3) ? 32'h0 : {7'b0, 1'b1, 8'd16, 8'h00, 8'h00}, OKAY,
                "(saturation mode)");
      reg_write(eigen_addr(3, 8 + k, 1), 32'h0, OKAY, "(saturation mode)");
    end
    swap_in();

    for (int r = 0; r < 3; r++) states[32*r +: 32] = DIAG_REST[r];
    for (int r = 3; r < 6; r++) states[32*r +: 32] = SAT_START[r - 3];
    write_states(states);
    go();
    push_event(ev_edge(0, 3));
    for (int s = 0; s < steps; s++) push_event(ev_end());
    // Each step is one state write; a state it leaves at an end is flagged
    begin
      logic [191:0] after = states;
      for (int s = 0; s < steps; s++) begin
        after = sat_step(after);
        for (int r = 0; r < 6; r++)
          if (after[32*r +: 32] == 32'h7FFF_FFFF || after[32*r +: 32] == 32'h8000_0000) sat_expected[r] = 1'b1;
      end
    end
    finish(0, "saturation");

    for (int s = 0; s < steps && base_sample + s < got_sample.size(); s++) begin
      states   = sat_step(states);
      expected = sample_from_states(states);
      if (got_sample[base_sample + s] !== expected)
        fail($sformatf("saturation step %0d: sample %h, expected %h", s, got_sample[base_sample + s],
                       expected));
    end
    check_states(states, "saturation final state");
  endtask

  task automatic run_modes();
    bring_up();
    load_tables();
    case_full("slow");
    case_full("startup");
    case_full("zero");
    case_full("fastest");
    case_full("beyond");
    case_full("rotation");
    diag_begin(1);
    go();
    push_diag_steps(6, 0);
    diag_finish(0, "complex modes at rest");

    // Real sub-intervals of modes 3 to 5 alternate with complex ones
    go();
    push_diag_steps(16, 3);
    diag_finish(0, "real and held modes in turn");
    diag_direction();
    diag_saturation();

    // Last, since its operating point rewrites the exponential table
    case_full("table");
  endtask

  // =========================================================================
  // Run: lossless
  // =========================================================================

  task automatic run_lossless();
    bring_up();
    load_tables();
    case_full("lossless");
    case_full("resonant");
    osc_run(400);
  endtask

  // =========================================================================
  // Run: edges
  // =========================================================================

  task automatic run_edges();
    logic [31:0] status;
    int          full_run = 0;
    int          waited   = 0;
    int          taken;
    bring_up();
    load_tables();
    case_full("edges");
    if (!model_order_err) note("the edges case has no edge out of order");

    // Edge patterns on the diagonal point
    diag_begin();
    go();
    push_diag_steps(30, 1);
    diag_finish(0, "edge patterns");
    if (!model_order_err) fail("edge patterns held no edge out of order");

    // Sample held back until the solver stalls and the edge FIFO fills. The
    // sub-intervals before the last of the next step still run, so the
    // stall comes about two steps after the first sample.
    diag_begin();
    go();
    sample_ready_ctl = 0;
    push_diag_steps(10, 2);
    do begin
      clk_wait(40);
      read_status(status);
      if (++waited > 200) begin
        fail($sformatf("no SAMPLE_STALL with the sample held back (STATUS 0x%08h)", status));
        break;
      end
    end while (!status[ST_SAMPLE_STALL]);
    waited = 0;
    while (full_run < 16) begin
      @(negedge clk);
      #(2.0 * settle_ns);
      full_run = (edge_valid && !edge_ready) ? full_run + 1 : 0;
      if (++waited > 5000) begin
        fail("edge_ready never dropped with the solver stalled");
        break;
      end
    end
    read_status(status);
    if (status[19:16] != 4'd8 || !status[ST_SAMPLE_STALL] || !status[ST_RUN])
      fail($sformatf("STATUS 0x%08h with the solver stalled: expected FIFO level 8, SAMPLE_STALL, RUN",
                     status));
    taken = edges_taken;
    clk_wait(300);
    if (got_sample.size() != diag_sample0) fail("sample taken while sample_ready was low");
    if (edges_taken != taken) fail("edge taken while the solver stalled with the FIFO full");
    if (!sample_valid) fail("no sample offered while the solver stalls");
    sample_ready_ctl = 1;
    diag_finish(1, "edge FIFO full");
  endtask

  // =========================================================================
  // Run: power
  // =========================================================================

  // Takes the held sample and the zero sample that follows it, and nothing more
  task automatic take_after_isolation(logic [95:0] held, bit has_held, string what);
    int first = got_sample.size();
    sample_ready_ctl = 1;
    clk_wait(300);
    if (got_sample.size() != first + (has_held ? 2 : 1)) begin
      fail($sformatf("%s: %0d samples after isolation, expected %0d", what, got_sample.size() - first,
                     has_held ? 2 : 1));
      return;
    end
    if (has_held && got_sample[first] !== held)
      fail($sformatf("%s: first sample %h, expected the held %h", what, got_sample[first], held));
    if (got_sample[first + (has_held ? 1 : 0)] !== '0)
      fail($sformatf("%s: sample %h after isolation, expected zero", what, got_sample[first + (has_held ? 1 : 0)]));
    if (sample_valid) fail($sformatf("%s: sample_valid high after the zero sample", what));
  endtask

  task automatic hold_sample(output logic [95:0] held);
    go();
    push_diag_steps(5, 0);
    wait_samples(diag_sample0 + 2, 4000, "steps before standby");
    sample_ready_ctl = 0;
    clk_wait(400);
    held = sample_data;
    if (!sample_valid) fail("no sample offered with sample_ready low");
    if (held !== sample_from_states(diag_state(3)))
      fail($sformatf("held sample %h, expected %h", held, sample_from_states(diag_state(3))));
    if (!edge_ready) fail("edge FIFO full before power-down; the clamp order cannot be measured");
  endtask

  task automatic run_power();
    logic [31:0] status;
    logic [95:0] held;
    longint      dropped;
    longint      rise;
    int          first;
    int          waited;

    reset_both();
    power_on(1);
    load_min_tables();
    diag_begin();
    reg_write(REG_IRQ_ENABLE, 32'h1, OKAY, "(IRQ_ENABLE)");

    // Standby entry with a sample held on the port
    hold_sample(held);
    power_on_requested = 0;
    reg_write(REG_POWER_CTRL, 32'h0, OKAY, "(standby)");
    waited = 0;
    while (rail_req) begin
      @(negedge clk);
      if (++waited > 200) begin
        fail("rail_req still high after standby entry");
        break;
      end
    end
    clk_wait(2);
    if (rail_req_fall_cycle - edge_ready_fall_cycle != 3)
      fail($sformatf("rail_req dropped %0d cycles after the edge port closed, expected 3",
                     rail_req_fall_cycle - edge_ready_fall_cycle));
    clk_wait(200);
    if (!sample_valid || sample_data !== held) fail("held sample lost in standby");
    expect_read(REG_POWER_STATUS, {24'h0, 1'b0, 1'b1, 1'b1, 2'b00, PWR_OFF}, 32'h0000_00E7, "(standby)");
    expect_read(REG_FAULT, 32'h0, 32'h1, "(no fault on an ordered power-down)");
    reg_read(REG_STATUS, status, SLVERR, "(solver in standby)");
    take_after_isolation(held, 1, "standby entry");

    // Standby exit
    power_on(1);
    read_status(status);
    if (status[ST_TABLES_VALID] || status[ST_RUN])
      fail($sformatf("STATUS 0x%08h after standby exit: tables must be invalid", status));
    ctrl_write(CTRL_RUN, SLVERR, "(RUN with TABLES_VALID clear)");
    first = got_sample.size();
    clk_wait(50);
    if (got_sample.size() != first || sample_valid) fail("sample offered after standby exit");

    // Standby entry with nothing held
    load_min_tables();
    diag_begin();
    go();
    push_diag_steps(2, 1);
    wait_samples(diag_sample0 + 2, 4000, "steps before standby");
    diag_check_samples(0, 2);
    clk_wait(50);
    first = got_sample.size();
    power_off();
    clk_wait(100);
    if (got_sample.size() != first + 1 || got_sample[got_sample.size() - 1] !== '0)
      fail($sformatf("%0d samples after standby entry with none held, expected one zero sample",
                     got_sample.size() - first));

    // Quick off and on. The hook holds rail_good up past the two writes, as
    // a slowly discharging rail would, and rail_req must wait for it to fall.
    power_on();
    rail_glitch = 1;
    power_on_requested = 0;
    reg_write(REG_POWER_CTRL, 32'h0, OKAY, "(quick off)");
    power_on_requested = 1;
    reg_write(REG_POWER_CTRL, 32'h1, OKAY, "(quick on)");
    clk_wait(100);
    if (rail_req) fail("rail_req high again while rail_good never fell");
    rail_glitch = 0;
    power_on(1);
    if (rail_req_rise_cycle <= rail_good_fall_cycle)
      fail("rail_req rose again before rail_good fell");
    expect_read(REG_FAULT, 32'h0, 32'h1, "(quick off and on)");

    // High glitch on rail_good during the ramp wait
    power_off();
    wait_rail_good(0, 200);
    clk_wait(10);
    power_on_requested = 1;
    reg_write(REG_POWER_CTRL, 32'h1, OKAY, "(power-up with a glitch)");
    waited = 0;
    while (!rail_req && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    clk_wait(4);
    rail_glitch = 1;
    clk_wait(20);
    rail_glitch = 0;
    wait_rail_good(1, 200);
    rise = cycle;
    while (cycle < rise + 50) @(negedge clk);
    reg_read(REG_POWER_STATUS, status);
    if (status[2:0] != PWR_RAMP || !status[PS_ISO])
      fail($sformatf("POWER_STATUS 0x%08h 50 cycles after rail_good rose behind a glitch: the wait must restart",
                     status));
    power_on(1);
    expect_read(REG_FAULT, 32'h0, 32'h1, "(glitch during the ramp)");

    // Low glitch on rail_good during the ramp wait
    power_off();
    wait_rail_good(0, 200);
    clk_wait(10);
    power_on_requested = 1;
    reg_write(REG_POWER_CTRL, 32'h1, OKAY, "(power-up with a drop)");
    wait_rail_good(1, 200);
    clk_wait(30);
    rail_drop = 1;
    clk_wait(4);
    rail_drop = 0;
    rise = cycle;
    while (cycle < rise + 50) @(negedge clk);
    reg_read(REG_POWER_STATUS, status);
    if (status[2:0] != PWR_RAMP || !status[PS_ISO])
      fail($sformatf("POWER_STATUS 0x%08h 50 cycles after rail_good dropped in the ramp wait", status));
    power_on(1);
    expect_read(REG_FAULT, 32'h0, 32'h1, "(drop during the ramp)");

    // Rail lost while stepping, with a sample held on the port
    load_min_tables();
    diag_begin();
    hold_sample(held);
    fault_irq_allowed = 1;
    @(negedge clk);
    #(1.7 * settle_ns);
    rail_drop = 1;
    dropped   = cycle;
    waited = 0;
    while (rail_req) begin
      @(negedge clk);
      if (++waited > 20) begin
        fail("rail_req still high 20 cycles after rail_good fell");
        break;
      end
    end
    clk_wait(2);
    power_on_requested = 0;
    run_flag = 0;
    if (rail_req_fall_cycle - dropped > 5)
      fail($sformatf("rail_req dropped %0d cycles after rail_good fell", rail_req_fall_cycle - dropped));
    if (rail_req_fall_cycle - edge_ready_fall_cycle < 0 || rail_req_fall_cycle - edge_ready_fall_cycle > 1)
      fail($sformatf("on rail loss rail_req dropped %0d cycles after the edge port closed, expected 0 or 1",
                     rail_req_fall_cycle - edge_ready_fall_cycle));
    clk_wait(6);
    if (!fault_irq) fail("fault_irq low after rail loss with IRQ_ENABLE set");
    clk_wait(100);
    if (!sample_valid || sample_data !== held) fail("held sample lost on rail loss");
    expect_read(REG_FAULT, 32'h1, 32'h1, "(RAIL_LOST)");
    expect_read(REG_POWER_CTRL, 32'h0, 32'h1, "(ON cleared by rail loss)");
    expect_read(REG_POWER_STATUS, {24'h0, 1'b0, 1'b1, 1'b1, 5'h0}, 32'h0000_00E0, "(rail lost)");
    reg_read(REG_STATUS, status, SLVERR, "(solver after rail loss)");
    take_after_isolation(held, 1, "rail loss");
    reg_write(REG_IRQ_ENABLE, 32'h0, OKAY, "(IRQ_ENABLE off)");
    clk_wait(4);
    if (fault_irq) fail("fault_irq high with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h1, OKAY, "(IRQ_ENABLE on)");
    clk_wait(4);
    if (!fault_irq) fail("fault_irq low with RAIL_LOST and IRQ_ENABLE set");
    reg_write(REG_FAULT, 32'h1, OKAY, "(clear RAIL_LOST)");
    clk_wait(4);
    if (fault_irq) fail("fault_irq high after RAIL_LOST was cleared");
    expect_read(REG_FAULT, 32'h0, 32'h1, "(RAIL_LOST cleared)");
    fault_irq_allowed = 0;
    rail_drop = 0;

    // Power-up with edge_valid held high by the neighbour
    clk_wait(50);
    push_event(ev_end());
    first = edges_taken;
    power_on(1);
    load_min_tables();
    diag_begin();
    if (edges_taken != first || !edge_valid) fail("edge taken before RUN after power-up");
    expect_read(REG_STATUS, 32'h0, 32'h000F_0000, "(edge FIFO empty before RUN)");
    go();
    diag_finish(0, "edge held through power-up");
    if (edges_taken != first + 1)
      fail($sformatf("edge held through power-up taken %0d times", edges_taken - first));

    // A sample held through standby and the next power-up is still followed
    // by the zero sample, and then by every new sample
    diag_begin();
    hold_sample(held);
    power_off();
    power_on();
    if (!sample_valid || sample_data !== held) fail("held sample lost across standby and power-up");
    load_min_tables();
    diag_begin();
    go();
    push_diag_steps(4, 1);
    clk_wait(800);
    first = got_sample.size();
    sample_ready_ctl = 1;
    wait_samples(first + 6, 4000, "held sample after power-up");
    if (got_sample.size() >= first + 6) begin
      if (got_sample[first] !== held || got_sample[first + 1] !== '0)
        fail($sformatf("after power-up with a sample held: %h then %h, expected the held %h then zero",
                       got_sample[first], got_sample[first + 1], held));
      for (int i = 0; i < 4; i++)
        if (got_sample[first + 2 + i] !== sample_from_states(diag_state(i + 1)))
          fail($sformatf("after power-up with a sample held: step %0d sample %h, expected %h", i,
                         got_sample[first + 2 + i], sample_from_states(diag_state(i + 1))));
    end
    ctrl_write(32'h0, OKAY, "(stop)");
    wait_idle();
    check_states(diag_state(4), "after power-up with a sample held");
    power_off();
  endtask

  // =========================================================================
  // Run: bist
  // =========================================================================

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] value;
    longint      started;
    longint      done_at;
    int          polls = 0;

    bring_up();
    load_min_tables();

    // Refused while stepping
    go();
    for (int s = 0; s < 200; s++) push_event(ev_end());
    wait_samples(base_sample + 2, 4000, "steps before BIST");
    ctrl_write(CTRL_RUN | CTRL_BIST, SLVERR, "(BIST_START while RUN)");
    ctrl_write(CTRL_BIST, SLVERR, "(BIST_START with a sub-interval in flight)");
    read_status(status);
    if (!status[ST_RUN] || status[ST_BIST_BUSY] || status[ST_BIST_DONE])
      fail($sformatf("STATUS 0x%08h after refused BIST starts: RUN must stay, BIST must not start", status));
    edge_flush();
    do begin
      read_status(status);
      if (++polls > 400) begin
        fail("edge FIFO did not drain");
        break;
      end
    end while (status[19:16] != 4'd0 || status[ST_BUSY]);
    ctrl_write(32'h0, OKAY, "(stop)");
    wait_idle();

    // The steps above read coefficient banks that nothing has loaded, so
    // their states, and any flag that they set, are not predicted.
    reg_write(REG_STATUS, SAT_BITS, OKAY, "(clear SATURATED after the steps on unloaded banks)");
    sat_expected = '0;

    // BIST over all macros
    mark_macros();
    ctrl_write(CTRL_BIST, OKAY, "(BIST_START)");
    started = cycle;
    read_status(status);
    if (!status[ST_BIST_BUSY]) fail($sformatf("STATUS 0x%08h right after BIST_START", status));
    ctrl_write(32'h0, SLVERR, "(CTRL while BIST runs)");
    ctrl_write(CTRL_BIST, SLVERR, "(BIST_START while BIST runs)");
    reg_read(WIN_EXP, value, SLVERR, "(exponential table while BIST runs)");
    reg_write(WIN_SINCOS, 32'h1, SLVERR, "(sine-cosine table while BIST runs)");
    reg_write(coef_addr(2, 3, 4), 32'h1, SLVERR, "(coefficient shadow while BIST runs)");
    reg_read(eigen_addr(1, 2, 1), value, SLVERR, "(eigen shadow while BIST runs)");

    // The count runs from the start's response to the response of the first
    // read that sees BIST_DONE, so it can only exceed the engine's time, by
    // the two access latencies and at most one poll.
    polls = 0;
    while (cycle < started + BIST_CYCLES - 300) @(negedge clk);
    do begin
      read_status(status);
      if (++polls > 400) begin
        fail("BIST_DONE not set");
        break;
      end
    end while (!status[ST_BIST_DONE]);
    done_at = cycle;
    note($sformatf("BIST done %0d cycles after the BIST_START response", done_at - started));
    if (done_at - started < BIST_CYCLES || done_at - started > BIST_CYCLES + BIST_SLACK)
      fail($sformatf("BIST done %0d cycles after BIST_START, expected %0d to %0d", done_at - started,
                     BIST_CYCLES, BIST_CYCLES + BIST_SLACK));
    if (status[ST_BIST_BUSY] || status[ST_BIST_FAIL] || status[ST_TABLES_VALID])
      fail($sformatf("STATUS 0x%08h after BIST: expected BIST_DONE alone, TABLES_VALID clear", status));
    expect_read(REG_BIST_RESULT, 32'h0, 32'h0000_FFFF, "(BIST_RESULT)");
    check_march_counts();
    ctrl_write(CTRL_RUN, SLVERR, "(RUN after BIST)");

    // Both banks work after BIST
    load_min_tables();
    for (int bank = 0; bank < 2; bank++) begin
      diag_begin();
      go();
      push_diag_steps(3, 1);
      diag_finish(0, $sformatf("bank %0d after BIST", bank));
    end
  endtask

  // =========================================================================
  // Run: saturation (release 1.3)
  // =========================================================================

  // The saturation case runs uncoupled real modes that the model clamps at
  // both ends, lands exactly on both ends, holds at an end and walks off an
  // end again. Its step 0 is one whole sub-interval of switch mode 0 that
  // leaves a state of each row of lanes at an end; the probes below repeat
  // it to place host accesses around both state writes.
  localparam int SAT_LEAD_MAX = 400;

  logic [191:0] sat_init   = '0;
  logic [191:0] sat_after  = '0;
  logic [5:0]   sat_first  = '0;
  int           sat_row_a  = -1;
  int           sat_row_b  = -1;
  int           sat_offset = 0;
  bit           sat_offset_known = 0;
  int           sat_lead_a = 0;

  // Step 0's changed states back at their start, and the flags cleared
  task automatic sat_restart();
    for (int i = 0; i < 6; i++)
      if (sat_after[32*i +: 32] !== sat_init[32*i +: 32])
        reg_write(REG_STATE0 + 16'(4 * i), sat_init[32*i +: 32], OKAY, "(state at the start of step 0)");
    reg_write(REG_STATUS, SAT_BITS, OKAY, "(clear SATURATED)");
    sat_expected = '0;
  endtask

  // Events queued by placed_access, and the handshakes that it saw
  logic [31:0] placed_events[$];
  longint      placed_event_hs = 0;
  longint      placed_hs       = 0;
  longint      early_hs        = 0;

  // Queues placed_events so that the first one meets the edge port advance
  // cycles before a host access is offered on AXI, and makes the access.
  // d counts the cycles from that event's handshake to the access's AXI
  // handshake, after which the clk side takes the access at a fixed latency
  // (specification, section 6.2). An early CTRL write, where asked for, is
  // made once the first event is taken and ends before the access starts.
  task automatic placed_access(bit is_write, logic [15:0] addr, logic [31:0] data, int advance,
                               output logic [31:0] value, input bit early = 0,
                               input logic [31:0] early_value = '0);
    longint     launch;
    longint     offer;
    logic [1:0] resp;
    int         target;
    int         hs_base = edge_hs_count;
    int         d;
    axi_tick();
    #(2.0 * settle_ns);
    launch = cycle + 2 * (SAT_LEAD_MAX / 2 + 2);
    offer  = cycle + 2 * (SAT_LEAD_MAX / 2 + 1);
    foreach (placed_events[i]) push_event(placed_events[i], launch - advance);
    while (cycle < offer) begin
      axi_tick();
      if (early && edge_hs_count > hs_base) begin
        early  = 0;
        target = b_count + 1;
        start_write(REG_CTRL, early_value);
        wait_b(target, resp);
        early_hs = (aw_hs_cycle > w_hs_cycle) ? aw_hs_cycle : w_hs_cycle;
        if (resp !== OKAY) fail($sformatf("early CTRL write 0x%08h: %s", early_value, resp_name(resp)));
        if (cycle >= offer) fail($sformatf("early CTRL write at advance %0d still open when the access is due", advance));
      end
    end
    #(2.0 * settle_ns);
    if (early) fail($sformatf("no event taken before the access at advance %0d", advance));
    if (is_write) begin
      target = b_count + 1;
      start_write(addr, data);
      wait_b(target, resp);
      placed_hs = (aw_hs_cycle > w_hs_cycle) ? aw_hs_cycle : w_hs_cycle;
    end else begin
      target = r_count + 1;
      start_read(addr);
      wait_r(target, value, resp);
      placed_hs = ar_hs_cycle;
    end
    if (!edge_hs_at.exists(hs_base)) begin
      fail($sformatf("access at advance %0d made before the first event was taken", advance));
      return;
    end
    placed_event_hs = edge_hs_at[hs_base];
    d = int'(placed_hs - placed_event_hs);
    if (resp !== OKAY) fail($sformatf("probe %s 0x%04h at advance %0d: %s", is_write ? "write" : "read", addr, advance,
                                      resp_name(resp)));
    if (!sat_offset_known) begin
      sat_offset       = d - advance;
      sat_offset_known = 1;
    end else if (d - advance != sat_offset) begin
      fail($sformatf("probe at advance %0d: %0d cycles from the event to the access, expected %0d", advance, d,
                     advance + sat_offset));
    end
  endtask

  // One run of step 0 with one host access placed by advance. value is the
  // read data or, for a write, STATUS once the step is done.
  task automatic sat_probe(bit is_write, logic [15:0] addr, logic [31:0] data, int advance,
                           output logic [31:0] value);
    int first = got_sample.size();
    ctrl_write(CTRL_RUN, OKAY, "(RUN for a probe)");
    placed_events = '{ev_end()};
    placed_access(is_write, addr, data, advance, value);
    wait_samples(first + 1, 2000, "probe step");
    ctrl_write(32'h0, OKAY, "(stop after a probe)");
    wait_idle();
    if (is_write) read_status(value);
  endtask

  // Whether a read of STATE<row> at advance returns the state after step 0
  task automatic sat_state_probe(int row, int advance, output bit is_new);
    logic [31:0] value;
    sat_probe(0, REG_STATE0 + 16'(4 * row), '0, advance, value);
    sat_restart();
    is_new = (value === sat_after[32*row +: 32]);
    if (!is_new && value !== sat_init[32*row +: 32])
      fail($sformatf("STATE%0d read during step 0 at advance %0d: 0x%08h, neither 0x%08h nor 0x%08h", row, advance, value,
                     sat_init[32*row +: 32], sat_after[32*row +: 32]));
  endtask

  // The least advance at which a read of STATE<row> returns the state after
  // step 0, so a read placed by it acts in W + 1.
  task automatic sat_find_lead(int row, output int lead);
    int lo = 0;
    int hi = SAT_LEAD_MAX;
    int mid;
    bit is_new;
    sat_state_probe(row, lo, is_new);
    if (is_new) fail("STATE read at advance 0 already new: the probes cannot find the state write");
    sat_state_probe(row, hi, is_new);
    if (!is_new) fail($sformatf("STATE%0d still old %0d cycles after the event", row, hi));
    while (hi - lo > 1) begin
      mid = (lo + hi) / 2;
      sat_state_probe(row, mid, is_new);
      if (is_new) hi = mid;
      else        lo = mid;
    end
    lead = hi;
  endtask

  // Finds the state write cycles W of both rows of lanes from reads of a
  // state of each (new from a read acting in W + 1 on), then sweeps reads of
  // STATUS and clearing writes over the cycles around both: a read sees a
  // flag from a read acting in W + 2, and a clearing write taking effect at
  // the end of W + 1, with the set, leaves the flag set.
  task automatic sat_sweeps();
    int          lead_a;
    int          lead_b;
    bit          is_new;
    logic [31:0] value;
    logic [5:0]  group_a = sat_first & 6'h07;
    logic [5:0]  group_b = sat_first & 6'h38;
    logic [5:0]  expected;

    sat_find_lead(sat_row_a, lead_a);
    lead_b = lead_a + ((LANES == 6) ? 0 : 12);
    sat_lead_a = lead_a;
    note($sformatf("state write of rows 0 to 2 seen at advance %0d, %0d cycles from the event's handshake to the read's",
                   lead_a, lead_a + sat_offset));
    sat_state_probe(sat_row_b, lead_b - 1, is_new);
    if (is_new) fail($sformatf("STATE%0d new at advance %0d, before the second row's state write", sat_row_b, lead_b - 1));
    sat_state_probe(sat_row_b, lead_b, is_new);
    if (!is_new) fail($sformatf("STATE%0d old at advance %0d: rows 3 to 5 are not written %0d cycles after rows 0 to 2",
                                sat_row_b, lead_b, lead_b - lead_a));

    for (int advance = lead_a - 2; advance <= lead_b + 3; advance++) begin
      sat_probe(0, REG_STATUS, '0, advance, value);
      expected = ((advance >= lead_a + 1) ? group_a : 6'h0) | ((advance >= lead_b + 1) ? group_b : 6'h0);
      check_sat(value, expected, $sformatf("STATUS read acting %0d cycles after the first state write, %0d after the second",
                                           advance - lead_a + 1, advance - lead_b + 1));
      sat_restart();
    end
    for (int advance = lead_a - 2; advance <= lead_b + 3; advance++) begin
      sat_probe(1, REG_STATUS, SAT_BITS, advance, value);
      expected = ((advance <= lead_a) ? group_a : 6'h0) | ((advance <= lead_b) ? group_b : 6'h0);
      check_sat(value, expected, $sformatf("clearing write acting %0d cycles after the first state write, %0d after the second",
                                           advance - lead_a + 1, advance - lead_b + 1));
      sat_restart();
    end
  endtask

  // Every sub-interval of the case run alone, with STATUS checked against
  // the model once its states are written and a pattern of clearing writes
  // between sub-intervals
  task automatic sat_stepwise();
    logic [31:0] status;
    logic [31:0] count;
    logic [5:0]  mask;
    logic [5:0]  flags;
    int          n = 0;
    int          subs_before;
    int          polls;
    go();
    for (int i = 1; i <= case_events; i++) begin
      subs_before = model_subs;
      push_event(events_mem[i]);
      wait_edges_sent(2000);
      if (model_subs == subs_before) continue;
      n++;
      flags = flags_mem[n][5:0];
      polls = 0;
      forever begin
        read_status(status);
        sat_checks++;
        if ((status[15:10] & sat_expected) !== sat_expected || (status[15:10] & ~(sat_expected | flags)) !== 6'h0)
          fail($sformatf("saturation sub-interval %0d in flight: SATURATED5..0 %06b, expected %06b, and %06b at most",
                         n - 1, status[15:10], sat_expected, sat_expected | flags));
        if (!status[ST_BUSY] && status[19:16] == 4'd0) begin
          reg_read(REG_SUB_COUNT, count);
          if (count - base_sub_reg == 32'(n)) break;
        end
        if (++polls > 100) begin
          fail($sformatf("saturation sub-interval %0d not done after %0d polls", n - 1, polls));
          break;
        end
      end
      read_status(status);
      check_sat(status, sat_expected | flags, $sformatf("saturation: after the state writes of sub-interval %0d", n - 1));
      sat_expected = sat_expected | flags;
      case (n % 4)
        0:       mask = 6'h00;
        1:       mask = 6'h3F;
        2:       mask = 6'(1 << (n % 6));
        default: mask = 6'h38;
      endcase
      if (mask != 6'h00) begin
        reg_write(REG_STATUS, 32'(mask) << ST_SATURATED, OKAY, "(clear some SATURATED bits)");
        sat_expected = sat_expected & ~mask;
        read_status(status);
        check_sat(status, sat_expected, $sformatf("saturation: after clearing %06b", mask));
      end
    end
    if (n != sat_subs) fail($sformatf("saturation: %0d sub-intervals run, the flags file holds %0d", n, sat_subs));
    finish(0, case_name);
    check_case_samples();
    check_states(states_mem[case_steps], {case_name, " final state"});
  endtask

  // Host writes of every STATE register at an end of the range set no flag
  task automatic sat_host_writes(string what);
    logic [191:0] ends;
    logic [31:0]  status;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 6; i++) ends[32*i +: 32] = ((i + pass) % 2 == 0) ? 32'h7FFF_FFFF : 32'h8000_0000;
      write_states(ends);
      read_status(status);
      check_sat(status, sat_expected, $sformatf("%s: host writes of STATE0..5 at the ends", what));
    end
    ctrl_write(SAT_BITS, OKAY, "(CTRL with bits 15:10 set)");
    read_status(status);
    check_sat(status, sat_expected, $sformatf("%s: a CTRL write with bits 15:10 set", what));
  endtask

  // Switch mode 0 of the case's operating point, into the shadow bank
  task automatic sat_mode0_point();
    logic [15:0] addr;
    for (int i = 1; i <= case_writes; i++) begin
      addr = writes_mem[i][47:32];
      if ((addr >= WIN_COEF && addr[10:6] == 5'd0) || (addr < WIN_EXP && addr[11:7] == 5'd0))
        reg_write(addr, writes_mem[i][31:0], OKAY, "(saturation point, mode 0)");
    end
  endtask

  // After a power-up: tables, mode 0 of the point and the start of step 0
  task automatic sat_reload();
    load_min_tables();
    sat_mode0_point();
    swap_in();
    write_states(sat_init);
  endtask

  // rst_n alone while step 0 runs, cut with a STATUS read in flight, and
  // another STATUS read waiting on AXI, which is taken in the first cycle
  // after rst_n ends and refused, since the solver is off. The first
  // access after the next power-up reads STATUS: no flag survives.
  task automatic sat_core_reset(int advance);
    logic [31:0] value;
    logic [1:0]  resp;
    int          target;
    longint      launch;
    ctrl_write(CTRL_RUN, OKAY, "(RUN before a core reset)");
    axi_tick();
    #(2.0 * settle_ns);
    launch = cycle + 2 * (SAT_LEAD_MAX / 2 + 2);
    push_event(ev_end(), launch - advance);
    repeat (SAT_LEAD_MAX / 2 + 1) axi_tick();
    #(2.0 * settle_ns);
    cut_by_core_reset(0, REG_STATUS, 32'h0, "STATUS read");
    clk_wait(2);
    edge_flush();
    target = r_count + 1;
    start_read(REG_STATUS);
    clk_wait(10);
    @(negedge clk);
    #(1.5 * settle_ns);
    rst_n = 1'b1;
    wait_r(target, value, resp);
    if (resp !== SLVERR || value !== 32'h0)
      fail($sformatf("STATUS read taken in the first cycle after rst_n (advance %0d): %s 0x%08h, expected SLVERR 0",
                     advance, resp_name(resp), value));
    clk_wait(4);
    power_on();
    read_status(value);
    check_sat(value, 6'h0, $sformatf("first access after a core reset in step 0 at advance %0d", advance));
    check_states('0, "after a core reset");
    sat_reload();
  endtask

  // An ordered power-down, and a power-up with addr read back to back from
  // shortly before the solver leaves reset and isolation. Every read is
  // refused until then. The load switch's hook holds rail_good low past the
  // rail's rise and lets it rise a cycle later for each k, and the reads
  // start a cycle later for every second k, so that over twelve power-ups
  // the first read taken meets the first cycle in which the solver takes
  // accesses. value is the data of the first read taken.
  task automatic first_read_after_power_up(int k, logic [15:0] addr, output logic [31:0] value,
                                           inout longint refused_last, inout longint taken_first);
    logic [1:0] resp;
    longint     rose;
    int         polls;
    power_off();
    wait_rail_good(0, 400);
    clk_wait(4);
    rail_drop = 1;
    power_on_requested = 1;
    reg_write(REG_POWER_CTRL, 32'h1, OKAY, "(POWER_CTRL.ON)");
    clk_wait(60 + k);
    #(1.7 * settle_ns);
    rail_drop = 0;
    wait_rail_good(1, 400);
    rose = cycle;
    while (cycle < rose + RAMP_CYCLES - 12 + k / 2) @(negedge clk);
    polls = 0;
    forever begin
      axi_read(addr, value, resp);
      if (resp === OKAY) break;
      if (resp !== SLVERR) fail($sformatf("read of 0x%04h during power-up: %s", addr, resp_name(resp)));
      if (ar_hs_cycle - rose > refused_last) refused_last = ar_hs_cycle - rose;
      if (++polls > 100) begin
        fail($sformatf("reads of 0x%04h still refused 100 reads into the power-up", addr));
        break;
      end
    end
    if (polls == 0) fail($sformatf("power-up %0d: the first read of 0x%04h was already taken; start earlier", k, addr));
    if (taken_first < 0 || ar_hs_cycle - rose < taken_first) taken_first = ar_hs_cycle - rose;
  endtask

  // Flags set by step 0 before every power-down, and the first STATUS read
  // taken after the power-up reads no flag.
  task automatic sat_power_cycles();
    logic [31:0] value;
    longint      refused_last = 0;
    longint      taken_first  = -1;
    for (int k = 0; k < 12; k++) begin
      ctrl_write(CTRL_RUN, OKAY, "(RUN for step 0)");
      push_event(ev_end());
      wait_samples(got_sample.size() + 1, 2000, "step 0 before a power-down");
      ctrl_write(32'h0, OKAY, "(stop)");
      wait_idle();
      sat_expected = sat_first;
      expect_read(REG_STATUS, {16'h0, sat_expected, 10'h0}, SAT_BITS, "(SATURATED before the rail is turned off)");
      first_read_after_power_up(k, REG_STATUS, value, refused_last, taken_first);
      check_sat(value, 6'h0, $sformatf("first STATUS read taken after power-up %0d", k));
      power_on();
      sat_reload();
    end
    note($sformatf("power-ups: STATUS reads refused up to %0d cycles after rail_good rose, first taken at %0d",
                   refused_last, taken_first));
    if (taken_first - refused_last != 1)
      fail($sformatf("no power-up placed a STATUS read near the first cycle the solver takes: refused up to %0d, taken from %0d",
                     refused_last, taken_first));
  endtask

  task automatic run_saturation();
    logic [31:0] status;
    int          polls;
    bring_up();
    load_tables();
    expect_ctrl("(HALT_SAT clear after power-up)");
    case_begin("saturation");
    for (int i = 0; i < 6; i++) sat_init[32*i +: 32] = init_mem[i + 1];
    sat_after = states_mem[1];
    sat_first = flags_mem[1][5:0];
    for (int i = 0; i < 6; i++)
      if (sat_after[32*i +: 32] !== sat_init[32*i +: 32]) begin
        if (i < 3 && sat_row_a < 0) sat_row_a = i;
        if (i >= 3 && sat_row_b < 0) sat_row_b = i;
      end
    if (sat_row_a < 0 || sat_row_b < 0 || (sat_first & 6'h07) == 0 || (sat_first & 6'h38) == 0 ||
        events_mem[1] !== ev_end())
      fail("saturation case: step 0 must be one sub-interval that moves and flags a state of each row of lanes");
    expect_read(REG_STATUS, 32'h0, SAT_BITS, "(no flag after the host wrote the case's states)");

    // Host writes at the ends, with no flag set
    sat_host_writes("no flag set");
    write_states(sat_init);

    // Accesses around both state writes of step 0
    sat_sweeps();

    // The whole case, one sub-interval at a time
    write_states(sat_init);
    sat_stepwise();
    note($sformatf("case saturation: %0d sub-intervals checked one by one", sat_subs));
    if (sat_expected == 6'h0) fail("saturation: no flag left set after the case");

    // A whole run of the case sets every flag again, so that the writes below
    // are seen to leave each of them, whatever bit of the data they carry.
    case_full("saturation");
    if (sat_expected != 6'h3F) fail($sformatf("saturation: flags %06b after a whole run, expected 111111", sat_expected));

    // A swap, RUN and host writes at the ends leave the flags as they are
    swap_in();
    expect_read(REG_STATUS, {16'h0, sat_expected, 10'h0}, SAT_BITS, "(SATURATED after a swap)");
    ctrl_write(CTRL_RUN, OKAY, "(RUN with no events)");
    clk_wait(20);
    ctrl_write(32'h0, OKAY, "(stop)");
    wait_idle();
    expect_read(REG_STATUS, {16'h0, sat_expected, 10'h0}, SAT_BITS, "(SATURATED after RUN)");
    sat_host_writes("flags set");

    // The rail off and on loses them
    power_off();
    power_on();
    read_status(status);
    check_sat(status, 6'h0, "first access after the rail was turned off and on");
    sat_reload();
    sat_power_cycles();

    // rst_n alone around both state writes of step 0
    for (int advance = sat_lead_a; advance <= sat_lead_a + 20; advance += 2) sat_core_reset(advance);

    // Memory BIST leaves them. BIST starts in the write that sets HALT_SAT
    // (release 1.5), and a CTRL write while it runs is refused and leaves
    // HALT_SAT set.
    ctrl_write(CTRL_RUN, OKAY, "(RUN for step 0)");
    push_event(ev_end());
    wait_samples(got_sample.size() + 1, 2000, "step 0 before BIST");
    ctrl_write(32'h0, OKAY, "(stop)");
    wait_idle();
    sat_expected = sat_first;
    expect_read(REG_STATUS, {16'h0, sat_expected, 10'h0}, SAT_BITS, "(SATURATED before BIST)");
    ctrl_write(CTRL_BIST | CTRL_HALT_SAT, OKAY, "(BIST_START and HALT_SAT)");
    expect_read(REG_STATUS, {16'h0, sat_expected, 10'h0} | (32'h1 << ST_BIST_BUSY),
                SAT_BITS | (32'h1 << ST_BIST_BUSY), "(SATURATED while BIST runs)");
    ctrl_write(32'h0, SLVERR, "(CTRL while BIST runs)");
    expect_ctrl("(HALT_SAT while BIST runs)");
    clk_wait(BIST_CYCLES - 300);
    polls = 0;
    do begin
      read_status(status);
      if (++polls > 400) begin
        fail("BIST_DONE not set");
        break;
      end
    end while (!status[ST_BIST_DONE]);
    check_sat(status, sat_expected, "after BIST");
    expect_ctrl("(HALT_SAT after BIST)");
    clear_sticky();
  endtask

  // =========================================================================
  // Run: axi
  // =========================================================================

  function automatic logic [31:0] pattern(logic [15:0] addr, logic [31:0] salt);
    return {addr, ~addr} ^ salt;
  endfunction

  logic [15:0] burst_addr[$];

  task automatic burst_addresses();
    int words[$];
    burst_addr.delete();
    for (int i = 0; i < 16; i++) words.push_back(i);
    for (int b = 4; b < 9; b++) words.push_back(1 << b);
    words.push_back(511);
    foreach (words[i]) begin
      for (int row = 0; row < 6; row++) burst_addr.push_back(WIN_COEF + 16'(row * 'h800 + words[i] * 4));
      burst_addr.push_back(WIN_EXP + 16'(words[i] * 4));
      for (int half = 0; half < 2; half++) begin
        burst_addr.push_back(WIN_EIGEN + 16'(words[i] * 8 + half * 4));
        burst_addr.push_back(WIN_SINCOS + 16'(words[i] * 8 + half * 4));
      end
    end
  endtask

  task automatic run_axi();
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0]  resp;
    logic [15:0] probes[4];
    int          target_b;
    int          target_r;
    logic [15:0] unmapped[10] = '{16'h011C, 16'h0138, 16'h01FC, 16'h0200, 16'h0FFC,
                                  16'h2800, 16'h2FFC, 16'h7000, 16'h8000, 16'hFFFC};

    reset_both();
    expect_read(REG_ID, ID_VALUE, '1, "(ID)");

    // Solver while off
    reg_read(REG_STATUS, value, SLVERR, "(solver off)");
    reg_read(REG_LOOP_MAX, value, SLVERR, "(solver off)");
    reg_write(REG_CTRL, CTRL_LOADED, SLVERR, "(solver off)");
    reg_write(REG_STATE0, 32'h5, SLVERR, "(solver off)");
    reg_read(coef_addr(0, 0, 0), value, SLVERR, "(solver off)");
    reg_write(eigen_addr(0, 0, 0), 32'h1, SLVERR, "(solver off)");
    reg_read(WIN_EXP, value, SLVERR, "(solver off)");
    reg_write(WIN_SINCOS, 32'h1, SLVERR, "(solver off)");
    foreach (unmapped[i]) reg_read(unmapped[i], value, DECERR, "(unmapped, solver off)");
    write_strobed(16'h8000, 32'h1, 4'b0011, DECERR, "(unmapped, partial, solver off)");

    // Always-on registers and strobes
    reg_write(REG_ID, 32'h0, OKAY, "(ID is read-only)");
    expect_read(REG_ID, ID_VALUE, '1, "(ID after a write)");
    reg_write(REG_POWER_STATUS, 32'hFFFF_FFFF, OKAY, "(POWER_STATUS is read-only)");
    expect_read(REG_POWER_STATUS, {24'h0, 1'b0, 1'b1, 1'b1, 2'b00, PWR_OFF}, 32'h0000_00E7,
                "(POWER_STATUS after a write)");
    if (rail_req) fail("rail_req high after a write to POWER_STATUS");
    expect_read(REG_IRQ_ENABLE, 32'h0, 32'h1, "(IRQ_ENABLE after reset)");
    expect_read(REG_FAULT, 32'h0, 32'h1, "(FAULT after reset)");
    expect_read(REG_POWER_CTRL, 32'h0, 32'h1, "(POWER_CTRL after reset)");
    reg_write(REG_IRQ_ENABLE, 32'h1, OKAY, "(IRQ_ENABLE)");
    expect_read(REG_IRQ_ENABLE, 32'h1, 32'h1, "(IRQ_ENABLE)");
    write_strobed(REG_IRQ_ENABLE, 32'h0, 4'b1110, SLVERR, "(partial)");
    write_strobed(REG_IRQ_ENABLE, 32'h0, 4'b0111, SLVERR, "(partial)");
    write_strobed(REG_IRQ_ENABLE, 32'h0, 4'b0000, SLVERR, "(no strobes)");
    expect_read(REG_IRQ_ENABLE, 32'h1, 32'h1, "(after refused partial writes)");
    reg_read(16'h0014, value, DECERR, "(unused always-on offset)");
    reg_read(16'h00FC, value, DECERR, "(unused always-on offset)");
    reg_write(16'h0040, 32'h1, DECERR, "(unused always-on offset)");

    // Address before data
    target_b = b_count + 1;
    aw_addr_q = REG_IRQ_ENABLE;
    aw_pend   = 1;
    repeat (3) axi_tick();
    if (b_count >= target_b) fail("write completed without its data");
    w_data_q = 32'h0;
    w_strb_q = 4'hF;
    w_pend   = 1;
    wait_b(target_b, resp);
    if (resp !== OKAY) fail($sformatf("AW before W: %s", resp_name(resp)));
    expect_read(REG_IRQ_ENABLE, 32'h0, 32'h1, "(AW before W)");

    // Data before address
    target_b = b_count + 1;
    w_data_q = 32'h1;
    w_strb_q = 4'hF;
    w_pend   = 1;
    repeat (3) axi_tick();
    if (b_count >= target_b) fail("write completed without its address");
    aw_addr_q = REG_IRQ_ENABLE;
    aw_pend   = 1;
    wait_b(target_b, resp);
    if (resp !== OKAY) fail($sformatf("W before AW: %s", resp_name(resp)));
    expect_read(REG_IRQ_ENABLE, 32'h1, 32'h1, "(W before AW)");

    // Write and read waiting together, write first
    target_b = b_count + 1;
    target_r = r_count + 1;
    axi_tick();
    start_write(REG_IRQ_ENABLE, 32'h0);
    start_read(REG_IRQ_ENABLE);
    wait_b(target_b, resp);
    wait_r(target_r, value, resp);
    if (resp !== OKAY || value[0] !== 1'b0)
      fail($sformatf("read waiting with a write returned %s 0x%08h: the write must go first", resp_name(resp), value));
    if (r_cycle_q < b_cycle_q) fail("read answered before the write that waited with it");

    // BREADY held low, with a read waiting behind the response
    bready_ctl = 0;
    target_b = b_count + 1;
    target_r = r_count + 1;
    start_write(REG_IRQ_ENABLE, 32'h1);
    repeat (4) axi_tick();
    start_read(REG_IRQ_ENABLE);
    repeat (12) axi_tick();
    if (!s_axi_bvalid) fail("no write response with BREADY low");
    if (r_count >= target_r) fail("read answered while a write response waits");
    bready_ctl = 1;
    wait_b(target_b, resp);
    if (resp !== OKAY) fail($sformatf("write with BREADY low: %s", resp_name(resp)));
    wait_r(target_r, value, resp);
    if (resp !== OKAY || value[0] !== 1'b1) fail("read behind a held write response");

    // RREADY held low, with a write waiting behind the response
    rready_ctl = 0;
    target_b = b_count + 1;
    target_r = r_count + 1;
    start_read(REG_ID);
    repeat (4) axi_tick();
    start_write(REG_IRQ_ENABLE, 32'h0);
    repeat (12) axi_tick();
    if (!s_axi_rvalid) fail("no read response with RREADY low");
    if (b_count >= target_b) fail("write answered while a read response waits");
    rready_ctl = 1;
    wait_r(target_r, value, resp);
    if (resp !== OKAY || value !== ID_VALUE) fail("read with RREADY low");
    wait_b(target_b, resp);
    if (resp !== OKAY) fail("write behind a held read response");
    expect_read(REG_IRQ_ENABLE, 32'h0, 32'h1, "(after a held read)");

    // Undecoded addresses and CTRL with the solver on
    power_on();
    foreach (unmapped[i]) reg_read(unmapped[i], value, DECERR, "(unmapped)");
    reg_write(16'h011C, 32'h1, DECERR, "(unused solver offset)");
    reg_write(16'h7000, 32'h1, DECERR, "(unmapped)");
    reg_write(REG_CTRL, 32'h0, OKAY, "(CTRL)");
    expect_read(REG_CTRL, 32'h0, '1, "(CTRL)");
    ctrl_write(CTRL_RUN, SLVERR, "(RUN with TABLES_VALID clear)");
    expect_read(REG_STATUS, 32'h0, 32'h1 << ST_RUN, "(RUN refused)");
    write_strobed(16'h0200, 32'h1, 4'b0001, DECERR, "(unmapped, partial)");

    // Back-to-back writes to every window, then read back
    burst_addresses();
    foreach (burst_addr[i]) reg_write(burst_addr[i], pattern(burst_addr[i], 32'h0F0F_3C3C), OKAY, "(burst)");
    foreach (burst_addr[i]) expect_read(burst_addr[i], pattern(burst_addr[i], 32'h0F0F_3C3C), '1, "(burst read back)");
    write_strobed(coef_addr(2, 0, 4), 32'hDEAD_BEEF, 4'b0011, SLVERR, "(partial shadow write)");
    write_strobed(WIN_EXP + 16'h4, 32'hDEAD_BEEF, 4'b1000, SLVERR, "(partial table write)");
    expect_read(coef_addr(2, 0, 4), pattern(coef_addr(2, 0, 4), 32'h0F0F_3C3C), '1, "(after a partial write)");
    expect_read(WIN_EXP + 16'h4, pattern(WIN_EXP + 16'h4, 32'h0F0F_3C3C), '1, "(after a partial write)");

    // Five SWAP writes, each counted once
    probes[0] = coef_addr(0, 1, 0);
    probes[1] = coef_addr(5, 0, 15);
    probes[2] = eigen_addr(0, 3, 1);
    probes[3] = eigen_addr(31, 15, 0);
    read_status(status);
    for (int i = 0; i < 5; i++) ctrl_write(CTRL_SWAP, OKAY, "(SWAP burst)");
    read_status(value);
    if (value[ST_ACTIVE_BANK] == status[ST_ACTIVE_BANK] || value[ST_SWAP_PENDING])
      fail($sformatf("STATUS 0x%08h after five swaps from 0x%08h", value, status));
    foreach (probes[i]) reg_write(probes[i], pattern(probes[i], 32'h5A5A_A5A5), OKAY, "(other bank)");
    ctrl_write(CTRL_SWAP, OKAY, "(SWAP)");
    foreach (probes[i]) expect_read(probes[i], pattern(probes[i], 32'h0F0F_3C3C), '1, "(first bank again)");
    ctrl_write(CTRL_SWAP, OKAY, "(SWAP)");
    foreach (probes[i]) expect_read(probes[i], pattern(probes[i], 32'h5A5A_A5A5), '1, "(second bank again)");

    // Refused while running
    ctrl_write(CTRL_RUN | CTRL_LOADED, OKAY, "(RUN with TABLES_LOADED in the same write)");
    expect_read(REG_STATUS, (32'h1 << ST_RUN) | (32'h1 << ST_TABLES_VALID),
                (32'h1 << ST_RUN) | (32'h1 << ST_TABLES_VALID), "(RUN and TABLES_VALID)");
    expect_read(REG_CTRL, CTRL_RUN, 32'hF, "(CTRL bits 1 to 3 read 0)");
    reg_read(WIN_EXP + 16'h4, value, SLVERR, "(exponential table while running)");
    reg_write(WIN_EXP + 16'h4, 32'h1, SLVERR, "(exponential table while running)");
    reg_read(WIN_SINCOS + 16'h8, value, SLVERR, "(sine-cosine table while running)");
    reg_write(WIN_SINCOS + 16'h8, 32'h1, SLVERR, "(sine-cosine table while running)");
    reg_write(REG_STATE0 + 16'h8, 32'h1234, SLVERR, "(STATE2 while running)");
    ctrl_write(CTRL_RUN | CTRL_BIST, SLVERR, "(BIST_START while RUN)");
    read_status(status);
    if (!status[ST_RUN] || status[ST_BIST_BUSY] || status[ST_BIST_DONE])
      fail($sformatf("STATUS 0x%08h after BIST_START was refused", status));
    ctrl_write(32'h0, OKAY, "(stop)");
    wait_idle();
    ctrl_write(CTRL_RUN | CTRL_BIST, SLVERR, "(BIST_START with RUN written 1)");
    read_status(status);
    if (status[ST_RUN] || status[ST_BIST_BUSY] || status[ST_BIST_DONE])
      fail($sformatf("STATUS 0x%08h after BIST_START with RUN was refused", status));
    expect_read(WIN_EXP + 16'h4, pattern(WIN_EXP + 16'h4, 32'h0F0F_3C3C), '1, "(table after refused writes)");
    expect_read(WIN_SINCOS + 16'h8, pattern(WIN_SINCOS + 16'h8, 32'h0F0F_3C3C), '1, "(table after refused writes)");

    // Registers while stopped
    for (int i = 0; i < 6; i++) reg_write(REG_STATE0 + 16'(4 * i), pattern(16'(i), 32'h1357_9BDF), OKAY, "(state)");
    for (int i = 0; i < 6; i++) expect_read(REG_STATE0 + 16'(4 * i), pattern(16'(i), 32'h1357_9BDF), '1, "(state)");
    reg_write(REG_LOOP_MAX, 32'hFFFF, OKAY, "(LOOP_MAX)");
    expect_read(REG_LOOP_MAX, 32'h0, '1, "(LOOP_MAX after a write)");
    clear_sticky();
    power_off();
    reg_read(REG_STATUS, value, SLVERR, "(solver off)");
  endtask

  // =========================================================================
  // Run: halt (release 1.5)
  // =========================================================================

  // Stop cycles of the specification, section 2.5, at three lanes, counted
  // from the state write cycle W of the row whose write sets the first flag.
  // Index 0 is a flag of rows 0 to 2, index 1 one of rows 3 to 5, whose
  // state write comes ROW_GROUP_GAP cycles later.
  localparam int HALT_RUN_CLEAR     = 3;
  localparam int HALT_FOLLOW    [2] = '{2, 3};
  localparam int HALT_LAST_WRITE[2] = '{142, 195};
  localparam int HALT_IDLE      [2] = '{144, 197};
  localparam int ROW_GROUP_GAP      = 12;
  localparam int HALT_WATCH         = 40;

  // The halt case comes in parts, each queued at once on an idle solver.
  // substates_mem[n] holds the states after its first n sub-intervals, and
  // halts_mem[1] and [2] those at which the model's halt stops parts 1 and 2.
  // Parts are counted from 0 below.
  logic [191:0] substates_mem [0:MAX_SUBS];
  logic [191:0] halts_mem     [0:2];
  logic [31:0]  parts_mem     [0:3];
  logic [191:0] halt_init    = '0;
  int           part_first [3];
  int           part_last  [3];
  int           part_sub   [3];
  int           part_steps [3];
  int           ctrl_delay = 0;

  // Registers that a halted solver must leave alone
  logic [31:0]  held_subs   = '0;
  logic [31:0]  held_status = '0;
  logic [191:0] held_states = '0;

  // Sub-intervals and steps that events first to last end, from a step's start
  function automatic int subs_in(int first, int last);
    int t     = 0;
    int count = 0;
    for (int i = first; i <= last; i++) begin
      if (events_mem[i][31]) begin
        count++;
        t = 0;
      end else if (int'(events_mem[i][15:0]) > t) begin
        count++;
        t = int'(events_mem[i][15:0]);
      end
    end
    return count;
  endfunction

  function automatic int steps_in(int first, int last);
    int count = 0;
    for (int i = first; i <= last; i++) if (events_mem[i][31]) count++;
    return count;
  endfunction

  // The event of part p that ends its n-th sub-interval
  function automatic int event_ending(int p, int n);
    for (int i = part_first[p]; i <= part_last[p]; i++)
      if (subs_in(part_first[p], i) == n) return i;
    return -1;
  endfunction

  function automatic logic [4:0] mode_before(int p);
    logic [4:0] mode = '0;
    for (int i = 1; i < part_first[p]; i++) if (!events_mem[i][31]) mode = events_mem[i][20:16];
    return mode;
  endfunction

  function automatic logic [191:0] substates(int n);
    return (n == 0) ? halt_init : substates_mem[n];
  endfunction

  function automatic logic [5:0] flags_of(int first, int count);
    logic [5:0] flags = '0;
    for (int n = first + 1; n <= first + count; n++) flags |= flags_mem[n][5:0];
    return flags;
  endfunction

  task automatic halt_load_case();
    string dir = {case_root, "halt/"};
    int    count;
    require_file({dir, "substates.hex"});
    require_file({dir, "parts.hex"});
    require_file({dir, "halts.hex"});
    substates_mem[0] = '1;
    $readmemh({dir, "substates.hex"}, substates_mem);
    parts_mem[0] = '1;
    $readmemh({dir, "parts.hex"}, parts_mem);
    halts_mem[0] = '1;
    $readmemh({dir, "halts.hex"}, halts_mem);
    if (substates_mem[0] != 192'(sat_subs) || parts_mem[0] != 32'd3 || halts_mem[0] != 192'd2) begin
      fail($sformatf("%s: %0d states, %0d parts and %0d halts for %0d sub-intervals", dir, substates_mem[0],
                     parts_mem[0], halts_mem[0], sat_subs));
      finish_bench();
    end
    for (int i = 0; i < 6; i++) halt_init[32*i +: 32] = init_mem[i + 1];
    count = 0;
    for (int p = 0; p < 3; p++) begin
      part_first[p] = count + 1;
      count += int'(parts_mem[p + 1]);
      part_last[p]  = count;
      part_sub[p]   = subs_in(1, part_first[p] - 1);
      part_steps[p] = steps_in(1, part_first[p] - 1);
    end
    if (count != case_events) begin
      fail($sformatf("%s: parts of %0d events in all, the case has %0d", dir, count, case_events));
      finish_bench();
    end
  endtask

  // =========================================================================
  // RUN as edge_ready shows it
  // =========================================================================

  function automatic string from_w(longint offset);
    return $sformatf("W %s %0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  // Writes of CTRL that act in cycles rule_acts[i], for rule_run
  longint      rule_acts[$];
  logic [31:0] rule_values[$];

  // RUN in cycle t by the rule of the specification, section 2.5, from RUN
  // and HALT_SAT in cycle from and a flag that reads 1 from cycle flagged on
  function automatic bit rule_run(longint t, longint from, bit run, bit halt, longint flagged);
    bit halt_next;
    bit run_next;
    for (longint c = from; c < t; c++) begin
      halt_next = halt;
      run_next  = run;
      foreach (rule_acts[i])
        if (rule_acts[i] == c) begin
          halt_next = rule_values[i][4];
          run_next  = rule_values[i][0];
        end
      if (halt_next && c >= flagged) run_next = 0;
      run  = run_next;
      halt = halt_next;
    end
    return run;
  endfunction

  // The edge FIFO has room in every run checked so, so edge_ready is RUN.
  function automatic void check_run_trace(longint from, longint last, bit run, bit halt, longint flagged,
                                          longint w, string what);
    bit expected;
    for (longint t = from; t <= last; t++) begin
      expected = rule_run(t, from, run, halt, flagged);
      if (!ready_at.exists(t)) begin
        fail($sformatf("%s: no edge_ready seen in cycle %s", what, from_w(t - w)));
        return;
      end
      if (ready_at[t] !== expected) begin
        fail($sformatf("%s: edge_ready %0d in cycle %s, and RUN must read %0d", what, ready_at[t], from_w(t - w), expected));
        return;
      end
    end
  endfunction

  function automatic longint first_ready(longint from, bit value);
    for (longint t = from; t < from + 400; t++) if (ready_at.exists(t) && ready_at[t] == value) return t;
    return -1;
  endfunction

  // Cycles from a CTRL write's AXI handshake to the first cycle in which
  // RUN has the written value, seen at edge_ready with no event queued
  task automatic halt_ctrl_delay();
    longint hs;
    longint on;
    longint off;
    ready_at.delete();
    ready_log_on = 1;
    ctrl_write(CTRL_RUN, OKAY, "(RUN with no event)");
    hs = (aw_hs_cycle > w_hs_cycle) ? aw_hs_cycle : w_hs_cycle;
    clk_wait(4);
    on = first_ready(hs, 1) - hs;
    ctrl_write(32'h0, OKAY, "(stop)");
    hs = (aw_hs_cycle > w_hs_cycle) ? aw_hs_cycle : w_hs_cycle;
    clk_wait(4);
    off = first_ready(hs, 0) - hs;
    ready_log_on = 0;
    if (on != off || on < 2)
      fail($sformatf("RUN follows a CTRL write %0d cycles after its handshake when set, %0d when cleared", on, off));
    ctrl_delay = int'(on);
    note($sformatf("RUN follows a CTRL write %0d cycles after its AXI handshake", ctrl_delay));
  endtask

  // W of a part's first sub-interval, from its event's handshake
  function automatic longint halt_w(longint hs, int group);
    return hs + sat_lead_a + sat_offset + ctrl_delay - 2 + group * ROW_GROUP_GAP;
  endfunction

  // =========================================================================
  // Parts of the halt case
  // =========================================================================

  task automatic wait_first_take(int hs_base, string what);
    int waited = 0;
    while (edge_hs_count == hs_base) begin
      @(negedge clk);
      if (++waited > 400) begin
        fail($sformatf("%s: no event taken", what));
        return;
      end
    end
  endtask

  task automatic write_states_only(logic [191:0] states);
    for (int i = 0; i < 6; i++) reg_write(REG_STATE0 + 16'(4 * i), states[32*i +: 32], OKAY, "(state)");
  endtask

  // Everything still queued run with HALT_SAT clear, then stopped
  task automatic halt_drain();
    logic [31:0] status;
    int          polls = 0;
    ctrl_write(CTRL_RUN, OKAY, "(RUN to drain the queue)");
    wait_edges_sent(4000);
    do begin
      read_status(status);
      if (++polls > 400) begin
        fail($sformatf("queue not drained (STATUS 0x%08h)", status));
        break;
      end
    end while (status[ST_BUSY] || status[19:16] != 4'd0);
    ctrl_write(32'h0, OKAY, "(stop)");
    wait_idle();
  endtask

  // The states and mode at the start of part p, and no flag
  task automatic halt_rewind(int p);
    ctrl_write(CTRL_RUN, OKAY, "(RUN for a mode change)");
    push_event(ev_edge(0, int'(mode_before(p))));
    wait_edges_sent(400);
    ctrl_write(32'h0, OKAY, "(stop)");
    wait_idle();
    write_states_only(substates(part_sub[p]));
    reg_write(REG_STATUS, SAT_BITS, OKAY, "(clear SATURATED)");
    sat_expected = '0;
  endtask

  // Part p queued at once with RUN and HALT_SAT set and no flag. Its first
  // sub-interval sets the flag of the given row group, and the stop follows
  // the table of the specification, section 2.5.
  task automatic halt_part(int p, int group);
    string       what = $sformatf("halt case part %0d, flag of rows %s", p + 1, group ? "3 to 5" : "0 to 2");
    int          ran = 1 + HALT_FOLLOW[group];
    int          stop_event = event_ending(p, ran);
    int          steps;
    int          sample_base = got_sample.size();
    int          hs_base;
    longint      w;
    logic [31:0] steps_before;
    logic [31:0] subs_before;
    logic [31:0] value;
    logic [31:0] status;

    if (stop_event < 0 || !events_mem[stop_event][31] || stop_event == part_last[p]) begin
      fail($sformatf("%s: the case must end a step with the last sub-interval that follows and queue more", what));
      return;
    end
    steps = steps_in(part_first[p], stop_event);
    reg_read(REG_STEP_COUNT, steps_before);
    reg_read(REG_SUB_COUNT, subs_before);
    mark_macros();
    ctrl_write(CTRL_RUN | CTRL_HALT_SAT, OKAY, "(RUN and HALT_SAT, no flag)");
    expect_ctrl("(RUN and HALT_SAT)");
    ready_at.delete();
    ready_log_on = 1;
    hs_base = edge_hs_count;
    for (int i = part_first[p]; i <= part_last[p]; i++) push_event(events_mem[i]);
    wait_first_take(hs_base, what);
    w = halt_w(edge_hs_at[hs_base], group);
    while (cycle <= w + HALT_IDLE[group] + HALT_WATCH) @(negedge clk);
    ready_log_on = 0;
    rule_acts.delete();
    rule_values.delete();
    check_run_trace(edge_hs_at[hs_base], w + HALT_IDLE[group] + HALT_WATCH, 1, 1, w + HALT_RUN_CLEAR - 1, w, what);
    run_flag     = 0;
    sat_expected = flags_of(part_sub[p], ran);

    // Samples of the steps that ended, the last at the stated cycle
    if (got_sample.size() - sample_base != steps)
      fail($sformatf("%s: %0d samples after the halt, expected %0d", what, got_sample.size() - sample_base, steps));
    for (int i = 0; i < steps && sample_base + i < got_sample.size(); i++)
      if (got_sample[sample_base + i] !== samples_mem[part_steps[p] + i + 1])
        fail($sformatf("%s: sample %0d is %h, expected %h", what, i, got_sample[sample_base + i],
                       samples_mem[part_steps[p] + i + 1]));
    if (got_sample.size() - sample_base == steps && got_cycle[got_sample.size() - 1] != w + HALT_IDLE[group])
      fail($sformatf("%s: last sample offered in cycle %s, expected W + %0d", what,
                     from_w(got_cycle[got_sample.size() - 1] - w), HALT_IDLE[group]));

    // Registers once stopped
    read_status(status);
    if (status[ST_RUN] || status[ST_BUSY] || status[19:16] != 4'(part_last[p] - stop_event))
      fail($sformatf("%s: STATUS 0x%08h after the halt, expected RUN and BUSY clear and %0d events queued", what,
                     status, part_last[p] - stop_event));
    check_sat(status, sat_expected, {what, ": after the halt"});
    reg_read(REG_SUB_COUNT, value);
    if (value - subs_before != 32'(ran))
      fail($sformatf("%s: %0d sub-intervals ran, expected the flag's own and %0d more", what, value - subs_before,
                     HALT_FOLLOW[group]));
    reg_read(REG_STEP_COUNT, value);
    if (value - steps_before != 32'(steps))
      fail($sformatf("%s: STEP_COUNT advanced by %0d, expected %0d", what, value - steps_before, steps));
    check_states(halts_mem[p + 1], {what, ": states where the model's halt stops"});
    if (halts_mem[p + 1] !== substates(part_sub[p] + ran))
      fail($sformatf("%s: the model stops after other than %0d sub-intervals", what, ran));
    expect_ctrl("(HALT_SAT after the halt)");
    check_table_reads(ran, what);
  endtask

  // A CTRL write while halted with the result that RUN stays clear: the
  // queue, the counters and the states stay as they were.
  task automatic halt_hold_mark();
    read_status(held_status);
    reg_read(REG_SUB_COUNT, held_subs);
    for (int i = 0; i < 6; i++) reg_read(REG_STATE0 + 16'(4 * i), held_states[32*i +: 32]);
  endtask

  task automatic halt_held(logic [31:0] value, string what);
    logic [31:0] status;
    logic [31:0] subs;
    ctrl_write(value, OKAY, what);
    if (run_flag) fail($sformatf("%s: the bench expects RUN set", what));
    clk_wait(HALT_WATCH);
    read_status(status);
    if (status[ST_RUN] || status[ST_BUSY] || status[19:16] != held_status[19:16])
      fail($sformatf("%s: STATUS 0x%08h, expected RUN and BUSY clear and the FIFO at %0d", what, status,
                     held_status[19:16]));
    reg_read(REG_SUB_COUNT, subs);
    if (subs != held_subs) fail($sformatf("%s: %0d sub-intervals ran", what, subs - held_subs));
    check_states(held_states, {what, ": states"});
    expect_ctrl(what);
  endtask

  // Writes of CTRL while part 1 is halted on SATURATED0 (finding M1 among them)
  task automatic halt_writes_halted();
    logic [31:0] earlier;
    logic [31:0] status;
    halt_hold_mark();
    halt_held(CTRL_RUN | CTRL_HALT_SAT, "(RUN and HALT_SAT while halted)");

    // Other bits act
    for (int i = 0; i < 2; i++) begin
      read_status(earlier);
      ctrl_write(CTRL_RUN | CTRL_SWAP | CTRL_HALT_SAT, OKAY, "(RUN, SWAP and HALT_SAT while halted)");
      read_status(status);
      if (status[ST_RUN] || status[ST_SWAP_PENDING] || status[ST_ACTIVE_BANK] == earlier[ST_ACTIVE_BANK])
        fail($sformatf("swap while halted: STATUS 0x%08h before, 0x%08h after", earlier, status));
      check_swap_step("swap while halted");
    end
    ctrl_write(CTRL_RUN | CTRL_LOADED | CTRL_HALT_SAT, OKAY, "(RUN, TABLES_LOADED and HALT_SAT while halted)");
    expect_read(REG_STATUS, 32'h1 << ST_TABLES_VALID, (32'h1 << ST_TABLES_VALID) | (32'h1 << ST_RUN),
                "(TABLES_VALID set, RUN clear)");

    // Refused writes leave HALT_SAT as it was
    ctrl_write(CTRL_RUN | CTRL_BIST, SLVERR, "(RUN and BIST_START, HALT_SAT clear, while halted)");
    expect_ctrl("(HALT_SAT after a refused write)");
    ctrl_write(32'h0, OKAY, "(HALT_SAT cleared)");
    expect_ctrl("(HALT_SAT cleared while a flag is set)");
    ctrl_write(CTRL_RUN | CTRL_BIST | CTRL_HALT_SAT, SLVERR, "(RUN, BIST_START and HALT_SAT)");
    expect_ctrl("(HALT_SAT after a refused write)");
    expect_read(REG_STATUS, 32'h0, (32'h1 << ST_BIST_BUSY) | (32'h1 << ST_RUN), "(no BIST, RUN clear)");

    // One write of RUN and HALT_SAT with a flag set starts no cycle
    halt_held(CTRL_RUN | CTRL_HALT_SAT, "(RUN and HALT_SAT with SATURATED0 set and HALT_SAT clear)");
  endtask

  // Part 3 runs with a flag set and HALT_SAT clear, and a write of HALT_SAT
  // after its first sample stops it.
  task automatic halt_part_three();
    string       what = "halt case part 3, HALT_SAT written while running";
    int          sample_base = got_sample.size();
    int          hs_base;
    int          done;
    longint      hs;
    logic [31:0] subs_before;
    logic [31:0] value;
    logic [31:0] status;

    reg_read(REG_SUB_COUNT, subs_before);
    if (sat_expected == 6'h0 || halt_flag || !run_flag) fail({what, ": must start running with a flag set"});
    ready_at.delete();
    ready_log_on = 1;
    hs_base = edge_hs_count;
    for (int i = part_first[2]; i <= part_last[2]; i++) push_event(events_mem[i]);
    wait_samples(sample_base + 1, 2000, what);
    ctrl_write(CTRL_RUN | CTRL_HALT_SAT, OKAY, "(HALT_SAT while running with a flag set)");
    hs = (aw_hs_cycle > w_hs_cycle) ? aw_hs_cycle : w_hs_cycle;
    wait_idle();
    clk_wait(HALT_WATCH);
    ready_log_on = 0;
    for (longint t = edge_hs_at[hs_base]; t <= hs + ctrl_delay + HALT_WATCH; t++)
      if (ready_at[t] !== (t < hs + ctrl_delay)) begin
        fail($sformatf("%s: edge_ready %0d in cycle %0d after the write's handshake; RUN reads 0 from cycle %0d", what,
                       ready_at[t], t - hs, ctrl_delay));
        break;
      end

    // A step's sample is offered two cycles after its state write.
    done = 0;
    for (int i = sample_base; i < got_sample.size(); i++) if (got_cycle[i] <= hs + ctrl_delay + 1) done++;
    reg_read(REG_SUB_COUNT, value);
    value = value - subs_before;
    if (value < 32'(done) || value > 32'(done + 3) || value >= 32'(part_last[2] - part_first[2] + 1))
      fail($sformatf("%s: %0d sub-intervals ran, %0d of them done when the write acted", what, value, done));
    read_status(status);
    if (status[ST_RUN] || status[19:16] != 4'(part_last[2] - part_first[2] + 1 - int'(value)))
      fail($sformatf("%s: STATUS 0x%08h after %0d sub-intervals", what, status, value));
    check_states(substates(part_sub[2] + int'(value)), {what, ": states"});
    expect_ctrl(what);
  endtask

  // The whole case, run in its parts with the halts between them, against
  // the model
  task automatic halt_case();
    logic [31:0] status;
    int          sample_base = got_sample.size();

    // Part 1 halts on SATURATED0, and one write of RUN alone restarts it with the flag set
    halt_part(0, 0);
    halt_writes_halted();
    ctrl_write(CTRL_RUN, OKAY, "(RUN alone with SATURATED0 set)");
    expect_ctrl("(RUN restarted)");
    wait_samples(sample_base + part_steps[1], 2000, "rest of part 1");
    wait_edges_sent(100);
    read_status(status);
    check_sat(status, sat_expected, "rest of part 1");
    check_states(substates(part_sub[1]), "rest of part 1");

    // Part 2 halts on SATURATED4 and is restarted the same way
    reg_write(REG_STATUS, SAT_BITS, OKAY, "(clear SATURATED)");
    sat_expected = '0;
    halt_part(1, 1);
    ctrl_write(CTRL_RUN, OKAY, "(RUN alone with SATURATED4 set)");
    wait_samples(sample_base + part_steps[2], 2000, "rest of part 2");
    clk_wait(20);
    check_states(substates(part_sub[2]), "rest of part 2");

    // Part 3 is stopped by HALT_SAT, and restarted by clearing the flag
    halt_part_three();
    reg_write(REG_STATUS, SAT_BITS, OKAY, "(clear SATURATED)");
    sat_expected = '0;
    ctrl_write(CTRL_RUN | CTRL_HALT_SAT, OKAY, "(RUN and HALT_SAT after the flag was cleared)");
    wait_samples(sample_base + case_steps, 4000, "rest of part 3");
    clk_wait(20);
    ctrl_write(32'h0, OKAY, "(stop)");
    wait_idle();
    read_status(status);
    check_sat(status, 6'h0, "halt case at its end");

    // Every sample and the final states as in a run without a halt
    for (int i = 0; i < case_steps && sample_base + i < got_sample.size(); i++)
      if (got_sample[sample_base + i] !== samples_mem[i + 1])
        fail($sformatf("halt case step %0d: sample %h, expected %h", i, got_sample[sample_base + i], samples_mem[i + 1]));
    if (got_sample.size() - sample_base != case_steps)
      fail($sformatf("halt case: %0d samples, expected %0d", got_sample.size() - sample_base, case_steps));
    check_states(states_mem[case_steps], "halt case final state");
  endtask

  // =========================================================================
  // Stop cycles and meeting writes
  // =========================================================================

  // Part p rerun from its start with a host access placed to act in cycle
  // W + k, where W is the state write of the part's first flag
  task automatic halt_part_probe(int p, int group, bit is_write, logic [15:0] addr, logic [31:0] data, int k,
                                 output logic [31:0] value, output longint w);
    halt_rewind(p);
    ctrl_write(CTRL_RUN | CTRL_HALT_SAT, OKAY, "(RUN and HALT_SAT for a probe)");
    placed_events.delete();
    for (int i = part_first[p]; i <= part_last[p]; i++) placed_events.push_back(events_mem[i]);
    placed_access(is_write, addr, data, sat_lead_a + k - 1 + group * ROW_GROUP_GAP, value);
    w = halt_w(placed_event_hs, group);
    if (placed_hs + ctrl_delay - 1 - w != k)
      fail($sformatf("probe meant for cycle W + %0d acts in %s", k, from_w(placed_hs + ctrl_delay - 1 - w)));
    while (cycle <= w + HALT_IDLE[group] + 8) @(negedge clk);
    run_flag = 0;
    halt_drain();
  endtask

  // Reads at both sides of the stated cycles: RUN, the last state write
  // (state 4 changes in it) and BUSY
  task automatic halt_stop_probes();
    logic [31:0]  value;
    longint       w;
    logic [191:0] old_states;
    logic [191:0] new_states;
    for (int group = 0; group < 2; group++) begin
      old_states = substates(part_sub[group] + HALT_FOLLOW[group]);
      new_states = substates(part_sub[group] + HALT_FOLLOW[group] + 1);
      if (old_states[128 +: 32] == new_states[128 +: 32]) fail("halt case: state 4 must change in the last state write");
      for (int k = HALT_RUN_CLEAR - 1; k <= HALT_RUN_CLEAR; k++) begin
        halt_part_probe(group, group, 0, REG_STATUS, '0, k, value, w);
        if (value[ST_RUN] !== (k < HALT_RUN_CLEAR))
          fail($sformatf("STATUS read acting in W + %0d, flag of rows %s: RUN %0d", k, group ? "3 to 5" : "0 to 2",
                         value[ST_RUN]));
      end
      for (int k = HALT_LAST_WRITE[group]; k <= HALT_LAST_WRITE[group] + 1; k++) begin
        halt_part_probe(group, group, 0, REG_STATE0 + 16'h10, '0, k, value, w);
        if (value !== ((k > HALT_LAST_WRITE[group]) ? new_states[128 +: 32] : old_states[128 +: 32]))
          fail($sformatf("STATE4 read acting in W + %0d, flag of rows %s: 0x%08h, last state write stated in W + %0d",
                         k, group ? "3 to 5" : "0 to 2", value, HALT_LAST_WRITE[group]));
      end
      for (int k = HALT_IDLE[group] - 1; k <= HALT_IDLE[group]; k++) begin
        halt_part_probe(group, group, 0, REG_STATUS, '0, k, value, w);
        if (value[ST_BUSY] !== (k < HALT_IDLE[group]))
          fail($sformatf("STATUS read acting in W + %0d, flag of rows %s: BUSY %0d, stated to read 0 from W + %0d",
                         k, group ? "3 to 5" : "0 to 2", value[ST_BUSY], HALT_IDLE[group]));
      end
    end
  endtask

  // CTRL writes swept over the cycles around the state write of rows 0 to 2
  // that sets SATURATED0, in three cases: HALT_SAT written while running;
  // RUN and HALT_SAT written after a write of HALT_SAT alone has stopped the
  // solver with the sub-interval in flight (RUN then reads 1 in W + 2 alone
  // for a write acting in W + 1, and the event that the sequencer takes in
  // it runs); RUN alone written while running with HALT_SAT set. edge_ready
  // must follow the rule in every cycle.
  localparam int SWEEP_FROM = -2;
  localparam int SWEEP_TO   = 4;

  task automatic halt_sweeps();
    logic [31:0] setup  [3] = '{CTRL_RUN, CTRL_RUN | CTRL_HALT_SAT, CTRL_RUN | CTRL_HALT_SAT};
    logic [31:0] swept  [3] = '{CTRL_RUN | CTRL_HALT_SAT, CTRL_RUN | CTRL_HALT_SAT, CTRL_RUN};
    string       names  [3] = '{"HALT_SAT written while running", "RUN and HALT_SAT written while stopped",
                                "RUN alone written while running with HALT_SAT"};
    logic [31:0] value;
    logic [31:0] subs_before;
    logic [31:0] status;
    longint      w;
    longint      act;
    int          expected_subs;
    string       what;
    string       seen;

    for (int sweep = 0; sweep < 3; sweep++) begin
      for (int k = SWEEP_FROM; k <= SWEEP_TO; k++) begin
        what = $sformatf("%s, acting in %s", names[sweep], from_w(k));
        halt_rewind(0);
        reg_read(REG_SUB_COUNT, subs_before);
        ctrl_write(setup[sweep], OKAY, "(CTRL before a sweep probe)");
        run_flag = 1;
        placed_events = '{ev_end(), ev_end(), ev_end()};
        ready_at.delete();
        ready_log_on = 1;
        placed_access(1, REG_CTRL, swept[sweep], sat_lead_a + k - 1, value, sweep == 1, CTRL_HALT_SAT);
        w   = halt_w(placed_event_hs, 0);
        act = placed_hs + ctrl_delay - 1;
        if (act - w != k) fail($sformatf("%s: the write acts in %s", what, from_w(act - w)));
        while (cycle <= w + HALT_WATCH) @(negedge clk);
        ready_log_on = 0;
        rule_acts.delete();
        rule_values.delete();
        if (sweep == 1) begin
          rule_acts.push_back(early_hs + ctrl_delay - 1);
          rule_values.push_back(CTRL_HALT_SAT);
        end
        rule_acts.push_back(act);
        rule_values.push_back(swept[sweep]);
        check_run_trace(placed_event_hs, w + HALT_WATCH, 1, setup[sweep][4], w + HALT_RUN_CLEAR - 1, w, what);
        seen = "";
        for (longint t = w - 3; t <= w + 6; t++) seen = {seen, ready_at[t] ? "1" : "0"};
        note($sformatf("%s: edge_ready %s from W - 3 to W + 6", what, seen));

        // The third event is taken only while RUN is set after the first
        // sub-interval has reached the lanes
        wait_idle();
        expected_subs = (sweep != 1 || rule_run(w + 2, placed_event_hs, 1, 1, w + HALT_RUN_CLEAR - 1)) ? 3 : 2;
        reg_read(REG_SUB_COUNT, value);
        read_status(status);
        if (value - subs_before != 32'(expected_subs) || status[19:16] != 4'(3 - expected_subs))
          fail($sformatf("%s: %0d sub-intervals ran and %0d events wait, expected %0d and %0d", what,
                         value - subs_before, status[19:16], expected_subs, 3 - expected_subs));
        if (status[ST_RUN] !== rule_run(w + HALT_WATCH, placed_event_hs, 1, setup[sweep][4], w + HALT_RUN_CLEAR - 1))
          fail($sformatf("%s: STATUS 0x%08h", what, status));
        run_flag     = status[ST_RUN];
        halt_flag    = swept[sweep][4];
        sat_expected = 6'h01;
        halt_drain();
      end
    end
  endtask

  // A swap requested while part 1 runs toward its halt, and one requested
  // once RUN is clear with sub-intervals in flight. Both banks hold the halt
  // case's point. With a step's first sub-interval still to enter the
  // exponential unit when RUN clears, the swap takes effect with it, and
  // otherwise once no sub-interval is in flight (interface, section 5).
  task automatic halt_swap_probes();
    int          k_swap     [2] = '{-20, 20};
    int          swap_steps [2] = '{2, 3};
    logic [31:0] value;
    logic [31:0] steps_before;
    logic [31:0] earlier;
    logic [31:0] status;
    longint      w;
    string       what;
    for (int i = 0; i < 2; i++) begin
      what = $sformatf("SWAP written in %s with three steps queued", from_w(k_swap[i]));
      halt_rewind(0);
      reg_read(REG_STEP_COUNT, steps_before);
      read_status(earlier);
      ctrl_write(CTRL_RUN | CTRL_HALT_SAT, OKAY, "(RUN and HALT_SAT for a swap probe)");
      run_flag = 1;
      placed_events = '{ev_end(), ev_end(), ev_end()};
      ready_at.delete();
      ready_log_on = 1;
      placed_access(1, REG_CTRL, CTRL_RUN | CTRL_SWAP | CTRL_HALT_SAT, sat_lead_a + k_swap[i] - 1, value);
      w = halt_w(placed_event_hs, 0);
      while (cycle <= w + HALT_WATCH) @(negedge clk);
      ready_log_on = 0;
      rule_acts.delete();
      rule_values.delete();
      check_run_trace(placed_event_hs, w + HALT_WATCH, 1, 1, w + HALT_RUN_CLEAR - 1, w, what);
      run_flag     = 0;
      sat_expected = 6'h01;
      wait_idle();
      read_status(status);
      if (status[ST_SWAP_PENDING] || status[ST_ACTIVE_BANK] == earlier[ST_ACTIVE_BANK])
        fail($sformatf("%s: STATUS 0x%08h before, 0x%08h once idle", what, earlier, status));
      reg_read(REG_SWAP_STEP, value);
      if (value - steps_before != 32'(swap_steps[i]))
        fail($sformatf("%s: SWAP_STEP is %0d steps on, expected %0d", what, value - steps_before, swap_steps[i]));
      halt_drain();
    end
  endtask

  // Each flag alone stops RUN. Mode 4 of the halt case sets all six, and
  // the others are cleared.
  task automatic halt_each_flag();
    logic [31:0] status;
    push_event(ev_edge(0, 4));
    push_event(ev_end());
    for (int i = 0; i < 6; i++) begin
      ctrl_write(CTRL_RUN, OKAY, "(RUN, HALT_SAT clear)");
      wait_samples(got_sample.size() + 1, 2000, "a whole step of mode 4");
      ctrl_write(32'h0, OKAY, "(stop)");
      wait_idle();
      sat_expected = 6'h3F;
      read_status(status);
      check_sat(status, sat_expected, "a whole step of mode 4");
      reg_write(REG_STATUS, SAT_BITS & ~(32'h1 << (ST_SATURATED + i)), OKAY, "(clear all SATURATED bits but one)");
      sat_expected = 6'(1 << i);
      push_event(ev_end());
      halt_hold_mark();
      check_sat(held_status, sat_expected, "one flag left");
      halt_held(CTRL_RUN | CTRL_HALT_SAT, $sformatf("(RUN and HALT_SAT with SATURATED%0d alone)", i));
    end
    ctrl_write(CTRL_RUN, OKAY, "(RUN, HALT_SAT clear)");
    wait_samples(got_sample.size() + 1, 2000, "a whole step of mode 4");
    ctrl_write(32'h0, OKAY, "(stop)");
    wait_idle();
    reg_write(REG_STATUS, SAT_BITS, OKAY, "(clear SATURATED)");
    sat_expected = '0;
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // Steps of mode 3 from the case's initial states, which set no flag,
  // running with RUN and HALT_SAT set. After a power-up the tables and mode 3
  // of the point are loaded again.
  task automatic halt_traffic();
    logic [31:0] status;
    logic [15:0] addr;
    read_status(status);
    if (!status[ST_TABLES_VALID]) begin
      load_min_tables();
      for (int i = 1; i <= case_writes; i++) begin
        addr = writes_mem[i][47:32];
        if ((addr >= WIN_COEF && addr[10:6] == 5'd3) || (addr < WIN_EXP && addr[11:7] == 5'd3))
          reg_write(addr, writes_mem[i][31:0], OKAY, "(halt point, mode 3)");
      end
      swap_in();
    end
    write_states_only(halt_init);
    reg_write(REG_STATUS, SAT_BITS, OKAY, "(clear SATURATED)");
    sat_expected = '0;
    push_event(ev_edge(0, 3));
    for (int s = 0; s < 6; s++) push_event(ev_end());
    ctrl_write(CTRL_RUN | CTRL_HALT_SAT, OKAY, "(RUN and HALT_SAT)");
    wait_samples(got_sample.size() + 1, 2000, "steps before a reset");
  endtask

  // axi_rst_n alone while stepping, with a CTRL read just accepted, and a
  // CTRL read in the first cycle after it: HALT_SAT and RUN stay.
  task automatic halt_axi_reset();
    logic [31:0] value;
    logic [1:0]  resp;
    int          count;
    halt_traffic();
    count = ar_count + 1;
    start_read(REG_CTRL);
    wait_ticks_for(ar_count, count, "CTRL read before axi_rst_n");
    count = r_count;
    axi_reset_pulse(6);
    start_read(REG_CTRL);
    for (int edges = 1; edges <= 3; edges++) begin
      axi_tick();
      #(2.0 * settle_ns);
      if (s_axi_arready !== (edges == 3))
        fail($sformatf("ARREADY %b at axi_clk edge %0d after axi_rst_n rose, expected high from edge 3",
                       s_axi_arready, edges));
    end
    wait_r(count + 1, value, resp);
    if (resp !== OKAY || value !== (CTRL_RUN | CTRL_HALT_SAT))
      fail($sformatf("CTRL read in the first cycle after axi_rst_n: %s 0x%08h, expected OKAY 0x00000011",
                     resp_name(resp), value));
    wait_edges_sent(4000);
    halt_drain();
  endtask

  // rst_n alone while stepping, cutting a CTRL read, with another waiting
  // on AXI that is taken in the first cycle after rst_n ends and refused,
  // since the solver is off. After the next power-up HALT_SAT reads 0.
  task automatic halt_core_reset();
    logic [31:0] value;
    logic [1:0]  resp;
    int          target;
    halt_traffic();
    cut_by_core_reset(0, REG_CTRL, 32'h0, "CTRL read");
    halt_flag = 0;
    clk_wait(2);
    edge_flush();
    target = r_count + 1;
    start_read(REG_CTRL);
    clk_wait(10);
    @(negedge clk);
    #(1.5 * settle_ns);
    rst_n = 1'b1;
    wait_r(target, value, resp);
    if (resp !== SLVERR || value !== 32'h0)
      fail($sformatf("CTRL read taken in the first cycle after rst_n: %s 0x%08h, expected SLVERR 0", resp_name(resp),
                     value));
    clk_wait(4);
    model_reset();
    power_on();
    expect_ctrl("(first access after a core reset with HALT_SAT set)");
  endtask

  // HALT_SAT set before every power-down, the first while stepping, and the
  // first CTRL read that the solver takes after the power-up reads it clear.
  task automatic halt_power_cycles();
    logic [31:0] value;
    longint      refused_last = 0;
    longint      taken_first  = -1;
    for (int k = 0; k < 12; k++) begin
      if (k == 0) begin
        halt_traffic();
      end else begin
        ctrl_write(CTRL_HALT_SAT, OKAY, "(HALT_SAT before a power-down)");
        expect_ctrl("(HALT_SAT before a power-down)");
      end
      first_read_after_power_up(k, REG_CTRL, value, refused_last, taken_first);
      edge_flush();
      model_reset();
      if (value !== 32'h0)
        fail($sformatf("first CTRL read taken after power-up %0d: 0x%08h, expected 0", k, value));
      power_on();
    end
    note($sformatf("power-ups: CTRL reads refused up to %0d cycles after rail_good rose, first taken at %0d",
                   refused_last, taken_first));
    if (taken_first - refused_last != 1)
      fail($sformatf("no power-up placed a CTRL read near the first cycle the solver takes: refused up to %0d, taken from %0d",
                     refused_last, taken_first));
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  // CTRL bit 4 reads back, bits 1 to 3 read 0, every accepted write loads
  // HALT_SAT and a refused one leaves it.
  task automatic halt_ctrl_bits();
    logic [31:0] earlier;
    logic [31:0] status;
    expect_ctrl("(CTRL after power-up)");
    ctrl_write(CTRL_HALT_SAT, OKAY, "(HALT_SAT)");
    expect_ctrl("(HALT_SAT)");
    ctrl_write(32'hFFFF_FFF8, OKAY, "(all bits but RUN, SWAP and BIST_START)");
    expect_ctrl("(bits 31:3 written 1)");
    ctrl_write(CTRL_LOADED, OKAY, "(TABLES_LOADED alone)");
    expect_ctrl("(HALT_SAT cleared by a write without it)");
    for (int i = 0; i < 2; i++) begin
      read_status(earlier);
      ctrl_write(CTRL_SWAP | (i == 0 ? CTRL_HALT_SAT : 32'h0), OKAY, "(SWAP)");
      read_status(status);
      if (status[ST_ACTIVE_BANK] == earlier[ST_ACTIVE_BANK]) fail("SWAP with HALT_SAT did not swap");
      expect_ctrl("(SWAP)");
    end
    ctrl_write(CTRL_RUN | CTRL_HALT_SAT, OKAY, "(RUN and HALT_SAT, no flag)");
    expect_ctrl("(RUN and HALT_SAT)");
    expect_read(REG_STATUS, 32'h1 << ST_RUN, 32'h1 << ST_RUN, "(RUN with HALT_SAT and no flag)");
    ctrl_write(CTRL_BIST, SLVERR, "(BIST_START while RUN is set)");
    expect_ctrl("(HALT_SAT after a refused write)");
    ctrl_write(CTRL_HALT_SAT, OKAY, "(HALT_SAT alone)");
    expect_ctrl("(HALT_SAT alone)");
    wait_idle();
    ctrl_write(CTRL_RUN | CTRL_BIST, SLVERR, "(RUN and BIST_START)");
    expect_ctrl("(HALT_SAT after a refused write)");
    ctrl_write(32'h0, OKAY, "(HALT_SAT clear)");
    ctrl_write(CTRL_RUN | CTRL_BIST | CTRL_HALT_SAT, SLVERR, "(RUN, BIST_START and HALT_SAT)");
    expect_ctrl("(HALT_SAT after a refused write)");
  endtask

  task automatic run_halt();
    logic [31:0] status;
    if (LANES != 3) begin
      fail("the stop cycles of the specification are given for three lanes");
      finish_bench();
    end
    bring_up();
    load_min_tables();
    halt_ctrl_bits();

    // The point goes into both banks, so that a swap changes no result.
    case_begin("halt");
    write_all("(halt operating point, other bank)");
    halt_load_case();
    sat_init  = halt_init;
    sat_after = substates(1);
    halt_ctrl_delay();
    sat_find_lead(0, sat_lead_a);
    note($sformatf("state write of rows 0 to 2 seen at advance %0d; W is %0d cycles after the event's handshake",
                   sat_lead_a, halt_w(0, 0)));

    // The case against the model, with its halts
    halt_case();
    note($sformatf("case halt: %0d steps checked in three parts", case_steps));

    // The stated cycles and the writes that meet the flag's set
    halt_stop_probes();
    halt_sweeps();
    halt_swap_probes();
    halt_each_flag();

    // Resets
    halt_axi_reset();
    halt_core_reset();
    halt_power_cycles();

    // With HALT_SAT set and cleared again the saturation case runs as
    // before, flags and all.
    load_min_tables();
    ctrl_write(CTRL_LOADED | CTRL_HALT_SAT, OKAY, "(TABLES_LOADED and HALT_SAT)");
    ctrl_write(CTRL_LOADED, OKAY, "(TABLES_LOADED, HALT_SAT clear)");
    expect_ctrl("(HALT_SAT clear)");
    case_full("saturation");
    read_status(status);
    if (status[ST_RUN] || sat_expected == 6'h0) fail($sformatf("saturation case without HALT_SAT: STATUS 0x%08h", status));
    clear_sticky();
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  bit started = 0;

  initial begin
    rst_n            = 1'b0;
    axi_rst_n        = 1'b0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    rail_drop        = 1'b0;
    rail_glitch      = 1'b0;
    monitors_on      = 0;
    sample_ready_ctl = 1;
    bready_ctl       = 1;
    rready_ctl       = 1;
    rng_state        = 32'h2545_F491;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("feed=%s", feed_name)) feed_name = "queued";
    case_root = {tree_root(), "tests/cases/"};
    if (!(test_name inside {"workload", "resets", "swap", "modes", "lossless", "edges", "power", "bist", "axi",
                            "saturation", "halt"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_bench();
    end
    started = 1;
  end

  // Each run has a process of its own, which keeps the inlined code of any
  // one process small enough to compile quickly.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      clk_wait(10);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      run_resets();
      clk_wait(10);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "swap") begin
      run_swap(feed_name == "realtime");
      clk_wait(10);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "modes") begin
      run_modes();
      clk_wait(10);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lossless") begin
      run_lossless();
      clk_wait(10);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "edges") begin
      run_edges();
      clk_wait(10);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "power") begin
      run_power();
      clk_wait(10);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      run_bist();
      clk_wait(10);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "axi") begin
      run_axi();
      clk_wait(10);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "saturation") begin
      run_saturation();
      clk_wait(10);
      finish_bench();
    end
  end

  initial begin
    wait (started);
    if (test_name == "halt") begin
      run_halt();
      clk_wait(10);
      finish_bench();
    end
  end

endmodule
