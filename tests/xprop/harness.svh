// ===========================================================================
// harness.svh : plumbago, clocks, rail and AXI master of own checks
// ===========================================================================

  // =========================================================================
  // Constants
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
  localparam logic [15:0] REG_STATE0       = 16'h0120;
  localparam logic [15:0] WIN_EIGEN        = 16'h1000;
  localparam logic [15:0] WIN_EXP          = 16'h2000;
  localparam logic [15:0] WIN_SINCOS       = 16'h3000;
  localparam logic [15:0] WIN_COEF         = 16'h4000;
  localparam logic [15:0] UNMAPPED         = 16'h0800;

  localparam logic [31:0] ID_VALUE         = 32'h504C_4D01;

  localparam logic [31:0] CTRL_RUN         = 32'h1;
  localparam logic [31:0] CTRL_SWAP        = 32'h2;
  localparam logic [31:0] CTRL_BIST_START  = 32'h4;
  localparam logic [31:0] CTRL_LOADED      = 32'h8;

  localparam int ST_RUN          = 0;
  localparam int ST_BUSY         = 1;
  localparam int ST_SWAP_PENDING = 2;
  localparam int ST_ACTIVE_BANK  = 3;
  localparam int ST_TABLES_VALID = 4;
  localparam int ST_BIST_BUSY    = 5;
  localparam int ST_BIST_DONE    = 6;
  localparam int ST_BIST_FAIL    = 7;

  localparam int PS_RAIL_GOOD    = 4;
  localparam int PS_ISOLATION    = 5;
  localparam int PS_RESET        = 6;
  localparam int PS_RAIL_REQ     = 7;

  localparam logic [2:0] POWER_OFF = 3'd0;
  localparam logic [2:0] POWER_ON  = 3'd5;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int AXI_TIMEOUT = 2000;
  localparam int MAX_REPORTS = 30;

  // =========================================================================
  // Ports and design
  // =========================================================================

  logic        clk           = 1'b0;
  logic        axi_clk       = 1'b0;
  logic        rst_n         = 1'b1;
  logic        axi_rst_n     = 1'b1;
  logic        edge_valid    = 1'b0;
  logic        edge_ready;
  logic [31:0] edge_data     = '0;
  logic        sample_valid;
  logic        sample_ready  = 1'b1;
  logic [95:0] sample_data;
  logic [15:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [15:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;
  logic        rail_req;
  logic        rail_good;
  logic        fault_irq;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [30:0] scan_in       = '0;
  logic [30:0] scan_out;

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
    .force_low  (1'b0),
    .force_high (1'b0),
    .rail_good  (rail_good)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  // axi_clk toggles on every rising edge of clk, so the two rise together.
  // The halves alternate by a picosecond to keep the 7.407 ns period exact.
  longint cycle = 0;

  initial begin
    forever begin
      #3.703;
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      cycle++;
      #3.704;
      clk     = 1'b0;
    end
  end

  // =========================================================================
  // Reporting
  // =========================================================================

  string bench_name = "bench";
  int    errors     = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR: %s: t=%0.3f ns cycle %0d: %s", bench_name, $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("%s: cycle %0d: %s", bench_name, cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("%s: PASS", bench_name);
    end else begin
      $display("%s: FAIL (%0d errors)", bench_name, errors);
      $error("%s failed", bench_name);
    end
    $finish;
  endtask

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY:    return "OKAY";
      2'b01:   return "EXOKAY";
      SLVERR:  return "SLVERR";
      DECERR:  return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  // =========================================================================
  // Known-value monitor
  // =========================================================================

  // Sampled on falling clk edges, away from every edge of either clock
  bit         watch_control = 0;
  bit         watch_data    = 0;
  bit         reported [string];

  function automatic void expect_known(string name, logic [127:0] value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1;
      fail($sformatf("%s is unknown (0x%0h)", name, value));
    end
  endfunction

  always @(negedge clk) begin
    if (watch_control) begin
      expect_known("rail_req",      rail_req);
      expect_known("fault_irq",     fault_irq);
      expect_known("edge_ready",    edge_ready);
      expect_known("sample_valid",  sample_valid);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready",  s_axi_wready);
      expect_known("s_axi_bvalid",  s_axi_bvalid);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid",  s_axi_rvalid);
      expect_known("scan_out",      scan_out);
    end
    if (watch_data) begin
      expect_known("sample_data", sample_data);
      if (s_axi_bvalid === 1'b1)
        expect_known("s_axi_bresp", s_axi_bresp);
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rresp", s_axi_rresp);
        expect_known("s_axi_rdata", s_axi_rdata);
      end
    end
  end

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic reset_all();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // =========================================================================
  // AXI master
  // =========================================================================

  // The master drives on falling edges of axi_clk. A channel whose valid
  // and ready are both high at a falling edge completes at the next rising
  // edge, so the valid drops at the falling edge after that.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [3:0] strobes, output logic [1:0] resp);
    bit address_taken = 0;
    bit data_taken    = 0;
    int waited        = 0;

    @(negedge axi_clk);
    s_axi_awaddr  = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobes;
    s_axi_wvalid  = 1'b1;
    resp          = 2'bxx;

    while (!(address_taken && data_taken)) begin
      address_taken |= (s_axi_awvalid === 1'b1) && (s_axi_awready === 1'b1);
      data_taken    |= (s_axi_wvalid === 1'b1) && (s_axi_wready === 1'b1);
      @(negedge axi_clk);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken)    s_axi_wvalid  = 1'b0;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%04h hung: address or data never taken", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end

    while (s_axi_bvalid !== 1'b1) begin
      @(negedge axi_clk);
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%04h hung: no response", addr));
        return;
      end
    end
    resp = s_axi_bresp;
    @(negedge axi_clk);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    bit address_taken = 0;
    int waited        = 0;

    @(negedge axi_clk);
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    resp          = 2'bxx;
    data          = 'x;

    while (!address_taken) begin
      address_taken = (s_axi_arready === 1'b1);
      @(negedge axi_clk);
      if (address_taken) s_axi_arvalid = 1'b0;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%04h hung: address never taken", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
    end

    while (s_axi_rvalid !== 1'b1) begin
      @(negedge axi_clk);
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%04h hung: no response", addr));
        return;
      end
    end
    resp = s_axi_rresp;
    data = s_axi_rdata;
    @(negedge axi_clk);
  endtask

  // Accesses with expected responses
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input string what = "",
                           input logic [3:0] strobes = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strobes, resp);
    if (resp !== expected)
      fail($sformatf("write 0x%08h to 0x%04h %s: %s, expected %s", data, addr, what,
                     resp_name(resp), resp_name(expected)));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data,
                          input logic [1:0] expected = OKAY, input string what = "");
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expected)
      fail($sformatf("read of 0x%04h %s: %s, expected %s", addr, what, resp_name(resp),
                     resp_name(expected)));
    else if (resp !== OKAY && data !== 32'h0)
      fail($sformatf("read of 0x%04h %s: %s with data 0x%08h, not zero", addr, what,
                     resp_name(resp), data));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value,
                             input logic [31:0] mask = '1, input string what = "");
    logic [31:0] data;
    reg_read(addr, data, OKAY, what);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of 0x%04h %s: 0x%08h, expected 0x%08h under mask 0x%08h", addr,
                     what, data, value, mask));
  endtask

  // =========================================================================
  // Power sequencing
  // =========================================================================

  task automatic power_up();
    logic [31:0] status;
    int          polls = 0;
    reg_write(REG_POWER_CTRL, 32'h1, OKAY, "(POWER_CTRL.ON)");
    do begin
      reg_read(REG_POWER_STATUS, status);
      if (++polls > 200) begin
        fail($sformatf("power-up did not reach ON: POWER_STATUS 0x%08h", status));
        return;
      end
    end while (status[2:0] !== POWER_ON);
    if (status[PS_ISOLATION] !== 1'b0 || status[PS_RESET] !== 1'b0 ||
        status[PS_RAIL_REQ] !== 1'b1 || status[PS_RAIL_GOOD] !== 1'b1)
      fail($sformatf("POWER_STATUS 0x%08h in ON", status));
  endtask

  task automatic power_down();
    reg_write(REG_POWER_CTRL, 32'h0, OKAY, "(POWER_CTRL off)");
    wait_power_off();
  endtask

  task automatic wait_power_off();
    logic [31:0] status;
    int          polls = 0;
    do begin
      reg_read(REG_POWER_STATUS, status);
      if (++polls > 200) begin
        fail($sformatf("power-down did not reach OFF: POWER_STATUS 0x%08h", status));
        return;
      end
    end while (status[2:0] !== POWER_OFF || status[PS_RAIL_REQ] !== 1'b0);
    if (status[PS_ISOLATION] !== 1'b1 || status[PS_RESET] !== 1'b1)
      fail($sformatf("POWER_STATUS 0x%08h in OFF", status));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status, OKAY, "(STATUS)");
  endtask

  // =========================================================================
  // Watchdog
  // =========================================================================

  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 3000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", limit_us));
    finish_bench();
  end
