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
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_pend = 0;
          w_count++;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          ar_pend = 0;
          ar_count++;
          r_open++;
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
  bit          run_flag    = 0;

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
  // Register helpers
  // =========================================================================

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status, OKAY, "(STATUS)");
  endtask

  task automatic ctrl_write(logic [31:0] value, logic [1:0] expected = OKAY, string what = "");
    bit run_before = run_flag;
    if (value[0]) run_flag = 1;
    host_access(1, REG_CTRL, value, 4'hF, expected, 0, '0, {"(CTRL) ", what});
    run_flag = (acc_resp === OKAY) ? value[0] : run_before;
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

  task automatic clear_sticky();
    reg_write(REG_STATUS, (32'h1 << ST_ORDER_ERROR) | (32'h1 << ST_SAMPLE_STALL), OKAY,
              "(clear ORDER_ERROR and SAMPLE_STALL)");
    expect_read(REG_STATUS, 32'h0, (32'h1 << ST_ORDER_ERROR) | (32'h1 << ST_SAMPLE_STALL),
                "sticky bits after W1C");
    model_order_err = 0;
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
    clk_wait(8);
    rst_n       = 1'b1;
    axi_rst_n   = 1'b1;
    clk_wait(8);
    monitors_on = 1;
    model_reset();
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
    run_flag = 0;
    model_reset();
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
    string dir = {"tests/cases/", name, "/"};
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
    load_writes("tests/cases/tables/axi.hex");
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
  endtask

  // =========================================================================
  // Model cases
  // =========================================================================

  // Loads the operating point into the shadow bank, swaps it in and sets the
  // initial state.
  task automatic case_begin(string name, bit with_results = 1);
    logic [191:0] states;
    load_case(name, with_results);
    load_writes({"tests/cases/", name, "/axi.hex"});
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

  task automatic case_wait();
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

  bit     host_run     = 0;
  bit     host_idle    = 1;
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
      if (resp !== OKAY || back !== data)
        fail($sformatf("shadow read 0x%04h: %s 0x%08h, expected 0x%08h", addr, resp_name(resp), back, data));
      host_writes++;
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
    string       dir = "tests/cases/swap/";
    int          swap_base;
    int          k;
    int          trigger;
    int          polls;

    for (int i = 0; i < 8; i++) begin
      require_file($sformatf("%ssamples_%0d.hex", dir, i));
      require_file($sformatf("%sstates_%0d.hex", dir, i));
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

    // BIST over all macros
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
    if (!(test_name inside {"workload", "resets", "swap", "modes", "lossless", "edges", "power", "bist", "axi"})) begin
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

endmodule
