// ===========================================================================
// tb.sv : plumbago top-level unit testbench
// ===========================================================================

`timescale 1ps/1ps

module tb;
  import plumbago_pkg::*;

  localparam int HALF_PERIOD = 4167;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_POWER_CTRL   = 16'h0004;
  localparam logic [15:0] ADDR_POWER_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_FAULT        = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE   = 16'h0010;
  localparam logic [15:0] ADDR_CTRL         = 16'h0100;

  logic                  clk;
  logic                  rst_n;
  logic                  axi_clk;
  logic                  axi_rst_n;
  logic                  edge_valid;
  logic                  edge_ready;
  logic [31:0]           edge_data;
  logic                  sample_valid;
  logic                  sample_ready;
  logic [95:0]           sample_data;
  logic [15:0]           s_axi_awaddr;
  logic                  s_axi_awvalid;
  logic                  s_axi_awready;
  logic [31:0]           s_axi_wdata;
  logic [3:0]            s_axi_wstrb;
  logic                  s_axi_wvalid;
  logic                  s_axi_wready;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready;
  logic [15:0]           s_axi_araddr;
  logic                  s_axi_arvalid;
  logic                  s_axi_arready;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready;
  logic                  rail_req;
  logic                  rail_good;
  logic                  fault_irq;
  logic                  test_mode;
  logic                  scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  plumbago dut (.*);

  // ==========================================================================
  // Clocks, rail and bookkeeping
  // ==========================================================================

  // axi_clk rises on every second rising edge of clk
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Rail follows rail_req after a delay, in steps of about 1 ns
  bit rail_auto       = 1'b1;
  int rail_up_steps   = 300;
  int rail_down_steps = 500;
  int rail_timer      = 0;

  always #997 begin
    if (rail_auto) begin
      if (rail_req === rail_good) begin
        rail_timer = 0;
      end else begin
        rail_timer++;
        if (rail_req && rail_timer >= rail_up_steps)
          rail_good = 1'b1;
        if (!rail_req && rail_timer >= rail_down_steps)
          rail_good = 1'b0;
      end
    end
  end

  // The partition's logic fails some time after the rail monitor trips
  always @(rail_good)
    dut.u_solver.powered <= #50000 rail_good;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endfunction

  function automatic void section(input string name);
    $display("%0t ps: %s", $time, name);
  endfunction

  // Power controller outputs, recorded by the clk cycle that changed them
  int         t_iso;
  int         t_reset;
  int         t_clock;
  int         t_rail;
  logic       last_iso   = 1'bx;
  logic       last_reset = 1'bx;
  logic       last_clock = 1'bx;
  logic       last_rail  = 1'bx;
  logic [2:0] last_state = 3'd0;
  int         ramp_run   = 0;
  int         ramp_at_clock;

  always @(negedge clk) begin
    if (dut.isolation !== last_iso)
      t_iso = cycle;
    if (dut.power_solver_reset !== last_reset)
      t_reset = cycle;
    if (dut.solver_clock_enable !== last_clock)
      t_clock = cycle;
    if (rail_req !== last_rail)
      t_rail = cycle;
    last_iso   = dut.isolation;
    last_reset = dut.power_solver_reset;
    last_clock = dut.solver_clock_enable;
    last_rail  = rail_req;

    if (dut.power_state == PWR_RAMP)
      ramp_run = dut.rail_good_sync ? ramp_run + 1 : 0;
    if (dut.power_state == PWR_CLOCK && last_state == PWR_RAMP)
      ramp_at_clock = ramp_run;
    last_state = dut.power_state;
  end

  // Handshakes seen at the ports
  int          edge_takes   = 0;
  int          sample_takes = 0;
  int          zero_takes   = 0;
  int          host_strobes = 0;
  int          bad_samples  = 0;
  logic [15:0] last_seq     = 16'd0;
  logic [95:0] last_sample;

  // The testbench drives 1 ps after a rising edge and samples on the falling
  // edge, which shows what the next rising edge will take.
  always @(negedge clk) begin
    if (edge_valid && edge_ready)
      edge_takes++;
    if (sample_valid && sample_ready) begin
      sample_takes++;
      last_sample = sample_data;
      if (sample_data == '0) begin
        zero_takes++;
      end else begin
        if (sample_data != {6{sample_data[15:0]}} || sample_data[15:0] <= last_seq)
          bad_samples++;
        last_seq = sample_data[15:0];
      end
    end
    if (dut.host_valid)
      host_strobes++;
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp,
                           input int aw_delay = 0, input int w_delay = 0);
    fork
      begin
        repeat (aw_delay) @(posedge axi_clk) #1;
        s_axi_awaddr  <= addr;
        s_axi_awvalid <= 1'b1;
        do @(negedge axi_clk); while (!s_axi_awready);
        @(posedge axi_clk) #1;
        s_axi_awvalid <= 1'b0;
      end
      begin
        repeat (w_delay) @(posedge axi_clk) #1;
        s_axi_wdata  <= data;
        s_axi_wstrb  <= strb;
        s_axi_wvalid <= 1'b1;
        do @(negedge axi_clk); while (!s_axi_wready);
        @(posedge axi_clk) #1;
        s_axi_wvalid <= 1'b0;
      end
    join
    s_axi_bready <= 1'b1;
    do @(negedge axi_clk); while (!s_axi_bvalid);
    resp = s_axi_bresp;
    @(posedge axi_clk) #1;
    s_axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data,
                          output logic [1:0] resp);
    s_axi_araddr  <= addr;
    s_axi_arvalid <= 1'b1;
    do @(negedge axi_clk); while (!s_axi_arready);
    @(posedge axi_clk) #1;
    s_axi_arvalid <= 1'b0;
    s_axi_rready  <= 1'b1;
    do @(negedge axi_clk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(posedge axi_clk) #1;
    s_axi_rready <= 1'b0;
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data,
                              input logic [1:0] want, input string what,
                              input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    check(resp == want, $sformatf("%s: write 0x%04h resp %0d, want %0d", what, addr, resp, want));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] want_data,
                             input logic [1:0] want, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check(resp == want && data == want_data,
          $sformatf("%s: read 0x%04h gave 0x%08h resp %0d, want 0x%08h resp %0d",
                    what, addr, data, resp, want_data, want));
  endtask

  // ==========================================================================
  // Power sequences
  // ==========================================================================

  task automatic wait_state(input logic [2:0] state, input int limit, input string what);
    int n = 0;
    while (dut.power_state != state && n < limit) begin
      @(negedge clk);
      n++;
    end
    check(dut.power_state == state, $sformatf("%s: reached state %0d", what, state));
  endtask

  task automatic power_up(input string what);
    expect_write(ADDR_POWER_CTRL, 32'd1, RESP_OKAY, what);
    wait_state(PWR_ON, 4000, what);
    @(negedge clk);
    check(ramp_at_clock == RAMP_CYCLES, $sformatf("%s: clock after %0d high cycles", what, ramp_at_clock));
    check(t_reset - t_clock == 4, $sformatf("%s: reset released %0d after clock", what, t_reset - t_clock));
    check(t_iso - t_reset == 4, $sformatf("%s: isolation released %0d after reset", what, t_iso - t_reset));
    check(rail_req && !dut.isolation && dut.solver_rst_n, $sformatf("%s: solver running", what));
  endtask

  task automatic power_down(input string what);
    expect_write(ADDR_POWER_CTRL, 32'd0, RESP_OKAY, what);
    wait_state(PWR_OFF, 100, what);
    @(negedge clk);
    check(t_reset - t_iso == 1 && t_clock - t_reset == 1 && t_rail - t_clock == 1,
          $sformatf("%s: down steps %0d %0d %0d", what, t_reset - t_iso, t_clock - t_reset, t_rail - t_clock));
  endtask

  task automatic reset_all();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk) #1;
    rst_n     <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (4) @(posedge axi_clk) #1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0] data;
  logic [1:0]  resp;
  logic [1:0]  resp2;
  logic [95:0] held;
  int          count;
  int          writes_start;
  int          t_write_done;
  int          t_read_done;
  bit          stable;

  task automatic test_registers();
    section("Always-on registers");
    expect_read(ADDR_ID, 32'h504C4D01, RESP_OKAY, "ID");
    expect_read(ADDR_POWER_CTRL, 32'h0, RESP_OKAY, "POWER_CTRL after reset");
    expect_read(ADDR_POWER_STATUS, 32'h60, RESP_OKAY, "POWER_STATUS off");
    expect_read(ADDR_FAULT, 32'h0, RESP_OKAY, "FAULT after reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY, "IRQ_ENABLE after reset");
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, RESP_OKAY, "IRQ_ENABLE");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY, "IRQ_ENABLE set");
    expect_write(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY, "IRQ_ENABLE");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY, "IRQ_ENABLE clear");
    expect_write(ADDR_ID, 32'h0, RESP_OKAY, "ID write ignored");
    expect_write(ADDR_POWER_STATUS, 32'hFF, RESP_OKAY, "POWER_STATUS write ignored");
    expect_write(ADDR_FAULT, 32'h1, RESP_OKAY, "FAULT clear when clear");
    expect_read(ADDR_ID, 32'h504C4D01, RESP_OKAY, "ID unchanged");
    expect_read(ADDR_POWER_STATUS, 32'h60, RESP_OKAY, "POWER_STATUS unchanged");
  endtask

  task automatic test_errors();
    section("Error responses");
    writes_start = host_strobes;
    expect_read(16'h0014, 32'h0, RESP_DECERR, "unused always-on offset");
    expect_read(16'h0200, 32'h0, RESP_DECERR, "gap after solver registers");
    expect_read(16'h011C, 32'h0, RESP_DECERR, "unused solver offset");
    expect_read(16'h0138, 32'h0, RESP_DECERR, "offset after STATE5");
    expect_read(16'h2800, 32'h0, RESP_DECERR, "after exponential table");
    expect_write(16'h7000, 32'h1, RESP_DECERR, "after coefficient banks");
    expect_read(16'hFFFC, 32'h0, RESP_DECERR, "top of the map");
    expect_read(ADDR_CTRL, 32'h0, RESP_SLVERR, "solver register while off");
    expect_write(16'h4000, 32'h1, RESP_SLVERR, "coefficient bank while off");
    expect_write(16'h1000, 32'h1, RESP_SLVERR, "eigen bank while off");
    check(host_strobes == writes_start, "no solver access passed on while off");
    expect_write(ADDR_IRQ_ENABLE, 32'h1, RESP_SLVERR, "partial strobes", 4'b0001);
    expect_read(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY, "partial strobes changed nothing");
  endtask

  task automatic test_order();
    section("Write and read waiting together, and channel order");
    fork
      begin
        axi_write(ADDR_IRQ_ENABLE, 32'h1, 4'hF, resp);
        t_write_done = cycle;
      end
      begin
        axi_read(ADDR_IRQ_ENABLE, data, resp2);
        t_read_done = cycle;
      end
    join
    check(resp == RESP_OKAY && resp2 == RESP_OKAY && data == 32'h1 && t_write_done < t_read_done,
          "write goes first");
    axi_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF, resp, 0, 5);
    expect_read(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY, "address before data");
    axi_write(ADDR_IRQ_ENABLE, 32'h1, 4'hF, resp, 5, 0);
    expect_read(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY, "data before address");
  endtask

  task automatic test_power_up_edge();
    section("Power-up with an edge event held since reset");
    edge_data  = 32'hA5A5_0003;
    edge_valid = 1'b1;
    fork
      begin
        power_up("power-up");
      end
      begin
        do @(negedge clk); while (!edge_ready);
        @(posedge clk) #1;
        edge_valid <= 1'b0;
      end
    join
    repeat (10) @(posedge clk) #1;
    check(edge_takes == 1 && dut.u_solver.event_count == 1 && dut.u_solver.last_event == 32'hA5A5_0003,
          $sformatf("held event taken once (port %0d, solver %0d)", edge_takes, dut.u_solver.event_count));
    expect_read(ADDR_POWER_STATUS, 32'h95, RESP_OKAY, "POWER_STATUS on");
    expect_read(ADDR_POWER_CTRL, 32'h1, RESP_OKAY, "POWER_CTRL on");
    for (int i = 0; i < 3; i++) begin
      edge_data  <= 32'h0000_1000 * (i + 1);
      edge_valid <= 1'b1;
      do @(negedge clk); while (!edge_ready);
      @(posedge clk) #1;
      edge_valid <= 1'b0;
    end
    @(posedge clk) #1;
    check(dut.u_solver.event_count == 4 && edge_takes == 4, "events while on");
  endtask

  task automatic test_solver_access();
    section("Solver accesses, each write strobed once");
    writes_start = dut.u_solver.write_count;
    count        = host_strobes;
    expect_write(16'h0100, 32'h1111_0000, RESP_OKAY, "solver burst");
    expect_write(16'h0124, 32'h2222_0009, RESP_OKAY, "solver burst");
    expect_write(16'h1004, 32'h3333_0001, RESP_OKAY, "solver burst");
    expect_write(16'h2008, 32'h4444_0002, RESP_OKAY, "solver burst");
    expect_write(16'h300C, 32'h5555_0003, RESP_OKAY, "solver burst");
    expect_write(16'h4010, 32'h6666_0004, RESP_OKAY, "solver burst");
    expect_write(16'h6FF4, 32'h7777_000D, RESP_OKAY, "solver burst");
    expect_write(16'h1FF8, 32'h8888_000E, RESP_OKAY, "solver burst");
    check(dut.u_solver.write_count - writes_start == 8 && host_strobes - count == 8, "eight writes, eight strobes");
    expect_read(16'h0100, 32'h1111_0000, RESP_OKAY, "solver read back");
    expect_read(16'h0124, 32'h2222_0009, RESP_OKAY, "solver read back");
    expect_read(16'h1004, 32'h3333_0001, RESP_OKAY, "solver read back");
    expect_read(16'h6FF4, 32'h7777_000D, RESP_OKAY, "solver read back");
    expect_write(16'h0108, 32'h1, RESP_SLVERR, "solver refusal");
    check(dut.u_solver.protocol_errors == 0, "host_valid only after host_done");
  endtask

  task automatic test_iso_pending();
    section("Isolation with a sample pending and sample_ready low");
    wait (sample_valid);
    repeat (100) @(posedge clk) #1;
    held = sample_data;
    expect_write(ADDR_POWER_CTRL, 32'd0, RESP_OKAY, "power-down with sample pending");
    wait (dut.isolation);
    stable = 1'b1;
    repeat (60) begin
      @(negedge clk);
      stable &= sample_valid && sample_data == held && !edge_ready && scan_out == '0;
    end
    check(stable, "pending sample and clamps held in isolation");
    wait_state(PWR_OFF, 100, "power-down with sample pending");
    @(negedge clk);
    check(t_reset - t_iso == 1 && t_clock - t_reset == 1 && t_rail - t_clock == 1,
          $sformatf("down steps %0d %0d %0d", t_reset - t_iso, t_clock - t_reset, t_rail - t_clock));
    count = sample_takes;
    @(posedge clk) #1;
    sample_ready <= 1'b1;
    @(posedge clk) #1;
    sample_ready <= 1'b0;
    @(posedge clk) #1;
    check(sample_takes == count + 1 && last_sample == held, "pending sample taken");
    repeat (5) @(negedge clk);
    check(sample_valid && sample_data == '0, "zero sample offered");
    @(posedge clk) #1;
    sample_ready <= 1'b1;
    repeat (200) @(posedge clk) #1;
    check(zero_takes == 1 && sample_takes == count + 2, $sformatf("one zero sample (%0d)", zero_takes));
    check(!sample_valid && sample_data == '0, "zero held with valid low");
    expect_read(ADDR_CTRL, 32'h0, RESP_SLVERR, "solver register after power-down");
  endtask

  task automatic test_iso_idle();
    section("Isolation with no sample pending");
    rail_down_steps = 200;
    wait (!rail_good);
    repeat (20) @(posedge clk) #1;
    power_up("second power-up");
    repeat (200) @(posedge clk) #1;
    count = zero_takes;
    power_down("power-down with receiver ready");
    repeat (200) @(posedge clk) #1;
    check(zero_takes == count + 1 && !sample_valid, "one zero sample without a pending one");
  endtask

  task automatic test_quick_cycle();
    section("Quick off and on with the rail still high");
    rail_down_steps = 2000;
    wait (!rail_good);
    power_up("third power-up");
    power_down("quick off");
    expect_write(ADDR_POWER_CTRL, 32'd1, RESP_OKAY, "quick on");
    repeat (100) @(posedge clk) #1;
    check(dut.power_state == PWR_WAIT_LOW && !rail_req && rail_good, "waits for the rail to fall");
    wait_state(PWR_ON, 8000, "quick on");
    @(negedge clk);
    check(ramp_at_clock == RAMP_CYCLES && t_reset - t_clock == 4 && t_iso - t_reset == 4, "quick on sequence");
  endtask

  task automatic test_rail_lost();
    section("Rail lost while on, with a solver access in flight");
    expect_write(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY, "enable fault_irq");
    dut.u_solver.latency = 40;
    fork
      begin
        axi_read(ADDR_CTRL, data, resp);
        check(resp == RESP_SLVERR && data == 32'h0, "access cut off by rail loss");
      end
      begin
        wait (dut.host_valid);
        repeat (5) @(posedge clk) #1;
        #1234;
        rail_auto = 1'b0;
        rail_good = 1'b0;
      end
    join
    dut.u_solver.latency = 4;
    wait_state(PWR_OFF, 10, "rail lost");
    @(negedge clk);
    check(t_iso == t_reset && t_reset == t_clock && t_clock == t_rail, "rail lost: all in one cycle");
    check(fault_irq, "fault_irq raised");
    expect_read(ADDR_FAULT, 32'h1, RESP_OKAY, "RAIL_LOST set");
    expect_read(ADDR_POWER_CTRL, 32'h0, RESP_OKAY, "ON cleared");
    expect_write(ADDR_FAULT, 32'h1, RESP_OKAY, "FAULT clear");
    expect_read(ADDR_FAULT, 32'h0, RESP_OKAY, "RAIL_LOST cleared");
    repeat (2) @(negedge clk);
    check(!fault_irq, "fault_irq dropped");
  endtask

  task automatic test_ramp_glitch();
    section("Short high pulse on rail_good during the ramp wait");
    expect_write(ADDR_POWER_CTRL, 32'd1, RESP_OKAY, "glitch power-up");
    wait_state(PWR_RAMP, 50, "glitch power-up");
    repeat (20) @(posedge clk) #1;
    #2100;
    rail_good = 1'b1;
    repeat (40) @(posedge clk) #1;
    rail_good = 1'b0;
    repeat (6) @(posedge clk) #1;
    check(dut.power_state == PWR_RAMP && !dut.solver_clock_enable, "glitch does not open the clock");
    rail_good = 1'b1;
    repeat (30) @(posedge clk) #1;
    rail_good = 1'b0;
    repeat (3) @(posedge clk) #1;
    rail_good = 1'b1;
    wait_state(PWR_ON, 200, "after glitches");
    @(negedge clk);
    check(ramp_at_clock == RAMP_CYCLES, $sformatf("wait restarted after glitches (%0d)", ramp_at_clock));
    expect_read(ADDR_FAULT, 32'h0, RESP_OKAY, "no fault from a ramp glitch");
    rail_auto = 1'b1;
  endtask

  task automatic test_core_reset();
    section("Core reset alone in mid-access");
    dut.u_solver.latency = 12;
    fork
      begin
        axi_read(ADDR_CTRL, data, resp);
        check(resp == RESP_SLVERR && data == 32'h0 && !rst_n, "access cut by core reset gets SLVERR");
      end
      begin
        wait (dut.host_valid);
        repeat (3) @(posedge clk) #1;
        #1234;
        rst_n = 1'b0;
      end
    join
    fork
      begin
        expect_write(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY, "write presented in core reset");
      end
      begin
        stable = 1'b1;
        repeat (10) begin
          @(posedge axi_clk) #1;
          stable &= !s_axi_awready && !s_axi_wready && !s_axi_arready;
        end
        check(stable, "readies low in core reset");
        rst_n <= 1'b1;
      end
    join
    expect_read(ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY, "write after core reset");
    check(dut.power_state == PWR_OFF && !rail_req, "core reset turns the solver off");
    @(posedge axi_clk) #1;
    rst_n <= 1'b0;
    repeat (3) @(posedge axi_clk) #1;
    rst_n <= 1'b1;
    expect_read(ADDR_ID, 32'h504C4D01, RESP_OKAY, "read in the first cycle after core reset");
  endtask

  task automatic test_axi_reset();
    section("AXI reset alone in mid-access");
    wait (!rail_good);
    power_up("power-up before AXI reset");
    dut.u_solver.latency = 20;
    writes_start = dut.u_solver.write_count;
    count        = host_strobes;
    held[31:0]   = sample_takes;
    fork
      begin
        axi_write(16'h0120, 32'hCAFE_0008, 4'hF, resp);
      end
      begin
        wait (dut.host_valid);
        repeat (2) @(posedge clk) #1;
        #1234;
        axi_rst_n = 1'b0;
      end
    join_any
    disable fork;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    s_axi_bready  <= 1'b0;
    @(posedge axi_clk) #1;
    check({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
           s_axi_bresp, s_axi_rresp, s_axi_rdata} == '0, "AXI outputs low in AXI reset");
    @(posedge axi_clk) #1;
    axi_rst_n <= 1'b1;
    expect_write(16'h0128, 32'hBEEF_000A, RESP_OKAY, "write in the first cycle after AXI reset");
    check(dut.u_solver.write_count - writes_start == 2 && host_strobes - count == 2,
          $sformatf("cut write done once, no stale request (%0d writes)", dut.u_solver.write_count - writes_start));
    check(dut.u_solver.protocol_errors == 0 && dut.power_state == PWR_ON && sample_takes > held[31:0],
          "core side and sample port ran on");
    dut.u_solver.latency = 4;
    expect_read(16'h0120, 32'hCAFE_0008, RESP_OKAY, "write cut by AXI reset landed");
    expect_read(16'h0128, 32'hBEEF_000A, RESP_OKAY, "write after AXI reset landed");
    @(posedge axi_clk) #1;
    axi_rst_n <= 1'b0;
    @(posedge axi_clk) #1;
    axi_rst_n <= 1'b1;
    expect_read(ADDR_POWER_STATUS, 32'h95, RESP_OKAY, "read in the first cycle after AXI reset");
  endtask

  task automatic test_test_mode();
    section("test_mode");
    power_down("power-down before test_mode");
    test_mode = 1'b1;
    #1;
    check(!dut.isolation && rail_req && dut.solver_rst_n == rst_n, "test_mode releases isolation");
    count = 0;
    fork
      begin
        repeat (10) @(posedge clk) #1;
      end
      begin
        forever @(posedge dut.solver_clk) count++;
      end
    join_any
    disable fork;
    check(count >= 9, $sformatf("solver clock open in test_mode (%0d edges)", count));
    rst_n = 1'b0;
    #1;
    check(!dut.solver_rst_n && !dut.core_rst_n, "solver reset follows rst_n");
    rst_n = 1'b1;
    #1;
    check(dut.solver_rst_n && dut.core_rst_n, "solver reset released with rst_n");
    rail_auto = 1'b0;
    rail_good = 1'b0;
    stable    = 1'b1;
    fork
      begin
        expect_write(ADDR_POWER_CTRL, 32'd1, RESP_OKAY, "power-up in test_mode");
        repeat (30) @(posedge clk) #1;
        rail_good = 1'b1;
        repeat (150) @(posedge clk) #1;
        rail_good = 1'b0;
        repeat (20) @(posedge clk) #1;
        expect_write(ADDR_POWER_CTRL, 32'd0, RESP_OKAY, "power-down in test_mode");
      end
      begin
        repeat (400) begin
          @(negedge clk);
          stable &= rail_req && !dut.isolation && dut.solver_rst_n;
        end
      end
    join
    check(stable, "power controller toggles do not reach rail_req, isolation or solver reset");
    rail_good = 1'b1;
    repeat (20) @(posedge clk) #1;
    scan_en = 1'b1;
    stable  = 1'b1;
    repeat (20) begin
      @(posedge clk) #1;
      data = $urandom;
      scan_in <= data[TOP_CHAINS-1:0];
      @(negedge clk);
      @(negedge clk);
      stable &= scan_out == {data[TOP_CHAINS-1:1], 1'b0};
    end
    check(stable, "solver chains pass the clamps in test_mode");
  endtask

  initial begin
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    edge_valid    = 1'b0;
    edge_data     = '0;
    sample_ready  = 1'b0;
    rail_good     = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    reset_all();
    check(!$isunknown({edge_ready, sample_valid, sample_data, s_axi_awready, s_axi_wready,
                       s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp,
                       s_axi_rvalid, rail_req, fault_irq, scan_out}),
          "outputs known after reset");

    test_registers();
    test_errors();
    test_order();
    test_power_up_edge();
    test_solver_access();
    test_iso_pending();
    test_iso_idle();
    test_quick_cycle();
    test_rail_lost();
    test_ramp_glitch();
    test_core_reset();
    test_axi_reset();
    check(bad_samples == 0 && sample_takes >= 10, $sformatf("%0d samples in order and whole", sample_takes));
    test_test_mode();

    $display("plumbago_top: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "plumbago_top failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "plumbago_top: time-out");
  end

endmodule
